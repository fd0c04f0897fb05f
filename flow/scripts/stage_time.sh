#!/bin/bash
# ----------------------------------------------------------------------
# stage_time.sh
# Run one rebuild stage and log its wall time
# ----------------------------------------------------------------------

log=$1
stage=$2
shift 2
mkdir -p "$(dirname "$log")"

start=$(date +%s)
"$@"
status=$?
printf '%s\t%s\t%s\t%s\n' "$stage" "$(date -u -d "@$start" +%Y-%m-%dT%H:%M:%SZ)" \
  $(( $(date +%s) - start )) "$status" >> "$log"
exit $status
