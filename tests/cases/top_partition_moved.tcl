# ----------------------------------------------------------------------
# top_partition_moved.tcl
# One partition copy moved 2 um east of its slot
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set inst  [$block findInst u_bank1]
if {$inst eq "NULL"} {
  error "top_partition_moved: no instance u_bank1"
}
set step [expr {2 * [$block getDbUnitsPerMicron]}]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex [$inst getLocation] 0] + $step}] [lindex [$inst getLocation] 1]
$inst setPlacementStatus LOCKED
