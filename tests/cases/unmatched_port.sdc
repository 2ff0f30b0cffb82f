create_clock -name clk_core -period 8.696 [get_ports clk_core]
set_input_delay -clock clk_core 3.9 [get_ports {ls_strobe s_axi_awprot}]
