# ports by interface, each list in edge order
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend ports $base [list $index $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}

proc port_bits {ports names} {
  set bits {}
  foreach name $names {
    if {![dict exists $ports $name]} {
      utl::error FLW 921 "port $name is missing"
    }
    foreach entry [lsort -integer -index 0 [dict get $ports $name]] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

set west_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
  pclk presetn clk rst_n test_mode scan_en scan_in scan_out span_valid span_ready span_data}
set north_ports {l1_req_valid l1_req_ready l1_req_data l1_ret_credit l1_ret_valid l1_ret_data}
set east_ports {tex_valid tex_ready tex_data}
set placed [concat $west_ports $north_ports $east_ports]
foreach name [dict keys $ports] {
  if {$name ni $placed} {
    utl::error FLW 922 "port $name has no edge"
  }
}

# die and spine
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set spine_y0 $die_y0
set spine_y1 $die_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cancale_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  } else {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  }
}

# tracks of a layer within a range, leaving out those under supply shapes
proc free_tracks {block layer_name axis low high} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set keepout [expr {[$layer getWidth] + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$axis eq "x"} {
          lappend blocked [list [expr {[$wire xMin] - $keepout}] [expr {[$wire xMax] + $keepout}]]
        } else {
          lappend blocked [list [expr {[$wire yMin] - $keepout}] [expr {[$wire yMax] + $keepout}]]
        }
      }
    }
  }
  set free {}
  foreach position $positions {
    if {$position < $low || $position > $high} continue
    set clear 1
    foreach span $blocked {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# spread names evenly over tracks
proc spread {names tracks} {
  set count [llength $names]
  if {$count > [llength $tracks]} {
    utl::error FLW 923 "$count pins do not fit on [llength $tracks] tracks"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / $count)}]]
  }
  return $chosen
}

set pin_depth [ord::microns_to_dbu 0.384]
proc place_on_edge {name layer_name x y horizontal depth} {
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
  set length [ord::dbu_to_microns $depth]
  set size [expr {$horizontal ? [list $length $width] : [list $width $length]}]
  place_pin -pin_name $name -layer $layer_name -pin_size $size \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -force_to_die_boundary
}

# west edge at the spine on M4, south to north
set margin [ord::microns_to_dbu 2.0]
set low [expr {$spine_y0 + $margin}]
set high [expr {$spine_y1 - $margin}]
set names [port_bits $ports $west_ports]
foreach name $names y [spread $names [free_tracks $block M4 y $low $high]] {
  place_on_edge $name M4 $die_x0 $y 1 $pin_depth
}

# east edge at the spine, alternating M4 and M6 so that both layers take the output bus
set names [port_bits $ports $east_ports]
set m4_names {}
set m6_names {}
foreach {even odd} $names {
  lappend m4_names $even
  if {$odd ne ""} {
    lappend m6_names $odd
  }
}
foreach name $m4_names y [spread $m4_names [free_tracks $block M4 y $low $high]] {
  place_on_edge $name M4 $die_x1 $y 1 $pin_depth
}
foreach name $m6_names y [spread $m6_names [free_tracks $block M6 y $low $high]] {
  place_on_edge $name M6 $die_x1 $y 1 $pin_depth
}

# north edge above the middle of the spine on M7, every second free track
# These pins reach the spine over the north tiles, where M7 is the only free layer.
set names [port_bits $ports $north_ports]
set centre [expr {($die_x0 + $die_x1) / 2}]
# Pins over a channel took their nets down it on M3 and M5, whose resistance
# broke the slew limit, so only tracks over a north tile are used.
set inside [ord::microns_to_dbu 1.0]
set north_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cancale_tile" || [$inst getOrient] ne "MX"} continue
  set box [$inst getBBox]
  lappend north_tiles [list [expr {[$box xMin] + $inside}] [expr {[$box xMax] - $inside}]]
}
set tracks {}
foreach track [free_tracks $block M7 x $die_x0 $die_x1] {
  foreach span $north_tiles {
    if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
      lappend tracks $track
      break
    }
  }
}
set middle 0
while {$middle < [llength $tracks] - 1 && [lindex $tracks $middle] < $centre} {
  incr middle
}
set first [expr {$middle - [llength $names]}]
if {$first < 0 || $first + 2 * [llength $names] > [llength $tracks]} {
  utl::error FLW 924 "[llength $names] L1 pins do not fit on the north edge"
}
set index $first
foreach name $names {
  place_on_edge $name M7 [lindex $tracks $index] $die_y1 0 $pin_depth
  incr index 2
}
utl::info FLW 925 [format "pins placed at the spine from %.3f to %.3f um and on the north edge from %.3f to %.3f um" \
  [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] \
  [ord::dbu_to_microns [lindex $tracks $first]] [ord::dbu_to_microns [lindex $tracks [expr {$index - 2}]]]]
