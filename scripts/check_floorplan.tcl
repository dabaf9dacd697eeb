# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} { puts "PASS $message" }

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Floorplan plan by wrapper: orientation, side of the pins, core edges touched.
set macro_plan {
  u_f0       {R0 south {west north}}
  u_f1       {R0 south {east north}}
  u_f2       {MX north {west}}
  u_f3       {MX north {east}}
  u_c0       {MX north {west}}
  u_c1       {MX north {east}}
  u_twiddle  {MX north {}}
  u_a0       {MX north {west south}}
  u_schedule {MX north {south}}
  u_a1       {MX north {east south}}
}
set halo_um            40.0
set utilisation_target 53.0
set utilisation_slack  5.0
set chain_count        4
set signal_layers      {Metal2 Metal5}
set supply_layers      {Metal1 Metal5 TopMetal1 TopMetal2}

# Pad side of every signal port, and the supply pairs on each side.
set port_sides {
  west  {adc_clk adc_i* adc_q* fe_gain*}
  east  {spi_sclk spi_cs_n spi_mosi spi_miso irq time_mark status}
  south {clk_core rst_n test_mode scan_en scan_in* scan_out*}
}
set supply_pairs {west {1 1} east {2 1} south {1 1} north {2 1}}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != [dict size $macro_plan]} {
  fail "macros: [llength $macros] placed, [dict size $macro_plan] planned"
}

set edge_tolerance [expr {1.0 * $dbu}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set wrapper ""
  dict for {key plan} $macro_plan {
    if {[string match "*${key}?u_macro" $name]} { set wrapper $key }
  }
  if {$wrapper eq ""} {
    fail "macro $name is not in the plan"
    continue
  }
  lassign [dict get $macro_plan $wrapper] orientation pin_side edges

  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $wrapper lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $wrapper has orientation [$inst getOrient], only R0 and MX are allowed"
  } elseif {[$inst getOrient] ne $orientation} {
    fail "macro $wrapper has orientation [$inst getOrient], planned $orientation"
  }

  # Pin side from the placed signal pins
  set sum 0.0
  set count 0
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$pin getBBox]
    set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set side [expr {$count > 0 && $sum / $count > $centre ? "north" : "south"}]
  if {$side ne $pin_side} {
    fail "macro $wrapper has its pins on the $side side, planned $pin_side"
  }

  foreach edge $edges {
    switch $edge {
      west  { set gap [expr {[$box xMin] - [$core xMin]}] }
      east  { set gap [expr {[$core xMax] - [$box xMax]}] }
      south { set gap [expr {[$box yMin] - [$core yMin]}] }
      north { set gap [expr {[$core yMax] - [$box yMax]}] }
    }
    if {$gap > $edge_tolerance} {
      fail "macro $wrapper stands [format %.2f [um $gap]] um off the $edge core edge"
    }
  }

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $wrapper is not fixed"
  }
}

# Halos: no two macros closer than two halos, and no cell inside one
set halo [expr {$halo_um * $dbu}]
set halo_pairs 0
foreach inst $macros {
  foreach other $macros {
    if {[$inst getId] >= [$other getId]} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMax] + 2 * $halo > [$b xMin] && [$b xMax] + 2 * $halo > [$a xMin] &&
        [$a yMax] + 2 * $halo > [$b yMin] && [$b yMax] + 2 * $halo > [$a yMin]} {
      fail "macros [$inst getName] and [$other getName] are closer than two halos"
      incr halo_pairs
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$inst isPlaced]} continue
  # Centres are judged, since global placement is not yet legal.
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
        $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      if {$intruders < 5} { puts "  [$inst getName] lies in the halo of [$macro getName]" }
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "halos: $intruders cell centres lie within $halo_um um of a macro"
} elseif {$halo_pairs == 0} {
  pass "halos: $halo_um um kept around [llength $macros] macros"
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
proc pad_side {inst} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set box   [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

set pads_checked 0
foreach port [$block getBTerms] {
  set port_name [$port getName]
  if {[$port getSigType] ne "SIGNAL"} continue
  set expected ""
  dict for {side patterns} $port_sides {
    foreach pattern $patterns {
      if {[string match $pattern $port_name]} { set expected $side }
    }
  }
  set pad ""
  foreach pin [[$port getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isPad]} { set pad [$pin getInst] }
  }
  if {$expected eq "" || $pad eq ""} {
    fail "pads: port $port_name has no planned side or no pad"
    continue
  }
  set side [pad_side $pad]
  if {$side ne $expected} {
    fail "pads: $port_name sits on the $side side, planned $expected"
  }
  incr pads_checked
}

set supply_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} continue
  dict incr supply_count "[pad_side $inst] $master"
}
dict for {side pairs} $supply_pairs {
  lassign $pairs core_pairs io_pairs
  foreach {master planned} [list sg13g2_IOPadVdd $core_pairs sg13g2_IOPadVss $core_pairs \
                              sg13g2_IOPadIOVdd $io_pairs sg13g2_IOPadIOVss $io_pairs] {
    set found [expr {[dict exists $supply_count "$side $master"] ? [dict get $supply_count "$side $master"] : 0}]
    if {$found != $planned} {
      fail "pads: $found $master on the $side side, planned $planned"
    }
  }
}
pass "pads: $pads_checked signal pads and the supply pads checked by side"

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master getType] in {PAD_SPACER COVER COVER_BUMP} || [string match *CORNER* [$master getType]]} continue
  if {[string match PAD* [$master getType]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $area / $core_area}]
