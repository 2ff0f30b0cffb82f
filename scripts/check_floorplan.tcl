# targets of the floorplan and scan plan
set target_utilization 0.52
set utilization_tolerance 0.015
set target_aspect 2.0
set target_die {2930.88 1477.98}
set edge_gap 40.0
set edge_gap_tolerance 5.0
set least_halo 5.0
set edges {
    wr_* west
    ls_* east px_* east
    s_axi_* south clk_* south rst_* south scan_* south
}
set bank_places {
    0 {west 0 R0} 1 {west 1 MX} 4 {west 2 R0} 5 {west 3 MX}
    2 {east 0 R0} 3 {east 1 MX} 6 {east 2 R0} 7 {east 3 MX}
}
set chains_per_clock {clk_core 6 clk_axi 1 clk_wr 1}
set allowed_pin_layers {Metal2 Metal3 Metal4}
set allowed_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set script_dir [file dirname [info script]]
set flow_dir [file join $script_dir .. flow]
source [file join $flow_dir kit.tcl]
set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "rescaler"}]
source [file join $flow_dir $block_name setup.tcl]
source [file join $flow_dir scan.tcl]

set failures 0
proc complain {message} {
    incr ::failures
    puts "FLOORPLAN FAIL: $message"
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the flow's settings
if {abs($core_width + 2 * $core_margin - [lindex $target_die 0]) > 1.0 || abs($core_height + 2 * $core_margin - [lindex $target_die 1]) > 4.0} {
    complain "setup core of $core_width x $core_height um does not give the frozen die of [join $target_die { x }] um"
}
if {$macro_halo < $least_halo} {
    complain "setup macro halo of $macro_halo um is under $least_halo um"
}
lassign [split $signal_layers -] low high
if {$low ni $allowed_signal_layers || $high ni $allowed_signal_layers || $top_signal_layer ne "Metal5"} {
    complain "signal layers $signal_layers (top $top_signal_layer) leave Metal1 to Metal5"
}
foreach layer $pin_layers {
    if {$layer ni $allowed_pin_layers} {
        complain "pin layer $layer is not one of $allowed_pin_layers"
    }
}
foreach {clock count} $chains_per_clock {
    if {![dict exists $scan_chains $clock] || [llength [dict get $scan_chains $clock]] != $count} {
        complain "setup gives $clock other than $count scan chains"
    }
}

# the database
set database $::env(CHECK_DATABASE)
if {[file extension $database] eq ".def"} {
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef [macro_lef $macro]
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set die_size [list [um [$die dx]] [um [$die dy]]]
foreach size $die_size target $target_die {
    if {abs($size - $target) > 0.005} {
        complain [format "die is %.2f x %.2f um, not the frozen %s um" {*}$die_size [join $target_die " x "]]
        break
    }
}
if {abs($core_width / $core_height - $target_aspect) > 0.02} {
    complain [format "core is %.1f x %.1f um, not %g:1" $core_width $core_height $target_aspect]
}

# stage: a database with unplaced cells is a floorplan
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set cells {}
set macro_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_insts $inst
        continue
    }
    # a scan flop counts as the plain flop that sized the core: this figure judges the outline's sizing, and
    # scripts/start_utilization.tcl gives the starting utilization of the netlist that is placed
    set plain [[ord::get_db] findMaster [regsub {^sg13g2_sdf} [$master getName] sg13g2_df]]
    if {[is_scan_flop $inst] && $plain ne "NULL"} {
        set area [expr {[um [$plain getWidth]] * [um [$plain getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set placed [expr {$unplaced == 0}]
set utilization_now [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "check: %s, %d cells, %d macros, utilization %.1f%% with scan flops counted as plain flops" \
    [expr {$placed ? "placed" : "floorplan"}] \
    [llength $cells] [llength $macro_insts] [expr {100 * $utilization_now}]]
if {!$placed && abs($utilization_now - $target_utilization) > $utilization_tolerance} {
    complain [format "floorplan utilization with plain flops %.1f%% is not within %.1f points of %.0f%%" [expr {100 * $utilization_now}] \
        [expr {100 * $utilization_tolerance}] [expr {100 * $target_utilization}]]
}

# macros: columns, slots, orientation, status, keep-outs
set found_banks {}
set column_tops {}
foreach inst $macro_insts {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {bank\[(\d+)\]} $name -> bank] || ![dict exists $bank_places $bank]} {
        complain "macro $name has no planned bank"
        continue
    }
    lappend found_banks $bank
    lassign [dict get $bank_places $bank] column slot orient
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        complain "bank $bank is [$inst getOrient], planned $orient"
    }
    set pin_y 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_y [expr {$pin_y + [[$iterm getBBox] yMin]}]
            incr pin_count
        }
    }
    set faces [expr {$pin_y / max($pin_count, 1) < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
    if {$faces ne [expr {$slot % 2 ? "north" : "south"}]} {
        complain "bank $bank has its pins on the $faces edge, away from its channel"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        complain "bank $bank is [$inst getPlacementStatus], not FIRM"
    }
    set gap [expr {$column eq "west" ? [um [$box xMin]] - [um [$core xMin]] : [um [$core xMax]] - [um [$box xMax]]}]
    if {abs($gap - $edge_gap) > $edge_gap_tolerance} {
        complain [format "bank %d stands %.1f um from the %s core edge, planned %.0f" $bank $gap $column $edge_gap]
    }
    dict lappend column_tops $column [list $slot [um [$box yMax]] $bank]
}
if {[lsort -integer $found_banks] ne [lsort -integer [dict keys $bank_places]]} {
    complain "banks found: [lsort -integer $found_banks], planned 0 to 7"
}
dict for {column entries} $column_tops {
    set by_height [lmap entry [lsort -real -decreasing -index 1 $entries] {lindex $entry 0}]
    if {$by_height ne [lsort -integer $by_height]} {
        complain "the $column column stacks slots $by_height from the top, planned in order"
    }
    set top_entry [lindex [lsort -real -decreasing -index 1 $entries] 0]
    if {abs([lindex $top_entry 1] - [um [$core yMax]]) > 0.01} {
        complain "the $column column is not flush with the north core edge"
    }
}

proc inside {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
set halo [expr {round($least_halo * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach inst $macro_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        if {[$cell isPlaced] && [inside [$cell getBBox] $x0 $y0 $x1 $y1]} {
            lappend intruders [$cell getName]
        }
    }
}
if {[llength $intruders]} {
    complain "[llength $intruders] cells lie within $least_halo um of a macro: [lrange $intruders 0 4]"
}

# pins: sides by interface, none north, on the pin layers
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set wanted ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed_pin_layers} {
                complain "pin $name is on $layer"
            }
            set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
                [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
            if {$side ne $wanted} {
                complain "pin $name is on the $side edge, planned [expr {$wanted eq "" ? "none" : $wanted}]"
            }
        }
    }
    if {![llength [$port getBPins]]} {
        complain "port $name has no pin"
    }
}

# supply: nothing drawn on TopMetal2
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                complain "supply net [$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}

# scan: every flop a scan flop, and once placed, the chains stitched one clock each
set flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [string match *df* [$master getName]]} {
        incr flops
        if {![is_scan_flop $inst]} {
            complain "flop [$inst getName] is no scan flop"
        }
    }
}
if {$flops == 0} {
    complain "the database holds no flop"
}
# the next scan data pin or scan output behind a net, through the buffers that repair puts on the chain
proc chain_step {net} {
    set queue [list $net]
    set visited [dict create $net 1]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach port [$net getBTerms] {
            if {[string match "$::scan_out\\\[*" [$port getName]]} {
                return [list port $port]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst]
            }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set output [output_of $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $visited [$output getNet]]} {
                    dict set visited [$output getNet] 1
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return {}
}

