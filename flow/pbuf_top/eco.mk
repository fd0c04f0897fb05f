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
