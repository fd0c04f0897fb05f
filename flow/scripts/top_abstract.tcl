# ----------------------------------------------------------------------
# top_abstract.tcl
# Partition LEF and Liberty for the top, one corner
# ----------------------------------------------------------------------

# Run through ORFS 'make run' with the partition's config and CORNERS set
# to one corner. A view written with several corners loaded takes the
# slow clock-to-output at the fast corner too, which hides hold at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "top_abstract.tcl: one corner at a time, got {$view_corner}"
}
set out_dir $::env(PBUF_ABSTRACT_DIR)

# ---- Design ----------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PBUF_ABSTRACT_DB)

# ---- Constraints -----------------------------------------------------
# write_timing_model counts a port's driving cell into every arc, so the
# partition's driver setting is skipped while its SDC is read.
rename set_driving_cell pbuf_skipped_set_driving_cell
proc set_driving_cell {args} {}
foreach file $::env(PBUF_ABSTRACT_SDC) {
  source $file
}
rename set_driving_cell {}
rename pbuf_skipped_set_driving_cell set_driving_cell

# The top derates the partition's arcs as it does every cell's, so the
# global derates are taken out here. The typical-only RAM keeps its own.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -net_delay  1.0

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set before_tree [expr {[string index $::env(PBUF_ABSTRACT_STAGE) 0] < 4}]
if {!$before_tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ---- Views -----------------------------------------------------------
set lib_file $out_dir/pbuf_bank_$view_corner.lib
write_timing_model -scene $view_corner $lib_file

# Before the tree, the view gives the clock pin the delay of the unbuffered
# clock gates as its insertion delay, which the top then subtracts from
# every output arc while its own clocks are ideal (0.74 ns here). The
# arcs are timed from an ideal clock, so the insertion is set to zero.
if {$before_tree} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  set count [regsub -all $pattern $text {\10.00000\20.00000\3} text]
  if {$count != 2} {
    error "top_abstract.tcl: found $count clock tree paths in $lib_file, expected 2"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
}
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/pbuf_bank.lef
}

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
puts "top_abstract: wrote the $view_corner view in $out_dir"
