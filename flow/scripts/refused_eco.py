# ----------------------------------------------------------------------
# refused_eco.py
# REFUSED counter cones copied into the released top
# ----------------------------------------------------------------------

import json
import os
import re
import shutil
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
source = os.environ["PBUF_REFUSED_SOURCE"]
patch_path = os.environ["PBUF_REFUSED_PATCH"]
chains_path = os.environ["PBUF_REFUSED_CHAINS"]
for needed in [f"{source}/{name}" for name in ("6_final.odb", "6_final.spef", "5_route.sdc", "6_1_fill.sdc")] + \
              [patch_path, chains_path]:
    if not os.path.exists(needed):
        print(f"[ERROR FLW-0860] refused_eco: {needed} is missing", flush=True)
        sys.exit(1)

tech = Tech()
design = Design(tech)
summary = []


def note(text):
    print(f"[INFO FLW-0861] refused_eco: {text}", flush=True)
    summary.append(text)


def stop(text):
    print(f"[ERROR FLW-0860] refused_eco: {text}", flush=True)
    sys.exit(1)


def command(text):
    if design.evalTclString(f"catch {{{text}}} ::refused_message") != "0":
        stop(f"{text.split()[0]} failed: {design.evalTclString('set ::refused_message')}")
    return design.evalTclString("set ::refused_message")


# ---- Design and parasitics -------------------------------------------
# The SPEF is read at each corner and ahead of the SDC, as in the release's
# own ECO, because the port budgets are set from the clock arrivals that
# the SDC finds when it is read.
command(f"set_thread_count {os.environ['NUM_CORES']}")
command("source $::env(SCRIPTS_DIR)/util.tcl")
command("source $::env(SCRIPTS_DIR)/read_liberty.tcl")
command(f"read_db {source}/6_final.odb")
command("source $::env(PLATFORM_DIR)/setRC.tcl")
command("set_dont_use $::env(DONT_USE_CELLS)")
for corner in ("slow", "fast"):
    command(f"read_spef -corner {corner} {source}/6_final.spef")
command("set ::clock_tree_built 1")
command("source $::env(PBUF_FLOW_SDC)")
command("set_propagated_clock [all_clocks]")

block = design.getBlock()
database = tech.getDB()
microns = block.getDbUnitsPerMicron()


def slack():
    setup = float(command("sta::worst_slack -max"))
    hold = float(command("sta::worst_slack -min"))
    return setup, hold


def limits():
    return int(command("sta::max_slew_violation_count")) + int(command("sta::max_capacitance_violation_count"))


slack_before = slack()
limits_before = limits()
note(f"before the edit: worst setup {slack_before[0]:+.1f} ps, worst hold {slack_before[1]:+.1f} ps, "
     f"{limits_before} slew and capacitance misses")

