#!/bin/bash
# ----------------------------------------------------------------------
# eco_route_attempts.sh
# Run the ECO route again while the router stops on a pin without access
# ----------------------------------------------------------------------
# Usage: eco_route_attempts.sh RESULTS_DIR LOG_DIR ATTEMPTS COMMAND...
# COMMAND runs flow/scripts/eco_route.py and takes RUN_LOG_NAME_STEM. An
# attempt that stops with DRT-1231 adds the named pin to
# RESULTS_DIR/6_0_eco_stop_pins.txt, whose nets the next attempt routes
# afresh. Any other failure, a pin named twice, or no route within
# ATTEMPTS fails the stage.

results=$1
logs=$2
attempts=$3
shift 3
stops=$results/6_0_eco_stop_pins.txt
rm -f "$results/6_1_fill.odb"
: > "$stops"
for attempt in $(seq 1 "$attempts"); do
  log=$logs/6_0_eco_route_$attempt.log
  "$@" RUN_LOG_NAME_STEM=6_0_eco_route_$attempt
  if [ -s "$results/6_1_fill.odb" ]; then
    echo "eco_route_attempts: routed in attempt $attempt of $attempts"
    exit 0
  fi
  if [ ! -s "$log" ]; then
    echo "eco_route_attempts: attempt $attempt wrote no log $log"
    exit 1
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    echo "eco_route_attempts: attempt $attempt failed without a DRT-1231 stop"
    exit 1
  fi
  if grep -qxF -- "$pin" "$stops"; then
    echo "eco_route_attempts: $pin stopped the router again after its net was routed afresh"
    exit 1
  fi
  echo "$pin" >> "$stops"
  echo "eco_route_attempts: attempt $attempt stopped on $pin; its net is routed afresh next"
done
echo "eco_route_attempts: no route within $attempts attempts"
exit 1
