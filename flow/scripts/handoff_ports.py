#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_ports.py
# Slice Liberty against flat timing on edge ports
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing

PORTS_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_ports.tcl")

# Ports by the edge that the floorplan gives them, and the mode that
# times them. Scan inputs are timed only in shift, where scan_en is 1.
PORTS = [
    ("west",  "in_valid",      "func"),
    ("west",  "in_ready",      "func"),
    ("east",  "req_valid[0]",  "func"),
    ("east",  "span_valid[0]", "func"),
    ("east",  "rd_data[0]",    "func"),
    ("north", "paddr[0]",      "func"),
    ("north", "qm_valid",      "func"),
    ("north", "prdata[0]",     "func"),
    ("south", "scan_in[0]",    "shift"),
    ("south", "scan_in[32]",   "shift"),
    ("south", "scan_out[0]",   "func"),
]
CORNERS = {"SS": "slow", "FF": "fast"}
LOAD_FF = 10.0


class Failure(Exception):
    pass


# ======================================================================
# Liberty
# ======================================================================

def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            high = low + 1
            share = (point - index[low]) / (index[high] - index[low])
            return values[low] + share * (values[high] - values[low])
    raise Failure(f"no table entry for {point}")


def numbers(line):
    found = re.search(r'\("([^"]*)"\)', line)
    return [float(value) for value in found.group(1).split(",")]


# One figure a port: the larger setup or hold constraint of the two
# transitions, or the clock-to-output delay at the load of the sign-off
# constraints, larger and smaller of the two.
def liberty_figures(path, ports):
    arcs = {}
    pin = None
    timing = {}
    table = None
    if not os.path.isfile(path):
        raise Failure(f"no slice view {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            found = re.match(r'pin\("([^"]+)"\)', text)
            if found:
                pin = found.group(1)
                continue
            if pin not in ports:
                continue
            if text.startswith("timing()"):
                timing = {"tables": {}}
            elif text.startswith("related_pin"):
                timing["clock"] = text.split('"')[1]
            elif text.startswith("timing_type"):
                timing["type"] = text.split(":")[1].strip(" ;")
            elif re.match(r"(rise|fall)_constraint|cell_(rise|fall)", text):
                table = text.split("(")[0]
                timing["tables"][table] = {"index": [LOAD_FF]}
            elif text.startswith("index_1") and table:
                timing["tables"][table]["index"] = numbers(text)
            elif text.startswith("values") and table:
                entry = timing["tables"][table]
                entry["value"] = interpolate(entry["index"], numbers(text), LOAD_FF)
                table = None
            if "type" in timing and len(timing["tables"]) == 2 and all("value" in t for t in timing["tables"].values()):
                values = [entry["value"] for entry in timing["tables"].values()]
                kind = timing["type"]
                if kind in ("setup_rising", "hold_rising"):
                    arcs[(pin, kind.split("_")[0])] = (max(values), timing["clock"])
                elif kind == "rising_edge":
                    arcs[(pin, "max")] = (max(values), timing["clock"])
                    arcs[(pin, "min")] = (min(values), timing["clock"])
                else:
                    raise Failure(f"{path}:{number}: arc {kind} of {pin} is not read here")
                timing = {}
    return arcs


# ======================================================================
# Floorplan edges
# ======================================================================

def port_edges(def_path, ports):
    edges = {}
    with open(def_path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise Failure(f"{def_path} has no DIEAREA")
    low_x, low_y, high_x, high_y = (int(value) for value in die.groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if name not in ports:
            continue
        found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not found:
            raise Failure(f"{def_path}: port {name} is not placed")
        x, y = int(found.group(1)), int(found.group(2))
        distances = {"west": x - low_x, "east": high_x - x, "south": y - low_y, "north": high_y - y}
        edges[name] = min(distances, key=distances.get)
    return edges


# ======================================================================
# Flat runs
# ======================================================================

def flat_figures(options, repair, mode, corner, ports):
    figures_path = os.path.join(options.reports, f"{mode}_{corner}.ports")
    os.environ["HANDOFF_PORTS"] = " ".join(ports)
    os.environ["HANDOFF_PORTS_FIGURES"] = figures_path
    report = flat_timing.run_sta(options, repair, mode, corner)
    flat_timing.parse_report(report, "top")

    figures = {}
    with open(figures_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("flat", "underated") and len(fields) == 6:
                figures[(fields[0], fields[1], fields[2])] = (float(fields[3]), fields[4], fields[5])
            elif fields[0] in ("flat", "underated") and fields[3:] == ["none"]:
                raise Failure(f"{figures_path}:{number}: no {fields[2]} path through {fields[1]}")
            else:
                raise Failure(f"{figures_path}:{number}: unparsed line: {line.strip()}")
    for kind in ("flat", "underated"):
        for port in ports:
            for side in ("max", "min"):
                if (kind, port, side) not in figures:
                    raise Failure(f"{figures_path}: no {kind} {side} figure for {port}")
    return figures


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # The flat timing script is run with this one's port reads appended.
    flat_timing.TCL_SCRIPT = PORTS_SCRIPT
    options = argparse.Namespace(level="top", signoff=os.path.abspath(arguments.signoff),
                                 reports=os.path.abspath(arguments.work), timeout=arguments.timeout,
                                 corners=list(CORNERS))
    os.makedirs(options.reports, exist_ok=True)
    names = [port for _, port, _ in PORTS]

    try:
        edges = port_edges(arguments.def_path, names)
        for edge, port, _ in PORTS:
            if edges.get(port) != edge:
                raise Failure(f"{port} is placed on the {edges.get(port, 'no')} edge, not the {edge}")

        repair, _ = flat_timing.separate_port_nets(options)
        rows = []
        for corner, view in CORNERS.items():
            liberty = liberty_figures(os.path.join(arguments.views, f"pbuf_top_{view}.lib"), set(names))
            for mode in sorted({mode for _, _, mode in PORTS}):
                chosen = [port for _, port, port_mode in PORTS if port_mode == mode]
                figures = flat_figures(options, repair, mode, corner, chosen)
                for edge, port, _ in [entry for entry in PORTS if entry[2] == mode]:
                    for side in ("max", "min"):
                        check = side
                        if (port, side) not in liberty:
                            check = "setup" if side == "max" else "hold"
                        if (port, check) not in liberty:
                            raise Failure(f"pbuf_top_{view}.lib has no {check} arc for {port}")
                        value, clock = liberty[(port, check)]
                        flat, start, end = figures[("flat", port, side)]
                        underated = figures[("underated", port, side)][0]
                        rows.append((edge, port, mode, corner, check, clock, value, flat, underated, start, end))
    except (flat_timing.Failure, Failure) as failure:
        print(f"handoff_ports: FAIL {failure}")
        return 1

    lines = ["Slice Liberty against flat timing, in ps, flat minus Liberty as difference", ""]
    header = ("edge", "port", "mode", "corner", "check", "clock", "liberty", "flat", "difference",
              "underated", "difference", "flat path")
    lines.append("{:<6} {:<14} {:<6} {:<6} {:<6} {:<5} {:>9} {:>9} {:>10} {:>9} {:>10}  {}".format(*header))
    for edge, port, mode, corner, check, clock, value, flat, underated, start, end in rows:
        lines.append(f"{edge:<6} {port:<14} {mode:<6} {corner:<6} {check:<6} {clock:<5} {value:>9.2f} "
                     f"{flat:>9.2f} {flat - value:>+10.2f} {underated:>9.2f} {underated - value:>+10.2f}  "
                     f"{start} -> {end}")
    path = os.path.join(options.reports, "comparison.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff_ports: {len(rows)} figures compared, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
