source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(STA_ODB)
if { [info exists ::env(STA_SPEF)] } {
  read_spef $::env(STA_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] annotation.tcl]

# clock pin of every register of the top by instance, the tiles left out
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend blocks [$master getName]
    }
  }
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] ni $blocks } {
    dict set clock_pins [get_full_name $cell] $pin
  }
}

# midway between the early and the late rise arrival, as the port budgets
# count the clock
proc clock_arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early]
       || abs($late) > 1e6 || abs($early) > 1e6 } {
    return "none"
  }
  return [format %.2f [expr { ($late + $early) / 2.0 }]]
}

# Path ends are read out before any arrival is asked for, since a search
# for the arrivals frees them.
set outputs [get_ports $::env(STA_OUTPUTS)]
puts "result output_ports [llength $outputs]"
set launches {}
foreach path_end [find_timing_paths -from [all_registers -cells] -to $outputs -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
  lappend launches [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]]
}

set inputs [get_ports $::env(STA_INPUTS)]
puts "result input_ports [llength $inputs]"
set captures {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
  lappend captures [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
}

# registers that launch the filter outputs
foreach {port start} $launches {
  set cell [get_cells -quiet -of_objects [get_pins -quiet $start]]
  set name [expr { $cell eq "" ? "" : [get_full_name $cell] }]
  if { [dict exists $clock_pins $name] } {
    set pin [dict get $clock_pins $name]
    puts "result launch $port [get_full_name $pin] [clock_arrival $pin]"
  } else {
    puts "result launch_not_register $port $start"
  }
}

# registers and clock gates that capture the filter's ready
foreach {port end} $captures {
  set cell [get_cells -quiet -of_objects [get_pins -quiet $end]]
  set name [expr { $cell eq "" ? "" : [get_full_name $cell] }]
  if { [dict exists $clock_pins $name] } {
    set pin [dict get $clock_pins $name]
    puts "result capture $port [get_full_name $pin] [clock_arrival $pin]"
  } else {
    puts "result capture_not_register $port $end"
  }
}

# clock pins of the blocks
foreach pin [get_pins -quiet $::env(STA_BLOCK_CLOCKS)] {
  puts "result block_clock [get_full_name $pin] [clock_arrival $pin]"
}
puts "result end"
