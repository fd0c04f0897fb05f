# ----------------------------------------------------------------------
# eco_vt.tcl
# Vt swap of the slew misses left on a routed database
# ----------------------------------------------------------------------
# Reads an ECO round's final database with its extracted parasitics, as
# eco.tcl does, and swaps the cell that drives each pin over its slew
# limit (the pin's own cell for an output, its net's driver for an input)
# to the same cell at the next faster Vt (RVT, then LVT, then SLVT). The
# twin has the same footprint and pins, so no cell moves and no wire
# changes. The database is written as this variant's 6_1_fill.odb; the
# flow's final report and GDS follow (flow/top.mk, top-eco-vt). A miss
# whose driver is not a cell, or has no faster twin of the same width,
# stops the stage.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)

set results $::env(RESULTS_DIR)
set source_dir $::env(PBUF_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file]} {
    error "eco_vt: $source_dir/$file is missing"
  }
}

# ---- Design, parasitics and constraints ------------------------------
# As in eco.tcl: the SPEF is read at each corner, ahead of the SDC.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
source $::env(PBUF_FLOW_SDC)
set_propagated_clock [all_clocks]

# ---- Slew misses -----------------------------------------------------
# Pins from report_check_types, one row each: pin, limit, slew, slack and
# "(VIOLATED)". Any other line than the heading stops the stage.
proc eco_vt_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco_vt: unparsed line of the slew report: $line"
    }
    lappend pins $pin
  }
  return $pins
}

# Vt suffixes of the kit's cell names, slowest first.
set vt_order {_R _L _SL}

proc eco_vt_twin {master_name} {
  global vt_order
  foreach suffix [lreverse $vt_order] {
    if {[string match *$suffix $master_name]} {
      set at [lsearch $vt_order $suffix]
      if {$at == [llength $vt_order] - 1} {
        return ""
      }
      set base [string range $master_name 0 end-[string length $suffix]]
      return $base[lindex $vt_order [expr {$at + 1}]]
    }
  }
  return ""
}

proc eco_vt_report {label} {
  puts "eco_vt: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# The cell that drives a pin: the pin's own cell for an output, and the
# driver of its net for an input, whose slew the driver sets.
proc eco_vt_driver {pin} {
  global block
  set at [string last / $pin]
  if {$at < 0} {
    return NULL
  }
  # The report escapes brackets in names; the database may not.
  set name [string range $pin 0 [expr {$at - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin [expr {$at + 1}] end]]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    return $inst
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return NULL
}

eco_vt_report "before"
set swapped {}
# Each pass takes the drivers one step faster; three Vts give two steps.
# A cell whose pins are over twice in one pass is swapped once.
for {set pass 1} {$pass <= 2} {incr pass} {
  set misses [eco_vt_misses]
  if {$misses eq {}} {
    break
  }
  set done {}
  foreach pin $misses {
    set inst [eco_vt_driver $pin]
    if {$inst eq "NULL"} {
      error "eco_vt: $pin is over its slew limit and no cell drives it"
    }
    if {[lsearch -exact $done [$inst getName]] >= 0} {
      continue
    }
    lappend done [$inst getName]
    set master [$inst getMaster]
    set twin_name [eco_vt_twin [$master getName]]
    set twin [expr {$twin_name eq "" ? "NULL" : [[ord::get_db] findMaster $twin_name]}]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] ||
        [$twin getHeight] != [$master getHeight]} {
      error "eco_vt: $pin is over its slew limit and [$master getName] has no faster twin of its size"
    }
    utl::info FLW 821 "eco_vt: [$inst getName] [$master getName] -> $twin_name for $pin"
    replace_cell [$inst getName] $twin_name
    lappend swapped "[$inst getName] [$master getName] $twin_name"
  }
}
set left [eco_vt_misses]
if {$left ne {}} {
  error "eco_vt: slew misses remain after the swaps: $left"
}
eco_vt_report "after [llength $swapped] swaps"

# ---- Results ---------------------------------------------------------
# The swapped cells, one to a line: instance, old and new cell.
write_db $results/6_1_fill.odb
set list [open $results/6_1_vt_cells.txt w]
puts $list [join $swapped \n]
close $list
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source_dir/$sdc $results/$sdc
}
