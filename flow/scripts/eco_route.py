# ----------------------------------------------------------------------
# eco_route.py
# Detailed route of the ECO's changed nets only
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
if not os.path.exists(source):
    sys.exit(f"eco_route: {source} is missing")

tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ['NUM_CORES']}")
design.readDb(source)
block = design.getBlock()
logger = design.getLogger()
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


# ---- Held nets -------------------------------------------------------
# The router repairs kept wires as it does its own, and on this top it
# rips them up around every marker and stops with DRT-1231 on pins of
# untouched registers. Each kept net is therefore held as special wiring,
# which the router treats as fixed, and only the nets that the ECO
# stripped are routed. A held net's pins are disconnected while it is
# special: the router gives pins of a special net no access point and then
# crashes writing them back (dbITerm::setAccessPoint). The kept wires and
# pins are put back unchanged afterwards, which is checked.
def held_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def hold(net):
    wire = net.getWire()
    pins = list(net.getITerms())
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in held_shapes(wire):
        if shape.isVia():
            x, y = shape.getViaXY()
            via = shape.getTechVia() or shape.getVia()
            odb.dbSBox_create(special, via, x, y, "NONE")
        else:
            odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    for pin in pins:
        pin.disconnect()
    return wire, pins, wire.getLength()


def release(net, pins):
    net.destroySWires()
    net.clearSpecial()
    for pin in pins:
        pin.connect(net)


# A kept wire on M1 or M2 across a changed cell can block the access to
# its pins, which the router can't mend while the wire is held: on this
# top every marker of a first route lay on such a cell. Those nets are
# routed again instead of held.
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
    for shape in held_shapes(wire):
        if not shape_layers(shape) & pin_layers:
            continue
        for i in range(shape.xMin() // bin_size, shape.xMax() // bin_size + 1):
            for j in range(shape.yMin() // bin_size, shape.yMax() // bin_size + 1):
                for box in cell_bins.get((i, j), ()):
                    if shape.xMin() < box.xMax() and shape.xMax() > box.xMin() and \
                       shape.yMin() < box.yMax() and shape.yMax() > box.yMin():
                        return True
    return False


held = {}
routed = {}
crossing = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getWire() is not None and crosses_changed_cell(net.getWire()):
        odb.dbWire_destroy(net.getWire())
        crossing += 1
    if net.getWire() is not None:
        held[net.getName()] = (net, hold(net))
    elif len(net.getITerms()) + len(net.getBTerms()) > 1:
        routed[net.getName()] = net
info(830, f"ECO holds {len(held)} routed nets as fixed wiring and routes {len(routed)} nets, "
          f"{crossing} of them kept nets across the {len(changed)} changed cells")
if not routed:
    fail("no net is left to route")


# ---- Routes ----------------------------------------------------------
# A marker against a held wire that the router can't get round releases
# that net: it loses its wires and joins the routed nets. The next route
# then starts every routed net afresh, because the router repairs a
# loaded wire badly (the DRT-1231 stops above).
def marker_nets(path):
    if not os.path.exists(path):
        fail(f"the router wrote no marker report {path}")
    count = 0
    names = set()
    with open(path) as report:
        for line in report:
            if line.startswith("violation type"):
                count += 1
            elif line.strip().startswith("srcs:"):
                names.update(re.findall(r"net:(\S+)", line))
    return count, {name.replace("\\", "") for name in names} | names


routes = int(os.environ["PBUF_ECO_ROUTES"])
if os.environ.get("FASTROUTE_TCL"):
    tcl("source $::env(FASTROUTE_TCL)")
else:
    tcl("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)")
# The guides of the ECO's incremental global route stay in its session,
# so the routed nets get new guides here, and released nets get theirs by
# an incremental global route.
tcl(f"global_route -congestion_report_file {reports}/eco_congestion.rpt "
    f"-congestion_iterations 30 -allow_congestion -verbose")
for round_number in range(1, routes + 1):
    drc_report = os.path.join(reports, f"eco_route_drc_{round_number}.rpt")
    tcl(f"detailed_route -output_drc {drc_report} -output_maze {results}/eco_maze.log "
        f"-droute_end_iter {os.environ['PBUF_ECO_ROUTE_ITERATIONS']} -verbose 1")
    markers, names = marker_nets(drc_report)
    info(832, f"ECO route {round_number} ended with {markers} router markers")
    if markers == 0 or round_number == routes:
        break
    released = [name for name in names if name in held]
    if not released:
        fail(f"route {round_number} left {markers} markers on no held net")
    tcl("global_route -start_incremental")
    for name in released:
        net, (wire, pins, length) = held.pop(name)
        release(net, pins)
        odb.dbWire_destroy(wire)
        routed[name] = net
    for net in routed.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    tcl("global_route -end_incremental -allow_congestion")
    info(833, f"ECO releases {len(released)} held nets named in markers and routes "
              f"{len(routed)} nets again")

# ---- Kept wires back -------------------------------------------------
changed = 0
for net, (wire, pins, length) in held.values():
    release(net, pins)
    wire.attach(net)
    if net.getWire() is None or net.getWire().getLength() != length:
        changed += 1
if changed:
    fail(f"{changed} held nets did not get their wires back unchanged")
info(834, f"ECO put back the wires and pins of {len(held)} held nets unchanged")

# ---- Router's own count ----------------------------------------------
unrouted = [name for name, net in routed.items() if net.getWire() is None]
minutes = (time.time() - started) / 60
info(831, f"ECO route ended with {markers} router markers and {len(unrouted)} unrouted nets "
          f"in {minutes:.1f} minutes, {len(routed)} nets routed")
if markers or unrouted:
    fail(f"the ECO route left {markers} markers and {len(unrouted)} unrouted nets")

# ---- Fill and write --------------------------------------------------
tcl(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
tcl("global_connect")
tcl("check_placement -verbose")
design.writeDb(os.path.join(results, "6_1_fill.odb"))