set line [format "utilisation: %.1f%% of the core (target %.0f%%, within %.0f points)" \
  $utilisation $utilisation_target $utilisation_slack]
if {abs($utilisation - $utilisation_target) > $utilisation_slack} { fail $line } else { pass $line }

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set settings [open $::env(CHECK_CONFIG)]
set config [read $settings]
close $settings
foreach {variable planned} [list MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers 1]] {
  if {![regexp -line "^export $variable\\s*=\\s*(\\S+)" $config -> value]} {
    fail "layers: $variable is not set in the flow settings"
  } elseif {$value ne $planned} {
    fail "layers: $variable is $value, planned $planned"
  }
}

set tech_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend tech_layers [$layer getName] }
}
set top_signal [lsearch $tech_layers [lindex $signal_layers 1]]
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[lsearch $tech_layers [[$shape getTechLayer] getName]] > $top_signal} { incr high_signal }
  }
}
if {$high_signal > 0} { fail "layers: $high_signal signal wires above [lindex $signal_layers 1]" }

set supply_used {}
set stray_metal5 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      # Via stacks leave small DRCFILL patches on the layers they pass.
      if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} continue
      set layer [[$shape getTechLayer] getName]
      dict set supply_used $layer 1
      if {$layer ne "Metal5"} continue
      set over 0
      foreach macro $macros {
        set box [$macro getBBox]
        if {[$shape xMin] >= [$box xMin] - $edge_tolerance * 5 && [$shape xMax] <= [$box xMax] + $edge_tolerance * 5 &&
            [$shape yMin] >= [$box yMin] - $edge_tolerance * 5 && [$shape yMax] <= [$box yMax] + $edge_tolerance * 5} {
          set over 1
        }
      }
      if {!$over} { incr stray_metal5 }
    }
  }
}
foreach layer $supply_layers {
  if {![dict exists $supply_used $layer]} { fail "layers: no supply wire on $layer" }
}
foreach layer [dict keys $supply_used] {
  if {[lsearch $tech_layers $layer] > [lsearch $tech_layers [lindex $supply_layers end]]} {
    fail "layers: supply wires on $layer, above [lindex $supply_layers end]"
  }
}
if {$stray_metal5 > 0} { fail "layers: $stray_metal5 Metal5 supply straps lie outside the SRAMs" }
pass "layers: signals [join $signal_layers ..], supplies on [lsort [dict keys $supply_used]]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend scan_flops $inst }
}
set enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set loose_enables 0
foreach flop $scan_flops {
  if {[[$flop findITerm SCE] getNet] eq "NULL"} { incr loose_enables; continue }
  # The enable may be buffered, so follow buffers back to the pad.
  set net [[$flop findITerm SCE] getNet]
  for {set depth 0} {$depth < 20 && $net ne $enable_net} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
    if {$driver eq "" || [llength [[$driver getMaster] getMTerms]] > 4} break
    set net ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set net [$pin getNet] }
    }
    if {$net eq ""} break
  }
  if {$net ne $enable_net} { incr loose_enables }
}
if {$loose_enables > 0} { fail "scan: $loose_enables scan flops do not take scan_en" }

# Repair may have buffered a chain link, so each link is followed through
# buffers, and the scan_en gate ahead of each scan output, to the scan input
# or the pad that it feeds.
proc is_buffer {inst} {
  if {[string match scan_out_gate_* [$inst getName]]} { return 1 }
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SCD" || [[$inst getMaster] isPad]} {
          lappend found $pin
        } elseif {[is_buffer $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next_nets [$out getNet] }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set out_pad [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set length 0
  set last ""
  set seen {}
  set reached 0
  while {$net ne "NULL"} {
    set next ""
    foreach pin [chain_loads $net] {
      if {[[$pin getMTerm] getName] eq "SCD"} { set next [$pin getInst] }
      if {$pin eq $out_pad} { set reached 1 }
    }
    if {$reached || $next eq "" || [dict exists $seen [$next getId]]} break
    dict set seen [$next getId] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {!$reached} {
    fail "scan: chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    fail "scan: chain $chain ends on the synchroniser stage [$last getName]"
  }
  lappend lengths $length
  incr stitched $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$stitched != [llength $scan_flops]} {
  fail "scan: chains hold $stitched of [llength $scan_flops] scan flops"
}
if {$longest - $shortest > 1} {
  fail "scan: chain lengths $lengths are not balanced"
}
if {$stitched == [llength $scan_flops] && $longest - $shortest <= 1} {
  pass "scan: $chain_count chains of $lengths flops"
}

set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { incr gates }
}
if {$gates == 0} { fail "scan: no clock gate with a test enable is left" } else { pass "clock gates: $gates kept" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
