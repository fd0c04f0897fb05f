# ----------------------------------------------------------------------
# scan_top_lockup_removed.tcl
# Top chain passing from clk to pclk without its lockup latch
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set latch  ""
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  error "no lockup latch in [$block getName]"
}

# Every scan input behind the latch takes the latch's input instead.
set input  [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $latch
