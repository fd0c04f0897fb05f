#!/bin/sh
# ----------------------------------------------------------------------
# collar_read_mux.sh
# BIST select between a bank macro read bit and its capture
# ----------------------------------------------------------------------

set -e
. "$(dirname "$0")/collar_edit.sh"

netlist="$1/pbuf_bank.v"
select=$(register_output "$netlist" mbist_run_q)
expect=$(register_output "$netlist" u_mbist.u_march.bist_expect)
read=$(rewire "$netlist" 'u_array.g_row[1].g_slice[3].u_mem.u_macro' rd_out 63 40 collar_read_mux_in)

add_cells "$netlist" " INVx1_ASAP7_75t_R collar_read_select (.A($select ), .Y(collar_read_select));
 AO22x1_ASAP7_75t_R collar_read_mux (.A1(collar_read_mux_in), .A2($select ), .B1($expect ), .B2(collar_read_select), .Y($read ));"
