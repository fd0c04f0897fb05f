#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_collar.py
# Collar mux levels and read capture on final netlists
# ----------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

# ======================================================================
# Design rules
# ======================================================================

MACRO_TYPES = ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_32x46")
MACRO_COUNT = 39

# One 2:1 select: a MUX, AO or OA cell, or two simple gates in series.
GATE_LIMIT = 2

SELECT_REGISTER = {
    "pbuf_bank": "mbist_run_q",
    "pbuf_top":  "u_mbist.run",
}

# Functional mode holds these ports at 0, as the func mode constraints do.
TEST_PORTS = ("test_mode", "scan_en")

# The RTL ties the register files' write mask, so no collar drives it.
UNCOLLARED_PINS = ("wmask_in",)

# {unit} is the macro's wrapper owner, such as g_span_log[2].u_span_log.
CAPTURE_REGISTER = {
    "fakeram_256x64":     r"rd_data\[\d+\]",
    "fakeram7_256x32":    r"u_reclaim\.u_walk\.g_lane\[\d+\]\.u_lane\.",
    "fakeregfile_128x64": r"u_free_list\.g_queue\[\d+\]\.u_queue\.g_head\[\d+\]\.half_slot\[",
    "fakeregfile_32x46":  r"{unit}\.out_record\[",
}

# Bits written as zero and never read: page-table word above the 20-bit
# entry, free-list slot bits above the 9-bit page, span-log bits above
# the 18-bit record. They go to the comparator only.
UNUSED_READ_BITS = {
    "fakeram_256x64":     set(),
    "fakeram7_256x32":    set(range(20, 32)),
    "fakeregfile_128x64": {16 * slot + bit for slot in range(4) for bit in range(9, 16)},
    "fakeregfile_32x46":  set(range(18, 46)),
}


class CheckError(Exception):
    pass


# ======================================================================
# Liberty
# ======================================================================

LIBERTY_PATTERNS = ("asap7sc7p5t_*_RVT_TT_*.lib*",
                    "asap7sc7p5t_*_LVT_TT_*.lib*",
                    "asap7sc7p5t_*_SLVT_TT_*.lib*")

GROUP_RE     = re.compile(r'^\s*(cell|pin|bus|type|ff|latch|statetable)\s*\((.*)\)\s*\{')
ATTRIBUTE_RE = re.compile(r'^\s*(direction|function|bit_width|bus_type|clock|clock_gating_integrated_cell)'
                          r'\s*:\s*"?([^";]*)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name       = name
        self.inputs     = []
        self.outputs    = {}
        self.clocks     = set()
        self.sequential = False

    def kind(self):
        if self.name in MACRO_TYPES:
            return "macro"
        if self.sequential:
            return "register"
        if not self.inputs:
            return "tie"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = re.sub(r"[\s()]", "", next(iter(self.outputs.values())))
            if function == self.inputs[0]:
                return "buffer"
            if function == "!" + self.inputs[0]:
                return "inverter"
        return "logic"


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    widths = {}
    cell = None
    group = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = GROUP_RE.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    group = None
                elif kind in ("pin", "bus") and cell is not None:
                    group = {"name": name, "bus": kind == "bus"}
                elif kind == "type":
                    group = {"type": name}
                elif cell is not None:
                    cell.sequential = True
                continue

            match = ATTRIBUTE_RE.match(line)
            if not match:
                continue
            key, value = match.group(1), match.group(2).strip()
            if key == "clock_gating_integrated_cell" and cell is not None:
                cell.sequential = True
            if group is None:
                continue
            if "type" in group:
                if key == "bit_width":
                    widths[group["type"]] = int(value)
                continue
            group[key] = value
            if key in ("direction", "bus_type"):
                add_pin(cell, group, widths)
            if key == "function" and group.get("direction") == "output":
                for bit in group.get("bits", []):
                    cell.outputs[bit] = value
            if key == "clock" and value == "true":
                cell.clocks.add(group["name"])


def add_pin(cell, group, widths):
    if group.get("bits") or "direction" not in group:
        return
    if group["bus"] and "bus_type" not in group:
        return
    bits = [group["name"]]
    if group["bus"]:
        bits = [f'{group["name"]}[{bit}]' for bit in range(widths[group["bus_type"]])]
    group["bits"] = bits
    for bit in bits:
        if group["direction"] == "input":
            cell.inputs.append(bit)
        elif group["direction"] == "output":
            cell.outputs[bit] = group.get("function", "")


def read_libraries(directory):
    paths = []
    for pattern in LIBERTY_PATTERNS:
        paths += sorted(glob.glob(os.path.join(directory, pattern)))
    if not paths:
        raise CheckError(f"no ASAP7 Liberty files in {directory}")
    paths += [os.path.join(directory, f"{macro}.lib") for macro in MACRO_TYPES]

    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty file missing: {path}")
        read_liberty(path, cells)
    return cells


# ---- Cell functions --------------------------------------------------
FUNCTION_TOKEN_RE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!()*+&|^'01])")


def parse_function(text):
    tokens = FUNCTION_TOKEN_RE.findall(text)
    if not tokens or "".join(tokens) != re.sub(r"\s", "", text):
        raise CheckError(f"unparsed Liberty function: {text}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def sum_of():
        node = product_of()
        while peek() in ("+", "|", "^"):
            operator = "^" if take() == "^" else "+"
            right = product_of()
            if operator == "+" and isinstance(node, tuple) and node[0] == "+":
                node = node + (right,)
            else:
                node = (operator, node, right)
        return node

    def product_of():
        factors = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("*",) + tuple(factors)

    def factor():
        token = take()
        if token == "!":
            node = ("!", factor())
        elif token == "(":
            node = sum_of()
            take()
        else:
            node = token
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    tree = sum_of()
    if peek() is not None:
        raise CheckError(f"unparsed Liberty function: {text}")
    return tree


def evaluate(tree, values):
    if isinstance(tree, str):
        return int(tree) if tree in ("0", "1") else values[tree]
    operator = tree[0]
    if operator == "!":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(node, values) for node in tree[1:]]
    if operator == "*":
        return int(all(results))
    if operator == "+":
        return int(any(results))
    return results[0] ^ results[1]


def variables(tree):
    if isinstance(tree, str):
        return set() if tree in ("0", "1") else {tree}
    return set().union(*(variables(node) for node in tree[1:]))


def gate_levels(tree):
    while not isinstance(tree, str) and tree[0] == "!":
        tree = tree[1]
    if isinstance(tree, str):
        return 0
    return 1 + max(gate_levels(node) for node in tree[1:])


# ======================================================================
# Netlist
# ======================================================================

TOKEN_RE = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=])")


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.widths    = {}
        self.instances = {}
        self.assigns   = {}


