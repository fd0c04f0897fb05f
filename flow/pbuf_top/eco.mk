# ----------------------------------------------------------------------
# eco.mk
# pbuf_top settings for the routed-database ECO
# ----------------------------------------------------------------------

# ---- Margins ---------------------------------------------------------
# The new wires are timed from placement until the final extraction, so
# the margins lie above the flow's (10 ps of hold, 15% of slew).
export PBUF_ECO_HOLD_MARGIN = 15
export PBUF_ECO_SLEW_MARGIN = 20
export PBUF_ECO_CAP_MARGIN  = 20
# Setup is mended by resizing only, so that no new net needs a route;
# the margin covers the gap of a few ps between the flow's view and
# sign-off's.
export PBUF_ECO_SETUP_MARGIN = 10
# Reach around a pin without access point whose nets are routed again.
export PBUF_ECO_RIP_REACH = 2.0
