source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set stage views_$corner

# one corner a session: with several loaded, the fast view takes the slow clock-to-output and hides hold at the top
read_physical_views
define_corners $corner
read_liberty [kit_lib $corner]
foreach macro $::macros {
    read_liberty [macro_lib $macro $corner]
}
read_db [file join $out final.odb]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# parasitics from the kit's extraction rules
extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef [file join $out views $top.$corner.spef]
write_timing_model -library_name ${top}_$corner [file join $out views $top.$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $out views $top.lef]
}
