# global routing capacity per layer: Metal2 carries the pin access of cells and macros
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $signal_layers -clock Metal3-Metal5

# antenna repair keeps a margin on the ratio, since the router's final wires run longer than the guides
set antenna_margin 30
set route_iterations 64
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
