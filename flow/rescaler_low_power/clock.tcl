source [file join [file dirname [info script]] .. rescaler clock.tcl]

# leaf and branch sizes
# release 1.2's tree was all sg13g2_buf_16, which the tree builder chose for its characterization: 3,233 of them
# drew 33.9 of 59.3 mW on the workload, and each leaf's input loaded its branch like six register clock pins. A
# leaf of up to 8 register pins and its wire is under 50 fF, within sg13g2_buf_4's reach at the clock slew limit,
# and a branch carries a few buffer inputs, within sg13g2_buf_8's.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffer sg13g2_buf_4
set cts_tree_buffer sg13g2_buf_8
set cts_options [list -sink_clustering_buffer $cts_leaf_buffer -tree_buf $cts_tree_buffer]

# fewer leaves and levels
# with 40 um clusters the leaves held 3.9 registers on average, and a buffer every 100 um put 16 to 17 buffers on
# each clk_core path (3.8 ns at the slow corner with sg13g2_buf_8, run 43). Clusters of 60 um and a buffer every
# 200 um gave 1,434 leaves in place of 1,835 and 11 to 12 buffers, with 2.97 ns (run 44).
set cts_cluster_diameter 60
set cts_buffer_distance 200
