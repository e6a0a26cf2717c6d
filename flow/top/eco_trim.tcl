# Last routed repair of the top, after the threshold-voltage swaps
# (flow/top/eco_swap.tcl), judged on that stage's extraction at the slow,
# typical and fast corners. It inserts two kinds of BUFx2 and routes only
# what they change:
#   register clock delays: a register with an endpoint within
#     ECO_TRIM_SETUP_MARGIN of setup at the slow corner gets a buffer between
#     its clock leaf and its own clock pin, so that it alone captures later.
#     The second repair could only delay whole leaves, and left those leaves
#     that also feed the first ECO's output-register clock buffers; each
#     register here is weighed on its own paths;
#   input hold delays: a data pin at the end of a hold path from an input
#     port with less than ECO_TRIM_INPUT_HOLD (per corner) gets a buffer in
#     front of it. The project's flat timing of both levels (make
#     own-flat-timing) counts the port budgets from the mean clock arrival of
#     every register of the hierarchy, the tiles' included, whose reference
#     register arrives earlier than the top's own: input hold there is 17.8
#     ps (SS) and 9.9 ps (FF) short of the top's own figure on every path
#     (fifth attempt's hand-off). The margins cover that difference.
# The delays are analytic, from ECO_TRIM_CELLS
# (master:slow_low:slow_high:typical_low:typical_high:fast_low:fast_high, ps):
# a gain counts the low figure and a loss the high one. A register delay is
# kept where the register's worst capture setup gains at least 1 ps, every
# hold path into the register keeps the smaller of its own slack and
# ECO_TRIM_HOLD (ECO_TRIM_INPUT_HOLD for paths from an input port) at each
# corner, its launch setup keeps ECO_TRIM_SETUP_MARGIN (or loses nothing
# where it had less), and its mean clock latency stays within
# ECO_TRIM_WINDOW ps of the SDC's mean arrival at each corner (the
# port-register window). A data pin of the register whose hold would fall
# short takes a delay buffer of its own where its setup allows (a scan
# input behind a short link from the previous flop of its chain). Delays
# between two registers that both get one are counted on both ends. An input
# hold delay is kept where the data pin's setup keeps ECO_TRIM_SETUP_MARGIN
# at the slow corner; where none fits, the SLVT cells of the path go to LVT
# where setup allows.
# Only the new buffers move at legalisation (every other cell is locked).
# The incremental global route gives the changed nets guides, the others
# keep theirs, every signal wire is removed and detailed routing starts
# again, as in the second repair.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# The flow's constraints leave the scan ports out of hold, but shift mode
# times them, so a copy without those two exceptions is read, as in the
# swap stage.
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
  utl::error FLW 889 "expected the two scan port hold exceptions in $::env(FLOW_SDC), found $dropped"
}
set sdc_copy $::env(RESULTS_DIR)/eco_trim.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

set corners $::env(CORNERS)
set slow [lindex $corners 0]
set setup_margin $::env(ECO_TRIM_SETUP_MARGIN)
set hold_guard $::env(ECO_TRIM_HOLD)
set window $::env(ECO_TRIM_WINDOW)
set input_hold {}
foreach entry $::env(ECO_TRIM_INPUT_HOLD) {
  lassign [split $entry :] corner margin
  dict set input_hold $corner $margin
}
foreach corner $corners {
  if { ![dict exists $input_hold $corner] } {
    utl::error FLW 888 "ECO_TRIM_INPUT_HOLD names no margin for $corner"
  }
}
# {master {corner {low high}}}
set cells {}
set cell_order {}
foreach entry $::env(ECO_TRIM_CELLS) {
  set fields [split $entry :]
  if { [llength $fields] != 7 } {
    utl::error FLW 887 "ECO_TRIM_CELLS entry $entry is not master and six delays"
  }
  set master [lindex $fields 0]
  if { [$db findMaster $master] eq "NULL" } {
    utl::error FLW 886 "no cell $master"
  }
  set i 1
  foreach corner $corners {
    dict set cells $master $corner [list [lindex $fields $i] [lindex $fields [expr { $i + 1 }]]]
    incr i 2
  }
  lappend cell_order [list [lindex $fields 1] $master]
}
# least delay first
set cell_order [lmap entry [lsort -real -index 0 $cell_order] { lindex $entry 1 }]
proc low { master corner } { return [lindex [dict get $::cells $master $corner] 0] }
proc high { master corner } { return [lindex [dict get $::cells $master $corner] 1] }

