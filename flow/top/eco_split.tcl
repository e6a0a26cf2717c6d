# Load split on the routed top after the last repair (flow/top/eco_trim.tcl),
# judged on its extraction at the slow, typical and fast corners.
#
# The last repair's reroute left the input enable's 60-load buffer net in a
# pixel collector lane with 35 to 48 ps of wire delay to its far loads (pin
# slew up to 150 ps at SS): the far half of the lane's output registers then
# missed setup from tex_ready by up to 8 ps, while the near half kept 20 to 58
# ps. Threshold-voltage swaps cannot mend a wire, so this stage splits such
# nets:
#   a net qualifies where the worst path of an endpoint within
#     ECO_SPLIT_SETUP_MARGIN of setup at the slow corner has at least
#     ECO_SPLIT_WIRE_DELAY ps of wire delay from its driver to its load, the
#     net has at least ECO_SPLIT_MIN_LOADS loads and its driver is a buffer;
#   its loads are halved by location (the longer side of their box first)
#     until no group has more than ECO_SPLIT_GROUP loads. The group whose
#     centre lies nearest the driver keeps it; each other group gets a copy
#     of the driver at its loads' centre, fed from the driver's input net;
#   the sizes of the copies and of the kept driver are chosen from
#     ECO_SPLIT_SIZES (copy:driver pairs of buffer drive strengths, in the
#     driver's threshold voltage), weighed with placement estimates: each
#     option's change over the estimate of the unchanged net is added to the
#     extracted figures. An option is kept where the worst setup through the
#     loads gains at least 1 ps at the slow corner, every other load of the
#     driver's input net keeps ECO_SPLIT_SETUP_MARGIN (or loses nothing where
#     it had less), hold through every load keeps ECO_SPLIT_HOLD at each
#     corner and hold from input ports keeps ECO_SPLIT_INPUT_HOLD (the margin
#     that the project's flat timing of both levels needs, as in the last
#     repair), or loses nothing where it had less, and no pin goes over its
#     slew limit. The best worst setup wins.
# Only the copies move at legalisation (every other cell is locked). The
# changed nets get new guides and the others keep theirs; every signal wire
# is removed and detailed routing starts again, as in the last repair.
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

# the flow's constraints without the scan ports' hold exceptions, as in the
# swap stage; read after the parasitics, which the port budgets measure from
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
  utl::error FLW 796 "expected the two scan port hold exceptions in $::env(FLOW_SDC), found $dropped"
}
set sdc_copy $::env(RESULTS_DIR)/eco_split.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

set corners $::env(CORNERS)
set slow [lindex $corners 0]
set setup_margin $::env(ECO_SPLIT_SETUP_MARGIN)
set wire_limit $::env(ECO_SPLIT_WIRE_DELAY)
set min_loads $::env(ECO_SPLIT_MIN_LOADS)
set group_limit $::env(ECO_SPLIT_GROUP)
set hold_margin $::env(ECO_SPLIT_HOLD)
set input_hold {}
foreach entry $::env(ECO_SPLIT_INPUT_HOLD) {
  lassign [split $entry :] corner value
  dict set input_hold $corner $value
}
foreach corner $corners {
  if { ![dict exists $input_hold $corner] } {
    utl::error FLW 795 "ECO_SPLIT_INPUT_HOLD names no margin for $corner"
  }
}
set options {}
foreach entry $::env(ECO_SPLIT_SIZES) {
  set sizes [split $entry :]
  if { [llength $sizes] != 2 } {
    utl::error FLW 794 "ECO_SPLIT_SIZES entry $entry is not copy:driver"
  }
  lappend options $sizes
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
proc split_report { when } {
  set text "$when:"
  set setup [worst max]
  set hold [worst min]
  foreach scene $::env(CORNERS) {
    append text [format " %s setup %.1f hold %.1f ps;" $scene [dict get $setup $scene] [dict get $hold $scene]]
  }
  utl::info FLW 793 "$text [sta::max_slew_violation_count] slew misses"
}
split_report "source database as read"

# nets with a long wire on a path short of setup
set nets {}
foreach path [find_timing_paths -path_delay max -scenes $slow -slack_max $setup_margin -group_path_count 2000 \
  -endpoint_path_count 1] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous ne "" && [get_property $pin direction] eq "input" } {
      lassign $previous driver_pin driver_arrival
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" && [get_nets -quiet -of_objects $driver_pin] eq $net } {
        set wire [expr { $arrival - $driver_arrival }]
        set name [get_full_name $net]
        if { $wire >= $wire_limit && (![dict exists $nets $name] || [dict get $nets $name] < $wire) } {
          dict set nets $name $wire
        }
      }
    }
    if { [get_property $pin direction] eq "output" } {
      set previous [list $pin $arrival]
    } else {
      set previous ""
    }
  }
}

