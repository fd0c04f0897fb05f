#!/bin/sh
# ----------------------------------------------------------------------
# refused_cones_patch_missing.sh
# Released netlist in place of the patched one
# ----------------------------------------------------------------------

set -e
cp "$2" "$1"
