set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] .. common macro_clock_detach.tcl]