# Worst slack (ps) of each corner, from the worst path of each path group.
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
proc trim_report { when } {
  set text "$when:"
  set setup [worst max]
  set hold [worst min]
  foreach scene $::env(CORNERS) {
    append text [format " %s setup %.1f hold %.1f ps;" $scene [dict get $setup $scene] [dict get $hold $scene]]
  }
  utl::info FLW 899 "$text [sta::max_slew_violation_count] slew misses"
}
trim_report "source database as read"

# the start of a path: "port" for an input port, else its cell's name
proc start_key { path } {
  set start [get_property $path startpoint]
  set cell [get_cells -quiet -of_objects $start]
  if { $cell eq "" } { return "port" }
  return [get_full_name $cell]
}
proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# The input budgets count from the register nearest the mean: it keeps its
# clock.
lassign [::clock_arrival::measure clk] - - clock_means
set references {}
set reference_leaves {}
foreach key [array names ::clock_arrival::chosen clk,*] {
  dict set references [get_full_name [get_cells -of_objects $::clock_arrival::chosen($key)]] 1
  dict set reference_leaves [get_full_name [get_nets -of_objects $::clock_arrival::chosen($key)]] 1
}

# Register clock delays: the registers first, worst endpoint first.
set candidates {}
foreach path [find_timing_paths -path_delay max -scenes $slow -slack_max $setup_margin \
  -group_path_count 2000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if { $cell eq "" } continue
  set name [get_full_name $cell]
  if { [dict exists $candidates $name] } continue
  dict set candidates $name [get_property $path slack]
}
utl::info FLW 898 "[dict size $candidates] registers with an endpoint within $setup_margin ps of setup at $slow"
set reg_data {}
dict for {name slack} $candidates {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [$inst getMaster]
  if { ![$master isSequential] || [string match ICG* [$master getName]] } {
    utl::info FLW 897 "$name: no register; no delay"
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
    utl::info FLW 897 "$name: no clock pin; no delay"
    continue
  }
  if { [dict exists $references $name] } {
    utl::info FLW 897 "$name: the input budgets' reference register; no delay"
    continue
  }
  # the reference register's leaf is routed again when it loses a sink, and
  # every port budget would move with its arrival
  set leaf [get_full_name [get_nets -of_objects [get_pins [get_full_name [get_cells $name]]/CLK]]]
  if { [dict exists $reference_leaves $leaf] } {
    utl::info FLW 897 "$name: on $leaf, the reference register's clock leaf; no delay"
    continue
  }
  set data {}
  set launch 1e30
  set offsets {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if { [get_property $pin is_clock] } {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if { [dict exists $found clk] } {
        dict for {corner time} [dict get $found clk] {
          dict set offsets $corner [expr { ($time - [dict get $clock_means $corner]) * 1e12 }]
        }
      }
      continue
    }
    set pin_slack [get_property $pin slack_max]
    if { $pin_slack eq "INF" } continue
    if { [get_property $pin direction] eq "input" } {
      lappend data $pin
    } elseif { [get_property $pin direction] eq "output" } {
      set launch [expr { min($launch, $pin_slack) }]
    }
  }
  if { [dict size $offsets] != [llength $corners] } {
    utl::info FLW 897 "$name: no clock arrival at every corner; no delay"
    continue
  }
  set captures {}
  foreach path [find_timing_paths -path_delay max -scenes $slow -to $data -group_path_count 1000 \
    -endpoint_path_count 10 -slack_max 200] {
    lappend captures [list [get_property $path slack] [start_key $path]]
  }
  set holds {}
  foreach scene $corners {
    dict set holds $scene {}
    foreach path [find_timing_paths -path_delay min -scenes $scene -to $data -slack_max 80 \
      -group_path_count 2000 -endpoint_path_count 10] {
      dict lappend holds $scene [list [get_property $path slack] [start_key $path] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  set pin_setups {}
  foreach pin $data {
    dict set pin_setups [get_full_name $pin] [get_property $pin slack_max]
  }
  dict set reg_data $name [list $slack $launch $offsets $captures $holds $pin_setups]
}

proc planned { plan name corner side } {
  if { ![dict exists $plan $name] } { return 0 }
  return [$side [dict get $plan $name] $corner]
}
# {fit setup text} for a register delayed by a cell, the others as in plan
# A data pin of the register whose hold would drop below the guard may take
# a delay buffer of its own (as the input hold delays below), where its
# setup keeps ECO_TRIM_SETUP_MARGIN: a scan input whose link from the
# previous flop of the chain is short, for instance.
proc reg_fit { name master plan } {
  lassign [dict get $::reg_data $name] slack launch offsets captures holds pin_setups
  set slow [lindex $::env(CORNERS) 0]
  set setup 1e30
  foreach capture $captures {
    lassign $capture s start
    if { $start eq $name } continue
    set setup [expr { min($setup, $s + 0.95 * [low $master $slow] - 1.05 * [planned $plan $start $slow high]) }]
  }
  set fit [expr { $setup >= $slack + 1.0 }]
  set launch_after [expr { $launch - 1.05 * [high $master $slow] }]
  if { $launch_after < min($launch, $::setup_margin) } { set fit 0 }
  # {pin {{scene after need} ...}} for hold paths that would fall short
  set short_pins {}
  set hold_text {}
  dict for {scene hold_paths} $holds {
    set left 1e30
    foreach hold_path $hold_paths {
      lassign $hold_path s start pin
      if { $start eq $name } continue
      set after [expr { $s - 1.05 * [high $master $scene] + 0.95 * [planned $plan $start $scene low] }]
      set guard [expr { $start eq "port" ? [dict get $::input_hold $scene] : $::hold_guard }]
      if { $after < min($s, $guard) } { dict lappend short_pins $pin [list $scene $after [expr { min($s, $guard) }]] }
      set left [expr { min($left, $after) }]
    }
    lappend hold_text [expr { $left < 1e29 ? [format %.1f $left] : "-" }]
  }
  set pin_fixes {}
  set pin_text ""
  dict for {pin shorts} $short_pins {
    set chosen ""
    foreach cell $::cell_order {
      set pin_setup [dict get $pin_setups $pin]
      if { $pin_setup eq "INF" } { set pin_setup 1e30 }
      if { $pin_setup + 0.95 * [low $master $slow] - 1.05 * [high $cell $slow] < $::setup_margin } continue
      set enough 1
      foreach short $shorts {
        lassign $short scene after need
        if { $after + 0.95 * [low $cell $scene] < $need } { set enough 0 }
      }
      if { $enough } {
        set chosen $cell
        break
      }
    }
    if { $chosen eq "" } {
      set fit 0
      append pin_text ", [lindex [split $pin /] end] short"
    } else {
      lappend pin_fixes [list $pin $chosen]
      append pin_text ", [lindex [split $pin /] end] with $chosen"
    }
  }
  set offset 0
  dict for {corner value} $offsets {
    set offset [expr { max($offset, abs($value + [low $master $corner]), abs($value + [high $master $corner])) }]
  }
  if { $offset > $::window } { set fit 0 }
  return [list $fit $setup [format " %s: setup %.1f, hold %s%s, launch setup %.1f, offset %.1f%s;" $master $setup \
    [join $hold_text /] $pin_text $launch_after $offset [expr { $fit ? "" : ", no fit" }]] $pin_fixes]
}
set plan {}
set notes {}
foreach {name entry} [lsort -stride 2 -index {1 0} -real $reg_data] {
  set slack [lindex $entry 0]
  set best ""
  set best_setup $slack
  set best_reaches 0
  set text ""
  foreach master $::cell_order {
    lassign [reg_fit $name $master $plan] fit setup cell_text
    append text $cell_text
    if { !$fit } continue
    set reaches [expr { $setup >= $setup_margin }]
    if { $best eq "" || ($reaches && !$best_reaches) || (!$reaches && !$best_reaches && $setup > $best_setup) } {
      set best $master
      set best_setup $setup
      set best_reaches $reaches
    }
  }
  if { $best ne "" } { dict set plan $name $best }
  dict set notes $name [format "setup %.1f, launch setup %.1f;%s" $slack [lindex $entry 1] $text]
}
# a register that no longer fits with the others' final delays goes
set pruned 1
while { $pruned } {
  set pruned 0
  dict for {name master} $plan {
    if { ![lindex [reg_fit $name $master $plan] 0] } {
      dict unset plan $name
      dict append notes $name " dropped: no fit with the others' final delays;"
      set pruned 1
      break
    }
  }
}
# the data pins that take a hold delay with their register's clock delay
set pin_plan {}
dict for {name master} $plan {
  foreach fix [lindex [reg_fit $name $master $plan] 3] {
    lassign $fix pin cell
    dict set pin_plan $pin $cell
  }
}
dict for {name text} $notes {
  if { [dict exists $plan $name] } {
    utl::info FLW 896 "$name: [dict get $plan $name]; $text"
  } else {
    utl::info FLW 895 "$name: no delay; $text"
  }
}
utl::info FLW 894 "[dict size $plan] register clock delays, with [dict size $pin_plan] hold delays on their data pins"

# Input hold delays: the data pins at the end of hold paths from input
# ports short of ECO_TRIM_INPUT_HOLD at any corner, with the register clock
# delays above counted.
set short {}
foreach scene $corners {
  set margin [dict get $input_hold $scene]
  set high_slack [expr { $margin + 40 }]
  foreach path [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] -slack_max $high_slack \
    -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if { $cell eq "" } continue
    set s [expr { [get_property $path slack] - 1.05 * [planned $plan [get_full_name $cell] $scene high] }]
    if { [dict exists $short $endpoint $scene] && [dict get $short $endpoint $scene] <= $s } continue
    dict set short $endpoint $scene $s
  }
}
set hold_plan {}
set no_fit {}
dict for {endpoint figures} $short {
  if { [dict exists $pin_plan $endpoint] } continue
  set deficit 0
  dict for {scene s} $figures {
    set deficit [expr { max($deficit, [dict get $input_hold $scene] - $s) }]
  }
  if { $deficit <= 0 } continue
  set cell_name [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
  set setup [get_property [get_pins $endpoint] slack_max]
  set setup [expr { $setup + 0.95 * [planned $plan $cell_name $slow low] }]
  set text [format "setup %.1f, hold" $setup]
  set figure_text {}
  foreach scene $corners {
    if { [dict exists $figures $scene] } {
      lappend figure_text [format %.1f [dict get $figures $scene]]
    } else {
      lappend figure_text -
    }
  }
  append text " [join $figure_text /]"
  set best ""
  foreach master $::cell_order {
    set setup_after [expr { $setup - 1.05 * [high $master $slow] }]
    set reaches 1
    set hold_text {}
    dict for {scene s} $figures {
      set after [expr { $s + 0.95 * [low $master $scene] }]
      lappend hold_text [format %.1f $after]
      if { $after < [dict get $input_hold $scene] } { set reaches 0 }
    }
    append text [format "; %s: setup %.1f, hold %s" $master $setup_after [join $hold_text /]]
    if { $setup_after < $setup_margin } {
      append text ", no fit"
      continue
    }
    set best $master
    if { $reaches } break
  }
  if { $best eq "" } {
    utl::info FLW 893 "$endpoint: no hold delay; $text"
    lappend no_fit $endpoint
    continue
  }
  utl::info FLW 892 "$endpoint: $best; $text"
  dict set hold_plan $endpoint $best
}
utl::info FLW 891 "[dict size $hold_plan] input hold delays"

# Where a delay does not fit, the SLVT cells of the endpoint's worst hold
# path from an input port at each short corner go to LVT (the same outline
# and pins, so no wire changes), from the endpoint back, kept where the
# endpoint's hold gains and setup through the cell's outputs, and at its own
# data inputs, keeps ECO_TRIM_SETUP_MARGIN at the slow corner; none of these
# registers gets a clock delay above, or the delay counts against it.
set swapped {}
foreach endpoint $no_fit {
  set endpoint_pin [get_pins $endpoint]
  set cell_name [get_full_name [get_cells -of_objects $endpoint_pin]]
  foreach scene $corners {
    set margin [expr { [dict get $input_hold $scene] + 1.05 * [planned $plan $cell_name $scene high] }]
    set paths [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] -to $endpoint_pin \
      -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $margin } continue
    set pins [lmap point [get_property [lindex $paths 0] points] { get_full_name [get_property $point pin] }]
    foreach pin_name [lreverse $pins] {
      set pin [get_pins -quiet $pin_name]
      if { $pin eq "" } continue
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } continue
      set name [get_full_name $cell]
      if { [dict exists $swapped $name] } continue
      set master [get_property $cell ref_name]
      if { ![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] } continue
      if { [get_lib_cells -quiet */${base}_ASAP7_75t_L] eq "" } continue
      set before [lindex [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] -to $endpoint_pin \
        -group_path_count 1] 0]
      set before [get_property $before slack]
      replace_cell $cell ${base}_ASAP7_75t_L
      set after [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] \
        -to $endpoint_pin -group_path_count 1] 0] slack]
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
      dict set swapped $name $base
      utl::info FLW 878 [format "%s: %s to LVT, hold at %s %.1f to %.1f ps, setup through it %.1f ps" \
        $endpoint $name $scene $before $after $setup]
      if { $after >= $margin } break
    }
  }
}
utl::info FLW 877 "[dict size $swapped] cells to LVT for input hold"

