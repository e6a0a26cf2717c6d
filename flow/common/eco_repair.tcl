# Setup repair on the routed database with its extracted parasitics, for the
# last few endpoints that detailed routing left short. Only threshold voltage
# swaps are allowed: they keep each cell's outline and pins, so the routing
# stands as it is. A first version that also buffered for hold stopped in
# detailed routing on a pin without access (DRT-1231). The result is the
# fill stage of a new variant, from which the flow's final report and stream
# out run as usual.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] [$inst getLocation]]
}

# each round takes the paths below the margin and moves the LVT logic on
# them to SLVT, whose cells have the same outline and pins
set margin $::env(ECO_SETUP_MARGIN)
for { set round 0 } { $round < 20 } { incr round } {
  set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin]
  if { [llength $path_ends] == 0 } break
  set moves 0
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin direction] ne "output" } continue
      set cell [get_cells -of_objects $pin]
      if { $cell eq "" } continue
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|ICG|BUFx12_|TAP|FILL|DECAP)} $master] } continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if { $faster eq "NULL" } continue
      $inst swapMaster $faster
      incr moves
    }
  }
  utl::info FLW 975 "round $round: [llength $path_ends] paths under $margin ps, $moves cells to SLVT"
  if { $moves == 0 } break
}

# every change must keep its cell's outline and place
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    utl::error FLW 971 "$name was added by the repair"
  }
  lassign [dict get $before $name] master width location
  if { [[$inst getMaster] getWidth] != $width || [$inst getLocation] ne $location } {
    utl::error FLW 972 "$name changed its outline or place"
  }
  if { [[$inst getMaster] getName] ne $master } {
    utl::info FLW 973 "$name: $master to [[$inst getMaster] getName]"
    incr swapped
  }
}
if { [llength [dict keys $before]] != [llength [$block getInsts]] } {
  utl::error FLW 974 "the repair removed cells"
}
utl::info FLW 970 "$swapped cells swapped, no wire changed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
