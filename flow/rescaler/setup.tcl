set top rescaler
set macros RM_IHPSG13_1P_512x64_c2_bm_bist
set corners {slow fast}
set sdc_file constraints/rescaler.sdc
set asynchronous_inputs {rst_core_n rst_axi_n rst_wr_n}
set power_net VDD
set ground_net VSS

# synthesis
# ABC maps for a delay well under the period, since placement wires and the fanout trees of wide operands take
# 2 to 4 ns of each stage
set abc_delay_target 5.0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load 0.006

# floorplan
# the outline is frozen: 52% of the core for the netlist of RTL freeze with its macros, at 2:1
set core_width 2910.72
set core_height 1455.30
set core_margin 10.0
set macro_edge_gap 40.0
set macro_channel 90.0
set macro_pair_gap 30.0
set macro_halo 10.0
set macro_orients {R0 MX}
set pin_layers {Metal2 Metal3}
set tracks {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}

# placement
# every switching port is buffered at its pin
set port_buffer sg13g2_buf_4

# SRAM pin buffers: inputs take a small buffer, outputs a stronger one to drive the channel; the clock pin is the tree's
set macro_pin_input_buffer sg13g2_buf_2
set macro_pin_output_buffer sg13g2_buf_4
set macro_pin_buffer_gap 2.0
set macro_pin_buffer_reach 40.0
set macro_unbuffered_pins {A_CLK}
set macro_pin_tie_pattern {sg13g2_tie*}
set macro_read_pins A_DOUT*
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set place_density 0.60
# clock nets route on Metal3 to Metal5 (route.tcl); Metal4 carries most of their length
set clock_wire_layer Metal4

# margins of the repairs over sign-off's limits: the SRAM data pins missed their slew and load limits by up to 52%
# and 74% on run 19, where repair had met them on nominal estimates only
set hold_margin 0.05
set setup_margin 0.05
set slew_margin 20
set cap_margin 20

# setup repair works on every failing endpoint: a bounded repair left the multipliers' operand trees as chains
# of the smallest buffers
set setup_repair_tns 100
set setup_repair_passes 200

# scan: six chains on clk_core, one on clk_axi, one on clk_wr
set scan_chains {clk_core {0 1 2 3 4 5} clk_axi 6 clk_wr 7}
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_out_buffer sg13g2_buf_2
set scan_band 40.0
set synchronizer_patterns {*_sync.sync_q*}
