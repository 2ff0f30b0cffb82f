source [file join [file dirname [info script]] common.tcl]
set stage eco

read_physical_views
read_timing_views
read_db [file join $out route.odb]
set ::clock_tree_built 1
read_constraints implement
set_propagated_clock [all_clocks]
set_wire_parasitics
source [file join $block_dir route.tcl]
source [file join $block_dir eco.tcl]

# parasitics extracted from the routed wires, with the kit's rules and cut resistances, for both corners
proc extract_routed {} {
    foreach {layer ohms} $::eco_cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::eco_extraction_rules
    set spef [file join $::out eco_extracted.spef]
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
extract_routed
report_slack
file rename -force [file join $out eco_timing.rpt] [file join $out eco_before_timing.rpt]

# the repair works on the routed design: fill out, routes reopened, and only new and resized cells move, so
# that the nets whose pins moved, changed or were split are the only ones routed again
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
    dict set before_nets [$net getName] [net_pins $net]
}

# clock pins whose slew at the slow corner points past the typical corner's limit get a stronger leaf driver
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $eco_clock_slew_max} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[$iterm isOutputSignal] && [dict exists $stronger $master] && [$driver getName] ni $upsized} {
            replace_cell [$driver getName] [dict get $stronger $master]
            lappend upsized [$driver getName]
        }
    }
}
puts "eco: [llength $upsized] clock drivers upsized"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $eco_hold_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set reroute [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set reroute [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}

# the router's access wires to macro pins and ports carry off-grid jogs that the incremental router cannot take
# back (DRT-1010), so those nets are routed again too
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set edge [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set edge 1
            break
        }
    }
    if {$edge} {
        dict set reroute [$net getName] $net
    }
}
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $reroute] nets to route again"
global_route -end_incremental -congestion_report_file [file join $out eco_congestion.rpt]

set route_arguments [list -output_drc [file join $out eco_drc.rpt] -droute_end_iter $route_iterations -or_seed 1 \
    -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route {*}$route_arguments
}
check_antennas -report_file [file join $out eco_antennas.rpt]
filler_placement $fill_cells
global_connect

extract_routed
check_cells_placed
check_macros
check_supplies
report_slack
report_cells
save_stage
