# ----------------------------------------------------------------------
# stage_times.py
# Wall time and status of each rebuild stage
# ----------------------------------------------------------------------

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--expect", nargs="+", required=True, help="stages that must be listed")
args = parser.parse_args()

try:
    with open(args.log) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    sys.exit(f"FAIL stage times: {error}")

stages = {}
failed = []
for number, line in enumerate(lines, 1):
    fields = line.split("\t")
    if len(fields) != 4 or not fields[2].isdigit() or not fields[3].lstrip("-").isdigit():
        sys.exit(f"FAIL stage times: line {number} unparsed: {line!r}")
    stage, start, seconds, status = fields[0], fields[1], int(fields[2]), int(fields[3])
    stages[stage] = (start, seconds, status)
    if status:
        failed.append(stage)

# ---- Table -----------------------------------------------------------
print(f"{'Stage':<16} {'Start (UTC)':<21} {'Minutes':>8}  Status")
for stage, (start, seconds, status) in stages.items():
    print(f"{stage:<16} {start:<21} {seconds / 60:8.1f}  {'pass' if status == 0 else f'fail ({status})'}")

missing = [stage for stage in args.expect if stage not in stages]
if missing:
    sys.exit(f"FAIL stage times: no entry for {', '.join(missing)}")
if failed:
    sys.exit(f"FAIL stage times: {', '.join(failed)} failed")
print(f"PASS stage times: {len(stages)} stages")
