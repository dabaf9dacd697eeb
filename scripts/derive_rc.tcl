# ============================================================================
# derive_rc.tcl : routed timing and net loads, estimated or extracted
# ============================================================================

proc fail {message} {
    puts stderr "derive_rc: FAIL $message"
    exit 1
}

foreach name {RC_ODB RC_SDC RC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
proc setting {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }

set out $::env(RC_OUT)
file mkdir $out

set_thread_count 4

# ----------------------------------------------------------------------------
# Corners and libraries
# ----------------------------------------------------------------------------
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells    $kit/sg13g2_stdcell/lib
set pads     $kit/sg13g2_io/lib
set sram     $kit/sg13g2_sram/lib
set macros   {2P_512x32 1P_512x64 1P_256x32 1P_256x48}
set corner_libs [dict create \
    slow [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib $pads/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              {*}[lmap macro $macros { string cat $sram/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib }]] \
    fast [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib $pads/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
              {*}[lmap macro $macros { string cat $sram/RM_IHPSG13_${macro}_c2_bm_bist_fast_1p32V_m55C.lib }]]]

define_corners slow fast
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        if {![file readable $lib]} { fail "cannot read $lib" }
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach file [list $::env(RC_ODB) $::env(RC_SDC)] {
    if {![file readable $file]} { fail "cannot read $file" }
}
read_db $::env(RC_ODB)
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# With RC_SPEF_SLOW the extraction is read for both corners. Otherwise the
# global route saved in the database (or with RC_STAGE=placement, the
# placement) is estimated with the layer file RC_LAYERS, and the estimate is
# written as SPEF so that it can be compared net by net. Guides read from a
# file are not enough, because the estimate needs the router's own segments.
set spef_slow [setting RC_SPEF_SLOW]
if {$spef_slow ne ""} {
    set spef_fast [setting RC_SPEF_FAST]
    if {$spef_fast eq ""} { fail "RC_SPEF_SLOW needs RC_SPEF_FAST" }
    foreach {corner spef} [list slow $spef_slow fast $spef_fast] {
        if {![file readable $spef]} { fail "cannot read $spef" }
        read_spef -corner $corner $spef
    }
} else {
    set layers [setting RC_LAYERS]
    if {![file readable $layers]} { fail "cannot read RC_LAYERS '$layers'" }
    source $layers
    if {[setting RC_STAGE] eq "placement"} {
        estimate_parasitics -placement -spef_file $out/estimate.spef
    } else {
        if {![grt::have_routes]} { fail "no global route in $::env(RC_ODB)" }
        estimate_parasitics -global_routing -spef_file $out/estimate.spef
    }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# One line per endpoint: slack, arrival, required and, for the worst 500,
# the launch clock arrival, so that data path delay can be split from clock
# latency. A point's arrival is in ns already, the path end's in seconds.
proc endpoints {file side corner} {
    set channel [open $file w]
    puts $channel "endpoint\tstartpoint\tslack\tarrival\trequired\tlaunch"
    set rank 0
    foreach end [sta::find_timing_paths -path_delay $side -corner $corner \
                     -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        set launch ""
        if {[incr rank] <= 500} {
            set start [lindex [get_property $end points] 0]
            set launch [format %.5f [get_property $start arrival]]
        }
        puts $channel [join [list \
            [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]] \
            [format %.5f [expr {[$end slack] * 1e9}]] \
            [format %.5f [expr {[$end data_arrival_time] * 1e9}]] \
            [format %.5f [expr {[$end data_required_time] * 1e9}]] \
            $launch] \t]
    }
    close $channel
}

endpoints $out/setup_slow.tsv max slow
endpoints $out/hold_slow.tsv  min slow
endpoints $out/hold_fast.tsv  min fast
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------
# RC_PINS lists pins by glob. Each gets its slew and the load of its net.
set channel [open $out/pins.tsv w]
puts $channel "corner\tpin\tslew\tnet_load"
foreach pattern [setting RC_PINS] {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { fail "no pin matches $pattern" }
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        foreach corner {slow fast} {
            set slew 0.0
            foreach vertex [$pin vertices] {
                foreach rise_fall {rise fall} {
                    set value [$vertex slew_scenes_string $rise_fall [sta::find_scenes $corner] max 0 5]
                    set slew [expr {max($slew, $value)}]
                }
            }
            set load [expr {[$net capacitance [sta::find_scene $corner] max] * 1e15}]
            puts $channel [format "%s\t%s\t%.4f\t%.3f" $corner [get_full_name $pin] $slew $load]
        }
    }
}
close $channel
puts "derive_rc: wrote $out"
