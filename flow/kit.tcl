set ::platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set ::sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

# liberty names per corner
array set ::cell_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
array set ::macro_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

# sign-off's extraction: the kit's rules are nominal only, and the slow and fast corners take 1.12 and 0.88 times
# their capacitance (maximum and minimum RC)
set ::wire_capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

proc kit_lib {corner} {
    return [file join $::platform_dir lib sg13g2_stdcell_$::cell_corner($corner).lib]
}

# the flow's copies of the SRAM views state the read data's capacitance limit in farads, so the kit's own are read
proc macro_lib {macro corner} {
    return [file join $::sram_dir lib ${macro}_$::macro_corner($corner).lib]
}

proc kit_lefs {} {
    return [list [file join $::platform_dir lef sg13g2_tech.lef] [file join $::platform_dir lef sg13g2_stdcell.lef]]
}

proc macro_lef {macro} {
    return [file join $::platform_dir lef $macro.lef]
}
