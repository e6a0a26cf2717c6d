# Slew swaps on the routed top after the last repair's second pass
# (flow/top/eco_trim.tcl), judged on that pass's extraction at the slow,
# typical and fast corners. A full reroute moves the wire of a long net, and
# the first pass left an L1 return input's BUFx2 driving 113 um of wire to
# 343.5 ps at SS (limit 320 ps). For each pin over its Liberty slew limit at
# any corner, the driver of its net goes from LVT to its SLVT twin (the same
# outline and pins, so no wire changes), kept where the pin's worst slew
# falls and every hold path through the driver keeps ECO_SLEW_HOLD_MARGIN
# (or loses nothing where it had less). The stage fails if a pin stays over
# its limit, or if the worst setup or hold of a corner ends lower than it
# started.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# the flow's constraints without the scan ports' hold exceptions, as in the
# swap stage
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
  utl::error FLW 869 "expected the two scan port hold exceptions in $::env(FLOW_SDC), found $dropped"
}
set sdc_copy $::env(RESULTS_DIR)/eco_slew.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

proc worst { min_max } {
  set figures {}
  foreach scene $::env(CORNERS) {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    dict set figures $scene $worst
  }
  return $figures
}
proc slew_report { when } {
  set text "$when:"
  set setup [worst max]
  set hold [worst min]
  foreach scene $::env(CORNERS) {
    append text [format " %s setup %.1f hold %.1f ps;" $scene [dict get $setup $scene] [dict get $hold $scene]]
  }
  utl::info FLW 868 "$text [sta::max_slew_violation_count] slew misses"
}
# {pin {scene slack}} of the pins over their slew limit, from the timer's
# own report, each corner in turn
proc slew_misses {} {
  set misses {}
  foreach scene $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $scene -digits 2
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack] } {
        dict set misses $pin $scene $slack
      }
    }
  }
  return $misses
}
slew_report "source database as read"
set start_setup [worst max]
set start_hold [worst min]
set misses [slew_misses]
if { [sta::max_slew_violation_count] > 0 && [dict size $misses] == 0 } {
  utl::error FLW 867 "[sta::max_slew_violation_count] slew misses counted, none read from the report"
}
set margin $::env(ECO_SLEW_HOLD_MARGIN)
set swaps 0
dict for {pin_name corners} $misses {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    utl::error FLW 866 "slew miss at $pin_name, which is no pin"
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if { [llength $driver] != 1 } {
    utl::warn FLW 865 "$pin_name: no single driver; kept"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if { ![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq "" } {
    utl::warn FLW 864 "$pin_name: its driver $name ($master) has no SLVT twin; kept"
    continue
  }
  set before_slack 1e30
  dict for {scene slack} $corners { set before_slack [expr { min($before_slack, $slack) }] }
  set hold_before 1e30
  foreach out [get_pins -of_objects $cell -filter "direction==output"] {
    set early [get_property $out slack_min]
    if { $early ne "INF" } { set hold_before [expr { min($hold_before, $early) }] }
  }
  replace_cell $cell ${base}_ASAP7_75t_SL
  # the pin's worst slack over the corners where it still misses, or its
  # limit margin (0) where it no longer does
  set after_slack 0
  set now [slew_misses]
  if { [dict exists $now $pin_name] } {
    dict for {scene slack} [dict get $now $pin_name] { set after_slack [expr { min($after_slack, $slack) }] }
  }
  set hold_after 1e30
  foreach out [get_pins -of_objects $cell -filter "direction==output"] {
    set early [get_property $out slack_min]
    if { $early ne "INF" } { set hold_after [expr { min($hold_after, $early) }] }
  }
  set text [format "%s: driver %s %s to SLVT, slew slack %.1f to %.1f ps, hold through it %.1f to %.1f ps" \
    $pin_name $name $base $before_slack $after_slack $hold_before $hold_after]
  if { $after_slack <= $before_slack || $hold_after < min($hold_before, $margin) } {
    replace_cell $cell $master
    utl::info FLW 863 "$text; undone"
    continue
  }
  utl::info FLW 862 $text
  incr swaps
}
utl::info FLW 861 "$swaps drivers to SLVT"
slew_report "after the swaps"
set left [sta::max_slew_violation_count]
if { $left > 0 } {
  utl::error FLW 860 "$left pins stay over their slew limit"
}
set end_setup [worst max]
set end_hold [worst min]
foreach scene $::env(CORNERS) {
  if { [dict get $end_hold $scene] < [dict get $start_hold $scene] - 0.05 } {
    utl::error FLW 859 "hold at $scene ends at [format %.1f [dict get $end_hold $scene]] ps"
  }
  if { [dict get $end_setup $scene] < [dict get $start_setup $scene] - 0.05 } {
    utl::error FLW 858 "setup at $scene ends at [format %.1f [dict get $end_setup $scene]] ps"
  }
}

# the database keeps the routing, fillers and supplies of the source
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
