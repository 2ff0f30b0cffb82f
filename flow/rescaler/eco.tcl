# sign-off's extraction: the kit's rules give nominal capacitance, and each corner's SPEF scales it
set eco_extraction_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set eco_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# repair on parasitics at sign-off's scales, so the margins only cover the estimates of the new wires
set eco_setup_margin 0.05
set eco_hold_margin 0.03

# a gated branch whose registers all lead the rest of the clock gets a weak buffer at its root. On run 39's layout
# (sign-off's extraction, slow corner) the render branch reached its registers at 2.877 to 3.244 ns and the other
# registers of clk_core at 3.023 to 3.484 ns, which alone put the skew 5 ps over its target. On run 39's routed
# database, with its extracted parasitics, an sg13g2_buf_1 at the render clock gate's output delayed the branch by
# 0.087 ns slow and 0.034 ns fast: the skew fell from 0.607 to 0.519 ns slow, the worst setup slack stayed at
# 0.149 ns, and the worst hold path into the branch kept 0.05 ns at the fast corner. Three sg13g2_buf_4 (0.29 ns)
# overshot: the branch then ended last, and hold into it failed by 0.03 ns at the fast corner.
set eco_root_delays {render_clk sg13g2_buf_1}
