# ----------------------------------------------------------------------
# pins.tcl
# Slice top ports by edge, following the data flow
# ----------------------------------------------------------------------

source $::env(PBUF_OUTLINE_TCL)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

proc chain_ports {first count} {
  set ports {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $ports
}

# ---- West edge: ingress ----------------------------------------------
# Control sits between the two halves of the cell, north to south.
set west [concat \
  [bus_bits in_data 128 128] \
  in_valid in_ready in_sop in_eop [bus_bits in_copies 0 5] \
  [bus_bits in_data 0 128]]

# ---- East edge: egress groups ----------------------------------------
# Each egress group keeps its request, span and read data ports together,
# group 0 at the north end.
set east {}
for {set group 0} {$group < 4} {incr group} {
  lappend east {*}[concat \
    "req_valid\[$group\]" "req_ready\[$group\]" \
    [bus_bits req_page [expr {9 * $group}] 9] [bus_bits req_cell [expr {2 * $group}] 2] \
    [bus_bits req_tag [expr {6 * $group}] 6] \
    "span_valid\[$group\]" "span_ready\[$group\]" \
    [bus_bits span_head [expr {9 * $group}] 9] [bus_bits span_pages [expr {9 * $group}] 9] \
    "rd_valid\[$group\]" [bus_bits rd_tag [expr {6 * $group}] 6] \
    [bus_bits rd_data [expr {256 * $group}] 256]]
}

# ---- North edge: queue manager and APB -------------------------------
# The records come from the writer at the west end, so they take the
# west side of the channel, west to east.
set north [concat \
  qm_valid [bus_bits qm_page 0 9] [bus_bits qm_cells 0 2] qm_sop qm_eop [bus_bits qm_copies 0 5] \
  pclk presetn psel penable pwrite pready pslverr [bus_bits paddr 0 12] \
  [bus_bits pwdata 0 32] [bus_bits prdata 0 32]]

# ---- South edge: clock, reset and test -------------------------------
# Partition chains sit on their partition's side of the channel and the
# top's chains around clk in the middle, west to east.
set south [concat \
  [chain_ports 16 8] [chain_ports 0 8] [chain_ports 32 4] \
  clk rst_n scan_en test_mode \
  [chain_ports 36 4] [chain_ports 8 8] [chain_ports 24 8]]

# ---- Every port placed once ------------------------------------------
set ordered [concat $west $east $north $south]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set missing {}
foreach port $ports {
  if {$port ni $ordered} { lappend missing $port }
}
set unknown {}
foreach port $ordered {
  if {$port ni $ports} { lappend unknown $port }
}
if {[llength $missing] || [llength $unknown] || [llength $ordered] != [llength [lsort -unique $ordered]]} {
  utl::error FLW 781 "Port order mismatch: not ordered {$missing}, not in design {$unknown}"
}

# ---- Tracks ----------------------------------------------------------
foreach layer_name {M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set coords [$grid getGridX]
  } else {
    set coords [$grid getGridY]
  }
  set track_origin($layer_name) [expr {[lindex $coords 0] / 1000.0}]
  set track_pitch($layer_name)  [expr {([lindex $coords 1] - [lindex $coords 0]) / 1000.0}]
  set width($layer_name)        [expr {[$layer getWidth] / 1000.0}]
}
set depth(M3) 0.144
set depth(M4) 0.192
set depth(M5) 0.192
set depth(M6) 0.192

# ---- Placement -------------------------------------------------------
# Ports alternate between two layers at an even pitch along their span,
# each snapped to its own layer's track. West and east ports use M4 and
# M6 along the top region. North and south ports use M3 and M5 in the
# channel between the partitions, which they follow to the top region.
proc place_edge {ports edge layers low high} {
  upvar track_origin track_origin track_pitch track_pitch width width depth depth outline_die die
  lassign $die die_lx die_ly die_ux die_uy
  set pitch [expr {($high - $low) / ([llength $ports] - 1)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [expr {$low + $index * $pitch}]
    set track [expr {round(($along - $track_origin($layer)) / $track_pitch($layer))}]
    set along [expr {$track_origin($layer) + $track * $track_pitch($layer)}]
    switch $edge {
      west  { set location [list [expr {$die_lx + $depth($layer) / 2}] $along]
              set size [list $depth($layer) $width($layer)] }
      east  { set location [list [expr {$die_ux - $depth($layer) / 2}] $along]
              set size [list $depth($layer) $width($layer)] }
      south { set location [list $along [expr {$die_ly + $depth($layer) / 2}]]
              set size [list $width($layer) $depth($layer)] }
      north { set location [list $along [expr {$die_uy - $depth($layer) / 2}]]
              set size [list $width($layer) $depth($layer)] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  utl::info FLW 782 "Placed [llength $ports] ports on the $edge edge at [format %.3f $pitch] um"
}

set margin 1.0
lassign $outline_top_region region_lx region_ly region_ux region_uy
lassign $outline_channels(north) north_lx north_ly north_ux north_uy
lassign $outline_channels(south) south_lx south_ly south_ux south_uy

# Lists run west to east and north to south, and the spans run upward,
# so the side edges are reversed.
place_edge [lreverse $west] west {M4 M6} [expr {$region_ly + $margin}] [expr {$region_uy - $margin}]
place_edge [lreverse $east] east {M4 M6} [expr {$region_ly + $margin}] [expr {$region_uy - $margin}]
place_edge $north north {M3 M5} [expr {$north_lx + $margin}] [expr {$north_ux - $margin}]
place_edge $south south {M3 M5} [expr {$south_lx + $margin}] [expr {$south_ux - $margin}]
