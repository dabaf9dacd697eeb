# ============================================================================
# eco_route.tcl : timing and electrical ECO on the routed database
# ============================================================================

set flow_dir    [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set report_dir  $::env(REPORTS_DIR)
set work_dir    $::env(OBJECTS_DIR)/eco
set report_file $report_dir/5_4_eco.rpt
set eco_odb     $results_dir/5_4_eco.odb
file mkdir $work_dir
file delete -force $eco_odb $report_file

# ----------------------------------------------------------------------------
# Procedures for the measurements before and after
# ----------------------------------------------------------------------------
proc note {text} {
  puts "eco: $text"
  set stream [open $::report_file a]
  puts $stream $text
  close $stream
}

# Sign-off's extraction, in a session of its own, read at both corners
proc read_extracted {odb tag} {
  set dir $::work_dir/$tag
  file mkdir $dir
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_DIR) $dir
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::flow_dir/eco_extract.tcl >& $dir/extract.log
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/$corner.spef
  }
}

# The pads' outside pins carry the 10 pF board load, above their Liberty
# limits; sign-off holds them to the SDC, so they are left out here.
proc violating_pins {kind corner file} {
  report_check_types -scenes $corner -$kind -violators -max_count 1000000 -no_line_splits > $file
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    set pin  [lindex $line 0]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isPad] && [file tail $pin] eq "pad"} continue
    lappend pins $pin
  }
  close $stream
  return $pins
}

proc measure {tag} {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set figures setup_$corner [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    dict set figures hold_$corner  [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    foreach kind {max_slew max_capacitance max_fanout} {
      dict set figures ${kind}_$corner [llength [violating_pins $kind $corner $::report_dir/5_4_eco_${tag}_${kind}_$corner.rpt]]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end > $::report_dir/5_4_eco_${tag}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end > $::report_dir/5_4_eco_${tag}_hold_$corner.rpt
  }
  return $figures
}

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
set input_odb $results_dir/5_3_fillcell.odb
read_db $input_odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set ::clock_tree_built 1
source $::env(POST_TREE_SDC)
set_propagated_clock [all_clocks]

# Pad nets stay as they are: a buffer there would sit in the pad ring. The
# supply nets stay free, or global_connect skips them at the end.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Parasitics before the ECO
# ----------------------------------------------------------------------------
# The global routes stand in for the nets that repair changes. Every net that
# is left as it was keeps its extracted parasitics, which are read over the
# estimate.
global_route -start_incremental
estimate_parasitics -global_routing
read_extracted $input_odb before
set before [measure before]

# ----------------------------------------------------------------------------
# State before repair
# ----------------------------------------------------------------------------
remove_fillers

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]]
}
set cells_before [llength [$block getInsts]]
set hold_before  [llength [get_cells -quiet hold*]]

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
# Buffer removal is left out: a removed buffer merges two nets, and the
# survivor's old wire would then miss the loads it gained.
repair_design -verbose

# repair_design sizes wires with the flow's RC per micron, which reads low on
# the long SRAM nets against sign-off's extraction, and routing the repaired
# nets again pushed pins that had been just inside their limits over them. An
# SRAM pin within a tenth of its slew or capacitance limit gets a buffer of
# its own, 45 um from the pin towards the rest of its net, clear of the
# macro's halo.
proc limit_margin {kind corner net} {
  set file $::work_dir/net_check.rpt
  report_check_types -scenes $corner -$kind -net [get_nets [$net getName]] -digits 4 -no_line_splits > $file
  set stream [open $file]
  set margin 1.0
  while {[gets $stream line] >= 0} {
    if {[regexp {\((MET|VIOLATED)\)} $line] && [lindex $line 1] > 0} {
      set margin [expr {min($margin, [lindex $line 3] / [lindex $line 1])}]
    }
  }
  close $stream
  return $margin
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set kind [expr {[$iterm isOutputSignal] ? "max_capacitance" : "max_slew"}]
    foreach corner {slow fast} {
      if {[limit_margin $kind $corner $net] < 0.1} {
        dict set sram_pins [$inst getName]/[[$iterm getMTerm] getName] $inst
      }
    }
  }
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
dict for {pin inst} $sram_pins {
  incr index
  set iterm [$inst findITerm [file tail $pin]]
  set net   [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set sum_x 0.0
  set sum_y 0.0
  set others 0
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    lassign [$other getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr others
  }
  if {$others == 0} continue
  set dx [expr {$sum_x / $others - $pin_x}]
  set dy [expr {$sum_y / $others - $pin_y}]
  set step [expr {min(1.0, 45.0 * $micron / max(hypot($dx, $dy), 1.0))}]
  set location [list [expr {($pin_x + $step * $dx) / $micron}] [expr {($pin_y + $step * $dy) / $micron}]]
  set names [list -buffer_name eco_sram_buffer_$index -net_name eco_sram_net_$index]
  if {[$iterm isOutputSignal]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location {*}$names
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location $location {*}$names
  }
}
puts "eco: [dict size $sram_pins] SRAM pins buffered"
repair_design -verbose

# A driver that repair leaves over its capacitance limit (run 18: a wrapper
# output register at 304 fF against 300) gets a buf_8 beside it for its net.
foreach pin [violating_pins max_capacitance slow $work_dir/capacitance_left.rpt] {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$iterm getNet] getName]] -location $location \
    -buffer_name eco_load -net_name eco_load_net
  puts "eco: $pin buffered for its load"
}

