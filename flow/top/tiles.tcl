# tiles in instance order
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cancale_tile"} {
    if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
      utl::error FLW 911 "tile instance [$inst getName] has no index"
    }
    lappend tiles [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
  utl::error FLW 912 "found [llength $tiles] tiles, expected 8"
}

# core and placement grid
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set master [[lindex $tiles 0 1] getMaster]
set tile_width [ord::dbu_to_microns [$master getWidth]]
set tile_height [ord::dbu_to_microns [$master getHeight]]

# columns centred with equal channels
# A column starts on a multiple of 0.144 um, the least common multiple of
# the M3 and M5 pitches, so that the tile's pins stand on the top's tracks as
# they do on the tile's own. Off the tracks, the router found no access point
# for the tiles' clock pins (DRT-0073).
set channel $::env(TOP_CHANNEL_WIDTH)
set strip [expr {($core_x1 - $core_x0 - 4 * $tile_width - 3 * $channel) / 2}]
set track_grid 0.144
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_x0 + $strip + $column * ($tile_width + $channel)}]
  lappend column_x [format %.3f [expr {floor($x / $track_grid + 1e-6) * $track_grid}]]
}

# rows: tiles 0 to 3 south, 4 to 7 north and mirrored, pin edges facing the spine
# The north row stands below the strip of rows that holds the L1 port buffers.
set south_y $core_y0
set north_strip $::env(TOP_NORTH_STRIP)
set north_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $tile_height - $north_strip) / $row_height + 1e-6) * $row_height}]
foreach entry $tiles {
  lassign $entry index inst
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

utl::info FLW 913 [format "tile columns at %s um, rows at %.3f and %.3f um" $column_x $south_y $north_y]
