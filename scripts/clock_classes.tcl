# ============================================================================
# clock_classes.tcl : clock tree cells by their place above or below a gate
# ============================================================================

proc fail {message} {
  puts stderr "clock_classes: FAIL $message"
  exit 1
}

foreach name {CLASSES_ODB CLASSES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(CLASSES_ODB)]} { fail "cannot read $::env(CLASSES_ODB)" }
read_db $::env(CLASSES_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Walk down each clock from its pad
# ----------------------------------------------------------------------------
# A cell that drives a clock net is a tree cell. Below a unit clock gate the
# tree is gated; above every gate it runs in idle too. The sample and SPI
# clocks have no gate and are listed apart. They are walked first, since the
# test clock multiplexers also join them to the clk_core tree.
proc drives_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $net
    }
  }
  return ""
}

set classes [dict create]
foreach {pad class} {u_pad_adc_clk sample u_pad_spi_sclk spi u_pad_clk_core core} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} { fail "pad $pad not found" }
  set queue [list [list [[$inst findITerm p2c] getNet] ${class}_ungated]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net state
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [$load getName]
      if {[dict exists $classes $name]} {
        continue
      }
      set out [drives_clock_net $load]
      if {$out eq ""} {
        continue
      }
      if {[string match "sg13g2_*lgcp_*" [[$load getMaster] getName]]} {
        dict set classes $name clock_gate
        lappend queue [list $out ${class}_gated]
      } else {
        dict set classes $name ${state}_tree
        lappend queue [list $out $state]
      }
    }
  }
}
if {[dict size [dict filter $classes value core_ungated_tree]] == 0} {
  fail "no tree cell found below the clk_core pad"
}

set stream [open $::env(CLASSES_OUT) w]
puts $stream "instance\tclass"
dict for {name class} $classes {
  puts $stream "[string map {\\ {}} $name]\t$class"
}
close $stream
foreach class [lsort -unique [dict values $classes]] {
  puts [format "%-22s %6d cells" $class [llength [dict keys [dict filter $classes value $class]]]]
}
