# ----------------------------------------------------------------------
# pbuf_bank_func.sdc
# Bank partition clock and case analysis, functional mode
# ----------------------------------------------------------------------

# ---- clk -------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- Case analysis ---------------------------------------------------
# Scan is idle in functional mode, so shift paths into SI are not timed.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# ---- Scan port budget ------------------------------------------------
set scan_port_delay 600
