# ----------------------------------------------------------------------
# report_placed.tcl
# Placed timing, cell mix and long paths
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# ---- Functional mode -------------------------------------------------
# The flow SDC leaves scan_en free. The report holds the functional case
# analysis, so shift paths do not mix in.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
set out [open $report w]

# ---- Slack -----------------------------------------------------------
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $out [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# ---- Cells -----------------------------------------------------------
set block [ord::get_db_block]
array set vt {L 0 R 0 SL 0}
set kinds {}
set logic 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr logic
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr vt($flavour)
  }
  dict incr kinds [expr {[string match SDFH* $name] ? "scan flops" : [string match ICG* $name] ? "clock gates" : "logic"}]
}
puts $out [format "cells %d  area %.1f um2" $logic $area]
foreach flavour {L R SL} {
  puts $out [format "  %-3s %6d  %5.1f%%" $flavour $vt($flavour) [expr {100.0 * $vt($flavour) / $logic}]]
}
dict for {kind count} $kinds {
  puts $out [format "  %-10s %6d" $kind $count]
}

# ---- Long paths ------------------------------------------------------
# Port paths come first, then the longest paths between registers and
# macros, which the partition's own logic decides.
close $out
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 4 -format end -digits 1 >> $report
puts [exec head -20 $report]
