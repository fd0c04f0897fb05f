# ----------------------------------------------------------------------
# scan_chain_open.tcl
# Scan input of chain 4's hundredth flop left open
# ----------------------------------------------------------------------

# The next scan flop on a chain, through buffers and lockup latches.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return $inst
    }
    if {[string match DLL* $master] && $pin eq "D"} {
      return [next_flop [[$inst findITerm Q] getNet]]
    }
    if {[string match BUF* $master] && [$iterm isInputSignal]} {
      return [next_flop [[$inst findITerm Y] getNet]]
    }
  }
  error "no scan flop after [$net getName]"
}

set block [ord::get_db_block]
set inst  [next_flop [[$block findBTerm {scan_in[4]}] getNet]]
for {set index 1} {$index < 100} {incr index} {
  set inst [next_flop [[$inst findITerm QN] getNet]]
}
[$inst findITerm SI] disconnect
