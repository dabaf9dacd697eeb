# ============================================================================
# clock_skew.tcl : core clock skew over every clk_core sink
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
set limit      0.6
set sink_count 5

set_thread_count 1

# ----------------------------------------------------------------------------
# Design, Liberty and parasitics
# ----------------------------------------------------------------------------
foreach file [concat $::env(SKEW_ODB) $::env(SKEW_LIBS) $sdc] {
    if {![file readable $file]} { fail "cannot read $file" }
}
foreach lib $::env(SKEW_LIBS) { read_liberty $lib }
read_db $::env(SKEW_ODB)
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    if {![file readable $spef]} { fail "cannot read $spef" }
    read_spef $spef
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

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# A sink is a register clock pin or an SRAM clock pin on clk_core. The cells
# that pass a clock on (buffers, gates, muxes) are the tree, and cells with
# no output (antenna diodes) are loads without timing. all_registers ignores
# case analysis, so it also lists the sample and SPI registers behind the
# test muxes, and only pins that carry clk_core are kept.
if {[get_clocks -quiet clk_core] eq ""} { fail "$sdc defines no clock clk_core" }
report_worst_slack -max -digits 3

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
    lappend sinks $pin
}
if {!$register_count} { fail "no register on clk_core found" }

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Every sink takes the rising edge, so the rise arrival is read: the latest
# with the late derate, the earliest with the early one.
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

proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] "./"]
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} { return [join [lrange $parts 0 1] .] }
    if {[llength $parts] == 1} { return "(top level)" }
    return [lindex $parts 0]
}

proc measure {sinks} {
    set late  {}
    set early {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        lappend late  [list $name [arrival $pin max]]
        lappend early [list $name [arrival $pin min]]
    }
    return [list [lsort -real -index 1 $early] [lsort -real -index 1 $late]]
}

lassign [measure $sinks] early late
set ocv_skew [expr {[lindex $late end 1] - [lindex $early 0 1]}]

# The same spread without the derates, for comparison with the tree's own
# reports.
unset_timing_derate
report_worst_slack -max -digits 3
lassign [measure $sinks] nominal_early nominal_late
set nominal_skew [expr {[lindex $nominal_late end 1] - [lindex $nominal_early 0 1]}]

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
line ""
line [format "%-22s %8s %8s %8s" "skew (ns)" earliest latest skew]
line [format "%-22s %8.3f %8.3f %8.3f" "with 5% derate" [lindex $early 0 1] [lindex $late end 1] $ocv_skew]
line [format "%-22s %8.3f %8.3f %8.3f" "without derate" [lindex $nominal_early 0 1] [lindex $nominal_late end 1] $nominal_skew]
line ""
line "earliest sinks, early arrival with derate (ns)"
foreach entry [lrange $early 0 [expr {$sink_count - 1}]] { line [format "  %8.3f  %s" [lindex $entry 1] [lindex $entry 0]] }
line "latest sinks, late arrival with derate (ns)"
foreach entry [lreverse [lrange $late end-[expr {$sink_count - 1}] end]] { line [format "  %8.3f  %s" [lindex $entry 1] [lindex $entry 0]] }

# Spread per unit
set units {}
foreach entry $early {
    set unit [unit_of [lindex $entry 0]]
    if {![dict exists $units $unit]} { dict set units $unit [list 0 [lindex $entry 1] [lindex $entry 1]] }
    lassign [dict get $units $unit] count low high
    dict set units $unit [list [incr count] [expr {min($low, [lindex $entry 1])}] $high]
}
foreach entry $late {
    set unit [unit_of [lindex $entry 0]]
    lassign [dict get $units $unit] count low high
    dict set units $unit [list $count $low [expr {max($high, [lindex $entry 1])}]]
}
line ""
line [format "%-28s %7s %8s %8s %8s" unit sinks earliest latest spread]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count low high
    line [format "%-28s %7d %8.3f %8.3f %8.3f" $unit $count $low $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The derated figure is judged, because the specification's targets hold
# with OCV. It has no common-path credit, so it overstates the skew by up to
# 10% of the latency that the two sinks share.
line ""
if {$ocv_skew > $limit} {
    line [format "clock_skew: FAIL %s skew %.3f ns, limit %.3f ns" $corner $ocv_skew $limit]
    close $report
    exit 1
}
line [format "clock_skew: PASS %s skew %.3f ns, limit %.3f ns" $corner $ocv_skew $limit]
close $report
