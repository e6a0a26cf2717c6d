# Clock-buffer threshold-voltage swaps on the routed top after the
# threshold-voltage swaps of the data paths (flow/top/eco_vt.tcl), judged on
# its extraction at the slow, typical and fast corners.
#
# The endpoints left short of setup are output registers behind tex_ready
# whose data paths are all SLVT already, and much of whose delay is wire.
# Their capture clock can come later without a new cell or wire: an LVT
# BUFx12 and its RVT twin share outline, pins and wiring (the kit's LEFs
# differ only in the implant layers of the obstruction), so a swap leaves
# every wire and its extraction as they are, and the timer's figures after
# the swap are those of the new database. A delay buffer or a moved clock pin
# (the last two repairs) changed wires, and each reroute shifted setup on
# paths that it did not touch by 3 ps or more.
#
# For each endpoint within ECO_CLOCK_VT_SETUP_MARGIN ps of setup at the slow
# corner, worst first, the buffers of its capture clock from the register up
# (at most ECO_CLOCK_VT_LEVELS of them) are tried in turn, each one step
# slower: SLVT to LVT, LVT to RVT. A swap is kept where
#   - the endpoint gains at least 0.3 ps;
#   - no register behind the buffer is the input budgets' reference register
#     (every port budget would move with it), and no tile is behind it;
#   - for the registers behind it, at each corner: hold at their data pins
#     keeps the smaller of its present figure and ECO_CLOCK_VT_HOLD_MARGIN,
#     and hold from input ports the smaller of its present figure and
#     ECO_CLOCK_VT_INPUT_HOLD (the margin that the project's flat timing of
#     both levels needs, as in the last repairs); setup from their outputs
#     keeps the smaller of its present figure and ECO_CLOCK_VT_SETUP_MARGIN;
#     their clock arrival stays within ECO_CLOCK_VT_WINDOW ps of the SDC's
#     mean (the port-register window), or moves no further out;
#   - their clock pins' slew stays within ECO_CLOCK_VT_CLOCK_SLEW ps at every
#     corner, and no pin is over its slew limit.
# Passes repeat while swaps are kept. The registers moved here shift the
# mean of all the top's registers, from which the port budgets count, by a
# fraction of a picosecond; the stage reports the mean and the reference
# register after its swaps, and the next stage reads the constraints anew.
# The stage fails if the worst setup of a corner ends lower than it started,
# if the worst hold of a corner ends below the smaller of its start and
# ECO_CLOCK_VT_HOLD_MARGIN, or if a pin is over its slew limit.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
# the RVT masters: the variant's libraries name them (ASAP7_USE_VT), the
# source database holds only the LVT and SLVT ones
set db [ord::get_db]
if { [$db findMaster BUFx12_ASAP7_75t_R] eq "NULL" } {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
if { [$db findMaster BUFx12_ASAP7_75t_R] eq "NULL" || [get_lib_cells -quiet */BUFx12_ASAP7_75t_R] eq "" } {
  utl::error FLW 835 "no RVT BUFx12 in the database or the libraries: set ASAP7_USE_VT to LVT SLVT RVT"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::corners $::env(CORNERS)
set corners $::corners
foreach corner $corners {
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
  utl::error FLW 834 "expected the two scan port hold exceptions in $::env(FLOW_SDC), found $dropped"
}
set sdc_copy $::env(RESULTS_DIR)/eco_clock_vt.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set setup_margin $::env(ECO_CLOCK_VT_SETUP_MARGIN)
set hold_margin $::env(ECO_CLOCK_VT_HOLD_MARGIN)
set window $::env(ECO_CLOCK_VT_WINDOW)
set clock_slew_limit $::env(ECO_CLOCK_VT_CLOCK_SLEW)
set ::levels $::env(ECO_CLOCK_VT_LEVELS)
set input_hold {}
foreach entry $::env(ECO_CLOCK_VT_INPUT_HOLD) {
  lassign [split $entry :] corner value
  dict set input_hold $corner $value
}
foreach corner $corners {
  if { ![dict exists $input_hold $corner] } {
    utl::error FLW 833 "ECO_CLOCK_VT_INPUT_HOLD names no margin for $corner"
  }
}
set slow [lindex $corners 0]

proc worst { min_max } {
  set figures {}
  foreach corner $::corners {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    dict set figures $corner $worst
  }
  return $figures
}
proc summary { when } {
  set setup [worst max]
  set hold [worst min]
  set text "$when:"
  foreach corner $::corners {
    append text [format " %s setup %.2f hold %.2f ps;" $corner [dict get $setup $corner] [dict get $hold $corner]]
  }
  utl::info FLW 832 "$text [sta::max_slew_violation_count] slew misses"
  return [list $setup $hold]
}

# the mean clock arrival and the register nearest it, as the SDC measures them
proc reference { when } {
  lassign [::clock_arrival::measure clk] - pins means
  array unset ::clock_arrival::chosen
  at_mean_arrival clk
  set names {}
  foreach key [array names ::clock_arrival::chosen clk,*] {
    lappend names [get_full_name [get_cells -of_objects $::clock_arrival::chosen($key)]]
  }
  set text "$when: mean clock arrival"
  foreach corner $::corners {
    append text [format " %s %.2f ps" $corner [expr { [dict get $means $corner] * 1e12 }]]
  }
  utl::info FLW 831 "$text over [dict size $pins] registers; reference register [join $names]"
  return [list $means $names]
}

lassign [summary "source database as read"] start_setup start_hold
lassign [reference "source database"] ::clock_means ::references

# registers behind a clock cell, through buffers, inverters and clock gates;
# "" if a tile or a reference register is among them
proc registers_behind { inst } {
  set regs {}
  set queue [list $inst]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } continue
      foreach sink [[$iterm getNet] getITerms] {
        if { ![$sink isInputSignal] } continue
        set other [$sink getInst]
        set name [$other getName]
        if { [dict exists $seen $name] } continue
        dict set seen $name 1
        set master [$other getMaster]
        if { [$master isBlock] } { return "" }
        if { [$master isSequential] && ![string match ICG* [$master getName]] } {
          if { [lsearch -exact $::references $name] >= 0 } { return "" }
          lappend regs $name
        } else {
          lappend queue $other
        }
      }
    }
  }
  return $regs
}

