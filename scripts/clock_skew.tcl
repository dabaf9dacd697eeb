# ============================================================================
# clock_skew.tcl : core clock skew between timed sink pairs
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
proc fail {message} {
    puts stderr "clock_skew: FAIL $message"
    exit 1
}

foreach name {SKEW_ODB SKEW_CORNER SKEW_LIBS SKEW_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner     $::env(SKEW_CORNER)
set sdc        [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "flow/constraints/func.sdc"}]
set spef       [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
set estimate   [expr {[info exists ::env(SKEW_ESTIMATE)] ? $::env(SKEW_ESTIMATE) : ""}]
set judged     [expr {[info exists ::env(SKEW_JUDGED)] && $::env(SKEW_JUDGED) eq "1"}]
set limit      0.6
set tolerance  0.002
set pair_count 5

set_thread_count 1

# ----------------------------------------------------------------------------
# Design, Liberty and parasitics
# ----------------------------------------------------------------------------
foreach file [concat $::env(SKEW_ODB) $::env(SKEW_LIBS) $sdc] {
    if {![file readable $file]} { fail "cannot read $file" }
}
if {[catch {
    foreach lib $::env(SKEW_LIBS) { read_liberty $lib }
    read_db $::env(SKEW_ODB)
    read_sdc $sdc
} message]} { fail "$corner: $message" }
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    if {![file readable $spef]} { fail "cannot read $spef" }
    if {[catch { read_spef $spef } message]} { fail "$corner: $message" }
    set parasitics "SPEF $spef"
} elseif {$estimate eq "global_route"} {
    # Without a SPEF the global router's wires stand in, which is good for
    # trends only, since detailed routing lengthens the clock nets.
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
} else {
    fail "give SKEW_SPEF, or SKEW_ESTIMATE=global_route"
}

# Skew is a property of the tree, so the clock uncertainty is taken out.
# That also lets the path ends' own skew figure be compared directly below.
if {[get_clocks -quiet clk_core] eq ""} { fail "$sdc defines no clock clk_core" }
set_clock_uncertainty -setup 0.0 [get_clocks clk_core]
set_clock_uncertainty -hold  0.0 [get_clocks clk_core]
sta::set_crpr_enabled 1
sta::set_crpr_mode same_pin
report_worst_slack -max -digits 3

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# A sink is a register clock pin or an SRAM clock pin on clk_core. The cells
# that pass a clock on (buffers, gates, muxes) are the tree, and cells with
# no output (antenna diodes) are loads without timing. all_registers ignores
# case analysis, so it also lists the sample and SPI registers behind the
# test muxes, and only pins that carry clk_core are kept.
set registers [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] { dict set registers [get_full_name $pin] 1 }
set tree_cells [dict create]
set driving_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set cell [get_full_name [$pin instance]]
    dict set driving_cells $cell 1
    if {[llength [get_property $pin clocks]]} { dict set tree_cells $cell 1 }
}

set sinks {}
set sink_index [dict create]
set register_count 0
set diode_count 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"clk_core" ni $clocks} continue
    set name [get_full_name $pin]
    set cell [get_full_name [$pin instance]]
    if {[dict exists $tree_cells $cell]} continue
    if {![dict exists $driving_cells $cell]} {
        incr diode_count
        continue
    }
    if {[llength $clocks] > 1} { fail "$name takes more than one clock ($clocks)" }
    if {[dict exists $registers $name]} {
        incr register_count
    } elseif {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        fail "$name is on clk_core but is neither a register nor an SRAM clock pin"
    }
    dict set sink_index $name [llength $sinks]
    lappend sinks $pin
}
if {!$register_count} { fail "no register on clk_core found" }

# ----------------------------------------------------------------------------
# Launch and capture pairs
# ----------------------------------------------------------------------------
# A pair is a sink whose register or SRAM starts a path into a timing check
# of another sink, found from the data, scan and reset inputs back to their
# startpoints. An SRAM input belongs to the clock pin of its own port.
proc capture_pin {pin} {
    set name [get_full_name $pin]
    set cell [get_full_name [$pin instance]]
    if {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} { return "" }
    if {![regexp {/([A-Z])_(BIST_)?[A-Z]+(\[[0-9]+\])?$} $name -> port bist]} { return "" }
    return "$cell/${port}_${bist}CLK"
}

