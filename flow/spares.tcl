# ============================================================================
# spares.tcl : spare cell clusters placed from the plan
# ============================================================================

set block [ord::get_db_block]
set ::spare_dbu [$block getDbUnitsPerMicron]
set dbu $::spare_dbu
set plan  [file join [file dirname [info script]] spares.csv]

proc spare_error {message} {
  utl::error FLW 995 "spares: $message"
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set entries {}
set stream [open $plan]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "cluster,*" $line] || $line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 8} { spare_error "unparsed plan line: $line" }
  lappend entries $fields
}
close $stream
if {![llength $entries]} { spare_error "$plan holds no spare" }

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
# Each spare is checked against the rows, the fixed cells and macros, the
# placement blockages and the spares placed before it. The rest of the
# standard cells are still overlapping after global placement, and
# legalisation moves them off the spares.
set ::spare_rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  dict lappend ::spare_rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$row getOrient] [$site getWidth]]
}

set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc check_site {name x y width orient} {
  if {![dict exists $::spare_rows $y]} { spare_error "$name at y [expr {$y / double($::spare_dbu)}] is not on a row" }
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment start end row_orient site_width
    if {$x >= $start && $x + $width <= $end} {
      if {($x - $start) % $site_width} { spare_error "$name is off the site grid" }
      if {$orient ne $row_orient} { spare_error "$name is $orient on a row of $row_orient" }
      return
    }
  }
  spare_error "$name at ([expr {$x / double($::spare_dbu)}], [expr {$y / double($::spare_dbu)}]) is not inside a row"
}

proc check_clear {name x0 y0 x1 y1} {
  foreach obstacle $::spare_obstacles {
    lassign $obstacle other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      spare_error "$name overlaps $other"
    }
  }
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
set created [dict create]
foreach entry $entries {
  lassign $entry cluster kind name master_name x_um y_um orient inputs
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { spare_error "no master $master_name for $name" }
  if {[$block findInst $name] ne "NULL"} { spare_error "$name exists already" }
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  check_site $name $x $y [$master getWidth] $orient
  check_clear $name $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::spare_obstacles [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set created $name $inst
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
set tie_nets [dict create]
foreach entry $entries {
  lassign $entry cluster kind name master_name x_um y_um orient inputs
  foreach input $inputs {
    lassign [split $input =] pin tie
    if {![dict exists $created $tie]} { spare_error "$name/$pin names the unknown tie $tie" }
    if {![dict exists $tie_nets $tie]} {
      set tie_inst [dict get $created $tie]
      set output [$tie_inst findITerm [expr {[[$tie_inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
      set net [odb::dbNet_create $block ${tie}_out]
      $output connect $net
      dict set tie_nets $tie $net
    }
    set iterm [[dict get $created $name] findITerm $pin]
    if {$iterm eq "NULL"} { spare_error "$name has no pin $pin" }
    $iterm connect [dict get $tie_nets $tie]
  }
}
dict for {tie net} $tie_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > 8} { spare_error "$tie drives $loads pins, above the fanout limit of 8" }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Before dont_touch is set, since global_connect leaves dont_touch cells
# unconnected (run 49: 1,284 spares with supply pins on no net)
global_connect
dict for {name inst} $created {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      spare_error "$name/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# ----------------------------------------------------------------------------
# Protection
# ----------------------------------------------------------------------------
# Repair, buffer removal and the legaliser leave dont_touch cells and nets
# alone. The spare flops are only fixed: the tree builder stops on a
# dont_touch register (ODB-0370), and a flop whose clock is tied is not on
# any clock net to be repaired.
dict for {name inst} $created {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
dict for {tie net} $tie_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set stream [open $::env(REPORTS_DIR)/3_3_spares.csv w]
puts $stream "cluster,instance,master,x,y,orient,status,dont_touch,inputs"
foreach entry $entries {
  lassign $entry cluster kind name
  set inst [dict get $created $name]
  lassign [$inst getLocation] x y
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    lappend inputs "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
  }
  puts $stream [format "%s,%s,%s,%.3f,%.3f,%s,%s,%d,%s" $cluster $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus] \
    [$inst isDoNotTouch] [join $inputs " "]]
}
close $stream
set clusters [llength [lsort -unique [lmap entry $entries {lindex $entry 0}]]]
utl::info FLW 996 "spares: [dict size $created] cells in $clusters clusters, [dict size $tie_nets] tie cells, placed and fixed"
