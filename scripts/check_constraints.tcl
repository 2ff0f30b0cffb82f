source [file join [file dirname [info script]] .. flow common.tcl]
set stage constraints_$::env(CHECK_MODE)

# the placed database against an SDC, the block's own unless CHECK_SDC names another
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
read_physical_views
read_timing_views
read_db $::env(CHECK_DATABASE)
set mode $::env(CHECK_MODE)
read_constraints $mode
check_constraints
puts "constraints: $mode mode read from $sdc_file with clk_core at [get_property [get_clocks clk_core] period] ns, every endpoint constrained"
