# ----------------------------------------------------------------------
# bank_pre_cts.tcl
# Clock wire estimate and RAM clock pins before the tree
# ----------------------------------------------------------------------

# ---- Clock wire estimate ---------------------------------------------
# The platform estimates clock wires at 51 ohm/um, against 19 on M5, and
# the tree builder then adds levels and delay buffers that the routed
# tree does not need.
set_wire_rc -clock -layer M5

# ---- RAM clock pins --------------------------------------------------
# With the RAMs on the clock net, the tree builder puts them and the
# clock gates on one macro tree and delays the whole register tree to
# match. They are taken off here and hung on the clock-gate tree after
# it is built (post_cts.tcl).
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "bank_pre_cts: [$inst getName] has no connected clk pin"
  }
  $clock_pin disconnect
  incr detached
}
if {$detached != 8} {
  error "bank_pre_cts: $detached RAM clock pins taken off the tree, expected 8"
}
puts "bank_pre_cts: $detached RAM clock pins taken off the tree"
