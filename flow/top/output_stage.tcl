# output stage toward the east pins
# Global placement spreads the output register from x = 108 to 314 um, each
# group between its receive buffer and the pins, so the pop from tex_ready
# reached its 481 enables over 200 um and missed by 134 ps after the tree.
# The registers and the enable logic in front of them are moved, in their x
# order, into a band beside the east pins; their data comes from the receive
# buffers with a whole cycle to spare.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_width [ord::microns_to_dbu $::env(TOP_OUTPUT_STAGE_WIDTH)]

# spine rows
set spine_y0 [$core yMax]
set spine_y1 [$core yMin]
set band_x1 [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cancale_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_y1 [expr {max($spine_y1, [$box yMin])}]
  } else {
    set spine_y0 [expr {min($spine_y0, [$box yMax])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1} {
    set band_x1 [expr {max($band_x1, [$box xMax])}]
  }
}
set band_x0 [expr {$band_x1 - $band_width}]

# registers of the stage and the cells that drive only them, two levels deep
set stage {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern {u_pixel_collector.tex_data* u_pixel_collector.beat* u_pixel_collector.tex_valid*
                   u_pixel_collector.popped* u_pixel_collector.all_filled* u_pixel_collector.read_pointer*} {
    if {[string match $pattern $name]} {
      dict set stage $name $inst
      break
    }
  }
}
set registers [dict size $stage]
set front [dict values $stage]
for {set level 0} {$level < 2} {incr level} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
      if {![dict exists $stage [$cell getName]]} {
        dict set stage [$cell getName] $cell
        lappend next $cell
      }
    }
  }
  set front $next
}

# the pop logic from tex_ready, two gates deep and through every buffer of
# its nets, which timing-driven global placement has already inserted. The
# depth counts gates alone, since the number of buffers that placement puts
# in front of the first gate varies from run to run.
set ready_port [$block findBTerm tex_ready]
set ready_buffers [lmap iterm [[$ready_port getNet] getITerms] {$iterm getInst}]
set front [lmap inst $ready_buffers {list $inst 0}]
for {set step 0} {$step < 12} {incr step} {
  set next {}
  foreach entry $front {
    lassign $entry inst depth
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(BUF|INV)} $master]} {
      incr depth
    }
    if {$depth > 2} continue
    if {![dict exists $stage [$inst getName]]} {
      dict set stage [$inst getName] $inst
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set small [expr {[llength [$net getITerms]] <= 16}]
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [dict exists $stage [[$load getInst] getName]]} continue
        if {$small || [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
          lappend next [list [$load getInst] $depth]
        }
      }
    }
  }
  set front $next
}

# same order in x, squeezed into the band
set xs [lmap inst [dict values $stage] {lindex [$inst getLocation] 0}]
set x_min [tcl::mathfunc::min {*}$xs]
set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
foreach inst [dict values $stage] {
  lassign [$inst getLocation] x y
  set x [expr {$band_x0 + int(double($x - $x_min) / $x_span * ($band_width - [[$inst getMaster] getWidth]))}]
  set y [expr {min(max($y, $spine_y0), $spine_y1 - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
}
# each output's register, and the inverter and buffers between it and its
# pin, at the pin's height, the buffers beside the pin
set outputs 0
foreach bterm [$block getBTerms] {
  if {![string match tex_data* [$bterm getName]] && [$bterm getName] ne "tex_valid"} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set net [$bterm getNet]
  set chain {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set y [expr {min(max($pin_y, $spine_y0), $spine_y1 - [[$inst getMaster] getHeight])}]
      $inst setLocation [lindex [$inst getLocation] 0] $y
      break
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend chain $inst
      set net [[lindex $inputs 0] getNet]
      continue
    }
    # A gate between the register and the pin (tex_valid is forced low by
    # rst_n) follows the input that leads back to the stage's register, so
    # that the reset's long wire runs to the gate, not the output's.
    set next "NULL"
    foreach iterm $inputs {
      set back [$iterm getNet]
      for {set level 0} {$level < 6 && $back ne "NULL"} {incr level} {
        set source [$back getFirstOutput]
        if {$source eq "NULL"} break
        set cell [$source getInst]
        if {[[$cell getMaster] isSequential]} {
          if {[dict exists $stage [$cell getName]]} {
            set next [$iterm getNet]
          }
          break
        }
        if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
        set back [[lindex [lmap term [$cell getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
      }
      if {$next ne "NULL"} break
    }
    if {$next eq "NULL"} break
    lappend chain $inst
    set net $next
  }
  set x $band_x1
  foreach inst $chain {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x [expr {min(max($pin_y, $spine_y0), $spine_y1 - [[$inst getMaster] getHeight])}]
  }
  incr outputs
}

# the input buffer of tex_ready beside its pin
lassign [$ready_port getFirstPinLocation] found pin_x pin_y
foreach inst $ready_buffers {
  $inst setLocation [expr {$band_x1 - [[$inst getMaster] getWidth]}] \
    [expr {min(max($pin_y, $spine_y0), $spine_y1 - [[$inst getMaster] getHeight])}]
}
utl::info FLW 933 [format "output stage: %d registers and %d cells in front of them moved into %.1f to %.1f um, %d outputs" \
  $registers [expr {[dict size $stage] - $registers}] [ord::dbu_to_microns $band_x0] [ord::dbu_to_microns $band_x1] $outputs]
