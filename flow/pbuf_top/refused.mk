# ----------------------------------------------------------------------
# refused.mk
# pbuf_top settings for the REFUSED counter ECO
# ----------------------------------------------------------------------

# ---- Registers of the patch ------------------------------------------
# The registers that the patched netlist adds and those whose next state
# it changes. Any other difference fails the cone comparison.
export PBUF_REFUSED_NEW     = u_reclaim.refusal_seen u_reclaim.refused[31:0] \
                              u_apb.u_core.snapshot[73:42] u_apb.u_regs.refused[31:0]
export PBUF_REFUSED_CHANGED = u_apb.u_regs.prdata[31:0] u_apb.u_regs.pslverr

# ---- Repair ----------------------------------------------------------
# The new nets carry the platform's signal wire load (setRC.tcl), in fF
# per um of placed span, until the route is extracted. The margins are
# the release's ECO margins (eco.mk).
export PBUF_REFUSED_WIRE_CAP = 0.173
