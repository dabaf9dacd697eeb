# ============================================================================
# handoff.tcl : abstract, netlist and timing model of the chip
# ============================================================================

proc fail {message} {
    puts stderr "handoff: FAIL $message"
    exit 1
}

foreach name {HANDOFF_STEP HANDOFF_ODB HANDOFF_LIBS HANDOFF_OUT HANDOFF_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set out  $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)

# ----------------------------------------------------------------------------
# Design and Liberty
# ----------------------------------------------------------------------------
foreach file [concat $::env(HANDOFF_ODB) $::env(HANDOFF_LIBS)] {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

switch $::env(HANDOFF_STEP) {
    views {
        # --------------------------------------------------------------------
        # Abstract and netlists
        # --------------------------------------------------------------------
        write_abstract_lef $out/$design.lef

        # Fillers, taps and cells without signal pins or Liberty are left
        # out. Antenna diodes stay, unlike in the flow's own 6_final.v,
        # because the extracted nets run through their pins and a netlist
        # without them leaves those nets partly unannotated.
        set physical_only {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set type [$master getType]
                set signal_pins [lmap mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set mterm
                }]
                if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
                    || (![llength $signal_pins] && [get_lib_cells -quiet */[$master getName]] eq "")} {
                    lappend physical_only [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_only $out/$design.v
        write_verilog -include_pwr_gnd -remove_cells $physical_only $out/${design}_pg.v

        # --------------------------------------------------------------------
        # Constraints for the timing models
        # --------------------------------------------------------------------
        # write_timing_model adds a port's driving cell to every arc from
        # that port, so the models are made from the functional SDC as
        # written back by the timer, without its set_driving_cell lines.
        read_sdc $out/${design}_func.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $work/func_written.sdc

        set written [open $work/func_written.sdc]
        set model   [open $work/func_model.sdc w]
        set dropped 0
        while {[gets $written line] >= 0} {
            if {[string match "set_driving_cell *" $line]} {
                incr dropped
                continue
            }
            puts $model $line
        }
        close $written
        close $model
        if {!$dropped} { fail "no set_driving_cell found in $work/func_written.sdc" }
        puts "handoff: $dropped set_driving_cell lines left out of $work/func_model.sdc"
    }

    model {
        # --------------------------------------------------------------------
        # Timing model of one corner
        # --------------------------------------------------------------------
        # Only this corner is loaded. With several, the model of the fast
        # corner takes the slow delays and hides its hold misses.
        foreach name {HANDOFF_CORNER HANDOFF_SPEF} {
            if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
        }
        set corner $::env(HANDOFF_CORNER)
        set spef   $::env(HANDOFF_SPEF)
        if {![file readable $spef] || [file size $spef] == 0} { fail "cannot read $spef" }

        read_sdc $work/func_model.sdc
        read_spef $spef
        report_parasitic_annotation
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3

        write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
    }

    default { fail "unknown step $::env(HANDOFF_STEP)" }
}
