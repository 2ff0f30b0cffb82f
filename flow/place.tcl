source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
set stage place
set scope [expr {[info exists ::env(PLACE_SCOPE)] ? $::env(PLACE_SCOPE) : "full"}]

read_physical_views
read_timing_views
read_db [file join $out floorplan.odb]
read_constraints implement
set_wire_parasitics
set_routing_layers -signal $signal_layers

# global placement by wirelength and density, ahead of the scan chains, which are stitched by location
if {[file exists [file join $block_dir place.tcl]]} {
    source [file join $block_dir place.tcl]
}
# a block's setup may add options, such as -timing_driven
if {![info exists global_placement_options]} {
    set global_placement_options {}
}
global_placement -density $place_density -pad_left 1 -pad_right 1 {*}$global_placement_options
if {[info exists global_placement_blockages]} {
    foreach blockage $global_placement_blockages {
        odb::dbBlockage_destroy $blockage
    }
}

stitch_scan_chains $scan_band

# port buffers at the pins, before any timing repair
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports [get_full_name [lindex [$clock sources] 0]]
}
set count 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} {
        continue
    }
    # buffer_ports leaves out the inputs that the implement mode holds by case analysis
    set box [$port getBBox]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list [um [$box xCenter]] [um [$box yCenter]]] \
        -buffer_name port_buffer_$count -net_name port_net_$count
    incr count
}
puts "port buffers: $count inputs under case analysis buffered"
global_connect

# the quick variant for continuous integration stops here, legalized and with the same checks
if {$scope eq "global"} {
    set stage global_place
    detailed_placement
    check_cells_placed
    check_macros
    check_supplies
    check_constraints
    write_boxes [file join $out global_place_boxes.txt]
    save_stage
    exit
}

buffer_macro_pins

# electrical repair and legal rows
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement

# setup at the slow corner, then hold at the fast one
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes

# repair can string chains of rebuffer cells on a side path and then fail on it: they go, and setup is repaired
# once more from the shorter wiring
set rebuffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
        lappend rebuffers [$inst getName]
    }
}
if {[llength $rebuffers]} {
    remove_buffers {*}$rebuffers
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes
}
repair_timing -hold -hold_margin $hold_margin
buffer_macro_pins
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
write_boxes [file join $out place_boxes.txt]
save_stage
