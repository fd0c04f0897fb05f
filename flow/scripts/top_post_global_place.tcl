# ----------------------------------------------------------------------
# top_post_global_place.tcl
# Top scan stitching and flow checks after global placement
# ----------------------------------------------------------------------

source $::env(PBUF_FLOW)/scripts/top_scan_stitch.tcl

# The lockup latches, port buffers and stitching add cells after the
# grid was built.
global_connect

source $::env(PBUF_FLOW)/scripts/check_macros.tcl
set ::pbuf_rails_legal 0
source $::env(PBUF_FLOW)/scripts/check_supply.tcl
source $::env(PBUF_FLOW)/scripts/run_checks.tcl
run_constraint_checks global_place
