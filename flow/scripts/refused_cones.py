# ----------------------------------------------------------------------
# refused_cones.py
# Register fan-in cones of the released and patched netlists
# ----------------------------------------------------------------------

import argparse
import gzip
import hashlib
import json
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
ANONYMOUS = re.compile(r"^_\d+_$")
# Rounds of label refinement for registers that synthesis left without a
# name. Both netlists take the same number, so equal cones get equal labels.
ANONYMOUS_ROUNDS = 4


class NetlistError(Exception):
    pass


# ---- Cell views ------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": "", "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    macro["class"] = words[1]
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                    macro["pins"][pin] = words[1]
                elif pin is not None and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    del macro["pins"][pin]
                    pin = "power"
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin or pin == "power":
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = None
    if not masters:
        raise NetlistError("no MACRO found in the LEF files")
    return masters


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        raise NetlistError("no cell function found in the Liberty files")
    return functions


# ---- Cell functions --------------------------------------------------
# A Liberty function as a tree of ("not", x), ("and", x, y), ("xor", x, y),
# ("or", x, y) and pin names.
def parse_function(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&|+^']", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else ""

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        word = take()
        if word == "!":
            return ("not", primary())
        if word == "(":
            inner = either()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
            value = inner
        elif re.match(r"[A-Za-z_]", word):
            value = word
        else:
            raise NetlistError(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or re.match(r"[A-Za-z_(!]", peek()):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value = ("xor", value, both())
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, differ())
        return value

    tree = either()
    if position != len(items):
        raise NetlistError(f"unparsed function {text!r}")
    return tree


# ---- Verilog netlist -------------------------------------------------
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<space>\s+)
""", re.X)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        found.append((match.lastgroup, value[1:] if match.lastgroup == "escaped" else value))
    return found


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            bits += digit * step if digit in "xz?" else bin(int(digit, 16))[2:].zfill(step)
    bits = bits[-width:].rjust(width, "0")
    return [("const", bit.replace("?", "z")) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.cells = []

    def bits(self, name, select=None):
        if name not in self.ranges:
            raise NetlistError(f"{self.name}: {name} is not declared")
        span = self.ranges[name]
        if span is None:
            if select is not None:
                raise NetlistError(f"{self.name}: bit select on scalar {name}")
            return [("net", name)]
        high, low = select if select is not None else span
        step = -1 if high >= low else 1
        return [("net", f"{name}[{index}]") for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        kind, text = self.peek()
        if kind == "end" or (value is not None and text != value):
            raise NetlistError(f"expected {value or 'a token'} at token {self.position}, found {text!r}")
        self.position += 1
        return text

    def name(self):
        kind, text = self.peek()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name at token {self.position}, found {text!r}")
        self.position += 1
        return text

    def number(self):
        return int(self.take())

    def span(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return module.bits(name, (high, low))
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.name())
            found[module.name] = module
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    self.name()
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            self.items_of(module)
        return found

    def items_of(self, module):
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire", "reg"):
                self.take()
                span = self.span()
                while True:
                    name = self.name()
                    module.ranges[name] = span
                    if word not in ("wire", "reg"):
                        module.ports[name] = word
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
                module.assigns.append((target, source))
            else:
                master = self.name()
                if self.peek()[1] == "#":
                    raise NetlistError(f"{module.name}: parameters on {master} are not supported")
                instance = self.name()
                self.take("(")
                pins = []
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    pins.append((pin, bits))
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.cells.append((master, instance, pins))


# ---- Connectivity ----------------------------------------------------
class Netlist:
    def __init__(self, path, top, masters):
        with open(path) as handle:
            modules = Parser(handle.read()).modules()
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        module = modules[top]
        self.path = path
        self.parent = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(left, right)

        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.masters = masters
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                if direction == "input":
                    self.drive(bit, ("port", bit[1]))
                else:
                    self.loads.setdefault(self.root(bit), []).append(("port", bit[1]))
        for master, instance, pins in module.cells:
            if master not in masters:
                raise NetlistError(f"{path}: no LEF view of {master} ({instance})")
            view = masters[master]["pins"]
            connections = {}
            for pin, bits in pins:
                names = self.pin_bits(master, pin, len(bits), view)
                for pin_name, bit in zip(names, bits):
                    direction = view[pin_name]
                    net = self.root(bit)
                    connections[pin_name] = net
                    if direction == "OUTPUT":
                        self.drive(bit, ("pin", instance, pin_name))
                    elif direction == "INPUT":
                        self.loads.setdefault(net, []).append(("pin", instance, pin_name))
                    else:
                        raise NetlistError(f"{path}: pin {master}/{pin_name} of {instance} is {direction}")
            if instance in self.cells:
                raise NetlistError(f"{path}: two cells named {instance}")
            self.cells[instance] = (master, connections)

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left == right:
            return
        if left[0] == "const" and right[0] == "const":
            raise NetlistError(f"{self.path}: constants {left[1]} and {right[1]} joined")
        if left[0] == "const":
            left, right = right, left
        self.parent[left] = right

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def drive(self, bit, source):
        net = self.root(bit)
        if net[0] == "const":
            raise NetlistError(f"{self.path}: {source} drives a constant")
        if net in self.driver:
            raise NetlistError(f"{self.path}: net {net[1]} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def pin_bits(self, master, pin, width, view):
        if pin in view:
            if width != 1:
                raise NetlistError(f"{self.path}: {width} bits on scalar pin {master}/{pin}")
            return [pin]
        indices = sorted((int(name[len(pin) + 1:-1]) for name in view
                          if name.startswith(pin + "[") and name.endswith("]")), reverse=True)
        if len(indices) != width:
            raise NetlistError(f"{self.path}: {width} bits on {master}/{pin}, whose view has {len(indices)}")
        return [f"{pin}[{index}]" for index in indices]

    def kind(self, instance):
        master = self.cells[instance][0]
        if self.masters[master]["class"] == "BLOCK":
            return "block"
        return "register" if SEQUENTIAL.match(master) else "logic"

    def source(self, net):
        source = ("const", net[1]) if net[0] == "const" else self.driver.get(net)
        if source is None:
            raise NetlistError(f"{self.path}: net {net[1]} has no driver")
        return source

    # Each net of the cones below the roots once, with its source, down to
    # registers, ports and macro pins. The inputs of a logic cell come
    # from step, which may pass them through buffers.
    def walk(self, roots, step):
        pending = list(roots)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.source(net)
            yield net, source
            if source[0] == "pin" and self.kind(source[1]) == "logic":
                pending.extend(step(source[1]))

    def outputs(self):
        return {load[1]: net for net, loads in self.loads.items() for load in loads if load[0] == "port"}

    def inputs(self, instance):
        master, connections = self.cells[instance]
        view = self.masters[master]["pins"]
        return sorted((pin, net) for pin, net in connections.items() if view[pin] == "INPUT")


# ---- Register names --------------------------------------------------
# Synthesis adds the inferred flop type to a register's name (as in
# prdata[3]$_SDFFE_PN0P_), which can differ between two netlists of one
# register, so registers are matched by the name without it.
def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()[:20]


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.registers = {}
        self.blocks = {}
        anonymous = []
        for instance in netlist.cells:
            kind = netlist.kind(instance)
            if kind == "block":
                self.blocks[instance] = instance
            elif kind == "register":
                if ANONYMOUS.match(instance):
                    anonymous.append(instance)
                    continue
                name = register_name(instance)
                if name in self.registers:
                    raise NetlistError(f"{netlist.path}: registers {self.registers[name]} and {instance} share a name")
                self.registers[name] = instance
        self.labels = {instance: "anonymous" for instance in anonymous}
        for _ in range(ANONYMOUS_ROUNDS):
            self.memo = {}
            self.labels = {instance: "anonymous:" + digest(self.cell_text(instance)) for instance in anonymous}
        self.memo = {}
        self.ambiguous = set()
        self.identity = {instance: name for name, instance in self.registers.items()}
        for instance, label in self.labels.items():
            if label in self.registers:
                self.ambiguous.add(label)
            self.registers[label] = instance
            self.identity[instance] = label

    def cell_text(self, instance):
        master = self.netlist.cells[instance][0]
        return master + "(" + ",".join(f"{pin}={self.signature(net)}" for pin, net in
                                       self.netlist.inputs(instance)) + ")"

    def source(self, instance, pin):
        if instance in self.labels:
            return f"register {self.labels[instance]}/{pin}"
        kind = self.netlist.kind(instance)
        return f"{kind} {register_name(instance) if kind == 'register' else instance}/{pin}"

    # The signature of a net names the logic that drives it, down to
    # registers, ports and macro pins, without the names of its gates and
    # nets. Buffers are passed through, because synthesis splits each net's
    # fanout by its load count, which the patch changes on shared nets.
    def signature(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.memo and self.memo[current] is not None:
                pending.pop()
                continue
            if current[0] == "const":
                self.memo[current] = "constant " + current[1]
                pending.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.memo[current] = "undriven"
                pending.pop()
                continue
            if source[0] == "port":
                self.memo[current] = "port " + source[1]
                pending.pop()
                continue
            _, instance, pin = source
            if self.netlist.kind(instance) != "logic":
                self.memo[current] = self.source(instance, pin)
                pending.pop()
                continue
            missing = [inner for _, inner in self.netlist.inputs(instance)
                       if inner not in self.memo or self.memo[inner] is None]
            if missing:
                if current in self.memo:
                    raise NetlistError(f"{self.netlist.path}: combinational loop through {instance}")
                self.memo[current] = None
                pending.extend(missing)
                continue
            if BUFFER.match(self.netlist.cells[instance][0]):
                self.memo[current] = self.memo[self.netlist.inputs(instance)[0][1]]
            else:
                self.memo[current] = f"{pin}:" + digest(self.cell_text(instance))
            pending.pop()
        return self.memo[net]

    def endpoints(self, instance):
        return {pin: self.signature(net) for pin, net in self.netlist.inputs(instance)}


# ---- Functions of cones ----------------------------------------------
# Every cell output as a truth table over its input pins, from its
# Liberty function.
def truth_table(tree, pins):
    rows = []
    for row in range(1 << len(pins)):
        values = {pin: (row >> (len(pins) - 1 - index)) & 1 for index, pin in enumerate(pins)}
        if evaluate(tree, values, 1):
            rows.append(format(row, f"0{len(pins)}b") if pins else "")
    return rows


def evaluate(tree, values, mask):
    if isinstance(tree, str):
        return values[tree]
    if tree[0] == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[tree[0]]


class Functions:
    def __init__(self, functions):
        self.functions = functions
        self.trees = {}

    def tree(self, master, pin):
        if (master, pin) not in self.trees:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise NetlistError(f"no Liberty function for {master}/{pin}")
            self.trees[(master, pin)] = parse_function(text)
        return self.trees[(master, pin)]


# Random values on the leaves, the same for both netlists, through every
# logic cell. A differing value is a proof that two cones differ.
SIMULATION_BITS = 1 << 18


def simulate(cones, functions, wanted):
    netlist = cones.netlist
    mask = (1 << SIMULATION_BITS) - 1
    values = {}

    def leaf(signature):
        return int.from_bytes(hashlib.shake_256(signature.encode()).digest(SIMULATION_BITS // 8), "big")

    pending = list(wanted)
    while pending:
        net = pending[-1]
        if net in values:
            pending.pop()
            continue
        source = netlist.driver.get(net) if net[0] != "const" else ("const", net[1])
        if source is None or (source[0] == "const" and source[1] not in "01"):
            raise NetlistError(f"net {net[1]} has no driver or an unknown value")
        if source[0] == "const":
            values[net] = mask if source[1] == "1" else 0
        elif source[0] == "port" or netlist.kind(source[1]) != "logic":
            values[net] = leaf(cones.signature(net))
        else:
            inputs = netlist.inputs(source[1])
            missing = [inner for _, inner in inputs if inner not in values]
            if missing:
                pending.extend(missing)
                continue
            tree = functions.tree(netlist.cells[source[1]][0], source[2])
            values[net] = evaluate(tree, {pin: values[inner] for pin, inner in inputs}, mask)
        pending.pop()
    return values


def write_blif(path, cones, functions, outputs, names):
    netlist = cones.netlist
    ids = {}

    def net_id(net):
        if net not in ids:
            ids[net] = f"n{len(ids)}"
        return ids[net]

    lines = []
    leaves = set()
    for net, source in netlist.walk([net for net, _ in outputs], lambda cell: [n for _, n in netlist.inputs(cell)]):
        if source[0] == "const":
            lines.append(f".names {net_id(net)}" + ("\n1" if source[1] == "1" else ""))
        elif source[0] == "port" or netlist.kind(source[1]) != "logic":
            leaves.add(names.setdefault(cones.signature(net), f"leaf{len(names)}"))
            lines.append(f".names {names[cones.signature(net)]} {net_id(net)}\n1 1")
        else:
            inputs = netlist.inputs(source[1])
            tree = functions.tree(netlist.cells[source[1]][0], source[2])
            rows = truth_table(tree, [pin for pin, _ in inputs])
            lines.append(".names " + " ".join([net_id(inner) for _, inner in inputs] + [net_id(net)]))
            lines.extend(f"{row} 1" for row in rows)
    for net, name in outputs:
        lines.append(f".names {net_id(net)} {name}\n1 1")
    with open(path, "w") as handle:
        handle.write(".model cones\n")
        handle.write(".inputs " + " ".join(sorted(leaves)) + "\n")
        handle.write(".outputs " + " ".join(name for _, name in outputs) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")
    return leaves


# ABC's combinational check on the cones that differ in structure only.
# Both files list every leaf that either one reads, since ABC pairs
# inputs and outputs by name.
def prove(released, patched, functions, endpoints, folder, abc):
    names = {}
    old = [(net, f"out{index}") for index, (net, _) in enumerate(endpoints)]
    new = [(net, f"out{index}") for index, (_, net) in enumerate(endpoints)]
    leaves = write_blif(f"{folder}/refused_released.blif", released, functions, old, names)
    leaves |= write_blif(f"{folder}/refused_patched.blif", patched, functions, new, names)
    for side, cones, outputs in (("released", released, old), ("patched", patched, new)):
        path = f"{folder}/refused_{side}.blif"
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"^\.inputs .*$", ".inputs " + " ".join(sorted(leaves)), text, count=1, flags=re.M)
        with open(path, "w") as handle:
            handle.write(text)
    command = [abc, "-c", f"cec -T 600 -C 100000 {folder}/refused_released.blif {folder}/refused_patched.blif"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"ABC did not finish: {error}"
    output = run.stdout + run.stderr
    if run.returncode == 0 and re.search(r"^Networks are equivalent", output, re.M):
        return None
    lines = [line for line in output.splitlines() if line.strip()]
    return "ABC did not prove them equal: " + " / ".join(lines[-3:])


# ---- Comparison ------------------------------------------------------
def expand(patterns):
    names = set()
    for pattern in patterns:
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            names.update(f"{base}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            names.add(pattern)
    return names


def compare(released, patched, functions, folder, abc):
    result = {"new": [], "removed": [], "changed": {}, "restructured": {}, "undecided": {}, "same": 0,
              "blocks": {}, "ports": {}}
    differing = []

    def judge(name, before, after, store):
        pins = sorted(pin for pin in set(before) | set(after) if pin not in before or pin not in after or
                      released.signature(before[pin]) != patched.signature(after[pin]))
        if not pins:
            result["same"] += 1
        elif any(pin not in before or pin not in after for pin in pins):
            store[name] = pins
        else:
            differing.append((name, store, [(pin, before[pin], after[pin]) for pin in pins]))

    result["new"] = sorted(set(patched.registers) - set(released.registers))
    result["removed"] = sorted(set(released.registers) - set(patched.registers))
    for name in sorted(set(released.registers) & set(patched.registers)):
        old, new = released.registers[name], patched.registers[name]
        if released.netlist.cells[old][0] != patched.netlist.cells[new][0]:
            result["changed"][name] = [f"master {released.netlist.cells[old][0]} to {patched.netlist.cells[new][0]}"]
            continue
        judge(name, dict(released.netlist.inputs(old)), dict(patched.netlist.inputs(new)), result["changed"])
    for name in sorted(set(released.blocks) | set(patched.blocks)):
        if name not in released.blocks or name not in patched.blocks:
            result["blocks"][name] = ["instance"]
            continue
        judge(name, dict(released.netlist.inputs(name)), dict(patched.netlist.inputs(name)), result["blocks"])
    judge("output ports", released.netlist.outputs(), patched.netlist.outputs(), result["ports"])

    # A cone whose values differ has changed. The others differ in
    # structure only, unless ABC fails to prove them equal.
    old_values = simulate(released, functions, [old for _, _, pins in differing for _, old, _ in pins])
    new_values = simulate(patched, functions, [new for _, _, pins in differing for _, _, new in pins])
    candidates = []
    for name, store, pins in differing:
        changed = [pin for pin, old, new in pins if old_values[old] != new_values[new]]
        if changed:
            store[name] = changed
        else:
            result["restructured"][name] = [pin for pin, _, _ in pins]
            candidates.extend((old, new) for _, old, new in pins)
    if candidates:
        failure = prove(released, patched, functions, candidates, folder, abc)
        if failure:
            result["undecided"] = dict(result["restructured"])
            result["restructured"] = {}
            result["proof"] = failure
    return result


# ---- Patch -----------------------------------------------------------
# The logic cells that drive the changed pins of new and changed registers
# in the patched netlist, with the nets where those cones begin.
def patch(released, patched, new, changed):
    netlist = patched.netlist

    # Synthesis buffers are left out, since the repair after the copy
    # buffers the new nets by their placed loads.
    def unbuffered(net):
        source = netlist.driver.get(net)
        while source is not None and source[0] == "pin" and BUFFER.match(netlist.cells[source[1]][0]):
            net = netlist.inputs(source[1])[0][1]
            source = netlist.driver.get(net)
        return net

    registers = []
    roots = []
    for name in new:
        instance = patched.registers[name]
        master, connections = netlist.cells[instance]
        if not master.startswith("DFFHQN"):
            raise NetlistError(f"new register {instance} is a {master}, which has no scan twin here")
        if name in patched.ambiguous:
            raise NetlistError(f"new register {instance} cannot be told from another one by its cone")
        registers.append({"name": db_name(instance), "register": name, "status": "new", "master": master,
                          "pins": {"D": net_name(unbuffered(connections["D"]))},
                          "output": net_name(connections["QN"]),
                          "clock": clock_source(released, patched, connections["CLK"])})
        roots.append(unbuffered(connections["D"]))
    for name, pins in changed.items():
        instance = patched.registers[name]
        connections = netlist.cells[instance][1]
        if pins != ["D"]:
            raise NetlistError(f"changed register {instance} differs on {', '.join(pins)}, not on D alone")
        registers.append({"name": db_name(released.registers[name]), "register": name, "status": "changed",
                          "pins": {"D": net_name(unbuffered(connections["D"]))}})
        roots.append(unbuffered(connections["D"]))

    cells = {}
    leaves = {}
    step = lambda cell: [unbuffered(inner) for _, inner in netlist.inputs(cell)]
    for net, source in netlist.walk(roots, step):
        if source[0] == "const":
            leaves[net_name(net)] = {"kind": "constant", "value": source[1]}
        elif source[0] == "port":
            leaves[net_name(net)] = {"kind": "port", "name": source[1]}
        elif netlist.kind(source[1]) == "block":
            leaves[net_name(net)] = {"kind": "block", "name": db_name(source[1]), "pin": source[2]}
        elif netlist.kind(source[1]) == "register":
            name = patched.identity[source[1]]
            if name in patched.ambiguous:
                raise NetlistError(f"register {source[1]} feeds the cones but cannot be told from another one")
            if name in new:
                target = db_name(source[1])
            elif name in released.registers:
                target = db_name(released.registers[name])
            else:
                raise NetlistError(f"register {source[1]} feeds the cones but is in neither netlist's match")
            leaves[net_name(net)] = {"kind": "register", "name": target, "pin": source[2]}
        else:
            master, connections = netlist.cells[source[1]]
            inputs = {pin: unbuffered(inner) for pin, inner in netlist.inputs(source[1])}
            cells[source[1]] = {"name": source[1], "master": master,
                                "pins": {pin: net_name(inputs.get(pin, inner))
                                         for pin, inner in sorted(connections.items())}}
    return {"registers": registers, "cells": [cells[name] for name in sorted(cells)], "leaves": leaves}


def net_name(net):
    return net[1] if net[0] == "net" else "constant " + net[1]


# A new flop's clock is a clock port, or the output of a clock gate that
# the released netlist has too.
def clock_source(released, patched, net):
    netlist = patched.netlist
    for _ in range(8):
        source = netlist.driver.get(net)
        if source is None:
            break
        if source[0] == "port":
            return {"kind": "port", "name": source[1]}
        master = netlist.cells[source[1]][0]
        if master.startswith("ICG"):
            name = patched.identity[source[1]]
            if name not in released.registers:
                break
            return {"kind": "gate", "name": db_name(released.registers[name])}
        if not master.startswith("BUF"):
            break
        net = dict(netlist.inputs(source[1]))["A"]
    raise NetlistError(f"clock net {net[1]} of the patched netlist is not traced to a port or a kept clock gate")


# ---- Report ----------------------------------------------------------
def unit_of(name):
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


def run(options):
    lines = []
    faults = []
    try:
        masters = read_lef(options.lef)
        functions = Functions(read_functions(options.liberty))
        released = Cones(Netlist(options.released, options.top, masters))
        patched = Cones(Netlist(options.patched, options.top, masters))
        result = compare(released, patched, functions, options.work, options.abc)
    except (NetlistError, OSError) as error:
        print(f"FAIL refused cones: {error}")
        return 1

    expected_new = expand(options.new)
    expected_changed = expand(options.changed)
    new = set(result["new"])
    changed = set(result["changed"])
    for name in sorted(new - expected_new):
        faults.append(f"unexpected new register {name}")
    for name in sorted(expected_new - new):
        faults.append(f"expected new register {name} is not new")
    for name in sorted(changed - expected_changed):
        faults.append(f"unexpected change of register {name} on {', '.join(result['changed'][name])}")
    for name in sorted(expected_changed - changed):
        faults.append(f"expected change of register {name} not found")
    for name in result["removed"]:
        faults.append(f"register {name} is not in the patched netlist")
    for name, pins in result["blocks"].items():
        faults.append(f"macro or partition {name} changed on {', '.join(pins)}")
    for pins in result["ports"].values():
        faults.append(f"output ports changed: {', '.join(pins)}")
    if result["undecided"]:
        faults.append(f"{len(result['undecided'])} cones that differ in structure only are undecided: "
                      f"{result['proof']}")
    for name in sorted(released.ambiguous | patched.ambiguous):
        if name in changed or name in new or name in result["removed"]:
            faults.append(f"register label {name} is shared by several unnamed registers")

    units = {}
    for name in result["restructured"]:
        units[unit_of(name)] = units.get(unit_of(name), 0) + 1

    lines.append("Register cones, released and patched netlists")
    lines.append("")
    lines.append(f"Released netlist    {options.released}")
    lines.append(f"Patched netlist     {options.patched}")
    lines.append(f"Registers           {len(released.registers)} released, {len(patched.registers)} patched "
                 f"({len(released.labels)} and {len(patched.labels)} unnamed, matched by cone)")
    lines.append(f"Same structure      {result['same']} registers, macros and port groups")
    lines.append(f"Same function       {len(result['restructured'])} (restructured by synthesis, "
                 f"proved equal by ABC cec)")
    lines.append(f"Undecided           {len(result['undecided'])}")
    lines.append(f"Changed             {len(changed)}")
    lines.append(f"New                 {len(new)}")
    lines.append(f"Removed             {len(result['removed'])}")
    lines.append(f"Macros, partitions  {len(released.blocks)}, {len(result['blocks'])} changed")
    lines.append("")
    lines.append(f"{'Register':<44} {'Status':<8} Pins")
    for name in sorted(changed):
        lines.append(f"{name:<44} {'changed':<8} {', '.join(result['changed'][name])}")
    for name in sorted(new):
        lines.append(f"{name:<44} {'new':<8} -")
    for name in result["removed"]:
        lines.append(f"{name:<44} {'removed':<8} -")
    lines.append("")
    if units:
        lines.append("Registers restructured by synthesis, with the same function, by unit")
        lines.append(f"{'Unit':<56} {'Registers':>9}")
        for unit, count in sorted(units.items()):
            lines.append(f"{unit:<56} {count:>9}")
        lines.append("")

    if not faults and options.patch:
        try:
            content = patch(released, patched, sorted(new), {name: result["changed"][name] for name in sorted(changed)})
        except NetlistError as error:
            faults.append(str(error))
        else:
            with open(options.patch, "w") as handle:
                json.dump(content, handle, indent=1, sort_keys=True)
            kinds = {}
            for leaf in content["leaves"].values():
                kinds[leaf["kind"]] = kinds.get(leaf["kind"], 0) + 1
            lines.append(f"Cells to copy       {len(content['cells'])} logic cells, {len(content['registers'])} registers")
            lines.append(f"Cone inputs         {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")
            lines.append("")

    if faults:
        lines.append(f"FAIL refused cones: {len(faults)} fault{'s' if len(faults) != 1 else ''}")
        lines.extend(f"  {fault}" for fault in faults)
    else:
        lines.append(f"PASS refused cones: {len(new)} new and {len(changed)} changed registers, as expected, "
                     f"{len(result['restructured'])} restructured with the same function")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as handle:
        handle.write(text)
    print(text if faults else text[text.index("Registers "):], end="")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", default="pbuf_top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--new", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--work", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    sys.exit(run(parser.parse_args()))


main()
