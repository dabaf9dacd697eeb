# ============================================================================
# sram_pins.tcl : buffers at the SRAM pin edge
# ============================================================================

# The SRAM pins all lie on one edge, and their limits are tight (0.595 ns of
# slew at the inputs, 64 fF at the outputs). Run 15 broke both on nets whose
# far end lay hundreds of microns away, which only the routed wires showed.
# Each such net gets a buffer at the pin before the tree and routing: an
# output drives the rest of its net through it, and an input is driven by it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The scan stitch and the gate moves change nets behind the estimator's back,
# and insert_buffer stops on stale parasitics (EST-0104).
estimate_parasitics -placement

set reach [expr {150 * $dbu}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_centre {term} {
  if {[string match "*dbITerm*" $term]} {
    set box [[$term getInst] getBBox]
  } else {
    set box [$term getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from the pin to the farthest other pin of its net
proc far_end {iterm} {
  lassign [pin_centre $iterm] x y
  set far 0
  set net [$iterm getNet]
  foreach other [concat [$net getITerms] [$net getBTerms]] {
    if {$other eq $iterm} {
      continue
    }
    lassign [term_centre $other] ox oy
    set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
  }
  return $far
}

set outputs 0
set inputs  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match "*CLK" [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[far_end $iterm] < $reach} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
        -buffer_name sram_out -net_name sram_out_net
      incr outputs
    } elseif {[$iterm isInputSignal] && [llength [$net getITerms]] > 1} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
        -buffer_name sram_in -net_name sram_in_net
      incr inputs
    }
  }
}
utl::info FLW 975 "SRAM pin buffers: $outputs on outputs, $inputs on inputs"
