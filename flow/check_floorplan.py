# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design held to floorplan and scan targets
# ----------------------------------------------------------------------

# Run as: openroad -python -exit flow/check_floorplan.py LEVEL ODB WORK
# LEVEL is bank or top, ODB the placed database and WORK the run folder
# that holds outline.json. Exits 1 on any miss.

import json
import os
import re
import sys

import odb

FLOW = os.path.dirname(os.path.abspath(__file__))
CONFIG = {"bank": "pbuf_bank/config.mk", "top": "pbuf_top/config.mk"}

sys.path.insert(0, os.path.join(FLOW, "scripts"))
from outline import union_area  # noqa: E402

# ---- Limits ----------------------------------------------------------
FLOORPLAN_UTILIZATION_TOLERANCE = 0.015
PLACED_UTILIZATION_MAX          = 0.62
SLICE_CHANNEL                   = (11.5, 12.5)
CHAIN_BALANCE                   = 0.10

failures = []
results = []


def record(name, ok, detail):
    results.append((name, ok, detail))
    if not ok:
        failures.append(f"{name}: {detail}")


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: FAIL no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: FAIL cannot read {path}")
    return db.getChip().getBlock()


def settings(level):
    values = {}
    path = os.path.join(FLOW, CONFIG[level])
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_excluded(master_name):
    return re.match(r"^(FILLER|DECAP)", master_name) is not None


# ---- Utilization -----------------------------------------------------
def utilization(block, halo):
    core = box_um(block, block.getCoreArea())
    cells = 0.0
    blocked = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_macro(inst):
            x0, y0, x1, y1 = box_um(block, inst.getBBox())
            blocked.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        elif not is_excluded(master.getName()):
            cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    usable = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked, core)
    return cells / usable, cells, usable


def check_utilization(block, outline, floorplan_path):
    halo = outline["halo"]
    target = outline["utilization_target"]
    start, cells, usable = utilization(load(floorplan_path), halo)
    record("utilization at floorplan", abs(start - target) <= FLOORPLAN_UTILIZATION_TOLERANCE,
           f"{100 * start:.1f}% ({cells:.0f} of {usable:.0f} um2), target {100 * target:.0f}%")
    placed, cells, usable = utilization(block, halo)
    record("utilization placed", placed <= PLACED_UTILIZATION_MAX,
           f"{100 * placed:.1f}% ({cells:.0f} of {usable:.0f} um2), limit {100 * PLACED_UTILIZATION_MAX:.0f}%")


# ---- Outline and keep-outs -------------------------------------------
def check_outline(block, outline):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    same = all(abs(a - b) < 1e-3 for a, b in zip(die + core, outline["die"] + outline["core"]))
    record("outline", same, f"die {die[2]:.3f} x {die[3]:.3f} um, core {core}")


def check_keepouts(block, halo):
    zones = [box_um(block, inst.getBBox()) for inst in block.getInsts()
             if is_macro(inst) and inst.getMaster().getName() != "pbuf_bank"]
    zones = [(z[0] - halo + 1e-3, z[1] - halo + 1e-3, z[2] + halo - 1e-3, z[3] + halo - 1e-3) for z in zones]
    intruders = [inst.getName() for inst in block.getInsts()
                 if not is_macro(inst) and inst.isPlaced()
                 and any(overlap(box_um(block, inst.getBBox()), zone) for zone in zones)]
    rows = [row.getName() for row in block.getRows()
            if any(overlap(box_um(block, row.getBBox()), zone) for zone in zones)]
    record("macro keep-outs", not intruders and not rows,
           f"{len(intruders)} cells and {len(rows)} rows inside {halo} um halos"
           + (f", first {intruders[:3]}" if intruders else ""))


# ---- Pins ------------------------------------------------------------
def check_pins(block, outline):
    die = box_um(block, block.getDieArea())
    edge = outline["pin_edge"]
    layers = set(outline["pin_layers"])
    supply_layer = outline["supply_pin_layer"]
    wrong_edge, wrong_layer, supply_wrong, count = [], [], [], 0
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    if layer != supply_layer:
                        supply_wrong.append(f"{bterm.getName()} on {layer}")
                    continue
                count += 1
                x0, y0, x1, y1 = box_um(block, box)
                touches = {"bottom": abs(y0 - die[1]) < 1e-3, "top": abs(y1 - die[3]) < 1e-3,
                           "left": abs(x0 - die[0]) < 1e-3, "right": abs(x1 - die[2]) < 1e-3}
                if not touches[edge]:
                    wrong_edge.append(bterm.getName())
                if layer not in layers:
                    wrong_layer.append(f"{bterm.getName()} on {layer}")
    record("pin side", count > 0 and not wrong_edge,
           f"{count} signal pins, {len(wrong_edge)} off the {edge} edge {wrong_edge[:3]}")
    record("pin layers", not wrong_layer, f"signal pins on {sorted(layers)}, {len(wrong_layer)} elsewhere {wrong_layer[:3]}")
    record("supply pins", not supply_wrong and block.findBTerm("VDD") and block.findBTerm("VSS"),
           f"VDD and VSS on {supply_layer}, {len(supply_wrong)} elsewhere {supply_wrong[:3]}")


