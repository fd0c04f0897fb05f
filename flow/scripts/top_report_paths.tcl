# ----------------------------------------------------------------------
# top_report_paths.tcl
# Worst placed paths between top units
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# ---- Functional mode -------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# ---- Unit of a path end ----------------------------------------------
# A register or macro pin goes by its instance's first name in the
# hierarchy, and a port by its name up to the first bracket.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    regsub {\[.*$} $name {} name
    return "port $name"
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^(u_bank\d)$} $cell -> bank]} { return $bank }
  regsub {[.].*$} $cell {} unit
  regsub {\[\d+\]$} $unit {} unit
  return $unit
}

# ---- Startpoint of a path --------------------------------------------
# The path's pins run from its end back through the clock network, so
# the start is the launching register's clock pin or the input port.
# Reading the startpoint as a path end property crashes this OpenSTA on
# some paths.
proc start_of {path_end} {
  set pins [[$path_end path] pins]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return [lindex $pins end]
}

# ---- Worst path for each pair of units -------------------------------
set report $::env(REPORTS_DIR)/placed_unit_paths.rpt
set out [open $report w]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
  -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach path $paths {
  set start [start_of $path]
  set key "[unit_of $start] -> [unit_of [$path pin]]"
  if {[dict exists $worst $key]} continue
  dict set worst $key [list [expr {[$path slack] * 1e12}] [get_full_name $start] [get_full_name [$path pin]]]
}
puts $out [format "%-48s %9s  %s" "From -> to" "Slack ps" "Endpoint"]
dict for {key found} $worst {
  lassign $found slack start end
  puts $out [format "%-48s %9.1f  %s" $key $slack $end]
}
close $out

# ---- Full paths of the worst pairs -----------------------------------
# The path ends found above are gone once report_checks runs, so each
# path is found again by name.
foreach {key found} [lrange $worst 0 23] {
  lassign $found slack start end
  set from [get_pins -quiet $start]
  if {$from eq ""} { set from [get_ports $start] }
  set to [get_pins -quiet $end]
  if {$to eq ""} { set to [get_ports $end] }
  report_checks -path_delay max -scenes slow -from $from -to $to -fields {fanout cap slew} \
    -digits 1 >> $report
}
puts [exec head -30 $report]
