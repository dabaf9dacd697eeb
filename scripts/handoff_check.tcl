# ============================================================================
# handoff_check.tcl : hand-off views read back by their tools
# ============================================================================

proc fail {message} {
    puts stderr "handoff_check: FAIL $message"
    exit 1
}

proc need {args} {
    foreach name $args {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
}

proc readable {args} {
    foreach file $args {
        if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty" }
    }
}

# Worst slack of one kind, which must come from a timed path
proc slack {min_max} {
    set value [worst_slack -$min_max]
    if {$value eq "" || abs($value) > 1e20} { fail "no $min_max path was timed" }
    return [format %.3f $value]
}

need CHECK_STEP CHECK_LIBS CHECK_SDC
readable {*}$::env(CHECK_LIBS) $::env(CHECK_SDC)
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }

switch $::env(CHECK_STEP) {
    abstract {
        # --------------------------------------------------------------------
        # LEF abstract
        # --------------------------------------------------------------------
        # Run in openroad: the abstract and the timing model are read as an
        # integrator reads them, and the chip is placed as one instance.
        need CHECK_TECH_LEF CHECK_LEF CHECK_MODEL CHECK_DESIGN CHECK_WORK
        readable $::env(CHECK_TECH_LEF) $::env(CHECK_LEF) $::env(CHECK_MODEL)
        set design $::env(CHECK_DESIGN)
        read_lef $::env(CHECK_TECH_LEF)
        read_lef $::env(CHECK_LEF)

        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} { fail "$::env(CHECK_LEF) holds no macro $design" }
        if {![$master isBlock]} { fail "$design is not CLASS BLOCK in $::env(CHECK_LEF)" }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$width <= 0 || $height <= 0} { fail "$design has no size in $::env(CHECK_LEF)" }

        set lef_pins {}
        set supply_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supply_pins [$mterm getName]
                continue
            }
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
        puts [format "handoff_check: LEF %s %.3f x %.3f um, %d signal and %d supply pins" \
                  $design $width $height [dict size $lef_pins] [llength $supply_pins]]

        # --------------------------------------------------------------------
        # Liberty model
        # --------------------------------------------------------------------
        read_liberty $::env(CHECK_MODEL)
        set cell [get_lib_cells -quiet */$design]
        if {[llength $cell] != 1} { fail "$::env(CHECK_MODEL) holds no single cell $design" }
        # Buses are listed both whole and by bit, and only the bits are kept.
        set lib_pins [lmap pin [get_lib_pins -quiet [get_full_name $cell]/*] { get_name $pin }]
        set lib_pins [lsort [lmap name $lib_pins { if {[lsearch -glob $lib_pins "$name\\\[*"] >= 0} continue; set name }]]
        set lef_names [lsort [concat [dict keys $lef_pins] $supply_pins]]
        if {$lib_pins ne $lef_names} {
            fail "the Liberty pins of $design ($lib_pins) differ from the LEF pins ($lef_names)"
        }

        # --------------------------------------------------------------------
        # One instance of the chip
        # --------------------------------------------------------------------
        # The wrapper's ports take the chip's names, so the chip's own SDC
        # applies to it unchanged.
        set buses [dict create]
        foreach name [lsort -dictionary [dict keys $lef_pins]] {
            if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
                dict lappend buses $base $index
            } else {
                dict set buses $name {}
            }
        }
        set wrapper $::env(CHECK_WORK)/${design}_top.v
        set file [open $wrapper w]
        puts $file "module ${design}_top ([join [dict keys $buses] {, }]);"
        dict for {base indices} $buses {
            set direction [dict get $lef_pins [expr {$indices eq "" ? $base : "$base\[[lindex $indices 0]\]"}]]
            set range [expr {$indices eq "" ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
            puts $file "  $direction $range$base;"
        }
        set connections [lmap base [dict keys $buses] { string cat ".$base" "($base)" }]
        puts $file "  $design u_chip ([join $connections {, }]);"
        puts $file "endmodule"
        close $file

        read_verilog $wrapper
        link_design ${design}_top
        set instance [[ord::get_db_block] findInst u_chip]
        if {$instance eq "NULL" || [[$instance getMaster] getName] ne $design} {
            fail "u_chip is not an instance of $design"
        }

        read_sdc $::env(CHECK_SDC)
        report_checks -path_delay max -digits 3
        report_checks -path_delay min -digits 3
        puts "handoff_check: model [file tail $::env(CHECK_MODEL)] setup [slack max] ns, hold [slack min] ns"
    }

    netlist {
        # --------------------------------------------------------------------
        # Netlist and parasitics
        # --------------------------------------------------------------------
        # Run in sta. The supply netlist is read without parasitics.
        need CHECK_NETLIST CHECK_DESIGN
        readable $::env(CHECK_NETLIST)
        read_verilog $::env(CHECK_NETLIST)
        link_design $::env(CHECK_DESIGN)
        read_sdc $::env(CHECK_SDC)
        set_propagated_clock [all_clocks]

        set parasitics "none"
        if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
            readable $::env(CHECK_SPEF)
            read_spef $::env(CHECK_SPEF)
            # The bond pad nets carry no wire and clock tree dummy loads drive
            # nothing, so they stay without parasitics. Every other driver
            # must be annotated in full.
            with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
            if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
                      $annotation -> count drivers partial]} {
                fail "cannot read the annotation report of $::env(CHECK_SPEF)"
            }
            set bond_pad 0
            set unloaded 0
            set unannotated {}
            foreach line [split [string trim $drivers] \n] {
                set name [string trim $line]
                if {[get_ports -quiet $name] ne ""} {
                    incr bond_pad
                    continue
                }
                set net [get_nets -quiet -of_objects [get_pins $name]]
                if {$net in {{} NULL}} {
                    incr unloaded
                } elseif {[get_ports -quiet -of_objects $net] ne ""} {
                    incr bond_pad
                } elseif {[get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
                    incr unloaded
                } else {
                    lappend unannotated $name
                }
            }
            puts "handoff_check: $count drivers without parasitics, $bond_pad on bond pad nets and $unloaded without loads"
            if {[llength $unannotated]} {
                fail "[llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 9]"
            }
            if {$partial} { fail "$partial drivers have partial parasitics" }
            set parasitics [file tail $::env(CHECK_SPEF)]
        }

        report_checks -path_delay max -digits 3
        report_checks -path_delay min -digits 3
        puts "handoff_check: [file tail $::env(CHECK_NETLIST)] [file tail $::env(CHECK_SDC)] parasitics $parasitics\
              setup [slack max] ns, hold [slack min] ns"
    }

    default { fail "unknown step $::env(CHECK_STEP)" }
}
