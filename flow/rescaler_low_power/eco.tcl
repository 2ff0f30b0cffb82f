source [file join [file dirname [info script]] .. rescaler eco.tcl]

# the render branch of the low-power tree leads further: on run 45's routed database (extracted, slow corner,
# midway arrivals) its registers reached 2.202 to 2.684 ns against 2.509 to 2.931 ns for the ungated registers
# of clk_core, a spread of 0.729 ns. One sg13g2_buf_1 moved the branch by 0.113 ns and left 0.652 ns in the ECO
# stage's own report, so two go in series at its root (about 0.23 ns), which leaves the branch's latest register
# still ahead of the ungated ones.
set eco_root_delays {render_clk sg13g2_buf_1 render_clk sg13g2_buf_1}
