# ----------------------------------------------------------------------
# top_margins.tcl
# Top repair margins from the clock tree on
# ----------------------------------------------------------------------

# The first routed top read 12 ps worse in setup than the global route's
# estimate and had 32 slew misses at the slow corner, so the repairs of
# the clock tree and global route steps keep margins. Placement keeps
# none, since its estimate is far from the routed result anyway.
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN)        15
set ::env(CAP_MARGIN)         15
