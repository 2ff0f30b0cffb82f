source [file join [file dirname [info script]] .. rescaler targets.tcl]
