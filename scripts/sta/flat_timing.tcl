source [file join [file dirname [info script]] libraries.tcl]

foreach netlist $::env(STA_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(STA_TOP)

# parasitics, the tiles' by instance
foreach {scope spef} $::env(STA_SPEFS) {
  if { $scope eq "." } {
    read_spef $spef
  } else {
    read_spef -path $scope $spef
  }
}

source [file join [file dirname [info script]] constraints.tcl]

source [file join [file dirname [info script]] annotation.tcl]

# the register from whose clock arrival the port budgets count, chosen by
# the constraints (the register nearest the mean arrival of every register
# in the session), with that mean and the number of registers
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [::clock_arrival::measure $clock_name] - pins means
  foreach key [array names ::clock_arrival::chosen "$clock_name,*"] {
    set pin $::clock_arrival::chosen($key)
    puts "result reference $clock_name [get_full_name $pin] [format %.2f [expr { [lindex $means 1] * 1e12 }]]\
      [dict size $pins]"
  }
}

# registers that no clock reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF" } {
    incr unclocked
  }
}
puts "result register_clock_pins [llength [all_registers -clock_pins]]"
puts "result unclocked_registers $unclocked"

# slack
foreach {check side} {setup max hold min} {
  puts "result ${check}_wns [format %.2f [worst_slack -$side]]"
  puts "result ${check}_tns [format %.2f [total_negative_slack -$side]]"
  set ends [find_timing_paths -path_delay $side -group_path_count $::env(STA_PATHS) \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    puts "result ${check}_path [format %.2f [get_property $end slack]]\
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
}

# worst path of each check in full
puts "report setup"
report_checks -path_delay max -fields {fanout cap slew} -digits 2
puts "report hold"
report_checks -path_delay min -fields {fanout cap slew} -digits 2
puts "result end"
