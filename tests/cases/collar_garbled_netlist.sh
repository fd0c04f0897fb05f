#!/bin/sh
# ----------------------------------------------------------------------
# collar_garbled_netlist.sh
# Top netlist with one line the parser cannot read
# ----------------------------------------------------------------------

set -e

sed -i '100000s/^/# /' "$1/pbuf_top.v"
