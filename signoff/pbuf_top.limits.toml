# ----------------------------------------------------------------------
# pbuf_top.limits.toml
# Slice top-level sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32    = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46  = 1.0

[timing]
max_delay_ns = 1.0

# ---- Clocks ----------------------------------------------------------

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

[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---- West edge: ingress cells ----------------------------------------

[[timing.port]]
name      = ["in_*"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- East edge: egress request, read data and span log channels ------

[[timing.port]]
name      = ["req_*"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["rd_*"]
modes     = ["func", "mbist", "shift"]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["span_*"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- North edge: queue-manager records and APB -----------------------

[[timing.port]]
name      = ["qm_*"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- South edge: scan during shift -----------------------------------

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- Throughput, latency and MBIST, from the testbench's FIGURE lines ----

[[goal]]
figure = "bench_write_cells_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_read_cells_per_kcycle"
min    = 3000

[[goal]]
figure = "bench_reclaim_pages_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_read_latency_cycles"
max    = 7

[[goal]]
figure = "bench_mbist_cycles"
max    = 10000

# ---- Outline, fixed at RTL freeze ------------------------------------
# 197.694 x 395.820 um, twice as tall as wide

[[goal]]
figure = "die_area_um2"
max    = 78252
