#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_collect.py
# Hand-off files, their checks and the manifest
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib

LEVELS = ["pbuf_bank", "pbuf_top"]
CORNERS = ["slow", "fast", "typical"]
FLAT_RUNS = [f"{mode}_{corner}" for mode in ("func", "mbist", "shift") for corner in ("SS", "FF")]
SIGNOFF_SPEFS = ["SS", "TT", "FF"]
ACCEPTED_VERDICTS = ["PASS", "OPEN"]


class Failure(Exception):
    pass


# ======================================================================
# Delivery table
# ======================================================================

# Each entry is (file in the hand-off, source, make target that writes
# the source). An SDC entry has the mode's list of files as its source.
def deliveries(options):
    bank, top = options.bank_results, options.top_results
    table = [
        ("pbuf_bank/pbuf_bank.lef", f"{options.bank_views}/pbuf_bank.lef", "bank-abstract"),
        *[(f"pbuf_bank/pbuf_bank_{corner}.lib", f"{options.bank_views}/pbuf_bank_{corner}.lib", "bank-abstract")
          for corner in CORNERS],
        ("pbuf_bank/pbuf_bank.gds", f"{bank}/6_final.gds", "bank-final"),
        ("pbuf_bank/pbuf_bank.v", f"{bank}/6_final.v", "bank-final"),
        ("pbuf_bank/pbuf_bank.spef", f"{bank}/6_final.spef", "bank-final"),
        ("pbuf_top/pbuf_top.lef", f"{options.top_views}/pbuf_top.lef", "handoff-views"),
        *[(f"pbuf_top/pbuf_top_{corner}.lib", f"{options.top_views}/pbuf_top_{corner}.lib", "handoff-views")
          for corner in CORNERS],
        ("pbuf_top/pbuf_top.gds", f"{top}/6_final.gds", "top-eco"),
        ("pbuf_top/pbuf_top.v", f"{top}/6_final.v", "top-eco"),
        ("pbuf_top/pbuf_top.spef", f"{top}/6_final.spef", "top-eco"),
        ("reports/flat_timing.txt", f"{options.flat}/summary.txt", "flat-timing"),
        *[(f"reports/flat_timing/{run}.rpt", f"{options.flat}/top/{run}.rpt", "flat-timing") for run in FLAT_RUNS],
        ("reports/mbist.log", options.mbist_log, "mbist-faults"),
        ("reports/pbuf_bank_chains.rpt", f"{options.scan}/pbuf_bank_chains.rpt", "SCAN_STAGE=6_final chain-report"),
        ("reports/pbuf_top_chains.rpt", f"{options.scan}/pbuf_top_chains.rpt",
         "SCAN_STAGE=6_final SCAN_TOP_RESULTS=<eco results> chain-report-top"),
    ]
    for level in LEVELS:
        modes = configuration_modes(options.root, f"signoff/{level}.toml")
        if not modes:
            raise Failure(f"signoff/{level}.toml lists no mode")
        for mode in modes:
            sources = [os.path.join(options.root, name) for name in mode["sdc"]]
            table.append((f"{level}/{level}_{mode['name']}.sdc", sources, "a checkout"))
    return table


# A configuration's modes may stand in the files that it includes.
def configuration_modes(root, name):
    with open(os.path.join(root, name), "rb") as handle:
        table = tomllib.load(handle)
    modes = list(table.get("mode", []))
    included = table.get("include", [])
    for included in [included] if isinstance(included, str) else included:
        modes += configuration_modes(root, included)
    return modes


def sources_of(entry):
    source = entry[1]
    return source if isinstance(source, list) else [source]


# ======================================================================
# Checks
# ======================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_present(table, skip_views, options):
    missing = []
    for entry in table:
        for source in sources_of(entry):
            if skip_views and source.startswith(options.top_views + os.sep):
                continue
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                missing.append(f"  {source} (make {entry[2]})")
    if missing:
        raise Failure("missing inputs:\n" + "\n".join(missing))


# Every source that sign-off judged must be the file it judged.
def check_signoff(table, options):
    verdicts = {}
    ours = {os.path.relpath(source, options.root): source for entry in table for source in sources_of(entry)}
    for level in LEVELS:
        path = os.path.join(options.signoff, level, "report.json")
        if not os.path.isfile(path):
            raise Failure(f"no sign-off report {path}")
        with open(path) as handle:
            report = json.load(handle)
        verdicts[level] = report.get("verdict")
        if verdicts[level] not in ACCEPTED_VERDICTS:
            raise Failure(f"sign-off of {level} gave {verdicts[level]}, not {' or '.join(ACCEPTED_VERDICTS)}")
        judged = report.get("inputs", {})
        if not judged:
            raise Failure(f"{path} lists no inputs")
        for name, digest in judged.items():
            if name in ours and os.path.isfile(ours[name]) and sha256(ours[name]) != digest:
                raise Failure(f"{name} has changed since the sign-off of {level}")
    return verdicts


# The flow writes its netlist and SPEF with its database, in one step.
def check_written_together(options):
    for folder in (options.bank_results, options.top_results):
        database = os.path.getmtime(os.path.join(folder, "6_final.odb"))
        for name in ("6_final.v", "6_final.spef"):
            if os.path.getmtime(os.path.join(folder, name)) < database:
                raise Failure(f"{folder}/{name} is older than the database 6_final.odb")


