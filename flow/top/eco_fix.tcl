# Second repair on the routed top, after the first routed ECO
# (flow/top/eco_route.tcl). Every decision here is judged on the first ECO's
# extracted parasitics at the slow, typical and fast corners, because the
# first ECO judged its clock delays and buffers on placement estimates for the
# nets that it made, and its reroute moved setup by up to 30 ps. The changes:
#   buffer sizes: a buffer on a path that misses setup by less than
#     ECO_FIX_SETUP_MARGIN is sized up where that endpoint gains;
#   hold buffers: a hold buffer on a path that misses setup by less than
#     ECO_FIX_SETUP_MARGIN is taken out where every hold path through it keeps
#     ECO_FIX_HOLD_MARGIN at each corner after its delay on that path is
#     taken off (the first ECO's hold repair ran on estimates);
#   long wires: the loads on such paths whose wire delay from their driver
#     alone is over ECO_FIX_WIRE_DELAY ps get one buffer (ECO_FIX_REPEATER)
#     for each driver, halfway between it and their centre;
#   clock leaves: a clock net whose register pins (clock gates aside) slew
#     at the typical corner over ECO_FIX_CLOCK_SLEW ps has its sinks on the
#     side of the driver
#     farther from it moved to a copy of the driver placed halfway between
#     the driver and them, where their launch paths keep ECO_FIX_SPLIT_HOLD
#     of hold (their clock arrives earlier);
# Then the whole top is legalised, every signal wire is removed, the changed
# nets are globally routed with the flow's settings and the others keep
# their guides, and detailed routing starts again. Threshold-voltage swaps, which change no
# wire, follow in a stage of their own (flow/top/eco_swap.tcl) on this
# stage's extraction.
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
set ::clock_tree_built 1
read_sdc $::env(ECO_SOURCE)/eco_repair.sdc
set_propagated_clock [all_clocks]

proc fix_report { when } {
  set text "$when:"
  foreach scene $::env(CORNERS) {
    set s [sta::find_scene $scene]
    append text [format " %s setup %.1f hold %.1f ps;" $scene [expr { [sta::worst_slack_scene $s max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $s min] * 1e12 }]]
  }
  utl::info FLW 950 "$text [sta::max_slew_violation_count] slew misses"
}
fix_report "as routed by the first ECO"

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
proc db_inst { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } { return "NULL" }
  set dbpin [sta::sta_to_db_pin $pin]
  if { $dbpin eq "NULL" } { return "NULL" }
  return [$dbpin getInst]
}

# Paths behind the setup margin at the slow corner, as lists of point pins
# and arrivals (ps), read before any other query: a timing query drops the
# path objects.
set slow [lindex $::env(CORNERS) 0]
set paths {}
foreach path [find_timing_paths -path_delay max -scenes $slow -slack_max $::env(ECO_FIX_SETUP_MARGIN) \
  -group_path_count 2000 -endpoint_path_count 1] {
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  lappend paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $points]
}
utl::info FLW 951 "[llength $paths] endpoints within $::env(ECO_FIX_SETUP_MARGIN) ps of setup at $slow"

# Buffers on those paths, worst endpoint first, are tried in the larger
# sizes, SLVT, through the timer with the extracted parasitics; a size is
# kept where the endpoint gains ECO_FIX_SIZE_GAIN ps or more, the worst setup
# through the buffer's driver does not drop, and every hold path through the
# buffer keeps ECO_FIX_HOLD_MARGIN. Hold buffers are left to the next step.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set sized {}
set size_tried {}
foreach entry $paths {
  lassign $entry endpoint slack points
  set endpoint_pin [get_pins $endpoint]
  foreach point [lreverse $points] {
    set pin [get_pins -quiet [lindex $point 0]]
    if { $pin eq "" || [get_property $pin direction] ne "output" } continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if { [string match hold* $name] || [dict exists $size_tried $name] } continue
    dict set size_tried $name 1
    set master [get_property $cell ref_name]
    if { ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|SL)$} $master -> size] } continue
    set index [lsearch -exact $buffer_sizes $size]
    if { $index < 0 } continue
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set upstream [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
    set upstream_slack [expr { $upstream eq "" ? 1e30 : [get_property $upstream slack_max] }]
    set best $master
    set best_slack [get_property $endpoint_pin slack_max]
    set start_slack $best_slack
    foreach bigger [lrange $buffer_sizes [expr { $index + 1 }] end] {
      replace_cell $cell ${bigger}_ASAP7_75t_SL
      set gained [get_property $endpoint_pin slack_max]
      set hold [get_property $pin slack_min]
      set through [expr { $upstream eq "" ? 1e30 : [get_property $upstream slack_max] }]
      if { $gained >= $best_slack + $::env(ECO_FIX_SIZE_GAIN) && $hold >= $::env(ECO_FIX_HOLD_MARGIN) \
        && $through >= min($upstream_slack, $gained) - 0.2 } {
        set best ${bigger}_ASAP7_75t_SL
        set best_slack $gained
      }
    }
    replace_cell $cell $best
    if { $best ne $master } {
      dict set sized $name [list $master $best]
      utl::info FLW 930 [format "%s: %s to %s, %s from %.1f to %.1f ps" $name $master $best $endpoint $start_slack $best_slack]
    }
  }
}
utl::info FLW 929 "[dict size $sized] buffers sized up"

