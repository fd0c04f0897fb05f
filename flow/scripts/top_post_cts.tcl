# ----------------------------------------------------------------------
# top_post_cts.tcl
# Top macro clocks, scan output buffers, budgets and repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set halo_gap [expr {round(2.5 * $microns)}]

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

# ---- Partition clocks ------------------------------------------------
# Each partition clocks its registers a mean insertion delay after its
# clk pin, as its own clock report gives it at the slow corner. Its pin
# is fed by one buffer beside it, from the net of the register tree whose
# arrival comes nearest to the mean top register arrival less that
# delay. The buffer and its wire are estimated at 20 ps plus 0.1 ps/um.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set handle [open $::env(PBUF_PARTITION_CLOCK_REPORT)]
set partition_text [read $handle]
close $handle
if {![regexp {slow +registers: insertion mean +(\S+) ps} $partition_text -> partition_insertion]} {
  error "top_post_cts: no slow register line in $::env(PBUF_PARTITION_CLOCK_REPORT)"
}

set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock [get_clocks clk]] -filter "is_clock"] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set partition_target [expr {$register_mean - $partition_insertion}]
puts [format "top_post_cts: top registers at %.1f ps, partition insertion %.1f ps, pin target %.1f ps" \
  $register_mean $partition_insertion $partition_target]

# Nets of the tree above the clock gates, with their driver's arrival.
# Only buffers are followed, so no source is gated or inverted.
set tree_nets {}
set pending [list [get_nets clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    set arrival 0.0
    set port_box [[$block findBTerm clk] getBBox]
    set driver_x [$port_box xMin]
    set driver_y [$port_box yMin]
  } else {
    set arrival [get_property $driver arrival_max_rise]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
  }
  lappend tree_nets [list [sta::sta_to_db_net $net] $arrival $driver_x $driver_y]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^BUF} [get_property $cell ref_name]]} continue
    set out_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    if {$out_net ne ""} {
      lappend pending $out_net
    }
  }
}
puts "top_post_cts: [llength $tree_nets] nets of the register tree above the clock gates"

set partition_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pbuf_bank"} continue
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_box [$inst getBBox]
  # The pin sits on the edge that faces the top region.
  if {[$pin_box yMin] <= [$macro_box yMin]} {
    set buffer_y [expr {[$macro_box yMin] - $halo_gap - [$partition_master getHeight]}]
  } else {
    set buffer_y [expr {[$macro_box yMax] + $halo_gap}]
  }

  set source ""
  set best_error 0
  foreach entry $tree_nets {
    lassign $entry net arrival driver_x driver_y
    set distance [expr {double(abs($driver_x - $pin_x) + abs($driver_y - $buffer_y)) / $microns}]
    set estimate [expr {$arrival + 20.0 + 0.1 * $distance}]
    set error [expr {abs($estimate - $partition_target)}]
    if {$source eq "" || $error < $best_error} {
      set source $net
      set best_error $error
    }
  }
  set partition_net [add_buffer $block $partition_master [$inst getName]_clock \
                       [expr {$pin_x - [$partition_master getWidth] / 2}] $buffer_y $source CLOCK]
  $clock_pin connect $partition_net
  lappend partition_pins "[$inst getName]/clk"
}
if {[llength $partition_pins] != 4} {
  error "top_post_cts: [llength $partition_pins] partition clock pins hung on the tree, expected 4"
}
estimate_parasitics -placement
foreach pin $partition_pins {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  puts [format "top_post_cts: %s at %.1f ps, %+.1f ps from its target" $pin $arrival \
    [expr {$arrival - $partition_target}]]
}

# ---- RAM clocks ------------------------------------------------------
# Each RAM gets one buffer beside its clock pins, fed from the nearest
# net of the clock-gate tree. That tree ends two buffer levels ahead of
# the register leaves, so the RAMs are clocked early, which covers their
# 50 ps input hold without delay cells.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getName] ni [lmap item $gate_nets {$item getName}]} {
      lappend gate_nets $net
    }
  }
}
if {[llength $gate_nets] == 0} {
  error "top_post_cts: no clock-gate tree found"
}

set ram_index 0
set hung 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "pbuf_bank"} continue
  set free_pins {}
  foreach pin_name {clk wclk rclk} {
    set clock_pin [$inst findITerm $pin_name]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
      lappend free_pins $clock_pin
    }
  }
  if {[llength $free_pins] == 0} {
    error "top_post_cts: [$inst getName] has no clock pin off the tree"
  }

  # Pin side of the macro
  set pin_box [[lindex $free_pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $halo_gap - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $halo_gap}]
  }

  # Nearest clock-gate tree net
  set source ""
  set best_distance 0
  foreach net $gate_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $buffer_x) + abs($driver_y - $pin_y)}]
    if {$source eq "" || $distance < $best_distance} {
      set source $net
      set best_distance $distance
    }
  }
  set ram_net [add_buffer $block $buffer_master ram_clock_$ram_index $buffer_x $pin_y $source CLOCK]
  foreach clock_pin $free_pins {
    $clock_pin connect $ram_net
    incr hung
  }
  puts [format "top_post_cts: ram_clock_%d feeds %s, from %s %.1f um away" $ram_index \
    [$inst getName] [$source getName] [expr {double($best_distance) / $microns}]]
  incr ram_index
}
if {$hung != 12} {
  error "top_post_cts: $hung RAM clock pins hung on the tree, expected 12"
}

# ---- Scan ports ------------------------------------------------------
# The top chains are stitched after the port buffers were placed, so a
# top scan_in can drive its first flop straight, and each top scan_out is
# driven from its last flop. Each gets a buffer at its pin, as every
# other port has. The partitions' scan ports have their own buffers.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set first_port $::env(PBUF_SCAN_FIRST_PORT)
set buffered 0
for {set chain 0} {$chain < $::env(PBUF_SCAN_CHAINS)} {incr chain} {
  set index [expr {$first_port + $chain}]

  # scan_in: the buffer takes over every load of the port
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "top_post_cts: scan_in\[$index\] is missing or open"
  }
  set net [$port getNet]
  set loads [$net getITerms]
  set unbuffered 0
  foreach load $loads {
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    set box [$port getBBox]
    set buffer [odb::dbInst_create $block $port_master scan_in_${chain}_buffer]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    set load_net [odb::dbNet_create $block scan_in_$chain]
    foreach load $loads {
      $load disconnect
      $load connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    incr buffered
  }

  # scan_out: the flop's net may carry the port's name, which the
  # netlist would then give to both nets, so it is renamed first.
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "top_post_cts: scan_out\[$index\] is missing or open"
  }
  set net [$port getNet]
  if {[$net getName] eq [$port getName]} {
    $net rename "scan_out_${chain}_chain"
  }
  set box [$port getBBox]
  $port disconnect
  set port_net [add_buffer $block $port_master scan_out_$chain \
                  [$box xMin] [$box yMax] $net SIGNAL]
  $port connect $port_net
  incr buffered
}
puts "top_post_cts: $buffered scan ports buffered"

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
