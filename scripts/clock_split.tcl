# ============================================================================
# clock_split.tcl : every clock network cell by class and sub-tree
# ============================================================================
# Walks the clock network from the clock pads and the test clock
# multiplexers' outputs, and writes one row for every cell on it and every
# sink: its sub-tree (the clock gate above it, the ungated root, or the
# multiplexer), its class, its stage count below the sub-tree's top, its late
# clock arrival, and, where an activity file is given, its power as sign-off
# computes it (sta::instance_power on every leaf instance after the
# activity has been annotated pin by pin). clock_split.py joins the runs.
#
# Settings (environment):
#   SPLIT_ODB       database to read
#   SPLIT_LIBS      Liberty files of one corner
#   SPLIT_SDC       constraints (default flow/constraints/func.sdc)
#   SPLIT_SPEF      parasitics of the same corner, or
#   SPLIT_ESTIMATE  placement or global_route, to estimate them
#   SPLIT_ACTIVITY  optional: sign-off's activity file of a test window
#   SPLIT_REPORT    output table
#
# Tree cells take their sub-tree top's activity (see below). Pins with
# neither an annotated nor a clock activity (cells newer than the activity
# file) are counted, and their cells' power is written beside the rest.

proc fail {message} {
    puts stderr "clock_split: FAIL $message"
    exit 1
}

foreach name {SPLIT_ODB SPLIT_LIBS SPLIT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set sdc      [expr {[info exists ::env(SPLIT_SDC)] ? $::env(SPLIT_SDC) : "flow/constraints/func.sdc"}]
set spef     [expr {[info exists ::env(SPLIT_SPEF)] ? $::env(SPLIT_SPEF) : ""}]
set estimate [expr {[info exists ::env(SPLIT_ESTIMATE)] ? $::env(SPLIT_ESTIMATE) : ""}]
set activity [expr {[info exists ::env(SPLIT_ACTIVITY)] ? $::env(SPLIT_ACTIVITY) : ""}]
set_thread_count 1

foreach file [concat $::env(SPLIT_ODB) $::env(SPLIT_LIBS) $sdc $activity] {
    if {![file readable $file]} { fail "cannot read $file" }
}
if {[catch {
    foreach lib $::env(SPLIT_LIBS) { read_liberty $lib }
    read_db $::env(SPLIT_ODB)
    read_sdc $sdc
} message]} { fail $message }
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    if {![file readable $spef]} { fail "cannot read $spef" }
    if {[catch {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        sta::set_path_divider /
    } message]} { fail $message }
} elseif {$estimate eq "global_route"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -global_routing
} elseif {$estimate eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
} else {
    fail "give SPLIT_SPEF, or SPLIT_ESTIMATE=placement or global_route"
}

# The timing graph is built here, before any arrival is read
report_worst_slack -max -digits 3

# ----------------------------------------------------------------------------
# Clock network walk
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
proc is_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]
}
proc is_gate {inst} { return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}] }
proc is_mux {inst} { return [string match "*_clock_mux.u_cell" [$inst getName]] }
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return "NULL"
}

# row: inst -> {root class level}, names without escapes
set rows [dict create]
set ::db_inst [dict create]
set tops {}
foreach pad {u_pad_clk_core u_pad_adc_clk u_pad_spi_sclk} {
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} { fail "no clock pad $pad" }
    dict set rows [$inst getName] [list "pad:$pad" pad 0]
    lappend tops [list [[$inst findITerm p2c] getNet] "pad:$pad" 0]
}
foreach inst [$block getInsts] {
    if {[is_mux $inst]} {
        lappend tops [list [[output_of $inst] getNet] "mux:[string map {\\ {}} [$inst getName]]" 0]
    }
}
set queue $tops
while {[llength $queue]} {
    set next {}
    foreach item $queue {
        lassign $item net root level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [string map {\\ {}} [$inst getName]]
            dict set ::db_inst $name $inst
            set master [$inst getMaster]
            if {[is_gate $inst]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                dict set rows $name [list "gate:$name" gate 0]
                lappend next [list [[$inst findITerm GCLK] getNet] "gate:$name" 0]
            } elseif {[is_mux $inst]} {
                dict set rows $name [list $root mux $level]
            } elseif {[is_tree_cell $inst]} {
                set this_root $root
                if {[string match "clock_free_root*" $name]} { set this_root free }
                dict set rows $name [list $this_root tree [expr {$level + 1}]]
                set out [output_of $inst]
                if {$out ne "NULL"} { lappend next [list [$out getNet] $this_root [expr {$level + 1}]] }
            } elseif {[$master isBlock]} {
                dict set rows $name [list $root sram $level]
            } elseif {[$master isSequential]} {
                dict set rows $name [list $root register $level]
            } else {
                dict set rows $name [list $root other_load $level]
            }
        }
    }
    set queue $next
}