# hold buffers and long wires on those paths
set hold_buffers {}
set long_wires {}
foreach entry $paths {
  lassign $entry endpoint slack points
  for { set i 0 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points $i] pin arrival
    set inst [db_inst $pin]
    if { $inst eq "NULL" } continue
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    if { $iterm eq "NULL" } continue
    if { [$iterm getIoType] eq "OUTPUT" && [string match hold* [$inst getName]] } {
      dict set hold_buffers [$inst getName] $inst
    }
    if { [$iterm getIoType] eq "INPUT" && $i > 0 } {
      lassign [lindex $points [expr { $i - 1 }]] driver driven
      set driver_inst [db_inst $driver]
      if { $driver_inst eq "NULL" || [$driver_inst getName] eq [$inst getName] } continue
      if { $arrival - $driven > $::env(ECO_FIX_WIRE_DELAY) } {
        dict set long_wires $driver $pin [list [expr { $arrival - $driven }] $endpoint]
      }
    }
  }
}

# Hold buffers: the worst hold path through each at every corner, and the
# buffer's delay on that path.
set removals {}
dict for {name inst} $hold_buffers {
  set keep 0
  set text ""
  foreach scene $::env(CORNERS) {
    set worst [lindex [find_timing_paths -path_delay min -scenes $scene -through [get_pins $name/Y] \
      -group_path_count 1] 0]
    if { $worst eq "" } {
      set keep 1
      break
    }
    set hold [get_property $worst slack]
    set in ""
    set out ""
    foreach point [get_property $worst points] {
      set pin_name [get_full_name [get_property $point pin]]
      if { $pin_name eq "$name/A" } { set in [get_property $point arrival] }
      if { $pin_name eq "$name/Y" } { set out [get_property $point arrival] }
    }
    if { $in eq "" || $out eq "" } {
      set keep 1
      break
    }
    set left [expr { $hold - ($out - $in) }]
    append text [format " %s %.1f-%.1f" $scene $hold [expr { $out - $in }]]
    if { $left < $::env(ECO_FIX_HOLD_MARGIN) } {
      set keep 1
    }
  }
  if { $keep } {
    utl::info FLW 952 "hold buffer $name kept:$text"
  } else {
    utl::info FLW 953 "hold buffer $name taken out:$text"
    lappend removals $inst
  }
}

