source /opt/signoff/sdc.tcl

# func: scan held off, shift: scan chains shifting at 25 MHz,
# implement: the flow's own view, functional but with scan_en free, so that shift paths get hold repair
if {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode ni {func shift implement}} {
    error "sdc_mode is func, shift or implement, not $sdc_mode"
}
set shift [expr {$sdc_mode eq "shift"}]

# clocks
# the functional clk_core period comes from one setting, core_period_ns: 8.696 ns for the 115 MHz grade (releases
# 1.1 to 1.3) unless the caller sets it, 8.0 ns for the 125 MHz grade. clk_axi is clk_core divided by two outside
# the block, so its period is twice that
if {![info exists core_period_ns]} {
    set core_period_ns 8.696
}
set core_period [expr {$shift ? 40.0 : $core_period_ns}]
set axi_period [expr {$shift ? 40.0 : 2.0 * $core_period_ns}]
set wr_period [expr {$shift ? 40.0 : 10.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]
create_clock -name clk_wr -period $wr_period [get_ports clk_wr]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk_axi is clk_core divided outside the block, and the two ports may arrive 0.30 ns apart in either
# direction in a channel slot, so that skew is added to the uncertainty between them
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
    set_clock_uncertainty -setup [expr {0.26 + 0.30}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {0.05 + 0.30}] -from [get_clocks $from] -to [get_clocks $to]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test mode
if {$sdc_mode eq "shift"} {
    # shift mode bypasses the reset synchronizers, opens the clock gates and selects the scan inputs, and the
    # tester holds the resets released while the chains shift
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports {rst_core_n rst_axi_n rst_wr_n}]
} else {
    # functional mode holds scan_mode low, and scan_en too except in the flow's own view
    set_case_analysis 0 [get_ports scan_mode]
    if {$sdc_mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
}

# drivers and loads
set clock_ports [get_ports {clk_core clk_axi clk_wr}]
set reset_ports [get_ports {rst_core_n rst_axi_n rst_wr_n}]
set link_inputs [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set link_outputs [get_ports wr_ready]
set line_inputs [get_ports {ls_strobe ls_line[*]}]
set pixel_outputs [get_ports {px_valid px_last px_data[*]}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid}]
set scan_controls [get_ports {scan_mode scan_en}]
set inputs [concat $clock_ports $reset_ports $link_inputs $line_inputs $axi_inputs $scan_controls [get_ports scan_in[*]]]
set outputs [concat $link_outputs $pixel_outputs $axi_outputs [get_ports scan_out[*]]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.020 $outputs

# port delays, against the mean clock arrival at the registers
proc port_delay {direction clock budget ports} {
    set outside [at_mean_arrival $clock]
    set_${direction}_delay {*}$outside -max $budget $ports
    set_${direction}_delay {*}$outside -min 0.0 $ports
}

# database write link, clk_wr
port_delay input clk_wr [expr {$shift ? 0.4 * $wr_period : 4.5}] $link_inputs
port_delay output clk_wr [expr {$shift ? 0.4 * $wr_period : 4.5}] $link_outputs

# line start and pixel output, clk_core
port_delay input clk_core [expr {$shift ? 0.4 * $core_period : 3.9}] $line_inputs
port_delay output clk_core [expr {$shift ? 0.4 * $core_period : 3.5}] $pixel_outputs

# register file, clk_axi
port_delay input clk_axi [expr {$shift ? 0.4 * $axi_period : 9.6}] $axi_inputs
port_delay output clk_axi [expr {$shift ? 0.4 * $axi_period : 9.6}] $axi_outputs

# scan chains 0 to 5 on clk_core, 6 on clk_axi, 7 on clk_wr
foreach {clock period chains} [list clk_core $core_period {0 1 2 3 4 5} clk_axi $axi_period 6 clk_wr $wr_period 7] {
    foreach chain $chains {
        port_delay input $clock [expr {0.4 * $period}] [get_ports "scan_in\[$chain\]"]
        port_delay output $clock [expr {0.4 * $period}] [get_ports "scan_out\[$chain\]"]
    }
}
# raw resets, bounded again below in the functional modes. rst_axi_n counts from clk_core, whose period is the
# shorter of the related pair: 40% of the clk_axi period and the mean tree arrival would leave nothing of the bound
port_delay input clk_core [expr {0.4 * $core_period}] [get_ports {rst_core_n rst_axi_n}]
port_delay input clk_wr [expr {0.4 * $wr_period}] [get_ports rst_wr_n]

if {$sdc_mode eq "implement"} {
    # the flow repairs transitions above 0.6 ns: a bounded timing repair left weak drivers with 1 to 1.5 ns
    # transitions on the multipliers' and walkers' select nets
    set_max_transition 0.6 [current_design]
    port_delay input clk_core [expr {0.4 * $core_period}] [get_ports scan_en]
    # scan_en only changes between shift and capture, many tester cycles apart, so the flow's view keeps its
    # hold checks and drops the setup checks that it would otherwise meet at the functional clocks
    set_false_path -setup -from [get_ports scan_en]
}

# the raw resets are asynchronous and reach only reset synchronizers, so they are bounded, not timed
if {!$shift} {
    set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
    # no hold check on a raw reset, since the synchronizer absorbs its timing
    set_false_path -hold -from $reset_ports
}

# clk_wr and clk_core are asynchronous and meet only at the synchronizers and the Gray-coded write FIFO,
# so the crossing is bounded to one core period
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_wr] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_wr]
# no hold check across the asynchronous crossing, since the synchronizers absorb it
set_false_path -hold -from [get_clocks clk_wr] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_wr]
