#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing.py
# Flat timing runs, report checks and summary
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TCL_SCRIPT = os.path.join(ROOT, "flow", "scripts", "flat_timing.tcl")

SECTIONS = ["checks", "parasitics", "totals", "levels", "clocks", "setup paths", "hold paths", "end"]
CHECKS = ["setup", "hold"]
CLASSES = ["inside", "crossing", "top"]
DESIGNS = {"top": "pbuf_top", "bank": "pbuf_bank"}

# Path reports print four digits.
PATH_DIGITS_NS = 0.00005
SUMMARY_DIGITS_NS = 0.000001

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
TOTALS_LINE = re.compile(rf"^(setup|hold)\s+wns ({NUMBER}) tns ({NUMBER}) violators (\d+)$")
LEVELS_LINE = re.compile(rf"^(setup|hold)\s+(inside|crossing|top)\s+endpoints\s+(\d+) worst "
                         rf"(?:({NUMBER})(?: from (\S+) to (\S+))?|(none))$")
REFERENCE_LINE = re.compile(rf"^(\S+)\s+reference (flat|signoff)\s+(\S+) early ({NUMBER}) late ({NUMBER})$")
REGISTERS_LINE = re.compile(
    rf"^(\S+)\s+(partition|top)\s+registers\s+(\d+)(?: min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}))?$")
UNANNOTATED_LINE = re.compile(r"^unannotated (full|partial)\s+(\d+)$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)")


class Failure(Exception):
    pass


# ======================================================================
# Top netlist repair
# ======================================================================

# The top's netlist can give an inner net the name of a port bit (such as
# scan_out[35]) while the port itself sits on another net behind an
# assign. Verilog reads the two as one net, which closes a loop through
# the port buffer. The inner net is renamed to an escaped name in copies
# of the netlist and of the SPEF files, and the originals are left alone.
ASSIGN_LINE = re.compile(r"^\s*assign\s+(\w+\[\d+\])\s*=\s*\S+;\s*$", re.M)


def escaped(name):
    return "\\" + name + " "


def separate_port_nets(options):
    folder = os.path.join(options.signoff, "pbuf_top")
    netlist = os.path.join(folder, "layout", "final.v")
    with open(netlist) as handle:
        text = handle.read()
    renamed = sorted(bit for bit in set(ASSIGN_LINE.findall(text))
                     if re.search(r"\(\s*" + re.escape(bit) + r"\s*\)", text))
    if not renamed:
        return {}, []

    inputs = os.path.join(options.reports, "inputs")
    os.makedirs(inputs, exist_ok=True)
    for bit in renamed:
        text = re.sub(r"\(\s*" + re.escape(bit) + r"\s*\)", lambda found: f"({escaped(bit)})", text)
    first_wire = text.index("\n wire ")
    declarations = "".join(f"\n wire {escaped(bit)};" for bit in renamed)
    text = text[:first_wire] + declarations + text[first_wire:]
    environment = {"FLAT_TOP_NETLIST": os.path.join(inputs, "pbuf_top.v")}
    with open(environment["FLAT_TOP_NETLIST"], "w") as handle:
        handle.write(text)

    # Only the name map holds the inner nets' names. Ports are named in
    # their own section.
    spef_names = {bit: bit.replace("[", "\\[").replace("]", "\\]") for bit in renamed}
    for corner in options.corners:
        source = os.path.join(folder, "parasitics", f"{corner}.spef")
        target = os.path.join(inputs, f"pbuf_top_{corner}.spef")
        in_map = False
        with open(source) as original, open(target, "w") as copy:
            for line in original:
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and not re.match(r"^\*\d+ ", line):
                    in_map = False
                if in_map:
                    found = re.match(r"^(\*\d+) (\S+)$", line.rstrip("\n"))
                    if found and found.group(2) in spef_names:
                        line = f"{found.group(1)} {spef_names[found.group(2)]}\n"
                copy.write(line)
    environment["FLAT_TOP_SPEF_DIR"] = inputs
    return environment, renamed


# ======================================================================
# Running sta
# ======================================================================

