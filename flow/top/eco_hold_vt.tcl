# Threshold-voltage swaps for hold from input ports on the routed top after
# the branch skew stage (flow/top/eco_branch.tcl), judged on its extraction
# at the slow, typical and fast corners.
#
# The top's input budgets count from the register nearest the mean clock
# arrival ('signoff help timing'). Alone, the top takes the mean over its own
# registers; the project's flat timing of both levels takes it over every
# register of the top and the eight tiles, which arrives earlier, so an input
# hold path has less slack there than here. ECO_HOLD_VT_INPUT_HOLD gives,
# for each corner, the hold that an input path needs here so that the flat
# timing keeps some margin (the offset between the two readings, measured on
# the same database, plus that margin).
#
# For each endpoint whose hold from input ports is below that figure at some
# corner, worst first, the cells of its worst such path go one step slower
# (ECO_HOLD_VT_STEPS, each FROM:TO of the cell name's threshold-voltage
# suffix: L for LVT, SL for SLVT, R for RVT), from the endpoint back, until
# the endpoint reaches the figure at every corner. A swap is kept where the
# endpoint's input hold gains at least 0.2 ps at the corner being mended;
# every pin of the cell, and every driver of its inputs, keeps its worst
# setup or at least ECO_HOLD_VT_SETUP_MARGIN; every pin of the cell, and
# every driver of its inputs, keeps its worst hold or at least
# ECO_HOLD_VT_HOLD_MARGIN; and no pin goes over its slew limit. Registers,
# clock gates and cells on a clock network are left alone, so no clock
# arrival, and neither the mean nor the port-register window, moves. A
# slower twin has the outline, pins and wiring of the faster one, so nothing
# is placed or routed again.
#
# The stage fails if the worst setup of a corner ends lower than it started,
# if the worst hold of a corner ends below the smaller of its start and
# ECO_HOLD_VT_HOLD_MARGIN, or if a pin goes over its slew limit. Endpoints
# that stay below the figure, read again at the end, are listed (FLW 771);
# the flat timing judges them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
# the RVT masters, where a step leads to RVT: the variant's libraries name
# them (ASAP7_USE_VT), the source database holds only the LVT and SLVT ones
set db [ord::get_db]
if { [string match {*:R*} $::env(ECO_HOLD_VT_STEPS)] } {
  if { [$db findMaster BUFx2_ASAP7_75t_R] eq "NULL" } {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
  if { [$db findMaster BUFx2_ASAP7_75t_R] eq "NULL" || [get_lib_cells -quiet */BUFx2_ASAP7_75t_R] eq "" } {
    utl::error FLW 800 "no RVT BUFx2 in the database or the libraries: set ASAP7_USE_VT to LVT SLVT RVT"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# the flow's constraints without the scan ports' hold exceptions, as in the
# swap stages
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
  utl::error FLW 778 "expected the two scan port hold exceptions in $::env(FLOW_SDC), found $dropped"
}
set sdc_copy $::env(RESULTS_DIR)/eco_hold_vt.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_HOLD_VT_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_VT_HOLD_MARGIN)
set input_hold {}
foreach entry $::env(ECO_HOLD_VT_INPUT_HOLD) {
  lassign [split $entry :] corner value
  dict set input_hold $corner $value
}
foreach scene $::env(CORNERS) {
  if { ![dict exists $input_hold $scene] } {
    utl::error FLW 777 "ECO_HOLD_VT_INPUT_HOLD names no margin for $scene"
  }
}
set steps {}
foreach entry $::env(ECO_HOLD_VT_STEPS) {
  lassign [split $entry :] from to
  dict set steps $from $to
}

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
proc report_worst { when } {
  set text "$when:"
  set setup [worst max]
  set hold [worst min]
  foreach scene $::env(CORNERS) {
    append text [format " %s setup %.2f hold %.2f ps;" $scene [dict get $setup $scene] [dict get $hold $scene]]
  }
  utl::info FLW 776 "$text [sta::max_slew_violation_count] slew misses"
}
# worst hold (ps) from input ports to an endpoint pin at one corner, and at
# each corner
proc input_hold_at { pin scene } {
  set worst 1e30
  foreach path [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] -to $pin -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}
proc input_hold_to { pin } {
  set figures {}
  foreach scene $::env(CORNERS) {
    dict set figures $scene [input_hold_at $pin $scene]
  }
  return $figures
}
# the corner furthest below its figure, and by how much (negative: none)
proc shortfall { figures } {
  global input_hold
  set worst_scene ""
  set worst_short -1e30
  dict for {scene value} $figures {
    set short [expr { [dict get $input_hold $scene] - $value }]
    if { $short > $worst_short } {
      set worst_short $short
      set worst_scene $scene
    }
  }
  return [list $worst_scene $worst_short]
}
# worst setup and hold slack of a pin over the corners, INF as 1e30
proc pin_slack { pin which } {
  set value [get_property $pin $which]
  if { $value eq "INF" || $value eq "" } { return 1e30 }
  return $value
}

report_worst "source database as read"
set start_setup [worst max]
set start_hold [worst min]
set start_slew [sta::max_slew_violation_count]

# {endpoint margin} of the endpoints below the figure at some corner, worst
# first (margin: the input hold less the figure, at the corner where it is
# least)
proc below_figure {} {
  global input_hold
  set endpoints {}
  foreach scene $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] \
      -slack_max [dict get $input_hold $scene] -group_path_count 5000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [expr { [get_property $path slack] - [dict get $input_hold $scene] }]
      if { ![dict exists $endpoints $endpoint] || [dict get $endpoints $endpoint] > $slack } {
        dict set endpoints $endpoint $slack
      }
    }
  }
  return [lsort -real -index 1 [lmap {name short} $endpoints { list $name $short }]]
}
set order [below_figure]
utl::info FLW 775 "[llength $order] endpoints below the input hold figure at some corner"

