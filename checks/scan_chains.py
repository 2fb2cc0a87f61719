#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
DESIGN = json.loads((ROOT / "design.json").read_text())
LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    *[KIT / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in DESIGN["macros"]],
]

CHAIN_COUNT = 8
SPREAD_LIMIT = 1.0      # percent of the longest chain
WIRE_LIMIT = 5.0        # percent of signal wire
SHIFT_CASE = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "trst_n": 1}
FIRST_STAGE = re.compile(r"(^|[./\\])stage1\b")
LIST_LIMIT = 20


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'[ \t\r]*(?:"((?:[^"\\]|\\.)*)"|([{}();:,\n])|\\\n|([^\s{}();:,"]+))', re.S)


def read_liberty(path):
    # A small reader for cells, pins, buses, ff, latch and their simple
    # attributes. The SRAM views end some attributes at the line's end
    # without a semicolon.
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("s", match.group(1)))
        elif match.group(2):
            tokens.append(("p", match.group(2)))
        elif match.group(3):
            tokens.append(("w", match.group(3)))
    newline = ("p", "\n")
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        kind, value = tokens[position]
        if (kind, value) == ("p", "}"):
            stack.pop()
            position += 1
            continue
        if kind == "p":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ("p", ";")
        if following == ("p", ":"):
            end = position + 2
            parts = []
            while end < len(tokens) and tokens[end] not in (("p", ";"), ("p", "}"), newline):
                parts.append(tokens[end][1])
                end += 1
            stack[-1].attrs[value] = " ".join(parts)
            position = end + 1 if end < len(tokens) and tokens[end] != ("p", "}") else end
        elif following == ("p", "("):
            end = position + 2
            inside = []
            while tokens[end] != ("p", ")"):
                if tokens[end] != newline:
                    inside.append(tokens[end][1])
                end += 1
            args = [arg.strip() for arg in "".join(inside).split(",") if arg.strip()]
            end += 1
            while end < len(tokens) and tokens[end] == newline:
                end += 1
            if end < len(tokens) and tokens[end] == ("p", "{"):
                group = Group(value, args)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            elif end < len(tokens) and tokens[end] == ("p", ";"):
                end += 1
            position = end
        else:
            position += 1
    return root


# Boolean functions as nested tuples, evaluated over 0, 1 and None (unknown).
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return either()


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def function_pins(node):
    if node[0] == "pin":
        return [node[1]]
    return [pin for child in node[1:] if isinstance(child, tuple) for pin in function_pins(child)]


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.pins = {}
        self.functions = {}
        self.kind = "comb"
        self.clock = None       # flop: clocked_on; latch: enable; gate: clock pin
        self.clear = None
        self.data = None
        self.gate_enables = []
        self.gate_output = None
        for pin in group.find("pin"):
            self.add_pin(pin, pin.args[0])
        for bus in group.find("bus"):
            direction = bus.attrs.get("direction", "input")
            for pin in bus.find("pin") or [bus]:
                self.add_pin(pin, pin.args[0], direction)
        if "clock_gating_integrated_cell" in group.attrs:
            self.kind = "gate"
            for pin in group.find("pin"):
                if "clock_gate_clock_pin" in pin.attrs:
                    self.clock = pin.args[0]
                elif "clock_gate_enable_pin" in pin.attrs or "clock_gate_test_pin" in pin.attrs:
                    self.gate_enables.append(pin.args[0])
                elif "clock_gate_out_pin" in pin.attrs:
                    self.gate_output = pin.args[0]
        for flop in group.find("ff"):
            self.kind = "flop"
            self.clock = parse_function(flop.attrs["clocked_on"])
            self.clear = parse_function(flop.attrs["clear"]) if "clear" in flop.attrs else None
        for latch in group.find("latch"):
            self.kind = "latch"
            self.clock = parse_function(latch.attrs["enable"])
            self.data = latch.attrs.get("data_in")
            self.clear = parse_function(latch.attrs["clear"]) if "clear" in latch.attrs else None
        if group.find("statetable") and self.kind == "comb":
            self.kind = "other"

    def add_pin(self, pin, name, direction=None):
        direction = (direction or pin.attrs.get("direction", "input")).strip('"')
        self.pins[name] = direction
        if direction == "output" and "function" in pin.attrs:
            self.functions[name] = parse_function(pin.attrs["function"])

    @property
    def is_scan_flop(self):
        return self.kind == "flop" and "SCD" in self.pins and "SCE" in self.pins


