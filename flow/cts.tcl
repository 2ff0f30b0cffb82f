source [file join [file dirname [info script]] common.tcl]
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
    -macro_clustering_size $cts_cluster_size
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# the port delays follow the built tree: the SDC is read again, now against the mean clock arrival
set ::clock_tree_built 1
read_constraints implement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin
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
write_boxes [file join $out cts_boxes.txt]
save_stage
