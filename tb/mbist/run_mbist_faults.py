#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_mbist_faults.py
# MBIST fault runs on RTL and final netlists
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
TOOLS = ("yosys", "iverilog", "vvp")
MBIST_LIMIT = 10000
WORKERS = 4

# Level: bench module, bench file, design file list, macro count
LEVELS = {
    "top":  ("pbuf_fault_tb", "tb/mbist/pbuf_fault_tb.sv", "signoff/designs/pbuf_top.json", 39),
    "bank": ("pbuf_bank_fault_tb", "tb/mbist/pbuf_bank_fault_tb.sv", "signoff/designs/pbuf_bank.json", 8),
}

# March C- reads of one word, in order: element, address order, value read
MARCH_READS = [(2, "up", "0"), (3, "up", "1"), (4, "down", "0"), (5, "down", "1"), (6, "up", "0")]
ELEMENT_TEXT = {2: "up, read 0 write 1", 3: "up, read 1 write 0", 4: "down, read 0 write 1",
                5: "down, read 1 write 0", 6: "up, read 0"}

RUN_LINE = re.compile(r"^(top|bank)\s+(\w+)\s+(-|\S+)((?:\s+\+fault\d=\S+)*)\s*$")
PLANTED = re.compile(r"^MBIST fault planted in (\S+): word (\d+) bit (\d+) (stuck at [01]|set by a rise in word \d+)$")
READ = re.compile(r"^MBIST fault read in (\S+): word (\d+) bit (\d+) read ([01xz]) fault-free ([01xz]) "
                  r"order (up|down) at edge (\d+)$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")


def fail(message):
    print(f"FAIL mbist faults: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        with open(log, "w") as handle:
            handle.write(f"{os.path.basename(command[0])} ran past {timeout} s\n")
        return None
    with open(log, "w") as handle:
        handle.write(done.stdout + done.stderr)
    return done


# ---- Run table --------------------------------------------------------
def read_runs(path):
    if not os.path.isfile(path):
        fail(f"no run table {path}")
    runs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            match = RUN_LINE.match(text)
            if not match:
                fail(f"{path}:{number}: unparsed line '{text}'")
            level, name, expected, plusargs = match.groups()
            runs.append({"level": level, "name": name, "plusargs": plusargs.split(),
                         "expected": set() if expected == "-" else set(expected.split(","))})
    if not runs:
        fail(f"{path} lists no run")
    return runs


# ---- Simulation images ------------------------------------------------
# Yosys builds each cell's function from the slow-corner Liberty of all
# three Vt, as the scan shift simulation does.
def write_cells(work):
    libraries = sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*")))
    if len(libraries) != 15:
        fail(f"found {len(libraries)} slow-corner standard-cell libraries in {LIBERTY}, expected 15")
    cells = os.path.join(work, "cells.v")
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    done = run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), 300)
    if done is None or done.returncode != 0 or not os.path.isfile(cells):
        fail(f"yosys could not write the cell models, see {work}/cells.log")
    return cells


def rtl_sources(level):
    with open(os.path.join(ROOT, LEVELS[level][2])) as handle:
        return [os.path.join(ROOT, path) for path in json.load(handle)["files"]]


def compile_image(view, level, sources, work):
    module, bench = LEVELS[level][0], os.path.join(ROOT, LEVELS[level][1])
    image = os.path.join(work, f"{view}.{level}.vvp")
    if os.path.exists(image):
        os.remove(image)
    log = os.path.join(work, f"{view}.{level}.compile.log")
    done = run(["iverilog", "-g2012", "-o", image, "-s", module, bench, *sources, *MODELS], log, 900)
    if done is None or done.returncode != 0 or not os.path.isfile(image):
        return f"iverilog stopped on the {view} {level} image, see {log}"
    return None


