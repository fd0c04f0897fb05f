# ----------------------------------------------------------------------
# drc_windows.py
# DRC windows covered by sign-off drc runs
# ----------------------------------------------------------------------

import argparse
import glob
import math
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--window", type=float, default=10.0, help="nominal window size, um")
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
args = parser.parse_args()

def fail(message):
    sys.exit(f"FAIL drc windows: {message}")


# ---- Die ---------------------------------------------------------------
# Each clip keeps the die's outline, and the die is cut into as many
# equal windows as windows of the nominal size it needs, so a window is a
# little smaller than nominal.
first = sorted(glob.glob(os.path.join(args.runs[0], "window*.gds")))
if not first:
    fail(f"{args.runs[0]}: no window clips")
outline = db.Layout()
outline.read(first[0])
die = outline.top_cell().dbbox()
columns = math.ceil(die.width() / args.window - 1e-6)
rows = math.ceil(die.height() / args.window - 1e-6)
pitch_x = die.width() / columns
pitch_y = die.height() / rows
print(f"die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} windows")


# ---- Window of one clip ----------------------------------------------
# A clip holds every shape that touches its window, and the cells that
# reach into it whole, so its shapes spread into the neighbouring windows.
# Each shape smaller than a window votes for the window of its centre. A
# clip is placed only where one window has at least 60% of the votes and
# no other clip of the run claims it; any other clip is counted as
# covering nothing, so the figure is a lower bound.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = {}
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            if box.width() < pitch_x and box.height() < pitch_y:
                key = (int(box.center().x // pitch_x), int(box.center().y // pitch_y))
                votes[key] = votes.get(key, 0) + 1
            shapes.next()
    if not votes:
        fail(f"{path}: no shape places the window")
    (column, row), count = max(votes.items(), key=lambda item: item[1])
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path}: window ({column}, {row}) lies outside the die")
    return (column, row), count / sum(votes.values())


# ---- Runs ------------------------------------------------------------
covered = set()
print(f"{'Run':<52} {'Clips':>6} {'Placed':>7} {'New':>6}")
for folder in args.runs:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        fail(f"{folder}: no window clips")
    found = [window_of(path) for path in clips]
    claims = {}
    for window, share in found:
        claims[window] = claims.get(window, 0) + 1
    placed = {window for window, share in found if share >= 0.6 and claims[window] == 1}
    new = placed - covered
    covered |= new
    print(f"{folder:<52} {len(clips):6d} {len(placed):7d} {len(new):6d}")

total = columns * rows
print(f"covered at least {len(covered)} of {total} windows ({100 * len(covered) / total:.1f}%)")
