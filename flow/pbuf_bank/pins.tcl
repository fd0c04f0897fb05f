# ----------------------------------------------------------------------
# pins.tcl
# Bank partition ports along the edge facing the top
# ----------------------------------------------------------------------

source $::env(PBUF_OUTLINE_TCL)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# ---- Order along the edge --------------------------------------------
# Data bits of slices 0 and 2 go under the west column of slice pairs and
# those of slices 1 and 3 under the east column, each write bit next to
# its read bit. Control ports sit between the columns, clk in the middle.
proc column_bits {slices} {
  set bits {}
  for {set bit 0} {$bit < 64} {incr bit} {
    foreach slice $slices {
      set index [expr {64 * $slice + $bit}]
      lappend bits "wr_data\[$index\]" "rd_data\[$index\]"
    }
  }
  return $bits
}

set control [concat \
  wr_valid [bus_bits wr_page 9] wr_credit \
  [bus_bits rq_valid 4] [bus_bits rq_page 36] [bus_bits rq_tag 24] \
  gnt_valid [bus_bits gnt_group 2] \
  rst_n clk mbist_run mbist_done [bus_bits mbist_fail 8] scan_en test_mode \
  rd_valid [bus_bits rd_group 2] [bus_bits rd_tag 6]]

set order [concat [column_bits {0 2}] $control [column_bits {1 3}]]

# Chain i starts and ends in the i-th eighth of the edge, so the scan
# ports are spread through the sequence.
set chains $::env(PBUF_SCAN_CHAINS)
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  foreach {port share} [list scan_out 0.75 scan_in 0.25] {
    set index [expr {int(round(($chain + $share) / $chains * [llength $order]))}]
    set order [linsert $order $index "${port}\[$chain\]"]
  }
}

# ---- Every port placed once ------------------------------------------
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set missing {}
foreach port $ports {
  if {$port ni $order} { lappend missing $port }
}
set unknown {}
foreach port $order {
  if {$port ni $ports} { lappend unknown $port }
}
if {[llength $missing] || [llength $unknown] || [llength $order] != [llength [lsort -unique $order]]} {
  utl::error FLW 701 "Port order mismatch: not ordered {$missing}, not in design {$unknown}"
}

# ---- Placement -------------------------------------------------------
# Ports alternate between M5 and M3 at an even pitch across the core
# width, each snapped to its own layer's track.
lassign $outline_die die_lx die_ly die_ux die_uy
lassign $outline_core core_lx core_ly core_ux core_uy
set span_lx [expr {$core_lx + 0.5}]
set span_ux [expr {$core_ux - 0.5}]
set pitch   [expr {($span_ux - $span_lx) / ([llength $order] - 1)}]

set layers {M5 M3}
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set track_origin($layer_name) [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
  set track_pitch($layer_name)  [expr {double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / $dbu}]
  set width($layer_name)        [expr {double([$layer getWidth]) / $dbu}]
}
set depth(M5) 0.192
set depth(M3) 0.144

set index 0
foreach port $order {
  set layer_name [lindex $layers [expr {$index % 2}]]
  set x [expr {$span_lx + $index * $pitch}]
  set track [expr {round(($x - $track_origin($layer_name)) / $track_pitch($layer_name))}]
  set x [expr {$track_origin($layer_name) + $track * $track_pitch($layer_name)}]
  place_pin -pin_name $port -layer $layer_name \
    -location [list $x [expr {$die_ly + $depth($layer_name) / 2}]] \
    -pin_size [list $width($layer_name) $depth($layer_name)] \
    -force_to_die_boundary
  incr index
}
utl::info FLW 702 "Placed [llength $order] ports on the south edge at [format %.3f $pitch] um"
