# ----------------------------------------------------------------------
# pbuf_top_release13.toml
# Release 1.3 top sign-off: a new top run
# ----------------------------------------------------------------------

include = ["signoff/pbuf_top.limits.toml", "signoff/pbuf_top.common.toml"]
design  = "signoff/designs/pbuf_top_release13.json"
patience = 4.0

[vars]
bank_views = "build/flow/pbuf_bank/abstract"

# The patched RTL laid out by the release 1.0 top flow in a work folder of
# its own, on the released partition, after one ECO round, its Vt swap and
# the collar edit.
[files]
synth = "build/flow/pbuf_top_release13/results/asap7/pbuf_top/base/1_2_yosys.v"
odb   = "build/flow/pbuf_top_release13/results/asap7/pbuf_top/eco_collar/6_final.odb"
gds   = "build/flow/pbuf_top_release13/results/asap7/pbuf_top/eco_collar/6_final.gds"

# ---- Clock-domain crossings ------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_core.snapshot"]
to     = ["u_apb.u_regs.refused"]
reason = "REFUSED is loaded into pclk with the other status words, on the synchronized snapshot acknowledge toggle"
