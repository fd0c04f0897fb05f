# ----------------------------------------------------------------------
# handoff_gds.py
# Partition content of the merged top GDS
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

PARTITION = "pbuf_bank"
PARTITIONS = 4
TOP = "pbuf_top"

# The kit has no layout for its RAM and register-file macros, so the
# stream-out leaves them as empty cells.
ALLOWED_EMPTY = re.compile(r"^fake")

parser = argparse.ArgumentParser()
parser.add_argument("--top-gds", required=True)
parser.add_argument("--bank-gds", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_gds: {message}")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read ({error})")
    return layout


# Shapes per layer of a cell with every level below it flattened, counted
# through the hierarchy so that no cell is flattened twice.
def flat_counts(layout, cell_index, memo):
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    counts = {}
    for layer_index in layout.layer_indexes():
        own = cell.shapes(layer_index).size()
        if own:
            info = layout.get_info(layer_index)
            counts[(info.layer, info.datatype)] = own
    for instance in cell.each_inst():
        repeat = instance.na * instance.nb if instance.is_regular_array() else 1
        for key, value in flat_counts(layout, instance.cell_index, memo).items():
            counts[key] = counts.get(key, 0) + value * repeat
    memo[cell_index] = counts
    return counts


# ---- Top -------------------------------------------------------------
top_layout = read(arguments.top_gds)
top_cells = [cell.name for cell in top_layout.top_cells()]
if top_cells != [TOP]:
    fail(f"{arguments.top_gds} has top cells {top_cells}, not {TOP}")
top = top_layout.cell(TOP)
merged = top_layout.cell(PARTITION)
if merged is None:
    fail(f"{arguments.top_gds} has no cell {PARTITION}")
placed = sum(1 for instance in top.each_inst() if instance.cell_index == merged.cell_index())
if placed != PARTITIONS:
    fail(f"{TOP} places {PARTITION} {placed} times, not {PARTITIONS}")

empty = sorted(cell.name for cell in top_layout.each_cell()
               if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name))
if empty:
    fail(f"{len(empty)} empty cells in {arguments.top_gds}: {', '.join(empty[:10])}")

# ---- Partition -------------------------------------------------------
bank_layout = read(arguments.bank_gds)
bank = bank_layout.cell(PARTITION)
if bank is None:
    fail(f"{arguments.bank_gds} has no cell {PARTITION}")

merged_counts = flat_counts(top_layout, merged.cell_index(), {})
bank_counts = flat_counts(bank_layout, bank.cell_index(), {})
if not bank_counts:
    fail(f"{PARTITION} in {arguments.bank_gds} has no shapes")

lines = [f"{'layer':<10} {'partition GDS':>14} {'in top GDS':>14}"]
differ = []
for key in sorted(set(merged_counts) | set(bank_counts)):
    name = f"{key[0]}/{key[1]}"
    lines.append(f"{name:<10} {bank_counts.get(key, 0):>14} {merged_counts.get(key, 0):>14}")
    if bank_counts.get(key, 0) != merged_counts.get(key, 0):
        differ.append(name)

with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
if differ:
    fail(f"{PARTITION} in the top GDS differs from its own GDS on layers {', '.join(differ)} "
         f"(see {arguments.report})")

total = sum(bank_counts.values())
print(f"handoff_gds: {TOP} places {PARTITIONS} {PARTITION}, each with the {total} shapes "
      f"on {len(bank_counts)} layers of the partition's own GDS")
