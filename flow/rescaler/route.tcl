# global routing capacity per layer: Metal2 carries the pin access of cells and macros. Metal3 and Metal5 keep
# room for the wires that leave the east lower channel at its spine end, where 120 overflows remained with 0.50
# and 0.15, and 66 with 0.40 and 0.15. With 0.30 on Metal3, run 31's tree ended global routing with 16 overflows
# there after 91 extra iterations (19 minutes), and the repair that follows then made no progress in 70 minutes:
# each buffer it placed rerouted the changed nets incrementally, and with overflow left every such reroute ran
# the router's maze passes over the whole grid. With 0.20 the same tree routed in under 4 minutes without
# overflow, and repair_design took under 2 minutes (4 threads).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
# clock nets keep to Metal4 and Metal5, which the signals leave three quarters free: on Metal3 the router took
# clock nets round the channel mouths, one of them 2.5 mm for a 200 um span
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set clock_detour_allowance 100
# the worst slack's nets go first where a channel mouth runs full: the west mouth of the east lower channel carries
# about 330 horizontal wires on its 428 Metal3 and Metal5 tracks (run 35), and the router took that channel's
# worst read net round bank 7 (1.9 mm for a 153 um span, 455 fF), which was the only setup miss at sign-off
set global_route_critical_nets 10

# antenna repair keeps a margin on the ratio, since the router's final wires run longer than the guides
set antenna_margin 30
set route_iterations 64
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
# a few overflowed gcells are left to the detailed router, whose result must have no marker: run 31 ended global
# routing with 16, all at the west mouth of the east lower channel (x = 2095 um, y = 677 to 770 um). Overflow left
# here makes the repair after global routing slow (above).
set global_route_overflow_limit 50
