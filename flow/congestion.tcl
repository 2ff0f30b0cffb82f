source [file join [file dirname [info script]] common.tcl]
set stage congestion

read_physical_views
read_db [file join $out place.odb]
source [file join $block_dir route.tcl]

# a trial global route of the placed database, kept apart from the flow's own databases
# the router writes the report only where overflow remains: an older one goes first
file delete -force [file join $out congestion.rpt]
global_route -allow_congestion -verbose -congestion_report_file [file join $out congestion.rpt]
