# ----------------------------------------------------------------------
# post_synth.tcl
# Constraint checks on the synthesized netlist
# ----------------------------------------------------------------------

source $::env(PBUF_FLOW)/scripts/run_checks.tcl
run_constraint_checks synth
