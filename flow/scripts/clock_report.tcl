# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew by branch
# ----------------------------------------------------------------------

# With PBUF_CLOCK_STAGE set (4_cts or 6_final) the script opens that
# stage. Without it, it reports on the design already loaded.
if {[info exists ::env(PBUF_CLOCK_STAGE)] && $::env(PBUF_CLOCK_STAGE) ne ""} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set stage $::env(PBUF_CLOCK_STAGE)
  load_design $stage.odb $stage.sdc
} else {
  set stage current
}

set block [ord::get_db_block]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "clock_report: no net clk in the design"
}

# ---- Parasitics ------------------------------------------------------
set_propagated_clock [all_clocks]
# A routed stage is read with its SPEF at each corner, since a SPEF read
# once annotates only the first.
if {[$clock_net getWire] ne "NULL"} {
  set spef [file join $::env(RESULTS_DIR) $stage.spef]
  if {![file exists $spef]} {
    error "clock_report: routed stage $stage has no $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($stage.spef)"
} else {
  # Clock nets are routed on M4 to M6, so they are estimated as M5 wires,
  # as the tree builder saw them.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}

# ---- Tree walk -------------------------------------------------------
# Every load of a clock net is a buffer or inverter of the tree, a clock
# gate, a macro or a register. A clock gate opens a branch of its own,
# named after its instance without the wrapper's cell name.
set sinks [dict create]
set depths [dict create]
set tree_cells [dict create]
set gates 0

# Dummy loads of the tree have no output net.
proc output_net {cell} {
  set pin [get_pins -of_objects $cell -filter "direction==output"]
  if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    return ""
  }
  return [get_nets -of_objects $pin]
}

proc walk_clock {net branch depth} {
  upvar #0 sinks sinks depths depths tree_cells tree_cells gates gates
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set db_inst [sta::sta_to_db_inst $cell]
    if {[[$db_inst getMaster] isBlock]} {
      set group [expr {$master eq "pbuf_bank" ? "partitions" : "macros"}]
      dict lappend sinks $group $pin
      dict lappend depths $group $depth
    } elseif {[string match ICG* $master]} {
      incr gates
      dict lappend sinks "$branch, gate cells" $pin
      dict lappend depths "$branch, gate cells" $depth
      regsub {(\.u_gate)?\.u_icg$} [get_full_name $cell] {} gated
      set out [output_net $cell]
      if {$out ne ""} {
        walk_clock $out $gated [expr {$depth + 1}]
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      dict incr tree_cells $master
      set out [output_net $cell]
      if {$out ne ""} {
        walk_clock $out $branch [expr {$depth + 1}]
      }
    } else {
      dict lappend sinks $branch $pin
      dict lappend depths $branch $depth
    }
  }
}

walk_clock [get_nets clk] free 0
# The APB clock has its own tree at the top, reported apart from clk.
if {[$block findNet pclk] ne "NULL"} {
  walk_clock [get_nets pclk] pclk 0
}

# ---- Counts ----------------------------------------------------------
set macro_count 0
set register_count 0
dict for {group pins} $sinks {
  if {$group in {macros partitions}} {
    incr macro_count [llength $pins]
  } elseif {![string match "*gate cells" $group]} {
    incr register_count [llength $pins]
  }
}
set expected_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk wclk rclk} {
    set clock_pin [$inst findITerm $pin_name]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      incr expected_macros
    }
  }
}
if {$macro_count != $expected_macros} {
  error "clock_report: $macro_count of $expected_macros macro clock pins reached from clk"
}
set register_pins [llength [all_registers -clock_pins]]
if {$register_count + $gates + $macro_count < $register_pins} {
  error "clock_report: [expr {$register_count + $gates + $macro_count}] sinks reached, $register_pins clock pins in the design"
}

# ---- Arrivals --------------------------------------------------------
# Late arrivals are read at the slow corner and early arrivals at the
# fast corner, as setup and hold see them. The slew is the worst at the
# slow corner.
set report [file join $::env(REPORTS_DIR) clock_$stage.rpt]
set out [open $report w]
puts $out "Clock tree of [$block getName], stage $stage, $parasitics"
puts $out [format "%-24s %6d" "macros" $macro_count]
puts $out [format "%-24s %6d" "registers and latches" $register_count]
puts $out [format "%-24s %6d" "clock gates" $gates]
dict for {master count} $tree_cells {
  puts $out [format "%-24s %6d" $master $count]
}
puts $out ""
puts $out [format "%-30s %6s %6s  %-6s %8s %8s %8s %8s" \
  group sinks depth corner min mean max slew]

set register_arrivals {slow {} fast {}}
foreach group [lsort [dict keys $sinks]] {
  set pins [dict get $sinks $group]
  set levels [lsort -integer [dict get $depths $group]]
  set depth "[lindex $levels 0]-[lindex $levels end]"
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin $property]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "%-30s %6d %6s  %-6s %8.1f %8.1f %8.1f %8s" \
      $group [llength $pins] $depth $corner [lindex $values 0] $mean [lindex $values end] \
      [expr {$corner eq "slow" ? [format %.1f $slew] : ""}]]
    if {$group ni {macros partitions pclk} && ![string match "*gate cells" $group]} {
      dict lappend register_arrivals $corner {*}$values
    }
  }
}

# ---- Partition registers ---------------------------------------------
# A partition's registers are clocked at its clk pin plus its own
# insertion delay, which the partition's clock report gives at each
# corner. Their range is added to the pin arrivals and counted with the
# top's registers.
if {[dict exists $sinks partitions]} {
  set partition_report $::env(PBUF_PARTITION_CLOCK_REPORT)
  set handle [open $partition_report]
  set partition_text [read $handle]
  close $handle
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    if {![regexp "$corner +registers: insertion mean +(\\S+) ps, min +(\\S+), max +(\\S+)," \
            $partition_text -> inner_mean inner_min inner_max]} {
      error "clock_report: no $corner register line in $partition_report"
    }
    set values {}
    foreach pin [dict get $sinks partitions] {
      set pin_arrival [get_property $pin $property]
      lappend values [expr {$pin_arrival + $inner_min}] [expr {$pin_arrival + $inner_max}]
    }
    set values [lsort -real $values]
    puts $out [format "%-30s %6s %6s  %-6s %8.1f %8s %8.1f" \
      "partition registers" "" "" $corner [lindex $values 0] "" [lindex $values end]]
    dict lappend register_arrivals $corner {*}$values
  }
}

puts $out ""
foreach corner {slow fast} {
  set values [lsort -real [dict get $register_arrivals $corner]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "%-6s registers: insertion mean %7.1f ps, min %7.1f, max %7.1f, skew %6.1f ps" \
    $corner $mean [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $out

set handle [open $report]
puts [read $handle]
close $handle
