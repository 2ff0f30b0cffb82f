# tree cells and sizes for the clock tree stage
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# the Liberty fanout limit of 8 binds the tree too, so leaves take at most 8 sinks
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# the macros' A_CLK pins join the register tree, so that each bank and its read registers share a branch
set cts_macro_clock_pins A_CLK
