# ============================================================================
# set_rc.tcl : wire RC per routing layer for caorle_chip
# ============================================================================

# Fitted by scripts/derive_rc.py to run 15: extracted net
# capacitance and resistance of 34,630 nets against their routed length per
# layer. Units are kohm and pF per um, and kohm per via.
# Metal1 carries too little wire to fit and takes the Metal2 values.

# ----------------------------------------------------------------------------
# Layer values
# ----------------------------------------------------------------------------
# Capacitance is given per corner because the sign-off SPEF of each corner
# scales it in its C_UNIT. Without corners named slow and fast, the slow
# values apply to every corner.
#            layer      resistance  slow cap    fast cap
set rc_layers {
    {Metal1     4.3736E-04  1.5439E-04  1.2130E-04}
    {Metal2     4.3736E-04  1.5439E-04  1.2130E-04}
    {Metal3     4.4074E-04  1.7790E-04  1.3978E-04}
    {Metal4     4.3424E-04  1.6196E-04  1.2725E-04}
    {Metal5     4.3993E-04  1.9292E-04  1.5158E-04}
}

#            via        resistance
set rc_vias {
    {Via1       2.0098E-02}
    {Via2       2.0065E-02}
    {Via3       2.0048E-02}
    {Via4       2.0052E-02}
}

# Wire RC for placement, from the routed layer mix of each class
#            class      resistance  slow cap    fast cap
set rc_wires {
    {-signal    1.4162E-03  1.7482E-04  1.3736E-04}
    {-clock     1.7247E-03  1.7020E-04  1.3373E-04}
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
set rc_corners {}
foreach {corner column} {slow 2 fast 3} {
    if {[sta::find_scene $corner] ne "NULL"} { lappend rc_corners [list -corner $corner] $column }
}
if {![llength $rc_corners]} { set rc_corners [list {} 2] }

foreach {corner column} $rc_corners {
    foreach entry $rc_layers {
        set_layer_rc {*}$corner -layer [lindex $entry 0] -resistance [lindex $entry 1] \
            -capacitance [lindex $entry $column]
    }
    foreach entry $rc_vias {
        set_layer_rc {*}$corner -via [lindex $entry 0] -resistance [lindex $entry 1]
    }
    foreach entry $rc_wires {
        set_wire_rc {*}$corner [lindex $entry 0] -resistance [lindex $entry 1] \
            -capacitance [lindex $entry $column]
    }
}

# Not on signal routes, kept from the platform
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
