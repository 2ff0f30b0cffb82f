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

proc set_wire_parasitics {} {
    source [file join $::platform_dir setRC.tcl]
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
