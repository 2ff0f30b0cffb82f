# repair on extracted parasitics: the kit's rules give nominal capacitance, and sign-off takes 1.12 and 0.88 times
# that at the slow and fast corners, so the margins cover the difference (sign-off read -0.457 ns where the
# nominal extraction read -0.193 ns)
set eco_extraction_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set eco_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set eco_setup_margin 0.30
set eco_hold_margin 0.06

# sign-off holds clock pins to 150 ps at the typical corner, which is about 200 ps at the slow one
set eco_clock_slew_max 0.19
