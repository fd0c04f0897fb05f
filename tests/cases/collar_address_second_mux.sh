#!/bin/sh
# ----------------------------------------------------------------------
# collar_address_second_mux.sh
# Second BIST select after the collar on a bank address bit
# ----------------------------------------------------------------------

set -e
. "$(dirname "$0")/collar_edit.sh"

netlist="$1/pbuf_bank.v"
select=$(register_output "$netlist" mbist_run_q)
march=$(register_output "$netlist" 'u_mbist.u_march.bist_addr[3]')
address=$(rewire "$netlist" 'u_array.g_row[0].g_slice[1].u_mem.u_macro' addr_in 7 3 collar_second_mux)

add_cells "$netlist" " INVx1_ASAP7_75t_R collar_second_select (.A($select ), .Y(collar_second_select));
 AO22x1_ASAP7_75t_R collar_second_mux (.A1($address ), .A2($select ), .B1($march ), .B2(collar_second_select), .Y(collar_second_mux));"
