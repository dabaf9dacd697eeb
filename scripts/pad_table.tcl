# ============================================================================
# pad_table.tcl : pad table from a routed database
# ============================================================================

proc fail {message} {
  puts stderr "pad_table: FAIL $message"
  exit 1
}

foreach name {PAD_ODB PAD_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

# ----------------------------------------------------------------------------
# Board loads from the written constraints
# ----------------------------------------------------------------------------
# write_sdc gives loads in the Liberty unit, which is 1 pF for this kit.
set sdc [open $::env(PAD_SDC)]
set board_load [dict create]
while {[gets $sdc line] >= 0} {
  if {[regexp {^set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{([^\}]+)\}\]} $line -> load ports]} {
    foreach port $ports { dict set board_load $port $load }
  }
}
close $sdc

# ----------------------------------------------------------------------------
# Pad order from the floorplan script
# ----------------------------------------------------------------------------
set pads_script [open flow/pads.tcl]
set pads_text   [read $pads_script]
close $pads_script
if {![regexp {set pad_table \{(.*?)\n\}} $pads_text -> pad_table]} {
  fail "no pad table in flow/pads.tcl"
}

# ----------------------------------------------------------------------------
# Pads and bond pads in the database
# ----------------------------------------------------------------------------
read_db $::env(PAD_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set rows       {}
set pad_count  0
set bond_sizes {}
foreach side {west east south north} {
  set placed {}
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x_low  [expr {$x < ([$die xMax] / 2)}]
    set y_low  [expr {$y < ([$die yMax] / 2)}]
    set width  [$box getDX]
    set height [$box getDY]
    if {$width > $height} {
      set pad_side [expr {$x_low ? "west" : "east"}]
      set along $y
    } else {
      set pad_side [expr {$y_low ? "south" : "north"}]
      set along $x
    }
    if {$pad_side eq $side} { lappend placed [list $along $inst] }
  }
  set placed [lsort -integer -index 0 $placed]

  set expected [lrange [dict get $pad_table $side] 0 end]
  set found    [lmap item $placed {[lindex $item 1] getName}]
  if {$found ne $expected} {
    fail "$side side order differs from flow/pads.tcl: $found"
  }

  set order 0
  foreach item $placed {
    set inst [lindex $item 1]
    set name [$inst getName]
    incr order
    incr pad_count

    set bond [$block findInst "IO_BOND_$name"]
    if {$bond eq "NULL"} { fail "$name has no bond pad" }
    set bond_box  [$bond getBBox]
    lappend bond_sizes [format "%.0f x %.0f" [microns [$bond_box getDX]] [microns [$bond_box getDY]]]
    set centre_x [microns [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]]
    set centre_y [microns [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]]

    set bond_term [$bond findITerm pad]
    if {$bond_term eq "NULL" || [$bond_term getNet] eq "NULL"} { fail "bond pad of $name is not connected" }
    set net  [[$bond_term getNet] getName]
    set cell [[$inst getMaster] getName]

    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { fail "$net has no port" }
    if {[$bterm getSigType] eq "SIGNAL"} {
      set direction [string tolower [$bterm getIoType]]
      if {$direction eq "output"} {
        if {![dict exists $board_load $net]} { fail "$net has no board load in $::env(PAD_SDC)" }
        set load "[format %.0f [dict get $board_load $net]] pF"
      } else {
        set load ""
      }
    } else {
      set direction [string tolower [$bterm getSigType]]
      set load ""
    }
    lappend rows [list $side $order $name $cell $net $direction $load \
      [format %.1f $centre_x] [format %.1f $centre_y]]
  }
}

if {$pad_count != 52} { fail "$pad_count pads instead of 52" }
set bond_sizes [lsort -unique $bond_sizes]
if {[llength $bond_sizes] != 1} { fail "bond pads differ in size: $bond_sizes" }

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set format "%-6s %5s  %-18s  %-19s  %-11s  %-9s  %-5s  %8s  %8s"
set rule   [format $format ====== ===== ================== =================== =========== ========= ===== ======== ========]
puts $rule
puts [format $format Side Order Instance Cell Net Direction Load "x (um)" "y (um)"]
puts $rule
foreach row $rows {
  puts [format $format {*}$row]
}
puts $rule
puts ""
puts "Bond pads: [lindex $bond_sizes 0] um, $pad_count pads, database $::env(PAD_ODB)"
