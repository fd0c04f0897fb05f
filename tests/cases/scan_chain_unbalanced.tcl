# ----------------------------------------------------------------------
# scan_chain_unbalanced.tcl
# Sixty flops moved from chain 2 to the end of chain 5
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
  return ""
}

proc chain_flops {block port} {
  set flops {}
  set inst [next_flop [[$block findBTerm "scan_in\[$port\]"] getNet]]
  while {$inst ne ""} {
    lappend flops $inst
    set inst [next_flop [[$inst findITerm QN] getNet]]
  }
  return $flops
}

set block  [ord::get_db_block]
set source [chain_flops $block 2]
set target [chain_flops $block 5]
set first  [lindex $source 80]
set last   [lindex $source 139]

# Close chain 2 over the gap.
set after [lindex $source 140]
[$after findITerm SI] disconnect
[$after findITerm SI] connect [[[lindex $source 79] findITerm QN] getNet]

# Hang the segment after chain 5's last flop and move scan_out[5] to it.
set port [$block findBTerm {scan_out[5]}]
$port disconnect
[$first findITerm SI] disconnect
[$first findITerm SI] connect [[[lindex $target end] findITerm QN] getNet]
$port connect [[$last findITerm QN] getNet]
