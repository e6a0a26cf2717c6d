# abstract with every occupied layer blocked over the whole die
# write_abstract_lef -bloat_occupied_layers blocks the bounding box of the
# block's shapes, which stops at the core margin on an edge without pins, so
# each obstruction is widened to the die afterwards.
proc write_outline_abstract { path } {
  write_abstract_lef -bloat_occupied_layers $path

  set die [[ord::get_db_block] getDieArea]
  set outline [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $coordinate
  }]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set sections 0
  set inside 0
  set layers 0
  set rectangles 0
  set written {}
  foreach line $lines {
    set text [string trim $line]
    if { $text eq "OBS" } {
      incr sections
      set inside 1
    } elseif { $inside && $text eq "END" } {
      set inside 0
    } elseif { $inside } {
      if { [regexp {^LAYER \S+ ;$} $text] } {
        incr layers
      } elseif { [regexp {^(\s*)RECT\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s*;$} $line -> indent] } {
        incr rectangles
        set line "${indent}RECT  [join $outline] ;"
      } else {
        utl::error FLW 991 "unexpected line in the obstructions of $path: $text"
      }
    }
    lappend written $line
  }
  if { $sections != 1 || $inside } {
    utl::error FLW 992 "$path has $sections obstruction sections, expected one, closed"
  }
  if { $layers == 0 || $rectangles != $layers } {
    utl::error FLW 993 "$path has $rectangles obstruction rectangles on $layers layers, expected one on each"
  }

  set file [open $path w]
  puts -nonewline $file [join $written \n]
  close $file
  utl::info FLW 994 "$path: obstructions on $layers layers widened to the die, [join $outline] um"
}