def run_sta(options, repair, mode, corner):
    stem = os.path.join(options.reports, f"{mode}_{corner}")
    report = stem + ".rpt"
    log = stem + ".log"
    for old in (report, log):
        if os.path.exists(old):
            os.remove(old)

    environment = dict(os.environ, FLAT_LEVEL=options.level, FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_REPORT=report, FLAT_SIGNOFF=options.signoff, **repair)
    command = ["sta", "-no_init", "-no_splash", "-exit", TCL_SCRIPT]
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, stdout=log_file, stderr=subprocess.STDOUT, env=environment,
                                   cwd=ROOT, start_new_session=True)
        try:
            status = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            stop(process)
            raise Failure(f"sta timed out after {options.timeout} s (log {log})")

    if status != 0:
        raise Failure(f"sta exited with status {status}: {last_error(log)} (log {log})")
    check_log(log, options.level, mode, corner)
    return report


# A timed-out run is stopped by its own process group only.
def stop(process):
    os.killpg(process.pid, signal.SIGTERM)
    try:
        process.wait(timeout=10)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()


def last_error(log):
    with open(log) as log_file:
        lines = [line.strip() for line in log_file if line.strip()]
    errors = [line for line in lines if line.startswith("Error")]
    if errors:
        return errors[-1]
    return lines[-1] if lines else "empty log"


def check_log(log, level, mode, corner):
    with open(log) as log_file:
        lines = log_file.read().splitlines()
    problems = [line for line in lines if re.match(r"^(Error|Warning)\b", line)]
    if problems:
        raise Failure(f"sta log has {len(problems)} errors or warnings, first: {problems[0]} (log {log})")
    if f"flat: finished {level} {mode} {corner}" not in lines:
        raise Failure(f"sta log ends before the reports are written (log {log})")


# ======================================================================
# Report parsing
# ======================================================================

def split_sections(path):
    if not os.path.isfile(path):
        raise Failure(f"missing report {path}")
    sections = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report.read().splitlines(), 1):
            if line.startswith("==== "):
                current = line[5:]
                if current not in SECTIONS:
                    raise Failure(f"{path}:{number}: unknown section '{current}'")
                if current in sections:
                    raise Failure(f"{path}:{number}: section '{current}' appears twice")
                sections[current] = []
                continue
            if current is None:
                raise Failure(f"{path}:{number}: unparsed line before the first section: {line}")
            sections[current].append((number, line))
    for name in SECTIONS:
        if name not in sections:
            raise Failure(f"{path}: section '{name}' missing")
    order = list(sections)
    if order != SECTIONS:
        raise Failure(f"{path}: sections out of order: {', '.join(order)}")
    if any(line.strip() for _, line in sections["end"]):
        raise Failure(f"{path}: lines after the end section")
    return sections


def unparsed(path, number, line):
    return Failure(f"{path}:{number}: unparsed line: {line}")


def parse_checks(path, lines):
    content = [(number, line) for number, line in lines if line.strip()]
    if not content or not re.match(r"^warnings \d+$", content[0][1]):
        raise Failure(f"{path}: checks section has no 'warnings' line")
    count = int(content[0][1].split()[1])
    listed = content[1:]
    for number, line in listed:
        if not line.startswith("  "):
            raise unparsed(path, number, line)
    if len(listed) != count:
        raise Failure(f"{path}: checks section lists {len(listed)} lines, not {count}")
    return [line.strip() for _, line in listed]


def parse_parasitics(path, lines):
    counts = {}
    names = {"full": [], "partial": []}
    kind = None
    for number, line in lines:
        if not line.strip():
            continue
        found = UNANNOTATED_LINE.match(line)
        if found:
            kind = found.group(1)
            counts[kind] = int(found.group(2))
        elif line.startswith("  ") and kind:
            names[kind].append(line.strip())
        else:
            raise unparsed(path, number, line)
    for kind in ("full", "partial"):
        if kind not in counts:
            raise Failure(f"{path}: parasitics section has no 'unannotated {kind}' line")
    return counts, names


def parse_totals(path, lines):
    totals = {}
    for number, line in lines:
        if not line.strip():
            continue
        found = TOTALS_LINE.match(line)
        if not found or found.group(1) in totals:
            raise unparsed(path, number, line)
        totals[found.group(1)] = {"wns": float(found.group(2)), "tns": float(found.group(3)),
                                  "violators": int(found.group(4))}
    for check in CHECKS:
        if check not in totals:
            raise Failure(f"{path}: totals section has no {check} line")
    return totals


