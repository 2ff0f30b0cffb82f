source [file join [file dirname [info script]] kit.tcl]

set ::block $::env(BLOCK)
set ::out $::env(BUILD_DIR)
set ::block_dir [file join [file dirname [info script]] $::block]
source [file join $::block_dir setup.tcl]
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc read_physical_views {} {
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    foreach macro $::macros {
        read_lef [macro_lef $macro]
    }
}

# one session times setup at the slow corner and hold at the fast one
proc read_timing_views {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        read_liberty -corner $corner [kit_lib $corner]
        foreach macro $::macros {
            read_liberty -corner $corner [macro_lib $macro $corner]
        }
    }
}

# wire parasitics of the estimates, corner by corner. The platform's figures are nominal, while sign-off extracts
# the slow corner with the maximum and the fast corner with the minimum capacitance (its parasitics report: 1.12
# and 0.88 times the kit's nominal rules), so each corner's capacitance is scaled alike. Clock nets route on
# Metal3 to Metal5 and are estimated with the figures of the clock wire layer. With the platform's clock figure, the
# estimate at the slow corner put the render and descriptor branches 0.38 and 0.27 ns later than sign-off's extracted
# arrivals on run 19's layout, and the tree builder had balanced the branches on that estimate; with Metal4's figures
# every branch's mean came within 0.08 ns of sign-off's.
proc set_wire_parasitics {} {
    set file [file join $::platform_dir setRC.tcl]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set layers {}
    set vias {}
    set signal {}
    foreach line [split $text \n] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line - layer r c]} {
            dict set layers $layer [list $r $c]
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line - via r]} {
            dict set vias $via $r
        } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line - r c]} {
            set signal [list $r $c]
        } elseif {[regexp {^\s*set_wire_rc\s+-clock\s} $line]} {
            # replaced by the clock wire layer's figures below
        } elseif {[regexp {^\s*set_} $line]} {
            fail "wire parasitics: unparsed line in $file: $line"
        }
    }
    if {![dict exists $layers $::clock_wire_layer] || ![llength $signal] || ![dict size $vias]} {
        fail "wire parasitics: $file lacks the figures of $::clock_wire_layer, the signal wires or the vias"
    }
    foreach corner $::corners {
        if {![dict exists $::wire_capacitance_scale $corner]} {
            fail "wire parasitics: no capacitance scale for corner $corner"
        }
        set scale [dict get $::wire_capacitance_scale $corner]
        dict for {layer rc} $layers {
            lassign $rc r c
            set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        }
        dict for {via r} $vias {
            set_layer_rc -corner $corner -via $via -resistance $r
        }
        lassign $signal r c
        set_wire_rc -corner $corner -signal -resistance $r -capacitance [expr {$c * $scale}]
        lassign [dict get $layers $::clock_wire_layer] r c
        set_wire_rc -corner $corner -clock -resistance $r -capacitance [expr {$c * $scale}]
        puts [format "wire parasitics: %s corner, capacitance times %.2f, clock wires as %s" $corner $scale \
            $::clock_wire_layer]
    }
}

# every pattern of a get_* must match something: OpenSTA only warns, and drops the pattern
proc strict_get {command arguments} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $arguments [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    set found [strict_$command {*}$arguments]
    if {"-quiet" in $options || "-of_objects" in $options} {
        return $found
    }
    foreach pattern $patterns {
        if {![llength [strict_$command {*}$options -quiet $pattern]]} {
            error "$command $pattern matches nothing"
        }
    }
    return $found
}

proc read_constraints {mode} {
    set ::sdc_mode $mode
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename $command strict_$command
        proc $command {args} "strict_get $command \$args"
    }
    set failed [catch {uplevel #0 [list source $::sdc_file]} message]
    foreach command $commands {
        rename $command {}
        rename strict_$command $command
    }
    if {$failed} {
        fail "constraints: $message"
    }
}

# unconstrained endpoints and unclocked paths fail, except the asynchronous inputs that set_max_delay bounds and
# scan pins that are not stitched yet
proc check_constraints {} {
    set report [file join $::out [string cat $::stage _setup.rpt]]
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $report
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set found {}
    set section ""
    foreach line $lines {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[string match "*missing set_input_delay*" $section] && $name in $::asynchronous_inputs} {
            continue
        }
        if {[string match "*unconstrained endpoints*" $section] && [unstitched_scan_pin $name]} {
            continue
        }
        dict lappend found $section $name
    }
    if {[dict size $found]} {
        dict for {section names} $found {
            puts "$section [lrange $names 0 19]"
        }
        fail "check_setup reports unconstrained or unclocked paths (see $report)"
    }
}

proc unstitched_scan_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 0
    }
    set pin [sta::sta_to_db_pin $pin]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
        return 0
    }
    return [expr {[[$pin getMTerm] getName] in {SCD SCE}}]
}

