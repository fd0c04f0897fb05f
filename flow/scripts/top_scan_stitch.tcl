# ----------------------------------------------------------------------
# top_scan_stitch.tcl
# Top scan chains stitched by location, with a lockup latch
# ----------------------------------------------------------------------

# The partitions own scan_in and scan_out below PBUF_SCAN_FIRST_PORT, so
# top chain i runs from scan_in[first + i] to scan_out[first + i].

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(PBUF_SCAN_CHAINS)
set first_port $::env(PBUF_SCAN_FIRST_PORT)

proc scan_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 791 "No scan port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  } elseif {[llength [$net getITerms]]} {
    utl::error FLW 792 "Scan port $port already drives [llength [$net getITerms]] pins"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# ---- Clock domain of a flop ------------------------------------------
# The clock pin is traced back through clock gates and buffers to its
# port, which the tree has not yet buffered.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set source [$driver getInst]
    set next [$source findITerm CLK]
    if {$next eq "NULL"} { set next [$source findITerm A] }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  utl::error FLW 793 "Cannot trace the clock of [$inst getName] to a port"
}

# ---- Synchronizer first stages ---------------------------------------
# A first stage must feed its second stage and nothing else, so it is
# kept just ahead of that stage in its chain and never ends one.
proc first_stage {inst} {
  return [regexp {(^|[./])stage(\[\d+\])?(\$|$|\.)} [$inst getName]]
}

# The flop's QN reaches the next stage's D through the inverter that
# restores the polarity, or through buffers.
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  set next {}
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[string match SDFH* [$master getName]] && [[$load getMTerm] getName] eq "D"} {
      set next [$load getInst]
      break
    }
    if {![regexp {^(INV|BUF)} [$master getName]]} break
    set net [[[$load getInst] findITerm Y] getNet]
  }
  if {$next eq ""} {
    utl::error FLW 794 "Synchronizer stage [$inst getName] does not feed exactly one flop"
  }
  return $next
}

# ---- Flops by domain -------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 795 "Flop [$inst getName] is not placed"
  }
  lappend flops $inst
}
set followers {}
foreach inst $flops {
  if {[first_stage $inst]} {
    dict set followers [second_stage $inst] $inst
  }
}

# A unit is a flop, or a synchronizer's two stages in shift order. Its
# place is that of its last flop.
set core_units {}
set apb_units {}
foreach inst $flops {
  if {[dict exists $followers $inst]} {
    set unit [list [dict get $followers $inst] $inst]
  } elseif {[first_stage $inst]} {
    continue
  } else {
    set unit [list $inst]
  }
  lassign [center [lindex $unit end]] x y
  set domain [clock_port [lindex $unit end]]
  if {[clock_port [lindex $unit 0]] ne $domain} {
    utl::error FLW 796 "Synchronizer [[lindex $unit 0] getName] has its stages on two clocks"
  }
  switch $domain {
    clk     { lappend core_units [list $x $y $unit] }
    pclk    { lappend apb_units  [list $x $y $unit] }
    default { utl::error FLW 797 "Flop [$inst getName] is clocked from port $domain" }
  }
}
set core_units [lsort -integer -index 0 $core_units]
set total [llength $flops]
set apb_flops 0
set apb_x 0
foreach unit $apb_units {
  incr apb_flops [llength [lindex $unit 2]]
  incr apb_x [lindex $unit 0]
}

# ---- Stripes ---------------------------------------------------------
# The core is cut into vertical stripes, one per chain, so that each
# chain holds an equal share of all flops. The pclk flops join the chain
# whose stripe holds their mean place, at its end, which then takes that
# many fewer clk flops.
set apb_chain -1
if {$apb_flops} {
  set apb_x [expr {$apb_x / [llength $apb_units]}]
  set before 0
  foreach unit $core_units {
    if {[lindex $unit 0] >= $apb_x} break
    incr before
  }
  set apb_chain [expr {min($chains - 1, int(double($before) / [llength $core_units] * $chains))}]
}

set stripes {}
set stripe {}
set filled 0
set chain 0
foreach unit $core_units {
  lappend stripe $unit
  incr filled [llength [lindex $unit 2]]
  set share [expr {round(double($total) * ($chain + 1) / $chains)}]
  if {$chain >= $apb_chain && $apb_chain >= 0} {
    set share [expr {$share - $apb_flops}]
  }
  if {$chain < $chains - 1 && $filled >= $share} {
    lappend stripes $stripe
    set stripe {}
    incr chain
  }
}
lappend stripes $stripe
if {[llength $stripes] != $chains} {
  utl::error FLW 798 "Cut [llength $stripes] stripes for $chains chains"
}

# ---- Stitch ----------------------------------------------------------
# A chain climbs the west half of its stripe and comes back down the east
# half, so it starts and ends near its ports on the south edge.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} {
  utl::error FLW 799 "No DLLx1_ASAP7_75t_L for the lockup latch"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach stripe $stripes {
  set half [expr {[llength $stripe] / 2}]
  set sorted [lsort -integer -index 0 $stripe]
  set west [lsort -integer -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $sorted $half end]]
  set members {}
  foreach unit [concat $west $east] {
    lappend members {*}[lindex $unit 2]
  }
  set apb_members {}
  if {$chain == $apb_chain} {
    foreach unit [lsort -integer -index 0 $apb_units] {
      lappend apb_members {*}[lindex $unit 2]
    }
  }
  set last [expr {[llength $apb_members] ? [lindex $apb_members end] : [lindex $members end]}]
  if {[first_stage $last]} {
    utl::error FLW 800 "Chain $chain would end on synchronizer stage [$last getName]"
  }

  set port [expr {$first_port + $chain}]
  set previous [scan_net $block "scan_in\[$port\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $block $inst QN]
  }

  # The shift passes from clk to pclk flops through a latch that is open
  # while clk is low, so that a late pclk edge still captures the old bit.
  if {[llength $apb_members]} {
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[[lindex $members end] findITerm CLK] getNet]
    lassign [center [lindex $members end]] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set previous [output_net $block $lockup Q]
    foreach inst $apb_members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net $block $inst QN]
    }
  }

  # scan_out is tied low in the RTL. Its tie cell goes once the chain
  # drives the port.
  set out [$block findBTerm "scan_out\[$port\]"]
  if {$out eq "NULL"} {
    utl::error FLW 801 "No scan port scan_out\[$port\]"
  }
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1 \
            && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        break
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous

  set length [expr {[llength $members] + [llength $apb_members]}]
  puts $report "chain $chain length $length scan_in\[$port\] -> scan_out\[$port\]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  if {[llength $apb_members]} {
    puts $report "  scan_lockup_$chain (lockup latch, clk to pclk)"
    foreach inst $apb_members {
      puts $report "  [$inst getName]"
    }
  }
  incr chain
}
close $report
utl::info FLW 802 "Stitched $total flops into $chains chains from scan_in\[$first_port\], $apb_flops pclk flops on chain $apb_chain"
