# ----------------------------------------------------------------------
# layout_boxes.py
# Instance boxes of a database, for the layout picture
# ----------------------------------------------------------------------

import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python layout_boxes.py DATABASE OUT.tsv")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

# ---- Die and instances -----------------------------------------------
lines = []
die = block.getDieArea()
lines.append(f"die\tdie\t{die.xMin() / scale}\t{die.yMin() / scale}\t{die.xMax() / scale}\t{die.yMax() / scale}")

for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        kind = "macro"
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"):
        kind = "physical"
    else:
        kind = "cell"
    unit = instance.getName().split(".")[0].split("/")[0]
    lines.append(f"{kind}\t{unit}\t{box.xMin() / scale}\t{box.yMin() / scale}\t{box.xMax() / scale}\t{box.yMax() / scale}")

with open(sys.argv[2], "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"layout_boxes: {len(lines) - 1} instances")
