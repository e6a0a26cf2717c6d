# Threshold-voltage swaps on the routed top, after the second repair
# (flow/top/eco_fix.tcl), judged on that stage's extraction at the slow,
# typical and fast corners. An LVT cell and its SLVT twin share outline, pins
# and wiring, so nothing is placed or routed again and the extraction stays
# valid, apart from the pins' own capacitance.
# For each endpoint within ECO_SWAP_SETUP_MARGIN of setup at the slow corner,
# worst first, the LVT cells of its worst path are tried from the endpoint
# back. A swap is kept when the endpoint gains and every hold path through
# the cell's outputs keeps ECO_SWAP_HOLD_MARGIN at every corner; otherwise it
# is undone. Passes repeat while a pass keeps a swap. Then, the other way
# round, SLVT cells on paths within ECO_SWAP_HOLD_MARGIN of hold go to LVT
# where setup through them keeps ECO_SWAP_SETUP_MARGIN; before that, the second
# repair's clock delay buffers go to LVT where their leaf still misses setup
# (see below). The stage fails if the
# worst hold or setup at any corner ends below the smaller of its margin and
# its starting figure.
# Swaps go through the timer (replace_cell).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# The flow's constraints leave the scan ports out of hold, but shift mode
# times them, so a copy without those two exceptions is read, as in the
# first ECO (flow/top/eco_route.tcl).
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
  utl::error FLW 937 "expected the two scan port hold exceptions in $::env(FLOW_SDC), found $dropped"
}
set sdc_copy $::env(RESULTS_DIR)/eco_swap.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Worst slack (ps) of each corner, from the worst path of each path group.
# The timer's running worst slack (sta::worst_slack_scene) went stale after
# swaps that were undone, in a trial (-1,310.9 ps reported where the worst
# path read -15.5 ps), so it is not used here.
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
proc swap_report { when } {
  set text "$when:"
  set setup [worst max]
  set hold [worst min]
  foreach scene $::env(CORNERS) {
    append text [format " %s setup %.1f hold %.1f ps;" $scene [dict get $setup $scene] [dict get $hold $scene]]
  }
  utl::info FLW 936 "$text [sta::max_slew_violation_count] slew misses"
}
swap_report "before the swaps"
set start_setup [worst max]
set start_hold [worst min]

set slow [lindex $::env(CORNERS) 0]
set setup_margin $::env(ECO_SWAP_SETUP_MARGIN)
set hold_margin $::env(ECO_SWAP_HOLD_MARGIN)
set tried {}
set swaps {}
for { set pass 1 } { $pass <= 8 } { incr pass } {
  # pins of each path first: a timing query drops the path objects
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
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if { [dict exists $tried $name] } continue
      set master [get_property $cell ref_name]
      if { ![regexp {^(.*)_ASAP7_75t_L$} $master -> base] } continue
      if { [get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq "" } continue
      dict set tried $name 1
      set before [get_property $endpoint_pin slack_max]
      replace_cell $cell ${base}_ASAP7_75t_SL
      set after [get_property $endpoint_pin slack_max]
      # hold through the cell's outputs, and at its own data inputs where the
      # cell is a register, whose hold time moves with the swap
      set hold 1e30
      foreach out [get_pins -of_objects $cell] {
        if { [get_property $out is_clock] } continue
        set early [get_property $out slack_min]
        if { $early ne "INF" } { set hold [expr { min($hold, $early) }] }
      }
      if { $after < $before + 0.3 || $hold < $hold_margin } {
        replace_cell $cell $master
        continue
      }
      dict set swaps $name $base
      incr kept_now
      if { $after >= $setup_margin } break
    }
  }
  utl::info FLW 935 "pass $pass: [llength $paths] endpoints within $setup_margin ps of setup at $slow, $kept_now swaps kept"
  if { $kept_now == 0 } break
}

