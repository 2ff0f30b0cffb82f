proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates; each net is traced once
proc clock_root {iterm} {
    set visited {}
    set root ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set name [$net getName]
        if {[info exists ::clock_root_of($name)]} {
            set root $::clock_root_of($name)
            break
        }
        lappend visited $name
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set iterm [$inst findITerm $pin]
                break
            }
        }
        if {$iterm eq ""} {
            break
        }
    }
    foreach name $visited {
        set ::clock_root_of($name) $root
    }
    return $root
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        fail "scan port $name is missing"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

proc net_of {iterm prefix} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $prefix[[$iterm getInst] getName]]
        $iterm connect $net
    }
    return $net
}

proc is_synchronizer {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::synchronizer_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# chains are stitched in a serpentine over horizontal bands, one clock each, and cut into equal parts; a chain never
# ends on a synchronizer flop, because its output would then leave the block without passing the next stage
proc stitch_scan_chains {band} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set clock [clock_root [$inst findITerm CLK]]
        if {![dict exists $::scan_chains $clock]} {
            fail "scan flop [$inst getName] is clocked from '$clock', which has no chain"
        }
        lassign [$inst getLocation] x y
        set row [expr {int([um $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        dict lappend flops $clock [list $row $along $inst]
    }

    set enable [port_net $::scan_enable]
    set buffer [[ord::get_db] findMaster $::scan_out_buffer]
    set lines {}
    dict for {clock chains} $::scan_chains {
        if {![dict exists $flops $clock]} {
            fail "no scan flop is clocked by $clock"
        }
        set order [lmap entry [lsort -command {apply {{a b} {
            if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
            return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
        }}} [dict get $flops $clock]] {lindex $entry 2}]
        set count [llength $chains]
        set total [llength $order]
        for {set part 0} {$part < $count} {incr part} {
            set chain [lindex $chains $part]
            set first [expr {$part * $total / $count}]
            set last [expr {($part + 1) * $total / $count - 1}]
            set members [lrange $order $first $last]
            set end [llength $members]
            while {$end > 0 && [is_synchronizer [lindex $members $end-1]]} {
                incr end -1
            }
            if {$end == 0} {
                fail "chain $chain holds only synchronizer flops"
            }
            set members [concat [lrange $members 0 $end-2] [lrange $members $end end] [list [lindex $members $end-1]]]

            set previous [port_net $::scan_in\[$chain\]]
            foreach inst $members {
                [$inst findITerm SCE] connect $enable
                [$inst findITerm SCD] connect $previous
                set previous [net_of [$inst findITerm Q] scan_q_]
            }

            # the chain leaves through a buffer, so no functional net reaches the port
            set out_net [port_net $::scan_out\[$chain\]]
            foreach iterm [$out_net getITerms] {
                set driver [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $driver
                }
            }
            set tail [lindex $members end]
            set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
            [$out_buffer findITerm A] connect $previous
            [$out_buffer findITerm X] connect $out_net
            $out_buffer setLocation {*}[$tail getLocation]
            $out_buffer setPlacementStatus PLACED
            lappend lines [format "chain %d on %s: %d flops, from %s to %s" $chain $clock [llength $members] \
                [[lindex $members 0] getName] [$tail getName]]
        }
    }
    set handle [open [file join $::out scan_chains.rpt] w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}
