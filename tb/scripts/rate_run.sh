#!/bin/bash
# ----------------------------------------------------------------------
# rate_run.sh
# One five_skew run of the release 1.3 rate sweep
# ----------------------------------------------------------------------

# rate_run.sh WORK ORDER LENGTH SKEW SEED prints one table line: order,
# length, skew, seed, verdict and the cells accepted in the in-order and
# out-of-order windows. LENGTH is N or MIN:MAX.
set -u
work=$1 order=$2 length=$3 skew=$4 seed=$5
log=$work/${order}_${length/:/_}_${skew}_${seed}.log

extra=""
if [ "$order" = row_order ]; then
  extra=+row_order
fi

timeout 600 "$work/obj/bench" +test=five_skew +min_cells="${length%:*}" +max_cells="${length#*:}" \
  +skew="$skew" +seed="$seed" $extra > "$log" 2>&1
status=$?

cells=$(grep '^row_rate:' "$log" | awk '{print $2}' | tr '\n' ' ')
set -- $cells
if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && [ $# -eq 2 ]; then
  verdict=pass
else
  verdict=FAIL
fi
echo "$order $length $skew $seed $verdict ${1:-none} ${2:-none}"
