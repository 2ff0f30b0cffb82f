set script_dir [file dirname [info script]]
source [file join $script_dir .. flow kit.tcl]
source [file join $script_dir .. flow $::env(BLOCK) setup.tcl]

# the clock gate has only a statetable, which read_liberty skips, so its model is written by hand
yosys read_liberty -ignore_miss_func [kit_lib slow]
foreach macro $macros {
    yosys read_liberty -lib [macro_lib $macro slow]
}
yosys write_verilog -noattr [file join $::env(SCAN_WORK) cells.v]
yosys write_verilog -noattr -blackboxes [file join $::env(SCAN_WORK) macros.v]
