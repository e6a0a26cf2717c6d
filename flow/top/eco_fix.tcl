# Second repair on the routed top, after the first routed ECO
# (flow/top/eco_route.tcl). Every decision here is judged on the first ECO's
# extracted parasitics at the slow, typical and fast corners, because the
# first ECO judged its clock delays and buffers on placement estimates for the
# nets that it made, and its reroute moved setup by up to 30 ps. The changes:
#   buffer sizes: a buffer on a path that misses setup by less than
#     ECO_FIX_SETUP_MARGIN is sized up where that endpoint gains;
#   hold buffers: a hold buffer on a path that misses setup by less than
#     ECO_FIX_SETUP_MARGIN is taken out where every hold path through it keeps
#     ECO_FIX_HOLD_MARGIN at each corner after its delay on that path is
#     taken off (the first ECO's hold repair ran on estimates);
#   long wires: the loads on such paths whose wire delay from their driver
#     alone is over ECO_FIX_WIRE_DELAY ps get one buffer (ECO_FIX_REPEATER)
#     for each driver, halfway between it and their centre;
#   clock leaves: a clock net whose register pins (clock gates aside) slew
#     at the typical corner over ECO_FIX_CLOCK_SLEW ps has its sinks on the
#     side of the driver
#     farther from it moved to a copy of the driver placed halfway between
#     the driver and them, where their launch paths keep ECO_FIX_SPLIT_HOLD
#     of hold (their clock arrives earlier);
# Then the whole top is legalised, every signal wire is removed, the changed
# nets are globally routed with the flow's settings and the others keep
# their guides, and detailed routing starts again. Threshold-voltage swaps, which change no
# wire, follow in a stage of their own (flow/top/eco_swap.tcl) on this
# stage's extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SOURCE)/eco_repair.sdc
set_propagated_clock [all_clocks]

proc fix_report { when } {
  set text "$when:"
  foreach scene $::env(CORNERS) {
    set s [sta::find_scene $scene]
    append text [format " %s setup %.1f hold %.1f ps;" $scene [expr { [sta::worst_slack_scene $s max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $s min] * 1e12 }]]
  }
  utl::info FLW 950 "$text [sta::max_slew_violation_count] slew misses"
}
fix_report "as routed by the first ECO"

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
proc db_inst { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } { return "NULL" }
  set dbpin [sta::sta_to_db_pin $pin]
  if { $dbpin eq "NULL" } { return "NULL" }
  return [$dbpin getInst]
}

# Paths behind the setup margin at the slow corner, as lists of point pins
# and arrivals (ps), read before any other query: a timing query drops the
# path objects.
set slow [lindex $::env(CORNERS) 0]
set paths {}
foreach path [find_timing_paths -path_delay max -scenes $slow -slack_max $::env(ECO_FIX_SETUP_MARGIN) \
  -group_path_count 2000 -endpoint_path_count 1] {
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  lappend paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $points]
}
utl::info FLW 951 "[llength $paths] endpoints within $::env(ECO_FIX_SETUP_MARGIN) ps of setup at $slow"

