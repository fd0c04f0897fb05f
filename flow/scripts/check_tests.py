#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_tests.py
# Flow checks run on clean and damaged inputs
# ----------------------------------------------------------------------

# Usage: check_tests.py RESULTS WORK [LEVEL], where RESULTS holds the
# run's databases, WORK its outline files and LEVEL is bank (the default)
# or top. The top has only the floorplan check and its cases.

import glob
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(ROOT, "flow", "scripts")
CASES = os.path.join(ROOT, "tests", "cases")
LIBS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
TIMEOUT = 900


def environment(work):
    env = dict(os.environ)
    slow = sorted(glob.glob(os.path.join(LIBS, "asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*")))
    env.update({
        "DESIGN_NAME": "pbuf_bank",
        "PBUF_FLOW": os.path.join(ROOT, "flow"),
        "PBUF_SDC_DIR": os.path.join(ROOT, "flow", "sdc"),
        "PBUF_OUTLINE_TCL": os.path.join(work, "outline.tcl"),
        "PBUF_SUPPLY_PIN_LAYER": "M6",
        "SLOW_LIB_FILES": " ".join(slow + [os.path.join(LIBS, "fakeram_256x64.lib")]),
    })
    return env


def run(command, env):
    try:
        done = subprocess.run(command, env=env, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    return done.returncode, done.stdout + done.stderr


def tcl_check(database, case, check, env, scratch):
    script = os.path.join(scratch, "driver.tcl")
    with open(script, "w") as driver:
        driver.write(f"read_db {database}\n")
        if case:
            driver.write(f"source {case}\n")
        driver.write(f"source {os.path.join(SCRIPTS, check)}\n")
    return run(["openroad", "-no_init", "-no_splash", "-exit", script], env)


def constraint_check(database, case, env):
    env = dict(env, PBUF_CHECK_DB=database, PBUF_CHECK_MODE="func")
    if case:
        env["PBUF_SDC_EXTRA"] = case
    return run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, "check_constraints.tcl")], env)


def floorplan_check(results, case, env, scratch, work, level):
    damaged = os.path.join(scratch, "damaged")
    os.makedirs(damaged, exist_ok=True)
    shutil.copy(os.path.join(results, "2_floorplan.odb"), damaged)
    database = os.path.join(results, "3_place.odb")
    if case:
        script = os.path.join(scratch, "damage.tcl")
        with open(script, "w") as driver:
            driver.write(f"read_db {database}\nsource {case}\nwrite_db {damaged}/3_place.odb\n")
        code, output = run(["openroad", "-no_init", "-no_splash", "-exit", script], env)
        if code != 0:
            return code, output
        database = os.path.join(damaged, "3_place.odb")
    return run(["openroad", "-python", "-exit", os.path.join(ROOT, "flow", "check_floorplan.py"),
                level, database, work], env)


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["bank"], ["top"]):
        sys.exit("usage: check_tests.py RESULTS WORK [bank|top]")
    results, work = (os.path.abspath(path) for path in sys.argv[1:3])
    level = sys.argv[3] if len(sys.argv) == 4 else "bank"
    env = environment(work)
    placed = os.path.join(results, "3_place.odb")

    # ---- Cases ---------------------------------------------------------
    # name, check, bad input, text that the failure prints
    cases = [
        ("unmatched constraint", "constraints", "bank_unmatched_port.sdc", "wr_crdit"),
        ("unconstrained endpoint", "constraints", "bank_unconstrained_output.sdc", "rd_valid"),
        ("illegal macro", "check_macros.tcl", "bank_macro_overlap.tcl", "FLW-0741"),
        ("unconnected supply", "check_supply.tcl", "bank_supply_open.tcl", "FLW-0751"),
        ("pin on the wrong edge", "floorplan", "bank_pin_north.tcl", "FAIL pin side"),
        ("broken scan chain", "floorplan", "bank_chain_break.tcl", "FAIL scan chains"),
    ]
    clean = ("constraints", "check_macros.tcl", "check_supply.tcl", "floorplan")
    if level == "top":
        cases = [
            ("partition off its slot", "floorplan", "top_partition_moved.tcl", "FAIL partition placement"),
            ("top macro left unfixed", "floorplan", "top_macro_unfixed.tcl", "FAIL top macros in the top region"),
        ]
        clean = ("floorplan",)

    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, check, case, expected in [(None, c, None, None) for c in clean] + cases:
            bad = os.path.join(CASES, case) if case else None
            if bad and not os.path.isfile(bad):
                code, output = None, f"missing case {bad}"
            elif check == "constraints":
                code, output = constraint_check(placed, bad, env)
            elif check == "floorplan":
                code, output = floorplan_check(results, bad, env, scratch, work, level)
            else:
                code, output = tcl_check(placed, bad, check, env, scratch)

            if bad is None:
                ok = code == 0
                label = f"{check} on the clean database"
            else:
                ok = code not in (0, None) and expected in output
                label = f"{name} ({case})"
            print(f"{'ok  ' if ok else 'FAIL'} {label}")
            if not ok:
                print("\n".join(f"     {line}" for line in output.strip().splitlines()[-8:]))
            passed += ok
            failed += not ok

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
