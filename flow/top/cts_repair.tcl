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