# ---- Macros ----------------------------------------------------------
def pin_side(block, inst):
    """The edge of the macro that holds its signal pins."""
    x0, _, x1, _ = box_um(block, inst.getBBox())
    xs = [box_um(block, iterm.getBBox()) for iterm in inst.getITerms()
          if iterm.getSigType() not in ("POWER", "GROUND")]
    middle = sum((b[0] + b[2]) / 2 for b in xs) / len(xs)
    return "left" if middle - x0 < x1 - middle else "right"


def check_macros(block, outline):
    slots = {}
    for key, (x, y, orient) in outline["slots"].items():
        slots[(round(x, 3), round(y, 3), orient)] = key
    placed = {}
    wrong = []
    for inst in block.getInsts():
        if not is_macro(inst):
            continue
        x0, y0, _, _ = box_um(block, inst.getBBox())
        key = (round(x0, 3), round(y0, 3), inst.getOrient())
        if key not in slots or slots[key] in placed or inst.getPlacementStatus() != "LOCKED":
            wrong.append(inst.getName())
        else:
            placed[slots[key]] = inst
    record("macro slots and orientation", not wrong and len(placed) == len(slots),
           f"{len(placed)} of {len(slots)} slots filled, {len(wrong)} misplaced {wrong[:3]}")

    faults = []
    for slice_ in sorted({key.split()[1] for key in slots.values()}):
        west, east = placed.get(f"0 {slice_}"), placed.get(f"1 {slice_}")
        if west is None or east is None:
            faults.append(f"slice {slice_} incomplete")
            continue
        gap = box_um(block, east.getBBox())[0] - box_um(block, west.getBBox())[2]
        if not SLICE_CHANNEL[0] <= gap <= SLICE_CHANNEL[1]:
            faults.append(f"slice {slice_} channel {gap:.2f} um")
        if pin_side(block, west) != "right" or pin_side(block, east) != "left":
            faults.append(f"slice {slice_} pins do not face the channel")
    record("slice pairs face to face", not faults, "; ".join(faults) or "pins face a 12 um channel in every pair")


