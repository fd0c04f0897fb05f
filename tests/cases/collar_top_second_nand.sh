#!/bin/sh
# ----------------------------------------------------------------------
# collar_top_second_nand.sh
# Second select as NAND gates on a span-log write address bit
# ----------------------------------------------------------------------

set -e
. "$(dirname "$0")/collar_edit.sh"

netlist="$1/pbuf_top.v"
select=$(register_output "$netlist" u_mbist.run)
march=$(register_output "$netlist" 'u_mbist.u_span_log_march.bist_addr[2]')
address=$(rewire "$netlist" 'g_span_log[1].u_span_log.u_mem.u_macro' waddr_in 4 2 collar_second_nand)

add_cells "$netlist" " INVx1_ASAP7_75t_R collar_second_select (.A($select ), .Y(collar_second_select));
 NAND2xp5_ASAP7_75t_R collar_second_functional (.A($address ), .B($select ), .Y(collar_second_functional));
 NAND2xp5_ASAP7_75t_R collar_second_test (.A($march ), .B(collar_second_select), .Y(collar_second_test));
 NAND2xp5_ASAP7_75t_R collar_second_nand (.A(collar_second_functional), .B(collar_second_test), .Y(collar_second_nand));"
