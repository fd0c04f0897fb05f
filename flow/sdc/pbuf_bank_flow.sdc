# ----------------------------------------------------------------------
# pbuf_bank_flow.sdc
# Bank partition clock for placement and repair
# ----------------------------------------------------------------------

# scan_en and test_mode are left free here, so that the flow repairs hold
# on the shift paths at the functional clock. The sign-off modes hold them.

# ---- clk -------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- Scan port budget ------------------------------------------------
# Shift paths are timed here at the functional clock, ten times faster
# than in shift, so the scan ports take no outside delay in the flow.
set scan_port_delay 0