# ---- Start state -----------------------------------------------------
start = {}
start_pins = {}
for inst in block.getInsts():
    start[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
    start_pins[inst.getName()] = {iterm.getMTerm().getName(): iterm.getNet().getName()
                                  for iterm in inst.getITerms() if iterm.getNet() is not None}


def net_pins(net):
    return sorted([f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()] +
                  [bterm.getName() for bterm in net.getBTerms()])


start_nets = {net.getName(): net_pins(net) for net in block.getNets() if not net.isSpecial()}

# The fill goes, as in the release's ECO, and the route step fills again.
command("remove_fillers")
kept = {inst.getName() for inst in block.getInsts()}
fillers = {name for name in start if name not in kept}
command("global_route -start_incremental")

# ---- Cells from the patched netlist ----------------------------------
with open(patch_path) as handle:
    patch = json.load(handle)


def find_master(name):
    master = database.findMaster(name)
    if master is None:
        stop(f"no master {name}")
    return master


def create_inst(master, name):
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        stop(f"an instance named {name} is already in the database")
    return inst


new_nets = {}


def cone_net(name):
    if name not in new_nets:
        db_name = "refused_" + re.sub(r"[^A-Za-z0-9_.]", "_", name)
        net = odb.dbNet_create(block, db_name)
        if net is None:
            stop(f"a net named {db_name} is already in the database")
        new_nets[name] = net
    return new_nets[name]


leaves = patch["leaves"]
leaf_loads = {}
created = []


def attach(iterm, name):
    if name in leaves:
        leaf_loads.setdefault(name, []).append(iterm)
    else:
        iterm.connect(cone_net(name))


# New flops are created as the scan flops of the flow's swap, same drive
# and Vt, with their names from the patched netlist. A cone input read
# from a new flop is its output net.
new_flops = []
for register in patch["registers"]:
    if register["status"] != "new":
        continue
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", register["master"])
    if match is None:
        stop(f"{register['name']} is a {register['master']}, which has no scan twin")
    inst = create_inst(find_master(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"), register["name"])
    created.append(inst)
    new_flops.append((inst, register))
    inst.findITerm("QN").connect(cone_net(register["output"]))
for name, leaf in list(leaves.items()):
    if leaf["kind"] == "register" and leaf["pin"] == "QN" and \
       any(register["name"] == leaf["name"] for _, register in new_flops):
        output = next(register["output"] for _, register in new_flops if register["name"] == leaf["name"])
        new_nets[name] = cone_net(output)
        del leaves[name]

for cell in patch["cells"]:
    inst = create_inst(find_master(cell["master"]), "refused_" + cell["name"])
    created.append(inst)
    for pin, name in cell["pins"].items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            stop(f"{cell['master']} has no pin {pin}")
        if iterm.isOutputSignal():
            iterm.connect(cone_net(name))
        else:
            attach(iterm, name)

changed_pins = set()
replaced = {}
for register in patch["registers"]:
    inst = block.findInst(register["name"])
    if inst is None:
        stop(f"register {register['name']} is not in the database")
    if register["status"] == "changed":
        pin = inst.findITerm("D")
        replaced[register["name"]] = pin.getNet()
        pin.disconnect()
        changed_pins.add(f"{register['name']}/D")
    attach(inst.findITerm("D"), register["pins"]["D"])

# Constants of the cones get a tie cell each.
for name, leaf in list(leaves.items()):
    if leaf["kind"] == "constant" and name in leaf_loads:
        tie = "TIEHIx1_ASAP7_75t_R" if leaf["value"] == "1" else "TIELOx1_ASAP7_75t_R"
        inst = create_inst(find_master(tie), f"refused_tie_{len(created)}")
        created.append(inst)
        inst.findITerm("H" if leaf["value"] == "1" else "L").connect(cone_net(name))
        for iterm in leaf_loads.pop(name):
            iterm.connect(cone_net(name))

for name, net in new_nets.items():
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or len(net.getITerms()) < 2:
        stop(f"cone net {name} has {len(drivers)} drivers and {len(net.getITerms()) - len(drivers)} loads")


# ---- Cone inputs -----------------------------------------------------
def leaf_source(name):
    leaf = leaves[name]
    if leaf["kind"] == "port":
        bterm = block.findBTerm(leaf["name"])
        if bterm is None or bterm.getNet() is None:
            stop(f"port {leaf['name']} is missing")
        return bterm.getNet()
    inst = block.findInst(leaf["name"])
    if inst is None or inst.findITerm(leaf["pin"]) is None or inst.findITerm(leaf["pin"]).getNet() is None:
        stop(f"cone input {leaf['name']}/{leaf['pin']} is not in the database")
    return inst.findITerm(leaf["pin"]).getNet()


def center(item):
    box = item.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def driver_place(net):
    inst = net_driver(net)
    if inst is not None:
        return center(inst)
    return center(net.getBTerms()[0])


# The nets that carry a cone input: its driver's net and the nets behind
# the buffers on it.
def carriers(net):
    found = [net]
    names = {net.getName()}
    for current in found:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"^(BUF|HB)", inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None and output.getSigType() != "CLOCK" and output.getName() not in names:
                    found.append(output)
                    names.add(output.getName())
    return found


leaf_nets = {name: leaf_source(name) for name in leaf_loads}

# ---- Placement -------------------------------------------------------
# Each new cell starts at the mean place of the cells it connects to, in
# a few rounds, so that the cones settle beside the logic they read and
# the registers they feed. The legalizer then moves only new cells.
fixed = {}
for name, net in leaf_nets.items():
    fixed.setdefault(name, []).append(driver_place(net))
for register in patch["registers"]:
    if register["status"] == "changed":
        fixed.setdefault(register["pins"]["D"], []).append(center(block.findInst(register["name"])))

members = {}
for inst in created:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            members.setdefault(net.getName(), set()).add(inst.getName())
for name, iterms in leaf_loads.items():
    for iterm in iterms:
        members.setdefault(name, set()).add(iterm.getInst().getName())
by_name = {inst.getName(): inst for inst in created}
fixed_by_net = {}
for name, places in fixed.items():
    key = name if name in leaf_loads else cone_net(name).getName()
    fixed_by_net[key] = places
links = {inst.getName(): [] for inst in created}
for net, names in members.items():
    for name in names:
        if name in links:
            links[name].append(net)

all_fixed = [place for places in fixed_by_net.values() for place in places]
start_place = (sum(x for x, _ in all_fixed) / len(all_fixed), sum(y for _, y in all_fixed) / len(all_fixed))
place = {name: start_place for name in links}
for _ in range(40):
    for name, nets in links.items():
        points = []
        for net in nets:
            others = [place[other] for other in members[net] if other != name and other in place]
            others += fixed_by_net.get(net, [])
            if others:
                points.append((sum(x for x, _ in others) / len(others), sum(y for _, y in others) / len(others)))
        if points:
            place[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

# The top's rows lie in the region between the partition rows, so a
# place pulled toward a north or south pin is brought back into it. A
# place on a macro, or within its 2 um halo, goes to the nearest edge of
# that halo, so that the legalizer does not carry the cell far.
halo = 2 * microns
blocks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
row_boxes = [row.getBBox() for row in block.getRows()]
region = (min(box.xMin() for box in row_boxes), min(box.yMin() for box in row_boxes),
          max(box.xMax() for box in row_boxes), max(box.yMax() for box in row_boxes))
for name, (x, y) in place.items():
    x = min(max(x, region[0] + halo), region[2] - halo)
    y = min(max(y, region[1] + halo), region[3] - halo)
    for box in blocks:
        if box.xMin() - halo < x < box.xMax() + halo and box.yMin() - halo < y < box.yMax() + halo:
            x, y = min([(box.xMin() - halo, y), (box.xMax() + halo, y), (x, box.yMin() - halo),
                        (x, box.yMax() + halo)], key=lambda point: abs(point[0] - x) + abs(point[1] - y))
    place[name] = (x, y)

# ---- Spreading -------------------------------------------------------
# The mean places gather the cones in a few microns: in the edit of the
# second route of runs/refused_eco_1.rst, 252 new cells lay in one 10 um
# square, which they filled to 0.84 of its area, and that route stalled
# near a hundred markers. Each new cell therefore takes the nearest
# 5 um square of the rows whose cell area, with the cells already there,
# stays within the top's placement density (PLACE_DENSITY). Squares on a
# macro or its halo take none. The most connected cells go first, so the
# cells pushed outward are those with the fewest links.
density = float(os.environ["PLACE_DENSITY"])
square = 5 * microns
used = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or inst.getName() in by_name or not inst.isPlaced() or \
       master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL", "CORE_WELLTAP"):
        continue
    x, y = inst.getLocation()
    key = (x // square, y // square)
    used[key] = used.get(key, 0) + master.getWidth() * master.getHeight()


def square_open(key):
    x0, y0 = key[0] * square, key[1] * square
    if x0 < region[0] or y0 < region[1] or x0 + square > region[2] or y0 + square > region[3]:
        return False
    return not any(box.xMin() - halo < x0 + square and box.xMax() + halo > x0 and
                   box.yMin() - halo < y0 + square and box.yMax() + halo > y0 for box in blocks)


reach = 16
offsets = sorted(((i, j) for i in range(-reach, reach + 1) for j in range(-reach, reach + 1)),
                 key=lambda offset: (abs(offset[0]) + abs(offset[1]), offset))
limit = density * square * square
spread_far = 0
for name in sorted(place, key=lambda name: (-len(links[name]), name)):
    x, y = place[name]
    master = by_name[name].getMaster()
    area = master.getWidth() * master.getHeight()
    home = (int(x) // square, int(y) // square)
    for offset in offsets:
        key = (home[0] + offset[0], home[1] + offset[1])
        if square_open(key) and used.get(key, 0) + area <= limit:
            break
    else:
        stop(f"no 5 um square within {reach * 5} um of {name} has room for it")
    used[key] = used.get(key, 0) + area
    x = min(max(x, key[0] * square + master.getWidth() / 2), (key[0] + 1) * square - master.getWidth() / 2)
    y = min(max(y, key[1] * square + master.getHeight() / 2), (key[1] + 1) * square - master.getHeight() / 2)
    spread_far = max(spread_far, abs(x - place[name][0]) + abs(y - place[name][1]))
    place[name] = (x, y)
note(f"new cells spread to 5 um squares of at most {density:.2f} use, {spread_far / microns:.1f} um at most "
     "from their mean places")

for name, (x, y) in place.items():
    inst = by_name[name]
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    x = min(max(int(x - width / 2), region[0]), region[2] - width)
    y = min(max(int(y - height / 2), region[1]), region[3] - height)
    place[name] = (x, y)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def legalize():
    locked = [inst for inst in block.getInsts()
              if inst.getName() in start and inst.getPlacementStatus() == "PLACED"]
    for inst in locked:
        inst.setPlacementStatus("LOCKED")
    command("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")


legalize()
moves = {name: (abs(by_name[name].getLocation()[0] - x) + abs(by_name[name].getLocation()[1] - y)) / microns
         for name, (x, y) in place.items()}
farthest = max(moves, key=moves.get)
note(f"{len(created)} new cells placed, the legalizer moved them {moves[farthest]:.1f} um at most "
     f"({farthest}, from {place[farthest][0] / microns:.1f}, {place[farthest][1] / microns:.1f} um)")

# ---- Cone inputs connected -------------------------------------------
# Each cone input takes the carrier net whose driver lies nearest its new
# loads. An input with more than a few new loads reaches them through a
# buffer of its own, so that the released net, which the repair may not
# touch, gains one load and the repair can size the new side freely.
buffers = []


# Loads $iterms of released net $net hang on a new buffer beside them.
def buffered(net, iterms, name, master):
    places = [center(iterm.getInst()) for iterm in iterms]
    buffer = create_inst(find_master(master), f"refused_{name}_buffer_{len(buffers)}")
    buffer.setLocation(int(sum(p[0] for p in places) / len(places)), int(sum(p[1] for p in places) / len(places)))
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    output = cone_net(f"{name}_{len(buffers)}")
    buffer.findITerm("Y").connect(output)
    buffers.append(buffer)
    for iterm in iterms:
        iterm.connect(output)


taken_leaves = {}
for name, iterms in leaf_loads.items():
    places = [center(iterm.getInst()) for iterm in iterms]
    x = sum(p[0] for p in places) / len(places)
    y = sum(p[1] for p in places) / len(places)
    net = min(carriers(leaf_nets[name]),
              key=lambda candidate: abs(driver_place(candidate)[0] - x) + abs(driver_place(candidate)[1] - y))
    taken_leaves[net.getName()] = taken_leaves.get(net.getName(), 0) + len(iterms)
    if len(iterms) > 4:
        buffered(net, iterms, "input", "BUFx2_ASAP7_75t_R")
    else:
        for iterm in iterms:
            iterm.connect(net)
note(f"{len(leaf_loads)} cone inputs read from {len(taken_leaves)} nets of the released top, "
     f"{len(buffers)} of them through a buffer")


# ---- Clocks ----------------------------------------------------------
# A new flop's clock pin joins the nearest leaf net of its own clock: a
# net of buffers under the same port, or under the same clock gate, that
# already clocks flops. No clock cell is added or moved.
origins = {}


def clock_origin(net):
    path = []
    origin = None
    while net is not None and len(path) < 64:
        if net.getName() in origins:
            origin = origins[net.getName()]
            break
        path.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            origin = (ports[0], None)
            break
        driver = net_driver(net)
        if driver is None:
            break
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            origin = ("gate", driver.getName())
            break
        if not re.match(r"^(BUF|HB|INV|CKINV)", master):
            break
        net = driver.findITerm("A").getNet()
    for name in path:
        origins[name] = origin
    return origin


def clock_top(origin):
    while origin is not None and origin[0] == "gate":
        gate = block.findInst(origin[1])
        origin = clock_origin(gate.findITerm("CLK").getNet())
    return origin[0] if origin else None


leaf_clocks = {}
for inst in block.getInsts():
    if inst.getName() in start and re.match(r"^SDFH", inst.getMaster().getName()):
        net = inst.findITerm("CLK").getNet()
        if net is not None and net_driver(net) is not None and \
           re.match(r"^(BUF|HB)", net_driver(net).getMaster().getName()):
            leaf_clocks[net.getName()] = net

flop_clock = {}
for inst, register in new_flops:
    wanted = register["clock"]
    target = (wanted["name"], None) if wanted["kind"] == "port" else ("gate", wanted["name"])
    candidates = [net for net in leaf_clocks.values() if clock_origin(net) == target]
    if not candidates:
        stop(f"no leaf net of clock {wanted['name']} for {inst.getName()}")
    x, y = center(inst)
    net = min(candidates, key=lambda candidate: abs(driver_place(candidate)[0] - x) +
              abs(driver_place(candidate)[1] - y))
    inst.findITerm("CLK").connect(net)
    flop_clock[inst.getName()] = clock_top(target)
note(f"{len(new_flops)} new flops hung on {len({i.findITerm('CLK').getNet().getName() for i, _ in new_flops})} "
     f"leaf nets of the released clock trees")

# ---- Scan ------------------------------------------------------------
# The released chain list, with each chain's pclk flops after its lockup
# latch. A new flop goes after the nearest chain flop of its own clock,
# never straight after a synchronizer's first stage.
FIRST_STAGE = re.compile(r"(^|[./])stage(\\?\[\d+\\?\])?(\$|$|\.)")
chains = []
with open(chains_path) as handle:
    for line in handle:
        heading = re.match(r"^chain (\d+) length (\d+) (\S+) -> (\S+)$", line.rstrip("\n"))
        if heading:
            chains.append({"header": heading.groups(), "members": []})
        elif line.startswith("  ") and chains:
            text = line.strip()
            chains[-1]["members"].append({"name": text.split(" ")[0], "text": text, "latch": " (" in text})
        elif line.strip():
            stop(f"unparsed line in {chains_path}: {line.strip()}")
if not chains:
    stop(f"no chain in {chains_path}")

for chain in chains:
    domain = "clk"
    for member in chain["members"]:
        if member["latch"]:
            domain = "pclk"
        elif block.findInst(member["name"]) is None:
            stop(f"chain flop {member['name']} is not in the database")
        member["domain"] = domain

scan_enables = {}
for inst in block.getInsts():
    if inst.getName() in start and re.match(r"^SDFH", inst.getMaster().getName()):
        net = inst.findITerm("SE").getNet()
        if net is not None:
            scan_enables[inst.getName()] = (center(inst), net)


chain_sinks = []


# A chain that has grown 5% past the final mean takes no more new flops
# while a shorter chain has a flop of the same clock, so that the balance
# keeps some of its 10%.
def chain_length(chain):
    return sum(1 for member in chain["members"] if not member["latch"])


final_mean = (sum(chain_length(chain) for chain in chains) + len(new_flops)) / len(chains)


def feeds(net, target, depth=0):
    if net is None or depth > 4:
        return False
    driver = net_driver(net)
    if driver is None:
        return False
    if driver.getName() == target:
        return True
    if re.match(r"^(BUF|HB|INV)", driver.getMaster().getName()):
        return feeds(driver.findITerm("A").getNet(), target, depth + 1)
    return False


enable_loads = {}
for inst, register in sorted(new_flops, key=lambda pair: pair[0].getName()):
    x, y = center(inst)
    nearest = min(scan_enables.values(), key=lambda item: abs(item[0][0] - x) + abs(item[0][1] - y))
    enable_loads.setdefault(nearest[1].getName(), (nearest[1], []))[1].append(inst.findITerm("SE"))

    domain = flop_clock[inst.getName()]
    options = []
    for chain in chains:
        for index, member in enumerate(chain["members"]):
            if not member["latch"] and member["domain"] == domain and not FIRST_STAGE.search(member["name"]):
                member_x, member_y = center(block.findInst(member["name"]))
                options.append((abs(member_x - x) + abs(member_y - y), chain["header"][0], index, chain))
    if not options:
        stop(f"no chain flop of clock {domain} for {inst.getName()}")
    short = [option for option in options if chain_length(option[3]) < 1.05 * final_mean]
    _, _, index, chain = min(short or options, key=lambda option: option[:3])
    before = chain["members"][index]["name"]
    if index + 1 < len(chain["members"]):
        following = chain["members"][index + 1]
        sink = block.findInst(following["name"]).findITerm("D" if following["latch"] else "SI")
        sink_name = f"{following['name']}/{sink.getMTerm().getName()}"
    else:
        sink = block.findBTerm(chain["header"][3])
        sink_name = chain["header"][3]
    link = sink.getNet()
    if not feeds(link, before):
        stop(f"chain list and database differ after {before}: {sink_name} is not fed from it")
    sink.disconnect()
    inst.findITerm("SI").connect(link)
    chain_sinks.append(inst.findITerm("SI"))
    sink.connect(inst.findITerm("QN").getNet())
    changed_pins.add(sink_name)
    chain["members"].insert(index + 1, {"name": inst.getName(), "text": inst.getName(), "latch": False,
                                        "domain": domain})

# The scan enable tree was buffered for its released loads, so the new
# flops near one of its nets share a buffer of their own on it.
for net, iterms in enable_loads.values():
    if len(iterms) > 4:
        buffered(net, iterms, "scan_enable", "BUFx4_ASAP7_75t_R")
    else:
        for iterm in iterms:
            iterm.connect(net)

lengths = [chain_length(chain) for chain in chains]
mean = sum(lengths) / len(lengths)
if any(abs(length - mean) > 0.10 * mean for length in lengths):
    stop(f"chain lengths {lengths} leave 10% of their mean {mean:.1f}")
note(f"scan chains of {min(lengths)} to {max(lengths)} flops, mean {mean:.1f}")

with open(f"{reports}/scan_chains.txt", "w") as handle:
    for chain, length in zip(chains, lengths):
        number, _, scan_in, scan_out = chain["header"]
        handle.write(f"chain {number} length {length} {scan_in} -> {scan_out}\n")
        for member in chain["members"]:
            handle.write(f"  {member['text']}\n")

# ---- Sweep -----------------------------------------------------------
# Cells of the replaced cones that no longer drive anything are removed,
# from each changed register's old D net back toward registers and ports.
# Cells that still drive other logic stay.
removed = []
pending = [(net.getName(), name) for name, net in replaced.items() if net is not None]
while pending:
    net_name, owner = pending.pop()
    net = block.findNet(net_name)
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    driver = net_driver(net)
    if driver is None or driver.getName() not in start or driver.getMaster().isBlock() or \
       driver.getMaster().isSequential() or re.match(r"^(ICG|TAP|FILL|DECAP)", driver.getMaster().getName()):
        if driver is None and not net.getITerms():
            odb.dbNet_destroy(net)
        continue
    outputs = [iterm.getNet().getName() for iterm in driver.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None]
    if any(name != net_name and (block.findNet(name).getBTerms() or
                                 any(i.isInputSignal() for i in block.findNet(name).getITerms()))
           for name in outputs):
        continue
    inputs = [iterm.getNet().getName() for iterm in driver.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None and not iterm.getNet().isSpecial()]
    removed.append((driver.getName(), driver.getMaster().getName(), owner))
    odb.dbInst_destroy(driver)
    for name in outputs:
        other = block.findNet(name)
        if other is not None and not other.getITerms() and not other.getBTerms():
            odb.dbNet_destroy(other)
    pending.extend((name, owner) for name in inputs)

with open(f"{results}/6_0_refused_removed.txt", "w") as handle:
    for name, master, owner in removed:
        handle.write(f"{name} {master} left without load in the replaced fan-in cone of {owner}\n")
note(f"{len(removed)} cells of the replaced cones removed")

legalize()

# ---- Repair ----------------------------------------------------------
# Only new cells and new nets may change. Every start cell and start net
# is held, but for the scan links that a new flop now reads, where a hold
# buffer may be needed ahead of its scan input. The new nets are given a
# wire load from their placed span, since they have no parasitics until
# the route is extracted.
held = []
scan_links = {sink.getNet().getName() for sink in chain_sinks}
for inst in block.getInsts():
    if inst.getName() in start and not inst.isDoNotTouch():
        inst.setDoNotTouch(True)
        held.append(inst)
for net in block.getNets():
    if net.getName() in start_nets and net.getName() not in scan_links and not net.isSpecial() and \
       not net.isDoNotTouch():
        net.setDoNotTouch(True)
        held.append(net)

wire_cap = float(os.environ["PBUF_REFUSED_WIRE_CAP"])
for net in new_nets.values():
    places = [center(iterm.getInst()) for iterm in net.getITerms()]
    span = (max(p[0] for p in places) - min(p[0] for p in places) +
            max(p[1] for p in places) - min(p[1] for p in places)) / microns
    command(f"set_load {span * wire_cap:.3f} [get_nets {{{net.getName()}}}]")

slack_edit = slack()
note(f"after the edit, before repair: worst setup {slack_edit[0]:+.1f} ps, worst hold {slack_edit[1]:+.1f} ps")
command(f"repair_design -slew_margin {os.environ['PBUF_ECO_SLEW_MARGIN']} "
        f"-cap_margin {os.environ['PBUF_ECO_CAP_MARGIN']}")
command(f"repair_timing -setup -setup_margin {os.environ['PBUF_ECO_SETUP_MARGIN']} -verbose")
command(f"repair_timing -hold -hold_margin {os.environ['PBUF_ECO_HOLD_MARGIN']} -setup_margin 0 -verbose")
legalize()
command("check_placement -verbose")
for item in held:
    item.setDoNotTouch(False)

slack_after = slack()
limits_after = limits()
note(f"after repair: worst setup {slack_after[0]:+.1f} ps, worst hold {slack_after[1]:+.1f} ps, "
     f"{limits_after} slew and capacitance misses")
# Released nets that gain loads keep their extracted wires here, so their
# misses show only once the route is extracted.
if limits_after > limits_before:
    stop(f"the edit leaves {limits_after} slew and capacitance misses, {limits_before} before it")

# ---- Start cells kept ------------------------------------------------
swept = {name for name, _, _ in removed}
for name, (master, location, orient) in start.items():
    inst = block.findInst(name)
    if name in swept or name in fillers:
        if inst is not None:
            stop(f"removed cell {name} is still in the database")
        continue
    if inst is None:
        stop(f"start cell {name} was removed")
    if (inst.getMaster().getName(), inst.getLocation(), inst.getOrient()) != (master, location, orient):
        stop(f"start cell {name} was moved or resized")
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        now = iterm.getNet().getName() if iterm.getNet() is not None else None
        if now != start_pins[name].get(pin) and f"{name}/{pin}" not in changed_pins:
            stop(f"start pin {name}/{pin} moved from net {start_pins[name].get(pin)} to {now}")
added = [inst for inst in block.getInsts() if inst.getName() not in start]

# A written netlist cannot give a cell and a net one name.
net_names = {net.getName() for net in block.getNets()}
for inst in added:
    if inst.getName() in net_names:
        stop(f"new cell {inst.getName()} has the name of a net")
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "CLOCK" and iterm.getMTerm().getName() != "CLK":
            stop(f"new cell {inst.getName()} is on clock net {net.getName()}")
note(f"{len(added)} cells added ({len(new_flops)} flops, {len(patch['cells'])} cone cells, {len(buffers)} input "
     f"and scan enable buffers, {len(added) - len(created) - len(buffers)} repair buffers), {len(removed)} removed, "
     f"no start cell moved or resized")

# ---- Changed nets ----------------------------------------------------
# Every net on a new cell and every net whose pins changed loses its
# wires, and the incremental global route gives the route step its guides.
changed = {}
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            changed[net.getName()] = net
for net in block.getNets():
    if not net.isSpecial() and (net.getName() not in start_nets or net_pins(net) != start_nets[net.getName()]):
        changed[net.getName()] = net
for net in changed.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
rerouted = sum(1 for name in changed if name in start_nets)
note(f"{len(changed)} nets changed, {len(changed) - rerouted} new and {rerouted} of the released top")
command("global_route -end_incremental")
command(f"write_guides {results}/6_0_eco.guide")

# ---- Results ---------------------------------------------------------
command(f"write_db {results}/6_0_eco.odb")
with open(f"{results}/6_0_eco_cells.txt", "w") as handle:
    handle.write("".join(f"{inst.getName()}\n" for inst in added))
shutil.copy(f"{source}/5_route.sdc", f"{results}/5_route.sdc")
shutil.copy(f"{source}/6_1_fill.sdc", f"{results}/6_1_fill.sdc")
with open(f"{reports}/refused_eco.rpt", "w") as handle:
    handle.write("".join(f"{line}\n" for line in summary))
