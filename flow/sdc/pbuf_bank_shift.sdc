# ----------------------------------------------------------------------
# pbuf_bank_shift.sdc
# Bank partition clock and case analysis, scan shift mode
# ----------------------------------------------------------------------

# ---- clk -------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- Case analysis ---------------------------------------------------
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high for the whole shift.
set_case_analysis 1 [get_ports test_mode]

# ---- Scan port budget ------------------------------------------------
set scan_port_delay 2000