set pairs {}
foreach pin $sinks {
    set capture [dict get $sink_index [get_full_name $pin]]
    set is_sram [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]
    set inputs {}
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {$input eq $pin} continue
        if {$is_sram && [capture_pin $input] ne [get_full_name $pin]} continue
        lappend inputs $input
    }
    if {![llength $inputs]} continue
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
        set start_name [get_full_name $start]
        if {![dict exists $sink_index $start_name]} continue
        lappend pairs [list [dict get $sink_index $start_name] $capture]
    }
}
set pairs [lsort -unique $pairs]
if {![llength $pairs]} { fail "$corner: no timing path between two clk_core sinks" }

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Every sink takes the rising edge, so the rise arrival is read: the latest
# with the late derate, the earliest with the early one. The tree pins are
# kept for each sink, so that the common pin of a pair can be found.
proc arrival {pin min_max} {
    set best ""
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
        if {$path eq "NULL"} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$best eq "" || ($min_max eq "max" ? $time > $best : $time < $best)} { set best $time }
    }
    if {$best eq ""} { fail "no clock arrival at [get_full_name $pin]" }
    return $best
}

set tree_pins [dict create]
proc tree_path {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { fail "no clock path to [get_full_name $pin]" }
    set names {}
    foreach tree_pin [$path pins] {
        set name [get_full_name $tree_pin]
        dict set ::tree_pins $name $tree_pin
        lappend names $name
    }
    return [lreverse $names]
}

set tree_paths [lmap pin $sinks { tree_path $pin }]

# A SPEF that reads cleanly can still miss nets, so every driver in the
# tree must be annotated. The clock port's own net ends on the pad and has
# no wire, so it is left out.
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    foreach word [regexp -all -inline {\S+} $annotation] {
        if {[dict exists $tree_pins $word] && ![[dict get $tree_pins $word] is_top_level_port]} { lappend missing $word }
    }
    if {![regexp {unannotated} $annotation]} { fail "$corner: no annotation report from $spef" }
    if {[llength $missing]} { fail "$corner: [llength $missing] clock tree drivers without parasitics in $spef, first [lindex $missing 0]" }
}

# Arrivals at every sink and tree pin, late and early
proc read_arrivals {} {
    set late  [dict create]
    set early [dict create]
    dict for {name pin} $::tree_pins {
        dict set late  $name [arrival $pin max]
        dict set early $name [arrival $pin min]
    }
    return [list $late $early]
}

# Common pin of two sinks, the last pin that their tree paths share
proc common_pin {launch capture} {
    set launch_path  [lindex $::tree_paths $launch]
    set capture_path [lindex $::tree_paths $capture]
    set common ""
    foreach a $launch_path b $capture_path {
        if {$a ne $b} break
        set common $a
    }
    if {$common eq ""} { fail "no common clock pin for [lindex $launch_path end] and [lindex $capture_path end]" }
    return $common
}
set common_pins [lmap pair $pairs { common_pin {*}$pair }]

# Skew of each pair in both senses: launch late against capture early (the
# setup side) and capture late against launch early (the hold side), less
# the derate difference at the common pin when CRPR is on.
proc measure {late early with_crpr} {
    set results {}
    foreach pair $::pairs common $::common_pins {
        lassign $pair launch capture
        set launch_name  [lindex $::tree_paths $launch end]
        set capture_name [lindex $::tree_paths $capture end]
        set crpr [expr {$with_crpr ? [dict get $late $common] - [dict get $early $common] : 0.0}]
        set setup_skew [expr {[dict get $late $launch_name] - [dict get $early $capture_name] - $crpr}]
        set hold_skew  [expr {[dict get $late $capture_name] - [dict get $early $launch_name] - $crpr}]
        lappend results [list $launch_name $capture_name $setup_skew $hold_skew $crpr]
    }
    return [list [lsort -real -decreasing -index 2 $results] [lsort -real -decreasing -index 3 $results]]
}

