source [file join [file dirname [info script]] .. rescaler eco.tcl]
