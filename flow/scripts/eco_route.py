# ----------------------------------------------------------------------
# eco_route.py
# Detailed route of the ECO's changed nets on the routed top
# ----------------------------------------------------------------------

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
source = os.path.join(results, "6_0_eco.odb")
guides = os.path.join(results, "6_0_eco.guide")
for needed in (source, guides):
    if not os.path.exists(needed):
        sys.exit(f"eco_route: {needed} is missing")

tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ['NUM_CORES']}")
design.readDb(source)
block = design.getBlock()
started = time.time()


def tcl(command):
    # evalTclString returns an error's message as its result, so the
    # status is caught in Tcl and checked here.
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_status") != "0":
        fail(f"{command.split()[0]} stopped: {design.evalTclString('set ::eco_message')}")


def info(number, message):
    print(f"[INFO FLW-{number:04d}] {message}", flush=True)


def fail(message):
    print(f"[ERROR FLW-0839] {message}", flush=True)
    sys.exit(1)


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


# ---- Nets routed again -----------------------------------------------
# eco.tcl took the wires off every net that the ECO changed. Two more
# kinds of net lose their wires here, each for a cause seen on this top:
#
# - A kept wire on M1 or M2 across a changed cell shorts to it or blocks
#   the access to its pins. On this top every marker of a first ECO route
#   lay on such a cell (runs/pbuf_top_eco_1.rst).
# - The router stops with DRT-1231 when it rips up, to repair a marker, a
#   loaded wire on some scan pins of registers that the ECO did not touch;
#   the same happens on the flow's routed top with no change at all
#   (runs/pbuf_top_eco_2.rst). The net of such a pin is routed afresh,
#   which the router does from its guide. The pins are those named by
#   earlier routes of this top (PBUF_ECO_STOP_PINS) and by earlier
#   attempts of this stage (6_0_eco_stop_pins.txt, written by
#   eco_route_attempts.sh).
#
# Every other net keeps its wires, which the router may repair.
with open(os.path.join(results, "6_0_eco_cells.txt")) as names:
    changed = [name for name in names.read().split("\n") if name]
pin_layers = {"M1", "M2"}
bin_size = 10 * block.getDbUnitsPerMicron()
cell_bins = {}
for name in changed:
    inst = block.findInst(name)
    if inst is None:
        fail(f"the changed cell {name} is not in the database")
    box = inst.getBBox()
    for i in range(box.xMin() // bin_size, box.xMax() // bin_size + 1):
        for j in range(box.yMin() // bin_size, box.yMax() // bin_size + 1):
            cell_bins.setdefault((i, j), []).append(box)


def shape_layers(shape):
    if not shape.isVia():
        return {shape.getTechLayer().getName()}
    via = shape.getTechVia() or shape.getVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def crosses_changed_cell(wire):
    for shape in wire_shapes(wire):
        if not shape_layers(shape) & pin_layers:
            continue
        for i in range(shape.xMin() // bin_size, shape.xMax() // bin_size + 1):
            for j in range(shape.yMin() // bin_size, shape.yMax() // bin_size + 1):
                for box in cell_bins.get((i, j), ()):
                    if shape.xMin() < box.xMax() and shape.xMax() > box.xMin() and \
                       shape.yMin() < box.yMax() and shape.yMax() > box.yMin():
                        return True
    return False


def read_pins(path):
    if not path or not os.path.exists(path):
        return []
    with open(path) as pins:
        return [line.split("#")[0].strip() for line in pins if line.split("#")[0].strip()]


def find_iterm(name):
    inst_name, _, pin_name = name.rpartition("/")
    for candidate in (inst_name, inst_name.replace("\\", "")):
        inst = block.findInst(candidate)
        if inst is not None:
            return inst.findITerm(pin_name)
    return None


stop_pins = read_pins(os.environ.get("PBUF_ECO_STOP_PINS")) + \
    read_pins(os.path.join(results, "6_0_eco_stop_pins.txt"))
stopped = 0
for name in stop_pins:
    iterm = find_iterm(name)
    if iterm is None or iterm.getNet() is None:
        fail(f"the stop pin {name} is not in the database")
    net = iterm.getNet()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        stopped += 1

kept = {}
routed = []
crossing = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getWire() is not None and crosses_changed_cell(net.getWire()):
        odb.dbWire_destroy(net.getWire())
        crossing += 1
    if net.getWire() is not None:
        kept[net.getName()] = (net, net.getWire().getLength())
    elif len(net.getITerms()) + len(net.getBTerms()) > 1:
        routed.append(net)
info(830, f"ECO routes {len(routed)} nets afresh ({crossing} kept nets across the "
          f"{len(changed)} changed cells, {stopped} nets of {len(stop_pins)} stop pins) "
          f"and keeps the wires of {len(kept)} nets")
if not routed:
    fail("no net is left to route")

# ---- Route -----------------------------------------------------------
# The guides come from the ECO's incremental global route (eco.tcl).
tcl(f"read_guides {guides}")
drc_report = os.path.join(reports, "eco_route_drc.rpt")
tcl(f"detailed_route -output_drc {drc_report} -output_maze {results}/eco_maze.log "
    f"-droute_end_iter {os.environ['PBUF_ECO_ROUTE_ITERATIONS']} -verbose 1")
if not os.path.exists(drc_report):
    fail(f"the router wrote no marker report {drc_report}")
with open(drc_report) as report:
    markers = sum(1 for line in report if line.startswith("violation type"))

# ---- Kept wires ------------------------------------------------------
# The router repairs kept wires as its own, so the nets that it changed
# are counted.
altered = [name for name, (net, length) in kept.items()
           if net.getWire() is None or net.getWire().getLength() != length]
info(834, f"ECO route changed the wires of {len(altered)} of {len(kept)} kept nets")
with open(os.path.join(reports, "eco_route_changed_kept.txt"), "w") as names:
    names.write("".join(f"{name}\n" for name in sorted(altered)))

# ---- Router's own count ----------------------------------------------
unrouted = [net.getName() for net in routed if net.getWire() is None]
minutes = (time.time() - started) / 60
info(831, f"ECO route ended with {markers} router markers and {len(unrouted)} unrouted nets "
          f"in {minutes:.1f} minutes, {len(routed)} nets routed afresh")
if markers or unrouted:
    fail(f"the ECO route left {markers} markers and {len(unrouted)} unrouted nets")

# ---- Fill and write --------------------------------------------------
tcl(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
tcl("global_connect")
tcl("check_placement -verbose")
design.writeDb(os.path.join(results, "6_1_fill.odb"))