proc center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc halve { loads limit } {
  if { [llength $loads] <= $limit } { return [list $loads] }
  set xs [lmap load $loads { lindex [center $load] 0 }]
  set ys [lmap load $loads { lindex [center $load] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set keyed [lmap load $loads { list [lindex [center $load] $axis] [$load getId] $load }]
  set sorted [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [halve [lrange $sorted 0 [expr { $half - 1 }]] $limit] [halve [lrange $sorted $half end] $limit]]
}
proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# {pin {setup s hold {scene s} input {scene s}}}: the worst slack through
# each pin, from one search for each kind and corner over all the pins
# (the worst path of each endpoint that passes any of them), each path
# counted for every pin on it
proc fold { figures pins paths key } {
  foreach path $paths {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if { ![dict exists $pins $name] } continue
      if { [dict get $figures $name {*}$key] > $slack } {
        dict set figures $name {*}$key $slack
      }
    }
  }
  return $figures
}
proc figures { names } {
  set out {}
  set pins {}
  foreach name $names {
    dict set pins $name 1
    dict set out $name setup 1e30
    foreach scene $::env(CORNERS) {
      dict set out $name hold $scene 1e30
      dict set out $name input $scene 1e30
    }
  }
  set objects [get_pins $names]
  set out [fold $out $pins [find_timing_paths -path_delay max -scenes $::slow -through $objects \
    -group_path_count 100000 -endpoint_path_count 1] setup]
  foreach scene $::env(CORNERS) {
    set out [fold $out $pins [find_timing_paths -path_delay min -scenes $scene -through $objects \
      -group_path_count 100000 -endpoint_path_count 1] [list hold $scene]]
    set out [fold $out $pins [find_timing_paths -path_delay min -scenes $scene -from $::inputs -through $objects \
      -group_path_count 100000 -endpoint_path_count 1] [list input $scene]]
  }
  return $out
}
set inputs [all_inputs]

# the plan of each net, and the pins that it is judged on, from the
# extracted parasitics
set plans {}
dict for {name wire} $nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [$net getBTerms] ne "" || $driver eq "" } {
    utl::info FLW 792 "$name: no single cell driver; kept"
    continue
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if { ![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> size flavour] } {
    utl::info FLW 792 "$name: driven by $master, no buffer; kept"
    continue
  }
  if { [llength $loads] < $min_loads } {
    utl::info FLW 792 "$name: [llength $loads] loads; kept"
    continue
  }
  set input_net [[$driver_inst findITerm A] getNet]
  set groups [halve $loads $group_limit]
  lassign [center $driver] dx dy
  set nearest -1
  set nearest_distance 1e30
  set centres {}
  set i 0
  foreach group $groups {
    set sx 0
    set sy 0
    foreach load $group {
      lassign [center $load] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set centre [list [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]]
    lappend centres $centre
    set distance [expr { abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy) }]
    if { $distance < $nearest_distance } {
      set nearest_distance $distance
      set nearest $i
    }
    incr i
  }
  set judged [lmap load $loads { pin_name $load }]
  set neighbours {}
  foreach iterm [$input_net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] ne $driver_inst } {
      lappend neighbours [pin_name $iterm]
    }
  }
  dict set plans $name [dict create driver $driver_inst master $master flavour $flavour input_net $input_net \
    groups $groups centres $centres nearest $nearest loads $judged neighbours $neighbours]
  utl::info FLW 791 [format "%s: %d loads, %.1f ps of wire on a path short of setup, driver %s (%s), %d groups" \
    $name [llength $loads] $wire [$driver_inst getName] $master [llength $groups]]
}
if { [dict size $plans] == 0 } {
  utl::error FLW 790 "no net to split"
}

set extracted {}
dict for {name plan} $plans {
  dict set extracted $name [figures [concat [dict get $plan loads] [dict get $plan neighbours]]]
}
set slew_extracted [sta::max_slew_violation_count]

# an option applied and taken back
proc apply_option { name plan copy_size driver_size } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flavour [dict get $plan flavour]
  set driver [dict get $plan driver]
  set net [$block findNet $name]
  set added {}
  set k 0
  foreach group [dict get $plan groups] centre [dict get $plan centres] {
    if { $k != [dict get $plan nearest] } {
      set copy [odb::dbInst_create $block [$db findMaster BUFx${copy_size}_ASAP7_75t_$flavour] \
        eco_split_[$driver getName]_$k]
      set copy_net [odb::dbNet_create $block eco_split_net_[$driver getName]_$k]
      $copy_net setSigType SIGNAL
      $copy setLocation [expr { int([lindex $centre 0]) }] [expr { int([lindex $centre 1]) }]
      $copy setOrient [$driver getOrient]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [dict get $plan input_net]
      [$copy findITerm Y] connect $copy_net
      foreach load $group {
        $load disconnect
        $load connect $copy_net
      }
      lappend added [list $copy $copy_net $group]
    }
    incr k
  }
  $driver swapMaster [$db findMaster BUFx${driver_size}_ASAP7_75t_$flavour]
  return $added
}
proc undo_option { name plan added } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  foreach entry $added {
    lassign $entry copy copy_net group
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
  }
  [dict get $plan driver] swapMaster [[ord::get_db] findMaster [dict get $plan master]]
}

