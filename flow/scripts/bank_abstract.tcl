# ----------------------------------------------------------------------
# bank_abstract.tcl
# Routed partition LEF, Liberty and netlist, one corner
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "bank_abstract: one corner at a time, got {$view_corner}"
}
set out_dir $::env(PBUF_ABSTRACT_DIR)
set results $::env(RESULTS_DIR)
foreach file [list $results/6_final.odb $results/6_final.spef] {
  if {![file exists $file]} {
    error "bank_abstract: $file is missing"
  }
}

# ---- Design ----------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb

# ---- Constraints -----------------------------------------------------
# write_timing_model counts a port's driving cell into every arc, so the
# driver setting is skipped while the SDC is read.
rename set_driving_cell pbuf_skipped_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(PBUF_FLOW_SDC)
rename set_driving_cell {}
rename pbuf_skipped_set_driving_cell set_driving_cell

# The top derates the partition's arcs as it does every cell's, so the
# global derates are taken out here. The typical-only RAM keeps its own.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -net_delay  1.0

# ---- Parasitics ------------------------------------------------------
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---- Views -----------------------------------------------------------
write_timing_model -scene $view_corner $out_dir/pbuf_bank_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/pbuf_bank.lef
  file copy -force $out_dir/pbuf_bank.lef $results/pbuf_bank.lef
  write_verilog -remove_cells [find_physical_only_masters] $out_dir/pbuf_bank.v
}

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
puts "bank_abstract: wrote the $view_corner view in $out_dir"