# Classes of the tree cells, from their names and what they drive
proc chain_end {inst} {
    # the first load past delay cells and clock_delay buffers
    for {set hops 0} {$hops < 200} {incr hops} {
        set out [output_of $inst]
        if {$out eq "NULL"} { return "" }
        set loads {}
        foreach iterm [[$out getNet] getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} {
            # an SRAM's clock pins of one port hang on one chain, and a
            # sub-tree's chain can feed several of the tree builder's roots
            set blocks [lsort -unique [lmap iterm $loads {$iterm getInst}]]
            if {[llength $blocks] == 1 && [[[lindex $blocks 0] getMaster] isBlock]} { return sram_delay }
            set roots [lmap inst $blocks {expr {[string match "clkbuf*" [$inst getName]] && ![drives_only_sinks $inst]}}]
            if {[lsearch $roots 0] < 0} { return subtree_padding }
            return "fanout"
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[string match "clock_delay*" [$next getName]] || [string match "*dlygate*" [[$next getMaster] getName]]} {
            set inst $next
            continue
        }
        if {[is_mux $next]} { return test_chain }
        if {[[$next getMaster] isBlock]} { return sram_delay }
        if {[string match "clock_free_root*" [$next getName]] || [string match "clock_gate_drive*" [$next getName]] \
              || ([string match "clkbuf*" [$next getName]] && ![drives_only_sinks $next])} {
            return subtree_padding
        }
        return leaf_padding
    }
    return ""
}
proc drives_only_sinks {inst} {
    set out [output_of $inst]
    if {$out eq "NULL"} { return 0 }
    foreach iterm [[$out getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[is_tree_cell [$iterm getInst]] || [is_gate [$iterm getInst]] || [is_mux [$iterm getInst]]} { return 0 }
        if {![$master isSequential] && ![$master isBlock]} { return 0 }
    }
    return 1
}
dict for {name row} $rows {
    lassign $row root class level
    if {$class ne "tree"} continue
    set inst [dict get $::db_inst $name]
    set master [[$inst getMaster] getName]
    if {[string match "clock_trunk*" $name]} {
        set class trunk
    } elseif {[string match "clock_hub*" $name] || [string match "clock_free_root*" $name]} {
        set class hub
    } elseif {[string match "clock_gate_drive*" $name]} {
        set class gate_driver
    } elseif {[string match "clock_delay*" $name] || [string match "*dlygate*" $master]} {
        set class [chain_end $inst]
        if {$class eq "" || $class eq "fanout"} { set class padding_other }
        # the chain ahead of the ungated root belongs to the ungated tree
        if {$class eq "subtree_padding" && $root eq "pad:u_pad_clk_core"} { set root free }
    } elseif {[drives_only_sinks $inst]} {
        set class leaf_buffer
    } else {
        set class tree_buffer
    }
    dict set rows $name [list $root $class $level]
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
set sta_inst [dict create]
foreach inst [sta::network_leaf_instances] {
    dict set sta_inst [string map {\\ {}} [get_full_name $inst]] $inst
}
set have_power 0
set filled 0
set unannotated 0
if {$activity ne ""} {
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    namespace eval ::so {}
    if {[catch { source $activity } message]} { fail "$activity: $message" }
    if {![info exists ::so::activity(clk_core)]} { fail "$activity has no activity for clk_core" }
    # Tree cells (buffers, delay cells, inverters) pass their sub-tree top's
    # clock on unchanged, so their pins take the top's activity: the gate's
    # output, the multiplexer's, or the clock port's. That is what a
    # simulation of the same tree gives, and it holds on a database whose
    # tree cells are newer than the activity file, where a reused name
    # would otherwise take another cell's activity. Pads, gates,
    # multiplexers and sinks keep the file's activity.
    dict for {name row} $rows {
        lassign $row root class level
        if {$class in {register sram other_load gate mux pad}} continue
        if {[string match "gate:*" $root]} {
            set key "[string range $root 5 end].GCLK"
        } elseif {[string match "mux:*" $root]} {
            set key "[string map {/ .} [string range $root 4 end]].X"
        } elseif {$root eq "pad:u_pad_adc_clk"} {
            set key adc_clk
        } elseif {$root eq "pad:u_pad_spi_sclk"} {
            set key spi_sclk
        } else {
            set key clk_core
        }
        if {![info exists ::so::activity($key)]} { fail "$activity has no activity for $key" }
        if {![dict exists $sta_inst $name]} { fail "$name is not in the timing graph" }
        foreach pin [get_pins -quiet -of_objects [dict get $sta_inst $name]] {
            if {[$pin is_pwr_gnd]} continue
            sta::set_power_pin_activity $pin {*}$::so::activity($key)
            incr filled
        }
    }
    set have_power 1
}

# Delay of the padding cells on a register's clock path, walked up from its
# clock pin to the sub-tree's top: each padding cell's output arrival less
# its input's.
proc padding_above {name} {
    set inst [dict get $::db_inst $name]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { return 0.0 }
    set total 0.0
    set net [$iterm getNet]
    for {set hops 0} {$hops < 400 && $net ne "NULL"} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![is_tree_cell $cell]} break
        set cell_name [string map {\\ {}} [$cell getName]]
        if {[string match "clock_delay*" $cell_name] || [string match "*dlygate*" [[$cell getMaster] getName]]} {
            set in  [get_property [get_pins [$cell getName]/A] arrival_max_rise]
            set out [get_property [get_pins [$cell getName]/X] arrival_max_rise]
            set total [expr {$total + $out - $in}]
        }
        set net [[$cell findITerm A] getNet]
    }
    return $total
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set stream [open $::env(SPLIT_REPORT) w]
puts $stream "instance\tcell\troot\tclass\tlevel\tarrival_ns\tpadding_ns\tpower_w\tunannotated_pins"
set other_power 0.0
set other_count 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set power ""
    set missing 0
    if {$have_power} {
        set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} continue
            # pins of the clock network that STA times as clocks take the
            # clock's activity, whatever was annotated
            if {[lindex [get_property $pin activity] 2] ni {user clock}} { incr missing }
        }
        incr unannotated $missing
    }
    if {![dict exists $rows $name]} {
        if {$have_power} {
            set other_power [expr {$other_power + $power}]
            incr other_count
            if {$missing} { puts $stream "$name\t[get_property $inst ref_name]\t-\toff_clock\t0\t\t\t$power\t$missing" }
        }
        continue
    }
    lassign [dict get $rows $name] root class level
    set arrival ""
    set clock_pin ""
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] ne "input"} continue
        set pin_name [get_full_name $pin]
        if {[regexp {/(A|CLK|p2c|A1|A_CLK)$} $pin_name] || [regexp {/[AB]_CLK$} $pin_name]} {
            set clock_pin $pin
            break
        }
    }
    if {$class eq "pad"} { set clock_pin [get_pins -quiet [get_full_name $inst]/p2c] }
    if {$clock_pin ne ""} {
        set value [get_property $clock_pin arrival_max_rise]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} { set arrival [format %.4f $value] }
    }
    set padding ""
    if {$class eq "register" && $arrival ne ""} { set padding [format %.4f [padding_above $name]] }
    puts $stream "$name\t[get_property $inst ref_name]\t$root\t$class\t$level\t$arrival\t$padding\t$power\t$missing"
}
if {$have_power} {
    puts $stream "#\toff_clock_total\t-\toff_clock\t0\t\t\t$other_power\t$other_count"
}
close $stream
puts "clock_split: [dict size $rows] clock network rows, $filled tree cell pins given their sub-tree top's activity, $unannotated pins with neither annotated nor clock activity"
