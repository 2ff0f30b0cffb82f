set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# frozen core outline, checked against the site and row grid
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        fail "floorplan: core size $size um is off the grid of $step um"
    }
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" $cell_area $macro_area \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# routing tracks on the cell grid
foreach layer $tracks {
    make_tracks $layer -x_offset 0 -x_pitch [lindex $track_pitch 0] -y_offset 0 -y_pitch [lindex $track_pitch 1]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros: two columns of two facing pairs, flush with the north edge
# the pins of an R0 macro are on its south edge, so the upper macro of a pair is R0 and the lower MX
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set macro_master [[ord::get_db] findMaster [lindex $macros 0]]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

set column_x(west) [expr {$core_left + round($macro_edge_gap / $site_width) * $site_width}]
set column_x(east) [expr {$core_left + round(($core_right - $core_left - $macro_edge_gap - $macro_width) / $site_width) * $site_width}]
set slot_y(0) [expr {$core_top - $macro_height}]
set slot_y(1) [expr {$slot_y(0) - $macro_channel - $macro_height}]
set slot_y(2) [expr {$slot_y(1) - $macro_pair_gap - $macro_height}]
set slot_y(3) [expr {$slot_y(2) - $macro_channel - $macro_height}]
set slot_orient {0 R0 1 MX 2 R0 3 MX}

# bank: column and slot, from the row phases
set bank_slot {0 {west 0} 1 {west 1} 4 {west 2} 5 {west 3} 2 {east 0} 3 {east 1} 6 {east 2} 7 {east 3}}

set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank] || ![dict exists $bank_slot $bank]} {
        fail "macro [$inst getName] has no bank number"
    }
    lassign [dict get $bank_slot $bank] column slot
    place_macro -macro_name [$inst getName] -location [list $column_x($column) $slot_y($slot)] \
        -orientation [dict get $slot_orient $slot]
    $inst setPlacementStatus FIRM
    lappend placed $bank

    # the signal pins must face the pair's channel: south for the upper macro, north for the lower
    set pin_y 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_y [expr {$pin_y + [[$iterm getBBox] yMin]}]
            incr pin_count
        }
    }
    set box [$inst getBBox]
    set faces [expr {$pin_y / $pin_count < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
    if {$faces ne [expr {$slot % 2 ? "north" : "south"}]} {
        fail "bank $bank has its pins on the $faces edge, away from its channel"
    }
}
if {[lsort -integer $placed] ne [lsort -integer [dict keys $bank_slot]]} {
    fail "found banks [lsort -integer $placed], expected 0 to 7"
}
set macro_bottom $slot_y(3)
puts [format "floorplan: macro columns at x %.2f and %.2f, lowest macro at y %.2f" $column_x(west) $column_x(east) $macro_bottom]

# rows under the macros and their halos go, so no cell lands in a keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by edge, in the south strip below the macros where the logic behind them sits
set die_width [expr {$core_width + 2 * $margin_x}]
set strip [expr {$macro_bottom - $macro_halo}]
proc edge_region {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}
set west_pins [list wr_valid wr_ready]
set east_pins [list ls_strobe px_valid px_last]
set axi_write_pins {}
set axi_read_pins {}
set scan_pins [list scan_mode scan_en]
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    switch -glob -- $name {
        wr_addr* - wr_data* { lappend west_pins $name }
        ls_line* - px_data* { lappend east_pins $name }
        s_axi_ar* - s_axi_r* { lappend axi_read_pins $name }
        s_axi_* { lappend axi_write_pins $name }
        scan_in* - scan_out* { lappend scan_pins $name }
    }
}
set_io_pin_constraint -pin_names $west_pins -region [edge_region left $margin_y $strip]
set_io_pin_constraint -pin_names $east_pins -region [edge_region right $margin_y $strip]
set_io_pin_constraint -pin_names $axi_write_pins -region [edge_region bottom [expr {0.30 * $die_width}] [expr {0.48 * $die_width}]]
set_io_pin_constraint -pin_names $axi_read_pins -region [edge_region bottom [expr {0.52 * $die_width}] [expr {0.70 * $die_width}]]
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region [edge_region bottom [expr {0.50 * $die_width - 30}] [expr {0.50 * $die_width - 10}]]
set_io_pin_constraint -pin_names {clk_axi rst_axi_n} -region [edge_region bottom [expr {0.50 * $die_width + 10}] [expr {0.50 * $die_width + 30}]]
set_io_pin_constraint -pin_names {clk_wr rst_wr_n} -region [edge_region bottom [expr {0.10 * $die_width}] [expr {0.10 * $die_width + 20}]]
set_io_pin_constraint -pin_names $scan_pins -region [edge_region bottom [expr {0.75 * $die_width}] [expr {0.85 * $die_width}]]
place_pins -hor_layers [lindex $pin_layers 1] -ver_layers [lindex $pin_layers 0] -min_distance 2 -corner_avoidance 20
