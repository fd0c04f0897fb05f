# ----------------------------------------------------------------------
# scan_sync_last.tcl
# Chain 3 ending on a synchronizer first stage
# ----------------------------------------------------------------------

# The partition has no synchronizer, so the flop that drives scan_out[3]
# takes the name that a pbuf_reset_sync first stage gets in synthesis.
set block [ord::get_db_block]
set net   [[$block findBTerm {scan_out[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set last [$iterm getInst]
  }
}
if {![string match SDFH* [[$last getMaster] getName]]} {
  error "scan_out\[3\] is driven by [$last getName], not a scan flop"
}
$last rename {u_bank_reset.stage$_DFF_P_}
