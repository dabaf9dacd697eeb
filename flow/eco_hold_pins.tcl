# ============================================================================
# eco_hold_pins.tcl : endpoints short of the hold margin
# ============================================================================

# Runs in a session of its own on sign-off's extraction, so the editing
# session never holds read parasitics.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_HOLD_ODB)

set ::clock_tree_built 1
source $::env(POST_TREE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_HOLD_SPEF_DIR)/$corner.spef
}

# ----------------------------------------------------------------------------
# Hold endpoints below the margin, at either corner
# ----------------------------------------------------------------------------
set margin $::env(HOLD_SLACK_MARGIN)
set report $::env(ECO_HOLD_PINS).rpt
set worst [dict create]
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 4 > $report
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line match pin slack]} continue
    if {$slack >= $margin} continue
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Setup slack at the same pins
# ----------------------------------------------------------------------------
set stream [open $::env(ECO_HOLD_PINS) w]
dict for {pin slack} $worst {
  set setup [get_property [get_pins $pin] slack_max]
  puts $stream [format "%s %.4f %.4f" $pin $slack $setup]
}
close $stream
puts "eco_hold: [dict size $worst] endpoints below the hold margin of $margin ns"
