#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_scan_sim.py
# Placed netlist written and every scan chain flushed
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tb", "scan", "pbuf_scan_tb.sv")
MODELS = os.path.join(ROOT, "tb", "models")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
TOOLS = ("openroad", "yosys", "iverilog", "vvp")

HEADER = re.compile(r"^chain (\d+) length (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\]( lockups \d+)?$")
MEMBER = re.compile(r"^  \S+$")
LOCKUP = re.compile(r"^  scan_lockup_\d+ \(lockup latch, \w+ to \w+\)$")

# Partition b takes slice ports 8b to 8b + 7.
PARTITIONS = {"u_bank0": 0, "u_bank1": 8, "u_bank2": 16, "u_bank3": 24}


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} ran past {timeout} s")
    with open(log, "w") as handle:
        handle.write(done.stdout + done.stderr)
    return done


# ---- Chain lists ------------------------------------------------------
# The flow's own list from stitching gives the length that each scan_out
# must show, independent of the chain report's trace.
def chain_lengths(path, expected_ports):
    if not os.path.isfile(path):
        fail(f"no chain list {path}")
    lengths, members, current = {}, {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                chain, length, port_in, port_out = (int(header.group(k)) for k in range(1, 5))
                if port_in != port_out or port_in in lengths:
                    fail(f"{path}:{number}: chain {chain} on ports {port_in} and {port_out}")
                current = port_in
                lengths[current], members[current] = length, 0
            elif LOCKUP.match(line) and current is not None:
                continue
            elif MEMBER.match(line) and current is not None:
                members[current] += 1
            else:
                fail(f"{path}:{number}: unparsed line '{line}'")
    if sorted(lengths) != sorted(expected_ports):
        fail(f"{path} lists ports {sorted(lengths)}, expected {sorted(expected_ports)}")
    for port, length in lengths.items():
        if members[port] != length:
            fail(f"{path}: chain on port {port} says length {length} and lists {members[port]} flops")
    return lengths


# ---- Netlist ----------------------------------------------------------
# Besides the netlist, the session lists each master with its count of
# signal pins, so that physical-only cells (taps, fill) get empty modules.
NETLIST_TCL = """read_db {{{database}}}
{damage}
write_verilog {{{netlist}}}
set masters [open {{{masters}}} w]
set seen {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  if {{[dict exists $seen [$master getName]]}} continue
  dict set seen [$master getName] 1
  set signals 0
  foreach mterm [$master getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ incr signals }}
  }}
  puts $masters "[$master getName] $signals"
}}
close $masters
"""


def write_netlist(database, damage, netlist):
    if not os.path.isfile(database):
        fail(f"no database {database}")
    masters = netlist + ".masters"
    script = netlist + ".tcl"
    for path in (netlist, masters):
        if os.path.exists(path):
            os.remove(path)
    with open(script, "w") as handle:
        handle.write(NETLIST_TCL.format(database=database, netlist=netlist, masters=masters,
                                        damage=f"source {{{damage}}}" if damage else ""))
    log = netlist + ".log"
    done = run(["openroad", "-no_init", "-no_splash", "-exit", script], log, 300)
    if done.returncode != 0 or not os.path.isfile(netlist) or "[ERROR" in done.stdout + done.stderr:
        fail(f"write_verilog from {database} failed, see {log}")
    used = {}
    with open(masters) as handle:
        for line in handle:
            name, signals = line.split()
            used[name] = int(signals)
    return used


# ---- Cell models ------------------------------------------------------
# Yosys builds each cell's function from the slow-corner Liberty of all
# three Vt. It leaves the clock gates out, whose model is the project's.
def write_cells(cells, work):
    libraries = sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*")))
    if len(libraries) != 15:
        fail(f"found {len(libraries)} slow-corner standard-cell libraries in {LIBERTY}, expected 15")
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    log = os.path.join(work, "cells.log")
    done = run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {cells}"], log, 300)
    if done.returncode != 0 or not os.path.isfile(cells):
        fail(f"yosys could not write the cell models, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-odb", required=True)
    parser.add_argument("--bank-chains", required=True)
    parser.add_argument("--top-odb")
    parser.add_argument("--top-chains")
    parser.add_argument("--damage", help="Tcl run on the database before it is written out")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        fail(f"missing {' '.join(missing)}")
    if options.damage and not os.path.isfile(options.damage):
        fail(f"no case {options.damage}")
    slice_level = options.top_odb is not None
    if slice_level and not options.top_chains:
        fail("--top-odb needs --top-chains")
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # ---- Expected lengths ----
    bank = chain_lengths(options.bank_chains, range(8))
    if slice_level:
        lengths = chain_lengths(options.top_chains, range(32, 40))
        for first in PARTITIONS.values():
            for port, length in bank.items():
                lengths[first + port] = length
    else:
        lengths = bank

    # ---- Sources ----
    sources = [BENCH]
    used = {}
    for level, database in (("pbuf_bank", options.bank_odb), ("pbuf_top", options.top_odb)):
        if database is None:
            continue
        netlist = os.path.join(work, f"{level}.v")
        damage = options.damage if level == ("pbuf_top" if slice_level else "pbuf_bank") else None
        used.update(write_netlist(os.path.abspath(database), damage, netlist))
        sources.append(netlist)
    stubs = os.path.join(work, "stubs.v")
    with open(stubs, "w") as handle:
        for name in sorted(name for name, signals in used.items() if signals == 0):
            handle.write(f"module {name} (); endmodule\n")
    cells = os.path.join(work, "cells.v")
    write_cells(cells, work)
    sources += [stubs, cells] + sorted(glob.glob(os.path.join(MODELS, "*.v")))

    # ---- Models ----
    # Every master needs a model. Liberty gives a clock gate no function,
    # so only the clock gate with a model of the project's can be used.
    defined = set()
    for path in sources[1:]:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    unmodelled = sorted(set(used) - defined)
    if not used or unmodelled:
        fail(f"no model for {', '.join(unmodelled[:5]) or 'any master'}")

    # ---- Compile ----
    image = os.path.join(work, "scan.vvp")
    if os.path.exists(image):
        os.remove(image)
    defines = ["-DPBUF_SCAN_TOP"] if slice_level else []
    log = os.path.join(work, "compile.log")
    done = run(["iverilog", "-g2012", "-o", image, "-s", "pbuf_scan_tb", *defines, *sources], log, 600)
    if done.returncode != 0:
        fail(f"iverilog stopped, see {log}")

    # ---- Shift ----
    plusargs = [f"+length{port}={length}" for port, length in sorted(lengths.items())]
    log = os.path.join(work, "shift.log")
    done = run(["vvp", "-N", image, *plusargs], log, 900)
    output = done.stdout + done.stderr
    for line in output.splitlines():
        if line.startswith(("scan shift:", "PASS", "FAIL")):
            print(line)
    passed = [line for line in output.splitlines() if line.startswith("PASS scan shift:")]
    if done.returncode != 0 or len(passed) != 1 or "FAIL" in output:
        fail(f"vvp exit {done.returncode}, see {log}")


if __name__ == "__main__":
    main()
