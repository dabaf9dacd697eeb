# ============================================================================
# spares_plan.tcl : spare cell cluster sites from the floorplan
# ============================================================================

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
lassign $::env(SPARES_HUB) hub_x hub_y

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Three rows from the bottom up: each entry is function, master and the tie
# whose eight pins take its inputs. The flops and the two buffers share the
# bottom row's tie cell.
set cluster_rows {
  {{dfrbp sg13g2_dfrbp_1 0} {tielo sg13g2_tielo {}} {dfrbpq sg13g2_dfrbpq_1 0}}
  {{tielo sg13g2_tielo {}} {inv sg13g2_inv_1 1} {nand2 sg13g2_nand2_1 1} {nor2 sg13g2_nor2_1 1}
   {a21oi sg13g2_a21oi_1 1} {buf2 sg13g2_buf_2 0}}
  {{tielo sg13g2_tielo {}} {o21ai sg13g2_o21ai_1 2} {mux2 sg13g2_mux2_1 2} {xor2 sg13g2_xor2_1 2}
   {buf8 sg13g2_buf_8 0}}
}
set gap_sites 1

# ----------------------------------------------------------------------------
# Grid and denser sites
# ----------------------------------------------------------------------------
# The base grid divides the core into equal squares of at most 200 um, one
# cluster in each square that holds rows. Each denser site is the centre of
# a 100 um bin that holds many of the unit's cells in run 46 (3_place.odb).
set reach       150.0
set max_pitch   200.0
set dense_sites {
  register_file         {1387 1187}
  register_file         {1687 1187}
  sequencer             { 887 1187}
  loop_processor        { 937  887}
  loop_processor        { 637 1087}
  acquisition_control   {1287 1987}
  acquisition_control   {1187 1787}
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The hub block holds the hub buffers, the 41 clock gates and their buf_16
# drivers (96 x 70 um in run 46), and the trunk stages are placed on the
# line from the clock pad to the hub after this plan is placed. Both are
# kept clear with room for the legaliser.
set hub_margin   80.0
set trunk_margin 25.0
set macro_halo   40.0

set pad [$block findInst u_pad_clk_core]
set pad_box [$pad getBBox]
set trunk_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {$core_bottom + 5.0}]
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
                 [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  lappend halos $halo
  lassign $halo x0 y0 x1 y1
  if {$trunk_x > $x0 && $trunk_x < $x1 && $trunk_y > $y0 && $trunk_y < $y1} {
    set trunk_x [expr {$x1 - $trunk_x < $trunk_x - $x0 ? $x1 + 5.0 : $x0 - 5.0}]
  }
}
set keepouts [list [list [expr {$hub_x - $hub_margin}] [expr {$hub_y - $hub_margin}] \
                         [expr {$hub_x + $hub_margin}] [expr {$hub_y + $hub_margin}]]]

