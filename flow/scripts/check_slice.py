#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slice.py
# Slice IR drop and Vt mix across both levels
# ----------------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import CELL_LEF, HALO, PLATFORM, lef_sizes, union_area  # noqa: E402

# ---- Limits ----------------------------------------------------------
SLICE_IR_DROP_PCT = 3.0
SLVT_SHARE_PCT    = 28.0

# Sign-off solves IR drop at the typical corner. Its voltage files carry
# 1 uV, so a worst node within 2 uV or 0.5% of the report's figure is
# taken as the same run.
SUPPLY_MV         = 700.0
SUPPLY_TOLERANCE  = 0.005
FIGURE_TOLERANCE  = 0.005
FIGURE_RESOLUTION = 0.002

# ---- Names -----------------------------------------------------------
PARTITION = "pbuf_bank"
TOP       = "pbuf_top"
COPIES    = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
RAILS     = ("VDD", "VSS")

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES      = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
DECLARATIONS  = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                 "assign", "parameter", "localparam", "defparam"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

misses = []


class InputError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    return path


def judge(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        misses.append(text)


# ====================================================================
# Sign-off report
# ====================================================================

def read_report(folder, level):
    path = need_file(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise InputError(f"{path} has no figures section")
    if report.get("top") != level:
        raise InputError(f"{path} is for {report.get('top')}, not {level}")
    report["path"] = path
    return report


def figure(report, key, required=True):
    value = report["figures"].get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        if required:
            raise InputError(f"{report['path']} has no {key}")
        return None
    return float(value)


# ====================================================================
# IR drop
# ====================================================================

def read_voltages(path):
    """Node drops in mV, as (instance, drop) pairs."""
    need_file(path)
    rail = os.path.basename(path).split(".")[0]
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader, [])]
        for column in ("Instance", "Voltage"):
            if column not in header:
                raise InputError(f"{path} has no {column} column")
        instance_at, voltage_at = header.index("Instance"), header.index("Voltage")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(header):
                    raise ValueError
                volts = float(row[voltage_at])
                if not math.isfinite(volts):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}: unparsed line {number}: {','.join(row)[:80]}")
            drop = SUPPLY_MV - 1000.0 * volts if rail == "VDD" else 1000.0 * volts
            nodes.append((row[instance_at].replace("\\", ""), drop))
    if not nodes:
        raise InputError(f"{path} holds no nodes")
    return nodes