# Buffers on those paths, worst endpoint first, are tried in the larger
# sizes, SLVT, through the timer with the extracted parasitics; a size is
# kept where the endpoint gains ECO_FIX_SIZE_GAIN ps or more, every other
# load of the buffer's driver keeps its setup (within 0.2 ps) or the margin,
# and every hold path through the buffer keeps ECO_FIX_HOLD_MARGIN. Hold
# buffers are left to the next step. A first rule that compared only the
# worst path through the driver let two sizings slow the shared tex_ready
# tree's other branches by about 10 ps (runs/top_closure.rst).
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set sized {}
set size_tried {}
foreach entry $paths {
  lassign $entry endpoint slack points
  set endpoint_pin [get_pins $endpoint]
  foreach point [lreverse $points] {
    set pin [get_pins -quiet [lindex $point 0]]
    if { $pin eq "" || [get_property $pin direction] ne "output" } continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if { [string match hold* $name] || [dict exists $size_tried $name] } continue
    dict set size_tried $name 1
    set master [get_property $cell ref_name]
    if { ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|SL)$} $master -> size] } continue
    set index [lsearch -exact $buffer_sizes $size]
    if { $index < 0 } continue
    # the other loads of the buffer's driver, whose paths a larger input
    # slows: none that misses the margin may lose more than 0.2 ps, and
    # none may fall below the margin
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set siblings {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==input"] {
      if { [get_full_name $load] eq [get_full_name $input] } continue
      lappend siblings [list $load [get_property $load slack_max]]
    }
    set best $master
    set best_slack [get_property $endpoint_pin slack_max]
    set start_slack $best_slack
    foreach bigger [lrange $buffer_sizes [expr { $index + 1 }] end] {
      replace_cell $cell ${bigger}_ASAP7_75t_SL
      set gained [get_property $endpoint_pin slack_max]
      set hold [get_property $pin slack_min]
      set spared 1
      foreach sibling $siblings {
        lassign $sibling load before
        if { [get_property $load slack_max] < min($before - 0.2, $::env(ECO_FIX_SETUP_MARGIN)) } {
          set spared 0
          break
        }
      }
      if { $gained >= $best_slack + $::env(ECO_FIX_SIZE_GAIN) && $hold >= $::env(ECO_FIX_HOLD_MARGIN) && $spared } {
        set best ${bigger}_ASAP7_75t_SL
        set best_slack $gained
      }
    }
    replace_cell $cell $best
    if { $best ne $master } {
      dict set sized $name [list $master $best]
      utl::info FLW 930 [format "%s: %s to %s, %s from %.1f to %.1f ps" $name $master $best $endpoint $start_slack $best_slack]
    }
  }
}
utl::info FLW 929 "[dict size $sized] buffers sized up"


# hold buffers and long wires on those paths
set hold_buffers {}
set long_wires {}
foreach entry $paths {
  lassign $entry endpoint slack points
  for { set i 0 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points $i] pin arrival
    set inst [db_inst $pin]
    if { $inst eq "NULL" } continue
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    if { $iterm eq "NULL" } continue
    if { [$iterm getIoType] eq "OUTPUT" && [string match hold* [$inst getName]] } {
      dict set hold_buffers [$inst getName] $inst
    }
    if { [$iterm getIoType] eq "INPUT" && $i > 0 } {
      lassign [lindex $points [expr { $i - 1 }]] driver driven
      set driver_inst [db_inst $driver]
      if { $driver_inst eq "NULL" || [$driver_inst getName] eq [$inst getName] } continue
      if { $arrival - $driven > $::env(ECO_FIX_WIRE_DELAY) } {
        dict set long_wires $driver $pin [list [expr { $arrival - $driven }] $endpoint]
      }
    }
  }
}

# Hold buffers: the worst hold path through each at every corner, and the
# buffer's delay on that path.
set removals {}
dict for {name inst} $hold_buffers {
  set keep 0
  set text ""
  foreach scene $::env(CORNERS) {
    set worst [lindex [find_timing_paths -path_delay min -scenes $scene -through [get_pins $name/Y] \
      -group_path_count 1] 0]
    if { $worst eq "" } {
      set keep 1
      break
    }
    set hold [get_property $worst slack]
    set in ""
    set out ""
    foreach point [get_property $worst points] {
      set pin_name [get_full_name [get_property $point pin]]
      if { $pin_name eq "$name/A" } { set in [get_property $point arrival] }
      if { $pin_name eq "$name/Y" } { set out [get_property $point arrival] }
    }
    if { $in eq "" || $out eq "" } {
      set keep 1
      break
    }
    set left [expr { $hold - ($out - $in) }]
    append text [format " %s %.1f-%.1f" $scene $hold [expr { $out - $in }]]
    if { $left < $::env(ECO_FIX_HOLD_MARGIN) } {
      set keep 1
    }
  }
  if { $keep } {
    utl::info FLW 952 "hold buffer $name kept:$text"
  } else {
    utl::info FLW 953 "hold buffer $name taken out:$text"
    lappend removals $inst
  }
}

