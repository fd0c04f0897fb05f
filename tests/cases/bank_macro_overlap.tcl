# ----------------------------------------------------------------------
# bank_macro_overlap.tcl
# One bank macro moved onto its row partner
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set moved [lindex $macros 0]
lassign [[lindex $macros 1] getOrigin] x y
$moved setPlacementStatus PLACED
$moved setOrigin [expr {$x + 2000}] $y
$moved setPlacementStatus LOCKED
