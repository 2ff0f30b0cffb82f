# sign-off's extraction: the kit's rules give nominal capacitance, and each corner's SPEF scales it
set eco_extraction_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set eco_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# repair on parasitics at sign-off's scales, so the margins only cover the estimates of the new wires
set eco_setup_margin 0.05
set eco_hold_margin 0.03