# Output register's clock: the registers behind tex_ready take their data
# from an input whose budget counts from the register nearest the mean clock
# arrival, at the late derate, while they capture at the early derate, with
# no common path credited between the two; at the slow corner that costs
# them about 50 ps over some 520 ps of tree. A clock leaf (register pins
# only, no clock gate or further clock buffer, a buffer driver) with a capture endpoint still within
# ECO_FIX_SETUP_MARGIN of setup gets one delay buffer in front of its driver.
# Its delay at the slow, typical and fast corners is taken from
# ECO_FIX_SKEW_CELLS (cell:slow_low:slow_high:typical:fast, ps, the cell
# driving a BUFx12_ASAP7_75t_L input at input slews of 10 to 40 ps, from the
# library's tables), because a trial that put the buffer into the netlist to
# time it dropped the extraction of the clock nets that it cut. A cell fits
# where the leaf's worst capture setup gains at least ECO_FIX_SIZE_GAIN
# (early derate on the low delay), every hold path into the leaf's registers
# keeps ECO_FIX_SKEW_HOLD ps at each corner (late derate on the high delay;
# a path that had less may lose nothing; a path through a hold buffer taken
# out above counts without the buffer's delay), launch setup keeps
# ECO_FIX_SETUP_MARGIN, and each register's mean latency stays within
# ECO_FIX_SKEW_WINDOW ps of the mean at each
# corner. The mean is the SDC's own, for the port budgets
# (::clock_arrival::measure), read once: the few registers moved here shift
# it by well under 1 ps.
lassign [::clock_arrival::measure clk] - clock_pins clock_means
set skew_leaves {}
foreach path [find_timing_paths -path_delay max -scenes $slow -slack_max $::env(ECO_FIX_SETUP_MARGIN) \
  -group_path_count 2000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $endpoint]
  if { $cell eq "" } continue
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if { $clock_pin eq "" } continue
  set net [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
  if { $net eq "NULL" || [dict exists $skew_leaves [$net getName]] } continue
  dict set skew_leaves [$net getName] [get_property $path slack]
}
# the clock leaf (net name) of a cell's clock pin, or "" for a port
proc clock_leaf { cell } {
  if { $cell eq "" } { return "" }
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if { $pin eq "" } { return "" }
  return [get_full_name [get_nets -of_objects $pin]]
}
# First the paths: for each leaf, its capture setup paths, the hold paths
# into it at each corner and its launch setup, each with the leaf of its
# startpoint, so that a path between two delayed leaves is weighed with both
# delays.
set removed_names {}
foreach inst $removals {
  dict set removed_names [$inst getName] 1
}
set skew_data {}
foreach {name slack} [lsort -stride 2 -index 1 -real -increasing $skew_leaves] {
  set net [$block findNet $name]
  set driver ""
  set sinks {}
  set gated 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend sinks $iterm
    } else {
      # a clock gate, or a buffer that drives a further leaf: its registers
      # would move too, unweighed (a first build delayed three leaves that
      # feed the first ECO's output-register clock buffers, and put 17 port
      # registers 52.4 ps after the mean). The tree's dummy loads, whose
      # outputs drive nothing, do not count.
      foreach other [[$iterm getInst] getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1 } {
          set gated 1
        }
      }
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } { set gated 1 }
    }
  }
  if { $driver eq "" || $gated || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    utl::info FLW 957 "clock net $name: no buffer driver, or a clock gate or buffer among its loads; no delay"
    continue
  }
  set members {}
  set data {}
  set launch_setup 1e30
  set offsets {}
  foreach iterm $sinks {
    set inst_name [[$iterm getInst] getName]
    dict set members $inst_name 1
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
      if { [get_property $pin is_clock] } {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if { [dict exists $found clk] } {
          dict for {corner time} [dict get $found clk] {
            dict lappend offsets $corner [expr { ($time - [dict get $clock_means $corner]) * 1e12 }]
          }
        }
        continue
      }
      set pin_slack [get_property $pin slack_max]
      if { $pin_slack eq "INF" } continue
      if { [get_property $pin direction] eq "input" } {
        lappend data $pin
      } elseif { [get_property $pin direction] eq "output" } {
        set launch_setup [expr { min($launch_setup, $pin_slack) }]
      }
    }
  }
  # the input budgets count from the register nearest the mean: its leaf
  # keeps its clock
  set reference ""
  foreach key [array names ::clock_arrival::chosen clk,*] {
    set reference_cell [get_full_name [get_cells -of_objects $::clock_arrival::chosen($key)]]
    if { [dict exists $members $reference_cell] } { set reference $reference_cell }
  }
  if { $reference ne "" } {
    utl::info FLW 957 "clock net $name: drives $reference, the input budgets' reference register; no delay"
    continue
  }
  set captures {}
  foreach path [find_timing_paths -path_delay max -scenes $slow -to $data -group_path_count 1000 -endpoint_path_count 1] {
    lappend captures [list [get_property $path slack] [clock_leaf [get_cells -quiet -of_objects [get_property $path startpoint]]]]
  }
  set holds {}
  foreach scene $::env(CORNERS) {
    dict set holds $scene {}
    foreach path [find_timing_paths -path_delay min -scenes $scene -to $data -slack_max 80 \
      -group_path_count 2000 -endpoint_path_count 10] {
      # a hold buffer taken out above takes its delay off the path
      set removed 0
      if { [dict size $removed_names] > 0 } {
        set in ""
        foreach point [get_property $path points] {
          set pin_name [get_full_name [get_property $point pin]]
          lassign [split $pin_name /] buffer_name buffer_pin
          if { ![dict exists $removed_names $buffer_name] } continue
          if { $buffer_pin eq "A" } { set in [get_property $point arrival] }
          if { $buffer_pin eq "Y" && $in ne "" } { set removed [expr { $removed + [get_property $point arrival] - $in }] }
        }
      }
      dict lappend holds $scene [list [expr { [get_property $path slack] - $removed }] \
        [clock_leaf [get_cells -quiet -of_objects [get_property $path startpoint]]]]
    }
  }
  dict set skew_data $name [list $slack $members $offsets $launch_setup $captures $holds]
}

