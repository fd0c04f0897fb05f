#!/usr/bin/env python3
# ----------------------------------------------------------------------
# risk_pins.py
# Abstract pins by edge, layer and port group
# ----------------------------------------------------------------------

import re
import sys
from collections import defaultdict

if len(sys.argv) != 2:
    sys.exit("usage: risk_pins.py ABSTRACT.lef")

# ---- Read the abstract -----------------------------------------------
size = None
pins = {}
pin = None
layer = None
with open(sys.argv[1]) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": "", "shapes": []}
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *map(float, words[1:5])))

if size is None:
    sys.exit("risk_pins: no SIZE line")
width, height = size


def edge_of(shape):
    _, x0, y0, x1, y1 = shape
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


# ---- Signal pins -----------------------------------------------------
print(f"outline {width} x {height} um, {len(pins)} pins")
print()
groups = defaultdict(lambda: {"pins": 0, "along": []})
edges = defaultdict(int)
for name, entry in pins.items():
    if entry["use"] in ("POWER", "GROUND"):
        continue
    shape = entry["shapes"][0]
    edge = edge_of(shape)
    base = re.sub(r"\[\d+\]$", "", name)
    along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
    key = (edge, shape[0], base)
    groups[key]["pins"] += 1
    groups[key]["along"].append(along)
    edges[(edge, shape[0])] += 1

print(f"{'edge':<6} {'layer':<5} {'pins':>5}")
for (edge, layer_name), count in sorted(edges.items()):
    print(f"{edge:<6} {layer_name:<5} {count:>5}")
print()
print(f"{'edge':<6} {'layer':<5} {'port':<14} {'pins':>5} {'from um':>9} {'to um':>9}")
for (edge, layer_name, base), entry in sorted(groups.items(), key=lambda item: (item[0][0], item[0][2], item[0][1])):
    print(f"{edge:<6} {layer_name:<5} {base:<14} {entry['pins']:>5} "
          f"{min(entry['along']):>9.3f} {max(entry['along']):>9.3f}")

# ---- Supply pins -----------------------------------------------------
print()
print(f"{'supply':<6} {'layer':<5} {'straps':>6} {'width um':>9} {'pitch um':>9}")
for name, entry in pins.items():
    if entry["use"] not in ("POWER", "GROUND"):
        continue
    by_layer = defaultdict(list)
    for layer_name, x0, y0, x1, y1 in entry["shapes"]:
        if min(x1 - x0, y1 - y0) < 0.05 and max(x1 - x0, y1 - y0) < 2:
            continue
        vertical = (y1 - y0) > (x1 - x0)
        by_layer[layer_name].append(((x0 + x1) / 2 if vertical else (y0 + y1) / 2,
                                     (x1 - x0) if vertical else (y1 - y0)))
    for layer_name, straps in sorted(by_layer.items()):
        centres = sorted({round(centre, 3) for centre, _ in straps})
        steps = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
        pitch = steps[0] if steps else 0.0
        print(f"{name:<6} {layer_name:<5} {len(centres):>6} {straps[0][1]:>9.3f} {pitch:>9.3f}")