# figures of a set of registers: capture and launch setup, hold at their
# data pins and from input ports at each corner, clock offsets from the mean
# at each corner, worst clock-pin slew (ps, the SDC's unit, as slacks)
proc figures { regs } {
  set data {}
  set launch 1e30
  set capture 1e30
  set clock_pins {}
  foreach name $regs {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if { [get_property $pin is_clock] } {
        lappend clock_pins $pin
        continue
      }
      set slack [get_property $pin slack_max]
      if { $slack eq "INF" } continue
      if { [get_property $pin direction] eq "input" } {
        lappend data $pin
        set capture [expr { min($capture, $slack) }]
      } elseif { [get_property $pin direction] eq "output" } {
        set launch [expr { min($launch, $slack) }]
      }
    }
  }
  set hold {}
  set from_inputs {}
  foreach corner $::corners {
    set worst 1e30
    set worst_input 1e30
    if { [llength $data] > 0 } {
      foreach path [find_timing_paths -path_delay min -scenes $corner -to $data -group_path_count 1] {
        set worst [expr { min($worst, [get_property $path slack]) }]
      }
      foreach path [find_timing_paths -path_delay min -scenes $corner -from [all_inputs] -to $data \
        -group_path_count 1] {
        set worst_input [expr { min($worst_input, [get_property $path slack]) }]
      }
    }
    dict set hold $corner $worst
    dict set from_inputs $corner $worst_input
  }
  set offsets {}
  set slew 0
  foreach corner $::corners { dict set offsets $corner 0 }
  foreach pin $clock_pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { [dict exists $found clk] } {
      dict for {corner time} [dict get $found clk] {
        set offset [expr { abs($time - [dict get $::clock_means $corner]) * 1e12 }]
        dict set offsets $corner [expr { max([dict get $offsets $corner], $offset) }]
      }
    }
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  return [dict create capture $capture launch $launch hold $hold inputs $from_inputs offsets $offsets slew $slew]
}

# the clock buffers above a register's clock pin, the leaf's driver first
proc clock_buffers { reg_name } {
  set cells {}
  set pin [get_pins -quiet $reg_name/CLK]
  while { $pin ne "" && [llength $cells] < $::levels } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } break
    set cell [get_cells -quiet -of_objects $driver]
    if { $cell eq "" } break
    if { ![string match BUF* [get_property $cell ref_name]] } break
    lappend cells [get_full_name $cell]
    set pin [get_pins -quiet [get_full_name $cell]/A]
  }
  return $cells
}

