# ============================================================================
# pdn.tcl : core, SRAM and pad supply grid
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The ring joins the supply bus that runs through every pad, and that bus is
# fed only at the six core VDD and VSS pads, which carry the chip's supply
# terminals. A missing pair would leave a side unfed, so the count is held.
set power_pads  0
set ground_pads 0
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { incr power_pads }
    sg13g2_IOPadVss { incr ground_pads }
  }
}
if {$power_pads != 6 || $ground_pads != 6} {
  utl::error FLW 911 "expected six core supply pairs, found $power_pads VDD and $ground_pads VSS pads"
}

define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads

# Metal1 and Metal5 both run east-west, so the rails reach the grid only
# through the TopMetal1 straps. Their pitch sets the drop in the channels.
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0  -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0  -pitch 50.4 -offset 12.6 -extend_to_core_ring

# Run 15's drop was highest in the column between the west and east SRAMs,
# from the butterfly channel down past T, where the crossbar and the
# acquisition tree draw most current. That column gets a second set of
# straps halfway between the regular ones on both top layers: upright
# TopMetal1 over its whole height, and TopMetal2 from 400 um below the core's
# centre to its top edge.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_x0   [expr {[$core xMin] / double($dbu)}]
set core_y0   [expr {[$core yMin] / double($dbu)}]
set centre_x  [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set core_top  [expr {[$core yMax] / double($dbu)}]
set column_x0 1e9
set column_x1 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) < $centre_y} {
    continue
  }
  if {[$box xMax] / double($dbu) < $centre_x} {
    set column_x0 [expr {min($column_x0, [$box xMax] / double($dbu))}]
  } elseif {[$box xMin] / double($dbu) > $centre_x} {
    set column_x1 [expr {max($column_x1, [$box xMin] / double($dbu))}]
  }
}
if {$column_x1 <= $column_x0} {
  utl::error FLW 912 "no column between the upper SRAMs"
}

set strap_pitch 50.4
set first_x [expr {25.2 + ceil(($column_x0 - $core_x0 - 25.2) / $strap_pitch) * $strap_pitch}]
set count_x [expr {int(floor(($column_x1 - $core_x0 - $first_x) / $strap_pitch)) + 1}]
set first_y [expr {25.2 + ceil(($centre_y - 400.0 - $core_y0 - 25.2) / $strap_pitch) * $strap_pitch}]
set count_y [expr {int(floor(($core_top - 30.0 - $core_y0 - $first_y) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset $first_x \
  -number_of_straps $count_x -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch $strap_pitch -offset $first_y \
  -number_of_straps $count_y -extend_to_core_ring
utl::info FLW 913 [format "column straps: %d TopMetal1 pairs from x %.1f um, %d TopMetal2 pairs from y %.1f um" \
  $count_x [expr {$core_x0 + $first_x}] $count_y [expr {$core_y0 + $first_y}]]

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Metal5 straps run only over the SRAMs, across their upright Metal4 VDD!,
# VDDARRAY! and VSS! pins, and reach the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
