# ----------------------------------------------------------------------
# post_cts.tcl
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------

# The SDC is read again once the tree exists, so that at_mean_arrival
# references the port budgets to the mean register clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PBUF_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
