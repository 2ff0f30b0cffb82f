source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set stage views_$corner
set views [file join $out views]
set view_checks [file join $out view_checks]
file mkdir $view_checks

# one corner a session: with several loaded, the fast view takes the slow clock-to-output and hides hold at the top
read_physical_views
define_corners $corner
read_liberty [kit_lib $corner]
foreach macro $::macros {
    read_liberty [macro_lib $macro $corner]
}
read_db [file join $out final.odb]

# the abstract comes first, since extraction drops the router's patches from the database; scripts/lef_antenna.py
# then adds the pins' antenna figures to it
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_checks $top.abstract.lef]
}

# parasitics as sign-off extracts them: the kit's rules with its cut resistances give nominal capacitance, and
# the corner's scale goes into the SPEF's capacitance unit
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set nominal [file join $views $top.$corner.nominal.spef]
write_spef $nominal
set scale [dict get $::wire_capacitance_scale $corner]
set spef [file join $views $top.$corner.spef]
set input [open $nominal]
set output [open $spef w]
set found 0
while {[gets $input line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set found 1
    }
    puts $output $line
}
close $input
close $output
file delete $nominal
if {!$found} {
    fail "views: the extracted SPEF has no '*C_UNIT 1 PF' line to scale"
}
read_spef $spef

# the timing model and the port slacks that check it are written from the ports' own clocks, without the SDC's
# drivers, loads and derates: the model would otherwise count the clock port's driver into every arc, and the
# chip adds its own drivers, loads and on-chip variation
rename set_driving_cell block_set_driving_cell
rename set_load block_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 0
read_constraints func
rename set_driving_cell {}
rename set_load {}
rename block_set_driving_cell set_driving_cell
rename block_set_load set_load
set_propagated_clock [all_clocks]
unset_timing_derate
write_timing_model -library_name ${top}_$corner [file join $views $top.$corner.lib]

# worst setup and hold slack of the paths from each data input and to each output
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
set handle [open [file join $view_checks $top.$corner.ports.txt] w]
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports || [[[ord::get_db_block] findBTerm $port] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[get_property [get_ports $port] direction] eq "input"} {
        set side -from
    } else {
        set side -to
    }
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths $side [get_ports $port] -path_delay $delay]
        lappend slacks [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $handle "$port [join $slacks { }]"
}
close $handle

# a wrapper netlist that holds the block as one cell, for timing the model
if {$corner eq "slow"} {
    set buses [dict create]
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$port getName]
        set direction [string tolower [$port getIoType]]
        if {[regexp {^(.*)\[(\d+)\]$} $name - bus bit]} {
            dict lappend buses $bus [list $direction $bit]
        } else {
            dict set buses $name [list [list $direction {}]]
        }
    }
    set handle [open [file join $view_checks ${top}_wrapper.v] w]
    puts $handle "module ${top}_wrapper ([join [lsort [dict keys $buses]] {, }]);"
    dict for {bus bits} [lsort -stride 2 $buses] {
        set direction [lindex $bits 0 0]
        if {[lindex $bits 0 1] eq ""} {
            puts $handle "  $direction $bus;"
        } else {
            set indices [lmap bit $bits {lindex $bit 1}]
            puts $handle "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $bus;"
        }
    }
    puts $handle "  $top u_block ([join [lmap bus [lsort [dict keys $buses]] {string cat . $bus ( $bus )}] {, }]);"
    puts $handle "endmodule"
    close $handle
}
