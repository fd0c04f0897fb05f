# ----------------------------------------------------------------------
# check_macros.tcl
# Every macro fixed on its own outline slot
# ----------------------------------------------------------------------

source $::env(PBUF_OUTLINE_TCL)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set errors {}
array unset used

# ---- Expected slots --------------------------------------------------
set slots {}
foreach array_name {outline_slots outline_partitions} {
  if {![array exists $array_name]} continue
  foreach {key place} [array get $array_name] {
    lassign $place x y orient
    dict set slots "[expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient" $key
  }
}

set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [lindex [$m4 getGridY] 0]
set m4_pitch  [expr {[lindex [$m4 getGridY] 1] - $m4_origin}]

# ---- Each macro ------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $inst

  # The database calls a fixed instance LOCKED.
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend errors "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend errors "$name lies outside the core"
  }
  set key "[$box xMin] [$box yMin] [$inst getOrient]"
  if {![dict exists $slots $key]} {
    lappend errors "$name at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) [$inst getOrient] is on no slot"
  } elseif {[info exists used($key)]} {
    lappend errors "$name and $used($key) share a slot"
  } else {
    set used($key) $name
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layer_names {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layer_names [[$shape getTechLayer] getName]
      }
    }
    if {"M4" ni $layer_names} continue
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($center - $m4_origin) % $m4_pitch != 0} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend errors "$name has $off_track M4 pins off the tracks"
  }
}

# ---- Overlaps --------------------------------------------------------
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {[llength $macros] != [dict size $slots]} {
  lappend errors "[llength $macros] macros for [dict size $slots] slots"
}

if {[llength $errors]} {
  foreach error [lrange $errors 0 19] {
    puts "check_macros: $error"
  }
  utl::error FLW 741 "Illegal macro placement: [llength $errors] problems"
}
utl::info FLW 742 "Macros legal: [llength $macros] on their slots"
