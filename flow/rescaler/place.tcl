# keep-outs around the macro columns, found from the placed macros
# - the strips between the outer macros and the core edge and the gaps between back-to-back pairs are closed,
#   because a cell there reaches the rest only across the macros, where Metal2 to Metal4 are blocked
# - a channel between facing macros takes its banks' address, data and read registers at a capped density, so the
#   placer does not fill it with spine logic whose wires then crowd the channel's mouths. The legalizer treats such
#   a blockage as closed, so it is removed again once global placement is done.
set channel_density 40
set global_placement_blockages {}

set block [ord::get_db_block]
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]]
    }
}
dict for {x stack} $columns {
    set stack [lsort -real -index 0 $stack]
    lassign [lindex $stack 0] bottom - left right
    set top [lindex $stack end 1]
    if {$left - [um [$core xMin]] < $macro_edge_gap + 1.0} {
        create_blockage -region [list [um [$core xMin]] [expr {$bottom - $macro_halo}] $left $top]
    }
    if {[um [$core xMax]] - $right < $macro_edge_gap + 1.0} {
        create_blockage -region [list $right [expr {$bottom - $macro_halo}] [um [$core xMax]] $top]
    }
    for {set i 1} {$i < [llength $stack]} {incr i} {
        set below [lindex $stack [expr {$i - 1}] 1]
        set above [lindex $stack $i 0]
        if {$above - $below < $macro_channel - 1.0} {
            create_blockage -region [list $left $below $right $above]
        } else {
            lappend global_placement_blockages [create_blockage -region [list $left $below $right $above] \
                -max_density $channel_density]
        }
    }
}
