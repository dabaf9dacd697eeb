# ============================================================================
# make_bad.tcl : damaged copies of a database for the spare check
# ============================================================================

read_db $::env(BAD_ODB)
set block [ord::get_db_block]

# A spare and its tie nets are dont_touch, which odb enforces on each edit
proc spare {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no spare $name in $::env(BAD_ODB)" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }
  return $inst
}

# ----------------------------------------------------------------------------
# One fault a copy
# ----------------------------------------------------------------------------
switch $::env(BAD_CASE) {
  missing {
    odb::dbInst_destroy [spare $block spare_c00_nand2_0]
  }
  moved {
    set inst [spare $block spare_c01_xor2_0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 4800}] $y
    $inst setPlacementStatus FIRM
  }
  resized {
    [spare $block spare_c02_nor2_0] swapMaster [[ord::get_db] findMaster sg13g2_nor2_2]
  }
  untied {
    set iterm [[spare $block spare_c03_mux2_0] findITerm S]
    $iterm disconnect
  }
  connected {
    set net [odb::dbNet_create $block bad_spare_load]
    [[spare $block spare_c04_inv_0] findITerm Y] connect $net
    set load [[spare $block spare_c04_buf2_0] findITerm A]
    $load disconnect
    $load connect $net
  }
  touchable {
    [$block findInst spare_c06_a21oi_0] setDoNotTouch 0
  }
  unfixed {
    [$block findInst spare_c07_o21ai_0] setPlacementStatus PLACED
  }
  tie_net_touchable {
    [[[$block findInst spare_c08_tielo_0] findITerm L_LO] getNet] setDoNotTouch 0
  }
  overloaded {
    set iterm [[spare $block spare_c09_xor2_0] findITerm A]
    set net [[[spare $block spare_c09_tielo_0] findITerm L_LO] getNet]
    $iterm disconnect
    $iterm connect $net
  }
  unpowered {
    [[spare $block spare_c10_nand2_0] findITerm VDD] disconnect
  }
  loose_flop {
    [spare $block spare_c05_dfrbp_0] rename loose_flop
  }
  default {
    error "unknown case $::env(BAD_CASE)"
  }
}
write_db $::env(BAD_OUT)
