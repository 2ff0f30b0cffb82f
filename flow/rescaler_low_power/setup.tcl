source [file join [file dirname [info script]] .. rescaler setup.tcl]
