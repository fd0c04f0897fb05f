#!/usr/bin/env python3
# ----------------------------------------------------------------------
# top_outline.py
# Slice top outline, partition and macro slots
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import outline as common  # noqa: E402

# ---- Targets ---------------------------------------------------------
CHANNEL_MAX = common.PARTITION_CHANNEL
HALO = common.HALO
TOP_MACROS = {
    "page_table": "fakeram7_256x32",
    "free_list": "fakeregfile_128x64",
    "span_log": "fakeregfile_32x46",
}

# Macro columns as fractions of the die width, west to east: the free list
# next to the writer, the page table beside the reclaim engine and the
# span logs ahead of the crossbar's east-edge registers.
FREE_LIST_AT = 0.30
PAGE_TABLE_AT = 0.45
SPAN_LOGS_AT = 0.78


def fail(message):
    sys.exit(f"top_outline.py: {message}")


def lef_size(path, name):
    return common.lef_sizes(path, {name})[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="outline.json of the partition")
    parser.add_argument("--lef", required=True, help="abstract LEF of the partition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.bank) as source:
        part = json.load(source)
    part_w = part["die"][2]
    part_h = part["die"][3]
    abstract_w, abstract_h = lef_size(args.lef, "pbuf_bank")
    if abs(abstract_w - part_w) > 1e-3 or abs(abstract_h - part_h) > 1e-3:
        fail(f"abstract is {abstract_w} x {abstract_h} um, outline {part_w} x {part_h} um")

    # ---- Die -----------------------------------------------------------
    # The east column starts on the 0.432 um grid, so that the partition's
    # M3 and M5 pins stay on the top's tracks. Two partitions and the
    # channel set the width, and the height is twice that on a two-row step.
    east_x = common.snap_down(part_w + CHANNEL_MAX, common.PLACE_STEP)
    channel = east_x - part_w
    die_w = east_x + part_w
    die_h = common.snap_up(2 * die_w, common.HEIGHT_STEP)
    north_y = die_h - part_h
    if channel <= 2 * HALO or channel > CHANNEL_MAX + 1e-6:
        fail(f"channel of {channel:.3f} um")

    # North row unmirrored with its pins south, south row mirrored about x.
    partitions = {
        "u_bank0": [0.0, north_y, "R0"],
        "u_bank1": [east_x, north_y, "R0"],
        "u_bank2": [0.0, 0.0, "MX"],
        "u_bank3": [east_x, 0.0, "MX"],
    }
    region = [0.0, part_h, die_w, north_y]
    channels = {
        "south": [part_w, 0.0, east_x, part_h],
        "north": [part_w, north_y, east_x, die_h],
    }

    # ---- Top macros ----------------------------------------------------
    # Every macro keeps its pins on the west edge (R0), toward the logic
    # that drives it. Each column is centred on the middle of the region.
    lef_dir = os.path.join(common.PLATFORM, "lef")
    sizes = {role: lef_size(os.path.join(lef_dir, f"{name}.lef"), name) for role, name in TOP_MACROS.items()}
    middle = (region[1] + region[3]) / 2
    slots = {}

    # Origins sit on the M4 pitch, and a stack steps by a whole number of
    # pitches that leaves both halos between neighbours.
    def slot(key, x_fraction, y):
        x = common.snap_near(x_fraction * die_w, common.SITE_W)
        slots[key] = [round(x, 4), round(y, 4), "R0"]

    def stack(role, x_fraction, count):
        width, height = sizes[role]
        step = common.snap_up(height + 2 * HALO, common.M4_PITCH)
        top = common.snap_near(middle + (count * step - 2 * HALO) / 2 - height, common.M4_PITCH)
        for index in range(count):
            slot(f"{role} {index}", x_fraction, top - index * step)

    stack("free_list", FREE_LIST_AT, 1)
    stack("page_table", PAGE_TABLE_AT, 2)
    stack("span_log", SPAN_LOGS_AT, 4)

    # ---- Clearances ----------------------------------------------------
    boxes = []
    for key, (x, y, _) in slots.items():
        width, height = sizes[key.split()[0]]
        boxes.append((key, x - HALO, y - HALO, x + width + HALO, y + height + HALO))
        if y - HALO < region[1] or y + height + HALO > region[3]:
            fail(f"{key} leaves the top region")
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6 \
                    and first[2] < second[4] - 1e-6 and second[2] < first[4] - 1e-6:
                fail(f"{first[0]} and {second[0]} halos overlap")

    outline = {
        "level": "pbuf_top",
        "die": [0.0, 0.0, round(die_w, 4), round(die_h, 4)],
        "core": [0.0, 0.0, round(die_w, 4), round(die_h, 4)],
        "partition_size": [part_w, part_h],
        "partitions": {name: [round(x, 4), round(y, 4), orient] for name, (x, y, orient) in partitions.items()},
        "channel": round(channel, 4),
        "channels": {name: [round(v, 4) for v in box] for name, box in channels.items()},
        "top_region": [round(v, 4) for v in region],
        "slots": slots,
        "halo": HALO,
        "routing_layers": ["M2", "M7"],
        "supply_pin_layer": "M9",
    }
    common.write_outputs(outline, args.out)
    with open(os.path.join(args.out, "outline.tcl"), "a") as handle:
        for name, box in outline["channels"].items():
            handle.write(f"set outline_channels({name}) {{{' '.join(f'{v:.4f}' for v in box)}}}\n")

    print(f"pbuf_top: die {die_w:.3f} x {die_h:.3f} um, channel {channel:.3f} um, "
          f"top region {region[3] - region[1]:.3f} um tall")


if __name__ == "__main__":
    main()
