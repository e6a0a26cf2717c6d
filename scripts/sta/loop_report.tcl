source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(STA_NETLIST)
link_design cancale_tile
read_spef $::env(STA_SPEF)
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] annotation.tcl]

# loop registers and the clock gate of the residue, whose enable is the
# pointer compare
set loop {}
foreach cell [all_registers -cells] {
  foreach pattern $::env(STA_LOOP) {
    if { [string match $pattern [get_full_name $cell]] } {
      lappend loop $cell
      break
    }
  }
}
puts "result clock_period [get_property [get_clocks clk] period]"
puts "result loop_registers [llength $loop]"
set ends $loop
foreach pin [get_pins -quiet $::env(STA_LOOP_GATE)] {
  puts "result loop_gate [get_full_name $pin]"
  lappend ends $pin
}
if { ![llength $loop] } {
  puts "result end"
  exit
}

set paths [find_timing_paths -from $loop -to $ends -path_delay max \
  -group_path_count $::env(STA_PATHS) -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
  # the path's pins run back from the endpoint into the clock network,
  # which is no logic stage
  set start [get_full_name [get_property $path_end startpoint]]
  set counting 0
  set cells 0
  set slvt 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if { [get_full_name $pin] eq $start } {
      set counting 1
    }
    if { !$counting || [get_property $pin direction] ne "output" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { $cell eq "" } {
      continue
    }
    incr cells
    if { [string match *_SL [get_property $cell ref_name]] } {
      incr slvt
    }
  }
  puts "result loop_path [format %.2f [get_property $path_end slack]] $cells $slvt\
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
}

# worst path of each group in full, in a file of its own so that every line
# of the session is read
report_checks -from $loop -to $ends -path_delay max -fields {fanout cap slew} -digits 2 > $::env(STA_PATH_REPORT)
puts "result end"
