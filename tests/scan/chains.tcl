# ============================================================================
# chains.tcl : netlist and scan chain lengths of a database
# ============================================================================

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* bondpad_70x70} $::env(SCAN_NETLIST)

# The next link of a chain from a net: a flop's SCD, or the scan_out pad,
# found directly or through the buffers and delay cells that repair put on the
# way, and the pad's scan_en gate.
proc next_link {net pad depth} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SCD"} { return [list flop $inst] }
    if {[$inst getName] eq $pad} { return [list pad $inst] }
  }
  if {$depth == 0} { return {} }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set through_gate [expr {[string match scan_out_gate_* [$inst getName]] && [[$pin getMTerm] getName] eq "A"}]
    if {[$pin isInputSignal] && ([regexp {^sg13g2_(buf|dlygate)} $master] || $through_gate)} {
      set found [next_link [[$inst findITerm X] getNet] $pad [expr {$depth - 1}]]
      if {$found ne {}} { return $found }
    }
  }
  return {}
}

set out [open $::env(SCAN_CHAINS) w]
set stitched [dict create]
for {set chain 0} {$chain < 4} {incr chain} {
  set pad    u_pad_scan_out_$chain
  set net    [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set length 0
  while {1} {
    set link [next_link $net $pad 20]
    if {$link eq {}} { error "chain $chain is broken after $length flops at net [$net getName]" }
    if {[lindex $link 0] eq "pad"} break
    incr length
    dict set stitched [[lindex $link 1] getName] 1
    set net [[[lindex $link 1] findITerm Q] getNet]
  }
  puts $out "$chain $length"
}
close $out

# ----------------------------------------------------------------------------
# Flops off the chains
# ----------------------------------------------------------------------------
# Only the spare flops (spare_*) may stay off the chains. Clock gates and
# SRAMs are not flops.
set spares {}
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
  if {![$master isSequential] && [$master findMTerm CLK] eq "NULL"} continue
  if {[dict exists $stitched [$inst getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  } else {
    lappend loose [$inst getName]
  }
}
set stream [open $::env(SCAN_SPARES) w]
foreach name [lsort $spares] {
  puts $stream $name
}
close $stream
puts "scan: [llength $spares] spare flops off the chains"
if {[llength $loose]} {
  error "[llength $loose] flops are neither on a chain nor spares: [lrange [lsort $loose] 0 9]"
}