def spef_lines(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            if not line.startswith("*DATE "):
                yield line


# Sign-off extracts each level once and times every corner on that one
# extraction. The flow's SPEF is handed off only if it is the same file
# apart from its date.
def check_spef(options):
    folders = {"pbuf_bank": options.bank_results, "pbuf_top": options.top_results}
    for level, folder in folders.items():
        flow_spef = os.path.join(folder, "6_final.spef")
        for corner in SIGNOFF_SPEFS:
            signoff_spef = os.path.join(options.signoff, level, "parasitics", f"{corner}.spef")
            if not os.path.isfile(signoff_spef):
                raise Failure(f"no sign-off extraction {signoff_spef}")
            for number, (ours, theirs) in enumerate(zip(spef_lines(flow_spef), spef_lines(signoff_spef)), 1):
                if ours != theirs:
                    raise Failure(f"{flow_spef} differs from {signoff_spef} at line {number} (date left out)")
            if sum(1 for _ in spef_lines(flow_spef)) != sum(1 for _ in spef_lines(signoff_spef)):
                raise Failure(f"{flow_spef} and {signoff_spef} differ in length")


def check_reports(options):
    expected = {"pbuf_bank_chains.rpt": os.path.join(options.bank_results, "6_final.odb"),
                "pbuf_top_chains.rpt": os.path.join(options.top_results, "6_final.odb")}
    for name, database in expected.items():
        path = os.path.join(options.scan, name)
        with open(path) as handle:
            named = [line.split(None, 1)[1].strip() for line in handle if line.startswith("Database ")]
        if [os.path.realpath(entry) for entry in named] != [os.path.realpath(database)]:
            raise Failure(f"{path} reports on {named or 'no database'}, not {database}")

    summary = os.path.join(options.flat, "summary.txt")
    with open(summary) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or not lines[-1].startswith("PASS flat timing of pbuf_top"):
        raise Failure(f"{summary} does not end in a flat timing pass: {lines[-1] if lines else 'empty'}")


# ======================================================================
# Writing
# ======================================================================

def git(options, *arguments):
    result = subprocess.run(["git", "-C", options.root, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def write_files(table, options):
    for folder in ("pbuf_bank", "pbuf_top", "reports"):
        shutil.rmtree(os.path.join(options.out, folder), ignore_errors=True)
    manifest = os.path.join(options.out, "manifest.txt")
    if os.path.exists(manifest):
        os.remove(manifest)

    for name, source, _ in table:
        target = os.path.join(options.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if isinstance(source, list):
            with open(target, "wb") as output:
                for part in source:
                    with open(part, "rb") as handle:
                        shutil.copyfileobj(handle, output)
        else:
            shutil.copyfile(source, target)

    written = set()
    for folder in ("pbuf_bank", "pbuf_top", "reports"):
        for directory, _, files in os.walk(os.path.join(options.out, folder)):
            written |= {os.path.relpath(os.path.join(directory, file), options.out) for file in files}
    listed = {name for name, _, _ in table}
    if written != listed:
        raise Failure(f"hand-off folder and table differ: {sorted(written ^ listed)}")


def write_manifest(table, verdicts, options):
    commit = git(options, "rev-parse", "HEAD").strip()
    changes = [line for line in git(options, "status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"not clean, {len(changes)} paths differ from the commit"

    lines = [
        "Apricot-PBUF hand-off",
        "",
        f"release    {options.release}",
        f"commit     {commit}",
        f"tree       {tree}",
        f"sign-off   {', '.join(f'{level} {verdicts[level]}' for level in LEVELS)}",
        "parasitics one SPEF for each level serves the slow, fast and typical corners",
        f"files      {len(table)}",
        "",
    ]
    lines += [f"  {change}" for change in changes]
    if changes:
        lines.append("")

    rows = []
    for name, source, _ in table:
        path = os.path.join(options.out, name)
        parts = source if isinstance(source, list) else [source]
        origin = " + ".join(os.path.relpath(part, options.root) for part in parts)
        rows.append((name, sha256(path), os.path.getsize(path), origin))
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':<{width}}  {'sha256':<64}  {'bytes':>10}  source")
    lines += [f"{name:<{width}}  {digest}  {size:>10}  {origin}" for name, digest, size, origin in rows]

    with open(os.path.join(options.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {options.out}, manifest.txt at {commit[:12]}, tree {tree}")


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    for name in ("root", "out", "bank-results", "bank-views", "top-results", "top-views",
                 "signoff", "flat", "scan", "mbist-log", "release"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--check", action="store_true", help="check every input but the slice views, write nothing")
    options = parser.parse_args()
    for key, value in vars(options).items():
        if isinstance(value, str) and key != "release":
            setattr(options, key, os.path.abspath(value))

    try:
        table = deliveries(options)
        check_present(table, options.check, options)
        verdicts = check_signoff(table, options)
        check_written_together(options)
        check_spef(options)
        check_reports(options)
        if options.check:
            print("handoff: every input but the slice views is present and matches sign-off")
            return 0
        write_files(table, options)
        write_manifest(table, verdicts, options)
    except Failure as failure:
        print(f"handoff: FAIL {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