set slowed {}
# Clock delay buffers: the second repair put an SLVT BUFx2 in front of some
# output-register clock leaves, on a delay estimated from the library; as
# routed, a buffer whose branch slewed slowly gained little, since the leaf
# driver behind it, now driven sharply, got faster. Where a capture in such a
# leaf still misses ECO_SWAP_SETUP_MARGIN at the slow corner, the buffer is
# tried in LVT (the same outline and pins, so no wire changes), kept where
# the leaf's worst capture setup gains, every hold path into the leaf's
# registers keeps ECO_SWAP_HOLD_MARGIN (or loses nothing where it had less),
# the worst hold of each corner keeps ECO_SWAP_HOLD_MARGIN (or loses nothing
# where it had less), the leaf's launch setup keeps ECO_SWAP_SETUP_MARGIN,
# and each of the leaf's
# registers stays within ECO_SWAP_WINDOW ps of the mean clock arrival of the
# SDC's port budgets at every corner (::clock_arrival, mean read once).
lassign [::clock_arrival::measure clk] - - clock_means
proc leaf_figures { leaf_net } {
  set capture 1e30
  set launch 1e30
  set hold 1e30
  set offset 0
  foreach load [get_pins -of_objects $leaf_net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin is_clock] } {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if { [dict exists $found clk] } {
          dict for {corner time} [dict get $found clk] {
            set offset [expr { max($offset, abs($time - [dict get $::clock_means $corner]) * 1e12) }]
          }
        }
        continue
      }
      set setup [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if { [get_property $pin direction] eq "input" } {
        if { $setup ne "INF" } { set capture [expr { min($capture, $setup) }] }
        if { $early ne "INF" } { set hold [expr { min($hold, $early) }] }
      } elseif { $setup ne "INF" } {
        set launch [expr { min($launch, $setup) }]
      }
    }
  }
  return [list $capture $hold $launch $offset]
}
set delays_slowed 0
foreach inst [$block getInsts] {
  if { ![string match eco_fix_clock_delay_* [$inst getName]] } continue
  set name [$inst getName]
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if { ![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] } continue
  set leaf_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] \
    -filter "direction==input"]]
  set leaf_net [get_nets -of_objects [get_pins -of_objects $leaf_driver -filter "direction==output"]]
  lassign [leaf_figures $leaf_net] capture hold launch offset
  if { $capture >= $setup_margin } continue
  set hold_before [worst min]
  replace_cell $cell ${base}_ASAP7_75t_L
  lassign [leaf_figures $leaf_net] capture_l hold_l launch_l offset_l
  # the LVT input loads the branch, whose other leaves arrive later: the
  # worst hold of each corner may not drop below the margin (a trial
  # without this ended at +2.7 ps at the fast corner and the end check
  # stopped it)
  set hold_after [worst min]
  set branch_hold 1
  foreach scene $::env(CORNERS) {
    if { [dict get $hold_after $scene] < min([dict get $hold_before $scene], $hold_margin) } { set branch_hold 0 }
  }
  set text [format "capture setup %.1f to %.1f, hold %.1f to %.1f, launch setup %.1f to %.1f, offset %.1f to %.1f ps" \
    $capture $capture_l $hold $hold_l $launch $launch_l $offset $offset_l]
  if { $capture_l < $capture + 0.3 || $hold_l < min($hold, $hold_margin) || $launch_l < min($launch, $setup_margin)
    || $offset_l > $::env(ECO_SWAP_WINDOW) || !$branch_hold } {
    replace_cell $cell $master
    utl::info FLW 906 "$name kept in SLVT: $text"
    continue
  }
  utl::info FLW 907 "$name to LVT: $text"
  dict set slowed $name $base
  incr delays_slowed
}
utl::info FLW 908 "$delays_slowed clock delay buffers to LVT"

# Hold: for each endpoint within ECO_SWAP_HOLD_MARGIN of hold at any corner,
# the SLVT cells of its worst hold path are tried in LVT from the endpoint
# back, kept where the endpoint gains and every setup path through the cell
# keeps ECO_SWAP_SETUP_MARGIN.
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set paths {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 \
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
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if { [dict exists $slowed $name] } continue
      set master [get_property $cell ref_name]
      if { ![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] } continue
      if { [get_lib_cells -quiet */${base}_ASAP7_75t_L] eq "" } continue
      set before [get_property $endpoint_pin slack_min]
      replace_cell $cell ${base}_ASAP7_75t_L
      set after [get_property $endpoint_pin slack_min]
      # setup through the cell's outputs, and at its own data inputs where
      # the cell is a register, whose setup time moves with the swap (a
      # trial took an output register to LVT for a scan link's hold and left
      # its own data input 2.3 ps short of setup)
      set setup 1e30
      foreach out [get_pins -of_objects $cell] {
        if { [get_property $out is_clock] } continue
        set late [get_property $out slack_max]
        if { $late ne "INF" } { set setup [expr { min($setup, $late) }] }
      }
      if { $after < $before + 0.3 || $setup < $setup_margin } {
        replace_cell $cell $master
        continue
      }
      dict set slowed $name $base
      if { [dict exists $swaps $name] } {
        dict unset swaps $name
      }
      incr kept_now
      if { $after >= $hold_margin } break
    }
  }
  utl::info FLW 926 "hold pass $pass: [llength $paths] endpoints within $hold_margin ps of hold, $kept_now cells to LVT"
  if { $kept_now == 0 } break
}
dict for {name base} $slowed {
  utl::info FLW 925 "$name: ${base} to LVT"
}

dict for {name base} $swaps {
  utl::info FLW 934 "$name: ${base} to SLVT"
}
utl::info FLW 933 "[dict size $swaps] cells to SLVT, [dict size $slowed] to LVT"
swap_report "after the swaps"
set end_setup [worst max]
set end_hold [worst min]
foreach scene $::env(CORNERS) {
  if { [dict get $end_hold $scene] < min($hold_margin, [dict get $start_hold $scene]) } {
    utl::error FLW 932 "hold at $scene ends at [format %.1f [dict get $end_hold $scene]] ps"
  }
  if { [dict get $end_setup $scene] < min($setup_margin, [dict get $start_setup $scene] - 0.05) } {
    utl::error FLW 931 "setup at $scene ends at [format %.1f [dict get $end_setup $scene]] ps"
  }
}

# the database keeps the routing, fillers and supplies of the source
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
