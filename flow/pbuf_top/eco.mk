# ----------------------------------------------------------------------
# eco.mk
# pbuf_top settings for the routed-database ECO
# ----------------------------------------------------------------------

# ---- Margins ---------------------------------------------------------
# The ECO times the routed top with its extracted parasitics, read ahead
# of the SDC, so that its hold view is sign-off's. The new wires are
# timed from placement until the final extraction, so each margin keeps
# a few ps or percent in hand.
export PBUF_ECO_HOLD_MARGIN = 5
export PBUF_ECO_SLEW_MARGIN = 20
export PBUF_ECO_CAP_MARGIN  = 20
# Setup is mended by resizing only, so that no new net needs a route;
# the margin covers the gap of a few ps between the flow's view and
# sign-off's.
export PBUF_ECO_SETUP_MARGIN = 10

# ---- Routing ---------------------------------------------------------
# Router iterations, as in the flow's own route.
export PBUF_ECO_ROUTE_ITERATIONS = 64
# Pins that stopped the router on earlier routed databases of this top.
export PBUF_ECO_STOP_PINS = $(PBUF_FLOW)/pbuf_top/eco_stop_pins.txt
