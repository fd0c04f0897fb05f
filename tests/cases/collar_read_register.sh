#!/bin/sh
# ----------------------------------------------------------------------
# collar_read_register.sh
# Register between a bank macro read bit and its capture
# ----------------------------------------------------------------------

set -e
. "$(dirname "$0")/collar_edit.sh"

netlist="$1/pbuf_bank.v"
read=$(rewire "$netlist" 'u_array.g_row[0].g_slice[2].u_mem.u_macro' rd_out 63 17 collar_read_stage_d)

add_cells "$netlist" " DFFHQNx1_ASAP7_75t_R collar_read_stage (.CLK(clk), .D(collar_read_stage_d), .QN(collar_read_stage_q));
 INVx1_ASAP7_75t_R collar_read_stage_out (.A(collar_read_stage_q), .Y($read ));"