# ---- Top level -------------------------------------------------------
TOP_PIN_SIDES = {
    "left": ("in_",),
    "right": ("req_", "rd_", "span_"),
    "top": ("qm_", "pclk", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"),
    "bottom": ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"),
}
PARTITION_CHANNEL_MAX = 10.0


def check_top_pins(block, outline):
    die = box_um(block, block.getDieArea())
    wrong, unknown, count = [], [], 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        sides = [side for side, prefixes in TOP_PIN_SIDES.items()
                 if any(name == p or name.startswith(p) and (p.endswith("_") or name[len(p)] == "[")
                        for p in prefixes)]
        if len(sides) != 1:
            unknown.append(name)
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                count += 1
                x0, y0, x1, y1 = box_um(block, box)
                touches = {"bottom": abs(y0 - die[1]) < 1e-3, "top": abs(y1 - die[3]) < 1e-3,
                           "left": abs(x0 - die[0]) < 1e-3, "right": abs(x1 - die[2]) < 1e-3}
                if not touches[sides[0]]:
                    wrong.append(f"{name} off the {sides[0]} edge")
    record("pin sides", count > 0 and not wrong and not unknown,
           f"{count} signal pins, {len(wrong)} on the wrong edge {wrong[:3]}, {len(unknown)} without a side {unknown[:3]}")


def check_partitions(block, outline):
    wrong, found = [], {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "pbuf_bank":
            continue
        x0, y0, _, _ = box_um(block, inst.getBBox())
        name = inst.getName()
        expected = outline["partitions"].get(name)
        if expected is None or abs(x0 - expected[0]) > 1e-3 or abs(y0 - expected[1]) > 1e-3 \
                or inst.getOrient() != expected[2] or inst.getPlacementStatus() != "LOCKED":
            wrong.append(f"{name} at ({x0:.3f}, {y0:.3f}) {inst.getOrient()}")
        found[name] = inst
    record("partition placement", not wrong and len(found) == len(outline["partitions"]),
           f"{len(found)} of {len(outline['partitions'])} partitions, {len(wrong)} off their slots {wrong[:2]}")
    channel = outline["channel"]
    record("partition channel", channel <= PARTITION_CHANNEL_MAX,
           f"{channel:.3f} um between west and east partitions, limit {PARTITION_CHANNEL_MAX:.0f} um")

    region = outline["top_region"]
    outside = []
    for inst in block.getInsts():
        if not is_macro(inst) or inst.getMaster().getName() == "pbuf_bank":
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        if x0 < region[0] or y0 < region[1] or x1 > region[2] or y1 > region[3] \
                or inst.getPlacementStatus() != "LOCKED":
            outside.append(inst.getName())
    record("top macros in the top region", not outside, f"{len(outside)} outside or not fixed {outside[:3]}")


# ---- Scan chains -----------------------------------------------------
def first_stage(name):
    return re.search(r"(^|[./])stage(\\?\[\d+\\?\])?(\$|$|\.)", name) is not None


def downstream(net, depth=6):
    """Scan inputs and lockup latches that a net reaches through buffers
    and inverters, and the ids of the nets on the way."""
    scan_inputs, latches, reached = [], [], set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current is None or current.getId() in reached:
                continue
            reached.add(current.getId())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") and pin == "SI":
                    scan_inputs.append(inst)
                elif inst.getName().startswith("scan_lockup_") and pin == "D":
                    latches.append(inst)
                elif master.startswith(("BUF", "INV", "HB")):
                    following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
        frontier = following
    return scan_inputs, latches, reached


def check_chains(block, chains, first):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not is_macro(inst)
             and not inst.getMaster().getName().startswith(("SDFH", "ICG"))
             and not inst.getName().startswith("scan_lockup_")]
    record("scan flops", not plain, f"{len(flops)} SDFH, {len(plain)} flops without scan {plain[:3]}")

    lengths, seen, faults, lockups = [], set(), [], 0
    for chain in range(chains):
        start = block.findBTerm(f"scan_in[{first + chain}]")
        end = block.findBTerm(f"scan_out[{first + chain}]")
        if start is None or end is None or start.getNet() is None or end.getNet() is None:
            faults.append(f"chain {chain} ports unconnected")
            lengths.append(0)
            continue
        net, length, last = start.getNet(), 0, None
        while True:
            scan_inputs, latches, reached = downstream(net)
            if not scan_inputs and len(latches) == 1:
                net = latches[0].findITerm("Q").getNet()
                lockups += 1
                continue
            if len(scan_inputs) > 1:
                faults.append(f"chain {chain} forks at {net.getName()}")
                break
            if not scan_inputs:
                if end.getNet().getId() not in reached:
                    faults.append(f"chain {chain} does not reach scan_out[{first + chain}]")
                break
            inst = scan_inputs[0]
            if inst.getName() in seen:
                faults.append(f"chain {chain} revisits {inst.getName()}")
                break
            seen.add(inst.getName())
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
            if net is None:
                faults.append(f"chain {chain} breaks at {inst.getName()}")
                break
        if last is not None and first_stage(last.getName()):
            faults.append(f"chain {chain} ends on synchronizer stage {last.getName()}")
        lengths.append(length)
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain")
    mean = sum(lengths) / chains
    spread = max(abs(length - mean) for length in lengths) / mean if mean else 1.0
    if spread > CHAIN_BALANCE:
        faults.append(f"lengths {lengths} spread {100 * spread:.1f}% from the mean")
    record("scan chains", not faults, "; ".join(faults[:4]) or
           f"{chains} chains of {min(lengths)} to {max(lengths)} flops, within {100 * spread:.1f}% of the mean, "
           f"{lockups} lockup latches")


# ---- Routing layers --------------------------------------------------
def check_layers(block, outline, values):
    low, high = outline["routing_layers"]
    set_low, set_high = values.get("MIN_ROUTING_LAYER"), values.get("MAX_ROUTING_LAYER")
    record("routing layer settings", (set_low, set_high) == (low, high),
           f"flow routes {set_low} to {set_high}, floorplan needs {low} to {high}")

    tech = block.getTech()
    supply_top = tech.findLayer(outline["supply_pin_layer"]).getRoutingLevel()
    above = set()
    for net in block.getNets():
        limit = supply_top
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    above.add(f"{net.getName()} on {layer.getName()}")
    record("supply layers", not above, f"supply wires up to {outline['supply_pin_layer']}, "
           f"{len(above)} nets above {sorted(above)[:3]}")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CONFIG:
        sys.exit("usage: openroad -python -exit flow/check_floorplan.py bank|top ODB WORK")
    level, odb_path, work = sys.argv[1:]
    outline_path = os.path.join(work, "outline.json")
    if not os.path.isfile(outline_path):
        sys.exit(f"check_floorplan: FAIL no outline {outline_path}")
    with open(outline_path) as handle:
        outline = json.load(handle)
    values = settings(level)
    block = load(odb_path)
    floorplan_path = os.path.join(os.path.dirname(odb_path), "2_floorplan.odb")

    if "PBUF_SCAN_CHAINS" not in values:
        sys.exit(f"check_floorplan: FAIL PBUF_SCAN_CHAINS is not set in {CONFIG[level]}")

    check_outline(block, outline)
    if level == "bank":
        check_utilization(block, outline, floorplan_path)
        check_keepouts(block, outline["halo"])
        check_pins(block, outline)
        check_macros(block, outline)
    else:
        check_keepouts(block, outline["halo"])
        check_top_pins(block, outline)
        check_partitions(block, outline)
    check_chains(block, int(values["PBUF_SCAN_CHAINS"]), int(values.get("PBUF_SCAN_FIRST_PORT", "0")))
    check_layers(block, outline, values)

    for name, ok, detail in results:
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {name:<28} {detail}")
    if failures:
        print(f"check_floorplan: FAIL {len(failures)} of {len(results)} checks")
        sys.exit(1)
    print(f"check_floorplan: PASS {len(results)} checks")


main()
