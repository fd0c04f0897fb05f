# ----------------------------------------------------------------------
# pbuf_top_refused.toml
# Release 1.1 top sign-off: the REFUSED counter ECO
# ----------------------------------------------------------------------

include = ["signoff/pbuf_top.limits.toml", "signoff/pbuf_top.common.toml"]
design  = "signoff/designs/pbuf_top_refused.json"
patience = 4.0

[vars]
bank_views = "build/flow/pbuf_bank/abstract"

# The patched RTL synthesized with the release's settings, and the
# released top with the patch's cones copied in.
[files]
synth = "build/flow/pbuf_top_refused/results/asap7/pbuf_top/base/1_2_yosys.v"
odb   = "build/flow/pbuf_top/results/asap7/pbuf_top/refused/6_final.odb"
gds   = "build/flow/pbuf_top/results/asap7/pbuf_top/refused/6_final.gds"

# ---- Clock-domain crossings ------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_core.snapshot"]
to     = ["u_apb.u_regs.refused"]
reason = "REFUSED is loaded into pclk with the other status words, on the synchronized snapshot acknowledge toggle"
