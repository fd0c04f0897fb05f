# ----------------------------------------------------------------------
# eco_partition_clock.tcl
# Local feed buffer for a far pair of partition clock buffers
# ----------------------------------------------------------------------

# Sourced by eco.tcl (PBUF_ECO_EDIT_TCL) on a routed top, after its
# parasitics and constraints are read and before its repairs.
#
# top_post_cts.tcl hangs each partition's clock buffer (u_bankN_clock_
# buffer, beside the partition's clk pin) on one net of the register
# tree. Where that net's driver lies far from both buffers of one row,
# its wire to them is long enough to break the clock slew limit at their
# inputs; repair_design leaves clock nets alone. This edit gives such a
# pair one buffer of its own, midway between them on their row, fed from
# the same net. The pair's clock then arrives earlier by the wire delay
# saved less the new buffer's delay. As in top_post_cts.tcl, the net
# drops the cell's suffix, since a netlist can't give a net and a cell one
# name.
#
# A pair is fed so when the Manhattan distance from the net's driver to
# the pair's midpoint exceeds feed_distance_um. On release 1.2's first
# routed top, the pair 150 um from its driver read up to 329 ps of slew
# against the limit of 320, and the pair 12 um from it read 146 ps. The
# new net takes the source net's non-default rule. Every cell and net
# that this changes is routed again by the ECO, as eco.tcl finds them.
set feed_distance_um 100

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set feed_limit [expr {$feed_distance_um * $microns}]
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$feed_master eq "NULL"} {
  error "eco_partition_clock: BUFx12f_ASAP7_75t_L is not loaded"
}

# Partition clock buffers, grouped by row (their y)
set rows [dict create]
foreach inst [$block getInsts] {
  if {![string match u_bank*_clock_buffer [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y $inst
}
set buffer_count [tcl::mathop::+ {*}[lmap y [dict keys $rows] {llength [dict get $rows $y]}]]
if {$buffer_count != 4} {
  error "eco_partition_clock: found $buffer_count partition clock buffers, expected 4"
}

set fed 0
foreach y [lsort -integer [dict keys $rows]] {
  set pair [lsort [dict get $rows $y]]
  if {[llength $pair] != 2} {
    error "eco_partition_clock: [llength $pair] partition clock buffers on row y=$y, expected 2"
  }
  set inputs [lmap inst $pair {$inst findITerm A}]
  set source [[lindex $inputs 0] getNet]
  if {$source eq "NULL" || [[lindex $inputs 1] getNet] ne $source} {
    error "eco_partition_clock: the buffers on row y=$y are not on one net"
  }
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    error "eco_partition_clock: net [$source getName] has no driving cell"
  }
  lassign [$driver getLocation] driver_x driver_y
  set xs [lmap inst $pair {lindex [$inst getLocation] 0}]
  set mid_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set distance [expr {abs($mid_x - $driver_x) + abs($y - $driver_y)}]
  set names [lmap inst $pair {$inst getName}]
  puts [format "eco_partition_clock: %s on %s, %.1f um from its driver %s" \
    [join $names " and "] [$source getName] [expr {double($distance) / $microns}] [$driver getName]]
  if {$distance <= $feed_limit} continue

  # The feed buffer stands on the pair's row, midway; the ECO's
  # placement legalises it.
  set label [join [lmap name $names {regsub {^u_bank(\d+)_clock_buffer$} $name {\1}}] ""]
  set feed [odb::dbInst_create $block $feed_master u_bank${label}_clock_feed]
  $feed setLocation [expr {$mid_x - [$feed_master getWidth] / 2}] $y
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block u_bank${label}_clock]
  $feed_net setSigType CLOCK
  if {[$source getNonDefaultRule] ne "NULL"} {
    $feed_net setNonDefaultRule [$source getNonDefaultRule]
  }
  [$feed findITerm A] connect $source
  [$feed findITerm Y] connect $feed_net
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $feed_net
  }
  puts "eco_partition_clock: [$feed getName] feeds [join $names " and "] from [$source getName]"
  incr fed
}
puts "eco_partition_clock: $fed feed buffers added"
