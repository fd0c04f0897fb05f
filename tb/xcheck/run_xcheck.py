#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_xcheck.py
# Four-state Icarus run of the pbuf_top RTL
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tb", "xcheck", "pbuf_xcheck_tb.sv")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)

# Icarus warns about every constant select in an always_* process. The
# warning changes only the process's sensitivity, not its result.
KNOWN_WARNING = re.compile(r"sorry: constant selects in always_\* processes are not (fully|currently) supported")


def fail(message):
    print(f"FAIL xcheck: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    with open(log, "w") as handle:
        handle.write(done.stdout + done.stderr)
    return done


def modules(path):
    with open(path) as handle:
        return set(MODULE.findall(handle.read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="file whose modules take the place of the RTL's")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"missing {tool}")
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # ---- Sources ----
    package = os.path.join(ROOT, "rtl", "pbuf_pkg.sv")
    rtl = [path for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))) if path != package]
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    if not os.path.isfile(package) or not rtl or not models:
        fail("RTL or macro models missing")
    replaced = set()
    for path in options.replace:
        if not os.path.isfile(path):
            fail(f"no replacement {path}")
        replaced |= modules(path)
    kept = [path for path in rtl if not modules(path) & replaced]
    if len(kept) == len(rtl) and replaced:
        fail(f"no RTL file holds {', '.join(sorted(replaced))}")
    sources = [BENCH, package] + kept + [os.path.abspath(path) for path in options.replace] + models

    # ---- Compile ----
    image = os.path.join(work, "xcheck.vvp")
    log = os.path.join(work, "compile.log")
    done = run(["iverilog", "-g2012", "-o", image, "-s", "pbuf_xcheck_tb", *sources], log, 300)
    other = [line for line in (done.stdout + done.stderr).splitlines() if line and not KNOWN_WARNING.search(line)]
    if done.returncode != 0 or other:
        print("\n".join(other[:10]))
        fail(f"iverilog exit {done.returncode}, see {log}")

    # ---- Run ----
    log = os.path.join(work, "xcheck.log")
    done = run(["vvp", "-N", image], log, 300)
    output = done.stdout + done.stderr
    for line in output.splitlines():
        if line.startswith(("xcheck:", "PASS", "FAIL")):
            print(line)
    passed = [line for line in output.splitlines() if line.startswith("PASS xcheck:")]
    if done.returncode != 0 or len(passed) != 1 or "FAIL" in output:
        fail(f"vvp exit {done.returncode}, see {log}")


if __name__ == "__main__":
    main()
