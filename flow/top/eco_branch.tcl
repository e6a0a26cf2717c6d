# Useful skew between the register tree's branches on the routed top after
# the threshold-voltage swaps (flow/top/eco_vt.tcl), judged on its
# extraction at the slow, typical and fast corners.
#
# The endpoints left short of setup are output registers behind tex_ready,
# whose input budget counts from the register nearest the mean clock
# arrival of all the top's registers ('signoff help timing': port budgets
# count from the mean). Those registers hang on one branch of the tree
# (the output-register tree); most of the others hang on another. A faster
# buffer at the root of that other branch clocks its registers earlier, the
# mean comes earlier with them, and so does the reference of every port
# budget: each input path gains what the mean loses, and each output path
# gives it up. An SLVT buffer has the outline, pins and wiring of its LVT
# twin, so a swap leaves every wire and its extraction as they are.
#
# Each clock buffer with at least ECO_BRANCH_MIN_REGS registers behind it
# (through buffers and clock gates; no tile), but not every register of the
# clock, is tried LVT to SLVT in turn.
# The timer gives the paths between registers and tiles as they are; for the port
# paths, the stage moves each figure by the change of the mean against the
# session's own reference register, which the constraints fixed when they
# were read (input setup and output hold gain it, input hold and output
# setup lose it). A swap is a candidate where, at every corner, the worst
# setup so judged stays at least at its present figure, the worst hold at
# least at the smaller of its present figure and ECO_BRANCH_HOLD_MARGIN,
# and the registers on port paths stay within ECO_BRANCH_WINDOW ps of the
# new mean (the port-register window). Of the candidates, the one with the
# best worst setup at the slow corner is kept, if it gains at least 0.5 ps,
# and the search repeats. The next stage reads the constraints anew and
# times the port paths from the new reference.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::corners $::env(CORNERS)
foreach corner $::corners {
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
  utl::error FLW 823 "expected the two scan port hold exceptions in $::env(FLOW_SDC), found $dropped"
}
set sdc_copy $::env(RESULTS_DIR)/eco_branch.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set min_regs $::env(ECO_BRANCH_MIN_REGS)
set hold_margin $::env(ECO_BRANCH_HOLD_MARGIN)
set window $::env(ECO_BRANCH_WINDOW)
set slow [lindex $::corners 0]

# the register that the constraints took as the port budgets' reference
set references [array names ::clock_arrival::chosen clk,*]
if { [llength $references] != 1 } {
  utl::error FLW 822 "expected one reference register for clk, found [llength $references]"
}
set ::reference_pin $::clock_arrival::chosen([lindex $references 0])
set reference_name [get_full_name [get_cells -of_objects $::reference_pin]]

# the registers on port paths: those behind the ports whose budgets count
# from clk's mean in the constraints (ECO_BRANCH_PORTS). The scan ports are
# not among them, since sign-off's functional mode holds scan_en at 0, nor
# the resets, which the constraints bound by a maximum delay.
set inputs [get_ports $::env(ECO_BRANCH_PORTS) -filter "direction==input"]
set outputs [get_ports $::env(ECO_BRANCH_PORTS) -filter "direction==output"]
if { [llength $inputs] == 0 || [llength $outputs] == 0 } {
  utl::error FLW 811 "ECO_BRANCH_PORTS names no input or no output"
}
set ::port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set cell [get_cells -quiet -of_objects $pin]
  if { $cell ne "" } { dict set ::port_cells [get_full_name $cell] 1 }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  set cell [get_cells -quiet -of_objects $pin]
  if { $cell ne "" } { dict set ::port_cells [get_full_name $cell] 1 }
}
utl::info FLW 812 "[dict size $::port_cells] registers on port paths of [llength $inputs] inputs and [llength $outputs] outputs"
# registers and tiles, for the paths between them
set ::internal [concat [all_registers] [get_cells -filter "ref_name==cancale_tile" *]]
if { [llength [get_cells -filter "ref_name==cancale_tile" *]] != 8 } {
  utl::error FLW 814 "expected eight tiles"
}

# {corner seconds} midway between early and late at a clock pin
proc arrival { pin } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $found clk] } { return {} }
  return [dict get $found clk]
}

proc worst { min_max args } {
  set figures {}
  foreach corner $::corners {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 {*}$args] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    dict set figures $corner $worst
  }
  return $figures
}

