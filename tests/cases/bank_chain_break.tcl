# ----------------------------------------------------------------------
# bank_chain_break.tcl
# Scan input of one chain's third flop left open
# ----------------------------------------------------------------------

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  error "no scan input on [$net getName]"
}

set block  [ord::get_db_block]
set first  [[scan_load [[$block findBTerm {scan_in[2]}] getNet]] getInst]
set second [[scan_load [[$first findITerm QN] getNet]] getInst]
[scan_load [[$second findITerm QN] getNet]] disconnect
