# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set chains $::env(PBUF_SCAN_CHAINS)
set first_port [expr {[info exists ::env(PBUF_SCAN_FIRST_PORT)] ? $::env(PBUF_SCAN_FIRST_PORT) : 0}]

proc scan_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 731 "No scan port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Single-input cells (buffers and inverters) are looked through.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# ---- Clock domains ---------------------------------------------------
# A flop belongs to the clock port that its CLK pin traces back to,
# through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set source [driver $net]
    if {$source eq ""} break
    set cell [$source getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set input [single_input $cell]
      if {$input eq ""} break
      set net [$input getNet]
    }
  }
  utl::error FLW 737 "Cannot trace the clock of [$inst getName]"
}

# ---- Synchronizer first stages ---------------------------------------
# A first stage must feed its second stage and nothing else, so it is
# kept just ahead of that stage in its chain and never ends one. It is
# the flop of a pbuf_sync or pbuf_reset_sync named stage.
proc first_stage {inst} {
  return [regexp {(^|[./])stage(\\?\[\d+\\?\])?(\$|$|\.)} [$inst getName]]
}

proc second_stage {inst} {
  set next {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match SDFH* [[$load getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend next $load }
      } elseif {[single_input $load] ne ""} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      }
    }
  }
  if {[llength $next] != 1} {
    utl::error FLW 732 "Synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  return [lindex $next 0]
}

# ---- Flops -----------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 733 "Flop [$inst getName] is not placed"
  }
  lappend flops $inst
}
set total [llength $flops]

set followers {}
foreach inst $flops {
  if {[first_stage $inst]} {
    dict set followers [second_stage $inst] $inst
  }
}

# A unit is one flop, or a synchronizer's two stages kept together.
set units {}
set domain_size {}
foreach inst $flops {
  if {[dict exists $followers $inst]} {
    set members [list [dict get $followers $inst] $inst]
  } elseif {[first_stage $inst]} {
    continue
  } else {
    set members [list $inst]
  }
  set domain [clock_root $inst]
  dict incr domain_size $domain [llength $members]
  lassign [center $inst] x y
  lappend units [list $x $y $members $domain [[[$inst findITerm CLK] getNet] getName]]
}

# ---- Stripes ---------------------------------------------------------
# Each domain is kept together, larger domains first. Inside it the
# core is cut into vertical stripes of equal flop count, one per chain,
# so at most one chain crosses from one domain to the next.
set rank {}
foreach {domain size} [lsort -stride 2 -index 1 -integer -decreasing $domain_size] {
  dict set rank $domain [dict size $rank]
}
set units [lsort -integer -index 5 [lmap unit $units {
  linsert $unit end [expr {[dict get $rank [lindex $unit 3]] * 1000000000 + [lindex $unit 0]}]
}]]

set stripes {}
set stripe {}
set filled 0
set chain 0
foreach unit $units {
  lappend stripe $unit
  incr filled [llength [lindex $unit 2]]
  if {$chain < $chains - 1 && $filled >= round(double($total) * ($chain + 1) / $chains)} {
    lappend stripes $stripe
    set stripe {}
    incr chain
  }
}
lappend stripes $stripe

# ---- Lockup latches --------------------------------------------------
# Where a chain passes from one clock net to another, a latch that opens
# on the low phase of the launching clock holds the bit for half a cycle.
# The gated branches of clk get one too, because the tree balances them
# only coarsely against each other.
proc lockup {block name from} {
  set vt [lindex [split [[$from getMaster] getName] _] end]
  set master [[ord::get_db] findMaster "DLLx1_ASAP7_75t_$vt"]
  set latch [odb::dbInst_create $block $master $name]
  lassign [$from getOrigin] x y
  $latch setOrigin $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [[$from findITerm QN] getNet]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# ---- Stitch ----------------------------------------------------------
# Inside its stripe a chain takes one clock net after another. On each
# it climbs the west half and comes back down the east half, so it starts
# and ends near its ports on the south edge.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
set latches 0
foreach stripe $stripes {
  set members {}
  set crossings {}
  set domains {}
  foreach domain [dict keys $rank] {
    set in_domain [lsearch -all -inline -index 3 -exact $stripe $domain]
    foreach leaf [lsort -unique [lmap unit $in_domain {lindex $unit 4}]] {
      set part [lsearch -all -inline -index 4 -exact $in_domain $leaf]
      set half [expr {[llength $part] / 2}]
      set by_x [lsort -integer -index 0 $part]
      set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
      set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
      if {[llength $members]} {
        lappend crossings [llength $members]
      }
      foreach unit [concat $west $east] {
        lappend members {*}[lindex $unit 2]
      }
    }
    if {[llength $in_domain]} {
      lappend domains $domain
    }
  }
  if {[llength $domains] > 2} {
    utl::error FLW 738 "Chain $chain crosses [expr {[llength $domains] - 1}] clock domains"
  }
  if {[first_stage [lindex $members end]]} {
    utl::error FLW 734 "Chain $chain would end on synchronizer stage [[lindex $members end] getName]"
  }

  set port [expr {$first_port + $chain}]
  set previous [scan_net $block "scan_in\[$port\]"]
  set index 0
  foreach inst $members {
    if {$index in $crossings} {
      set previous [lockup $block "scan_lockup_${chain}_$latches" [lindex $members [expr {$index - 1}]]]
      incr latches
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    incr index
  }

  # scan_out is tied low in the RTL. Its tie cell goes once the chain
  # drives the port.
  set out [$block findBTerm "scan_out\[$port\]"]
  if {$out eq "NULL"} {
    utl::error FLW 735 "No scan port scan_out\[$port\]"
  }
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    set source [driver $tied]
    if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]
        && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [$source getInst]
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous

  puts $report "chain $chain length [llength $members] scan_in\[$port\] -> scan_out\[$port\] lockups [llength $crossings]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  incr chain
}
close $report
utl::info FLW 736 "Stitched $total flops into $chains chains over [dict size $rank] clock domains with $latches lockup latches"
