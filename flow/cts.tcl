source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
set stage cts

read_physical_views
read_timing_views
read_db [file join $out place.odb]
read_constraints implement
set_wire_parasitics
source [file join $block_dir clock.tcl]

# one tree per clock, leaves within the fanout limit
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -macro_clustering_size $cts_cluster_size {*}$cts_options
set_propagated_clock [all_clocks]
repair_clock_nets

# the tree builder left leaf buffers outside the channels between facing macros, at a channel's mouth or end or
# below the lower macro, up to 266 um from their registers (run 35: 49 leaf nets over 60 um), and each such leaf
# net then ran round a macro, where Metal2 to Metal4 are blocked: up to 2.0 mm of wire for a 183 um box, 23
# register clock pins over the slew limit, and the latest registers of clk_core. A leaf buffer farther than the
# cluster diameter from the centre of its registers moves, with its dummy load, to the nearest row site beside
# that centre; the level above then drives it over the longer wire, as one load of a strong buffer.
proc place_leaves_at_registers {limit} {
    set block [ord::get_db_block]
    set limit_dbu [expr {round($limit * [$block getDbUnitsPerMicron])}]
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [$row getBBox] [$row getOrient] [[$row getSite] getWidth]]
    }
    set leaves 0
    set moved 0
    set farthest 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
            continue
        }
        set driver NULL
        set registers {}
        set dummies {}
        set other 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[string match clkload* [$inst getName]]} {
                lappend dummies $inst
            } elseif {[string match $::cts_register_pattern [[$inst getMaster] getName]]} {
                lappend registers $inst
            } else {
                set other 1
            }
        }
        if {$driver eq "NULL" || $other || ![llength $registers]} {
            continue
        }
        set tree_cell 0
        foreach pattern $::tree_cells {
            if {[string match $pattern [[$driver getMaster] getName]]} {
                set tree_cell 1
            }
        }
        if {!$tree_cell} {
            continue
        }
        incr leaves
        set cx 0.0
        set cy 0.0
        foreach inst $registers {
            set box [$inst getBBox]
            set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0}]
            set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set cx [expr {$cx / [llength $registers]}]
        set cy [expr {$cy / [llength $registers]}]
        set box [$driver getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance <= $limit_dbu} {
            continue
        }
        set width [[$driver getMaster] getWidth]
        set best {}
        foreach row $rows {
            lassign $row rbox orient site
            if {[$rbox dx] < 3 * $width} {
                continue
            }
            set x [expr {min(max($cx - $width / 2.0, [$rbox xMin]), [$rbox xMax] - 2 * $width)}]
            set x [expr {[$rbox xMin] + int(($x - [$rbox xMin]) / $site) * $site}]
            set cost [expr {abs($x + $width / 2.0 - $cx) + abs(([$rbox yMin] + [$rbox yMax]) / 2.0 - $cy)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $x [$rbox yMin] $orient]
            }
        }
        lassign $best - x y orient
        $driver setOrient $orient
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        foreach dummy $dummies {
            $dummy setOrient $orient
            $dummy setLocation [expr {$x + $width}] $y
            $dummy setPlacementStatus PLACED
        }
        incr moved
    }
    puts [format "leaf buffers: %d of %d leaf nets moved to their registers, farthest %.1f um before" $moved $leaves \
        [expr {$farthest / [$block getDbUnitsPerMicron]}]]
}
place_leaves_at_registers $cts_cluster_diameter

# the tree builder hangs some registers straight on a branch net, far from its driver (run 19: 1,277 registers,
# 605 of them over 100 um away). They arrive early, which cost hold on the scan paths from them, and the farthest
# took 278 ps of clock slew at the typical corner. Each register farther than the set distance from its branch
# driver gets a tree buffer of its own beside it.
proc buffer_distant_sinks {distance cell} {
    set block [ord::get_db_block]
    set limit [expr {round($distance * [$block getDbUnitsPerMicron])}]
    set sinks {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]] || [string match *leaf* [$net getName]]} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getLocation] dx dy
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match $::cts_register_pattern [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > $limit} {
                lappend sinks [list [$net getName] [$inst getName]/[[$iterm getMTerm] getName] [um $x] [um $y]]
            }
        }
    }
    set count 0
    foreach sink $sinks {
        lassign $sink net pin x y
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location [list $x $y] \
            -buffer_name distant_sink_buffer_$count -net_name distant_sink_net_$count
        incr count
    }
    puts "distant clock sinks: $count registers over $distance um from their branch driver, each given a buffer"
}
buffer_distant_sinks $cts_sink_distance $cts_sink_buffer
detailed_placement

# the tree builder balances each clock alone, so a clock timed against another gets delay at its root until the
# mean arrivals at their registers meet
proc mean_register_arrival {clock property} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock]] -filter is_clock] {
        set arrival [get_property $pin $property]
        if {$arrival ne "-INF" && $arrival ne "INF"} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

proc balance_root {reference clock} {
    set index 0
    while 1 {
        estimate_parasitics -placement
        set gap [expr {[mean_register_arrival $reference arrival_max_rise] - [mean_register_arrival $clock arrival_max_rise]}]
        set fast_gap [expr {[mean_register_arrival $reference arrival_min_rise] - [mean_register_arrival $clock arrival_min_rise]}]
        puts [format "clock balance: %s trails %s by %.3f ns slow, %.3f ns fast, after %d root cells" \
            $clock $reference $gap $fast_gap $index]
        if {$fast_gap < $::clock_balance_tolerance || $gap < -$::clock_balance_slow_lead || $index >= 40} {
            break
        }
        set cell [expr {$fast_gap > $::clock_balance_coarse ? $::clock_balance_coarse_cell : $::clock_balance_fine_cell}]
        set port [[ord::get_db_block] findBTerm $clock]
        set box [[lindex [$port getBPins] 0] getBBox]
        insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -buffer_name ${clock}_balance_$index \
            -net_name ${clock}_balance_net_$index -location [list [um [$box xCenter]] [um [expr {[$box yMax] + 2000}]]]
        incr index
    }
}
foreach {reference clock} $balanced_clocks {
    balance_root $reference $clock
}

# the macros' read paths bind, and the tree gives the macros the same arrival as their read registers: each macro
# clock pin moves up its branch to the deepest tree cell whose output leads the clock's mean register arrival by
# the set lead, and the cells left without a load go
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            set master [[$inst getMaster] getName]
            foreach pattern $::tree_cells {
                if {[llength $inputs] == 1 && [string match $pattern $master]} {
                    return [list $iterm [lindex $inputs 0]]
                }
            }
        }
    }
    return {}
}

