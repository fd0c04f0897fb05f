#!/bin/sh
# ----------------------------------------------------------------------
# refused_cones_extra_change.sh
# CONFIG bit 0 loaded from the next state of bit 1
# ----------------------------------------------------------------------

set -e
. "$(dirname "$0")/refused_cones_edit.sh"

next=$(register_pin "$1" 'u_apb.u_regs.window[1]' D)
reconnect "$1" 'u_apb.u_regs.window[0]' D "$next"
