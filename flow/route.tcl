source [file join [file dirname [info script]] common.tcl]
set stage route

read_physical_views
read_timing_views
read_db [file join $out global_route.odb]
set ::clock_tree_built 1
read_constraints implement
set_propagated_clock [all_clocks]
set_wire_parasitics
source [file join $block_dir route.tcl]
if {![grt::have_routes]} {
    fail "the global route database holds no routes"
}

# detailed route, then antenna repair with the router rerun wherever diodes went in
set route_arguments [list -output_drc [file join $out route_drc.rpt] -output_maze [file join $out route_maze.log] \
    -droute_end_iter $route_iterations \
    -or_seed 1 -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route {*}$route_arguments
}
check_antennas -report_file [file join $out route_antennas.rpt]

# fill cells only: the kit's decap cells break Metal1 spacing next to routed wires
filler_placement $fill_cells
check_placement -verbose
global_connect

check_cells_placed
check_macros
check_supplies
report_design_area
write_boxes [file join $out route_boxes.txt]
save_stage
