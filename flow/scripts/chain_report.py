# ----------------------------------------------------------------------
# chain_report.py
# Scan chains traced through a placed database
# ----------------------------------------------------------------------

# Run as: openroad -python -exit flow/scripts/chain_report.py ODB [REPORT]

import os
import re
import sys

import odb

BALANCE = 0.10

# Chain ports of each level, and at the top the partition that owns each
# group of eight slice ports.
LEVELS = {
    "pbuf_bank": {"first": 0, "chains": 8, "partitions": {}},
    "pbuf_top": {"first": 32, "chains": 8,
                 "partitions": {"u_bank0": 0, "u_bank1": 8, "u_bank2": 16, "u_bank3": 24}},
}

# Synthesis names the first flop of pbuf_sync and pbuf_reset_sync after
# their register stage, as in u_apb.u_run_done_sync.stage$_DFF_P_.
FIRST_STAGE = re.compile(r"(^|[./])stage(\\?\[\d+\\?\])?(\$|$|\.)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")

faults = []
lines = []


def plural(count, noun, ending="s"):
    return f"{count} {noun}{'' if count == 1 else ending}"


def say(text=""):
    lines.append(text)


def fault(text):
    faults.append(text)


# ---- Cells -----------------------------------------------------------
def master_name(inst):
    return inst.getMaster().getName()


def is_scan_flop(inst):
    return master_name(inst).startswith("SDFH")


def is_latch(inst):
    return master_name(inst).startswith(("DLL", "DHL"))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0].getNet() if len(inputs) == 1 else None


# ---- Forward trace ---------------------------------------------------
# From a net, through buffers and inverters, to the scan inputs, lockup
# latches, partition scan pins and ports that it reaches. Each sink
# carries the inversions on the way.
def forward(net):
    sinks, ports = [], []
    frontier, reached = [(net, 0)], set()
    while frontier:
        current, parity = frontier.pop()
        if current is None or current.getId() in reached:
            continue
        reached.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append((bterm.getName(), parity))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                sinks.append((iterm, parity))
            elif is_latch(inst) and pin == "D":
                sinks.append((iterm, parity))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                sinks.append((iterm, parity))
            elif PASS_THROUGH.match(master_name(inst)) and input_net(inst) is not None:
                step = 1 if INVERTING.match(master_name(inst)) else 0
                frontier.append((output_net(inst), parity + step))
    return sinks, ports


def sink_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# ---- Clock domains ---------------------------------------------------
# A clock pin is traced back through the tree's buffers and the clock
# gates to its port.
roots = {}


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    path = []
    root = None
    for _ in range(64):
        if net is None:
            break
        if net.getId() in roots:
            root = roots[net.getId()]
            break
        path.append(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        source = drivers[0].getInst()
        if master_name(source).startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master_name(source)):
            net = input_net(source)
        else:
            break
    for net_id in path:
        roots[net_id] = root
    return root


