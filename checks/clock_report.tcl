source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $::block_dir targets.tcl]

set failures {}
proc complain {message} {
    lappend ::failures $message
    puts "clocks: $message"
}

proc fail {message} {
    puts "clocks: $message"
    puts "CLOCKS FAIL"
    exit 1
}

set database $::env(CHECK_DATABASE)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : [file join $out clock_report.rpt]}]
foreach path [concat $database $spef] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}

# limits from the block's targets; CHECK_CLOCK_SKEW_MAX and the like override them
set limits {}
foreach {name variable} {skew clock_skew_max latency clock_latency_max utilization utilization_max} {
    set override CHECK_[string toupper $variable]
    if {![info exists ::$variable]} {
        complain "$variable is not set in the block's targets"
    } else {
        dict set limits $name [set ::$variable]
    }
    if {[info exists ::env($override)]} {
        dict set limits $name $::env($override)
    }
}

# slow corner only
set corners slow
read_timing_views
read_db $database
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# arrivals at register and macro clock pins; each is midway between the early and the late arrival, which takes the
# derate out and leaves the insertion delay
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [$clock waveform] rise fall
    set arrivals {registers {} macros {}}
    set port_sinks 0
    set port [[ord::get_db_block] findBTerm [get_full_name [lindex [$clock sources] 0]]]
    set port_net [expr {$port eq "NULL" ? "" : [$port getNet]}]
    foreach {edge offset} [list rise $rise fall $fall] {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros ? "macros" : "registers"}]
            dict lappend arrivals $kind [expr {($early + $late) / 2.0 - $offset}]
            if {[[sta::sta_to_db_pin $pin] getNet] eq $port_net} {
                incr port_sinks
            }
        }
    }

    set all [concat [dict get $arrivals registers] [dict get $arrivals macros]]
    if {![llength $all]} {
        complain "$name reaches no register"
        continue
    }
    # a sink on the port's own net means the clock has no tree
    if {$port_sinks} {
        complain "$name has no tree: $port_sinks of its [llength $all] sinks hang on the port's net"
    }
    set row [format "%-10s" $name]
    foreach kind {registers macros} {
        set values [dict get $arrivals $kind]
        if {[llength $values]} {
            set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
            append row [format " %9d %8.3f %8.3f %8.3f" [llength $values] [tcl::mathfunc::min {*}$values] \
                [tcl::mathfunc::max {*}$values] $mean]
        } else {
            append row [format " %9d %8s %8s %8s" 0 - - -]
        }
    }
    # the macros lead their registers on purpose, so the skew is taken over the registers alone
    set latest [tcl::mathfunc::max {*}$all]
    set registers [dict get $arrivals registers]
    set skew [expr {[llength $registers] ? [tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers] : 0.0}]
    append row [format " %8.3f" $skew]
    lappend rows $row

    if {[dict exists $limits skew] && $skew > [dict get $limits skew]} {
        complain [format "%s skew %.3f ns is over the limit of %s ns" $name $skew [dict get $limits skew]]
    }
    if {[dict exists $limits latency] && $latest > [dict get $limits latency]} {
        complain [format "%s latency %.3f ns is over the limit of %s ns" $name $latest [dict get $limits latency]]
    }
}

# utilization: standard cells without fill, and macros, over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[dict exists $limits utilization] && $utilization > [dict get $limits utilization]} {
    complain [format "utilization %.3f is over the limit of %s" $utilization [dict get $limits utilization]]
}

# report
set lines [list "Clock tree and utilization of $database" \
    "Slow corner, func mode, propagated clocks, parasitics $parasitics." \
    "Arrivals in ns, midway between early and late." "" \
    [format "%-10s %9s %8s %8s %8s %9s %8s %8s %8s %8s" clock registers min max mean macros min max mean skew] \
    {*}$rows ""]
lappend lines [format "utilization %.3f: standard cells %.0f um2, macros %.0f um2, core %.0f um2" \
    $utilization $cell_area $macro_area $core_area]
set limit_words {}
foreach {name unit} {skew " ns" latency " ns" utilization ""} {
    lappend limit_words "$name [expr {[dict exists $limits $name] ? "[dict get $limits $name]$unit" : "missing"}]"
}
lappend lines "limits: [join $limit_words {, }]" ""
foreach message $failures {
    lappend lines "fail: $message"
}
lappend lines [expr {[llength $failures] ? "CLOCKS FAIL" : "CLOCKS PASS"}]

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
