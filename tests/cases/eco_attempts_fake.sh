#!/bin/bash
# Stand-in for the ECO route's flow command in the tests of
# flow/scripts/eco_route_attempts.sh. It takes RUN_LOG_NAME_STEM=STEM as
# its last argument and plays the attempt that ECO_FAKE_PLAN names, one
# word an attempt: "stop:PIN" logs a DRT-1231 stop on PIN, "route"
# writes the routed database, "crash" logs another error.
stem=${!#}
stem=${stem#RUN_LOG_NAME_STEM=}
attempt=${stem##*_}
read -r -a plan <<< "$ECO_FAKE_PLAN"
step=${plan[$((attempt - 1))]}
log=$ECO_FAKE_LOGS/$stem.log
case $step in
  stop:*) printf '[INFO DRT-0195] Start 1st optimization iteration.\n[ERROR DRT-1231] Pin %s does not have access point\n' "${step#stop:}" > "$log" ;;
  route) echo "[INFO FLW-0831] ECO route ended with 0 router markers" > "$log"
         echo db > "$ECO_FAKE_RESULTS/6_1_fill.odb" ;;
  *) echo "[ERROR ODB-0001] crash" > "$log" ;;
esac