# ----------------------------------------------------------------------------
# Cross-check against path ends
# ----------------------------------------------------------------------------
# OpenSTA's own skew of a path end is launch minus capture clock arrival less
# its CRPR, with the uncertainty, set to zero above, added. On a hold path
# end that subtracts the CRPR from early launch minus late capture, so the
# credit counts against it there, and the comparison allows for that. The
# worst pairs and a spread of others must agree, or the measurement fails.
proc data_inputs {capture_name} {
    set pin [get_pins $capture_name]
    set inputs {}
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {$input eq $pin} continue
        set sram_clock [capture_pin $input]
        if {$sram_clock ne "" && $sram_clock ne $capture_name} continue
        lappend inputs $input
    }
    return $inputs
}

proc path_skew {launch_name capture_name min_max} {
    set ends [find_timing_paths -path_delay $min_max -from [get_pins $launch_name] \
                  -to [data_inputs $capture_name] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "" }
    return [expr {abs([[lindex $ends 0] clk_skew] * 1e9)}]
}

proc cross_check {label entries sense min_max} {
    set checked 0
    foreach entry $entries {
        lassign $entry launch_name capture_name setup_skew hold_skew crpr
        set own [expr {abs($sense eq "setup" ? $setup_skew : $hold_skew + 2.0 * $crpr)}]
        set timed [path_skew $launch_name $capture_name $min_max]
        if {$timed eq ""} continue
        if {abs($timed - $own) > $::tolerance} {
            fail [format "%s: %s %s skew %.4f ns from %s to %s, path end gives %.4f ns" \
                      $::corner $label $sense $own $launch_name $capture_name $timed]
        }
        incr checked
    }
    if {!$checked} { error "$::corner: $label $sense, no path end found to cross-check" }
    return $checked
}

# Worst pair that STA times, since an exception can leave a pair untimed
proc timed_worst {label sorted sense min_max} {
    set skipped 0
    foreach entry $sorted {
        if {[catch { cross_check $label [list $entry] $sense $min_max }]} {
            if {[incr skipped] > 200} break
            continue
        }
        return $entry
    }
    fail "$::corner: $label $sense, none of the $skipped worst pairs has a timed path"
}

proc spread {results} {
    set step [expr {max(1, [llength $results] / 20)}]
    set picked {}
    for {set i 0} {$i < [llength $results]} {incr i $step} { lappend picked [lindex $results $i] }
    return $picked
}

# ----------------------------------------------------------------------------
# Skew with derates, with and without CRPR, and without derates
# ----------------------------------------------------------------------------
lassign [read_arrivals] late early
lassign [measure $late $early 1] crpr_setup crpr_hold
set crpr_worst_setup [timed_worst "derates and CRPR" $crpr_setup setup max]
set crpr_worst_hold  [timed_worst "derates and CRPR" $crpr_hold hold min]
set checks [cross_check "derates and CRPR" [concat [lrange $crpr_setup 0 [expr {$pair_count - 1}]] [spread $crpr_setup]] setup max]
incr checks [cross_check "derates and CRPR" [lrange $crpr_hold 0 [expr {$pair_count - 1}]] hold min]
set sink_late  [lmap path $tree_paths { dict get $late  [lindex $path end] }]
set sink_early [lmap path $tree_paths { dict get $early [lindex $path end] }]
set all_sink_spread [expr {[tcl::mathfunc::max {*}$sink_late] - [tcl::mathfunc::min {*}$sink_early]}]

report_checks -path_delay max -from [get_pins [lindex $crpr_worst_setup 0]] -to [data_inputs [lindex $crpr_worst_setup 1]] \
    -format full_clock_expanded -digits 3 > [file rootname $::env(SKEW_REPORT)]_paths.rpt
