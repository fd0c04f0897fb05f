# ----------------------------------------------------------------------
# macros.tcl
# Bank data macros placed as four facing slice pairs
# ----------------------------------------------------------------------

source $::env(PBUF_OUTLINE_TCL)

set block [ord::get_db_block]

# ---- Find the macros -------------------------------------------------
# Each macro name carries its row and slice as the two generate indices,
# as in u_array.g_row[1].g_slice[2].u_mem.u_macro. The database escapes
# the brackets.
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set indices [regexp -all -inline {\[(\d+)\\?\]} $name]
  if {[llength $indices] != 4} {
    utl::error FLW 711 "Cannot read row and slice from macro $name"
  }
  set slot "[lindex $indices 1],[lindex $indices 3]"
  if {![info exists outline_slots($slot)]} {
    utl::error FLW 712 "Macro $name has no slot $slot in the outline"
  }
  if {[info exists taken($slot)]} {
    utl::error FLW 713 "Macros $taken($slot) and $name share slot $slot"
  }
  set taken($slot) $name

  # ---- Place and fix -------------------------------------------------
  lassign $outline_slots($slot) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  incr placed
}

if {$placed != [array size outline_slots]} {
  utl::error FLW 714 "Placed $placed macros for [array size outline_slots] slots"
}
utl::info FLW 715 "Placed $placed macros in their slice pairs"
