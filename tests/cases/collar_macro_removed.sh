#!/bin/sh
# ----------------------------------------------------------------------
# collar_macro_removed.sh
# Bank netlist with one of its eight macros gone
# ----------------------------------------------------------------------

set -e
. "$(dirname "$0")/collar_edit.sh"

remove_instance "$1/pbuf_bank.v" 'u_array.g_row[1].g_slice[2].u_mem.u_macro'
