# Repair on the routed top, for the slew, setup and hold misses that detailed
# routing leaves. Unlike the tile's ECO (flow/common/eco_repair.tcl,
# threshold-voltage swaps alone), this one may resize and buffer, so it
# reroutes what it changed:
#   remove the fillers, start an incremental global route, repair with the global route's parasitics, legalise the new and
#   resized cells with every other cell locked, destroy the wires of each
#   net whose pins changed or moved and of the nets on cells beside them (or,
#   with ECO_REROUTE = all, every signal wire, before the global route starts),
#   end the incremental global route, detailed-route, fill and reconnect the
#   supplies.
# The repairs see the flow's extracted parasitics on the nets as routed and
# placement estimates on the nets that they change. Sign-off's extraction
# reads setup a few ps worse than the flow's (-29.6 against -25.1 ps on
# the routed top), and new nets are estimated, not routed, hence the margins
# ECO_SLEW_MARGIN (percent) and ECO_SETUP_MARGIN (ps).
# The result is the fill stage of a new variant, from which the flow's final
# report and stream out run as usual. ECO_REPAIRS lists what runs, from
# output_register (SLVT flops and leaf delays), design (slew, capacitance),
# setup and hold.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty PRE_FINAL_REPORT_TCL] } {
  source $::env(PRE_FINAL_REPORT_TCL)
}
set block [ord::get_db_block]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# parasitics ahead of the constraints, which measure the clock arrival at
# the port registers as they are read
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# The flow's constraints leave the scan ports out of hold, but shift mode
# times them. For the repair, a copy without those two exceptions is read,
# so that the scan ports' hold is repaired as shift judges it.
set ::clock_tree_built 1
set sdc_in [open $::env(FLOW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set dropped 0
set kept {}
foreach line [split $sdc_text "\n"] {
  if { [regexp {^\s*set_false_path -hold -(from|to) \[get_ports \{scan_(in|out)\[\*\]\}\]} $line] } {
    incr dropped
    continue
  }
  lappend kept $line
}
if { $dropped != 2 } {
  utl::error FLW 987 "expected the two scan port hold exceptions in $::env(FLOW_SDC), found $dropped"
}
set sdc_copy $::env(RESULTS_DIR)/eco_repair.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
proc eco_report { when } {
  utl::info FLW 980 "$when: setup [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps,\
    hold [format %.1f [expr { [sta::worst_slack_cmd min] * 1e12 }]] ps,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}
eco_report "as routed"

remove_fillers

# each net's pins and their cells' masters and places, before the repair
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } continue
  dict set before [$net getName] [net_pins $net]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# With ECO_REROUTE = all, every signal wire goes here, and detailed routing
# starts again from the guides, the repaired nets' new and the others' kept.
# Rerouting only the changed nets and their neighbours stopped in the
# router's third iteration on a pin without access (DRT-1231) on the top.
set reroute_all [expr { [env_var_exists_and_non_empty ECO_REROUTE] && $::env(ECO_REROUTE) eq "all" }]
if { $reroute_all } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 979 "wires of $destroyed nets removed; all are routed again"
}

# The global route's guides, kept in the database, serve the nets that keep
# their wires. The incremental global route counts those wires as blockages
# on top of the guides, so it may route the changed nets through full edges;
# detailed routing takes its guides as hints.
if { ![grt::have_routes] } {
  utl::error FLW 988 "the routed database keeps no global route guides"
}
grt::set_allow_congestion 1
global_route -start_incremental
set repairs $::env(ECO_REPAIRS)

# output stage and port register clocks
# The output register's flops go to SLVT, whose setup and clock-to-output
# are 5 and 10 ps shorter at SS in the same outline. Then each leaf gets a
# BUFx12 (about 26 ps) before its registers behind tex_ready that still have
# less than ECO_OUTPUT_INPUT_MARGIN of setup, and before its input-port
# registers that arrive more than ECO_PORT_EARLY before the mean, where the
# leaf's outputs keep ECO_OUTPUT_OUTPUT_MARGIN and it stays within
# ECO_OUTPUT_MAX_OFFSET of the mean arrival (the port registers' window is
# 46.9 ps). The leaf of the register that the constraints took as the mean
# arrival's reference is left alone, since the session's port budgets and
# the constraints it writes count from it. Arrivals (in seconds) and slacks
# (in the session's ps) are read as routed, before the placement estimates
# join the extracted parasitics: a master swap in that mixed state stops the
# estimator (EST-0104).
proc eco_registers { pins } {
  set cells {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell eq "" } continue
    set inst [sta::sta_to_db_inst $cell]
    if { $inst eq "NULL" || ![[$inst getMaster] isSequential] } continue
    dict set cells [get_full_name $cell] $cell
  }
  return [dict values $cells]
}
if { "output_register" in $repairs } {
  set output_registers {}
  foreach cell [get_fanin -to [get_ports {tex_valid tex_data[*]}] -startpoints_only -flat -only_cells] {
    if { [sta::sta_to_db_inst $cell] ne "NULL" } {
      lappend output_registers $cell
    }
  }
  set swapped 0
  foreach cell $output_registers {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(SDFH.*)_ASAP7_75t_L$} $master -> base] } continue
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    incr swapped
  }
  utl::info FLW 966 "$swapped output register flops to SLVT"

  set ready_registers [eco_registers [get_fanout -from [get_ports tex_ready] -endpoints_only -flat]]
  set port_registers [eco_registers [get_fanout -from [get_ports {span_valid span_data[*] l1_req_ready l1_ret_valid
    l1_ret_data[*]}] -endpoints_only -flat]]
  set chosen [array names ::clock_arrival::chosen clk,*]
  if { [llength $chosen] != 1 } {
    utl::error FLW 959 "expected one reference register for clk in the constraints, found [llength $chosen]"
  }
  set reference [string range [lindex $chosen 0] 4 end]
  lassign [::clock_arrival::measure clk] name latencies means
  set slow [lindex $::env(CORNERS) 0]
  set mean [dict get $means $slow]
  set leaves {}
  foreach {kind cells} [list ready $ready_registers port $port_registers] {
    foreach cell $cells {
      set pin [get_pins -of_objects $cell -filter "name==CLK"]
      if { $pin eq "" } continue
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if { ![dict exists $times clk $slow] } continue
      set offset [expr { ([dict get $times clk $slow] - $mean) * 1e12 }]
      set data [get_pins -of_objects $cell -filter "name==D"]
      set out [get_pins -of_objects $cell -filter "name==QN"]
      # clock gates have neither
      if { $data eq "" || $out eq "" } continue
      set input [get_property $data slack_max]
      set output [get_property $out slack_max]
      if { $kind eq "ready" && $input >= $::env(ECO_OUTPUT_INPUT_MARGIN) } continue
      if { $kind eq "port" && $offset >= -$::env(ECO_PORT_EARLY) } continue
      dict set leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] \
        [list $pin $offset $input $output]
    }
  }
  set delayed 0
  dict for {leaf members} $leaves {
    set entries [dict values $members]
    set offset [expr { [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries] }]
    set input [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
    set output [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 3}]]
    if { [dict exists $members $reference] || $offset + 26 > $::env(ECO_OUTPUT_MAX_OFFSET) \
      || $output - 28 < $::env(ECO_OUTPUT_OUTPUT_MARGIN) } {
      utl::info FLW 967 [format "leaf %s kept: %d registers %.1f ps after the mean, setup %.1f ps in and %.1f ps out" \
        $leaf [llength $entries] $offset $input $output]
      continue
    }
    set pins [lmap entry $entries {lindex $entry 0}]
    set xs 0
    set ys 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $leaf] -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr { $xs / [llength $pins] }]] [ord::dbu_to_microns [expr { $ys / [llength $pins] }]]] \
      -buffer_name eco_output_clock_$delayed -net_name eco_output_clock_net_$delayed
    utl::info FLW 965 [format "leaf %s delayed: %d registers %.1f ps after the mean, setup %.1f ps in and %.1f ps out" \
      $leaf [llength $entries] $offset $input $output]
    incr delayed
  }
  utl::info FLW 964 "$delayed of [dict size $leaves] leaves delayed, reference $reference"
}

