kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0             # crossings and asynchronous inputs, at most the faster clock's period

# clocks, functional mode: the 125 MHz grade, half of a 250 MHz pixel clock, with clk_axi divided by two
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_wr"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

# scan shift, every clock port at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# port budgets, functional mode
[[timing.port]]
name = ["px_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["ls_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 9.6]
output_ns = [0.0, 9.6]

# every other port and mode, drivers and loads
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_max_first_pair_cycles"
max = 14

[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

# outline fixed at RTL freeze: 52% starting utilization with the macros, a 2:1 core of 2910.72 x 1455.30 um
# and a 10 um margin give a die of 2930.88 x 1477.98 um
[[goal]]
figure = "die_area_um2"
max = 4340000
