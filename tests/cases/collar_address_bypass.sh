#!/bin/sh
# ----------------------------------------------------------------------
# collar_address_bypass.sh
# Bank address bit wired around its collar
# ----------------------------------------------------------------------

set -e
. "$(dirname "$0")/collar_edit.sh"

netlist="$1/pbuf_bank.v"
page=$(register_output "$netlist" 'rq_page_q[5]')
rewire "$netlist" 'u_array.g_row[1].g_slice[0].u_mem.u_macro' addr_in 7 5 "$page " > /dev/null