proc remove_unloaded_tree_cells {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [tree_driver $net]
        if {![llength $driver]} {
            return
        }
        set inst [[lindex $driver 0] getInst]
        set upper [[lindex $driver 1] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upper
    }
}

proc advance_macro_clock {iterm clock lead} {
    set target [expr {[mean_register_arrival $clock arrival_max_rise] - $lead}]
    set net [$iterm getNet]
    set chosen NULL
    while 1 {
        set driver [tree_driver $net]
        if {![llength $driver]} {
            break
        }
        set output [lindex $driver 0]
        set arrival [get_property [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]] arrival_max_rise]
        set chosen $net
        if {$arrival <= $target} {
            break
        }
        set net [[lindex $driver 1] getNet]
    }
    set old [$iterm getNet]
    if {$chosen eq "NULL" || $chosen eq $old} {
        return
    }
    $iterm disconnect
    $iterm connect $chosen
    remove_unloaded_tree_cells $old
}

# every macro clock pin gets a driver of its own beside the pin, which then moves up the tree by the macro's lead.
# One buffer's net had clocked the four macros of a column, and its far pins missed the SRAM's slew limit.
proc driver_input {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            foreach pin [[$other getInst] getITerms] {
                if {[$pin isInputSignal]} {
                    return $pin
                }
            }
        }
    }
    fail "macro clocks: no driver on the net of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach name $cts_macro_clock_pins {
        set iterm [$inst findITerm $name]
        lassign [$iterm getAvgXY] - x y
        set offset [expr {$macro_halo + $macro_pin_buffer_gap}]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[um [$box yMin]] - $offset}]
        } else {
            set y [expr {[um [$box yMax]] + $offset}]
        }
        insert_buffer -load_pins [get_pins [$inst getName]/$name] -buffer_cell $macro_clock_buffer \
            -location [list [um $x] $y] -buffer_name macro_clock_buffer_[llength $macro_clock_pins] \
            -net_name macro_clock_net_[llength $macro_clock_pins]
        lappend macro_clock_pins $iterm
    }
}

# the tree is edited in the database below, so the estimates are made again only between the rounds
estimate_parasitics -placement
set macro_clock_drivers {}
foreach iterm $macro_clock_pins {
    set input [driver_input $iterm]
    set input_pin [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
    set buffer_delay [expr {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        arrival_max_rise] - [get_property $input_pin arrival_max_rise]}]
    lappend macro_clock_drivers [list $iterm $buffer_delay]
}
foreach driver $macro_clock_drivers {
    lassign $driver iterm buffer_delay
    advance_macro_clock [driver_input $iterm] clk_core [expr {$macro_clock_lead + $buffer_delay}]
}

# the read paths bind while the address and data inputs have time to spare: each macro's lead grows by its read
# path's shortfall against the reserve, as far as its inputs' slack allows
proc worst_pin_slack {pins} {
    set worst INF
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

estimate_parasitics -placement
set extra_leads {}
foreach driver $macro_clock_drivers {
    lassign $driver iterm buffer_delay
    set macro [[$iterm getInst] getName]
    set read [worst_pin_slack [get_pins $macro/$macro_read_pins]]
    set input_pins {}
    foreach pin $macro_input_pins {
        lappend input_pins {*}[get_pins $macro/$pin]
    }
    set inputs [worst_pin_slack $input_pins]
    if {$read eq "INF" || $inputs eq "INF"} {
        fail "macro clocks: $macro has no timed read or input path"
    }
    set extra [expr {min(max(0.0, $macro_read_reserve - $read), max(0.0, $inputs - $macro_input_reserve))}]
    set lead [expr {$macro_clock_lead + $extra}]
    lappend extra_leads [list $iterm [expr {$lead + $buffer_delay}] $extra]
    puts [format "macro clock: %s read slack %.3f ns, input slack %.3f ns, lead %.3f ns" $macro $read $inputs $lead]
}
foreach extra_lead $extra_leads {
    lassign $extra_lead iterm lead extra
    if {$extra > 0.0} {
        advance_macro_clock [driver_input $iterm] clk_core $lead
    }
}
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/[lindex $cts_macro_clock_pins 0]]
        puts [format "macro clock: %s arrives at %.3f ns, registers at %.3f ns on average" [$inst getName] \
            [get_property $pin arrival_max_rise] [mean_register_arrival clk_core arrival_max_rise]]
    }
}
detailed_placement

# the port delays follow the built tree: the SDC is read again, now against the mean clock arrival
set ::clock_tree_built 1
read_constraints implement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_setup_without_rebuffer_chains -placement
repair_timing -hold -hold_margin $hold_margin
buffer_macro_pins
detailed_placement
global_connect
estimate_parasitics -placement

check_cells_placed
check_macros
check_supplies
check_constraints
report_slack
report_cells
report_design_area
report_clock_skew
report_clock_arrivals
write_boxes [file join $out cts_boxes.txt]
save_stage
