# ----------------------------------------------------------------------
# pbuf_bank.limits.toml
# Bank partition sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---- Outline, fixed at RTL freeze ------------------------------------
# 94.014 x 120.420 um, from 56% utilization at placement

[[goal]]
figure = "die_area_um2"
max    = 11322
