# workload power of a database before it is routed, for judging a clock tree or a repair at the stage that made
# it. It annotates the activity that sign-off's power check wrote for an earlier layout of the same logic, whose
# names are the RTL's registers and ports, and estimates the wires from placement unless a SPEF is given.
# Sign-off's power check needs routed wires, so these figures are estimates and decide nothing on their own.
set database $::env(POWER_DATABASE)
set activity $::env(POWER_ACTIVITY)
set port_loads $::env(POWER_PORTS)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]

foreach path [list $database $activity $port_loads] {
    if {![file exists $path]} {
        puts "POWER FAIL: $path does not exist"
        exit 1
    }
}

# typical corner, as sign-off's power check
read_liberty [file join $platform lib sg13g2_stdcell_typ_1p20V_25C.lib]
read_liberty [file join $platform lib RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
read_db $database

if {$spef ne ""} {
    read_spef $spef
} else {
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
}
source $port_loads
namespace eval ::so {}
source $activity

# totals by kind of cell: tree cells drive a clock net, registers have a clock pin, macros are blocks
set block [ord::get_db_block]
set clock_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_drivers [[$iterm getInst] getName] 1
            }
        }
    }
}
set sums {}
foreach kind {clock sequential combinational macro} {
    dict set sums $kind {0.0 0.0 0.0 0}
}
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match RM_* $cell]} {
        set kind macro
    } elseif {[dict exists $clock_drivers $name]} {
        set kind clock
    } elseif {[string match sg13g2_*df* $cell] || [string match sg13g2_dl* $cell]} {
        set kind sequential
    } else {
        set kind combinational
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    lassign [dict get $sums $kind] sum_internal sum_switching sum_leakage count
    dict set sums $kind [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}] [incr count]]
}

set total_internal 0.0
set total_switching 0.0
set total_leakage 0.0
foreach kind {clock sequential combinational macro} {
    lassign [dict get $sums $kind] internal switching leakage count
    puts [format "power: %-13s %6d cells  %8.3f mW (internal %.3f, switching %.3f, leakage %.4f)" $kind $count \
        [expr {($internal + $switching + $leakage) * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leakage * 1e3}]]
    set total_internal [expr {$total_internal + $internal}]
    set total_switching [expr {$total_switching + $switching}]
    set total_leakage [expr {$total_leakage + $leakage}]
}
puts [format "power: total %.3f mW (internal %.3f, switching %.3f, leakage %.4f), wires %s" \
    [expr {($total_internal + $total_switching + $total_leakage) * 1e3}] [expr {$total_internal * 1e3}] \
    [expr {$total_switching * 1e3}] [expr {$total_leakage * 1e3}] [expr {$spef ne "" ? "from $spef" : "estimated from placement"}]]