# ---- One run ----------------------------------------------------------
def simulate(view, entry, work):
    log = os.path.join(work, f"{view}.{entry['name']}.log")
    image = os.path.join(work, f"{view}.{entry['level']}.vvp")
    done = run(["vvp", "-N", image, f"+run={entry['name']}", *entry["plusargs"]], log, 1800)
    return log, (None if done is None else done.returncode)


def judge(view, entry, log, returncode):
    """Returns the lines for the log and the list of failures."""
    level, name = entry["level"], entry["name"]
    module, macros = LEVELS[level][0], LEVELS[level][3]
    start_text = "MBIST start written at edge" if level == "top" else "mbist_run driven high at edge"
    start_line = re.compile(rf"^{name}: {start_text} (\d+)$")
    done_line = re.compile(rf"^{name}: MBIST done after (\d+) cycles$")
    macro_line = re.compile(rf"^{name}: MBIST macro (\S+) (pass|fail|unknown)$")
    problems = []
    status, planted, reads = {}, {}, {}
    start = cycles = None
    passes = 0

    if returncode is None:
        problems.append("the simulation ran past its time limit")
    elif returncode != 0:
        problems.append(f"vvp exit {returncode}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    for number, text in enumerate(lines, 1):
        prefix = f"{module}.dut."
        if (match := PLANTED.match(text)):
            planted[match.group(1).removeprefix(prefix)] = f"word {match.group(2)} bit {match.group(3)} {match.group(4)}"
        elif (match := READ.match(text)):
            reads.setdefault(match.group(1).removeprefix(prefix), []).append(
                (int(match.group(7)), match.group(6), match.group(5), match.group(4), int(match.group(2))))
        elif (match := start_line.match(text)):
            start = int(match.group(1))
        elif (match := done_line.match(text)):
            cycles = int(match.group(1))
        elif (match := macro_line.match(text)):
            if match.group(1) in status:
                problems.append(f"{match.group(1)} reported twice")
            status[match.group(1)] = match.group(2)
        elif text == "BENCH PASS":
            passes += 1
        elif text.startswith("BENCH FAIL"):
            problems.append(text)
        elif FINISH.match(text):
            continue
        else:
            problems.append(f"{log}:{number}: unparsed line '{text}'")

    ending = [text for text in lines if not FINISH.match(text)]
    if passes != 1 or not ending or ending[-1] != "BENCH PASS":
        problems.append("the bench did not end with BENCH PASS")
    if cycles is None or start is None:
        problems.append("no start or done line")
    elif cycles > MBIST_LIMIT:
        problems.append(f"done after {cycles} cycles, more than {MBIST_LIMIT}")
    if len(status) != macros:
        problems.append(f"{len(status)} macros reported, expected {macros}")
    for macro in sorted(entry["expected"] - set(status)):
        problems.append(f"expected failing macro {macro} is not in the report")
    for macro, verdict in status.items():
        wanted = "fail" if macro in entry["expected"] else "pass"
        if verdict != wanted:
            problems.append(f"{macro} reads {verdict}, expected {wanted}")

    # ---- Fault detail ----
    # The march reads a word once in each of elements 2 to 6. Reads before
    # the start are functional, such as the free-list fill.
    text = []
    if len(planted) != len(entry["plusargs"]):
        problems.append(f"{len(planted)} faults planted for {len(entry['plusargs'])} fault plusargs")
    for macro, fault in sorted(planted.items()):
        march = [read for read in reads.get(macro, []) if start is not None and cycles is not None
                 and start < read[0] <= start + cycles]
        if len(march) != len(MARCH_READS):
            problems.append(f"{macro}: {len(march)} march reads of the faulty word, expected {len(MARCH_READS)}")
            continue
        shown = []
        for (edge, order, free, seen, word), (element, march_order, value) in zip(march, MARCH_READS):
            if order != march_order or free != value:
                problems.append(f"{macro}: read of word {word} at edge {edge} ({order}, fault-free {free}) "
                                f"does not fit element {element}")
            if seen != free:
                shown.append(element)
        if not shown:
            problems.append(f"{macro}: the planted fault never shows in the march")
            continue
        text.append(f"  fault {macro}: {fault}, shows in element {', '.join(str(e) for e in shown)}, "
                    f"caught by element {shown[0]} ({ELEMENT_TEXT[shown[0]]})")

    verdict = "FAIL" if problems else "PASS"
    figure = f"done after {cycles} cycles" if cycles is not None else "no done"
    header = [f"run {name} on {view}: {verdict}, {figure}"]
    width = max((len(macro) for macro in status), default=0)
    body = [f"  {macro.ljust(width)}  {status[macro]}" for macro in status]
    return header + text + body + [f"  problem: {problem}" for problem in problems], problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default=os.path.join(ROOT, "tb", "mbist", "fault_runs.txt"))
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--views", default="rtl,partition_netlist,top_netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--top-design", default=LEVELS["top"][2],
                        help="design file of the top's RTL, for a release built from patched sources")
    options = parser.parse_args()
    LEVELS["top"] = LEVELS["top"][:2] + (options.top_design,) + LEVELS["top"][3:]

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        fail(f"missing {' '.join(missing)}")
    views = options.views.split(",")
    if not views or any(view not in ("rtl", "partition_netlist", "top_netlist") for view in views):
        fail(f"unknown view in {options.views}")
    runs = read_runs(options.runs)
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    bank_netlist = os.path.abspath(options.bank_netlist)
    top_netlist = os.path.abspath(options.top_netlist)
    for netlist, view in ((bank_netlist, "partition_netlist"), (top_netlist, "top_netlist")):
        needed = view in views or (view == "partition_netlist" and "top_netlist" in views)
        if needed and not os.path.isfile(netlist):
            fail(f"no netlist {netlist}")

    # ---- Images ----
    levels = {entry["level"] for entry in runs}
    images = []
    if "rtl" in views:
        images += [("rtl", level, rtl_sources(level)) for level in sorted(levels)]
    if "partition_netlist" in views and "bank" in levels or "top_netlist" in views and "top" in levels:
        cells = write_cells(work)
        if "partition_netlist" in views and "bank" in levels:
            images.append(("partition_netlist", "bank", [bank_netlist, cells]))
        if "top_netlist" in views and "top" in levels:
            images.append(("top_netlist", "top", [top_netlist, bank_netlist, cells]))
    with concurrent.futures.ThreadPoolExecutor(WORKERS) as pool:
        errors = [error for error in pool.map(lambda image: compile_image(*image, work), images) if error]
    if errors:
        fail("; ".join(errors))

    # ---- Runs ----
    jobs = []
    for view, level, _ in images:
        jobs += [(view, entry) for entry in runs if entry["level"] == level]
    with concurrent.futures.ThreadPoolExecutor(WORKERS) as pool:
        results = list(pool.map(lambda job: (job, simulate(*job, work)), jobs))

    # ---- Log ----
    report = ["MBIST fault runs", f"runs: {os.path.relpath(os.path.abspath(options.runs), ROOT)}"]
    if "partition_netlist" in views or "top_netlist" in views:
        report.append(f"partition netlist: {bank_netlist}")
    if "top_netlist" in views:
        report.append(f"top netlist: {top_netlist}")
    failed = []
    for (view, entry), (log, returncode) in results:
        lines, problems = judge(view, entry, log, returncode)
        report += [""] + lines
        if problems:
            failed.append(f"{entry['name']} on {view}")
    summary = (f"FAIL mbist faults: {', '.join(failed)}" if failed
               else f"PASS mbist faults: {len(results)} runs, every macro as expected")
    report += ["", summary]
    os.makedirs(os.path.dirname(os.path.abspath(options.log)), exist_ok=True)
    with open(options.log, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        if line.startswith("run ") or line.startswith("  fault ") or line.startswith("  problem"):
            print(line)
    print(summary)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
