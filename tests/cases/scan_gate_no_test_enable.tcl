# ----------------------------------------------------------------------
# scan_gate_no_test_enable.tcl
# Clock gate test enable moved from scan_en to mbist_run
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set gate  ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate in [$block getName]"
}
set test_enable [$gate findITerm SE]
$test_enable disconnect
$test_enable connect [[$block findBTerm mbist_run] getNet]
puts "clock gate [$gate getName] now takes its test enable from mbist_run"