def parse_levels(path, lines):
    levels = {check: {} for check in CHECKS}
    for number, line in lines:
        if not line.strip():
            continue
        found = LEVELS_LINE.match(line)
        if not found or found.group(2) in levels[found.group(1)]:
            raise unparsed(path, number, line)
        worst = None if found.group(7) else float(found.group(4))
        levels[found.group(1)][found.group(2)] = {"endpoints": int(found.group(3)), "worst": worst,
                                                  "from": found.group(5), "to": found.group(6)}
    for check in CHECKS:
        for name in CLASSES:
            if name not in levels[check]:
                raise Failure(f"{path}: levels section has no {check} {name} line")
    return levels


def parse_clocks(path, lines):
    references = []
    arrivals = []
    for number, line in lines:
        if not line.strip():
            continue
        found = REFERENCE_LINE.match(line)
        if found:
            clock, source = found.group(1), found.group(2)
            if any(entry["clock"] == clock and entry["source"] == source for entry in references):
                raise unparsed(path, number, line)
            references.append({"clock": clock, "source": source, "pin": found.group(3),
                               "early": float(found.group(4)), "late": float(found.group(5))})
            continue
        found = REGISTERS_LINE.match(line)
        if not found:
            raise unparsed(path, number, line)
        registers = int(found.group(3))
        if (registers > 0) != (found.group(4) is not None):
            raise unparsed(path, number, line)
        entry = {"clock": found.group(1), "level": found.group(2), "registers": registers}
        if registers:
            entry.update(min=float(found.group(4)), mean=float(found.group(5)), max=float(found.group(6)))
        arrivals.append(entry)
    if not arrivals:
        raise Failure(f"{path}: clocks section lists no clock")
    flat = sorted(entry["clock"] for entry in references if entry["source"] == "flat")
    signoff = sorted(entry["clock"] for entry in references if entry["source"] == "signoff")
    if not flat or flat != signoff:
        raise Failure(f"{path}: budget reference registers for clocks {flat} here but {signoff} in sign-off")
    return references, arrivals


def parse_paths(path, name, lines):
    slacks = []
    starts = 0
    empty = False
    for _, line in lines:
        text = line.strip()
        if text == "No paths found.":
            empty = True
        elif text.startswith("Startpoint:"):
            starts += 1
        else:
            found = SLACK_LINE.match(line)
            if found:
                slacks.append(float(found.group(1)))
    if not slacks and not empty:
        raise Failure(f"{path}: section '{name}' holds no path and no 'No paths found.'")
    if starts != len(slacks):
        raise Failure(f"{path}: section '{name}' has {starts} startpoints but {len(slacks)} slack lines")
    return slacks


def parse_report(path, level):
    sections = split_sections(path)
    result = {"report": path}
    result["check_setup"] = parse_checks(path, sections["checks"])
    result["unannotated"], result["unannotated_names"] = parse_parasitics(path, sections["parasitics"])
    result["totals"] = parse_totals(path, sections["totals"])
    result["levels"] = parse_levels(path, sections["levels"])
    result["references"], result["arrivals"] = parse_clocks(path, sections["clocks"])
    result["paths"] = {check: parse_paths(path, f"{check} paths", sections[f"{check} paths"]) for check in CHECKS}

    problems = []
    if result["check_setup"]:
        problems.append(f"check_setup reports {len(result['check_setup'])} lines, first: {result['check_setup'][0]}")
    for kind, count in result["unannotated"].items():
        if count:
            shown = ", ".join(result["unannotated_names"][kind][:3])
            state = "no" if kind == "full" else "incomplete"
            problems.append(f"missing parasitics, {count} drivers with loads have {state} parasitics ({shown})")

    for check in CHECKS:
        wns = result["totals"][check]["wns"]
        worst = [entry["worst"] for entry in result["levels"][check].values() if entry["worst"] is not None]
        if not worst:
            problems.append(f"no {check} endpoint is timed")
            continue
        if abs(min(worst) - wns) > SUMMARY_DIGITS_NS:
            problems.append(f"{check} WNS {wns} differs from the worst by level {min(worst)}")
        slacks = result["paths"][check]
        if not slacks or abs(slacks[0] - wns) > PATH_DIGITS_NS + SUMMARY_DIGITS_NS:
            problems.append(f"{check} path report does not start at the WNS {wns}")
        violators = result["totals"][check]["violators"]
        if (violators > 0) != (result["totals"][check]["tns"] < 0):
            problems.append(f"{check} violators {violators} disagree with TNS {result['totals'][check]['tns']}")

    levels_needed = ["partition", "top"] if level == "top" else ["partition"]
    for needed in levels_needed:
        if not any(entry["clock"] == "clk" and entry["level"] == needed and entry["registers"] > 0
                   for entry in result["arrivals"]):
            problems.append(f"clocks section has no clk registers at level {needed}")

    if problems:
        raise Failure("; ".join(problems))
    return result