# Then the choice, again until it holds still: each leaf takes the cell of
# least delay that brings its capture setup to ECO_FIX_SETUP_MARGIN, or else
# the one that gains most, among those that fit, with the other leaves'
# delays as last chosen. The first pass takes every leaf as delayed by the
# cell of least delay, since the scan links between neighbouring leaves of
# the output register would otherwise keep each other out. At the end, a
# leaf that no longer fits with the others' final delays goes, until none
# does.
set cell_delays {}
foreach entry $::env(ECO_FIX_SKEW_CELLS) {
  lassign [split $entry :] master slow_low slow_high typical_delay fast_delay
  dict set cell_delays $master [dict create low $slow_low [lindex $::env(CORNERS) 0] $slow_high \
    [lindex $::env(CORNERS) 1] $typical_delay [lindex $::env(CORNERS) 2] $fast_delay]
}
proc leaf_delay { plan leaf key } {
  if { $leaf eq "" || ![dict exists $plan $leaf] } { return 0 }
  return [dict get $::cell_delays [dict get $plan $leaf] $key]
}
# {fit setup text} for a leaf with a cell, the others as in plan
proc leaf_fit { name master plan } {
  lassign [dict get $::skew_data $name] slack members offsets launch_setup captures holds
  set delays [dict get $::cell_delays $master]
  set slow [lindex $::env(CORNERS) 0]
  set setup 1e30
  foreach capture $captures {
    lassign $capture s start
    if { $start eq $name } continue
    set setup [expr { min($setup, $s + 0.95 * [dict get $delays low] - 1.05 * [leaf_delay $plan $start $slow]) }]
  }
  set fit [expr { $setup >= $slack + $::env(ECO_FIX_SIZE_GAIN)
    && $launch_setup - 1.05 * [dict get $delays $slow] >= min($launch_setup, $::env(ECO_FIX_SETUP_MARGIN)) }]
  set hold_text {}
  dict for {scene hold_paths} $holds {
    set before 1e30
    set left 1e30
    foreach hold_path $hold_paths {
      lassign $hold_path s start
      set before [expr { min($before, $s) }]
      if { $start eq $name } continue
      set left [expr { min($left, $s - 1.05 * [dict get $delays $scene] + 0.95 * [leaf_delay $plan $start $scene]) }]
    }
    lappend hold_text [expr { $left < 1e29 ? [format %.1f $left] : "-" }]
    if { $left < min($before, $::env(ECO_FIX_SKEW_HOLD)) } { set fit 0 }
  }
  set offset 0
  dict for {corner values} $offsets {
    foreach value $values {
      set offset [expr { max($offset, abs($value + [dict get $delays $corner])) }]
    }
  }
  if { $offset > $::env(ECO_FIX_SKEW_WINDOW) } { set fit 0 }
  return [list $fit $setup [format " %s: setup %.1f, hold %s, offset %.1f%s;" $master $setup [join $hold_text /] \
    $offset [expr { $fit ? "" : ", no fit" }]]]
}
set least ""
dict for {master delays} $cell_delays {
  if { $least eq "" || [dict get $delays $slow] < [dict get $cell_delays $least $slow] } { set least $master }
}
set plan {}
dict for {name entry} $skew_data {
  dict set plan $name $least
}
for { set pass 1 } { $pass <= 6 } { incr pass } {
  set next {}
  set notes {}
  dict for {name entry} $skew_data {
    set slack [lindex $entry 0]
    set best ""
    set best_setup $slack
    set best_reaches 0
    set text ""
    dict for {master delays} $cell_delays {
      lassign [leaf_fit $name $master $plan] fit setup cell_text
      append text $cell_text
      if { !$fit } continue
      set reaches [expr { $setup >= $::env(ECO_FIX_SETUP_MARGIN) }]
      if { $best eq "" || ($reaches && (!$best_reaches || [dict get $delays $slow] < [dict get $cell_delays $best $slow]))
        || (!$reaches && !$best_reaches && $setup > $best_setup) } {
        set best $master
        set best_setup $setup
        set best_reaches $reaches
      }
    }
    if { $best ne "" } { dict set next $name $best }
    dict set notes $name [format "setup %.1f, launch setup %.1f;%s" $slack [lindex $entry 3] $text]
  }
  set stable [expr { $next eq $plan }]
  set plan $next
  if { $stable } break
}
if { !$stable } {
  utl::info FLW 976 "the clock leaf delays did not settle in 6 passes; the last choice is checked"
}
set pruned 1
while { $pruned } {
  set pruned 0
  dict for {name master} $plan {
    if { ![lindex [leaf_fit $name $master $plan] 0] } {
      dict unset plan $name
      dict append notes $name " dropped: no fit with the others' final delays;"
      set pruned 1
      break
    }
  }
}
utl::info FLW 977 "clock leaf delays chosen in $pass passes"
set skew_plan {}
dict for {name text} $notes {
  if { ![dict exists $plan $name] } {
    utl::info FLW 958 "clock net $name: no delay; $text"
    continue
  }
  utl::info FLW 968 "clock net $name: [dict get $plan $name]; $text"
  lappend skew_plan [list $name [dict get $plan $name]]
}
utl::info FLW 969 "[llength $skew_plan] clock leaves to be delayed"

