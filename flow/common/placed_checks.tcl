source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# object queries fail on an empty match while the constraints are read, so
# a constraint that names nothing stops the check.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command { args } [format {
    set found [::checked_%1$s {*}$args]
    if { [llength $found] == 0 } {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}

# the constraints as sign-off reads them, scan controls held
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
foreach sdc $::env(CHECK_SDC) {
  if { [catch { read_sdc $sdc } message] } {
    lappend failures "[file tail $sdc]: $message"
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::checked_$command $command
}

# endpoints, clocks and loops
estimate_parasitics -placement
if { $::env(CHECK_ENDPOINTS) } {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set setup_report [string trim [sta::redirect_string_end]]
  if { $setup_report != "" } {
    lappend failures "check_setup:\n$setup_report"
  }
}

# macros: fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# cells sit on rows and rails only after detailed placement. Before it,
# their legality is not judged and the grid check leaves them out.
set legal [expr { ![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL) }]
if { $legal } {
  if { [catch { check_placement -verbose } message] } {
    lappend failures "check_placement: $message"
  }
  set grid_options {}
} else {
  puts "not judged on $::env(CHECK_STAGE): cell legality and rail contacts"
  set grid_options -floorplanning
}

# every supply pin on a supply net of its kind, and the grid whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $kind } {
      incr unconnected
      if { $unconnected <= 20 } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if { $unconnected > 20 } {
  lappend failures "[expr { $unconnected - 20 }] more unconnected supply pins"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] {*}$grid_options } message] } {
      lappend failures "check_power_grid [$net getName]: $message"
    }
  }
}

foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if { [llength $failures] } {
  utl::error FLW 951 "[llength $failures] placed-design checks failed"
}
puts "placed-design checks passed"
