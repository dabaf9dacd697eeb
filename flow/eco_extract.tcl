# ============================================================================
# eco_extract.tcl : sign-off parasitics of a routed database
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the ECO session reads only the SPEF.
read_db $::env(ECO_EXTRACT_ODB)

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# Sign-off extracts with these cut resistances (ohm per cut) in place of the
# technology LEF's, which are ten times lower.
set cut_resistance {
    Cont     22.0
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
set out_dir $::env(ECO_EXTRACT_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out_dir/nominal.spef

# ----------------------------------------------------------------------------
# Corner copies
# ----------------------------------------------------------------------------
# Sign-off scales the extracted capacitance by its unit: 1.12 pF at the slow
# corner and 0.88 pF at the fast one.
set stream [open $out_dir/nominal.spef]
set text [read $stream]
close $stream
foreach {corner unit} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" scaled] != 1} {
    error "no capacitance unit of 1 PF in $out_dir/nominal.spef"
  }
  set stream [open $out_dir/$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
}
file delete $out_dir/nominal.spef
