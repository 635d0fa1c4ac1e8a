# Power grid: Metal1 rails, Metal5 straps across, TopMetal1 straps up as the block's supply pins, and a Metal5
# macro grid over each SRAM. TopMetal2 is left to the chip.

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

# Supply nets
# Each rule and pdngen warn once for every kept (dont_touch) cell, which connect_supplies joins below
suppress_message ODB 383
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and cell rows
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Metal5 straps, 1 um wide, sit midway between two rails, because a strap closer than about 1 um to a rail stops
# the rail's via stack up to TopMetal1 (PDN-0179). A pair of them repeats every 13 rail pairs (98.28 um), and the
# pattern is shifted so that the feedthrough corridor, centred on the gap between the SRAM pairs, falls midway
# between two pairs and carries no supply strap.
set strap_pitch [expr {26 * $row_height}]
set strap_spacing [expr {$row_height - 1.0}]
set pair [expr {1.0 + $strap_spacing + 1.0}]
set free [expr {$strap_pitch - $pair - 2 * $row_height}]
if {$free < $::env(FEEDTHROUGH_CORRIDOR)} {
  utl::error FLW 903 "Metal5 pairs leave $free um, less than the corridor"
}
set wanted [expr {fmod([corridor_centre] - $core_y0 - $pair - ($strap_pitch - $pair) / 2.0 + 10 * $strap_pitch, $strap_pitch)}]
set strap_offset [expr {round((round($wanted / (2 * $row_height)) * 2 * $row_height + ($row_height - 1.0) / 2.0) * 200) / 200.0}]

# TopMetal1 pairs land in both edge columns, whose rows the SRAM stacks cut off from the rest
set column_west [expr {$::env(EDGE_COLUMN) / 2.0}]
set column_east [expr {$core_x1 - $core_x0 - $::env(EDGE_COLUMN) / 2.0}]
set top_pair [expr {2.2 + 2.0 + 2.2}]
set top_pitch [expr {round(($column_east - $column_west) / round(($column_east - $column_west) / 75.6) * 100) / 100.0}]
set top_offset [expr {round(($column_west - $top_pair / 2.0) * 100) / 100.0}]

# Standard-cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.0 -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
puts [format "Grid: Metal5 pairs every %.2f um from %.2f, TopMetal1 pairs every %.3f um from %.2f" \
  $strap_pitch $strap_offset $top_pitch $top_offset]

# SRAM grid
# Three pairs of Metal5 straps cross the SRAM's Metal4 supply pins, symmetric about its middle and at least 49 um
# from both long edges, so that they stay out of the corridor in either orientation.
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 57.0 -offset 50.0 -number_of_straps 3
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
