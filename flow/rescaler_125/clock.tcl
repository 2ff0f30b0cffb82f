# the low-power layout's tree (sg13g2_buf_4 leaves, sg13g2_buf_8 branches, 60 um clusters, a buffer every 200 um)
source [file join [file dirname [info script]] .. rescaler_low_power clock.tcl]
