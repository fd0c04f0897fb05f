#!/bin/sh
# ----------------------------------------------------------------------
# refused_cones_extra_register.sh
# Register that the patch does not add
# ----------------------------------------------------------------------

set -e
. "$(dirname "$0")/refused_cones_edit.sh"

add_lines "$1" '  wire refused_spare_q;
  DFFHQNx1_ASAP7_75t_L \u_apb.u_regs.spare$_DFF_P_  (.CLK(pclk), .D(psel), .QN(refused_spare_q));'
