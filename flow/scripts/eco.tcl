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

# ---- Cells and nets before -------------------------------------------
proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

# ---- Repair ----------------------------------------------------------
# The repairs keep margins above the flow's, because the new wires are
# timed without parasitics until the next extraction.
remove_fillers
global_route -start_incremental
# A run may name an edit of its own, made ahead of the repairs and
# routed with them.
if {[env_var_exists_and_non_empty PBUF_ECO_EDIT_TCL]} {
  source $::env(PBUF_ECO_EDIT_TCL)
}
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
# Every net on a new, resized or moved cell, and every net whose pins
# changed (a removed buffer joins two nets), loses its wires, so that the
# router draws it again. No other net is touched.
set changed_cells 0
set changed_names {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  lappend changed_names $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" &&
      (![dict exists $pins_before [$net getName]] ||
       [dict get $pins_before [$net getName]] ne [eco_net_pins $net])} {
    dict set changed_nets [$net getName] $net
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 820 "ECO changed $changed_cells cells and [dict size $changed_nets] nets"
global_route -end_incremental
write_guides $results/6_0_eco.guide

# ---- Results ---------------------------------------------------------
# flow/scripts/eco_route.py routes the changed nets on these guides and
# fills.
write_db $results/6_0_eco.odb
set names [open $results/6_0_eco_cells.txt w]
puts $names [join $changed_names \n]
close $names
file copy -force $source_dir/5_route.sdc $results/5_route.sdc
file copy -force $source_dir/6_1_fill.sdc $results/6_1_fill.sdc
