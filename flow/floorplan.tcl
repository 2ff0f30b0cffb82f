source [file join [file dirname [info script]] common.tcl]
set stage floorplan

read_physical_views
read_timing_views
read_verilog [file join $out synth.v]
link_design $top
read_constraints implement

# buffers from ABC go, so that repair sizes the nets on placed wires
remove_buffers

source [file join $block_dir floorplan.tcl]

# scan flops in place of plain ones, ahead of the grid since scan_replace fails on a database that has one
scan_replace

source [file join $block_dir pdn.tcl]

check_macros
check_supplies
check_constraints
report_design_area
save_stage
