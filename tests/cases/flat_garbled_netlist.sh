#!/bin/sh
# ----------------------------------------------------------------------
# flat_garbled_netlist.sh
# Partition netlist with a statement cut in half
# ----------------------------------------------------------------------

netlist="$1/pbuf_bank/layout/final.v"
whole=$(readlink -f "$netlist")
rm "$netlist"
head -n 20000 "$whole" > "$netlist"
printf ' BUFx2_ASAP7_75t_R broken (.A(\n' >> "$netlist"
