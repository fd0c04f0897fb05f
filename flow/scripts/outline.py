#!/usr/bin/env python3
# ----------------------------------------------------------------------
# outline.py
# Partition outline and macro slots from cell area
# ----------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef")

# ---- Grid ------------------------------------------------------------
# Macro origins sit on the M4 track pitch so that their left-edge pins
# line up with tracks. Heights step by two rows to keep the rail pattern
# the same under a mirror, and the top places partitions on a 0.432 um
# grid, which holds the site and the M3 and M5 track pitches.
SITE_W      = 0.054
ROW_H       = 0.27
M4_PITCH    = 0.048
HEIGHT_STEP = 0.54
PLACE_STEP  = 0.432
MARGIN      = 0.54

# ---- Targets ---------------------------------------------------------
UTILIZATION       = 0.56
HALO              = 2.0
SLICE_CHANNEL     = 12.0
PARTITION_CHANNEL = 10.0


def fail(message):
    sys.exit(f"outline.py: {message}")


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def snap_near(value, step):
    return round(value / step) * step


def lef_sizes(path, names):
    sizes = {}
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current in names and len(words) >= 4 and words[0] == "SIZE":
                sizes[current] = (float(words[1]), float(words[3]))
    missing = set(names) - set(sizes)
    if missing:
        fail(f"no SIZE for {sorted(missing)} in {path}")
    return sizes


def synth_cells(stat_path, macro):
    """Cell counts and areas from the yosys stat report."""
    cells = {}
    pattern = re.compile(r"^\s+(\d+)\s+(\d[\d.Ee+-]*)\s+(\S+)$")
    with open(stat_path) as stat:
        for line in stat:
            match = pattern.match(line)
            if match and not match.group(3).endswith("cells"):
                cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if macro not in cells:
        fail(f"{macro} not found in {stat_path}")
    return cells