def level_drops(folder, level):
    """Worst node per rail, the nodes themselves, and the level's report."""
    report = read_report(folder, level)
    percent = figure(report, "ir_drop_pct")
    millivolts = figure(report, "ir_drop_mv")

    # Supply check
    if percent <= 0:
        raise InputError(f"{report['path']}: ir_drop_pct {percent} gives no supply to confirm")
    supply = 100.0 * millivolts / percent
    if abs(supply - SUPPLY_MV) > SUPPLY_TOLERANCE * SUPPLY_MV:
        raise InputError(f"{report['path']}: ir_drop_mv over ir_drop_pct gives a {supply:.1f} mV supply, "
                         f"not {SUPPLY_MV:.0f} mV")

    nodes = {rail: read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv")) for rail in RAILS}
    worst = {rail: max(nodes[rail], key=lambda node: node[1]) for rail in RAILS}

    # The voltage files must come from the run that wrote the report.
    highest = max(drop for _, drop in worst.values())
    if abs(highest - millivolts) > max(FIGURE_RESOLUTION, FIGURE_TOLERANCE * millivolts):
        raise InputError(f"{level}: worst drop in the voltage files is {highest:.3f} mV, "
                         f"which differs from ir_drop_mv {millivolts:.3f} mV in {report['path']}")
    return worst, nodes, report


def percent_of_supply(millivolts):
    return 100.0 * millivolts / SUPPLY_MV


def check_ir(bank_worst, top_worst, top_nodes):
    print("Worst static IR drop of each level, from its own sign-off run, against a "
          f"{SUPPLY_MV:.0f} mV supply:")
    print()
    print(f"  {'level':<10} {'rail':<5} {'drop mV':>8} {'drop %':>7}  node")
    for level, worst in ((PARTITION, bank_worst), (TOP, top_worst)):
        if worst is None:
            continue
        for rail in RAILS:
            name, drop = worst[rail]
            print(f"  {level:<10} {rail:<5} {drop:8.3f} {percent_of_supply(drop):7.3f}  {name}")
    print()
    if top_worst is None:
        return

    # The partition was solved with ideal supplies at its pins, so its own
    # drop adds to the top's drop at those pins.
    print("Top drop at each partition's supply pins plus the partition's own worst drop, "
          f"against the slice limit of {SLICE_IR_DROP_PCT:.1f}%:")
    print()
    print(f"  {'rail':<5} {'copy':<8} {'top mV':>7} {'top %':>6} {'partition %':>12} {'sum %':>6}")
    verdicts = []
    for rail in RAILS:
        partition = percent_of_supply(bank_worst[rail][1])
        sums = []
        for copy in COPIES:
            drops = [drop for name, drop in top_nodes[rail] if name == copy]
            if not drops:
                raise InputError(f"no {rail} node at {copy} in the top's voltage file")
            pins = max(drops)
            total = percent_of_supply(pins) + partition
            sums.append((total, copy))
            print(f"  {rail:<5} {copy:<8} {pins:7.3f} {percent_of_supply(pins):6.3f} "
                  f"{partition:12.3f} {total:6.3f}")
        worst_sum, worst_copy = max(sums)
        top_alone = percent_of_supply(top_worst[rail][1])
        slice_worst = max(worst_sum, top_alone)
        where = f"{worst_copy} pins plus partition" if worst_sum >= top_alone else "top node"
        verdicts.append((slice_worst <= SLICE_IR_DROP_PCT,
                         f"IR drop {rail}: slice worst {slice_worst:.3f}% ({where}), "
                         f"limit {SLICE_IR_DROP_PCT:.1f}%, bound from both worst nodes "
                         f"{top_alone + partition:.3f}%"))
    print()
    for ok, text in verdicts:
        judge(ok, text)
    print()


# ====================================================================
# Vt mix
# ====================================================================

def tokens(path):
    with open(path) as handle:
        text = handle.read()
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise InputError(f"{path}: unparsed text at line {line}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            yield (value[1:] if kind == "escaped" else value), kind, line
        line += match.group().count("\n")
        position = match.end()


def statements(path):
    statement = []
    for token in tokens(path):
        if token[1] == "name" and token[0] == "endmodule" and not statement:
            yield [token]
        elif token[0] == ";" and token[1] == "symbol":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise InputError(f"{path} ends inside the statement of line {statement[0][2]}")


def skip_group(statement, index, path):
    """Index after the parenthesis group that opens at index."""
    depth = 0
    for position in range(index, len(statement)):
        value, kind, _ = statement[position]
        if kind == "symbol" and value == "(":
            depth += 1
        elif kind == "symbol" and value == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise InputError(f"{path}: unparsed statement at line {statement[index][2]}")


def instance(statement, path):
    """Master and name of an instance statement."""
    line = statement[0][2]
    unparsed = InputError(f"{path}: unparsed statement at line {line}")
    if statement[0][1] not in ("name", "escaped"):
        raise unparsed
    index = 1
    if index < len(statement) and statement[index][0] == "#":
        if index + 1 >= len(statement) or statement[index + 1][0] != "(":
            raise unparsed
        index = skip_group(statement, index + 1, path)
    if index + 1 >= len(statement) or statement[index][1] not in ("name", "escaped") \
            or statement[index + 1][0] != "(":
        raise unparsed
    if skip_group(statement, index + 1, path) != len(statement):
        raise unparsed
    return statement[0][0], statement[index][0]


def read_netlist(path):
    need_file(path)
    modules = {}
    current = None
    for statement in statements(path):
        head, kind, line = statement[0]
        if kind == "name" and head == "module":
            if current is not None or len(statement) < 2:
                raise InputError(f"{path}: unparsed module header at line {line}")
            current = statement[1][0]
            modules[current] = []
        elif kind == "name" and head == "endmodule":
            if current is None:
                raise InputError(f"{path}: endmodule without a module at line {line}")
            current = None
        elif current is None:
            raise InputError(f"{path}: statement outside a module at line {line}")
        elif kind == "name" and head in DECLARATIONS:
            continue
        else:
            modules[current].append(instance(statement, path))
    if current is not None:
        raise InputError(f"{path}: module {current} has no endmodule")
    return modules


def count_cells(path, level):
    modules = read_netlist(path)
    if level not in modules:
        raise InputError(f"{path} has no module {level}")
    vt, physical, others, copies = Counter(), Counter(), Counter(), []

    def walk(module, prefix):
        for master, name in modules[module]:
            cell = STANDARD_CELL.match(master)
            if master == PARTITION and level != PARTITION:
                copies.append(prefix + name)
            elif cell and PHYSICAL_ONLY.match(master):
                physical[PHYSICAL_ONLY.match(master).group(1)] += 1
            elif cell:
                vt[VT_NAMES[cell.group(1)]] += 1
            elif "_ASAP7_" in master:
                raise InputError(f"{path}: cell {master} has no known Vt")
            elif master in modules:
                walk(master, prefix + name + ".")
            else:
                others[master] += 1

    walk(level, "")
    if sum(vt.values()) == 0:
        raise InputError(f"{path} holds no standard cells")
    return vt, physical, others, copies


def check_vt(bank_netlist, top_netlist):
    levels = [(PARTITION, bank_netlist, len(COPIES))]
    if top_netlist:
        levels.append((TOP, top_netlist, 1))

    counted = []
    for level, path, repeat in levels:
        vt, physical, others, copies = count_cells(path, level)
        if level == TOP and sorted(copies) != sorted(COPIES):
            raise InputError(f"{path} places {PARTITION} as {', '.join(sorted(copies)) or 'nothing'}, "
                             f"not {', '.join(COPIES)}")
        counted.append((level, repeat, vt, physical, others))

    print("Standard cells by Vt in each level's final netlist, with the partition counted "
          f"{len(COPIES)} times in the slice:")
    print()
    print(f"  {'level':<10} {'copies':>6} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'cells':>8} {'SLVT %':>7}")
    rows = [(level, repeat, vt) for level, repeat, vt, _, _ in counted]
    if top_netlist:
        total = Counter()
        for _, repeat, vt in rows:
            for name, count in vt.items():
                total[name] += repeat * count
        rows.append(("slice", None, total))
    shares = []
    for level, repeat, vt in rows:
        cells = sum(vt.values())
        share = 100.0 * vt["SLVT"] / cells
        shares.append((level, share, cells))
        print(f"  {level:<10} {repeat if repeat else '':>6} {vt['LVT']:8d} {vt['RVT']:8d} {vt['SLVT']:8d} "
              f"{cells:8d} {share:7.2f}")
    print()
    for level, _, _, physical, others in counted:
        left_out = ", ".join(f"{name} {count}" for name, count in sorted((physical + others).items()))
        print(f"  {level} not counted: {left_out or 'none'}")
    print()
    for level, share, cells in shares:
        judge(share <= SLVT_SHARE_PCT,
              f"Vt mix {level}: SLVT {share:.2f}% of {cells} cells, limit {SLVT_SHARE_PCT:.0f}%")
    print()


# ====================================================================
# Partition utilization
# ====================================================================

def layout_components(def_path):
    """Row origin, placed macros and tap counts from a level's DEF, in um."""
    units, rows, macros, taps = None, [], [], Counter()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append((float(words[3]), float(words[4])))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) > 2:
                master = words[2]
                if master.startswith("TAPCELL"):
                    taps[master] += 1
                elif "_ASAP7_" not in master and "(" in words:
                    at = words.index("(")
                    macros.append((master, float(words[at + 1]), float(words[at + 2]), words[at + 4]))
    if units is None or not rows:
        return None, [], taps
    origin = (min(x for x, _ in rows) / units, min(y for _, y in rows) / units)
    return origin, [(master, x / units, y / units, orient) for master, x, y, orient in macros], taps


def master_sizes(masters):
    sizes = {}
    for master in masters:
        cell = STANDARD_CELL.match(master)
        lef = CELL_LEF.replace("_L_", f"_{cell.group(1)}_") if cell else \
            os.path.join(PLATFORM, "lef", f"{master}.lef")
        if not os.path.isfile(lef):
            return None
        sizes.update(lef_sizes(lef, {master}))
    return sizes


def report_utilization(folder, report):
    keys = ("cell_area_um2", "macro_area_um2", "core_area_um2", "core_width_um", "core_height_um")
    areas = {key: figure(report, key, required=False) for key in keys}
    print("Final partition utilization (informative):")
    print()
    if None in areas.values():
        print(f"  not reported: report.json lacks one of {', '.join(keys)}")
        print()
        return
    cells, macros, core = areas["cell_area_um2"], areas["macro_area_um2"], areas["core_area_um2"]

    def_path = os.path.join(folder, "layout", "final.def")
    origin, placed, taps = layout_components(def_path) if os.path.isfile(def_path) else (None, [], Counter())
    sizes = master_sizes({master for master, _, _, _ in placed} | set(taps)) if placed else None
    tap_area, blocked = 0.0, macros
    if origin is None or sizes is None:
        note = "no macro placement in the layout or no LEF in the kit, so taps and halos are left out"
    elif abs(sum(sizes[m][0] * sizes[m][1] for m, _, _, _ in placed) - macros) > FIGURE_TOLERANCE * macros:
        note = "the layout's macros do not match macro_area_um2, so taps and halos are left out"
    else:
        boxes = []
        for master, x, y, orient in placed:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x - HALO, y - HALO, x + width + HALO, y + height + HALO))
        clip = (origin[0], origin[1], origin[0] + areas["core_width_um"], origin[1] + areas["core_height_um"])
        blocked = union_area(boxes, clip)

        # The sign-off cell area leaves out taps, which the utilization counts.
        tap_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in taps.items())
        note = (f"{sum(taps.values())} taps and {len(placed)} macros from the layout, "
                f"halos of {HALO:g} um clipped to the core")

    print(f"  {'cell area um2':<46} {cells:9.1f}")
    print(f"  {'tap area um2':<46} {tap_area:9.1f}")
    print(f"  {'macro area um2':<46} {macros:9.1f}")
    print(f"  {'macro area with halos um2':<46} {blocked:9.1f}")
    print(f"  {'core area um2':<46} {core:9.1f}")
    print(f"  {'cells, taps and haloed macros over core %':<46} {100.0 * (cells + tap_area + blocked) / core:9.1f}")
    print(f"  {'cells and taps over core less haloed macros %':<46} "
          f"{100.0 * (cells + tap_area) / (core - blocked):9.1f}")
    print(f"  ({note})")
    print()


