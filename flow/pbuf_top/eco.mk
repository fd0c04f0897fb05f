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
# Routes at most. After a route that ends with markers, the held nets
# that the markers name are released and every routed net is routed
# again.
export PBUF_ECO_ROUTES = 3
# Router iterations in each route. On this top the changed nets reach
# their last markers within 15 iterations, and later ones only repeat.
export PBUF_ECO_ROUTE_ITERATIONS = 20
