source [file join [file dirname [info script]] .. rescaler_low_power eco.tcl]