# ====================================================================
# Main
# ====================================================================

def main():
    parser = argparse.ArgumentParser(description="Slice IR drop and Vt mix across both levels")
    parser.add_argument("--bank", required=True, help="partition sign-off folder")
    parser.add_argument("--top", help="top sign-off folder")
    parser.add_argument("--bank-netlist", help="partition netlist (default DIR/layout/final.v)")
    parser.add_argument("--top-netlist", help="top netlist (default DIR/layout/final.v)")
    parser.add_argument("--partition-only", action="store_true", help="report the partition alone")
    args = parser.parse_args()
    if bool(args.top) == args.partition_only:
        parser.error("give --top, or --partition-only")

    try:
        for folder in filter(None, (args.bank, args.top)):
            if not os.path.isdir(folder):
                raise InputError(f"no folder {folder}")
        bank_netlist = args.bank_netlist or os.path.join(args.bank, "layout", "final.v")
        top_netlist = args.top and (args.top_netlist or os.path.join(args.top, "layout", "final.v"))

        bank_worst, _, bank_report = level_drops(args.bank, PARTITION)
        top_worst = top_nodes = None
        if args.top:
            top_worst, top_nodes, _ = level_drops(args.top, TOP)
        check_ir(bank_worst, top_worst, top_nodes)
        check_vt(bank_netlist, top_netlist)
        report_utilization(args.bank, bank_report)
    except InputError as error:
        print(f"FAIL check_slice: {error}")
        return 1

    if misses:
        print(f"FAIL check_slice: {len(misses)} slice targets missed")
        return 1
    if args.partition_only:
        print("PARTIAL check_slice: no top level given, so the slice IR sums and the slice Vt share "
              "were not judged")
        return 0
    print("PASS check_slice: slice IR drop and Vt mix within the specification's limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
