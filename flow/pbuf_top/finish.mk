# ----------------------------------------------------------------------
# finish.mk
# pbuf_top settings for the clock tree and routing
# ----------------------------------------------------------------------

# ---- Clock tree ------------------------------------------------------
export PRE_CTS_TCL                 = $(PBUF_FLOW)/scripts/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING      = 1
export POST_CTS_TCL                = $(PBUF_FLOW)/scripts/top_post_cts.tcl
export PBUF_PARTITION_CLOCK_REPORT = $(PBUF_ROOT)/build/flow/pbuf_bank/reports/asap7/pbuf_bank/base/clock_6_final.rpt

# Scan hops between neighbouring flops hold by 10 to 20 ps, so a 20 ps
# margin made most of them repair targets, as in the partition.
export HOLD_SLACK_MARGIN = 10

# ---- Global route ----------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(PBUF_FLOW)/scripts/top_margins.tcl
