# Starting utilization of the netlist that is placed: the floorplan-stage database, after scan replacement and
# before placement, with every standard cell at its own area and the macros, over the core. The target is the
# specification's 52% (Floorplan in the Rescaler specification), judged within the same 1.5 points as the
# floorplan check's sizing figure.
set target 0.52
set tolerance 0.015

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow scan.tcl]

set failures 0
proc complain {message} {
    incr ::failures
    puts "start utilization: $message"
}
proc stop {message} {
    puts "start utilization: $message"
    puts "START UTILIZATION FAIL"
    exit 1
}
proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
    stop "no database: set CHECK_DATABASE to the floorplan stage's database"
}
set database $::env(CHECK_DATABASE)
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}

# the database must be the floorplan stage after scan replacement: macros placed, no standard cell placed, every
# flop a scan flop
set cell_area 0.0
set plain_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set placed 0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    incr cells
    if {[$inst isPlaced]} {
        incr placed
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[is_scan_flop $inst]} {
        incr scan_flops
        # the plain flop that the scan flop replaced, for the figure of the netlist that sized the outline
        set plain [[ord::get_db] findMaster [regsub {^sg13g2_sdf} $name sg13g2_df]]
        if {$plain eq "NULL"} {
            stop "scan flop [$inst getName] ($name) has no plain twin in the library"
        }
        set area [expr {[um [$plain getWidth]] * [um [$plain getHeight]]}]
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [string match *df* $name]} {
        incr plain_flops
    }
    set plain_area [expr {$plain_area + $area}]
}
if {$macros == 0 || $cells == 0} {
    stop "$database has $cells standard cells and $macros macros"
}
if {$placed} {
    stop "$placed of $cells standard cells are placed: this is not the floorplan stage's database"
}
if {$scan_flops == 0 || $plain_flops} {
    stop "$scan_flops scan flops and $plain_flops plain flops: this is not the database after scan replacement"
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set sizing [expr {($plain_area + $macro_area) / $core_area}]
puts [format "start utilization: %s" $database]
puts [format "start utilization: %d standard cells (%d scan flops) %.0f um2, %d macros %.0f um2, core %.2f x %.2f um (%.0f um2)" \
    $cells $scan_flops $cell_area $macros $macro_area [um [$core dx]] [um [$core dy]] $core_area]
puts [format "start utilization: %.2f%% with the scan flops; %.2f%% with plain flops in their place (scan replacement adds %.0f um2)" \
    [expr {100 * $utilization}] [expr {100 * $sizing}] [expr {$cell_area - $plain_area}]]
puts [format "start utilization: target %.0f%%, within %.1f points" [expr {100 * $target}] [expr {100 * $tolerance}]]
if {abs($utilization - $target) > $tolerance} {
    complain [format "%.2f%% is not within %.1f points of %.0f%%" [expr {100 * $utilization}] [expr {100 * $tolerance}] \
        [expr {100 * $target}]]
}
if {$failures} {
    puts "START UTILIZATION FAIL"
    exit 1
}
puts "START UTILIZATION PASS"