# Parasitics for the repair: the extracted ones for every net as routed,
# and placement estimates for each net that the repair makes or changes.
# Estimates from the global route can't serve: with the detailed wires
# loaded, the incremental global route finds every edge full (GRT-0232).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
eco_report "with the parasitics for the repair"

if { "design" in $repairs } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0
  eco_report "after repair_design"
}
if { "setup" in $repairs } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap
  eco_report "after setup repair"
}
if { "hold" in $repairs } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  eco_report "after hold repair"
}

# only the new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the nets whose pins changed or moved go, and are routed again
set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } continue
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [net_pins $net] } continue
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 981 "$touched nets to route again"

if { !$reroute_all } {
# A cell beside a new or moved one can lose every access point to the old
# wires around it, and detailed routing then stops (DRT-1231, seen on the
# tile). The wires of every signal net on a cell within 2 um of a changed
# cell in its row, or on a row next to it, are rerouted too.
set halo [ord::microns_to_dbu 2.0]
set halo_y [ord::microns_to_dbu 0.3]
set bin [ord::microns_to_dbu 10.0]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for { set x [expr { [$box xMin] / $bin }] } { $x <= [$box xMax] / $bin } { incr x } {
    for { set y [expr { [$box yMin] / $bin }] } { $y <= [$box yMax] / $bin } { incr y } {
      dict lappend bins "$x,$y" $inst
    }
  }
}
set neighbours {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } continue
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo }]
  set y0 [expr { [$box yMin] - $halo_y }]
  set x1 [expr { [$box xMax] + $halo }]
  set y1 [expr { [$box yMax] + $halo_y }]
  for { set x [expr { $x0 / $bin }] } { $x <= $x1 / $bin } { incr x } {
    for { set y [expr { $y0 / $bin }] } { $y <= $y1 / $bin } { incr y } {
      if { ![dict exists $bins "$x,$y"] } continue
      foreach other [dict get $bins "$x,$y"] {
        set obox [$other getBBox]
        if { [$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1 } continue
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set cleared 0
foreach other [dict values $neighbours] {
  if { [[$other getMaster] isBlock] } continue
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } continue
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
utl::info FLW 984 "[dict size $neighbours] cells beside changed ones, $cleared more nets to route again"
}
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
utl::info FLW 982 "$added cells added, $moved cells resized or moved, [expr { [dict size $placed] - \
  ([llength [$block getInsts]] - $added) }] removed"

global_route -end_incremental
eco_report "legalised and globally routed"
if { [env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL] } {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}[env_var_or_empty DETAILED_ROUTE_ARGS]
if { ![design_is_routed] } {
  utl::error FLW 983 "nets are left unrouted after the repair"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