def clock_net(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else "none"


# ---- Clock gates -----------------------------------------------------
# Every clock gate must be held open by scan_en in shift, so its test
# enable is traced back through buffers to that port.
def gate_enable_root(inst):
    net = inst.findITerm("SE").getNet()
    for _ in range(16):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not master_name(drivers[0].getInst()).startswith(("BUF", "HB")):
            return None
        net = input_net(drivers[0].getInst())
    return None


# ---- Chain trace -----------------------------------------------------
def trace(block, port):
    chain = {"port": port, "flops": [], "lockups": [], "parity": 0, "broken": False}
    start = block.findBTerm(f"scan_in[{port}]")
    end = block.findBTerm(f"scan_out[{port}]")
    for name, bterm in ((f"scan_in[{port}]", start), (f"scan_out[{port}]", end)):
        if bterm is None:
            fault(f"port {name} is missing")
            chain["broken"] = True
        elif bterm.getNet() is None:
            fault(f"port {name} is not connected")
            chain["broken"] = True
    if chain["broken"]:
        return chain

    net, parity, seen, last = start.getNet(), 0, set(), f"scan_in[{port}]"
    while True:
        sinks, ports = forward(net)
        out = [p for p in ports if p[0] == end.getName()]
        if len(sinks) > 1 or (sinks and out):
            names = [sink_name(s[0]) for s in sinks] + [p[0] for p in out]
            fault(f"chain {port} forks after {last} into {', '.join(names[:3])}")
            chain["broken"] = True
            break
        if not sinks:
            if out:
                chain["parity"] = parity + out[0][1]
            else:
                fault(f"chain {port} breaks after {last}: net {net.getName()} reaches no scan input "
                      f"and not scan_out[{port}]")
                chain["broken"] = True
            break
        iterm, step = sinks[0]
        inst = iterm.getInst()
        parity += step
        if inst.getName() in seen:
            fault(f"chain {port} loops back to {inst.getName()}")
            chain["broken"] = True
            break
        seen.add(inst.getName())
        if inst.getMaster().isBlock():
            fault(f"chain {port} runs into partition pin {sink_name(iterm)}")
            chain["broken"] = True
            break
        if is_latch(inst):
            chain["lockups"].append((inst, len(chain["flops"])))
            net = inst.findITerm("Q").getNet()
        else:
            chain["flops"].append(inst)
            parity += 1
            net = inst.findITerm("QN").getNet()
        last = inst.getName()
        if net is None:
            fault(f"chain {port} breaks at {last}: its output is not connected")
            chain["broken"] = True
            break
    return chain


# ---- Synchronizer stages ---------------------------------------------
# The flop that a first stage feeds through buffers or inverters.
def second_stage(inst):
    loads = []
    frontier, reached = [inst.findITerm("QN").getNet()], set()
    while frontier:
        net = frontier.pop()
        if net is None or net.getId() in reached:
            continue
        reached.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if is_scan_flop(load) and iterm.getMTerm().getName() == "D":
                loads.append(load)
            elif PASS_THROUGH.match(master_name(load)):
                frontier.append(output_net(load))
    return loads


def check_chain_rules(chains, first_stages):
    for chain in chains:
        flops = chain["flops"]
        port = chain["port"]
        latch_at = {}
        for latch, position in chain["lockups"]:
            latch_at.setdefault(position, []).append(latch)

        # Lockup latch at every change of clock port, clocked by the
        # launching side so that it holds the bit for half a cycle.
        for index in range(1, len(flops)):
            launch, capture = clock_root(flops[index - 1]), clock_root(flops[index])
            if launch == capture:
                continue
            latches = latch_at.get(index, [])
            if not latches:
                fault(f"chain {port} passes from {launch} to {capture} at {flops[index].getName()} "
                      f"without a lockup latch")
            elif any(clock_root(latch) != launch for latch in latches):
                fault(f"chain {port} lockup latch before {flops[index].getName()} is not clocked by "
                      f"the launching clock {launch}")

        # A first stage never ends a chain and shifts straight into its
        # second stage.
        for index, inst in enumerate(flops):
            if inst.getName() not in first_stages:
                continue
            following = second_stage(inst)
            if index == len(flops) - 1:
                fault(f"chain {port} ends on synchronizer first stage {inst.getName()}")
            elif len(following) != 1:
                fault(f"synchronizer first stage {inst.getName()} feeds {len(following)} flops")
            elif flops[index + 1] != following[0]:
                fault(f"chain {port} shifts synchronizer first stage {inst.getName()} into "
                      f"{flops[index + 1].getName()}, not its second stage {following[0].getName()}")


# ---- Partition chains at the top -------------------------------------
def check_partitions(block, partitions):
    rows = []
    for name, base in partitions.items():
        inst = block.findInst(name)
        if inst is None:
            fault(f"partition {name} is missing")
            continue
        for index in range(8):
            port = base + index
            entry = block.findBTerm(f"scan_in[{port}]")
            exit_port = block.findBTerm(f"scan_out[{port}]")
            pin_in = inst.findITerm(f"scan_in[{index}]")
            pin_out = inst.findITerm(f"scan_out[{index}]")
            if None in (entry, exit_port, pin_in, pin_out):
                fault(f"partition chain {port} of {name} has a missing port or pin")
                continue
            sinks, _ = forward(entry.getNet()) if entry.getNet() is not None else ([], [])
            into = len(sinks) == 1 and sinks[0][0].getInst() == inst and \
                sinks[0][0].getMTerm().getName() == f"scan_in[{index}]"
            sinks_out, ports = forward(pin_out.getNet()) if pin_out.getNet() is not None else ([], [])
            out = not sinks_out and any(p[0] == exit_port.getName() for p in ports)
            if not into:
                fault(f"scan_in[{port}] does not reach {name}/scan_in[{index}] alone")
            if not out:
                fault(f"{name}/scan_out[{index}] does not reach scan_out[{port}] alone")
            rows.append((port, name, index, into and out))
    return rows


# ---- Report ----------------------------------------------------------
def domains_text(flops):
    counts = {}
    for inst in flops:
        root = clock_root(inst) or "untraced"
        counts[root] = counts.get(root, 0) + 1
    if len(counts) == 1:
        return next(iter(counts))
    return " + ".join(f"{root} {count}" for root, count in sorted(counts.items()))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: openroad -python -exit chain_report.py ODB [REPORT]")
    path = sys.argv[1]
    report = sys.argv[2] if len(sys.argv) == 3 else None
    if not os.path.isfile(path):
        print(f"FAIL chain report: no database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL chain report: no block in {path}")
        sys.exit(1)
    block = db.getChip().getBlock()
    design = block.getName()
    if design not in LEVELS:
        print(f"FAIL chain report: unknown level {design}")
        sys.exit(1)
    level = LEVELS[design]

    # ---- Cells ----
    insts = list(block.getInsts())
    scan_flops = [inst for inst in insts if is_scan_flop(inst)]
    plain = [inst for inst in insts if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not is_scan_flop(inst) and not is_latch(inst) and not master_name(inst).startswith("ICG")]
    latches = [inst for inst in insts if is_latch(inst)]
    first_stages = {inst.getName() for inst in scan_flops if FIRST_STAGE.search(inst.getName())}
    untraced = sorted({inst.getName() for inst in scan_flops + latches if clock_root(inst) is None})
    gates = [inst for inst in insts if master_name(inst).startswith("ICG")]
    closed = [inst.getName() for inst in gates if gate_enable_root(inst) != "scan_en"]

    # ---- Chains ----
    ports = range(level["first"], level["first"] + level["chains"])
    chains = [trace(block, port) for port in ports]
    check_chain_rules([chain for chain in chains if not chain["broken"]], first_stages)
    chained = {inst.getName() for chain in chains for inst in chain["flops"]}
    unchained = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    stray = [inst.getName() for inst in latches
             if inst not in [latch for chain in chains for latch, _ in chain["lockups"]]]
    # A broken chain's length is only the part before the break, so the
    # balance is judged on the whole chains.
    lengths = [len(chain["flops"]) for chain in chains]
    whole = [length for chain, length in zip(chains, lengths) if not chain["broken"]]
    mean = sum(whole) / len(whole) if whole else 0.0
    for chain, length in zip(chains, lengths):
        if not chain["broken"] and (mean == 0 or abs(length - mean) > BALANCE * mean):
            fault(f"chain {chain['port']} has {length} flops, outside 10% of the mean {mean:.1f}")
    if unchained:
        fault(f"{plural(len(unchained), 'scan flop')} on no chain, such as {', '.join(unchained[:3])}")
    if plain:
        fault(f"{plural(len(plain), 'flop')} without scan, such as {', '.join(i.getName() for i in plain[:3])}")
    if closed:
        fault(f"{plural(len(closed), 'clock gate')} without scan_en on the test enable, such as {', '.join(closed[:3])}")
    if untraced:
        fault(f"{plural(len(untraced), 'clock pin')} not traced to a port, such as {', '.join(untraced[:3])}")

    # ---- Summary ----
    say("Scan chain report")
    say()
    say(f"Design          {design}")
    say(f"Database        {os.path.abspath(path)}")
    say(f"Scan flops      {len(scan_flops)}, {len(chained)} on chains")
    say(f"Lockup latches  {len(latches) - len(stray)} on chains, {len(stray)} elsewhere")
    say(f"Clock domains   {domains_text(scan_flops) if scan_flops else 'none'}")
    say(f"Clock gates     {len(gates)}, {len(gates) - len(closed)} opened by scan_en")
    say(f"Mean length     {mean:.1f}, limit {BALANCE * mean:.1f} either side "
        f"({mean * (1 - BALANCE):.1f} to {mean * (1 + BALANCE):.1f})")
    say()

    # ---- Chains ----
    say(f"{'Chain':>5}  {'Scan in':<12} {'Scan out':<13} {'Length':>6}  {'From mean':>9}  "
        f"{'Lockups':>7}  {'Output':<8}  {'Domains':<20}  Last flop")
    for chain, length in zip(chains, lengths):
        port = chain["port"]
        if chain["broken"]:
            output = "broken"
        else:
            output = "inverted" if chain["parity"] % 2 else "true"
        deviation = 100.0 * (length - mean) / mean if mean else 0.0
        last = chain["flops"][-1].getName() if chain["flops"] else "none"
        say(f"{port:>5}  {f'scan_in[{port}]':<12} {f'scan_out[{port}]':<13} {length:>6}  {deviation:>+8.1f}%  "
            f"{len(chain['lockups']):>7}  {output:<8}  {domains_text(chain['flops']) or 'none':<20}  {last}")
    say()

    # ---- Lockup latches ----
    say(f"Lockup latches ({sum(len(c['lockups']) for c in chains)})")
    for chain in chains:
        for latch, position in chain["lockups"]:
            before = chain["flops"][position - 1] if position > 0 else None
            after = chain["flops"][position] if position < len(chain["flops"]) else None
            launch = clock_net(before) if before else "scan_in"
            capture = clock_net(after) if after else "scan_out"
            say(f"  {latch.getName():<24} chain {chain['port']:>2} at flop {position:>4}  "
                f"clocked from {clock_root(latch) or 'untraced'} ({clock_net(latch)}), {launch} to {capture}")
    say()

    # ---- Synchronizers ----
    say(f"Synchronizer first stages ({len(first_stages)})")
    for chain in chains:
        for index, inst in enumerate(chain["flops"]):
            if inst.getName() in first_stages:
                following = chain["flops"][index + 1].getName() if index + 1 < len(chain["flops"]) else "scan_out"
                say(f"  {inst.getName():<44} chain {chain['port']:>2} at flop {index:>4}, then {following}")
    say()

    # ---- Partitions ----
    if level["partitions"]:
        rows = check_partitions(block, level["partitions"])
        say(f"Partition chains ({len(rows)})")
        for port, name, index, ok in rows:
            state = "connected" if ok else "FAULT"
            say(f"  scan_in[{port}] -> {name}/scan_in[{index}], {name}/scan_out[{index}] -> scan_out[{port}]  {state}")
        say()

    # ---- Verdict ----
    if faults:
        say(f"FAIL chain report {design}: {plural(len(faults), 'fault')}")
        for text in faults:
            say(f"  {text}")
    else:
        deviation = max(abs(length - mean) for length in lengths) / mean
        say(f"PASS chain report {design}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
            f"within {100 * deviation:.1f}% of the mean, {plural(len(latches), 'lockup latch', 'es')}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    sys.exit(1 if faults else 0)


main()