estimate_parasitics -placement
set chosen {}
dict for {name plan} $plans {
  set pins [concat [dict get $plan loads] [dict get $plan neighbours]]
  set base [figures $pins]
  set spef [dict get $extracted $name]
  set start 1e30
  foreach pin [dict get $plan loads] { set start [expr { min($start, [dict get $spef $pin setup]) }] }
  set best ""
  set best_setup [expr { $start + 1 }]
  foreach option $options {
    lassign $option copy_size driver_size
    set added [apply_option $name $plan $copy_size $driver_size]
    estimate_parasitics -placement
    set after [figures $pins]
    set slew [sta::max_slew_violation_count]
    undo_option $name $plan $added
    set ok [expr { $slew <= $slew_extracted }]
    set worst_setup 1e30
    set worst_hold 1e30
    set worst_input 1e30
    foreach pin $pins {
      set load [expr { $pin in [dict get $plan loads] }]
      set s [expr { [dict get $spef $pin setup] + [dict get $after $pin setup] - [dict get $base $pin setup] }]
      if { $load } {
        set worst_setup [expr { min($worst_setup, $s) }]
      } elseif { $s < min([dict get $spef $pin setup], $setup_margin) } {
        set ok 0
      }
      foreach scene $corners {
        set was [dict get $spef $pin hold $scene]
        set h [expr { $was + [dict get $after $pin hold $scene] - [dict get $base $pin hold $scene] }]
        if { $was < 1e29 } {
          set worst_hold [expr { min($worst_hold, $h) }]
          if { $h < min($was, $hold_margin) } { set ok 0 }
        }
        set was [dict get $spef $pin input $scene]
        set h [expr { $was + [dict get $after $pin input $scene] - [dict get $base $pin input $scene] }]
        if { $was < 1e29 } {
          set worst_input [expr { min($worst_input, $h) }]
          if { $h < min($was, [dict get $input_hold $scene]) } { set ok 0 }
        }
      }
    }
    set text [format "%s: copies BUFx%s, driver BUFx%s: setup through the loads %.1f to %.1f ps, worst hold %.1f,\
      from inputs %.1f ps, %d slew misses" $name $copy_size $driver_size $start $worst_setup $worst_hold $worst_input $slew]
    if { !$ok } {
      utl::info FLW 789 "$text; no fit"
      continue
    }
    utl::info FLW 789 $text
    if { $worst_setup > $best_setup } {
      set best_setup $worst_setup
      set best $option
    }
  }
  if { $best eq "" } {
    utl::info FLW 788 "$name: no option fits; kept"
    continue
  }
  dict set chosen $name $best
  utl::info FLW 787 "$name: copies BUFx[lindex $best 0], driver BUFx[lindex $best 1]"
}
if { [dict size $chosen] == 0 } {
  utl::error FLW 786 "no split fits"
}

# Everything is decided; the changes follow.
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
remove_fillers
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
  utl::error FLW 785 "the routed database keeps no global route guides"
}
source $::env(FASTROUTE_TCL)
grt::set_allow_congestion 1
global_route -start_incremental
dict for {name option} $chosen {
  apply_option $name [dict get $plans $name] {*}$option
}

# only the copies move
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
  } elseif { [lindex [dict get $placed $name] 1] ne [$inst getLocation] } {
    incr moved
  }
}
utl::info FLW 784 "$added cells added, $moved cells moved"
if { $moved > 0 } {
  utl::error FLW 783 "$moved locked cells moved at legalisation"
}

# wires of the nets whose pins changed go, and are routed again; the other
# nets keep theirs
set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } continue
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [net_pins $net] } continue
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 782 "$name routed again"
  incr touched
}
utl::info FLW 781 "$touched nets changed"
# Then every other signal wire goes as well, and detailed routing starts
# again from the guides, as in the last repair: routed alone, the three
# changed nets stopped the router in its first iteration with 303 held
# violations and a scan enable pin without access (DRT-1231) on a register
# that the split did not touch.
set cleared 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 780 "wires of $cleared more nets removed; all are routed again"
global_route -end_incremental
if { [env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL] } {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_split_drc.rpt {*}[env_var_or_empty DETAILED_ROUTE_ARGS]
if { ![design_is_routed] } {
  utl::error FLW 779 "nets are left unrouted after the split"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
