# tree cells and sizes for the clock tree stage
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# the Liberty fanout limit of 8 binds the tree too, so leaves take at most 8 sinks
set cts_cluster_size 8
set cts_cluster_diameter 40
set cts_buffer_distance 100

# registers that the tree builder leaves on a branch net farther than this from its driver get a buffer of their own
set cts_sink_distance 100
set cts_sink_buffer sg13g2_buf_4
set cts_register_pattern {sg13g2_*df*}

# each macro's A_CLK has a driver of its own and leads the registers by at least the set lead, more where its
# read path falls short of the reserve and its inputs can spare the time
set cts_macro_clock_pins A_CLK
set macro_clock_buffer sg13g2_buf_8
set macro_clock_lead 0.5
set macro_input_pins {A_ADDR* A_DIN* A_WEN A_REN A_MEN}
set macro_read_reserve 1.0
set macro_input_reserve 2.0
set tree_cells {sg13g2_buf_* sg13g2_dlygate*}
set cts_options {}

# clk_axi is timed against clk_core, so its tree takes delay cells at the root until the two mean arrivals meet
# at the fast corner, where the hold checks between them lie. The cells slow down more than the tree at the slow
# corner, so clk_axi may end up about 0.3 ns behind there, which the paths from clk_axi to clk_core can spare.
set balanced_clocks {clk_core clk_axi}
set clock_balance_coarse 0.45
set clock_balance_coarse_cell sg13g2_dlygate4sd3_1
set clock_balance_fine_cell sg13g2_buf_4
set clock_balance_tolerance 0.03
set clock_balance_slow_lead 0.25
