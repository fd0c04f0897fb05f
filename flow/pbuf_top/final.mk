# ----------------------------------------------------------------------
# final.mk
# pbuf_top settings for the final report and GDS
# ----------------------------------------------------------------------

# ---- Final report ----------------------------------------------------
# The kit gives M8 and M9 no resistance, so the flow's own drop analysis
# stops. The drop is judged by sign-off from the bumps instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ---- GDS -------------------------------------------------------------
# The partition comes in as a copy of its GDS with empty standard cells
# (flow/scripts/bank_merge_gds.py), because the merge would draw every
# standard cell twice.
export ADDITIONAL_GDS  = $(PBUF_ROOT)/build/flow/pbuf_bank/abstract/pbuf_bank_merge.gds
export GDS_ALLOW_EMPTY = fake.*

# ---- ECO -------------------------------------------------------------
include $(PBUF_FLOW)/pbuf_top/eco.mk
