# setup repair at the slow corner, as the placement stage does it: repair can string chains of rebuffer cells on a
# side path and then fail on it, so the rebuffer cells go after the first pass and setup is repaired once more from
# the shorter wiring. After the tree, such a chain of 15 of the smallest buffers had left one step-generator path at
# -1.43 ns (run 21). The estimate is given by the caller: -placement or -global_routing.
proc repair_setup_without_rebuffer_chains {estimate} {
    repair_timing -setup -setup_margin $::setup_margin -repair_tns $::setup_repair_tns -max_passes $::setup_repair_passes
    set rebuffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match rebuffer* [$inst getName]]} {
            lappend rebuffers [$inst getName]
        }
    }
    puts "setup repair: [llength $rebuffers] rebuffer cells removed before the second pass"
    # remove_buffers with no name strips every buffer, the clock tree's too
    if {[llength $rebuffers]} {
        remove_buffers {*}$rebuffers
        estimate_parasitics $estimate
        repair_timing -setup -setup_margin $::setup_margin -repair_tns $::setup_repair_tns \
            -max_passes $::setup_repair_passes
    }
}