# every supply pin of every instance is on VDD or VSS, and both nets pass the grid check
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $::power_net : $::ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        fail "[llength $loose] supply pins are not on their supply net: [lrange $loose 0 9]"
    }
    foreach net [list $::power_net $::ground_net] {
        if {[catch {check_power_grid -net $net -error_file [file join $::out $::stage.$net.grid.rpt]} message]} {
            fail "power grid of $net: $message"
        }
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set bad {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend bad "$name is [$inst getPlacementStatus], not FIRM"
        }
        if {[$inst getOrient] ni $::macro_orients} {
            lappend bad "$name is turned [$inst getOrient]"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend bad "$name lies off the manufacturing grid"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend bad "$name reaches outside the core"
        }
        foreach {other x2 y2 x3 y3} $boxes {
            if {$x0 < $x3 && $x2 < $x1 && $y0 < $y3 && $y2 < $y1} {
                lappend bad "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $bad]} {
        fail "illegal macro placement: [join $bad {; }]"
    }
}

proc check_cells_placed {} {
    set report [file join $::out [string cat $::stage _placement.rpt]]
    if {[catch {check_placement -verbose -report_file_name $report} message]} {
        fail "check_placement: $message"
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# setup at the slow corner and hold at the fast one, for each path group (capturing clock, bounded crossings,
# asynchronous pins and clock gates)
proc report_slack {} {
    set report [file join $::out [string cat $::stage _timing.rpt]]
    set lines {}
    foreach {side corner} [list max [lindex $::corners 0] min [lindex $::corners end]] {
        foreach group [sta::path_group_names] {
            if {$group eq "unconstrained"} {
                continue
            }
            set paths [find_timing_paths -path_delay $side -scenes $corner -path_group [list $group] \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [get_property $path slack]}]
            }
            set first [find_timing_paths -path_delay $side -scenes $corner -path_group [list $group]]
            if {![llength $first]} {
                continue
            }
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            lappend lines [format "%-6s %-6s %-14s worst %8.3f  total %10.3f  failing %d" $kind $corner $group \
                [get_property [lindex $first 0] slack] $total [llength $paths]]
        }
    }
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}

proc report_cells {} {
    set cells 0
    set buffers 0
    set flops 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        incr cells
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
            incr buffers
        }
        if {[string match sg13g2_*df* $name]} {
            incr flops
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set line [format "cells %d (buffers %d, flops %d), cell area %.0f um2" $cells $buffers $flops $area]
    set handle [open [file join $::out [string cat $::stage _cells.rpt]] w]
    puts $handle $line
    close $handle
    puts $line
}

proc save_stage {} {
    write_db [file join $::out $::stage.odb]
}

# outlines for the layout picture
proc write_boxes {path} {
    set block [ord::get_db_block]
    set handle [open $path w]
    foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
        puts $handle "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match *df* [$master getName]]} {
            set kind flop
        } else {
            set kind cell
        }
        puts $handle "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $handle "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
            }
        }
    }
    close $handle
}

# each SRAM signal pin gets a buffer of its own beside the pin: the pins face a channel, and wires that reach them
# from elsewhere detour round the macros, which the estimates of repair do not see (run 19: 1.7 to 3 times the
# estimated capacitance on the data pins' nets, and slew and load over the SRAM limits). A pin counts as buffered
# while its net joins it to one cell within the set reach, so the stages call this again after their repairs, which
# may remove or split such a buffer. Nets that a tie cell holds and the pins listed as unbuffered are left alone.
proc buffer_macro_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::macro_pin_buffer_reach * $dbu)}]
    set offset [expr {$::macro_halo + $::macro_pin_buffer_gap}]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin_name [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin_name in $::macro_unbuffered_pins} {
                continue
            }
            if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
                continue
            }
            set others {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend others $other
                }
            }
            set tied 0
            foreach other $others {
                if {[$other isOutputSignal] && [string match $::macro_pin_tie_pattern [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                fail "macro pin buffers: [$inst getName]/$pin_name has no shape"
            }
            if {[llength $others] == 1 && [llength [$net getBTerms]] == 0} {
                lassign [[[lindex $others 0] getInst] getLocation] ox oy
                if {abs($ox - $x) + abs($oy - $y) <= $reach} {
                    continue
                }
            }
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[um [$box yMin]] - $offset}]
            } else {
                set y [expr {[um [$box yMax]] + $offset}]
            }
            lappend pins [list [$inst getName]/$pin_name [$net getName] [$iterm isOutputSignal] [um $x] $y]
        }
    }
    if {![info exists ::macro_pin_buffer_serial]} {
        set ::macro_pin_buffer_serial 0
    }
    set count 0
    foreach pin $pins {
        lassign $pin name net output x y
        set serial [incr ::macro_pin_buffer_serial]
        set buffer macro_pin_buffer_${::stage}_$serial
        if {$output} {
            insert_buffer -net $net -buffer_cell $::macro_pin_output_buffer -location [list $x $y] \
                -buffer_name $buffer -net_name macro_pin_net_${::stage}_$serial
        } else {
            insert_buffer -load_pins [get_pins $name] -buffer_cell $::macro_pin_input_buffer -location [list $x $y] \
                -buffer_name $buffer -net_name macro_pin_net_${::stage}_$serial
        }
        incr count
    }
    puts "macro pin buffers: $count added in stage $::stage"
}

# register clock arrivals at the slow corner, clock by clock
proc report_clock_arrivals {} {
    set lines {}
    foreach clock [all_clocks] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "INF" && $arrival ne "-INF"} {
                lappend arrivals $arrival
            }
        }
        if {![llength $arrivals]} {
            continue
        }
        set arrivals [lsort -real $arrivals]
        set total 0.0
        foreach arrival $arrivals {
            set total [expr {$total + $arrival}]
        }
        lappend lines [format "clock %-8s registers %5d  min %.3f  max %.3f  mean %.3f  spread %.3f" [get_name $clock] \
            [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / [llength $arrivals]}] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    set handle [open [file join $::out [string cat $::stage _clocks.rpt]] w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}
