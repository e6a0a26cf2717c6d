# spine stacks within M6's width
# M6 allows at most 0.64 um of width, and the M5 to M8 stacks' pads and the
# fill between them run across it, so no supply shape on M6 may be taller.
set block [ord::get_db_block]
set max_width [ord::microns_to_dbu 0.64]
set tall 0
set stacks 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via eq "NULL" } continue
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if { $layer eq "NULL" || [$layer getName] ne "M6" } continue
          incr stacks
          if { [$shape yMax] - [$shape yMin] > $max_width } {
            incr tall
          }
        }
      } elseif { [[$box getTechLayer] getName] eq "M6" && [$box yMax] - [$box yMin] > $max_width } {
        incr tall
      }
    }
  }
}
if { $stacks == 0 } {
  utl::error FLW 998 "no supply via reaches M6"
}
if { $tall > 0 } {
  utl::error FLW 995 "$tall supply shapes on M6 are taller than 0.64 um"
}
utl::info FLW 996 "$stacks supply via shapes on M6, none taller than 0.64 um"