set swaps {}
foreach entry $order {
  set endpoint [lindex $entry 0]
  set endpoint_pin [get_pins $endpoint]
  set figures [input_hold_to $endpoint_pin]
  set tried {}
  set first $figures
  while { 1 } {
    lassign [shortfall $figures] scene short
    if { $short <= 0 } break
    # the worst input hold path at the corner furthest below its figure
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] -to $endpoint_pin \
      -group_path_count 1] 0]
    set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
    set swapped 0
    foreach pin_name [lreverse $pins] {
      set pin [get_pins -quiet $pin_name]
      if { $pin eq "" } continue
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } continue
      set name [get_full_name $cell]
      if { [dict exists $tried $name] } continue
      dict set tried $name 1
      # registers, clock gates and clock buffers: any pin on a clock network
      set on_clock 0
      foreach other [get_pins -of_objects $cell] {
        if { [get_property $other is_clock] } { set on_clock 1 }
      }
      if { $on_clock } continue
      set master [get_property $cell ref_name]
      if { ![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base vt] } continue
      if { ![dict exists $steps $vt] } continue
      set twin ${base}_ASAP7_75t_[dict get $steps $vt]
      if { [get_lib_cells -quiet */$twin] eq "" || [$db findMaster $twin] eq "NULL" } continue
      # pins whose setup and hold the swap must keep: the cell's own, and the
      # drivers of its inputs
      set watched {}
      foreach other [get_pins -of_objects $cell] {
        if { [get_property $other is_clock] } continue
        lappend watched $other
        if { [get_property $other direction] ne "input" } continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $other] -filter "direction==output"] {
          lappend watched $driver
        }
      }
      set before {}
      foreach other $watched {
        dict set before [get_full_name $other] [list [pin_slack $other slack_max] [pin_slack $other slack_min]]
      }
      set slew_before [sta::max_slew_violation_count]
      replace_cell $cell $twin
      set gained [input_hold_at $endpoint_pin $scene]
      set ok [expr { $gained >= [dict get $figures $scene] + 0.2 }]
      set why "no gain"
      if { $ok } {
        foreach other $watched {
          lassign [dict get $before [get_full_name $other]] setup_was hold_was
          set setup_now [pin_slack $other slack_max]
          set hold_now [pin_slack $other slack_min]
          if { $setup_now < min($setup_was, $setup_margin) - 0.05 } {
            set ok 0
            set why [format "setup at %s %.2f to %.2f ps" [get_full_name $other] $setup_was $setup_now]
            break
          }
          if { $hold_now < min($hold_was, $hold_margin) - 0.05 } {
            set ok 0
            set why [format "hold at %s %.2f to %.2f ps" [get_full_name $other] $hold_was $hold_now]
            break
          }
        }
      }
      if { $ok && [sta::max_slew_violation_count] > $slew_before } {
        set ok 0
        set why "slew"
      }
      if { !$ok } {
        replace_cell $cell $master
        utl::info FLW 774 "$endpoint: $name $master to $twin undone ($why)"
        continue
      }
      utl::info FLW 773 [format "%s: %s %s to %s, input hold at %s %.2f to %.2f ps" \
        $endpoint $name $master $twin $scene [dict get $figures $scene] $gained]
      dict set swaps $name $twin
      set figures [input_hold_to $endpoint_pin]
      set swapped 1
      break
    }
    if { !$swapped } break
  }
  set text [join [lmap {scene value} $figures { format "%s %.2f" $scene $value }] ", "]
  set was [join [lmap {scene value} $first { format "%s %.2f" $scene $value }] ", "]
  utl::info FLW 772 "$endpoint: input hold $was to $text ps"
}
# read again at the end, since a slower cell's smaller input capacitance
# speeds its driver's other paths a little
set left [below_figure]
foreach entry $left {
  lassign $entry endpoint short
  set figures [input_hold_to [get_pins $endpoint]]
  set text [join [lmap {scene value} $figures { format "%s %.2f" $scene $value }] ", "]
  utl::info FLW 771 "$endpoint stays below the figure: input hold $text ps"
}
utl::info FLW 770 "[dict size $swaps] cells one step slower; [llength $left] of [llength $order] endpoints stay below the figure"
report_worst "after the swaps"

set end_setup [worst max]
set end_hold [worst min]
foreach scene $::env(CORNERS) {
  if { [dict get $end_hold $scene] < min([dict get $start_hold $scene], $hold_margin) - 0.05 } {
    utl::error FLW 797 "hold at $scene ends at [format %.2f [dict get $end_hold $scene]] ps"
  }
  if { [dict get $end_setup $scene] < [dict get $start_setup $scene] - 0.05 } {
    utl::error FLW 798 "setup at $scene ends at [format %.2f [dict get $end_setup $scene]] ps"
  }
}
if { [sta::max_slew_violation_count] > $start_slew } {
  utl::error FLW 799 "[sta::max_slew_violation_count] pins over their slew limit, [format %d $start_slew] at the start"
}

# the database keeps the routing, fillers and supplies of the source
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
