source [file join [file dirname [info script]] .. rescaler route.tcl]