# Clock leaves whose register pins' slew at the typical corner is over the
# bound: the driver and the sinks on its far side.
set typical [lindex $::env(CORNERS) 1]
set splits {}
set clock_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  set driver ""
  set sinks {}
  set worst 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]
      || [string match ICG* [[$inst getMaster] getName]] } continue
    lappend sinks $iterm
  }
  if { $driver eq "" || [llength $sinks] < 2 } continue
  foreach iterm $sinks {
    set vertex [lindex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
    foreach rf {rise fall} {
      set worst [expr { max($worst, [$vertex slew_scenes_string $rf [list [sta::find_scene $typical]] max 0 2]) }]
    }
  }
  lappend clock_nets [list $worst [$net getName]]
  if { $worst <= $::env(ECO_FIX_CLOCK_SLEW) } continue
  lassign [location [$driver getInst]] dx dy
  set east {}
  set west {}
  set east_distance 0
  set west_distance 0
  foreach iterm $sinks {
    lassign [location [$iterm getInst]] x y
    set distance [expr { abs($x - $dx) + abs($y - $dy) }]
    if { $x >= $dx } {
      lappend east $iterm
      set east_distance [expr { $east_distance + $distance }]
    } else {
      lappend west $iterm
      set west_distance [expr { $west_distance + $distance }]
    }
  }
  if { [llength $east] == 0 || [llength $west] == 0 } {
    utl::info FLW 928 "clock net [$net getName]: register pin slew $worst ps at $typical, every sink on one side; kept"
    continue
  }
  set far [expr { $east_distance / [llength $east] >= $west_distance / [llength $west] ? $east : $west }]
  # the moved registers' clock arrives earlier; their launch paths need room
  set hold 1e30
  foreach iterm $far {
    foreach out [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction==output"] {
      set hold [expr { min($hold, [get_property $out slack_min]) }]
    }
  }
  if { $hold < $::env(ECO_FIX_SPLIT_HOLD) } {
    utl::info FLW 927 [format "clock net %s: register pin slew %.1f ps at %s; far sinks' launch hold %.1f ps; kept" \
      [$net getName] $worst $typical $hold]
    continue
  }
  utl::info FLW 954 [format "clock net %s: register pin slew %.1f ps at %s; %d of %d sinks to a copy of its driver" \
    [$net getName] $worst $typical [llength $far] [llength $sinks]]
  lappend splits [list $net $driver $far]
}