def port_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def tokenize(path):
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("//"):
                continue
            position = 0
            end = len(line.rstrip())
            while position < end:
                match = TOKEN_RE.match(line, position)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                text = match.group(1)
                tokens.append((text[1:] if text.startswith("\\") else text, number))
                position = match.end()
    return tokens


class Parser:
    def __init__(self, path):
        self.path     = path
        self.tokens   = tokenize(path)
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: netlist ends inside a statement")
        text, number = self.tokens[self.position]
        if expected is not None and text != expected:
            raise CheckError(f"{self.path}:{number}: unparsed line: expected '{expected}', found '{text}'")
        self.position += 1
        return text

    def modules(self):
        modules = {}
        while self.peek() is not None:
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() not in (")", None):
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        keyword = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            module.widths[name] = width
            if keyword != "wire":
                module.ports[name] = keyword
            if self.take() == ";":
                break

    def assign(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise CheckError(f"{self.path}: assign to {target[0]} has {len(source)} source bits")
        for left, right in zip(target, source):
            module.assigns[left] = right

    def instance(self, module):
        master = self.take()
        name = self.take()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, connections)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        text = self.take()
        if "'" in text:
            size, value = text.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{text}[{index}]"]
        return port_bits(module, text)


def read_netlist(path, name):
    if not os.path.isfile(path):
        raise CheckError(f"netlist missing: {path}")
    modules = Parser(path).modules()
    if name not in modules:
        raise CheckError(f"{path}: no module {name}")
    return modules[name]


# ======================================================================
# Connectivity and functional mode
# ======================================================================

# Caches a method's result per argument tuple. The guard value stands in
# while the result is computed, which ends the walk on a loop.
def cached(guard):
    def wrap(method):
        def run(self, *key):
            table = self.caches.setdefault(method.__name__, {})
            if key not in table:
                table[key] = guard
                table[key] = method(self, *key)
            return table[key]
        return run
    return wrap


