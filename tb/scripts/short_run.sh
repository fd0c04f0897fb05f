#!/bin/bash
# ----------------------------------------------------------------------
# short_run.sh
# One short_skew run of the release 1.3 one-cell sweep
# ----------------------------------------------------------------------

# short_run.sh WORK SKEW SEED prints one table line: skew, seed, verdict
# and the cells written and read per 1,000 cycles.
set -u
work=$1 skew=$2 seed=$3
log=$work/short_${skew}_${seed}.log

timeout 600 "$work/obj/bench" +test=short_skew +skew="$skew" +seed="$seed" > "$log" 2>&1
status=$?

rates=$(grep -m1 '^short_skew:' "$log" | awk '{print $2, $5}')
if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && [ -n "$rates" ]; then
  verdict=pass
else
  verdict=FAIL
fi
echo "$skew $seed $verdict ${rates:-none none}"