if {$placed && $flops} {
    set clocks_seen {}
    foreach port [$block getBTerms] {
        if {![regexp "^$scan_in\\\[(\\d+)\\\]$" [$port getName] -> chain]} {
            continue
        }
        set net [$port getNet]
        set length 0
        set clocks {}
        set last ""
        set end_port ""
        while {$net ne "NULL" && $length <= 100000} {
            lassign [chain_step $net] kind object
            if {$kind eq "flop"} {
                incr length
                dict set clocks [clock_root [$object findITerm CLK]] 1
                set last $object
                set net [[$object findITerm Q] getNet]
            } else {
                if {$kind eq "port"} {
                    set end_port [$object getName]
                }
                break
            }
        }
        if {$length == 0} {
            complain "chain $chain is not stitched"
            continue
        }
        if {$end_port ne "$scan_out\[$chain\]"} {
            complain "chain $chain ends after $length flops at '$end_port', not at $scan_out\[$chain\]"
        }
        if {[dict size $clocks] != 1} {
            complain "chain $chain mixes clocks [dict keys $clocks]"
        }
        if {[is_synchronizer $last]} {
            complain "chain $chain ends on the synchronizer flop [$last getName]"
        }
        dict incr clocks_seen [lindex [dict keys $clocks] 0]
        puts "check: chain $chain on [dict keys $clocks], $length flops"
    }
    foreach {clock count} $chains_per_clock {
        if {![dict exists $clocks_seen $clock] || [dict get $clocks_seen $clock] != $count} {
            complain "[expr {[dict exists $clocks_seen $clock] ? [dict get $clocks_seen $clock] : 0}] chains on $clock, planned $count"
        }
    }
}

if {$failures} {
    puts "FLOORPLAN FAIL: $failures problems in $database"
    exit 1
}
puts "FLOORPLAN PASS: $database"
