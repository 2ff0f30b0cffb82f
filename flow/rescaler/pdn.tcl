# supplies, with the SRAM array supply on VDD
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# strap sizes, for about 160 mA per supply (70 mA for the eight macros at 115 MHz, up to 100 mW of logic at 1.2 V)
# and a static drop of at most 36 mV (3%) on each of VDD and VSS:
# - the block pins are the TopMetal1 straps (0.021 ohm/sq, 15 mA/um), fed by the chip's TopMetal2 grid; a 4 um strap
#   pair every 100 um carries about 6 mA, which drops under 1 mV over 200 um of strap between two chip straps
# - the cells reach TopMetal1 through their Metal1 rails (0.135 ohm/sq, 0.44 um wide) and a via stack at every
#   crossing; at about 0.15 uA per um of row, even ten times that over 50 um of rail stays under 1 mV and far below
#   the rail's 0.44 mA limit
# - each macro draws about 9 mA from its Metal4 pins (VDD! and VDDARRAY! on VDD, VSS!) through 4 um Metal5 straps
#   every 40 um, so the ten straps of a macro carry under 1 mA each, against 8 mA allowed
# Metal5 straps over the cells are left out: pdngen cannot cut the Metal1 to TopMetal1 stacks around parallel Metal5
# straps (PDN-0179), and the drop above needs none.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# the first and last VDD/VSS pairs stand in the 30 um strips between the outer macros and the core edges, whose
# rails have no other way up, so the pitch is spread from about 100 um to fit the core width exactly
set strap_core [[ord::get_db_block] getCoreArea]
set strap_span [expr {[um [$strap_core dx]] - 2 * 10.0 - 14.0}]
set strap_pitch [expr {floor(100.0 * $strap_span / round($strap_span / 100.0)) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch $strap_pitch -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros: Metal5 across the Metal4 supply pins, which TopMetal1 crosses in turn
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 16.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
