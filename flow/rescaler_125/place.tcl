source [file join [file dirname [info script]] .. rescaler place.tcl]