# Clock leaves whose register pins' slew at the typical corner is over the
# bound: the driver and the sinks on its far side.
set typical [lindex $::env(CORNERS) 1]
set splits {}
set clock_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  set driver ""
  set sinks {}
  set worst 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]
      || [string match ICG* [[$inst getMaster] getName]] } continue
    lappend sinks $iterm
  }
  if { $driver eq "" || [llength $sinks] < 2 } continue
  foreach iterm $sinks {
    set vertex [lindex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
    foreach rf {rise fall} {
      set worst [expr { max($worst, [$vertex slew_scenes_string $rf [list [sta::find_scene $typical]] max 0 2]) }]
    }
  }
  lappend clock_nets [list $worst [$net getName]]
  if { $worst <= $::env(ECO_FIX_CLOCK_SLEW) } continue
  lassign [location [$driver getInst]] dx dy
  set east {}
  set west {}
  set east_distance 0
  set west_distance 0
  foreach iterm $sinks {
    lassign [location [$iterm getInst]] x y
    set distance [expr { abs($x - $dx) + abs($y - $dy) }]
    if { $x >= $dx } {
      lappend east $iterm
      set east_distance [expr { $east_distance + $distance }]
    } else {
      lappend west $iterm
      set west_distance [expr { $west_distance + $distance }]
    }
  }
  if { [llength $east] == 0 || [llength $west] == 0 } {
    utl::info FLW 928 "clock net [$net getName]: register pin slew $worst ps at $typical, every sink on one side; kept"
    continue
  }
  set far [expr { $east_distance / [llength $east] >= $west_distance / [llength $west] ? $east : $west }]
  # the moved registers' clock arrives earlier; their launch paths need room
  set hold 1e30
  foreach iterm $far {
    foreach out [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction==output"] {
      set hold [expr { min($hold, [get_property $out slack_min]) }]
    }
  }
  if { $hold < $::env(ECO_FIX_SPLIT_HOLD) } {
    utl::info FLW 927 [format "clock net %s: register pin slew %.1f ps at %s; far sinks' launch hold %.1f ps; kept" \
      [$net getName] $worst $typical $hold]
    continue
  }
  utl::info FLW 954 [format "clock net %s: register pin slew %.1f ps at %s; %d of %d sinks to a copy of its driver" \
    [$net getName] $worst $typical [llength $far] [llength $sinks]]
  lappend splits [list $net $driver $far]
}

foreach entry [lrange [lsort -real -decreasing -index 0 $clock_nets] 0 4] {
  utl::info FLW 939 [format "register clock pin slew %.1f ps on %s" {*}$entry]
}

# Nets whose guides run on M3 or M5 in a north channel.
set north_y0 [[$block getDieArea] yMax]
set north_y1 [[$block getDieArea] yMin]
set north_x {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "cancale_tile" || [$inst getOrient] ne "MX" } continue
  set box [$inst getBBox]
  set north_y0 [expr { min($north_y0, [$box yMin]) }]
  set north_y1 [expr { max($north_y1, [$box yMax]) }]
  lappend north_x [list [$box xMin] [$box xMax]]
}
set north_x [lsort -integer -index 0 $north_x]
set channels {}
set margin [ord::microns_to_dbu 3.0]
for { set i 1 } { $i < [llength $north_x] } { incr i } {
  lappend channels [list [expr { [lindex $north_x [expr { $i - 1 }] 1] - $margin }] \
    [expr { [lindex $north_x $i 0] + $margin }]]
}
# length (um) of a net's M3 and M5 guides within a north channel
proc channel_guides { net } {
  set length 0
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getName] ni {M3 M5} } continue
    set box [$guide getBox]
    set y0 [expr { max([$box yMin], $::north_y0) }]
    set y1 [expr { min([$box yMax], $::north_y1) }]
    if { $y1 <= $y0 } continue
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    foreach channel $::channels {
      lassign $channel x0 x1
      if { $x >= $x0 && $x <= $x1 } {
        set length [expr { $length + [ord::dbu_to_microns [expr { $y1 - $y0 }]] }]
      }
    }
  }
  return $length
}
set channel_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } continue
  set length [channel_guides $net]
  if { $length > $::env(ECO_FIX_CHANNEL_LENGTH) } {
    dict set channel_nets [$net getName] $length
  }
}
foreach {name length} [lrange [lsort -stride 2 -index 1 -real -decreasing $channel_nets] 0 9] {
  utl::info FLW 938 [format "%s: %.1f um of guide on M3 or M5 in a north channel" $name $length]
}
utl::info FLW 955 "[dict size $channel_nets] nets with over $::env(ECO_FIX_CHANNEL_LENGTH) um of guide on M3 or M5 in a north channel"

# Everything is decided; the changes follow.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every signal wire goes, and detailed routing starts again from the guides
# as in the first ECO: the nets that keep their pins keep their guides, and
# an incremental global route, with the flow's settings and the north
# channel closure (flow/top/fastroute.tcl), routes the nets that change. A
# new global route of the whole top was tried instead: it changed the clock
# nets' routes (hold -11.1 ps at SS on L1 return registers) and the L1 nets'
# (18 slew misses), whose buffers the flow had sized on its own global route.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 948 "wires of $destroyed nets removed; all are routed again"
if { ![grt::have_routes] } {
  utl::error FLW 949 "the routed database keeps no global route guides"
}
source $::env(FASTROUTE_TCL)
grt::set_allow_congestion 1
global_route -start_incremental

