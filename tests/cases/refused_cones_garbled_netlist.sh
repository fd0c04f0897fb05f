#!/bin/sh
# ----------------------------------------------------------------------
# refused_cones_garbled_netlist.sh
# Line that is not Verilog in the patched netlist
# ----------------------------------------------------------------------

set -e
. "$(dirname "$0")/refused_cones_edit.sh"

add_lines "$1" '  @ refused cones'
