# Times a routed database at one corner and in one mode, with a given clk_core period, and writes every endpoint's
# worst path (slack, start and end pin, clocks) and each macro's clock arrival and register arrivals as a table.
# One corner a session: with several loaded, a generated or forwarded clock's delay mixes the corners.
#
#   GRADE_DATABASE  routed .odb        GRADE_SPEF  its extracted parasitics at this corner
#   GRADE_CORNER    slow or fast       GRADE_MODE  func or shift     GRADE_PERIOD  clk_core period in ns
#   GRADE_OUT       table to write     GRADE_SIDE  max (setup) or min (hold)
source [file join [file dirname [info script]] .. flow kit.tcl]

foreach name {GRADE_DATABASE GRADE_SPEF GRADE_CORNER GRADE_MODE GRADE_PERIOD GRADE_OUT GRADE_SIDE} {
    if {![info exists ::env($name)]} {
        puts "GRADE TIMING FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(GRADE_CORNER)
set macro RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty [kit_lib $corner]
read_liberty [macro_lib $macro $corner]
read_db $::env(GRADE_DATABASE)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GRADE_SPEF)] 1]
read_spef $::env(GRADE_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
set ::sdc_mode $::env(GRADE_MODE)
set ::core_period_ns $::env(GRADE_PERIOD)
source constraints/rescaler.sdc
set_propagated_clock [all_clocks]

set out [open $::env(GRADE_OUT) w]
set side $::env(GRADE_SIDE)
# endpoints are listed up to this slack; the shift mode's 40 ns clocks need a longer reach
set reach [expr {[info exists ::env(GRADE_REACH)] ? $::env(GRADE_REACH) : 3.0}]
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max $reach]
if {![llength $ends]} {
    puts "GRADE TIMING FAIL: no timed path within $reach ns of failing"
    exit 1
}
proc clock_name {clock} {
    if {$clock in {"" NULL}} {
        return -
    }
    return [get_full_name $clock]
}
foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $out [join [list path [format %.4f [get_property $end slack]] [get_full_name $start] [get_full_name $finish] \
        [clock_name $launch] [clock_name $capture]] \t]
}

# clock arrivals (latest, rising) at the register clock pins and at each macro's A_CLK
proc arrival {pin} {
    set value [get_property $pin [expr {$::env(GRADE_SIDE) eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {$value in {INF -INF}} {
        return ""
    }
    return [format %.4f $value]
}
foreach clock {clk_core clk_axi clk_wr} {
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock]] -filter is_clock] {
        set time [arrival $pin]
        if {$time ne ""} {
            puts $out [join [list register $clock [get_full_name $pin] $time] \t]
        }
    }
}
# each macro's clock arrival, and its worst paths from the read data pins and into the address, data, enable and
# BIST inputs, asked for by pin, since a register's worst path may come from elsewhere
proc worst_slack {args} {
    set ends [find_timing_paths -path_delay $::env(GRADE_SIDE) -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return inf
    }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    foreach pattern {A_ADDR* A_DIN* A_BM* A_WEN A_REN A_MEN A_BIST*} {
        lappend inputs {*}[get_pins -quiet $name/$pattern]
    }
    puts $out [join [list macro $name [arrival [get_pins $name/A_CLK]] \
        [worst_slack -through [get_pins $name/A_DOUT*]] [worst_slack -to $inputs]] \t]
}
close $out

# full reports of the worst path to each named endpoint
if {[info exists ::env(GRADE_DETAIL)]} {
    foreach pin $::env(GRADE_DETAIL) {
        report_checks -path_delay $side -to [get_pins $pin] -format full_clock_expanded -fields {fanout cap slew} \
            -digits 3
    }
}
puts "grade timing: $corner $::sdc_mode $side at $::core_period_ns ns, [llength $ends] endpoints within $reach ns"