foreach entry [lrange [lsort -real -decreasing -index 0 $clock_nets] 0 4] {
  utl::info FLW 939 [format "register clock pin slew %.1f ps on %s" {*}$entry]
}

# Nets whose guides run on M3 or M5 in a north channel.
set north_y0 [[$block getDieArea] yMax]
set north_y1 [[$block getDieArea] yMin]
set north_x {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "cancale_tile" || [$inst getOrient] ne "MX" } continue
  set box [$inst getBBox]
  set north_y0 [expr { min($north_y0, [$box yMin]) }]
  set north_y1 [expr { max($north_y1, [$box yMax]) }]
  lappend north_x [list [$box xMin] [$box xMax]]
}
set north_x [lsort -integer -index 0 $north_x]
set channels {}
set margin [ord::microns_to_dbu 3.0]
for { set i 1 } { $i < [llength $north_x] } { incr i } {
  lappend channels [list [expr { [lindex $north_x [expr { $i - 1 }] 1] - $margin }] \
    [expr { [lindex $north_x $i 0] + $margin }]]
}
# length (um) of a net's M3 and M5 guides within a north channel
proc channel_guides { net } {
  set length 0
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getName] ni {M3 M5} } continue
    set box [$guide getBox]
    set y0 [expr { max([$box yMin], $::north_y0) }]
    set y1 [expr { min([$box yMax], $::north_y1) }]
    if { $y1 <= $y0 } continue
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    foreach channel $::channels {
      lassign $channel x0 x1
      if { $x >= $x0 && $x <= $x1 } {
        set length [expr { $length + [ord::dbu_to_microns [expr { $y1 - $y0 }]] }]
      }
    }
  }
  return $length
}
set channel_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } continue
  set length [channel_guides $net]
  if { $length > $::env(ECO_FIX_CHANNEL_LENGTH) } {
    dict set channel_nets [$net getName] $length
  }
}
foreach {name length} [lrange [lsort -stride 2 -index 1 -real -decreasing $channel_nets] 0 9] {
  utl::info FLW 938 [format "%s: %.1f um of guide on M3 or M5 in a north channel" $name $length]
}
utl::info FLW 955 "[dict size $channel_nets] nets with over $::env(ECO_FIX_CHANNEL_LENGTH) um of guide on M3 or M5 in a north channel"

# Everything is decided; the changes follow.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every signal wire goes, and detailed routing starts again from the guides
# as in the first ECO: the nets that keep their pins keep their guides, and
# an incremental global route, with the flow's settings and the north
# channel closure (flow/top/fastroute.tcl), routes the nets that change. A
# new global route of the whole top was tried instead: it changed the clock
# nets' routes (hold -11.1 ps at SS on L1 return registers) and the L1 nets'
# (18 slew misses), whose buffers the flow had sized on its own global route.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 948 "wires of $destroyed nets removed; all are routed again"
if { ![grt::have_routes] } {
  utl::error FLW 949 "the routed database keeps no global route guides"
}
# The nets in the closed strips are routed again from scratch: the
# incremental global route reroutes a changed net only where its set of pin
# positions differs at the end from the start (it keeps the guides of a net
# whose sink was taken off and put back inside the incremental run, as a
# trial showed). One sink of each is taken off before the run starts and put
# back inside it, so its guides are cleared and it is routed with the
# closure.
set strip_sinks {}
foreach name [dict keys $channel_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } continue
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend strip_sinks [list $iterm $net]
      $iterm disconnect
      break
    }
  }
}
source $::env(FASTROUTE_TCL)
grt::set_allow_congestion 1
global_route -start_incremental
foreach entry $strip_sinks {
  lassign $entry iterm net
  $iterm connect $net
}
utl::info FLW 956 "[llength $strip_sinks] nets in the closed strips to be routed again"

