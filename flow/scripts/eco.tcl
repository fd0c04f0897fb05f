# ----------------------------------------------------------------------
# eco.tcl
# Timing and slew ECO on a routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)

# With PBUF_ECO_CHECK set, the script only reports the misses of the
# variant's own final database, from its extracted parasitics.
set results $::env(RESULTS_DIR)
if {[env_var_exists_and_non_empty PBUF_ECO_CHECK]} {
  set source_dir $results
  set needed [list $results/6_final.odb $results/6_final.spef]
} else {
  set source_dir $::env(PBUF_ECO_SOURCE)
  set needed {}
  foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
    lappend needed $source_dir/$file
  }
}
foreach file $needed {
  if {![file exists $file]} {
    error "eco: $file is missing"
  }
}

# ---- Design ----------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ---- Parasitics ------------------------------------------------------
# The SPEF is read at each corner, since one read annotates only the
# first. It is read ahead of the SDC: the port budgets count from the
# register whose clock arrival is nearest the mean, and that register
# is chosen when the SDC is read. Chosen from estimated wires, it gave
# the second routed top 12.5 ps of hold misses where sign-off read 5.2.
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}

set ::clock_tree_built 1
source $::env(PBUF_FLOW_SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
if {[env_var_exists_and_non_empty PBUF_ECO_CHECK]} {
  eco_report "final database, extracted"
  exit
}
eco_report "before"

# ---- Cells before ----------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---- Repair ----------------------------------------------------------
# The repairs keep margins above the flow's, because the new wires are
# timed without parasitics until the next extraction.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(PBUF_ECO_SLEW_MARGIN) -cap_margin $::env(PBUF_ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(PBUF_ECO_SETUP_MARGIN) -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(PBUF_ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 5 -verbose

# ---- Placement -------------------------------------------------------
# Only new and resized cells may move, so the rest are locked while the
# placer legalizes them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Changed nets ----------------------------------------------------
# Every net on a new, resized or moved cell loses its wires, so that the
# router draws it again to the cell's pins.
set changed_cells 0
set changed_insts {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 820 "ECO changed $changed_cells cells and [dict size $changed_nets] nets"
global_route -end_incremental

# ---- Routing ---------------------------------------------------------
# The router can stop with DRT-1231 on a pin of an untouched cell whose
# access is blocked by the kept wires of its neighbours. So before the
# first route, every net on a cell within PBUF_ECO_CLEAR_REACH um of a
# changed cell loses its wires too. After a DRT-1231, the nets on cells
# within PBUF_ECO_RIP_REACH um of each pin that the router names lose
# theirs, and the router runs again. The last of PBUF_ECO_ROUTES routes
# takes the wires off every signal net and routes them all on the kept
# guides, as the flow's own route does.
proc eco_clear_nets {block boxes} {
  # Boxes are binned on a 10 um grid, so each cell is held only to the
  # boxes of its own bins.
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins $i,$j $near
      }
    }
  }
  # Macros and partitions are left out: their pins lie far from most of
  # their outline, and their nets reach the cleared area through cells.
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set near_boxes {}
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        if {[dict exists $bins $i,$j]} {
          lappend near_boxes {*}[dict get $bins $i,$j]
        }
      }
    }
    foreach near $near_boxes {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

proc eco_box {block inst reach} {
  set step [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  list [expr {[$box xMin] - $step}] [expr {[$box yMin] - $step}] \
       [expr {[$box xMax] + $step}] [expr {[$box yMax] + $step}]
}

proc eco_rip_around {block pins reach} {
  set boxes {}
  foreach pin $pins {
    set name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 823 "ECO: no instance for the pin $pin"
    }
    lappend boxes [eco_box $block $inst $reach]
  }
  set count [eco_clear_nets $block $boxes]
  utl::info FLW 822 "ECO took the wires off $count nets around [llength $pins] pins without access"
}

proc eco_rip_all {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 824 "ECO took the wires off all $count routed signal nets"
}

set boxes [lmap inst $changed_insts {eco_box $block $inst $::env(PBUF_ECO_CLEAR_REACH)}]
set count [eco_clear_nets $block $boxes]
utl::info FLW 821 "ECO took the wires off $count nets around [llength $changed_insts] changed cells"

set routes $::env(PBUF_ECO_ROUTES)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $results/eco_maze.log -droute_end_iter 64 -verbose 1]
for {set round 1} {1} {incr round} {
  set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  set pins [lmap {match pin} $pins {set pin}]
  if {$message ne "DRT-1231" || $pins eq {} || $round >= $routes} {
    error "eco: detailed_route stopped in round $round: $message"
  }
  if {$round == $routes - 1} {
    eco_rip_all $block
  } else {
    eco_rip_around $block $pins $::env(PBUF_ECO_RIP_REACH)
  }
}
unset -nocomplain route_log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---- Results ---------------------------------------------------------
write_db $results/6_1_fill.odb
file copy -force $source_dir/5_route.sdc $results/5_route.sdc
file copy -force $source_dir/6_1_fill.sdc $results/6_1_fill.sdc
