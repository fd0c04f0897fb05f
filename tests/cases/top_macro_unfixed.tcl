# ----------------------------------------------------------------------
# top_macro_unfixed.tcl
# One top RAM left unfixed, as if the macro placer could still move it
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "pbuf_bank"} {
    $inst setPlacementStatus PLACED
    set moved 1
    break
  }
}
if {!$moved} {
  error "top_macro_unfixed: no top macro"
}
