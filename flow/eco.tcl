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

# parasitics of the routed wires, from the extraction session
foreach corner $corners {
    read_spef -corner $corner [file join $out route_$corner.spef]
}

# nets that the repair makes or changes have no extracted wires and get placement estimates, while the others keep
# their SPEF. Without this the repair took them as wireless (EST-0027) and put sg13g2_buf_1 cells on 0.17 pF SRAM
# read nets, which cost 0.9 ns each once routed.
est::set_parasitics_src placement
report_slack
file rename -force [file join $out eco_timing.rpt] [file join $out eco_before_timing.rpt]

# cells and connections before the repair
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

# repair
remove_fillers

# delays at the roots of the listed gated branches, beside the clock gate that drives each, before the repair
# sees the clocks
report_clock_arrivals
file rename -force [file join $out eco_clocks.rpt] [file join $out eco_before_clocks.rpt]
foreach {net_name cell} $eco_root_delays {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "eco: no net $net_name for a root delay"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        fail "eco: the net $net_name has no driving cell"
    }
    lassign [$driver getLocation] x y
    insert_buffer -net $net_name -buffer_cell $cell -buffer_name ${net_name}_root_delay \
        -net_name ${net_name}_root_delay_net -location [list [um $x] [um $y]]
    puts "eco: $cell at the root of $net_name, beside [$driver getName]"
}
# delays ahead of a listed clock gate's clock pin: they move its branch as a root delay does, and the check of the
# gate's enable with it
if {[info exists eco_gate_clock_delays]} {
    foreach {gate cell} $eco_gate_clock_delays {
        set inst [$block findInst $gate]
        if {$inst eq "NULL"} {
            fail "eco: no clock gate $gate for a delay"
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "eco: the clock gate $gate has no connected CLK pin"
        }
        lassign [$inst getLocation] x y
        insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $cell -buffer_name ${gate}_clock_delay \
            -net_name ${gate}_clock_delay_net -location [list [um $x] [um $y]]
        puts "eco: $cell ahead of $gate/CLK"
    }
}
report_clock_arrivals
file rename -force [file join $out eco_clocks.rpt] [file join $out eco_delayed_clocks.rpt]

repair_design
# buffers stay: in both runs that let repair take four out, net23252 between two long-wire buffers kept 29 shorts
# to the SRAM supply pins on Metal4 over bank 7 through 20 router passes
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
    -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
buffer_macro_pins
report_slack
file rename -force [file join $out eco_timing.rpt] [file join $out eco_repaired_timing.rpt]

# an antenna diode beside each listed input pin, after the repair, which therefore times the same netlist with or
# without them. The kit's stricter antenna deck counts a driver's diffusion only at the layers where it already
# joins the gate, so a gate whose long run joins its driver on a higher metal needs a diode of its own.
if {[info exists eco_antenna_diodes]} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    foreach pin_name $eco_antenna_diodes {
        lassign [split $pin_name /] inst_name mterm_name
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm_name]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "eco: no connected pin $pin_name for an antenna diode"
        }
        set diode [odb::dbInst_create $block $diode_master ${inst_name}_antenna_diode]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        puts "eco: sg13g2_antennanp on [[$iterm getNet] getName] beside $pin_name"
    }
}

# the global router follows the edits from here on: started before the repair, its routes of the loaded database
# stopped the placement estimates (GRT-0703)
global_route -start_incremental

# legalize the new and resized cells only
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

# wires of the nets whose pins changed or moved
set added 0
set resized 0
set moved 0
set reroute [dict create]
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before_cells $name]} {
        incr added
    } elseif {[dict get $before_cells $name] eq $now} {
        continue
    } elseif {[lindex [dict get $before_cells $name] 0] ne [lindex $now 0]} {
        incr resized
    } else {
        incr moved
    }
    dict set touched $name $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set reroute $name $net
        set marked 0
        set candidates {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $touched [$inst getName]]} {
                set marked 1
            } elseif {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
                lappend candidates $inst
            }
        }
        if {!$marked && [llength $candidates]} {
            dict set touched [[lindex $candidates 0] getName] [lindex $candidates 0]
        }
    }
}

# the global router routes again only the nets that it saw change, so each touched cell is moved by one unit and
# back. Every net of a touched cell is then routed again in full, so that no net keeps its old wire under a new
# global route.
foreach inst [dict values $touched] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 1}] $y
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] $net
        }
    }
}
puts "eco: [dict size $touched] cells marked for the global router"
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $added cells added, $resized resized, $moved moved, [dict size $reroute] nets to route again"
global_route -end_incremental -congestion_report_file [file join $out eco_congestion.rpt]

# nets that the repair made before the router followed the edits get no global route, and the detailed router
# then leaves them unrouted without a marker (22 hold and fanout nets on run 29's layout). Each is made again
# while the router follows, which routes it.
proc unrouted_nets {block guides} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {$guides ? ![llength [$net getGuides]] : [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}
set unrouted [unrouted_nets $block 1]
puts "eco: [llength $unrouted] nets without a global route made again"
if {[llength $unrouted]} {
    global_route -start_incremental
    foreach net $unrouted {
        set fresh [odb::dbNet_create $block [$net getName]_eco]
        $fresh setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $fresh
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $fresh
        }
        odb::dbNet_destroy $net
    }
    global_route -end_incremental
    set unrouted [unrouted_nets $block 1]
    if {[llength $unrouted]} {
        fail "[llength $unrouted] nets have no global route: [lrange [lmap net $unrouted {$net getName}] 0 9]"
    }
}

# detailed route, antenna repair and fill as in the route stage. The route stage's marker record is dropped first,
# so that the count below can only come from this stage's router.
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
set route_arguments [list -output_drc [file join $out eco_drc.rpt] -output_maze [file join $out eco_maze.log] \
    -droute_end_iter $route_iterations \
    -or_seed 1 -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route {*}$route_arguments
}
check_antennas -report_file [file join $out eco_antennas.rpt]
set markers [$block findMarkerCategory DRC]
if {$markers eq "NULL"} {
    fail "the detailed router left no marker record"
}
puts "eco: [$markers getMarkerCount] router markers"
if {[$markers getMarkerCount]} {
    fail "the detailed router left [$markers getMarkerCount] markers (see [file join $out eco_drc.rpt])"
}
set unrouted [unrouted_nets $block 0]
if {[llength $unrouted]} {
    fail "the detailed router left [llength $unrouted] nets without wire: [lrange [lmap net $unrouted {$net getName}] 0 9]"
}

filler_placement $fill_cells
check_placement -verbose
global_connect

check_cells_placed
check_macros
check_supplies
report_cells
save_stage
