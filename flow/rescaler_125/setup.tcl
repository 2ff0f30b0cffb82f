source [file join [file dirname [info script]] .. rescaler setup.tcl]
source [file join [file dirname [info script]] .. rescaler targets.tcl]

# the 125 MHz grade: the constraints read the clk_core period from this one setting (clk_axi is twice it), in
# every stage of the grade's flow
set ::core_period_ns 8.0

# placement weighs the paths' slack as well as their wire length: at 8.0 ns on release 1.3's layout the worst
# paths into the step generator, the divider and the normalizer spend 1.0 to 1.3 ns in chains of wire buffers
# between cells that the placer had put far apart (grade analysis, run 50)
set global_placement_options {-timing_driven}