# worst setup and hold at each corner with the port paths moved by the
# mean's change against the reference register; the largest offset of a
# port register from the mean; the mean
proc state {} {
  lassign [::clock_arrival::measure clk] - pins means
  set window 0
  dict for {pin corners} $pins {
    if { ![dict exists $::port_cells [get_full_name [get_cells -of_objects $pin]]] } continue
    dict for {corner time} $corners {
      set window [expr { max($window, abs($time - [dict get $means $corner]) * 1e12) }]
    }
  }
  set reference [arrival $::reference_pin]
  set shift {}
  foreach corner $::corners {
    # the budgets' reference moves with the mean; in this session it stays
    # at the reference register's arrival
    dict set shift $corner [expr { ([dict get $means $corner] - [dict get $::start_means $corner] \
      - [dict get $reference $corner] + [dict get $::start_reference $corner]) * 1e12 }]
  }
  set classes [dict create \
    in_setup [worst max -from [all_inputs]] in_hold [worst min -from [all_inputs]] \
    out_setup [worst max -to [all_outputs]] out_hold [worst min -to [all_outputs]] \
    setup [worst max -from $::internal -to $::internal] hold [worst min -from $::internal -to $::internal]]
  set setup {}
  set hold {}
  foreach corner $::corners {
    set s [dict get $shift $corner]
    dict set setup $corner [expr { min([dict get $classes setup $corner], \
      [dict get $classes in_setup $corner] - $s, [dict get $classes out_setup $corner] + $s) }]
    dict set hold $corner [expr { min([dict get $classes hold $corner], \
      [dict get $classes in_hold $corner] + $s, [dict get $classes out_hold $corner] - $s) }]
  }
  return [dict create setup $setup hold $hold window $window means $means shift $shift classes $classes]
}
proc describe { figures } {
  set text ""
  foreach corner $::corners {
    append text [format " %s setup %.2f hold %.2f ps (mean %.2f ps, moved %.2f ps);" $corner \
      [dict get $figures setup $corner] [dict get $figures hold $corner] \
      [expr { [dict get $figures means $corner] * 1e12 }] [dict get $figures shift $corner]]
  }
  append text [format " port registers within %.2f ps of the mean" [dict get $figures window]]
  return $text
}

# registers behind a clock cell, through buffers, inverters and clock
# gates; -1 if a tile is among them
proc registers_behind { inst } {
  set count 0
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
        if { [$master isBlock] } { return -1 }
        if { [$master isSequential] && ![string match ICG* [$master getName]] } {
          incr count
        } else {
          lappend queue $other
        }
      }
    }
  }
  return $count
}

# the measure updates the timing first, which the arrival reads
set ::start_means {}
lassign [::clock_arrival::measure clk] - - ::start_means
set ::start_reference [arrival $::reference_pin]
set start [state]
utl::info FLW 821 "source database, reference register $reference_name:[describe $start]"

# clock buffers with an SLVT twin and enough registers behind them. A buffer
# in front of every register of the clock is no branch: it moves the mean
# and the budgets' reference with all the registers, and trades only the
# top's balance with the tiles' insertion, which the tree set at its root
# (flow/top/tile_clock.tcl).
set all_regs [dict size [lindex [::clock_arrival::measure clk] 1]]
set candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF.*)_ASAP7_75t_L$} $master -> base] } continue
    if { [get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq "" } continue
    set count [registers_behind $inst]
    if { $count < $min_regs || $count >= $all_regs } continue
    lappend candidates [list [$inst getName] $master ${base}_ASAP7_75t_SL $count]
  }
}
utl::info FLW 820 "[llength $candidates] clock buffers with $min_regs or more registers behind them"
if { [llength $candidates] == 0 } {
  utl::error FLW 813 "no clock buffer to try"
}

set current $start
set swaps {}
while { 1 } {
  set best ""
  set best_setup [dict get $current setup $slow]
  foreach entry $candidates {
    lassign $entry name master target count
    if { [dict exists $swaps $name] } continue
    set cell [get_cells $name]
    replace_cell $cell $target
    set after [state]
    replace_cell $cell $master
    set reasons {}
    foreach corner $::corners {
      if { [dict get $after setup $corner] < [dict get $current setup $corner] - 0.05 } {
        lappend reasons [format "setup %.2f ps at %s" [dict get $after setup $corner] $corner]
      }
      if { [dict get $after hold $corner] < min([dict get $current hold $corner], $hold_margin) } {
        lappend reasons [format "hold %.2f ps at %s" [dict get $after hold $corner] $corner]
      }
    }
    if { [dict get $after window] > max($window, [dict get $current window]) } {
      lappend reasons [format "port registers %.2f ps from the mean" [dict get $after window]]
    }
    set text "$name ($count registers) to SLVT:[describe $after]"
    if { [llength $reasons] > 0 } {
      utl::info FLW 819 "$text; no: [join $reasons {, }]"
      continue
    }
    utl::info FLW 818 "$text; fits"
    if { [dict get $after setup $slow] > $best_setup } {
      set best $entry
      set best_setup [dict get $after setup $slow]
    }
  }
  if { $best eq "" || $best_setup < [dict get $current setup $slow] + 0.5 } break
  lassign $best name master target count
  replace_cell [get_cells $name] $target
  dict set swaps $name $target
  set current [state]
  utl::info FLW 817 "kept $name ($count registers) to SLVT:[describe $current]"
}
utl::info FLW 816 "[dict size $swaps] clock buffers to SLVT: [dict keys $swaps]"
if { [sta::max_slew_violation_count] > 0 } {
  utl::error FLW 815 "[sta::max_slew_violation_count] pins over their slew limit"
}

# the database keeps the routing, fillers and supplies of the source
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
