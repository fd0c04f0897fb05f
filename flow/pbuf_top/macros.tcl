# ----------------------------------------------------------------------
# macros.tcl
# Partitions and top macros placed on their outline slots
# ----------------------------------------------------------------------

source $::env(PBUF_OUTLINE_TCL)

set block [ord::get_db_block]

# ---- Slot of each macro ----------------------------------------------
# Partitions go by instance name. A top RAM goes by its wrapper's place in
# the hierarchy, with the generate index as its number, as in
# u_page_table.g_macro[1].u_mem.u_macro or g_span_log[2].u_span_log.u_mem.u_macro.
proc slot_key {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set index 0
  regexp {\[(\d+)\\?\]} $name -> index
  switch -glob -- $master {
    pbuf_bank          { return [list partitions $name] }
    fakeram7_256x32    { return [list slots page_table,$index] }
    fakeregfile_128x64 { return [list slots free_list,$index] }
    fakeregfile_32x46  { return [list slots span_log,$index] }
  }
  utl::error FLW 771 "Macro $name ($master) has no role in the top floorplan"
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [slot_key $inst] kind key
  if {![info exists outline_${kind}($key)]} {
    utl::error FLW 772 "Macro [$inst getName] has no slot $key in the outline"
  }
  if {[info exists taken($kind,$key)]} {
    utl::error FLW 773 "Macros $taken($kind,$key) and [$inst getName] share slot $key"
  }
  set taken($kind,$key) [$inst getName]

  # ---- Place and fix -------------------------------------------------
  lassign [set outline_${kind}($key)] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  incr placed
}

set expected [expr {[array size outline_partitions] + [array size outline_slots]}]
if {$placed != $expected} {
  utl::error FLW 774 "Placed $placed macros for $expected slots"
}

# ---- Rows beside the partitions --------------------------------------
# Standard cells stay in the top region, so the channels between the
# partitions carry routing only. Every row outside the region goes.
set dbu [$block getDbUnitsPerMicron]
lassign $outline_top_region region_lx region_ly region_ux region_uy
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($region_ly * $dbu) || [$box yMax] > round($region_uy * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
# ---- Early cells -----------------------------------------------------
# Tie cells from the floorplan's repair sit beside where the macros were
# before they were placed, outside the rows. Global placement places them.
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus UNPLACED
  incr released
}

utl::info FLW 776 "Released $released cells placed before the macros"
utl::info FLW 775 "Placed $placed macros and removed $removed rows beside the partitions"