proc slower { master } {
  if { [regexp {^(.*)_ASAP7_75t_SL$} $master -> base] } { return ${base}_ASAP7_75t_L }
  if { [regexp {^(.*)_ASAP7_75t_L$} $master -> base] } { return ${base}_ASAP7_75t_R }
  return ""
}

set swaps {}
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes $slow -slack_max $setup_margin -group_path_count 5000 \
    -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $endpoint]
    if { $cell eq "" } continue
    lappend endpoints [list [get_full_name $endpoint] [get_full_name $cell]]
  }
  set tried {}
  set kept_now 0
  foreach entry $endpoints {
    lassign $entry endpoint_name reg_name
    set endpoint [get_pins $endpoint_name]
    foreach name [clock_buffers $reg_name] {
      set start [get_property $endpoint slack_max]
      if { $start >= $setup_margin } break
      if { [dict exists $tried $name] } continue
      dict set tried $name 1
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set target [slower $master]
      if { $target eq "" || [get_lib_cells -quiet */$target] eq "" } continue
      set regs [registers_behind [sta::sta_to_db_inst $cell]]
      if { [llength $regs] == 0 } continue
      set before [figures $regs]
      replace_cell $cell $target
      set after [figures $regs]
      set gain [expr { [get_property $endpoint slack_max] - $start }]
      set reasons {}
      if { $gain < 0.3 } { lappend reasons [format "gain %.2f ps" $gain] }
      if { [dict get $after launch] < min([dict get $before launch], $setup_margin) } {
        lappend reasons [format "launch setup %.2f ps" [dict get $after launch]]
      }
      foreach corner $corners {
        set h [dict get $after hold $corner]
        if { $h < min([dict get $before hold $corner], $hold_margin) } {
          lappend reasons [format "hold %.2f ps at %s" $h $corner]
        }
        set h [dict get $after inputs $corner]
        if { $h < min([dict get $before inputs $corner], [dict get $input_hold $corner]) } {
          lappend reasons [format "hold from inputs %.2f ps at %s" $h $corner]
        }
        set o [dict get $after offsets $corner]
        if { $o > max([dict get $before offsets $corner], $window) } {
          lappend reasons [format "%.2f ps from the mean at %s" $o $corner]
        }
      }
      set slew [dict get $after slew]
      if { $slew > max([dict get $before slew], $clock_slew_limit) } {
        lappend reasons [format "clock slew %.1f ps" $slew]
      }
      if { [sta::max_slew_violation_count] > 0 } { lappend reasons "slew limit" }
      set text [format "%s %s to %s for %s (%d registers): setup %.2f to %.2f ps, hold at %s %.2f to %.2f ps,\
        from inputs %.2f to %.2f ps, %.2f to %.2f ps from the mean at %s" $name $master $target $endpoint_name \
        [llength $regs] $start [get_property $endpoint slack_max] [lindex $corners end] \
        [dict get $before hold [lindex $corners end]] [dict get $after hold [lindex $corners end]] \
        [dict get $before inputs [lindex $corners end]] [dict get $after inputs [lindex $corners end]] \
        [dict get $before offsets $slow] [dict get $after offsets $slow] $slow]
      if { [llength $reasons] > 0 } {
        replace_cell $cell $master
        utl::info FLW 830 "$text; undone: [join $reasons {, }]"
        continue
      }
      utl::info FLW 829 "$text; kept"
      dict set swaps $name $target
      incr kept_now
    }
  }
  utl::info FLW 828 "pass $pass: [llength $endpoints] endpoints within $setup_margin ps of setup at $slow, $kept_now swaps kept"
  if { $kept_now == 0 } break
}
utl::info FLW 827 "[dict size $swaps] clock buffers swapped: [dict values $swaps]"

lassign [summary "after the swaps"] end_setup end_hold
reference "after the swaps"
if { [sta::max_slew_violation_count] > 0 } {
  utl::error FLW 826 "[sta::max_slew_violation_count] pins over their slew limit"
}
foreach corner $corners {
  if { [dict get $end_hold $corner] < min([dict get $start_hold $corner], $hold_margin) - 0.05 } {
    utl::error FLW 825 "hold at $corner ends at [format %.2f [dict get $end_hold $corner]] ps"
  }
  if { [dict get $end_setup $corner] < [dict get $start_setup $corner] - 0.05 } {
    utl::error FLW 824 "setup at $corner ends at [format %.2f [dict get $end_setup $corner]] ps"
  }
}

# the database keeps the routing, fillers and supplies of the source
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
