# drivers without parasitics. A driver whose net reaches no load (the tree
# builder's dummy loads) is counted on its own.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set floating 0
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  # an input port drives the net of its own name
  if { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } elseif { [get_pins -quiet $name] ne "" } {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    puts "result unparsed_annotation $name"
    continue
  }
  set loads 0
  if { $net ne "" && $net ne "NULL" } {
    foreach net_pin [get_pins -quiet -of_objects $net] {
      if { [get_property $net_pin direction] ne "output" } {
        incr loads
      }
    }
  }
  if { $loads == 0 } {
    incr floating
  } else {
    lappend unannotated $name
  }
}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (partially unannotated|unannotated) drivers} $line -> count kind] } {
    puts "result annotation_[string map {" " _} $kind] $count"
  }
}
puts "result floating_drivers $floating"
puts "result unannotated_with_loads [llength $unannotated]"
foreach name [lrange $unannotated 0 19] {
  puts "result unannotated_driver $name"
}
