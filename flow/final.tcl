source [file join [file dirname [info script]] common.tcl]
set stage final

read_physical_views
read_db [file join $out eco.odb]

# the database after the ECO as sign-off reads it, with its DEF for streaming and the netlist with supplies for LVS
write_db [file join $out final.odb]
write_def [file join $out final.def]
write_verilog [file join $out final.v]
write_verilog -include_pwr_gnd [file join $out final_pg.v]
write_boxes [file join $out final_boxes.txt]
