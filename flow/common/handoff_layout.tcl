set out $::env(HANDOFF_OUT)
set design $::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# abstract and netlists
source [file join [file dirname [info script]] abstract_lef.tcl]
write_outline_abstract $out/$design.lef
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

# pin order along each edge, west to east on the north and south edges and
# south to north on the east and west edges
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set edges {north {} east {} south {} west {}}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { ![llength $bpins] } {
    error "handoff: port $name has no pin"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]
      if { [$box yMax] == [$die yMax] } {
        dict lappend edges north [list $x $name $x $y $layer]
      } elseif { [$box xMax] == [$die xMax] } {
        dict lappend edges east [list $y $name $x $y $layer]
      } elseif { [$box yMin] == [$die yMin] } {
        dict lappend edges south [list $x $name $x $y $layer]
      } elseif { [$box xMin] == [$die xMin] } {
        dict lappend edges west [list $y $name $x $y $layer]
      } else {
        error "handoff: pin $name on $layer at ($x, $y) um is on no edge of the die"
      }
    }
  }
}
dict for {edge pins} $edges {
  set file [open $out/${design}_pins_$edge.csv w]
  puts $file "order,pin,x_um,y_um,layer"
  set order 0
  foreach pin [lsort -real -index 0 [lsort -index 1 $pins]] {
    lassign $pin position name x y layer
    puts $file [format "%d,%s,%.3f,%.3f,%s" [incr order] $name $x $y $layer]
  }
  close $file
  puts "handoff: $edge edge, $order pins"
}
