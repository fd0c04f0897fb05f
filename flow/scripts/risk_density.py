# ----------------------------------------------------------------------
# risk_density.py
# Cell density and routed wire use by region
# ----------------------------------------------------------------------

import re
import sys

import odb

if len(sys.argv) != 4 or sys.argv[1] not in ("bank", "top"):
    sys.exit("usage: openroad -python risk_density.py bank|top DATABASE OUT.txt")

level, database_path, out_path = sys.argv[1:]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Fill and decap count as empty space, and taps are listed apart.
EMPTY_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)
HALO_UM = 2.0
BAND_UM = 10.0
LAYERS = ("M2", "M3", "M4", "M5", "M6") if level == "bank" else ("M2", "M3", "M4", "M5", "M6", "M7")


def um(value):
    return value / scale


def overlap(first, second):
    x0 = max(first[0], second[0])
    y0 = max(first[1], second[1])
    x1 = min(first[2], second[2])
    y1 = min(first[3], second[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return (x0, y0, x1, y1)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def box_of(db_box):
    return (um(db_box.xMin()), um(db_box.yMin()), um(db_box.xMax()), um(db_box.yMax()))


macros = sorted((box_of(instance.getBBox()), instance.getName(), instance.getMaster().getName())
                for instance in block.getInsts() if instance.getMaster().isBlock())

# ======================================================================
# Regions
# ======================================================================

# Each region has a routing box and a placeable box, which leaves out
# the macro halos.
regions = []

if level == "bank":
    # Slice channels lie between two macros of equal height that face
    # each other across placeable area less than 15 um wide.
    for box, name, _ in macros:
        for other, other_name, _ in macros:
            gap = other[0] - box[2]
            if other[1] == box[1] and other[3] == box[3] and 2 * HALO_UM < gap < 15:
                route = (box[2], box[1], other[0], box[3])
                place = (box[2] + HALO_UM, box[1], other[0] - HALO_UM, box[3])
                label = f"channel x {route[0]:.1f}-{route[2]:.1f}, y {route[1]:.1f}-{route[3]:.1f}"
                regions.append((label, route, place))
    lowest = min(box[1] for box, _, _ in macros)
    strip = (um(core.xMin()), um(core.yMin()), um(core.xMax()), lowest)
    regions.append(("port-edge strip", strip, (strip[0], strip[1], strip[2], strip[3] - HALO_UM)))
else:
    # The band on the pin side (west) of each page-table RAM, and the
    # top region between the partition rows for comparison.
    for box, name, master in macros:
        if master.startswith("fakeram7_256x32"):
            route = (box[0] - BAND_UM, box[1], box[0], box[3])
            place = (box[0] - BAND_UM, box[1], box[0] - HALO_UM, box[3])
            label = name.split(".u_mem")[0].replace("\\", "")
            regions.append((f"west of {label}", route, place))
    banks = [box for box, _, master in macros if master == "pbuf_bank"]
    bottom = max(box[3] for box in banks if box[1] < um(core.yMin()) + 1)
    top = min(box[1] for box in banks if box[1] > um(core.yMin()) + 1)
    region = (um(core.xMin()), bottom, um(core.xMax()), top)
    regions.append(("top region", region, region))

# ======================================================================
# Cells
# ======================================================================

# Cells are counted by unit, by register name at the level's own top, or
# as synthesized logic and repeaters, which carry no unit name.
REPEATER_PREFIXES = ("place", "hold", "rebuffer", "split", "wire", "clkbuf", "clkload", "delaybuf",
                     "input", "output", "max_length", "fanout")


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    if re.match(r"^_\d+_$", name):
        return "logic"
    if name.startswith(REPEATER_PREFIXES):
        return "repeaters"
    return re.split(r"[\\\[$.]", name)[0]


cells = {label: {"count": 0, "area": 0.0, "taps": 0.0} for label, _, _ in regions}
units = {label: {} for label, _, _ in regions}
macro_area = {label: 0.0 for label, _, _ in regions}

for instance in block.getInsts():
    master = instance.getMaster()
    box = box_of(instance.getBBox())
    for label, route, place in regions:
        if master.isBlock():
            shared = overlap(box, place)
            if shared:
                macro_area[label] += area(shared)
            continue
        name = master.getName()
        if name.startswith(EMPTY_PREFIXES):
            continue
        shared = overlap(box, place)
        if not shared:
            continue
        if name.startswith(TAP_PREFIXES):
            cells[label]["taps"] += area(shared)
        else:
            cells[label]["area"] += area(shared)
            cells[label]["count"] += 1
            unit = unit_of(instance.getName())
            units[label][unit] = units[label].get(unit, 0.0) + area(shared)

# ---- Drivers of RAM inputs -------------------------------------------
# The last cell before each RAM input pin is the collar select or the
# cell that absorbed it.
RAM_INPUTS = ("addr_in", "ce_in", "we_in", "wd_in")
drivers = {label: 0 for label, _, _ in regions}
driver_total = 0
for instance in block.getInsts():
    if not instance.getMaster().getName().startswith("fakeram"):
        continue
    for iterm in instance.getITerms():
        if not iterm.getMTerm().getName().startswith(RAM_INPUTS) or iterm.getNet() is None:
            continue
        for source in iterm.getNet().getITerms():
            if not source.isOutputSignal():
                continue
            driver_total += 1
            box = box_of(source.getInst().getBBox())
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for label, route, _ in regions:
                if route[0] <= centre[0] <= route[2] and route[1] <= centre[1] <= route[3]:
                    drivers[label] += 1

# ======================================================================
# Routed wires
# ======================================================================

# Scan nets are those whose every load is an SI or SE pin, or a buffer
# or inverter that drives only such nets. BIST nets are driven from the
# MBIST controller or the collar select register, through repeaters too.
REPEATERS = ("BUF", "INV", "HB")
BIST_DRIVERS = ("u_mbist", "mbist_run_q")


def is_repeater(instance):
    return instance.getMaster().getName().startswith(REPEATERS)


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(instance):
    for iterm in instance.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
scan_nets = set()
changed = True
while changed:
    changed = False
    for net in signal_nets:
        name = net.getName()
        if name in scan_nets or not loads(net):
            continue
        scan_only = True
        for iterm in loads(net):
            if iterm.getMTerm().getName() in ("SI", "SE"):
                continue
            following = output_net(iterm.getInst()) if is_repeater(iterm.getInst()) else None
            if following is None or following.getName() not in scan_nets:
                scan_only = False
                break
        if scan_only:
            scan_nets.add(name)
            changed = True

bist_nets = set()
pending = [net for net in signal_nets
           if any(iterm.isOutputSignal() and iterm.getInst().getName().startswith(BIST_DRIVERS)
                  for iterm in net.getITerms())]
while pending:
    net = pending.pop()
    if net.getName() in bist_nets:
        continue
    bist_nets.add(net.getName())
    for iterm in loads(net):
        if is_repeater(iterm.getInst()):
            following = output_net(iterm.getInst())
            if following is not None:
                pending.append(following)


def net_kind(net):
    if net.getName() in scan_nets:
        return "scan"
    if net.getName() in bist_nets:
        return "bist"
    return "other"


layers = {}
tracks = {}
for name in LAYERS:
    layer = block.getTech().findLayer(name)
    if layer is None:
        continue
    grid = block.findTrackGrid(layer)
    if grid is None:
        continue
    horizontal = layer.getDirection() == "HORIZONTAL"
    pitches = grid.getGridY() if horizontal else grid.getGridX()
    if len(pitches) < 2:
        continue
    layers[name] = horizontal
    tracks[name] = um(pitches[1] - pitches[0])

wire = {label: {(layer, kind): 0.0 for layer in layers for kind in ("scan", "bist", "other")}
        for label, _, _ in regions}

for net in signal_nets:
    if net.getWire() is None:
        continue
    kind = net_kind(net)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    walker.begin(net.getWire())
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                continue
            layer = item.getTechLayer().getName()
            if layer not in layers:
                continue
            box = (um(item.xMin()), um(item.yMin()), um(item.xMax()), um(item.yMax()))
            for label, route, _ in regions:
                shared = overlap(box, route)
                if shared:
                    length = shared[2] - shared[0] if layers[layer] else shared[3] - shared[1]
                    wire[label][(layer, kind)] += length

# ======================================================================
# Report
# ======================================================================

lines = [f"risk_density {level} {database_path}", ""]
lines.append(f"{'region':<44} {'placeable':>10} {'cells':>6} {'cell um2':>9} {'taps um2':>9} {'util':>6}")
for label, route, place in regions:
    free = area(place) - macro_area[label]
    used = cells[label]["area"] + cells[label]["taps"]
    lines.append(f"{label:<44} {free:>10.1f} {cells[label]['count']:>6d} {cells[label]['area']:>9.1f} "
                 f"{cells[label]['taps']:>9.1f} {100 * used / free:>5.1f}%")

lines.append("")
lines.append(f"Drivers of fakeram input pins by region, {driver_total} in all")
for label, _, _ in regions:
    lines.append(f"{label:<44} {drivers[label]:>6d}")

lines.append("")
lines.append("Cell area in um2 by unit, the five largest")
for label, _, _ in regions:
    largest = sorted(units[label].items(), key=lambda item: -item[1])[:5]
    lines.append(f"{label:<44} " + ", ".join(f"{unit} {value:.1f}" for unit, value in largest))

lines.append("")
lines.append("Routed signal wire over the tracks of the routing box, power straps not counted")
lines.append(f"{'region':<44} {'layer':<5} {'tracks':>7} {'use':>6} {'scan':>6} {'bist':>6}")
for label, route, _ in regions:
    for layer, horizontal in layers.items():
        along = route[2] - route[0] if horizontal else route[3] - route[1]
        across = route[3] - route[1] if horizontal else route[2] - route[0]
        count = across / tracks[layer]
        capacity = count * along
        total = sum(wire[label][(layer, kind)] for kind in ("scan", "bist", "other"))
        lines.append(f"{label:<44} {layer:<5} {count:>7.0f} {100 * total / capacity:>5.1f}% "
                     f"{100 * wire[label][(layer, 'scan')] / capacity:>5.1f}% "
                     f"{100 * wire[label][(layer, 'bist')] / capacity:>5.1f}%")

with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