def read_cells():
    cells = {}
    for path in LIBERTY:
        if not path.exists():
            sys.exit(f"scan_chains: no Liberty file {path}")
        for library in read_liberty(path).find("library"):
            for group in library.find("cell"):
                cells[group.args[0]] = Cell(group)
    return cells


# NETLISTS
# Both readers give instances as name -> (master, {pin bit: net}) and ports
# as bit name -> (direction, net). Only the database has places and wires.
class Netlist:
    def __init__(self):
        self.insts = {}
        self.ports = {}
        self.block = None
        self.objects = {}
        self.nets = {}
        self.session = None     # keeps the OpenROAD database open


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace("\\", "")


VERILOG_TOKEN = re.compile(r"\\\S+\s|[A-Za-z_$][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def expand(tokens, widths):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base) if re.fullmatch(r"[0-9a-fA-F_]+", value[1:]) else 0
            bits += [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
            position += 1
            continue
        name = clean(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            close = tokens.index("]", position)
            select = "".join(tokens[position + 1:close])
            position = close + 1
            if ":" in select:
                high, low = (int(part) for part in select.split(":"))
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(f"{name}[{select}]")
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        modules[clean(match.group(1))] = match.group(2)
    instance = re.compile(r"^\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|\w+)\s*\(", re.M)
    used = set()
    for body in modules.values():
        used |= {clean(word) for word in instance.findall(body)}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"scan_chains: expected one top module in {path}, found {tops}")
    netlist = Netlist()
    body = modules[tops[0]]
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    widths = {}
    statements = [statement.strip() for statement in body.split(";")]
    for statement in statements:
        declared = re.match(r"(input|output|inout|wire|reg|tri)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        if declared and not re.match(r"(input|output|inout|wire|reg|tri)\s*\(", statement):
            direction, high, low, names = declared.groups()
            for name in re.findall(r"\\\S+|[\w$]+", names):
                name = clean(name)
                if high is not None:
                    widths[name] = (int(high), int(low))
                if direction in ("input", "output", "inout"):
                    bits = expand([name], widths)
                    for bit in bits:
                        netlist.ports[bit] = (direction, bit)
    for statement in statements:
        if not statement or re.match(r"(input|output|inout|wire|reg|tri)\b", statement) or statement.startswith("("):
            continue
        tokens = VERILOG_TOKEN.findall(statement)
        if tokens[0] == "assign":
            equal = tokens.index("=")
            left = expand(tokens[1:equal], widths)
            right = expand(tokens[equal + 1:], widths)
            for target, source in zip(left, right):
                if find(target) != find(source):
                    alias[find(target)] = find(source)
            continue
        master = clean(tokens[0])
        position = 1
        if tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
                if depth == 0:
                    break
        name = clean(tokens[position])
        pins = {}
        connections = []
        position += 2
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens):
                pin = tokens[position + 1]
                depth = 0
                end = position + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    if depth == 0:
                        break
                    end += 1
                connections.append((pin, tokens[position + 3:end]))
                position = end + 1
            else:
                position += 1
        for pin, expression in connections:
            bits = expand(expression, widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        netlist.insts[name] = (master, pins)

    # Assignments merge nets; a constant stands for a tie.
    for name, (master, pins) in netlist.insts.items():
        for pin, net in pins.items():
            pins[pin] = find(net)
    netlist.ports = {bit: (direction, find(net)) for bit, (direction, net) in netlist.ports.items()}
    return netlist


def read_database(path):
    import openroad

    tech = openroad.Tech()
    session = openroad.Design(tech)
    session.readDb(str(path))
    block = session.getBlock()
    netlist = Netlist()
    netlist.block = block
    netlist.session = (tech, session)
    for inst in block.getInsts():
        pins = {}
        for term in inst.getITerms():
            net = term.getNet()
            if net is not None and term.getSigType() not in ("POWER", "GROUND"):
                pins[term.getMTerm().getName()] = clean(net.getName())
        netlist.insts[clean(inst.getName())] = (inst.getMaster().getName(), pins)
        netlist.objects[clean(inst.getName())] = inst
    for net in block.getNets():
        netlist.nets[clean(net.getName())] = net
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and bterm.getSigType() not in ("POWER", "GROUND"):
            direction = {"INPUT": "input", "OUTPUT": "output"}.get(bterm.getIoType(), "inout")
            netlist.ports[clean(bterm.getName())] = (direction, clean(net.getName()))
    return netlist


# CONNECTIVITY AND CASE ANALYSIS
class Circuit:
    def __init__(self, netlist, cells, clock_ports):
        self.netlist = netlist
        self.cells = cells
        self.clock_ports = clock_ports
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.unknown_masters = collections.Counter()
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None:
                self.unknown_masters[master] += 1
            for pin, net in pins.items():
                bus = re.sub(r"\[\d+\]$", "", pin)
                direction = cell.pins.get(pin, cell.pins.get(bus, "input")) if cell else "input"
                if direction == "output":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        self.port_of_net = collections.defaultdict(list)
        for port, (direction, net) in netlist.ports.items():
            self.port_of_net[net].append(port)
        self.values = self.propagate()

    def cell(self, name):
        return self.cells.get(self.netlist.insts[name][0])

    def pin_values(self, name, values=None):
        values = self.values if values is None else values
        return {pin: values.get(net) for pin, net in self.netlist.insts[name][1].items()}

    def propagate(self):
        values = {}
        queue = []
        for port, value in SHIFT_CASE.items():
            if port in self.netlist.ports:
                net = self.netlist.ports[port][1]
                values[net] = value
                queue.append(net)
        for constant in ("1'b0", "1'b1"):
            values[constant] = int(constant[-1])
            queue.append(constant)
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.cells.get(master)
            if cell and cell.kind == "comb":
                for output, function in cell.functions.items():
                    value = evaluate(function, {})
                    if value is not None and output in pins:
                        values[pins[output]] = value
                        queue.append(pins[output])
        while queue:
            net = queue.pop()
            for name, pin in self.loads[net]:
                cell = self.cell(name)
                if cell is None or cell.kind != "comb":
                    continue
                inputs = self.pin_values(name, values)
                for output, function in cell.functions.items():
                    target = self.netlist.insts[name][1].get(output)
                    if target is None or target in values:
                        continue
                    value = evaluate(function, inputs)
                    if value is not None:
                        values[target] = value
                        queue.append(target)
        return values

    def transparent(self, name, output, pin):
        # The output follows this input alone once the case analysis fixes
        # every other input. Returns 0 (follows), 1 (inverts) or None.
        cell = self.cell(name)
        function = cell.functions.get(output)
        if function is None:
            return None
        values = self.pin_values(name)
        values[pin] = 0
        low = evaluate(function, values)
        values[pin] = 1
        high = evaluate(function, values)
        if low is None or high is None or low == high:
            return None
        return 1 - high

    # CLOCKS
    def clock_root(self, net, seen=None):
        # Returns (root, inversion): root is a clock port, or a description
        # of what else drives the clock.
        seen = seen or set()
        if net in seen:
            return ("a loop", 0)
        seen.add(net)
        for port in self.port_of_net[net]:
            if self.netlist.ports[port][0] == "input":
                return (port if port in self.clock_ports else f"port {port}", 0)
        drivers = self.drivers[net]
        if len(drivers) != 1:
            return (f"{len(drivers)} drivers", 0)
        name, output = drivers[0]
        cell = self.cell(name)
        pins = self.netlist.insts[name][1]
        if cell is None:
            return (f"cell {self.netlist.insts[name][0]}", 0)
        if cell.kind == "gate":
            values = self.pin_values(name)
            if not any(values.get(pin) == 1 for pin in cell.gate_enables):
                return (f"gate {name} not held open", 0)
            return self.clock_root(pins[cell.clock], seen)
        if cell.kind != "comb":
            return (f"register {name}", 0)
        for pin, net_in in pins.items():
            if cell.pins.get(pin) == "output":
                continue
            inversion = self.transparent(name, output, pin)
            if inversion is not None:
                root, more = self.clock_root(net_in, seen)
                return (root, inversion ^ more)
        return (f"constant at {name}", 0)

    def sequential_clock(self, name):
        # Root and active phase of a flop's edge or a latch's enable:
        # 1 for the rising edge or the high level of the root clock.
        cell = self.cell(name)
        pins = self.netlist.insts[name][1]
        inputs = [pin for pin in function_pins(cell.clock) if pin in cell.pins]
        inputs = [pin for pin in inputs if self.values.get(pins.get(pin)) is None]
        if len(inputs) != 1:
            return (f"clock pins {inputs}", 0)
        pin = inputs[0]
        root, inversion = self.clock_root(pins[pin])
        values = self.pin_values(name)
        values[pin] = 1
        phase = evaluate(cell.clock, values)
        return (root, phase ^ inversion if phase is not None else None)


# CHAINS
def trace(design, net, parity=0, path=None, seen=None):
    # Elements reached from a net through cells that the case analysis makes
    # transparent: (kind, name or port, parity, hops).
    path = path or []
    seen = seen or set()
    if net in seen:
        return []
    seen.add(net)
    found = []
    for name, pin in design.loads[net]:
        cell = design.cell(name)
        if cell is None:
            continue
        hop = path + [(net, name, pin)]
        if cell.is_scan_flop and pin == "SCD":
            found.append(("flop", name, parity, hop))
        elif cell.kind == "latch" and pin == cell.data:
            found.append(("latch", name, parity, hop))
        elif cell.kind == "comb":
            for output in cell.functions:
                inversion = design.transparent(name, output, pin)
                target = design.netlist.insts[name][1].get(output)
                if inversion is not None and target is not None:
                    found += trace(design, target, parity ^ inversion, hop + [(target, name, output)], seen)
    for port in design.port_of_net[net]:
        if design.netlist.ports[port][0] != "input":
            found.append(("port", port, parity, path + [(net, None, port)]))
    return found


def follow_chain(design, index, violations):
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    if start not in design.netlist.ports or end not in design.netlist.ports:
        violations.append(f"chain {index}: no port {start} or {end}")
        return None
    elements = []
    hops = []
    visited = set()
    outputs = [(design.netlist.ports[start][1], 0)]
    while True:
        found = []
        for net, parity in outputs:
            found += trace(design, net, parity)
        steps = [item for item in found if item[0] != "port" or item[1].startswith("scan_out")]
        if len(steps) != 1:
            where = elements[-1]["name"] if elements else start
            names = ", ".join(item[1] for item in steps[:4]) or "nothing"
            violations.append(f"chain {index}: broken after {where}, which reaches {names}")
            return {"index": index, "elements": elements, "hops": hops, "complete": False}
        kind, name, parity, hop = steps[0]
        hops.append(hop)
        if kind == "port":
            if name != end:
                violations.append(f"chain {index}: ends at {name}, not {end}")
            return {"index": index, "elements": elements, "hops": hops, "complete": name == end,
                    "parity": parity}
        if name in visited:
            violations.append(f"chain {index}: loops back to {name}")
            return {"index": index, "elements": elements, "hops": hops, "complete": False}
        visited.add(name)
        cell = design.cell(name)
        pins = design.netlist.insts[name][1]
        root, phase = design.sequential_clock(name)
        elements.append({"kind": kind, "name": name, "master": cell.name, "clock": root, "phase": phase})
        outputs = [(pins[pin], parity ^ (1 if pin.endswith("_N") else 0))
                   for pin in cell.pins if cell.pins[pin] == "output" and pin in pins]


def check_chain(design, chain, violations):
    index = chain["index"]
    flops = [element for element in chain["elements"] if element["kind"] == "flop"]
    chain["length"] = len(flops)
    chain["lockups"] = []
    if not flops:
        violations.append(f"chain {index}: no flops")
        return
    for element in chain["elements"]:
        name = element["name"]
        if element["clock"] not in design.clock_ports:
            violations.append(f"chain {index}: {name} is clocked from {element['clock']}")
        values = design.pin_values(name)
        cell = design.cell(name)
        if element["kind"] == "flop" and values.get("SCE") != 1:
            violations.append(f"chain {index}: scan enable of {name} is not 1 in shift")
        if cell.clear is not None and evaluate(cell.clear, values) != 0:
            violations.append(f"chain {index}: reset of {name} is not held off in shift")

    for edge, flop in (("first", flops[0]), ("last", flops[-1])):
        if flop["phase"] != 1:
            violations.append(f"chain {index}: {edge} flop {flop['name']} is not rising-edge")
    if FIRST_STAGE.search(flops[-1]["name"]):
        violations.append(f"chain {index}: ends on a synchronizer's first stage, {flops[-1]['name']}")

    # Between two flops of different clocks there must be exactly one latch,
    # on the launching clock and open while it is low.
    elements = chain["elements"]
    positions = [position for position, element in enumerate(elements) if element["kind"] == "flop"]
    for before, after in zip(positions, positions[1:]):
        launch, capture = elements[before], elements[after]
        latches = elements[before + 1:after]
        if launch["clock"] == capture["clock"]:
            for latch in latches:
                violations.append(f"chain {index}: lockup latch {latch['name']} where no clock changes")
            continue
        if len(latches) != 1:
            violations.append(f"chain {index}: {launch['clock']} to {capture['clock']} after "
                              f"{launch['name']} with {len(latches)} latches")
            continue
        latch = latches[0]
        if latch["clock"] != launch["clock"] or latch["phase"] != 0:
            violations.append(f"chain {index}: lockup latch {latch['name']} is not open on the low "
                              f"phase of {launch['clock']}")
        chain["lockups"].append({"name": latch["name"], "master": latch["master"],
                                 "from": launch["clock"], "to": capture["clock"],
                                 "after": launch["name"], "before": capture["name"]})
    if positions[0] != 0 or positions[-1] != len(elements) - 1:
        violations.append(f"chain {index}: starts or ends on a latch")


# WIRE
def routed_graph(net):
    import odb

    # The detailed router writes a net as many short paths that touch but do
    # not name each other, so the graph is built from geometry: every path
    # point is a node (a via joins layers at one point) and a segment is cut
    # wherever another path starts or ends on it. Nor does the router record
    # which pin a wire ends on, so each pin takes the node inside its box
    # nearest the box's centre.
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = (path.point.getX(), path.point.getY())
        while paths.getNextShape(shape):
            current = (shape.point.getX(), shape.point.getY())
            segments.append((previous, current))
            previous = current
    nodes = {point for segment in segments for point in segment}
    edges = collections.defaultdict(dict)
    for first, last in segments:
        low = (min(first[0], last[0]), min(first[1], last[1]))
        high = (max(first[0], last[0]), max(first[1], last[1]))
        on = sorted(node for node in nodes
                    if low[0] <= node[0] <= high[0] and low[1] <= node[1] <= high[1])
        for a, b in zip(on, on[1:]):
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            edges[a][b] = length
            edges[b][a] = length
    pins = collections.defaultdict(set)
    for term in net.getITerms():
        box = term.getBBox()

        def miss(node):
            outside = (max(box.xMin() - node[0], 0, node[0] - box.xMax())
                       + max(box.yMin() - node[1], 0, node[1] - box.yMax()))
            return (outside, abs(node[0] - box.xCenter()) + abs(node[1] - box.yCenter()))

        if nodes:
            pins[min(nodes, key=miss)].add(term.getId())
    return edges, pins


def scan_only_length(net, scan_terms):
    # Wire that serves only the scan inputs on this net: prune from each
    # such pin back towards the rest of the tree.
    edges, pins = routed_graph(net)
    other = {node for node, ids in pins.items() if ids - scan_terms}
    total = 0
    for node, ids in list(pins.items()):
        if not ids & scan_terms or node in other:
            continue
        while len(edges[node]) == 1 and node not in other:
            (neighbour, length), = edges[node].items()
            total += length
            del edges[neighbour][node]
            del edges[node][neighbour]
            node = neighbour
    return total


def scan_sinks(netlist, chains):
    # Every net on a chain's path with the scan inputs that it feeds. Nets
    # that reach a port are the pad ring's and are left out.
    sinks = collections.defaultdict(set)
    for chain in chains:
        for hop in chain["hops"]:
            for net_name, inst_name, pin in hop:
                if inst_name is None:
                    continue
                term = netlist.objects[inst_name].findITerm(pin)
                net = netlist.nets[net_name]
                if term.isInputSignal() and net.getBTermCount() == 0:
                    sinks[net].add(term)
    return sinks


def terms_xy(net, leave_out=()):
    points = [term.getAvgXY()[1:] for term in net.getITerms()
              if term.getId() not in leave_out and term.getSigType() not in ("POWER", "GROUND")]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append((box.xCenter(), box.yCenter()))
    return points


def spanning_edges(points):
    # Prim's rectilinear spanning tree; each edge is a pair of pins, and its
    # length is their half-perimeter.
    import numpy as np

    points = np.asarray(points, dtype=float)
    if len(points) < 2:
        return np.zeros((0, 2, 2))
    inside = np.zeros(len(points), dtype=bool)
    inside[0] = True
    reach = np.abs(points - points[0]).sum(axis=1)
    parent = np.zeros(len(points), dtype=int)
    edges = []
    for _ in range(len(points) - 1):
        step = int(np.argmin(np.where(inside, np.inf, reach)))
        edges.append((points[parent[step]], points[step]))
        inside[step] = True
        distance = np.abs(points - points[step]).sum(axis=1)
        closer = distance < reach
        reach = np.where(closer, distance, reach)
        parent = np.where(closer, step, parent)
    return np.array(edges)


def tree_distance(edges, point):
    import numpy as np

    low = edges.min(axis=1)
    high = edges.max(axis=1)
    return float((np.maximum(low - point, 0) + np.maximum(point - high, 0)).sum(axis=1).min())


def measure_wire(netlist, chains):
    block = netlist.block
    if block is None:
        return None
    dbu = block.getDbUnitsPerMicron()
    signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    sinks = scan_sinks(netlist, chains)
    scan = 0
    if any(net.getWire() is not None for net in signal_nets):
        total = sum(net.getWire().getLength() for net in signal_nets if net.getWire() is not None)
        for net, terms in sinks.items():
            if net.getWire() is not None:
                scan += scan_only_length(net, {term.getId() for term in terms})
        method = "routed wire; on a shared net only the branches that serve scan inputs alone"
        routed = True
    else:
        import numpy as np

        # Before routing a net is taken as its rectilinear spanning tree, and
        # a scan input adds its distance to the nearest edge of the tree that
        # the other pins span, each edge routable anywhere in its bounding box.
        total = 0
        for net in signal_nets:
            edges = spanning_edges(terms_xy(net))
            total += float(np.abs(edges[:, 0] - edges[:, 1]).sum()) if len(edges) else 0
        for net, terms in sinks.items():
            rest = terms_xy(net, {term.getId() for term in terms})
            edges = spanning_edges(rest) if len(rest) > 1 else np.array([[rest[0], rest[0]]], dtype=float)
            for term in terms:
                scan += tree_distance(edges, np.array(term.getAvgXY()[1:], dtype=float))
        method = ("placement; each scan input's distance to the spanning tree of its net's other pins, "
                  "against the spanning-tree length of every signal net (edges as half-perimeters)")
        routed = False
    return {"scan_mm": scan / dbu / 1000, "signal_mm": total / dbu / 1000, "method": method, "routed": routed}


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist or database.")
    parser.add_argument("design", help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--json", help="write the chains and figures to this file")
    parser.add_argument("--report", help="write the report to this file as well")
    args = parser.parse_args()

    cells = read_cells()
    if args.design.endswith(".odb"):
        netlist = read_database(args.design)
    else:
        netlist = read_verilog(args.design)
    clock_ports = [clock["port"] for clock in DESIGN["clocks"]]
    design = Circuit(netlist, cells, clock_ports)

    violations = []
    chains = []
    for index in range(CHAIN_COUNT):
        chain = follow_chain(design, index, violations)
        if chain is not None:
            check_chain(design, chain, violations)
            chains.append(chain)

    on_chain = {element["name"] for chain in chains for element in chain["elements"]}
    scan_flops = [name for name in netlist.insts if design.cell(name) and design.cell(name).is_scan_flop]
    plain_flops = [name for name in netlist.insts
                   if design.cell(name) and design.cell(name).kind == "flop" and not design.cell(name).is_scan_flop]
    off_chain = sorted(name for name in scan_flops if name not in on_chain)
    latches = sorted(name for name in netlist.insts
                     if design.cell(name) and design.cell(name).kind == "latch" and name not in on_chain)
    if off_chain:
        violations.append(f"{len(off_chain)} scan flops on no chain")
    if plain_flops:
        violations.append(f"{len(plain_flops)} flops without scan")
    if latches:
        violations.append(f"{len(latches)} latches on no chain")

    lengths = [chain["length"] for chain in chains if chain["complete"] and chain["length"]]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if lengths else None
    if len(lengths) != CHAIN_COUNT:
        violations.append(f"{len(lengths)} of {CHAIN_COUNT} chains complete")
    elif spread > SPREAD_LIMIT:
        violations.append(f"chain lengths differ by {spread:.2f}%, over {SPREAD_LIMIT}%")

    # The wire limit is on routed wire. Without routing the spanning-tree
    # estimate still fails at the limit, but a pass leaves the target not
    # judged, since the estimate does not bound the routed figure.
    wire = measure_wire(netlist, chains)
    not_judged = []
    if wire is None or not wire["routed"]:
        not_judged.append("scan wire")
    if wire is not None and wire["signal_mm"] <= 0:
        violations.append("scan wire: no signal wire measured")
    elif wire is not None:
        wire["percent"] = 100.0 * wire["scan_mm"] / wire["signal_mm"]
        if wire["percent"] >= WIRE_LIMIT:
            figure = "scan wire" if wire["routed"] else "scan wire estimate"
            violations.append(f"{figure} is {wire['percent']:.2f}% of signal wire, not under {WIRE_LIMIT}%")

    lines = [f"design: {args.design}", f"scan flops: {len(scan_flops)}", "",
             "chain  length  parity  first flop / last flop"]
    for chain in chains:
        flops = [element["name"] for element in chain["elements"] if element["kind"] == "flop"]
        ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
        parity = {0: "same", 1: "inverted"}.get(chain.get("parity"), "-")
        lines.append(f"{chain['index']:5d}  {chain.get('length', 0):6d}  {parity:>8s}  {ends}")
    if lengths:
        lines.append(f"lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}% (limit {SPREAD_LIMIT}%)")
    lines += ["", "lockup latches:"]
    lockups = [(chain["index"], lockup) for chain in chains for lockup in chain.get("lockups", [])]
    lines += [f"  chain {index}: {lockup['name']} ({lockup['master']}), {lockup['from']} to {lockup['to']}, "
              f"after {lockup['after']}" for index, lockup in lockups] or ["  none"]
    lines += ["", "flops by clock:"]
    by_clock = collections.Counter(element["clock"] for chain in chains for element in chain["elements"]
                                   if element["kind"] == "flop")
    lines += [f"  {clock:10s} {count:6d}" for clock, count in sorted(by_clock.items())]
    lines += ["", f"scan flops on no chain: {len(off_chain)}"]
    lines += [f"  {name}" for name in off_chain[:LIST_LIMIT]]
    lines += [f"flops without scan: {len(plain_flops)}"]
    lines += [f"  {name}" for name in sorted(plain_flops)[:LIST_LIMIT]]
    lines += [f"latches on no chain: {len(latches)}"]
    lines += [f"  {name}" for name in latches[:LIST_LIMIT]]
    if design.unknown_masters:
        lines += [f"cells without Liberty, taken as loads only: "
                  + ", ".join(f"{master} ({count})" for master, count in sorted(design.unknown_masters.items()))]
    lines.append("")
    if wire is None:
        lines.append("scan wire: NOT JUDGED, a netlist has no placement")
    elif "percent" not in wire:
        lines.append("scan wire: no signal wire measured")
    elif wire["routed"]:
        lines.append(f"scan wire: {wire['scan_mm']:.2f} mm of {wire['signal_mm']:.2f} mm signal wire, "
                     f"{wire['percent']:.2f}% (limit {WIRE_LIMIT}%)")
        lines.append(f"  measured on {wire['method']}")
    else:
        lines.append(f"scan wire: NOT JUDGED, the {WIRE_LIMIT}% limit is on routed wire and this database has none")
        lines.append(f"  estimate {wire['scan_mm']:.2f} mm of {wire['signal_mm']:.2f} mm signal wire, "
                     f"{wire['percent']:.2f}%, which fails only at or over the limit")
        lines.append(f"  measured on {wire['method']}")
    lines += ["", f"violations: {len(violations)}"] + [f"  {violation}" for violation in violations]
    verdict = "FAIL" if violations else "PASS"
    if not_judged:
        verdict += f" ({', '.join(not_judged)} not judged)"
    lines.append("SCAN CHAINS " + verdict)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    if args.json:
        summary = {
            "design": args.design,
            "chains": [{"index": chain["index"], "length": chain.get("length", 0),
                        "parity": chain.get("parity"), "complete": chain["complete"],
                        "lockups": chain.get("lockups", []),
                        "elements": [element["name"] for element in chain["elements"]]} for chain in chains],
            "off_chain": off_chain, "plain_flops": plain_flops, "latches": latches,
            "spread_percent": spread, "wire": wire, "violations": violations, "not_judged": not_judged,
        }
        Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
