# ----------------------------------------------------------------------
# pbuf_top_mbist.sdc
# Slice top clocks and case analysis, MBIST mode
# ----------------------------------------------------------------------

# ---- clk -------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- pclk ------------------------------------------------------------
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold   8 [get_clocks pclk]

# ---- Case analysis ---------------------------------------------------
# The march runs with scan idle.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off while the march runs.
set_case_analysis 0 [get_ports test_mode]

# ---- Mode settings ---------------------------------------------------
# The scan ports are idle in this mode. They keep the ingress share of
# 400 ps, so that every port is constrained.
set clocks_asynchronous 1
set scan_port_delay     400