report_checks -path_delay min -from [get_pins [lindex $crpr_worst_hold 0]] -to [data_inputs [lindex $crpr_worst_hold 1]] \
    -format full_clock_expanded -digits 3 >> [file rootname $::env(SKEW_REPORT)]_paths.rpt

sta::set_crpr_enabled 0
lassign [measure $late $early 0] derate_setup derate_hold
set derate_worst_setup [timed_worst "derates without CRPR" $derate_setup setup max]
set derate_worst_hold  [timed_worst "derates without CRPR" $derate_hold hold min]
sta::set_crpr_enabled 1

unset_timing_derate
report_worst_slack -max -digits 3
lassign [read_arrivals] nominal_late nominal_early
lassign [measure $nominal_late $nominal_early 1] nominal_setup nominal_hold
set nominal_worst_setup [timed_worst "no derates" $nominal_setup setup max]
set nominal_worst_hold  [timed_worst "no derates" $nominal_hold hold min]
set nominal_late_sinks  [lmap path $tree_paths { dict get $nominal_late  [lindex $path end] }]
set nominal_early_sinks [lmap path $tree_paths { dict get $nominal_early [lindex $path end] }]
set nominal_spread [expr {[tcl::mathfunc::max {*}$nominal_late_sinks] - [tcl::mathfunc::min {*}$nominal_early_sinks]}]

set figures {}
foreach {label setup hold} [list "derates, CRPR" $crpr_worst_setup $crpr_worst_hold \
                                 "derates, no CRPR" $derate_worst_setup $derate_worst_hold \
                                 "no derates" $nominal_worst_setup $nominal_worst_hold] {
    set setup_skew [lindex $setup 2]
    set hold_skew  [lindex $hold 3]
    lappend figures [list $label $setup_skew $hold_skew [expr {max($setup_skew, $hold_skew)}]]
}
set skew [lindex $figures 0 3]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(SKEW_REPORT) w]
proc line {text} {
    puts $text
    puts $::report $text
}

line "corner      $corner"
line "mode        $sdc"
line "parasitics  $parasitics"
line "sinks       [llength $sinks] ($register_count register and [expr {[llength $sinks] - $register_count}] SRAM clock pins, $diode_count diode pins left out)"
line "pairs       [llength $pairs] launch and capture sinks with a path, the six worst and $checks more cross-checked against path ends"
line ""
line [format "%-20s %12s %12s %10s" "skew (ns)" "launch late" "capture late" worst]
foreach figure $figures {
    line [format "%-20s %12.3f %12.3f %10.3f" {*}$figure]
}
line [format "%-20s %12s %12s %10.3f" "all sinks, derates" "" "" $all_sink_spread]
line [format "%-20s %12s %12s %10.3f" "all sinks, nominal" "" "" $nominal_spread]
line ""
line "worst pairs with derates and CRPR, launch late (ns)"
foreach entry [lrange $crpr_setup 0 [expr {$pair_count - 1}]] {
    line [format "  %7.3f  CRPR %6.3f  %s -> %s" [lindex $entry 2] [lindex $entry 4] [lindex $entry 0] [lindex $entry 1]]
}
line "worst pairs with derates and CRPR, capture late (ns)"
foreach entry [lrange $crpr_hold 0 [expr {$pair_count - 1}]] {
    line [format "  %7.3f  CRPR %6.3f  %s -> %s" [lindex $entry 3] [lindex $entry 4] [lindex $entry 0] [lindex $entry 1]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The figure with derates and CRPR is judged, at the corner that the
# Makefile marks, because the specification's targets hold at the slow
# corner with OCV.
line ""
if {!$judged} {
    line [format "clock_skew: REPORTED %s skew %.3f ns, judged at the slow corner only" $corner $skew]
} elseif {$skew > $limit} {
    line [format "clock_skew: FAIL %s skew %.3f ns, limit %.3f ns" $corner $skew $limit]
    close $report
    exit 1
} else {
    line [format "clock_skew: PASS %s skew %.3f ns, limit %.3f ns" $corner $skew $limit]
}
close $report
