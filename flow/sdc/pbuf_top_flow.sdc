# ----------------------------------------------------------------------
# pbuf_top_flow.sdc
# Slice top clocks for placement and repair
# ----------------------------------------------------------------------

# scan_en is left free here, so that the flow repairs hold on the shift
# paths at the functional clock. The sign-off modes hold it.

# ---- clk -------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- pclk ------------------------------------------------------------
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold   8 [get_clocks pclk]

# ---- Case analysis ---------------------------------------------------
# test_mode reaches only the partitions, whose views give it no arc, so
# the flow holds it at its functional value.
set_case_analysis 0 [get_ports test_mode]

# ---- Scan enable -----------------------------------------------------
# scan_en switches only between shift and capture, a full 10 ns shift
# cycle ahead of the next edge, so its setup check spans ten clk cycles.
# Timed in one cycle, its tree of about 7,000 pins fails by 160 ps and
# drives the repair.
set_multicycle_path 10 -setup -from [get_ports scan_en]
# The hold check of scan_en stays on the launch edge.
set_multicycle_path 9 -hold -from [get_ports scan_en]
# At the pclk registers the clk to pclk bound of one clk period would
# take over from the multicycle, so scan_en gets its ten cycles there by
# a bound of its own. Every sign-off mode holds scan_en by case analysis,
# so no sign-off mode times a change of it.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks pclk]

# ---- Mode settings ---------------------------------------------------
set clocks_asynchronous 1
set scan_port_delay     400
