# ----------------------------------------------------------------------
# finish.mk
# pbuf_top settings from the clock tree to GDS
# ----------------------------------------------------------------------

# ---- Clock tree ------------------------------------------------------
export PRE_CTS_TCL            = $(PBUF_FLOW)/scripts/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PBUF_FLOW)/scripts/top_post_cts.tcl
export PBUF_PARTITION_CLOCK_REPORT = $(PBUF_ROOT)/build/flow/pbuf_bank/reports/asap7/pbuf_bank/base/clock_6_final.rpt

# Scan hops between neighbouring flops hold by 10 to 20 ps, so a 20 ps
# margin made most of them repair targets, as in the partition.
export HOLD_SLACK_MARGIN      = 10

# ---- Final report and GDS --------------------------------------------
# The kit gives M8 and M9 no resistance, so the flow's own drop analysis
# stops. The drop is judged by sign-off from the bumps instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export ADDITIONAL_GDS    = $(PBUF_ROOT)/build/flow/pbuf_bank/results/asap7/pbuf_bank/base/6_final.gds
export GDS_ALLOW_EMPTY   = fake.*
