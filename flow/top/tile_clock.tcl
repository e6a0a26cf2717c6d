# The tiles' clock pins come off the net before the tree is built
# (macro_clock_detach.tcl) and are driven here by a trunk of their own: a
# repeated wire from the clock port to the middle of the tile columns, then a
# balanced binary tree to one buffer per column in the spine, which drives the
# column's north and south tile. The register tree then gets a delay at its
# root, common to every register, until its mean latency equals the tile
# pins' mean arrival plus the tiles' insertion delay. Left to the tree
# builder, the same balance was reached with delay buffers spread over the
# branches, which set the registers up to 86 ps apart at FF.
# the flow sources hooks inside a procedure, and the procedures below share these
global block buffer_master slow spine_y columns
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set slow [lindex $::env(CORNERS) 0]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set repeat_distance [ord::microns_to_dbu 80]

proc trunk_buffer { name input x y } {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { int($x - [$buffer_master getWidth] / 2) }] [expr { int($y - [$buffer_master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
  return $net
}

# latest rising clk arrival at a pin in ps, at the slow corner
proc clock_arrival { pin_name } {
  global slow
  sta::redirect_string_begin
  report_arrival -scene $slow $pin_name
  set text [sta::redirect_string_end]
  if { ![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival] } {
    utl::error FLW 960 "no clk arrival at $pin_name"
  }
  return $arrival
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# tile clock pins by column
set columns {}
set pin_y {}
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found x y
  dict lappend columns $x $iterm
  lappend pin_y $y
}
set column_x [lsort -integer [dict keys $columns]]
set spine_y [expr { int([mean $pin_y]) }]

# repeated wire from the port to the middle of the columns
set middle_x [expr { int([mean $column_x]) }]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set net $port_net
set stops [expr { max(1, int(ceil(($middle_x - $port_x) / double($repeat_distance)))) }]
for { set stop 0 } { $stop < $stops } { incr stop } {
  set x [expr { $port_x + ($middle_x - $port_x) * $stop / $stops + [ord::microns_to_dbu 2] }]
  set y [expr { $port_y + ($spine_y - $port_y) * $stop / $stops }]
  set net [trunk_buffer clkbuf_tile_trunk_$stop $net $x $y]
}

# balanced split down to one buffer per column
proc split_columns { net xs level } {
  global spine_y columns
  set x [expr { int([mean $xs]) }]
  set name clkbuf_tile_[string map {. _} $level]
  set out [trunk_buffer $name $net $x $spine_y]
  if { [llength $xs] == 1 } {
    foreach iterm [dict get $columns [lindex $xs 0]] {
      $iterm connect $out
    }
    return
  }
  set half [expr { [llength $xs] / 2 }]
  split_columns $out [lrange $xs 0 [expr { $half - 1 }]] $level.0
  split_columns $out [lrange $xs $half end] $level.1
}
split_columns $net $column_x 0
detailed_placement

# tile insertion delay from the slow view
set view [open $::env(TILE_LIB_SLOW)]
set text [read $view]
close $view
if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
    $text -> rise fall] } {
  utl::error FLW 952 "no clock tree path in $::env(TILE_LIB_SLOW)"
}
set tile_insertion [expr { ($rise + $fall) / 2.0 }]

# registers of the core clock, one in eight as the sample for the mean
set register_pins {}
set count 0
foreach inst [$block getInsts] {
  if { ![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] } continue
  set clock_pin [$inst findITerm CLK]
  if { [$clock_pin getNet] == "NULL" } continue
  if { [incr count] % 8 } continue
  set name [$inst getName]/CLK
  sta::redirect_string_begin
  report_arrival -scene $slow $name
  set text [sta::redirect_string_end]
  if { [regexp {\(clk \^\)} $text] } {
    lappend register_pins $name
  }
}

set_propagated_clock [all_clocks]
set tile_pins [lmap entry $::macro_clock_pins { set pin "[[[lindex $entry 0] getInst] getName]/clk" }]

# register tree root delay, one buffer at a time, each measured after
# legalisation against the tile pins as they then stand
set root_loads {}
foreach iterm [$port_net getITerms] {
  if { [[$iterm getInst] getName] ne "clkbuf_tile_trunk_0" } {
    lappend root_loads $iterm
  }
}
set root_net $port_net
set delays 0
set step 0
set register_latency 0
while { 1 } {
  estimate_parasitics -placement
  set tile_arrivals [lmap pin $tile_pins { clock_arrival $pin }]
  set target [expr { [mean $tile_arrivals] + $tile_insertion }]
  set latency [mean [lmap pin $register_pins { clock_arrival $pin }]]
  if { $delays > 0 } {
    set step [expr { $latency - $register_latency }]
  }
  set register_latency $latency
  utl::info FLW 964 [format "%d root delay buffers: registers %.1f ps, tile pins %.1f ps, aim %.1f ps" \
    $delays $register_latency [mean $tile_arrivals] $target]
  if { $register_latency + $step / 2.0 >= $target } break
  if { $delays >= 40 } {
    utl::error FLW 961 "register tree root delay does not converge"
  }
  set root_net [trunk_buffer clkbuf_register_delay_$delays $root_net [expr { $port_x + [ord::microns_to_dbu 4] }] $port_y]
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  incr delays
  detailed_placement
}
utl::info FLW 962 [format "tile pins %.1f to %.1f ps, tile insertion %.1f ps, registers %.1f ps after %d root delay buffers" \
  [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] $tile_insertion $register_latency $delays]
