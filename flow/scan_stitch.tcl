# ============================================================================
# scan_stitch.tcl : four scan chains stitched by placement
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set chain_count 4

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} { utl::error FLW 931 "pad $pad not found" }
  return [[$inst findITerm $pin] getNet]
}

# ----------------------------------------------------------------------------
# Scan flops and the enable
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 932 "only [llength $flops] scan flops found"
}

set enable_net [pad_net u_pad_scan_en p2c]
foreach flop $flops {
  set pin [$flop findITerm SCE]
  $pin disconnect
  $pin connect $enable_net
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The core is cut into four upright strips with equal numbers of flops. Each
# chain climbs the west half of its strip and comes down the east half, so
# both of its ends lie near the scan pads on the south side.
proc flop_x {flop} { return [lindex [$flop getLocation] 0] }
proc flop_y {flop} { return [lindex [$flop getLocation] 1] }

set by_x [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set half  [expr {[llength $strip] / 2}]
  set up    [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [lrange $strip 0 [expr {$half - 1}]]]
  set down  [lsort -command {apply {{a b} {expr {[flop_y $b] - [flop_y $a]}}}} [lrange $strip $half end]]
  set order [concat $up $down]

  # A chain must not end on the first stage of a synchroniser, whose output
  # may be metastable. Swap such a flop with the nearest one before it.
  set end [expr {[llength $order] - 1}]
  set index $end
  while {$index >= 0 && [string match *stage1* [[lindex $order $index] getName]]} { incr index -1 }
  if {$index < 0} { utl::error FLW 933 "chain $chain holds only synchroniser stages" }
  if {$index != $end} {
    set swapped [lindex $order $index]
    lset order $index [lindex $order $end]
    lset order $end $swapped
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {flop} {
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$flop getName]_q"]
    $pin connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [pad_net u_pad_scan_in_$chain p2c]
  foreach flop [lindex $chains $chain] {
    set pin [$flop findITerm SCD]
    $pin disconnect
    $pin connect $net
    set net [output_net $flop]
  }

  # The chain reaches its pad through an AND gate with scan_en, so the pad
  # is held low outside shift, as the RTL's tie cell held it. Functional
  # mode then has no path from the last flop to the 10 pF board load.
  set last_flop [lindex [lindex $chains $chain] end]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$chain]
  $gate setLocation {*}[$last_flop getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable_net
  set net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $net

  # The RTL ties each scan output low until the chain takes the pad over.
  set pad_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set tie_net [$pad_pin getNet]
  $pad_pin disconnect
  $pad_pin connect $net
  if {$tie_net ne "NULL"} {
    set loads 0
    foreach pin [$tie_net getITerms] {
      if {[$pin isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach pin [$tie_net getITerms] { odb::dbInst_destroy [$pin getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 934 "scan chain $chain: [llength [lindex $chains $chain]] flops, ends at [[lindex [lindex $chains $chain] end] getName]"
}
