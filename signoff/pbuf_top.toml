# ----------------------------------------------------------------------
# pbuf_top.toml
# Slice top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/pbuf_top.limits.toml"
design  = "signoff/designs/pbuf_top.json"
patience = 4.0

# The partition's views: the routed abstract for sign-off, or the placed
# abstract of the top flow (-D bank_views=build/flow/pbuf_top_abstract)
# for an early run.
[vars]
bank_views = "build/flow/pbuf_bank/abstract"

[files]
synth = "build/flow/pbuf_top/results/asap7/pbuf_top/base/1_2_yosys.v"
odb   = "build/flow/pbuf_top/results/asap7/pbuf_top/base/6_final.odb"
gds   = "build/flow/pbuf_top/results/asap7/pbuf_top/base/6_final.gds"

# ---- Macros ----------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "pbuf_bank"
lef  = "$bank_views/pbuf_bank.lef"
gds  = "build/flow/pbuf_bank/results/asap7/pbuf_bank/base/6_final.gds"
lib  = { slow = "$bank_views/pbuf_bank_slow.lib", fast = "$bank_views/pbuf_bank_fast.lib", typical = "$bank_views/pbuf_bank_typical.lib" }

# ---- Modes -----------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/pbuf_top_func.sdc", "flow/sdc/pbuf_top_interfaces.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/pbuf_top_shift.sdc", "flow/sdc/pbuf_top_interfaces.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/pbuf_top_mbist.sdc", "flow/sdc/pbuf_top_interfaces.sdc"]

# ---- Ports outside the locked budgets --------------------------------
# Scan ports are held by case analysis outside shift, where the top gives
# them the ingress budget; clocks and resets need only their driver.

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = ["clk", "pclk", "rst_n", "presetn"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---- Scan ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after synthesis; in functional mode scan_en and test_mode are 0"
