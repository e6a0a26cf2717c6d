source [file join [file dirname [info script]] output_stage.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