class Netlist:
    def __init__(self, module, cells, blocks):
        self.module   = module
        self.cells    = cells
        self.blocks   = blocks
        self.drivers  = {}
        self.loads    = {}
        self.masters  = {}
        self.trees    = {}
        self.caches   = {}

        for name, direction in module.ports.items():
            for bit in port_bits(module, name):
                if direction == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads.setdefault(bit, []).append(("port", name))

        for left, right in module.assigns.items():
            self.drivers[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))

        for instance, (master, connections) in module.instances.items():
            inputs, outputs = self.pins_of(master, instance)
            self.masters[instance] = master
            for pin, bits in connections.items():
                for name, net in zip(self.pin_bits(instance, pin, len(bits), inputs | outputs), bits):
                    if name not in outputs:
                        self.loads.setdefault(net, []).append((instance, name))
                    elif net in self.drivers:
                        raise CheckError(f"{module.name}: net {net} has two drivers")
                    else:
                        self.drivers[net] = (instance, name)

        register = SELECT_REGISTER[module.name]
        self.select = {name for name, master in self.masters.items()
                       if self.kind(name) == "register" and (name == register or name.startswith(register + "$"))}
        if not self.select:
            raise CheckError(f"{module.name}: no BIST select register {register}")

    def pins_of(self, master, instance):
        if master in self.cells:
            cell = self.cells[master]
            return set(cell.inputs), set(cell.outputs)
        if master in self.blocks:
            block = self.blocks[master]
            inputs, outputs = set(), set()
            for name, direction in block.ports.items():
                (inputs if direction == "input" else outputs).update(port_bits(block, name))
            return inputs, outputs
        raise CheckError(f"{instance}: no Liberty cell or module {master}")

    def pin_bits(self, instance, pin, count, names):
        if pin in names:
            bits = [pin]
        else:
            bits = sorted((name for name in names if name.startswith(pin + "[")),
                          key=lambda name: -int(name[len(pin) + 1:-1]))
        if len(bits) != count:
            raise CheckError(f"{instance}.{pin}: {count} nets on a {len(bits)}-bit pin")
        return bits

    def kind(self, instance):
        master = self.masters[instance]
        if master in self.blocks:
            return "block"
        return self.cells[master].kind()

    def tree(self, instance, pin):
        key = (self.masters[instance], pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[key[0]].outputs[pin])
        return self.trees[key]

    def connections(self, instance):
        master, connections = self.module.instances[instance]
        cell = self.cells[master]
        inputs = {pin: bits[0] for pin, bits in connections.items() if pin in cell.inputs and bits}
        outputs = [bits[0] for pin, bits in connections.items() if pin in cell.outputs and bits]
        return inputs, outputs

    def combinational(self, instance):
        return self.kind(instance) in ("buffer", "inverter", "logic", "tie")

    # ---- Values with the select and test ports held --------------------
    @cached(None)
    def value(self, net):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        driver = self.drivers.get(net)
        if driver is None:
            raise CheckError(f"{self.module.name}: net {net} has no driver")
        if driver[0] == "port":
            return 0 if driver[1] in TEST_PORTS else None
        if driver[0] == "assign":
            return self.value(driver[1])
        if driver[0] in self.select:
            function = re.sub(r"[\s()]", "", self.cells[self.masters[driver[0]]].outputs[driver[1]])
            return 1 if function in ("IQN", "!IQ") else 0
        if self.combinational(driver[0]):
            form, detail = self.reduce(*driver)
            return detail if form == "constant" else None
        return None

    # A cell output is constant, passes one input through, or is logic.
    @cached(("logic", None))
    def reduce(self, instance, pin):
        tree = self.tree(instance, pin)
        inputs, _ = self.connections(instance)
        held = {name: self.value(net) for name, net in inputs.items()}
        free = sorted(name for name in variables(tree) if held.get(name) is None)

        outputs = []
        for code in range(1 << len(free)):
            values = dict(held)
            for index, name in enumerate(free):
                values[name] = (code >> index) & 1
            outputs.append(evaluate(tree, values))

        result = ("logic", None)
        if len(set(outputs)) == 1:
            result = ("constant", outputs[0])
        for index, name in enumerate(free):
            column = [(code >> index) & 1 for code in range(1 << len(free))]
            if outputs in (column, [1 - bit for bit in column]):
                result = ("pass", name)
        return result

    # ---- Collar gates on the worst functional path ---------------------
    @cached((0, ()))
    def collar_gates(self, net):
        if self.value(net) is not None:
            return None
        driver = self.drivers[net]
        if driver[0] == "assign":
            return self.collar_gates(driver[1])
        if driver[0] == "port" or not self.combinational(driver[0]):
            return (0, ())

        instance, pin = driver
        form, detail = self.reduce(instance, pin)
        inputs, _ = self.connections(instance)
        if form != "pass":
            paths = [path for path in map(self.collar_gates, inputs.values()) if path is not None]
            return max(paths, key=lambda path: path[0], default=(0, ()))
        gates, cells = self.collar_gates(inputs[detail])
        if self.kind(instance) == "logic":
            gates += max(1, gate_levels(self.tree(instance, pin)))
            cells += (f"{instance} ({self.masters[instance]})",)
        return gates, cells

    # ---- BIST select or a test port in the fan-in cone -----------------
    @cached(False)
    def selected(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "port":
            return driver[1] in TEST_PORTS
        if driver[0] == "assign":
            return self.selected(driver[1])
        if driver[0] in self.select:
            return True
        if self.combinational(driver[0]):
            return any(self.selected(input_net) for input_net in self.connections(driver[0])[0].values())
        return False

    # ---- Registers and ports that a net reaches ------------------------
    def fanout(self, net):
        reached = []
        pending = [net]
        seen = {net}
        while pending:
            current = pending.pop()
            for instance, pin in self.loads.get(current, []):
                if instance == "assign":
                    targets = [pin]
                elif instance != "port" and self.combinational(instance):
                    targets = self.connections(instance)[1]
                else:
                    reached.append((instance, pin))
                    continue
                for target in targets:
                    if target not in seen:
                        seen.add(target)
                        pending.append(target)
        return reached

    # Logic cells to the farthest capture register, and the cells on the
    # way where the select or a test port joins the read data.
    @cached((None, frozenset()))
    def capture_path(self, net, capture):
        depth = None
        offenders = set()
        for instance, pin in self.loads.get(net, []):
            below = None
            if instance == "assign":
                below, cells = self.capture_path(pin, capture)
                offenders |= cells
            elif instance == "port":
                continue
            elif self.combinational(instance):
                for output in self.connections(instance)[1]:
                    reach, cells = self.capture_path(output, capture)
                    if reach is None:
                        continue
                    below = max(below or 0, reach + (self.kind(instance) == "logic"))
                    offenders |= cells
                    if self.selected(output) and not self.selected(net):
                        offenders.add(f"{instance} ({self.masters[instance]})")
            elif self.kind(instance) == "register" and pin == "D" and capture.match(instance):
                below = 0
            if below is not None:
                depth = below if depth is None else max(depth, below)
        return depth, frozenset(offenders)


# ======================================================================
# Macro checks
# ======================================================================

def readable(pattern):
    return re.sub(r"\\d\+", "N", pattern).replace("\\", "")


def register_matches(instance, name):
    return instance == name or instance.startswith(name + "$")


def check_macro(netlist, instance):
    master, connections = netlist.module.instances[instance]
    cell = netlist.cells[master]
    if not instance.endswith(".u_macro"):
        raise CheckError(f"{instance}: macro outside a wrapper")
    wrapper = instance[:-len(".u_macro")]
    unit = wrapper[:-len(".u_mem")] if wrapper.endswith(".u_mem") else wrapper
    fail_register = f"{wrapper}.u_collar.bist_fail"
    capture = re.compile(CAPTURE_REGISTER[master].replace("{unit}", re.escape(unit)))

    pins = []
    for pin, bits in connections.items():
        pins += zip(netlist.pin_bits(instance, pin, len(bits), set(cell.inputs) | set(cell.outputs)), bits)

    result = {"instance": instance, "type": master, "inputs": 0, "held": 0, "gates": 0,
              "read": 0, "captured": 0, "unused": 0, "depth": 0, "misses": []}
    misses = result["misses"]

    # ---- Functional inputs ---------------------------------------------
    for name, net in pins:
        base = name.split("[")[0]
        if name not in cell.inputs or base in cell.clocks:
            continue
        result["inputs"] += 1
        if base not in UNCOLLARED_PINS and not netlist.selected(net):
            misses.append(f"{name}: no BIST select in its fan-in, so no collar")
        path = netlist.collar_gates(net)
        if path is None:
            result["held"] += 1
            continue
        result["gates"] = max(result["gates"], path[0])
        if path[0] > GATE_LIMIT:
            misses.append(f"{name}: {path[0]} collar gates, over {GATE_LIMIT}, through " + ", ".join(path[1]))

    # ---- Read data -----------------------------------------------------
    for name, net in pins:
        if name not in cell.outputs:
            continue
        result["read"] += 1
        bit = int(name[name.index("[") + 1:-1])
        reached = netlist.fanout(net)
        registers = sorted({target for target, pin in reached if target != "port"})
        if not any(register_matches(target, fail_register) and pin == "D" for target, pin in reached):
            misses.append(f"{name}: reaches no comparator register {fail_register} "
                          f"(reaches {', '.join(registers[:3]) or 'no register'})")
        depth, offenders = netlist.capture_path(net, capture)
        if bit in UNUSED_READ_BITS[master]:
            result["unused"] += 1
            if depth is not None:
                misses.append(f"{name}: unused in the RTL but reaches a capture register")
            continue
        if depth is None:
            others = [target for target in registers if not register_matches(target, fail_register)]
            misses.append(f"{name}: reaches no capture register {readable(capture.pattern)} "
                          f"(reaches {', '.join(others[:3]) or 'the comparator only'})")
            continue
        result["captured"] += 1
        result["depth"] = max(result["depth"], depth)
        if offenders:
            misses.append(f"{name}: select or test port joins before the capture register at " + ", ".join(sorted(offenders)))
    return result


# ======================================================================
# Report
# ======================================================================

COLUMNS = "{:<10} {:<52} {:<19} {:>6} {:>5} {:>6} {:>5} {:>9} {:>7} {:>6}  {}"


def report_line(level, prefix, result):
    return COLUMNS.format(level, prefix + result["instance"], result["type"], result["inputs"], result["held"],
                          result["gates"], result["read"], result["captured"], result["unused"],
                          result["depth"], "MISS" if result["misses"] else "pass")


def main():
    parser = argparse.ArgumentParser(description="Collar mux levels and read capture on final netlists")
    parser.add_argument("--bank", required=True, help="pbuf_bank final netlist")
    parser.add_argument("--top", required=True, help="pbuf_top final netlist")
    parser.add_argument("--liberty", required=True, help="ASAP7 NLDM Liberty folder")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_libraries(arguments.liberty)
    bank_module = read_netlist(arguments.bank, "pbuf_bank")
    top_module = read_netlist(arguments.top, "pbuf_top")
    bank = Netlist(bank_module, cells, {})
    top = Netlist(top_module, cells, {"pbuf_bank": bank_module})

    # ---- Macros of each level ------------------------------------------
    bank_macros = sorted(name for name in bank.masters if bank.kind(name) == "macro")
    top_macros = sorted(name for name in top.masters if top.kind(name) == "macro")
    placements = sorted(name for name, master in top.masters.items() if master == "pbuf_bank")
    bank_results = [check_macro(bank, name) for name in bank_macros]
    top_results = [check_macro(top, name) for name in top_macros]

    # ---- One line per placed macro -------------------------------------
    print(COLUMNS.format("level", "instance", "type", "inputs", "held", "gates",
                         "read", "captured", "unused", "depth", "result"))
    lines = [("pbuf_bank", f"{placement}.", result) for placement in placements for result in bank_results]
    lines += [("pbuf_top", "", result) for result in top_results]
    for level, prefix, result in lines:
        print(report_line(level, prefix, result))

    # ---- Misses, once per netlist --------------------------------------
    misses = 0
    for level, results in (("pbuf_bank", bank_results), ("pbuf_top", top_results)):
        for result in results:
            for miss in result["misses"]:
                print(f"MISS {level} {result['instance']} {miss}")
                misses += 1

    # ---- Summary by level and type -------------------------------------
    print()
    print("{:<10} {:<19} {:>6} {:>9} {:>11} {:>10} {:>6}  {}".format(
        "level", "type", "macros", "max gates", "read bits", "captured", "depth", "result"))
    for level, results, copies in (("pbuf_bank", bank_results, len(placements)), ("pbuf_top", top_results, 1)):
        for master in MACRO_TYPES:
            group = [result for result in results if result["type"] == master]
            if not group:
                continue
            print("{:<10} {:<19} {:>6} {:>9} {:>11} {:>10} {:>6}  {}".format(
                level, master, len(group) * copies, max(result["gates"] for result in group),
                sum(result["read"] for result in group) * copies,
                sum(result["captured"] for result in group) * copies,
                max(result["depth"] for result in group),
                "MISS" if any(result["misses"] for result in group) else "pass"))

    total = len(bank_macros) * len(placements) + len(top_macros)
    print()
    print(f"macros: pbuf_bank {len(bank_macros)} x {len(placements)} placements "
          f"+ pbuf_top {len(top_macros)} = {total}, expected {MACRO_COUNT}")
    if total != MACRO_COUNT:
        print(f"MISS macro count {total}, expected {MACRO_COUNT}")
        misses += 1
    print(f"COLLAR CHECK {'FAIL' if misses else 'PASS'}: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"COLLAR CHECK FAIL: {error}")
        sys.exit(1)