# hold buffers out: the loads go to the buffer's input net
foreach inst $removals {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if { [llength [$out_net getBTerms]] > 0 } {
    utl::warn FLW 947 "[$inst getName] drives a port and is kept"
    continue
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}
utl::info FLW 946 "[llength $removals] hold buffers taken out"

# long wires: one buffer for the far loads of each driver, halfway between
# the driver and their centre
set repeaters 0
dict for {driver loads} $long_wires {
  set driver_inst [db_inst $driver]
  if { $driver_inst eq "NULL" } continue
  set pins {}
  set xs 0
  set ys 0
  foreach load [dict keys $loads] {
    set load_inst [db_inst $load]
    if { $load_inst eq "NULL" } continue
    lassign [location $load_inst] lx ly
    incr xs $lx
    incr ys $ly
    lappend pins [get_pins $load]
    lassign [dict get $loads $load] delay endpoint
    utl::info FLW 945 [format "%s: %.1f ps of wire from %s, on the path to %s" $load $delay $driver $endpoint]
  }
  if { [llength $pins] == 0 } continue
  lassign [location $driver_inst] dx dy
  set x [expr { ($dx + $xs / [llength $pins]) / 2 }]
  set y [expr { ($dy + $ys / [llength $pins]) / 2 }]
  insert_buffer -buffer_cell $::env(ECO_FIX_REPEATER) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_fix_repeater_$repeaters -net_name eco_fix_repeater_net_$repeaters
  incr repeaters
}

# clock leaves: a copy of the driver beside it takes the far sinks
set copies 0
foreach split $splits {
  lassign $split net driver far
  set inst [$driver getInst]
  set copy [odb::dbInst_create $block [$inst getMaster] eco_fix_clock_split_$copies]
  set copy_net [odb::dbNet_create $block eco_fix_clock_split_net_$copies]
  $copy_net setSigType CLOCK
  lassign [location $inst] x y
  set xs 0
  set ys 0
  foreach iterm $far {
    lassign [location [$iterm getInst]] fx fy
    incr xs $fx
    incr ys $fy
  }
  $copy setLocation [expr { ($x + $xs / [llength $far]) / 2 }] [expr { ($y + $ys / [llength $far]) / 2 }]
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr copies
}
utl::info FLW 944 "$repeaters wire buffers, $copies clock driver copies"

# clock leaves: a delay buffer in front of the driver
set delayed 0
foreach entry $skew_plan {
  lassign $entry name master
  set net [$block findNet $name]
  set driver_inst ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver_inst [$iterm getInst] }
  }
  set driver_input ""
  foreach iterm [$driver_inst getITerms] {
    if { [$iterm isInputSignal] } { set driver_input $iterm }
  }
  set input_net [$driver_input getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $master] eco_fix_clock_delay_$delayed]
  set buffer_net [odb::dbNet_create $block eco_fix_clock_delay_net_$delayed]
  $buffer_net setSigType CLOCK
  lassign [location $driver_inst] x y
  $buffer setLocation $x $y
  $buffer setOrient [$driver_inst getOrient]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  $driver_input disconnect
  $driver_input connect $buffer_net
  [$buffer findITerm Y] connect $buffer_net
  incr delayed
}
utl::info FLW 959 "$delayed clock leaf delay buffers"

# Legalisation of the whole top: the new and resized cells take their places
# and neighbours may shift (every wire is routed again anyway). With every
# unchanged cell locked, as in the first ECO, the resized buffers were left
# overlapping their neighbours (DPL-0005, 7 overlaps) in a trial.
detailed_placement
check_placement
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] } {
    incr added
  } elseif { [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    incr moved
  }
}
utl::info FLW 943 "$added cells added, $moved cells moved, [expr { [dict size $placed] - \
  ([llength [$block getInsts]] - $added) }] removed"

global_route -end_incremental
set left 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  if { [channel_guides $net] > $::env(ECO_FIX_CHANNEL_LENGTH) } {
    incr left
  }
}
utl::info FLW 942 "$left nets left with over $::env(ECO_FIX_CHANNEL_LENGTH) um of guide on M3 or M5 in a north channel after the global route"
if { [env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL] } {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
if { [env_var_exists_and_non_empty ECO_FIX_DRY_RUN] } {
  # a trial's view of the result: placement estimates for the new and
  # changed nets, the extracted parasitics for the others
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
  }
  foreach scene $::env(CORNERS) {
    foreach min_max {max min} {
      set worst 1e30
      foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1] {
        set worst [expr { min($worst, [get_property $path slack]) }]
      }
      utl::info FLW 941 [format "dry run, estimated: %s %s %.1f ps" $scene $min_max $worst]
    }
  }
  report_checks -path_delay max -scenes $slow -group_path_count 25 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_check_types -max_slew -violators -digits 1
  exit
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_fix_drc.rpt {*}[env_var_or_empty DETAILED_ROUTE_ARGS]
if { ![design_is_routed] } {
  utl::error FLW 940 "nets are left unrouted after the repair"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
