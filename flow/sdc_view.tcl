source [file join [file dirname [info script]] common.tcl]
set mode $::env(VIEW_MODE)
set stage views_sdc_$mode
set views [file join $out views]

# the block's constraints as written out by the timer, so that the chip reads plain SDC: the port budgets count
# from a register clock pin at the mean arrival of the slow and fast corners, chosen on the extracted layout
read_physical_views
read_timing_views
read_db [file join $out final.odb]
foreach corner $::corners {
    read_spef -corner $corner [file join $views $top.$corner.spef]
}
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [file join $views $top.$mode.sdc]