# Routing the repaired nets cost up to 0.06 ns of setup slack against the
# estimate. Setup is repaired with 0.18 ns to spare, so that 0.10 ns remains
# at sign-off for later metal-only patches.
repair_timing -setup -setup_margin 0.18 -skip_buffer_removal -verbose

# Repair can stop short on a path through small buffers that drive long
# nets (run 29: one BIST compare path 0.16 ns short on the extraction, behind
# buf_1 and buf_2 stages). Every cell on a path still short of the margin
# whose output edge is slower than 0.30 ns takes the next size of its kind.
set resized_for_setup 0
foreach path [find_timing_paths -path_delay max -slack_max 0.18 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 0.30} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] match kind size]} continue
    foreach larger {2 4 8 16} {
      set master [[ord::get_db] findMaster ${kind}_$larger]
      if {$larger > $size && $master ne "NULL"} {
        puts "eco: [$inst getName] from ${kind}_$size to ${kind}_$larger (slew $slew ns)"
        $inst swapMaster $master
        incr resized_for_setup
        break
      }
    }
  }
}
puts "eco: $resized_for_setup cells sized up on short setup paths"

# Hold repair keeps the setup margin that later metal-only patches need.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.10 -skip_buffer_removal -verbose

# ----------------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------------
# Cells that repair left alone are locked, so the placer moves only the new
# and resized ones, and unlocked again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
  if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
# A net is routed again when one of its cells is new, resized or moved, or
# when its pins changed (new buffers and swapped pins).
set touched {}
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $state} continue
  incr cells_changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
set wires_destroyed [destroy_wires [dict values $touched]]
puts "eco: $cells_changed cells new or changed, [dict size $touched] nets touched, $wires_destroyed wires destroyed"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# On a routed database the router can stop with DRT-1231 (a pin without an
# access point) on a net that repair never touched. That net's wire is then
# destroyed as well and routing starts again, once.
set drc_report $report_dir/5_4_eco_drc.rpt

proc route_detailed {} {
  file delete -force $::drc_report
  detailed_route -output_drc $::drc_report -droute_end_iter 64 -verbose 1
}

proc access_nets {text} {
  set nets {}
  foreach word [regexp -all -inline {[^\s(){}]+} $text] {
    set word [string trimright $word .,:]
    set net [$::block findNet $word]
    if {$net eq "NULL" && [string first / $word] > 0} {
      set inst [$::block findInst [string range $word 0 [expr {[string last / $word] - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [file tail $word]]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
  return [dict values $nets]
}

if {[catch route_detailed message]} {
  if {![string match *1231* $message]} { error $message }
  set text $message
  foreach log [glob -nocomplain $::env(LOG_DIR)/5_4_eco*.log] {
    set stream [open $log]
    foreach line [split [read $stream] \n] {
      if {[string match *DRT-1231* $line]} { append text " " $line }
    }
    close $stream
  }
  set stranded [access_nets $text]
  if {![llength $stranded]} { error "DRT-1231 names no net: $message" }
  puts "eco: DRT-1231, [destroy_wires $stranded] more wires destroyed"
  route_detailed
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  route_detailed
}
set antenna_nets [check_antennas -report_file $report_dir/5_4_eco_antennas.log]

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
if {![file exists $drc_report]} { error "the router wrote no report ($drc_report)" }
set stream [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

# ----------------------------------------------------------------------------
# Fillers and database
# ----------------------------------------------------------------------------
set cells_after [llength [$block getInsts]]
set hold_after  [llength [get_cells -quiet hold*]]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {$drc_count > 0} {
  write_db $work_dir/5_4_eco_violations.odb
} else {
  write_db $eco_odb.partial
  file rename -force $eco_odb.partial $eco_odb
}

# ----------------------------------------------------------------------------
# Parasitics after the ECO
# ----------------------------------------------------------------------------
if {[file exists $eco_odb]} {
  read_extracted $eco_odb after
} else {
  read_extracted $work_dir/5_4_eco_violations.odb after
}
set after [measure after]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
note "ECO on $input_odb"
note "parasitics: sign-off's extraction, capacitance x1.12 slow, x0.88 fast"
note ""
note [format "%-28s %10s %10s" figure before after]
foreach key [dict keys $before] {
  note [format "%-28s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
note ""
note [format "%-28s %10d" "cells added" [expr {$cells_after - $cells_before}]]
note [format "%-28s %10d" "hold cells added" [expr {$hold_after - $hold_before}]]
note [format "%-28s %10d" "hold cells in all" $hold_after]
note [format "%-28s %10d" "cells sized up for setup" $resized_for_setup]
note [format "%-28s %10d" "cells new or changed" $cells_changed]
note [format "%-28s %10d" "nets touched" [dict size $touched]]
note [format "%-28s %10d" "antenna nets" $antenna_nets]
note [format "%-28s %10d" "router violations" $drc_count]

if {$drc_count > 0} {
  error "detailed routing left $drc_count violations"
}
if {![file exists $eco_odb] || [file size $eco_odb] == 0} {
  error "no database written ($eco_odb)"
}
