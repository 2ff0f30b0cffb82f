source [file join [file dirname [info script]] .. rescaler_low_power eco.tcl]

# the grade's own branch delays
# in the grade's tree the descriptor branch leads, not the render branch. On run 52's final database (sign-off's
# extraction, slow corner, midway arrivals) the ungated registers of clk_core reached 2.227 to 2.542 ns, the
# render branch, behind the two sg13g2_buf_1 of the low-power layout, 2.489 to 2.796 ns (0.205 ns of it from the
# two buffers) and the descriptor branch 1.982 to 2.195 ns: a spread of 0.814 ns. Its paths out kept 0.70 ns of
# setup slack at the slow corner, and the paths into it 0.06 ns of hold at the fast corner, which the ECO's hold
# repair restores to its margin.
# Run 53 put the two buffers at the descriptor branch's root, behind its clock gate: the spread fell to 0.434 ns
# in the ECO's report, but the gate's own enable, from ls_line through the line decode, then missed by 0.046 ns
# at the slow corner. Its CLK pin sits 0.70 ns down the tree while the line inputs' budget counts from the mean
# register arrival, which the branch's delay raised. Ahead of the gate's CLK pin the same buffers delay the branch
# as much and give the enable's check their delay too.
set eco_root_delays {}
set eco_gate_clock_delays {u_descriptor_commit.u_active_gate.u_cell sg13g2_buf_1 u_descriptor_commit.u_active_gate.u_cell sg13g2_buf_1}

# the stricter antenna probe of run 54's GDS marked the gate of _256152_/A (sg13g2_or2_1) at a cumulative ratio of
# 200.44 while Metal3 is etched: its net, _040210_, runs 177 um on Metal3 from the gate before a Metal4 via joins
# its driver. A diode beside the gate joins it below Metal3.
set eco_antenna_diodes {_256152_/A}
