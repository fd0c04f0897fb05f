# ----------------------------------------------------------------------
# bank_merge_gds.py
# Partition GDS for the top's stream-out merge
# ----------------------------------------------------------------------

# The top's merge reads every GDS into one layout, and a cell read twice
# gets its shapes twice. The partition's standard cells are therefore left
# empty here, to be filled once from the kit's libraries, and its own via
# cells get the partition's name as a prefix so that they stay apart from
# the top's via cells of the same name.

import argparse
import glob

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="pbuf_bank")
parser.add_argument("--library", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

library_cells = set()
for pattern in arguments.library:
    paths = glob.glob(pattern)
    if not paths:
        raise SystemExit(f"bank_merge_gds: no library GDS matches {pattern}")
    for path in paths:
        library = db.Layout()
        library.read(path)
        library_cells |= {cell.name for cell in library.each_cell()}

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"bank_merge_gds: {arguments.gds} has no cell {arguments.top}")

# ---- Subcells --------------------------------------------------------
emptied = 0
renamed = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in library_cells:
        cell.clear()
        emptied += 1
    elif cell.is_empty():
        continue
    else:
        cell.name = f"{arguments.top}_{cell.name}"
        renamed += 1

layout.write(arguments.out)
print(f"bank_merge_gds: {emptied} library cells left empty, {renamed} cells renamed, written to {arguments.out}")