# hold buffers out: the loads go to the buffer's input net
foreach inst $removals {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if { [llength [$out_net getBTerms]] > 0 } {
    utl::warn FLW 947 "[$inst getName] drives a port and is kept"
    continue
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}
utl::info FLW 946 "[llength $removals] hold buffers taken out"

# long wires: one buffer for the far loads of each driver, halfway between
# the driver and their centre
set repeaters 0
dict for {driver loads} $long_wires {
  set driver_inst [db_inst $driver]
  if { $driver_inst eq "NULL" } continue
  set pins {}
  set xs 0
  set ys 0
  foreach load [dict keys $loads] {
    set load_inst [db_inst $load]
    if { $load_inst eq "NULL" } continue
    lassign [location $load_inst] lx ly
    incr xs $lx
    incr ys $ly
    lappend pins [get_pins $load]
    lassign [dict get $loads $load] delay endpoint
    utl::info FLW 945 [format "%s: %.1f ps of wire from %s, on the path to %s" $load $delay $driver $endpoint]
  }
  if { [llength $pins] == 0 } continue
  lassign [location $driver_inst] dx dy
  set x [expr { ($dx + $xs / [llength $pins]) / 2 }]
  set y [expr { ($dy + $ys / [llength $pins]) / 2 }]
  insert_buffer -buffer_cell $::env(ECO_FIX_REPEATER) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_fix_repeater_$repeaters -net_name eco_fix_repeater_net_$repeaters
  incr repeaters
}

# clock leaves: a copy of the driver beside it takes the far sinks
set copies 0
foreach split $splits {
  lassign $split net driver far
  set inst [$driver getInst]
  set copy [odb::dbInst_create $block [$inst getMaster] eco_fix_clock_split_$copies]
  set copy_net [odb::dbNet_create $block eco_fix_clock_split_net_$copies]
  $copy_net setSigType CLOCK
  lassign [location $inst] x y
  set xs 0
  set ys 0
  foreach iterm $far {
    lassign [location [$iterm getInst]] fx fy
    incr xs $fx
    incr ys $fy
  }
  $copy setLocation [expr { ($x + $xs / [llength $far]) / 2 }] [expr { ($y + $ys / [llength $far]) / 2 }]
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr copies
}
utl::info FLW 944 "$repeaters wire buffers, $copies clock driver copies"

# The nets in the closed strips are taken off their sinks and put back, so
# that the incremental global route sees them as changed.
foreach name [dict keys $channel_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

# Legalisation of the whole top: the new and resized cells take their places
# and neighbours may shift (every wire is routed again anyway). With every
# unchanged cell locked, as in the first ECO, the resized buffers were left
# overlapping their neighbours (DPL-0005, 7 overlaps) in a trial.
detailed_placement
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
utl::info FLW 943 "$added cells added, $moved cells moved, [expr { [dict size $placed] - \
  ([llength [$block getInsts]] - $added) }] removed"

global_route -end_incremental
set left 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  if { [channel_guides $net] > $::env(ECO_FIX_CHANNEL_LENGTH) } {
    incr left
  }
}
utl::info FLW 942 "$left nets left with over $::env(ECO_FIX_CHANNEL_LENGTH) um of guide on M3 or M5 in a north channel after the global route"
if { [env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL] } {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
if { [env_var_exists_and_non_empty ECO_FIX_DRY_RUN] } {
  # a trial's view of the result: placement estimates for the new and
  # changed nets, the extracted parasitics for the others
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
  }
  foreach scene $::env(CORNERS) {
    foreach min_max {max min} {
      set worst 1e30
      foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1] {
        set worst [expr { min($worst, [get_property $path slack]) }]
      }
      utl::info FLW 941 [format "dry run, estimated: %s %s %.1f ps" $scene $min_max $worst]
    }
  }
  report_checks -path_delay max -scenes $slow -group_path_count 25 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_check_types -max_slew -violators -digits 1
  exit
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_fix_drc.rpt {*}[env_var_or_empty DETAILED_ROUTE_ARGS]
if { ![design_is_routed] } {
  utl::error FLW 940 "nets are left unrouted after the repair"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
