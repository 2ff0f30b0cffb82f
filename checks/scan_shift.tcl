set script_dir [file dirname [info script]]
set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "rescaler"}]
source [file join $script_dir .. flow $block_name setup.tcl]

set database $::env(CHECK_DATABASE)
set work $::env(SCAN_WORK)
if {![file exists $database]} {
    puts "scan_shift: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
write_verilog [file join $work netlist.v]

# cells that a scan link may pass through after repair
set repeaters {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern $::repeaters {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# scan inputs and output ports that a net reaches directly or through repeaters
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next]
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend found [list port [$port getName]]
        }
    }
    return $found
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        return NULL
    }
    return [$port getNet]
}

# each chain from its scan input to its scan output, one flop at a time
set chains_file [open [file join $work chains.txt] w]
set members_file [open [file join $work members.txt] w]
set stitched 0
foreach chain [concat {*}[dict values $scan_chains]] {
    set in_port "$scan_in\[$chain\]"
    set out_port "$scan_out\[$chain\]"
    set net [port_net $in_port]
    set members {}
    set visited [dict create]
    set problem ""
    if {$net eq "NULL"} {
        set problem "$in_port is missing or unconnected"
    }
    while {$problem eq ""} {
        set loads [scan_loads $net]
        set flops [lmap load $loads {if {[lindex $load 0] ne "flop"} continue; lindex $load 1}]
        set ports [lmap load $loads {if {[lindex $load 0] ne "port"} continue; lindex $load 1}]
        set after [expr {[llength $members] ? [[lindex $members end] getName] : $in_port}]
        if {[llength $flops] > 1} {
            set problem "forks into [llength $flops] scan inputs after $after"
        } elseif {[llength $flops] == 1} {
            set inst [lindex $flops 0]
            if {[dict exists $visited [$inst getName]]} {
                set problem "loops back to [$inst getName]"
                break
            }
            dict set visited [$inst getName] 1
            lappend members $inst
            set net [output_net $inst]
            if {$net eq "NULL"} {
                set problem "ends at [$inst getName], whose output is unconnected"
            }
        } elseif {$out_port in $ports} {
            break
        } else {
            set problem "ends after $after without reaching $out_port"
        }
    }

    set index 0
    foreach inst $members {
        puts $members_file "$chain [incr index] [$inst getName]"
    }
    incr stitched [llength $members]
    if {$problem eq ""} {
        puts $chains_file "$chain [llength $members]"
    } else {
        puts $chains_file "$chain -1"
        puts "chain $chain: the database's chain $problem"
    }
}
close $members_file

set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [is_scan_flop $inst]
}
set unchained [expr {$scan_flops - $stitched}]
puts $chains_file "unchained $unchained"
close $chains_file
puts "database: $scan_flops scan flops, $stitched on the traced chains"
