# ----------------------------------------------------------------------
# bump_sources.py
# Bump feed points on the top's M9 straps
# ----------------------------------------------------------------------

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--pitch", type=float, default=40.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--layer", default="M9")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / scale
die_height = die.dy() / scale

# ---- Strap centre lines ----------------------------------------------
straps = {"VDD": [], "VSS": []}
for net_name in straps:
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"bump_sources: no net {net_name}")
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != arguments.layer:
                continue
            if box.getDY() < box.getDX():
                raise SystemExit(f"bump_sources: {net_name} strap on {arguments.layer} is not vertical")
            straps[net_name].append(((box.xMin() + box.xMax()) / 2 / scale,
                                     box.yMin() / scale, box.yMax() / scale))
    if not straps[net_name]:
        raise SystemExit(f"bump_sources: {net_name} has no strap on {arguments.layer}")

# ---- Bumps -----------------------------------------------------------
# VDD and VSS bumps alternate on a checkerboard, so each rail has its own
# square array at the pitch. A bump joins every strap of its net whose
# centre lies under the pad, or the nearest one where none does, at points
# along the strap under the pad.
def bump_points(net_name, x_offset, y_offset):
    points = []
    bumps = 0
    x = x_offset
    while x < die_width:
        y = y_offset
        while y < die_height:
            under = [entry for entry in straps[net_name] if abs(entry[0] - x) <= arguments.pad / 2
                     and entry[1] < y < entry[2]]
            if not under:
                under = [min(straps[net_name], key=lambda entry: abs(entry[0] - x))]
            for strap in under:
                for step in (-0.5, -0.25, 0.0, 0.25, 0.5):
                    point_y = min(max(y + step * arguments.pad, strap[1] + 1.0), strap[2] - 1.0)
                    points.append((strap[0], point_y))
            bumps += 1
            y += arguments.pitch
        x += arguments.pitch
    return bumps, points

half = arguments.pitch / 2
sources = {"VDD": bump_points("VDD", half / 2, half / 2),
           "VSS": bump_points("VSS", half / 2 + half, half / 2 + half)}

for net_name, (bumps, points) in sources.items():
    entries = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
    print(f"sources.{net_name} = [{entries}]")
    print(f"# {net_name}: {bumps} bumps, {len(points)} points")
