# ----------------------------------------------------------------------
# post_cts.tcl
# RAM clocks, scan output buffers, port budgets and repair
# ----------------------------------------------------------------------

# ---- RAM clocks ------------------------------------------------------
# The RAMs of each macro column face one channel, with their clk pins
# within 12 um of its centre line. Each column gets a buffer in its
# channel, fed from the nearest net of the clock-gate tree, and each RAM
# its own buffer beside its clk pin. The clock-gate tree ends two buffer
# levels before the register leaves, so the RAMs are clocked ahead of the
# registers. This covers their 50 ps input hold without delay cells and
# costs setup only on the RAM inputs, which have the most slack.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set column_width [expr {15 * $microns}]
set halo_gap [expr {round(2.5 * $microns)}]

set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ni $gate_nets} {
      lappend gate_nets $net
    }
  }
}
if {[llength $gate_nets] == 0} {
  error "post_cts: no clock-gate tree found"
}

proc add_buffer {block master name x y source type} {
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  return $net
}

# Free RAM clock pins, grouped into columns by x
set free_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} continue
  set box [$clock_pin getBBox]
  lappend free_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}] $clock_pin $inst]
}
if {[llength $free_pins] != 8} {
  error "post_cts: [llength $free_pins] RAM clock pins off the tree, expected 8"
}
set columns {}
set column {}
foreach entry [lsort -integer -index 0 $free_pins] {
  if {[llength $column] > 0 && [lindex $entry 0] - [lindex $column 0 0] > $column_width} {
    lappend columns $column
    set column {}
  }
  lappend column $entry
}
lappend columns $column

set column_index 0
foreach column $columns {
  set x [expr {[tcl::mathop::+ {*}[lmap entry $column {lindex $entry 0}]] / [llength $column]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $column {lindex $entry 1}]] / [llength $column]}]

  # Column buffer, fed from the nearest clock-gate tree net
  set source ""
  set best_distance 0
  foreach net $gate_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$source eq "" || $distance < $best_distance} {
      set source $net
      set best_distance $distance
    }
  }
  set column_net [add_buffer $block $buffer_master ram_clock_$column_index \
                    [expr {$x - [$buffer_master getWidth] / 2}] $y $source CLOCK]
  puts [format "post_cts: ram_clock_%d feeds %d RAMs, from %s %.1f um away" \
    $column_index [llength $column] [$source getName] [expr {double($best_distance) / $microns}]]

  # RAM buffers, outside the halo on the pin side
  set ram_index 0
  foreach entry $column {
    lassign $entry pin_x pin_y clock_pin inst
    set macro_box [$inst getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set buffer_x [expr {[$macro_box xMin] - $halo_gap - [$buffer_master getWidth]}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + $halo_gap}]
    }
    set ram_net [add_buffer $block $buffer_master ram_clock_${column_index}_$ram_index \
                   $buffer_x $pin_y $column_net CLOCK]
    $clock_pin connect $ram_net
    incr ram_index
  }
  incr column_index
}

# ---- Scan outputs ----------------------------------------------------
# The chains are stitched after the port buffers were placed, so each
# scan_out is driven straight from its last flop, whose output also feeds
# logic. Each gets a buffer at its pin, as every other port has.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "post_cts: [$port getName] is not connected"
  }
  set box [$port getBBox]
  $port disconnect
  set port_net [add_buffer $block $port_master scan_out_$buffered \
                  [$box xMin] [$box yMax] $net SIGNAL]
  $port connect $port_net
  incr buffered
}
if {$buffered != 8} {
  error "post_cts: $buffered scan_out ports buffered, expected 8"
}

global_connect
detailed_placement

# ---- Port budgets ----------------------------------------------------
# The SDC is read again once the tree exists, so that at_mean_arrival
# references the port budgets to the mean register clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PBUF_FLOW_SDC)
estimate_parasitics -placement

# ---- Repair ----------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
