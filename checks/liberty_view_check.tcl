proc fail {message} {
    puts "liberty view: $message"
    puts "LIBERTY FAIL"
    exit 1
}

set library $::env(VIEW_LIBRARY)
set expected $::env(VIEW_PORTS)
set wrapper $::env(VIEW_WRAPPER)
set sdc $::env(VIEW_SDC)
set tolerance [expr {[info exists ::env(VIEW_TOLERANCE)] ? $::env(VIEW_TOLERANCE) : 0.02}]
foreach path [list $library $expected $wrapper $sdc] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}

# the block's slacks at its ports, as the view session wrote them from the extracted layout
set block_slacks [dict create]
set handle [open $expected]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 3} {
        fail "unparsed line in $expected: $line"
    }
    dict set block_slacks [lindex $line 0] [lrange $line 1 2]
}
close $handle
if {![dict size $block_slacks]} {
    fail "$expected holds no port"
}

# the model as the chip times it: one cell in a wrapper, with the block's constraints on the wrapper's ports,
# read as the view session read them, without drivers, loads and derates
read_liberty $library
read_verilog $wrapper
link_design $::env(BLOCK)_wrapper
rename set_driving_cell block_set_driving_cell
rename set_load block_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 0
set sdc_mode func
if {[info exists ::env(VIEW_CORE_PERIOD_NS)]} {
    set core_period_ns $::env(VIEW_CORE_PERIOD_NS)
}
source $sdc
rename set_driving_cell {}
rename set_load {}
rename block_set_driving_cell set_driving_cell
rename block_set_load set_load
set_propagated_clock [all_clocks]
unset_timing_derate

# the raw resets are bounded by set_max_delay without clock latency, which a timing model cannot carry: the chip
# bounds them from the block's constraints
set asynchronous_inputs {rst_core_n rst_axi_n rst_wr_n}
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
set compared 0
set disagreements {}
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} {
        continue
    }
    if {$port in $asynchronous_inputs} {
        dict unset block_slacks $port
        continue
    }
    if {![dict exists $block_slacks $port]} {
        lappend disagreements "$port is in the model but not in the block's report"
        continue
    }
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} block [dict get $block_slacks $port] {
        set paths [find_timing_paths $side [get_ports $port] -path_delay $delay]
        set model [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$model eq "none" || $block eq "none"} {
            if {$model ne $block} {
                lappend disagreements "$port $check: block $block, model $model"
            }
            continue
        }
        incr compared
        if {abs($model - $block) > $tolerance} {
            lappend disagreements [format "%s %s: block %.4f ns, model %.4f ns" $port $check $block $model]
        }
    }
    dict unset block_slacks $port
}
foreach port [dict keys $block_slacks] {
    lappend disagreements "$port is in the block's report but not in the model"
}

puts "liberty view: [file tail $library], $compared port slacks compared within $tolerance ns, asynchronous inputs not compared: $asynchronous_inputs"
foreach line [lrange $disagreements 0 29] {
    puts "liberty view: $line"
}
if {[llength $disagreements]} {
    fail "[llength $disagreements] disagreements between the model and the block"
}
puts "LIBERTY PASS"
