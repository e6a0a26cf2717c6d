# The global router blocks the top routing layer over a macro whose
# obstructions reach the layer below it, so with M7 on top it finds no M7
# over the tiles (their obstructions end on M6). M8 is therefore given to the
# router with no capacity: M7 stays free over the tiles, and no signal is
# assigned to M8, which carries the supply mesh alone. Detailed routing stops
# at M7 by its own argument.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0

# North channels
# The L1 nets' pins stand over the north tiles, but a route down a channel
# between them on M3 and M5 is as short as M7 over a tile and needs fewer
# vias, so the router sent 342 of them into the channels, whose resistance
# broke the slew limit. The channels hold no cells and no tile pins, so those
# two layers are closed there, 3 um into each tile (where the tile blocks
# them anyway) so that the router's cells at a channel's edges close too, and
# M7 carries the L1 buses as planned.
set block [ord::get_db_block]
set die [$block getDieArea]
set north_y0 [$die yMax]
set north_y1 [$die yMin]
set north_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cancale_tile" || [$inst getOrient] ne "MX"} continue
  set box [$inst getBBox]
  set north_y0 [expr {min($north_y0, [$box yMin])}]
  set north_y1 [expr {max($north_y1, [$box yMax])}]
  lappend north_x [list [$box xMin] [$box xMax]]
}
set north_x [lsort -integer -index 0 $north_x]
for {set i 1} {$i < [llength $north_x]} {incr i} {
  set channel [list [expr {[ord::dbu_to_microns [lindex $north_x [expr {$i - 1}] 1]] - 3}] \
    [ord::dbu_to_microns $north_y0] [expr {[ord::dbu_to_microns [lindex $north_x $i 0]] + 3}] \
    [ord::dbu_to_microns $north_y1]]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment 1.0
  }
}