dict for {pin cell} $pin_plan {
  dict set hold_plan $pin $cell
}
if { [dict size $plan] == 0 && [dict size $hold_plan] == 0 } {
  trim_report "after the swaps"
  utl::info FLW 890 "nothing to change; the database is written as it came"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Everything is decided; the changes follow.
remove_fillers
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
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
if { ![grt::have_routes] } {
  utl::error FLW 885 "the routed database keeps no global route guides"
}
source $::env(FASTROUTE_TCL)
grt::set_allow_congestion 1
global_route -start_incremental

# a buffer in front of one input pin of a cell, placed on the cell
proc insert_in_front { iterm master name net_name sig_type } {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set buffer_net [odb::dbNet_create $block $net_name]
  $buffer_net setSigType $sig_type
  lassign [location $inst] x y
  $buffer setLocation $x $y
  $buffer setOrient [$inst getOrient]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
}
set count 0
dict for {name master} $plan {
  insert_in_front [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK] $master eco_trim_clock_delay_$count \
    eco_trim_clock_delay_net_$count CLOCK
  incr count
}
set count 0
dict for {endpoint master} $hold_plan {
  insert_in_front [sta::sta_to_db_pin [get_pins $endpoint]] $master eco_trim_hold_$count \
    eco_trim_hold_net_$count SIGNAL
  incr count
}

# only the new buffers move
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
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
utl::info FLW 884 "$added cells added, $moved cells moved"
if { $moved > 0 } {
  utl::error FLW 883 "$moved locked cells moved at legalisation"
}

if { [env_var_exists_and_non_empty ECO_TRIM_DRY_RUN] } {
  # a trial's view of the result: placement estimates for the new and
  # changed nets, the extracted parasitics for the others
  global_route -end_incremental
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
  }
  trim_report "dry run, estimated"
  foreach inst [$block getInsts] {
    if { ![string match eco_trim_* [$inst getName]] } continue
    set text ""
    foreach scene $corners {
      foreach path [find_timing_paths -path_delay max -scenes $scene -through [get_pins [$inst getName]/Y] \
        -group_path_count 1] {
        set a ""
        set y ""
        foreach point [get_property $path points] {
          set pin_name [get_full_name [get_property $point pin]]
          if { $pin_name eq "[$inst getName]/A" } { set a [get_property $point arrival] }
          if { $pin_name eq "[$inst getName]/Y" } { set y [get_property $point arrival] }
        }
        if { $a ne "" && $y ne "" } { append text [format " %s %.1f" $scene [expr { $y - $a }]] }
      }
    }
    if { [string match eco_trim_clock_delay_* [$inst getName]] } {
      set a [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/A] vertices] 0] rise 1]
      set y [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise 1]
      if { [dict exists $a clk] && [dict exists $y clk] } {
        dict for {corner time} [dict get $y clk] {
          append text [format " %s %.1f" $corner [expr { ($time - [dict get $a clk $corner]) * 1e12 }]]
        }
      }
    }
    utl::info FLW 882 "dry run: [$inst getName] ([[$inst getMaster] getName]) delay$text ps"
  }
  foreach scene $corners {
    report_checks -path_delay min -scenes $scene -group_path_count 2 -format full_clock_expanded -digits 1
  }
  report_checks -path_delay max -scenes $slow -group_path_count 20 -format end -digits 1
  report_checks -path_delay min -group_path_count 20 -format end -digits 1
  exit
}

# Wires of the nets whose pins changed go, and are routed again.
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
utl::info FLW 881 "$touched nets changed"
# Then every other signal wire goes as well, and detailed routing starts
# again from the guides, as in the second repair: a trial that routed again
# only the changed nets and those of the 1,237 cells within 2 um of a new
# buffer stopped in the router's third iteration on a register's scan input
# without access (DRT-1231), as the first ECO's partial reroute had.
set cleared 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 880 "wires of $cleared more nets removed; all are routed again"

global_route -end_incremental
if { [env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL] } {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_trim_drc.rpt {*}[env_var_or_empty DETAILED_ROUTE_ARGS]
if { ![design_is_routed] } {
  utl::error FLW 879 "nets are left unrouted after the repair"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
