source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
set stage global_route

read_physical_views
read_timing_views
read_db [file join $out cts.odb]
set ::clock_tree_built 1
read_constraints implement
set_propagated_clock [all_clocks]
set_wire_parasitics
source [file join $block_dir route.tcl]

# global route; the overflow left is counted from the congestion report and held to the block's limit
proc count_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set handle [open $report]
        foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
            incr overflow $count
        }
        close $handle
    }
    puts "global route: $overflow overflows, limit $::global_route_overflow_limit"
    if {$overflow > $::global_route_overflow_limit} {
        fail "global route: $overflow overflows (congestion in $report)"
    }
}
proc route_globally {report} {
    # the router writes the report only where overflow remains: an older one must not be read
    file delete -force $report
    global_route -congestion_iterations 100 -congestion_report_file $report -verbose -allow_congestion \
        -critical_nets_percentage $::global_route_critical_nets
    count_overflow $report
}
pin_access
route_globally [file join $out global_route_congestion.rpt]
estimate_parasitics -global_routing
report_slack

# repair on the routed estimate: slew and load first, then setup at the slow corner and hold at the fast one, with
# the global router following the edits incrementally. Setup is repaired in one pass here, and the rebuffer cells
# that it strings stay (the placement and tree stages remove them, see repair.tcl): removing them in this session
# crashed in the router's net callback (grt::GlobalRouter::removeNet, run 35), with the incremental router on
# and again after it had ended. The ECO stage repairs on the extracted wires later.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin
buffer_macro_pins
detailed_placement
# The incremental router writes no congestion report, and after the repair it ended run 35 with congestion on the
# guides of 846 nets across the core (GRT-0115), which the route stage then refused. So it ends with congestion
# allowed, and the whole design is routed again, held to the overflow limit from its report.
global_route -end_incremental -allow_congestion
route_globally [file join $out global_route_repair_congestion.rpt]
estimate_parasitics -global_routing

# antenna diodes on the global routes
repair_antennas -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# clock nets whose routes run far beyond their pins' box: a detour of 2 mm on one render branch net had put
# half the render registers 0.6 ns late
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
set detours {}
foreach net $clock_nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs [um $x]
        lappend ys [um $y]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
        fail "clock detours: no global route for [$net getName]"
    }
    set length 0.0
    foreach guide $guides {
        set rect [$guide getBox]
        set length [expr {$length + [um [expr {max([$rect dx], [$rect dy]) - min([$rect dx], [$rect dy])}]]}]
    }
    set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length > 2.0 * $box + $clock_detour_allowance} {
        lappend detours [list [$net getName] $length $box]
    }
}
puts "clock detours: [llength $detours] of [llength $clock_nets] clock nets run over twice their box and $clock_detour_allowance um"
foreach detour [lrange [lsort -real -decreasing -index 1 $detours] 0 19] {
    puts [format "clock detour: %s routed %.0f um, box %.0f um" {*}$detour]
}

check_cells_placed
check_macros
check_supplies
check_constraints
report_slack
report_clock_arrivals
report_cells
# the route stage reads these routes: congested guides leave it none (run 35)
if {![grt::have_routes]} {
    fail "global route: the routes are congested or missing"
}
write_guides [file join $out global_route.guide]
save_stage
