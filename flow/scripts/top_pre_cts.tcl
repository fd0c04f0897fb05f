# ----------------------------------------------------------------------
# top_pre_cts.tcl
# Top clock wire estimate and RAM clock pins
# ----------------------------------------------------------------------

source $::env(PBUF_FLOW)/scripts/top_margins.tcl

# ---- Clock wire estimate ---------------------------------------------
# The platform estimates clock wires at 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer M5

# ---- RAM and partition clock pins ------------------------------------
# The tree builder puts macros, partitions and clock gates on one macro
# tree and balances it to the partitions' insertion delay, which clocks
# the gated registers about 60 ps after the free ones. The RAMs and the
# partitions are taken off here, so that the tree serves registers and
# clock gates alone, and top_post_cts.tcl hangs them on it afterwards.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk wclk rclk} {
    set clock_pin [$inst findITerm $pin_name]
    if {$clock_pin eq "NULL"} continue
    if {[$clock_pin getNet] eq "NULL"} {
      error "top_pre_cts: [$inst getName]/$pin_name is not connected"
    }
    $clock_pin disconnect
    incr detached
  }
}
set expected_pins 16
if {$detached != $expected_pins} {
  error "top_pre_cts: $detached macro clock pins taken off the tree, expected $expected_pins"
}
puts "top_pre_cts: $detached macro clock pins taken off the tree"
