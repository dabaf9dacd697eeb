# ============================================================================
# eco_clock_pins.tcl : clock pins over the slew limit at typical
# ============================================================================

# Sign-off holds every clock pin to 150 ps of slew at the typical corner, on
# the nominal extraction. The slow corner's copy is scaled back to nominal.
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach library $::env(ADDITIONAL_TYP_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_CLOCK_ODB)

set ::clock_tree_built 1
source $::env(POST_TREE_SDC)
set_propagated_clock [all_clocks]

set stream [open $::env(ECO_CLOCK_SPEF_DIR)/slow.spef]
set text [read $stream]
close $stream
if {[regsub {\*C_UNIT 1.12 PF} $text "*C_UNIT 1 PF" text] != 1} {
  error "no capacitance unit of 1.12 PF in $::env(ECO_CLOCK_SPEF_DIR)/slow.spef"
}
set nominal $::env(ECO_CLOCK_SPEF_DIR)/typ.spef
set stream [open $nominal w]
puts -nonewline $stream $text
close $stream
unset text
read_spef $nominal

# ----------------------------------------------------------------------------
# Clock pins of registers, SRAMs and gates over the limit
# ----------------------------------------------------------------------------
set limit $::env(ECO_CLOCK_SLEW)
set stream [open $::env(ECO_CLOCK_PINS) w]
set count 0
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK */A_BIST_CLK */B_BIST_CLK}] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$driver eq ""} continue
  puts $stream [format "%s %s %.4f" [get_full_name $pin] [get_full_name $driver] $slew]
  incr count
}
close $stream
puts "eco_clock: $count clock pins over $limit ns at the typical corner"
