# ----------------------------------------------------------------------
# pbuf_bank.toml
# Bank partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/pbuf_bank.limits.toml"
design  = "signoff/designs/pbuf_bank.json"

[files]
synth = "build/flow/pbuf_bank/results/asap7/pbuf_bank/base/1_2_yosys.v"
odb   = "build/flow/pbuf_bank/results/asap7/pbuf_bank/base/6_final.odb"
gds   = "build/flow/pbuf_bank/results/asap7/pbuf_bank/base/6_final.gds"

# ---- Macros ----------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The partition is tested where it stands, in the top's bench, which also
# simulates the top's macros.

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# ---- Modes -----------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/pbuf_bank_func.sdc", "flow/sdc/pbuf_bank_interfaces.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/pbuf_bank_shift.sdc", "flow/sdc/pbuf_bank_interfaces.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/pbuf_bank_mbist.sdc", "flow/sdc/pbuf_bank_interfaces.sdc"]

# ---- Partition port budgets ------------------------------------------
# The top takes 600 ps of each crossing and the partition 400 ps, in
# every one of its four placements.

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- Scan ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after synthesis; in functional mode scan_en and test_mode are 0"

# ---- Partition bench -------------------------------------------------
# Drives the partition ports directly, as the top's writer, scheduler and
# MBIST controller do.

[[extra_bench]]
top      = "pbuf_bank_tb"
files    = ["tb/pbuf_tb_pkg.sv", "tb/pbuf_bank_tb.sv"]
plusargs = ["+test=traffic", "+test=hold", "+test=mbist", "+test=reset"]

# Marches with a planted macro fault, and a second march after done that
# must leave done and fail as the first one set them.

[[extra_bench]]
top      = "pbuf_bank_fault_tb"
files    = ["tb/mbist/pbuf_bank_fault_tb.sv"]
plusargs = ["+run=bank_clean",
            "+run=bank_stuck +fault0=u_array.g_row[0].g_slice[2].u_mem.u_macro:40:30:sa1"]

# ---- Structure -------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-gate branch to another, so that shift holds across the branches' skew"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is part of the partition's test interface and is held at 0 outside shift; no partition logic needs it yet, because the clock gates take scan_en and the resets are synchronous"
