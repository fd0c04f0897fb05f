# ----------------------------------------------------------------------
# pbuf_bank_mbist.sdc
# Bank partition clock and case analysis, MBIST mode
# ----------------------------------------------------------------------

# ---- clk -------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- Case analysis ---------------------------------------------------
# The march runs with scan idle, so shift paths into SI are not timed.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off while the march runs.
set_case_analysis 0 [get_ports test_mode]

# ---- Scan port budget ------------------------------------------------
set scan_port_delay 600
