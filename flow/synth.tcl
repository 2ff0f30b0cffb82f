yosys -import

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] $::env(BLOCK) setup.tcl]

set out $::env(BUILD_DIR)

# cell views
read_liberty -lib [kit_lib slow]
foreach macro $macros {
    read_liberty -lib [macro_lib $macro slow]
}

# elaboration
set include_args {}
foreach dir $::env(RTL_INCLUDES) {
    lappend include_args -I $dir
}
read_slang --top $top {*}$include_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -booth -noabc
opt_clean -purge

# register names follow the RTL, so equivalence checks pair them at once
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_DLATCH*}
opt_clean -purge

# flops and latches
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [kit_lib slow] {*}$dont_use_args
opt -purge

# combinational mapping, timed for the fastest clock
setundef -zero
set constraints [file join $out abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle
set delay_ps [expr {round($abc_delay_target * 1000)}]
set script "+strash;dch,-f;map,-D,$delay_ps,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $script -liberty [kit_lib slow] {*}$dont_use_args -constr $constraints -D $delay_ps
opt_clean -purge

# constants and cleanup
splitnets
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
check -assert -mapped

# figures, with and without the buffers that ABC adds
set stat_libs [list -liberty [kit_lib slow]]
foreach macro $macros {
    lappend stat_libs -liberty [macro_lib $macro slow]
}
tee -o [file join $out synth_stat.txt] stat {*}$stat_libs

proc cells_and_area {selection} {
    set text [tee -q -s result.string stat {*}$::stat_libs $selection]
    if {![regexp {(\d+)\s+\S+\s+cells\n} $text -> count] || ![regexp {Chip area for \S+ '[^']*': ([0-9.]+)} $text -> area]} {
        error "no cell count or area in the statistics of $selection"
    }
    return [list $count $area]
}
lassign [cells_and_area {t:sg13g2_*}] cells area
lassign [cells_and_area {t:sg13g2_buf_*}] buffers buffer_area
lassign [cells_and_area [join [lmap macro $macros {string cat t: $macro}]]] macro_count macro_area
set handle [open [file join $out synth_figures.txt] w]
foreach {name value} [list cells $cells cell_area_um2 $area buffers $buffers buffer_area_um2 $buffer_area \
        cells_without_buffers [expr {$cells - $buffers}] cell_area_without_buffers_um2 [expr {$area - $buffer_area}] \
        macros $macro_count macro_area_um2 $macro_area] {
    puts $handle "$name $value"
    log "synth: $name $value"
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec [file join $out synth.v]
