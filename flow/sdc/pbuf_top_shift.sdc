# ----------------------------------------------------------------------
# pbuf_top_shift.sdc
# Slice top clocks and case analysis, scan shift mode
# ----------------------------------------------------------------------

# The tester drives clk and pclk with one 10 ns waveform, so the two
# clocks are timed together in this mode.

# ---- clk -------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- pclk ------------------------------------------------------------
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold   8 [get_clocks pclk]

# ---- Case analysis ---------------------------------------------------
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high for the whole shift.
set_case_analysis 1 [get_ports test_mode]

# ---- Functional crossings --------------------------------------------
# Every scan flop loads SI while scan_en is high, so the functional paths
# from pclk to clk capture nothing here. The pclk tree is about 280 ps
# shorter than the clk tree, and their hold checks are left out. No scan
# hop runs from pclk to clk, because the pclk flops end their chain.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---- Mode settings ---------------------------------------------------
set clocks_asynchronous 0
set scan_port_delay     2000
