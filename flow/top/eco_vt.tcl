# Threshold-voltage swaps on the routed top after the load split
# (flow/top/eco_split.tcl), judged on its extraction at the slow, typical and
# fast corners. An LVT cell and its SLVT twin share outline, pins and
# wiring, so nothing is placed or routed again. Two passes:
#   slew: the last repair's full reroute moves the wire of a long net, and
#     left an L1 return input's BUFx2 driving 113 um of wire to 343.5 ps at
#     SS (limit 320 ps). For each pin over its Liberty slew limit at any
#     corner, the driver of its net goes to SLVT, kept where the pin's
#     worst slew falls and every hold path through the driver keeps
#     ECO_VT_HOLD_MARGIN (or loses nothing where it had less);
#   setup: the reroute also left endpoints short of setup whose paths still
#     hold LVT cells (``tex_data[421]``'s last OA211 and AOI21, 64 ps at
#     SS), which the swap stage had passed over while they had margin. For
#     each endpoint within ECO_VT_SETUP_MARGIN of setup at the slow corner,
#     worst first, the LVT cells of its worst path go to SLVT from the
#     endpoint back, as in the swap stage (flow/top/eco_swap.tcl), kept where
#     the endpoint gains, every hold path through the cell (and at its own
#     data inputs, for a register) keeps ECO_VT_HOLD_MARGIN at every corner,
#     and hold from input ports through it keeps ECO_VT_INPUT_HOLD (the
#     margin that the project's flat timing needs, as in the last repair) or
#     loses nothing where it had less, and the worst setup through each
#     driver of the cell's inputs keeps ECO_VT_SETUP_MARGIN or loses nothing
#     where it had less (the SLVT cell's larger input capacitance slows that
#     driver's other paths: two swaps onto the worst path's 60-load net once
#     took the stage's end 0.1 ps below its start).
# A setup swap that puts a pin over its slew limit is undone too. The stage
# fails if a pin stays over its slew limit, if the worst hold of a corner
# ends below the smaller of its start and ECO_VT_HOLD_MARGIN, or if the
# worst setup of a corner ends lower than it started.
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
set sdc_copy $::env(RESULTS_DIR)/eco_vt.sdc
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
set margin $::env(ECO_VT_HOLD_MARGIN)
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
slew_report "after the slew swaps"
set left [sta::max_slew_violation_count]
if { $left > 0 } {
  utl::error FLW 860 "$left pins stay over their slew limit"
}

# setup swaps
set input_hold {}
foreach entry $::env(ECO_VT_INPUT_HOLD) {
  lassign [split $entry :] corner value
  dict set input_hold $corner $value
}
foreach scene $::env(CORNERS) {
  if { ![dict exists $input_hold $scene] } {
    utl::error FLW 857 "ECO_VT_INPUT_HOLD names no margin for $scene"
  }
}
# worst hold (ps) of each corner from input ports through a pin
proc input_hold_through { pin } {
  set figures {}
  foreach scene $::env(CORNERS) {
    set worst 1e30
    foreach path [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] -through $pin \
      -group_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    dict set figures $scene $worst
  }
  return $figures
}
set slow [lindex $::env(CORNERS) 0]
set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set tried {}
set setup_swaps {}
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set paths {}
  foreach path [find_timing_paths -path_delay max -scenes $slow -slack_max $setup_margin -group_path_count 2000 \
    -endpoint_path_count 1] {
    lappend paths [list [get_full_name [get_property $path endpoint]] \
      [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]]
  }
  set kept_now 0
  foreach entry $paths {
    lassign $entry endpoint pins
    set endpoint_pin [get_pins $endpoint]
    foreach pin_name [lreverse $pins] {
      set pin [get_pins -quiet $pin_name]
      if { $pin eq "" } continue
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } continue
      set name [get_full_name $cell]
      if { [dict exists $tried $name] } continue
      set master [get_property $cell ref_name]
      if { ![regexp {^(.*)_ASAP7_75t_L$} $master -> base] } continue
      if { [get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq "" } continue
      dict set tried $name 1
      set outs [get_pins -of_objects $cell -filter "direction==output"]
      set ports_before {}
      foreach out $outs { dict set ports_before [get_full_name $out] [input_hold_through $out] }
      # the drivers of the cell's inputs, whose other paths see the larger
      # input capacitance of the SLVT cell
      set drivers_before {}
      foreach in [get_pins -of_objects $cell -filter "direction==input"] {
        if { [get_property $in is_clock] } continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $in] -filter "direction==output"] {
          dict set drivers_before [get_full_name $driver] [get_property $driver slack_max]
        }
      }
      set before [get_property $endpoint_pin slack_max]
      replace_cell $cell ${base}_ASAP7_75t_SL
      set after [get_property $endpoint_pin slack_max]
      set drivers_ok 1
      dict for {driver was} $drivers_before {
        if { $was eq "INF" } continue
        set now [get_property [get_pins $driver] slack_max]
        if { $now ne "INF" && $now < min($was, $setup_margin) - 0.05 } { set drivers_ok 0 }
      }
      set hold 1e30
      foreach other [get_pins -of_objects $cell] {
        if { [get_property $other is_clock] } continue
        set early [get_property $other slack_min]
        if { $early ne "INF" } { set hold [expr { min($hold, $early) }] }
      }
      set ports_ok 1
      foreach out $outs {
        dict for {scene value} [input_hold_through $out] {
          set was [dict get $ports_before [get_full_name $out] $scene]
          if { $value < min($was, [dict get $input_hold $scene]) } { set ports_ok 0 }
        }
      }
      if { $after < $before + 0.3 || $hold < $margin || !$ports_ok || !$drivers_ok || [sta::max_slew_violation_count] > 0 } {
        replace_cell $cell $master
        continue
      }
      dict set setup_swaps $name $base
      utl::info FLW 856 [format "%s: %s to SLVT, %s from %.1f to %.1f ps" $name $base $endpoint $before $after]
      incr kept_now
      if { $after >= $setup_margin } break
    }
  }
  utl::info FLW 855 "setup pass $pass: [llength $paths] endpoints within $setup_margin ps of setup at $slow,\
    $kept_now swaps kept"
  if { $kept_now == 0 } break
}
utl::info FLW 854 "[dict size $setup_swaps] cells to SLVT for setup"
slew_report "after the setup swaps"
set left [sta::max_slew_violation_count]
if { $left > 0 } {
  utl::error FLW 860 "$left pins stay over their slew limit"
}
set end_setup [worst max]
set end_hold [worst min]
foreach scene $::env(CORNERS) {
  if { [dict get $end_hold $scene] < min([dict get $start_hold $scene], $margin) - 0.05 } {
    utl::error FLW 859 "hold at $scene ends at [format %.1f [dict get $end_hold $scene]] ps"
  }
  if { [dict get $end_setup $scene] < [dict get $start_setup $scene] - 0.05 } {
    utl::error FLW 858 "setup at $scene ends at [format %.1f [dict get $end_setup $scene]] ps"
  }
}

# the database keeps the routing, fillers and supplies of the source
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