def union_area(boxes, clip):
    """Area of the union of boxes inside clip, by coordinate compression."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def bank(args):
    ram = "fakeram_256x64"
    (ram_w, ram_h), = lef_sizes(os.path.join(PLATFORM, "lef", f"{ram}.lef"), {ram}).values()
    flop_sizes = lef_sizes(CELL_LEF.replace("_L_", "_R_"), {"DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"})
    scan_growth = (flop_sizes["SDFHx1_ASAP7_75t_R"][0] - flop_sizes["DFFHQNx1_ASAP7_75t_R"][0]) * ROW_H
    tap_w = lef_sizes(CELL_LEF, {"TAPCELL_ASAP7_75t_L"})["TAPCELL_ASAP7_75t_L"][0]

    cells = synth_cells(args.stat, ram)
    macro_count = cells[ram][0]
    if macro_count != 8:
        fail(f"expected 8 {ram}, found {macro_count}")
    logic_area = sum(area for name, (count, area) in cells.items() if name != ram)
    flops = sum(count for name, (count, area) in cells.items() if name.startswith("DFFHQN"))

    # ---- Macro block ---------------------------------------------------
    # Slice s pairs row 0 (mirrored, pins east) and row 1 (pins west) around
    # its channel. Pairs 0 and 1 sit next to the strip, 2 and 3 above them.
    core_lx = MARGIN
    slots = {}
    column_x = core_lx
    for column in range(2):
        left = core_lx + snap_near(column_x - core_lx, SITE_W)
        right = core_lx + snap_near(left + ram_w + SLICE_CHANNEL - core_lx, SITE_W)
        for level in range(2):
            slots[(0, 2 * level + column)] = [left, None, "MY"]
            slots[(1, 2 * level + column)] = [right, None, "R0"]
        column_x = right + ram_w + HALO
    core_w = snap_up(column_x - HALO - core_lx, SITE_W)
    die_w = core_w + 2 * MARGIN

    # ---- Height --------------------------------------------------------
    # Grow the height in steps until the cells, with scan flops and taps,
    # fill the free core area at the target utilization. End caps at each
    # row end and beside each macro, with taps every 25 um in alternate
    # rows, come to about four cells a row.
    level_pitch = snap_up(ram_h + HALO, M4_PITCH)
    die_h = snap_up(2 * MARGIN + 2 * level_pitch + HALO, HEIGHT_STEP)
    while True:
        upper = snap_down(die_h - MARGIN - ram_h, M4_PITCH)
        core = (core_lx, MARGIN, core_lx + core_w, die_h - MARGIN)
        boxes = []
        for (row, slice_), (x, _, _) in slots.items():
            y = upper - level_pitch * (1 - slice_ // 2)
            boxes.append((x - HALO, y - HALO, x + ram_w + HALO, y + ram_h + HALO))
        blocked = union_area(boxes, core)
        usable = core_w * (core[3] - core[1]) - blocked
        rows = round((core[3] - core[1]) / ROW_H)
        taps = 4 * rows
        cell_area = logic_area + flops * scan_growth + taps * tap_w * ROW_H
        if usable * UTILIZATION >= cell_area and upper - level_pitch - HALO > MARGIN:
            break
        die_h += HEIGHT_STEP

    upper = snap_down(die_h - MARGIN - ram_h, M4_PITCH)
    for (row, slice_), slot in slots.items():
        slot[1] = round(upper - level_pitch * (1 - slice_ // 2), 4)
        slot[0] = round(slot[0], 4)
    core = [core_lx, MARGIN, round(core_lx + core_w, 4), round(die_h - MARGIN, 4)]
    strip_top = upper - level_pitch - HALO

    outline = {
        "level": "pbuf_bank",
        "die": [0.0, 0.0, round(die_w, 4), round(die_h, 4)],
        "core": core,
        "macro": ram,
        "macro_size": [ram_w, ram_h],
        "halo": HALO,
        "slots": {f"{row} {slice_}": slot for (row, slice_), slot in sorted(slots.items())},
        "strip_top": round(strip_top, 4),
        "pin_edge": "bottom",
        "pin_layers": ["M3", "M5"],
        "supply_pin_layer": "M6",
        "routing_layers": ["M2", "M6"],
        "utilization_target": UTILIZATION,
        "estimate": {
            "logic_area": round(logic_area, 2),
            "flops": flops,
            "scan_growth": round(flops * scan_growth, 2),
            "taps": taps,
            "cell_area": round(cell_area, 2),
            "blocked_area": round(blocked, 2),
            "usable_area": round(usable, 2),
            "utilization": round(cell_area / usable, 4),
        },
    }
    return outline


def write_outputs(outline, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "outline.json"), "w") as handle:
        json.dump(outline, handle, indent=2)
        handle.write("\n")

    die = " ".join(f"{v:.4f}" for v in outline["die"])
    core = " ".join(f"{v:.4f}" for v in outline["core"])
    with open(os.path.join(out_dir, "outline.mk"), "w") as handle:
        handle.write(f"export DIE_AREA  = {die}\n")
        handle.write(f"export CORE_AREA = {core}\n")

    with open(os.path.join(out_dir, "outline.tcl"), "w") as handle:
        handle.write(f"set outline_die  {{{die}}}\n")
        handle.write(f"set outline_core {{{core}}}\n")
        for key in ("slots", "partitions"):
            for name, (x, y, orient) in outline.get(key, {}).items():
                handle.write(f"set outline_{key}({name.replace(' ', ',')}) {{{x:.4f} {y:.4f} {orient}}}\n")
        if "strip_top" in outline:
            handle.write(f"set outline_strip_top {outline['strip_top']:.4f}\n")
        if "top_region" in outline:
            region = " ".join(f"{v:.4f}" for v in outline["top_region"])
            handle.write(f"set outline_top_region {{{region}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["bank"])
    parser.add_argument("--stat", required=True, help="yosys stat report of the partition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline = bank(args)
    write_outputs(outline, args.out)

    print(f"{outline['level']}: die {outline['die'][2]:.3f} x {outline['die'][3]:.3f} um")
    for name, value in outline.get("estimate", {}).items():
        print(f"  {name:<14} {value}")


if __name__ == "__main__":
    main()
