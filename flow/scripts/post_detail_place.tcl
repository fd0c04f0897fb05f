# ----------------------------------------------------------------------
# post_detail_place.tcl
# Macro and supply checks on the legal placement
# ----------------------------------------------------------------------

global_connect
source $::env(PBUF_FLOW)/scripts/check_macros.tcl
source $::env(PBUF_FLOW)/scripts/check_supply.tcl
