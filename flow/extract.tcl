source [file join [file dirname [info script]] common.tcl]
set source_stage $env(EXTRACT_STAGE)
set stage ${source_stage}_extracted
source [file join $block_dir eco.tcl]

read_physical_views
read_timing_views
read_db [file join $out $source_stage.odb]
set ::clock_tree_built 1
read_constraints implement
set_propagated_clock [all_clocks]

# sign-off's extraction: its cut resistances and the kit's nominal rules
foreach {layer ohms} $eco_cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_extraction_rules
set nominal [file join $out $source_stage.spef]
write_spef $nominal

# each corner's file is the nominal one with its capacitance unit scaled, as sign-off writes them
proc write_corner_spef {nominal corner scale} {
    set path [file join $::out ${::source_stage}_$corner.spef]
    set input [open $nominal]
    set output [open $path.partial w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $output [format "*C_UNIT %s PF" $scale]
            set found 1
            break
        }
        if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET *} $line]} {
            break
        }
        puts $output $line
    }
    if {!$found} {
        close $input
        close $output
        file delete $path.partial
        fail "extraction: $nominal has no '*C_UNIT 1 PF' line in its header"
    }
    fcopy $input $output
    close $input
    close $output
    file rename -force $path.partial $path
    return $path
}

foreach corner $corners {
    set scale [dict get $wire_capacitance_scale $corner]
    read_spef -corner $corner [write_corner_spef $nominal $corner $scale]
    puts "extraction: $corner corner, capacitance times $scale"
}
report_slack