# ======================================================================
# Hierarchical figures
# ======================================================================

def hierarchical_figures(path, modes, corners):
    if not os.path.isfile(path):
        raise Failure(f"missing sign-off report {path}")
    with open(path) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: not JSON ({error})")
    found = {}
    for mode in modes:
        for corner in corners:
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    raise Failure(f"{path}: figure {key} missing")
                found[(mode, corner, check)] = float(figures[key])
    return found


# ======================================================================
# Summary
# ======================================================================

def text_number(value):
    return "none" if value is None else f"{value:.6f}"


def write_summary(options, runs, failures, misses, renamed):
    design = DESIGNS[options.level]
    lines = [f"Flat timing of {design}, slack in ns", ""]
    if renamed:
        lines += [f"The top's netlist gives {len(renamed)} inner nets the names of port bits ({', '.join(renamed)}).",
                  "They were renamed in copies of the netlist and SPEF files before timing.", ""]

    heading = ["mode", "corner", "check", "flat_wns", "flat_tns", "violators", "hier_wns", "difference",
               "inside", "crossing", "top"]
    if options.level == "top":
        heading += ["bank_wns", "inside_difference"]
    rows = [heading]
    for key, run in sorted(runs.items()):
        for check in CHECKS:
            entry = run[check]
            row = [run["mode"], run["corner"], check, text_number(entry["wns"]), text_number(entry["tns"]),
                   str(entry["violators"]), text_number(entry["hier_wns"]), text_number(entry["difference"]),
                   text_number(entry["inside"]), text_number(entry["crossing"]), text_number(entry["top"])]
            if options.level == "top":
                row += [text_number(entry["bank_wns"]), text_number(entry["inside_difference"])]
            rows.append(row)
    lines += table(rows) + [""]
    if options.level == "top":
        lines += ["hier_wns is the top's sign-off figure, bank_wns the partition's, and inside_difference",
                  "compares the worst path inside a partition with the partition's figure.", ""]

    rows = [["mode", "corner", "check", "class", "slack", "startpoint", "endpoint"]]
    for key, run in sorted(runs.items()):
        for check in CHECKS:
            for name in CLASSES:
                if run[check][name] is not None and run[check].get(f"{name}_from"):
                    rows.append([run["mode"], run["corner"], check, name, text_number(run[check][name]),
                                 run[check][f"{name}_from"], run[check][f"{name}_to"]])
    if len(rows) > 1:
        lines += ["Worst path of each class, by its two ends", ""] + table(rows) + [""]

    rows = [["mode", "corner", "clock", "level", "registers", "min", "mean", "max"]]
    for key, run in sorted(runs.items()):
        for entry in run["arrivals"]:
            rows.append([run["mode"], run["corner"], entry["clock"], entry["level"], str(entry["registers"]),
                         text_number(entry.get("min")), text_number(entry.get("mean")), text_number(entry.get("max"))])
    lines += ["Clock arrival at register clock pins, midway between early and late", ""] + table(rows) + [""]

    rows = [["mode", "corner", "clock", "run", "early", "late", "budget reference register clock pin"]]
    for key, run in sorted(runs.items()):
        for entry in sorted(run["references"], key=lambda entry: (entry["clock"], entry["source"])):
            rows.append([run["mode"], run["corner"], entry["clock"], entry["source"], text_number(entry["early"]),
                         text_number(entry["late"]), entry["pin"]])
    lines += ["Port budget reference registers, with their clock arrival in this run", ""] + table(rows) + [""]

    lines += [f"MISS {miss}" for miss in misses]
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "PASS" if not failures and not misses else "FAIL"
    lines.append(f"{verdict} flat timing of {design}: {len(runs)} runs, {len(misses)} misses, {len(failures)} failures")

    os.makedirs(options.summary, exist_ok=True)
    with open(os.path.join(options.summary, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    record = {"design": design, "verdict": verdict, "runs": runs, "misses": misses, "failures": failures,
              "renamed_nets": renamed}
    with open(os.path.join(options.summary, "summary.json"), "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    return verdict, lines[-1]


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


# ======================================================================
# Main
# ======================================================================

def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of the slice across both levels")
    parser.add_argument("--level", choices=["top", "bank"], default="top")
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"))
    parser.add_argument("--reports", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--modes", nargs="+", choices=["func", "shift", "mbist"], default=["func", "shift", "mbist"])
    parser.add_argument("--corners", nargs="+", choices=["SS", "TT", "FF"], default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, choices=[1, 2, 3, 4], default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--parse-only", action="store_true")
    options = parser.parse_args()
    options.signoff = os.path.abspath(options.signoff)
    options.reports = os.path.abspath(options.reports)
    options.summary = os.path.abspath(options.summary)
    return options


def missing_inputs(options):
    missing = []
    levels = ["pbuf_bank", "pbuf_top"] if options.level == "top" else ["pbuf_bank"]
    for design in levels:
        folder = os.path.join(options.signoff, design)
        needed = [os.path.join(folder, "layout", "final.v")]
        needed += [os.path.join(folder, "parasitics", f"{corner}.spef") for corner in options.corners]
        needed += [os.path.join(folder, "timing", mode, corner, "effective.sdc")
                   for mode in options.modes for corner in options.corners]
        missing += [path for path in needed if not os.path.isfile(path)]
    if options.parse_only:
        return missing
    if shutil.which("sta") is None:
        missing.append("sta on the PATH")
    if not os.environ.get("FLOW_HOME"):
        missing.append("FLOW_HOME in the environment")
    if not os.path.isfile(TCL_SCRIPT):
        missing.append(TCL_SCRIPT)
    return missing


def main():
    options = arguments()
    design = DESIGNS[options.level]
    failures = []
    misses = []
    runs = {}
    pairs = [(mode, corner) for mode in options.modes for corner in options.corners]

    missing = missing_inputs(options)
    figures = {}
    for name in {design, "pbuf_bank"}:
        try:
            figures[name] = hierarchical_figures(os.path.join(options.signoff, name, "report.json"), options.modes,
                                                 options.corners)
        except Failure as failure:
            failures.append(str(failure))
    failures += [f"missing {path}" for path in missing]
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        write_summary(options, runs, failures, misses, [])
        return 1

    os.makedirs(options.reports, exist_ok=True)
    repair, renamed = {}, []
    if options.level == "top" and not options.parse_only:
        repair, renamed = separate_port_nets(options)

    def one(pair):
        mode, corner = pair
        if options.parse_only:
            report = os.path.join(options.reports, f"{mode}_{corner}.rpt")
        else:
            report = run_sta(options, repair, mode, corner)
        return parse_report(report, options.level)

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pair: pool.submit(one, pair) for pair in pairs}

    for (mode, corner), future in futures.items():
        try:
            result = future.result()
        except (Failure, OSError, ValueError) as failure:
            failures.append(f"{mode} {corner}: {failure}")
            continue
        run = {"mode": mode, "corner": corner, "report": result["report"], "arrivals": result["arrivals"],
               "references": result["references"]}
        for check in CHECKS:
            totals = result["totals"][check]
            hier = figures[design][(mode, corner, check)]
            entry = dict(totals, hier_wns=hier, difference=totals["wns"] - hier)
            for name in CLASSES:
                entry[name] = result["levels"][check][name]["worst"]
                entry[f"{name}_endpoints"] = result["levels"][check][name]["endpoints"]
                entry[f"{name}_from"] = result["levels"][check][name]["from"]
                entry[f"{name}_to"] = result["levels"][check][name]["to"]
            if options.level == "top":
                bank = figures["pbuf_bank"][(mode, corner, check)]
                inside = entry["inside"]
                entry["bank_wns"] = bank
                entry["inside_difference"] = None if inside is None else inside - bank
            run[check] = entry
            if totals["wns"] < 0:
                classes = ", ".join(f"{name} {text_number(entry[name])}" for name in CLASSES)
                misses.append(f"{mode} {corner} {check}: WNS {totals['wns']:.6f} ns, TNS {totals['tns']:.6f} ns, "
                              f"{totals['violators']} violators ({classes})")
        runs[f"{mode}_{corner}"] = run

    verdict, last = write_summary(options, runs, failures, misses, renamed)
    with open(os.path.join(options.summary, "summary.txt")) as handle:
        sys.stdout.write(handle.read())
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