proc segment_distance {px py ax ay bx by} {
  set dx [expr {$bx - $ax}]
  set dy [expr {$by - $ay}]
  set t [expr {(($px - $ax) * $dx + ($py - $ay) * $dy) / ($dx * $dx + $dy * $dy)}]
  set t [expr {max(0.0, min(1.0, $t))}]
  return [expr {hypot($px - $ax - $t * $dx, $py - $ay - $t * $dy)}]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
set site_width 0
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  set length [expr {[$row getSiteCount] * $site_width}]
  dict lappend rows $y [list $x [expr {$x + $length}] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_ys [lsort -integer [dict keys $rows]]

proc cell_width {master} {
  return [[[ord::get_db] findMaster $master] getWidth]
}

set cluster_width 0
foreach row $cluster_rows {
  set width 0
  foreach cell $row {
    incr width [expr {[cell_width [lindex $cell 1]] + $::gap_sites * $::site_width}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

# ----------------------------------------------------------------------------
# Legal footprint
# ----------------------------------------------------------------------------
set taken {}

proc row_orient {y x0 x1} {
  if {![dict exists $::rows $y]} { return "" }
  foreach segment [dict get $::rows $y] {
    lassign $segment start end orient
    if {$x0 >= $start && $x1 <= $end} { return $orient }
  }
  return ""
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A footprint in database units, lower-left at a site of a row, is legal
# when each of its rows carries it whole and it clears every keep-out and
# every cluster already placed by one row height.
proc footprint_legal {x row_index} {
  set dbu $::dbu
  if {$row_index + [llength $::cluster_rows] > [llength $::row_ys]} { return 0 }
  set x1 [expr {$x + $::cluster_width}]
  for {set i 0} {$i < [llength $::cluster_rows]} {incr i} {
    set y [lindex $::row_ys [expr {$row_index + $i}]]
    if {$i > 0 && $y != [lindex $::row_ys [expr {$row_index + $i - 1}]] + $::row_height} { return 0 }
    if {[row_orient $y $x $x1] eq ""} { return 0 }
  }
  set y0 [lindex $::row_ys $row_index]
  set box [list [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}] \
                [expr {$x1 / double($dbu)}] [expr {($y0 + $::cluster_height) / double($dbu)}]]
  foreach halo $::halos {
    if {[boxes_overlap $box $halo]} { return 0 }
  }
  foreach keepout $::keepouts {
    if {[boxes_overlap $box $keepout]} { return 0 }
  }
  lassign $box bx0 by0 bx1 by1
  foreach {px py} [list $bx0 $by0 $bx1 $by0 $bx0 $by1 $bx1 $by1 [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]] {
    if {[segment_distance $px $py $::trunk_x $::trunk_y $::hub_x $::hub_y] < $::trunk_margin} { return 0 }
  }
  set margin [expr {$::row_height / double($dbu)}]
  set grown [list [expr {$bx0 - $margin}] [expr {$by0 - $margin}] [expr {$bx1 + $margin}] [expr {$by1 + $margin}]]
  foreach other $::taken {
    if {[boxes_overlap $grown $other]} { return 0 }
  }
  return 1
}

# The legal footprint nearest to a point, searched in steps of 4.8 um and
# one row out to a radius, centred on the point. Returns {x row_index} or {}.
proc nearest_footprint {px py radius} {
  set dbu $::dbu
  set best {}
  set best_distance 1e9
  set step [expr {10 * $::site_width}]
  set half_x [expr {$::cluster_width / 2.0}]
  set half_y [expr {$::cluster_height / 2.0}]
  for {set index 0} {$index < [llength $::row_ys]} {incr index} {
    set y [lindex $::row_ys $index]
    set dy [expr {($y + $half_y) / $dbu - $py}]
    if {abs($dy) > $radius} continue
    set origin [expr {[$::core xMin]}]
    set first [expr {int(floor(($px - $radius) * $dbu - $half_x - $origin) / $step)}]
    set last  [expr {int(ceil(($px + $radius) * $dbu - $half_x - $origin) / $step)}]
    for {set k $first} {$k <= $last} {incr k} {
      set x [expr {$origin + $k * $step}]
      set dx [expr {($x + $half_x) / $dbu - $px}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance > $radius || $distance >= $best_distance} continue
      if {[footprint_legal $x $index]} {
        set best [list $x $index]
        set best_distance $distance
      }
    }
  }
  return $best
}

set clusters {}
proc add_cluster {px py radius kind} {
  set found [nearest_footprint $px $py $radius]
  if {$found eq {}} { return 0 }
  lassign $found x index
  set dbu $::dbu
  set y [lindex $::row_ys $index]
  lappend ::taken [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {($x + $::cluster_width) / double($dbu)}] [expr {($y + $::cluster_height) / double($dbu)}]]
  lappend ::clusters [list $x $index $kind]
  return 1
}

proc cluster_centre {cluster} {
  lassign $cluster x index
  set y [lindex $::row_ys $index]
  return [list [expr {($x + $::cluster_width / 2.0) / $::dbu}] [expr {($y + $::cluster_height / 2.0) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# Base grid first, each cluster within its own square; then the denser
# sites, each within 50 um of its point.
set columns [expr {int(ceil(($core_right - $core_left) / $max_pitch))}]
set pitch_x [expr {($core_right - $core_left) / $columns}]
set lines   [expr {int(ceil(($core_top - $core_bottom) / $max_pitch))}]
set pitch_y [expr {($core_top - $core_bottom) / $lines}]
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    add_cluster [expr {$core_left + ($i + 0.5) * $pitch_x}] [expr {$core_bottom + ($j + 0.5) * $pitch_y}] \
      [expr {$pitch_x / 2.0}] grid
  }
}
foreach {area point} $dense_sites {
  if {![add_cluster {*}$point 50.0 $area]} {
    utl::error FLW 991 "no room for the $area cluster near ($point)"
  }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Every fourth row is sampled each 10 um, against the clusters in 100 um
# bins around the sample. A cluster goes in at the farthest point until
# every sample lies within reach of one.
proc farthest_row_point {} {
  set bins [dict create]
  foreach cluster $::clusters {
    lassign [cluster_centre $cluster] cx cy
    dict lappend bins [list [expr {int($cx / 100)}] [expr {int($cy / 100)}]] [list $cx $cy]
  }
  set worst {0 0 0}
  set index 0
  foreach y $::row_ys {
    if {[incr index] % 4} continue
    set py [expr {($y + $::row_height / 2.0) / $::dbu}]
    foreach segment [dict get $::rows $y] {
      lassign $segment start end
      for {set x [expr {$start / double($::dbu)}]} {$x <= $end / double($::dbu)} {set x [expr {$x + 10.0}]} {
        set near 1e9
        set bin_x [expr {int($x / 100)}]
        set bin_y [expr {int($py / 100)}]
        for {set i -2} {$i <= 2} {incr i} {
          for {set j -2} {$j <= 2} {incr j} {
            set key [list [expr {$bin_x + $i}] [expr {$bin_y + $j}]]
            if {![dict exists $bins $key]} continue
            foreach centre [dict get $bins $key] {
              lassign $centre cx cy
              set near [expr {min($near, hypot($cx - $x, $cy - $py))}]
            }
          }
        }
        if {$near > [lindex $worst 0]} { set worst [list $near $x $py] }
      }
    }
  }
  return $worst
}

set added 0
while {1} {
  lassign [farthest_row_point] distance px py
  if {$distance <= $reach} break
  if {$added >= 40 || ![add_cluster $px $py 60.0 reach]} {
    utl::error FLW 992 [format "no cluster can reach the row point (%.1f, %.1f), %.1f um away" $px $py $distance]
  }
  incr added
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set clusters [lsort -command {apply {{a b} {
  lassign [cluster_centre $a] ax ay
  lassign [cluster_centre $b] bx by
  if {abs($ay - $by) > 1.0} { return [expr {$ay < $by ? -1 : 1}] }
  return [expr {$ax < $bx ? -1 : 1}]
}}} $clusters]

set stream [open $::env(SPARES_PLAN) w]
puts $stream "# Generated by scripts/spares_plan.tcl (make spares_plan) from [file tail $::env(SPARES_ODB)]."
puts $stream "# Spare cells, each placed FIRM at its lower-left corner in um; inputs name their tie cell."
puts $stream "cluster,kind,instance,master,x,y,orient,inputs"
set cells 0
set number 0
foreach cluster $clusters {
  lassign $cluster x index kind
  set name [format "c%02d" $number]
  incr number
  for {set r 0} {$r < [llength $cluster_rows]} {incr r} {
    set y [lindex $row_ys [expr {$index + $r}]]
    set cursor $x
    set orient [row_orient $y $x [expr {$x + $cluster_width}]]
    foreach cell [lindex $cluster_rows $r] {
      lassign $cell function master tie
      if {![info exists counter($function)]} { set counter($function) 0 }
      set instance spare_${name}_${function}_$counter($function)
      incr counter($function)
      set inputs {}
      if {$tie ne ""} {
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          lappend inputs "[$mterm getName]=spare_${name}_tielo_$tie"
        }
      }
      puts $stream [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s" $name $kind $instance $master \
        [expr {$cursor / double($dbu)}] [expr {$y / double($dbu)}] $orient [join [lsort $inputs] " "]]
      incr cursor [expr {[cell_width $master] + $gap_sites * $site_width}]
      incr cells
    }
  }
  array unset counter
}
close $stream

lassign [farthest_row_point] distance px py
utl::info FLW 993 [format "spare plan: %d clusters (%d on the grid of %.1f x %.1f um, %d denser, %d for reach), %d cells, farthest row point %.1f um from a cluster" \
  [llength $clusters] [llength [lsearch -all -index 2 $clusters grid]] $pitch_x $pitch_y \
  [expr {[llength $dense_sites] / 2}] $added $cells $distance]
