source [file join [file dirname [info script]] tile_clock.tcl]
detailed_placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# The top's chains keep their placement order. The reorder by clock leaf
# traces a chain through single buffers only, and placement left buffers on
# links whose flop output also drives logic, so hold repair covers the scan
# inputs here.

# port budgets now follow the built tree
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
log_cmd estimate_parasitics -placement

# output register leaves just after the mean arrival
# The port budgets count from the late arrival of the register nearest the
# mean, and tex_ready's paths are captured on the output register's early
# arrival, so with 5% of derate each way a register at the mean loses about
# 50 ps of its 300 ps at SS. Each leaf whose output registers arrive more
# than TOP_OUTPUT_CLOCK_TOLERANCE before the mean plus TOP_OUTPUT_CLOCK_OFFSET
# gets a buffer between its driver and those clock pins, beside them, one
# more a round until none does. The offset stays well inside the port
# registers' 46.9 ps window and costs the outputs what it gives tex_ready.
global block
set block [ord::get_db_block]
set slow [lindex $::env(CORNERS) 0]
# The registers that capture tex_ready besides the output register (beat
# flags, the read pointers and pix_credit) take the same late clock, since
# their budget from the port is the same.
set output_registers [get_fanin -to [get_ports {tex_valid tex_data[*]}] -startpoints_only -flat -only_cells]
foreach cell [get_fanout -from [get_ports tex_ready] -endpoints_only -flat -only_cells] {
  if {[lsearch -exact $output_registers $cell] < 0} {
    lappend output_registers $cell
  }
}
set delay_cell $::env(TOP_OUTPUT_CLOCK_CELL)
set offset [expr { $::env(TOP_OUTPUT_CLOCK_OFFSET) * 1e-12 }]
set tolerance [expr { $::env(TOP_OUTPUT_CLOCK_TOLERANCE) * 1e-12 }]
set inserted 0
for { set round 0 } { $round < 6 } { incr round } {
  lassign [::clock_arrival::measure clk] name latencies means
  if { ![dict exists $means $slow] } {
    utl::error FLW 945 "no mean clk arrival at $slow"
  }
  set target [expr { [dict get $means $slow] + $offset }]
  set leaves {}
  foreach pin [get_pins -of_objects $output_registers -filter "name==CLK"] {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if { ![dict exists $times clk $slow] } {
      utl::error FLW 946 "no clk arrival at [get_full_name $pin]"
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin [dict get $times clk $slow]]
  }
  set early {}
  dict for {leaf entries} $leaves {
    set arrival [expr { [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries] }]
    if { $target - $arrival > $tolerance } {
      lappend early $leaf
    }
  }
  utl::info FLW 947 [format "round %d: mean %.1f ps, %d of %d output register leaves more than %.0f ps before %.1f ps" \
    $round [expr { [dict get $means $slow] * 1e12 }] [llength $early] [dict size $leaves] \
    [expr { $tolerance * 1e12 }] [expr { $target * 1e12 }]]
  if { [llength $early] == 0 } break
  foreach leaf $early {
    set pins [lmap entry [dict get $leaves $leaf] {lindex $entry 0}]
    set xs 0
    set ys 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    set location [list [ord::dbu_to_microns [expr { $xs / [llength $pins] }]] \
      [ord::dbu_to_microns [expr { $ys / [llength $pins] }]]]
    insert_buffer -buffer_cell $delay_cell -net [get_nets $leaf] -load_pins $pins -location $location \
      -buffer_name clkbuf_output_delay_$inserted -net_name clknet_output_delay_$inserted
    incr inserted
  }
  detailed_placement
  estimate_parasitics -placement
}
if { $round == 6 } {
  utl::error FLW 948 "output register leaves still early after 6 rounds"
}
utl::info FLW 949 "$inserted output register clock delay buffers"

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# insertion delay and skew, each corner
log_cmd estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# tile clock pins, and the spread of the filter-port registers
proc corner_arrival { pin_name corner } {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin_name
  set text [sta::redirect_string_end]
  if { ![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival] } {
    utl::error FLW 963 "no clk arrival at $pin_name"
  }
  return $arrival
}
set output_registers [get_fanin -to [get_ports {tex_valid tex_data[*]}] -startpoints_only -flat -only_cells]
set output_clock_pins [lsearch -all -inline -glob [lmap pin [get_pins -of_objects $output_registers] {get_full_name $pin}] */CLK]
foreach corner $::env(CORNERS) {
  set tile_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cancale_tile"} {
      lappend tile_arrivals [corner_arrival [$inst getName]/clk $corner]
    }
  }
  set output_arrivals [lmap pin $output_clock_pins {corner_arrival $pin $corner}]
  utl::info FLW 955 [format "%s: tile clock pins %.1f to %.1f ps, %d filter-port registers %.1f to %.1f ps (%.1f ps apart)" \
    $corner [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] [llength $output_arrivals] \
    [tcl::mathfunc::min {*}$output_arrivals] [tcl::mathfunc::max {*}$output_arrivals] \
    [expr {[tcl::mathfunc::max {*}$output_arrivals] - [tcl::mathfunc::min {*}$output_arrivals]}]]
}
