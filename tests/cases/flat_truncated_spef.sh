#!/bin/sh
# ----------------------------------------------------------------------
# flat_truncated_spef.sh
# Partition SPEF cut short after a whole net
# ----------------------------------------------------------------------

# The cut falls after the 5000th net's *END, so the file still parses and
# only the nets that follow lose their parasitics.
spef="$1/pbuf_bank/parasitics/SS.spef"
whole=$(readlink -f "$spef")
rm "$spef"
awk '{ print } /^\*END/ && ++nets == 5000 { exit }' "$whole" > "$spef"
