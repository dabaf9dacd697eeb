# ============================================================================
# clock_gates.tcl : unit clock gates fixed beside the clock root
# ============================================================================

# Left free, the placer pulls each gate into its own fanout, and the tree
# builder then runs an ungated trunk from the root to it, which idle pays for.
# The gates are placed side by side in the row nearest the centre of the
# registers, where the root of the clk_core tree lands, and are made FIRM so
# that legalisation and the tree builder leave them there.
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 971 "no unit clock gate found"
}

# ----------------------------------------------------------------------------
# Centre of the registers
# ----------------------------------------------------------------------------
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr registers
  }
}
set centre_x [expr {$sum_x / $registers}]
set centre_y [expr {$sum_y / $registers}]

# ----------------------------------------------------------------------------
# Row and sites
# ----------------------------------------------------------------------------
# One site of space is left between gates. Rows are cut around the SRAM
# halos, so the nearest row segment that holds the whole group is taken.
set gap_sites 1
set group_width 0
foreach gate $gates {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  incr group_width [expr {[[$gate getMaster] getWidth] + $gap_sites * $site_width}]
}

set best_row ""
set best_cost 1e18
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < $group_width} {
    continue
  }
  set start [expr {min(max($centre_x - $group_width / 2.0, [$box xMin]), [$box xMax] - $group_width)}]
  set cost [expr {abs([$box yMin] - $centre_y) + abs($start + $group_width / 2.0 - $centre_x)}]
  if {$cost < $best_cost} {
    set best_cost  $cost
    set best_row   $row
    set best_start $start
  }
}
if {$best_row eq ""} {
  utl::error FLW 972 "no row holds the [llength $gates] clock gates"
}

set box        [$best_row getBBox]
set site_width [[$best_row getSite] getWidth]
set origin_x   [$box xMin]
set x [expr {$origin_x + int(ceil(($best_start - $origin_x) / double($site_width))) * $site_width}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate setOrient [$best_row getOrient]
  $gate setLocation $x [$box yMin]
  $gate setPlacementStatus FIRM
  incr x [expr {[[$gate getMaster] getWidth] + $gap_sites * $site_width}]
}

set dbu [$block getDbUnitsPerMicron]
utl::info FLW 973 [format "%d clock gates fixed at (%.1f, %.1f) um, register centre (%.1f, %.1f) um" \
  [llength $gates] [expr {$best_start / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
