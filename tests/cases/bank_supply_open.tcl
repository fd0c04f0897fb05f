# ----------------------------------------------------------------------
# bank_supply_open.tcl
# Supply pin of one scan flop left open
# ----------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
