# ----------------------------------------------------------------------
# pbuf_top.toml
# Slice top-level sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/pbuf_top.limits.toml", "signoff/pbuf_top.common.toml"]
design  = "signoff/designs/pbuf_top.json"
patience = 4.0

# The partition's views: the routed abstract for sign-off, or the placed
# abstract of the top flow (-D bank_views=build/flow/pbuf_top_abstract)
# for an early run.
[vars]
bank_views = "build/flow/pbuf_bank/abstract"

[files]
synth = "build/flow/pbuf_top/results/asap7/pbuf_top/base/1_2_yosys.v"
odb   = "build/flow/pbuf_top/results/asap7/pbuf_top/eco/6_final.odb"
gds   = "build/flow/pbuf_top/results/asap7/pbuf_top/eco/6_final.gds"
