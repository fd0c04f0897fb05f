#!/bin/sh
# ----------------------------------------------------------------------
# flat_missing_netlist.sh
# Partition sign-off folder without its final netlist
# ----------------------------------------------------------------------

rm "$1/pbuf_bank/layout/final.v"
