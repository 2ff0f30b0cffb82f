create_clock -name clk_core -period 8.696 [get_ports clk_core]
create_clock -name clk_axi -period 17.392 [get_ports clk_axi]
create_clock -name clk_wr -period 10.0 [get_ports clk_wr]
