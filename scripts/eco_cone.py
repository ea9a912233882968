#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import itertools
import gzip
import json
import os
import re
import random
import sys
import threading

REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_PINS = {"SE", "SI"}
MATCH_INPUTS = 6
TIE_CELLS = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "begin", "end"}


class EcoError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|\b(cell|pin|bus|ff|latch|statetable|type)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{"
    r"|\b(direction|function|clock_gating_integrated_cell|clocked_on|bus_type|bit_from|bit_to)\s*:\s*"
    r"(\"[^\"]*\"|[^;\n]*?)\s*;"
    r"|([{}])",
    re.DOTALL)

# Timing and power tables hold most of the text and nothing that is read, so they go before the scan.
TABLES = re.compile(r"\b(?:values|index_[123])\s*\((?:\s|\\|,|\"[^\"]*\")*\)\s*;?")


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.clock_pin = None
        self.inputs = []
        self.outputs = []
        self.compiled = {}
        self.trees = {}

    def pin_bits(self, pin, width, types):
        if pin not in self.buses:
            if width != 1:
                raise EcoError(f"{self.name}: pin {pin} is no bus, but {width} bits are connected")
            return [pin]
        first, last = types[self.buses[pin][1]]
        step = -1 if first >= last else 1
        if abs(first - last) + 1 != width:
            raise EcoError(f"{self.name}: bus {pin} has {abs(first - last) + 1} bits, {width} are connected")
        return [f"{pin}[{first + step * position}]" for position in range(width)]

    def direction(self, pin_bit):
        base = pin_bit.split("[", 1)[0] if pin_bit not in self.directions else pin_bit
        if base in self.buses:
            return self.buses[base][0]
        if base not in self.directions:
            raise EcoError(f"{self.name} has no pin {pin_bit}")
        return self.directions[base]


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.types = {}
        self.matches = {}
        for path in paths:
            self.read(path)
        for cell in self.cells.values():
            self.classify(cell)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = TABLES.sub("", handle.read())
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value, brace = match.groups()
            if group:
                stack.append((group, name))
                if group == "cell":
                    cell = self.cells.setdefault(name, Cell(name))
                elif group == "type":
                    self.types.setdefault(name, [None, None])
                elif group == "ff" and cell is not None:
                    cell.kind = "register"
                elif group == "latch" and cell is not None and cell.kind is None:
                    cell.kind = "latch"
            elif attribute:
                value = value.strip().strip('"')
                if not stack:
                    continue
                group, name = stack[-1]
                if group == "type" and attribute in ("bit_from", "bit_to"):
                    self.types[name][attribute == "bit_to"] = int(value)
                elif cell is None:
                    continue
                elif group == "pin" and stack[-2][0] == "cell":
                    for pin in name.split(","):
                        pin = pin.strip()
                        if attribute == "direction":
                            cell.directions[pin] = value
                        elif attribute == "function":
                            cell.functions[pin] = value
                elif group == "bus" and stack[-2][0] == "cell":
                    entry = cell.buses.setdefault(name, [None, None])
                    if attribute == "direction":
                        entry[0] = value
                    elif attribute == "bus_type":
                        entry[1] = value
                elif group == "ff" and attribute == "clocked_on":
                    cell.clock_pin = value
                elif group == "cell" and attribute == "clock_gating_integrated_cell":
                    cell.kind = "clock_gate"
            elif brace == "{":
                stack.append(("other", None))
            elif brace == "}":
                if not stack:
                    raise EcoError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
        if stack:
            raise EcoError(f"{path}: unbalanced braces")

    # Single-output logic cells of the given masters (those that synthesis placed, so none that the flow keeps
    # out), by truth table under every order of their inputs. Each function keeps the RVT cell of the smallest drive.
    def prepare_matching(self, masters):
        ranked = {}
        for name in masters:
            cell = self.cells[name]
            if cell.kind != "logic" or len(cell.outputs) != 1 or not cell.inputs \
                    or len(cell.inputs) > MATCH_INPUTS or re.match(r"(CK|HB|BUF|TIE)", name):
                continue
            flavor = re.search(r"_(R|L|SL)$", name)
            drive = re.search(r"x(\d+)(?:p(\d+))?[a-z]*_", name)
            rank = (["R", "L", "SL"].index(flavor.group(1)) if flavor else 3,
                    float(f"{drive.group(1)}.{drive.group(2) or 0}") if drive else 99.0, name)
            count = len(cell.inputs)
            full = (1 << (1 << count)) - 1
            masks = variable_masks(count)
            for order in itertools.permutations(range(count)):
                table = cell.compiled[cell.outputs[0]]([masks[index] for index in order], full) & full
                key = (count, table)
                if key not in ranked or rank < ranked[key][0]:
                    ranked[key] = (rank, name, order)
        self.matches = {key: (name, order) for key, (rank, name, order) in ranked.items()}

    def match(self, count, table):
        return self.matches.get((count, table))

    def classify(self, cell):
        cell.inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        cell.outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if cell.kind == "clock_gate" and "CLK" in cell.directions:
            cell.clock_pin = "CLK"
        if cell.kind:
            return
        if cell.buses or any(pin not in cell.functions for pin in cell.outputs):
            cell.kind = "box"
        elif cell.outputs:
            cell.kind = "logic"
            for pin in cell.outputs:
                cell.compiled[pin], cell.trees[pin] = compile_function(cell.functions[pin], cell.inputs, cell.name)
        else:
            cell.kind = "physical"


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text, inputs, cell_name):
    # Liberty precedence: ! and ' first, then ^, then * & and juxtaposition, then + |
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"{cell_name}: unparsed function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            result = either()
            if take() != ")":
                raise EcoError(f"{cell_name}: unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = ("constant", int(token))
        elif token in inputs:
            result = ("input", inputs.index(token))
        else:
            raise EcoError(f"{cell_name}: function {text!r} names {token!r}, no input")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = ("xor", result, unary())
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, exclusive())
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, both())
        return result

    tree = either()
    if peek() is not None:
        raise EcoError(f"{cell_name}: unparsed function {text!r}")
    return tree


def function_code(tree):
    kind = tree[0]
    if kind == "input":
        return f"v[{tree[1]}]"
    if kind == "constant":
        return "F" if tree[1] else "0"
    if kind == "not":
        return f"(F ^ {function_code(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({function_code(tree[1])} {operator} {function_code(tree[2])})"


def compile_function(text, inputs, cell_name):
    tree = parse_function(text, inputs, cell_name)
    return eval("lambda v, F: " + function_code(tree)), tree


# SAT
# A small CDCL solver for the miters of two cones that truth tables cannot cover (wide comparators).
class Solver:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.units = []
        self.empty = False

    def variable(self):
        self.count += 1
        return 2 * self.count

    def add(self, literals):
        literals = set(literals)
        if any(literal ^ 1 in literals for literal in literals):
            return
        if not literals:
            self.empty = True
        elif len(literals) == 1:
            self.units.append(next(iter(literals)))
        else:
            self.clauses.append(list(literals))

    def solve(self, limit):
        if self.empty:
            return False
        size = self.count + 1
        value = [-1] * size
        level = [0] * size
        reason = [None] * size
        activity = [0.0] * size
        phase = [1] * size
        watches = [[] for _ in range(2 * size)]
        clauses = self.clauses
        for index, clause in enumerate(clauses):
            watches[clause[0]].append(index)
            watches[clause[1]].append(index)
        trail = []
        limits = []
        head = 0
        bump = 1.0

        def literal_value(literal):
            state = value[literal >> 1]
            return -1 if state < 0 else state ^ (literal & 1)

        def assign(literal, cause):
            variable = literal >> 1
            value[variable] = 1 ^ (literal & 1)
            level[variable] = len(limits)
            reason[variable] = cause
            trail.append(literal)

        def propagate():
            nonlocal head
            while head < len(trail):
                false = trail[head] ^ 1
                head += 1
                watching = watches[false]
                kept = []
                position = 0
                while position < len(watching):
                    index = watching[position]
                    position += 1
                    clause = clauses[index]
                    if clause[0] == false:
                        clause[0], clause[1] = clause[1], clause[0]
                    if literal_value(clause[0]) == 1:
                        kept.append(index)
                        continue
                    for other in range(2, len(clause)):
                        if literal_value(clause[other]) != 0:
                            clause[1], clause[other] = clause[other], clause[1]
                            watches[clause[1]].append(index)
                            break
                    else:
                        kept.append(index)
                        if literal_value(clause[0]) == 0:
                            kept.extend(watching[position:])
                            watches[false] = kept
                            return index
                        assign(clause[0], index)
                watches[false] = kept
            return None

        def backtrack(target):
            nonlocal head
            if len(limits) <= target:
                return
            stop = limits[target]
            for literal in trail[stop:]:
                variable = literal >> 1
                phase[variable] = value[variable]
                value[variable] = -1
                reason[variable] = None
            del trail[stop:]
            del limits[target:]
            head = len(trail)

        for literal in self.units:
            state = literal_value(literal)
            if state == 0:
                return False
            if state < 0:
                assign(literal, None)
        conflicts = 0
        restart = 100
        while True:
            conflict = propagate()
            if conflict is not None:
                conflicts += 1
                if not limits:
                    return False
                if conflicts > limit:
                    return None
                # FIRST UNIQUE IMPLICATION POINT
                seen = set()
                learnt = [None]
                pending = 0
                clause = clauses[conflict]
                position = len(trail) - 1
                current = len(limits)
                literal = None
                while True:
                    for other in clause:
                        if literal is not None and other == literal:
                            continue
                        variable = other >> 1
                        if variable in seen or level[variable] == 0:
                            continue
                        seen.add(variable)
                        activity[variable] += bump
                        if level[variable] == current:
                            pending += 1
                        else:
                            learnt.append(other)
                    while (trail[position] >> 1) not in seen:
                        position -= 1
                    literal = trail[position]
                    position -= 1
                    pending -= 1
                    if pending == 0:
                        break
                    clause = clauses[reason[literal >> 1]]
                learnt[0] = literal ^ 1
                bump *= 1.05
                if len(learnt) == 1:
                    backtrack(0)
                    assign(learnt[0], None)
                else:
                    deepest = max(range(1, len(learnt)), key=lambda item: level[learnt[item] >> 1])
                    learnt[1], learnt[deepest] = learnt[deepest], learnt[1]
                    backtrack(level[learnt[1] >> 1])
                    clauses.append(learnt)
                    watches[learnt[0]].append(len(clauses) - 1)
                    watches[learnt[1]].append(len(clauses) - 1)
                    assign(learnt[0], len(clauses) - 1)
                if conflicts >= restart:
                    restart = int(restart * 1.5) + conflicts
                    backtrack(0)
                continue
            # DECISION
            best = None
            for variable in range(1, size):
                if value[variable] < 0 and (best is None or activity[variable] > activity[best]):
                    best = variable
            if best is None:
                return True
            limits.append(len(trail))
            assign(2 * best + (1 - phase[best]), None)


# The cone's nets as literals: cut nodes are shared variables, the gates are encoded from their functions.
def encode_cone(solver, true, cut, signatures, cone, literals):
    for edge in cone[1]:
        if edge in literals:
            continue
        node, polarity = signatures.signature[edge]
        if node == Nodes.CONSTANT:
            literals[edge] = true ^ (1 - polarity)
        else:
            if node not in cut:
                cut[node] = solver.variable()
            literals[edge] = cut[node] ^ polarity
    for item in cone[0]:
        if item in literals:
            continue
        instance, pin = signatures.design.driver[item]
        sources = [literals[source] for source in signatures.inputs_of(item)]
        if instance is None:
            literals[item] = sources[0]
        else:
            literals[item] = encode(solver, signatures.design.cells[instance].trees[pin], sources, true)
    return literals


def encode(solver, tree, inputs, true):
    kind = tree[0]
    if kind == "input":
        return inputs[tree[1]]
    if kind == "constant":
        return true if tree[1] else true ^ 1
    if kind == "not":
        return encode(solver, tree[1], inputs, true) ^ 1
    left = encode(solver, tree[1], inputs, true)
    right = encode(solver, tree[2], inputs, true)
    output = solver.variable()
    if kind == "and":
        solver.add([output ^ 1, left])
        solver.add([output ^ 1, right])
        solver.add([output, left ^ 1, right ^ 1])
    elif kind == "or":
        solver.add([output, left ^ 1])
        solver.add([output, right ^ 1])
        solver.add([output ^ 1, left, right])
    else:
        solver.add([output ^ 1, left, right])
        solver.add([output ^ 1, left ^ 1, right ^ 1])
        solver.add([output, left ^ 1, right])
        solver.add([output, left, right ^ 1])
    return output


# VERILOG
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\(\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{},;:.=#])",
    re.DOTALL)


class Netlist:
    def __init__(self, top):
        self.top = top
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.vector_bits = {}
        self.instances = {}
        self.assigns = []

    def bits_of(self, name):
        width = self.ports.get(name, (None, None))[1] or self.wires.get(name)
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [self.vector_bit(name, index) for index in range(high, low + step, step)]

    def vector_bit(self, name, index):
        bit = f"{name}[{index}]"
        self.vector_bits[bit] = (name, index)
        return bit

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.ports[name][0] == direction for bit in self.bits_of(name)]


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number.replace(" ", ""))
        elif symbol is not None:
            yield ("symbol", symbol)
    yield ("end", None)


def constant_bits(number):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)", number)
    if not match:
        raise EcoError(f"constant {number} holds x or z")
    width = int(match.group(1) or 32)
    value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
    return [f"1'b{(value >> position) & 1}" for position in range(width - 1, -1, -1)]


def read_netlist(path, top):
    tokens = tokenize(path)
    current = [next(tokens)]

    def peek():
        return current[0]

    def take(kind=None, value=None):
        token = current[0]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise EcoError(f"{path}: expected {value or kind}, found {token[1]!r}")
        current[0] = next(tokens)
        return token[1]

    def number():
        return int(take("number"))

    def width():
        if peek() != ("symbol", "["):
            return None
        take()
        high = number()
        take("symbol", ":")
        low = number()
        take("symbol", "]")
        return (high, low)

    def expression(netlist):
        if peek() == ("symbol", "{"):
            take()
            bits = []
            while True:
                bits += expression(netlist)
                if take("symbol") == "}":
                    return bits
        if peek()[0] == "number":
            return constant_bits(take())
        name = take("name")
        if peek() != ("symbol", "["):
            return netlist.bits_of(name)
        take()
        high = number()
        if peek() == ("symbol", ":"):
            take()
            low = number()
            take("symbol", "]")
            step = -1 if high >= low else 1
            return [netlist.vector_bit(name, index) for index in range(high, low + step, step)]
        take("symbol", "]")
        return [netlist.vector_bit(name, high)]

    netlist = None
    while peek()[0] != "end":
        if peek() != ("name", "module"):
            take()
            continue
        take()
        name = take("name")
        if name != top:
            while peek() not in (("name", "endmodule"), ("end", None)):
                take()
            continue
        netlist = Netlist(top)
        if peek() == ("symbol", "("):
            take()
            while peek() != ("symbol", ")"):
                if peek()[0] == "name":
                    netlist.port_order.append(take())
                else:
                    take("symbol", ",")
            take()
        take("symbol", ";")
        while peek() != ("name", "endmodule"):
            kind, word = peek()
            if kind == "end":
                raise EcoError(f"{path}: module {top} has no endmodule")
            if word in ("input", "output", "inout", "wire"):
                take()
                range_ = width()
                while True:
                    name = take("name")
                    if word == "wire":
                        netlist.wires[name] = range_
                    else:
                        netlist.ports[name] = (word, range_)
                    if take("symbol") == ";":
                        break
            elif word == "assign":
                take()
                left = expression(netlist)
                take("symbol", "=")
                right = expression(netlist)
                take("symbol", ";")
                if len(left) != len(right):
                    raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)}")
                netlist.assigns += list(zip(left, right))
            elif kind == "name":
                master = take()
                if peek() == ("symbol", "#"):
                    raise EcoError(f"{path}: parameters on an instance of {master}")
                instance = take("name")
                take("symbol", "(")
                connections = []
                while peek() != ("symbol", ")"):
                    if peek() == ("symbol", ","):
                        take()
                        continue
                    take("symbol", ".")
                    pin = take("name")
                    take("symbol", "(")
                    bits = [] if peek() == ("symbol", ")") else expression(netlist)
                    take("symbol", ")")
                    connections.append([pin, bits])
                take()
                take("symbol", ";")
                if instance in netlist.instances:
                    raise EcoError(f"{path}: instance {instance} twice")
                netlist.instances[instance] = [master, connections]
            else:
                raise EcoError(f"{path}: unparsed statement at {word!r}")
        take()
    if netlist is None:
        raise EcoError(f"{path}: no module {top}")
    for name in netlist.port_order:
        if name not in netlist.ports:
            raise EcoError(f"{path}: port {name} has no direction")
    return netlist


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) and name not in VERILOG_KEYWORDS:
        return name
    return "\\" + name + " "


def net_text(netlist, bit):
    if bit in CONSTANT_NETS:
        return bit
    if bit in netlist.vector_bits:
        name, index = netlist.vector_bits[bit]
        return f"{verilog_name(name)}[{index}]"
    return verilog_name(bit)


def write_netlist(netlist, path):
    def range_text(range_):
        return f"[{range_[0]}:{range_[1]}] " if range_ else ""

    lines = [f"module {verilog_name(netlist.top)}("
             + ",\n    ".join(verilog_name(name) for name in netlist.port_order) + ");"]
    for name in netlist.port_order:
        direction, range_ = netlist.ports[name]
        lines.append(f" {direction} {range_text(range_)}{verilog_name(name)};")
    lines.append("")
    for name, range_ in netlist.wires.items():
        lines.append(f" wire {range_text(range_)}{verilog_name(name)};")
    lines.append("")
    for instance, (master, connections) in netlist.instances.items():
        pins = []
        for pin, bits in connections:
            if len(bits) == 1:
                value = net_text(netlist, bits[0])
            elif bits:
                value = "{" + ", ".join(net_text(netlist, bit) for bit in bits) + "}"
            else:
                value = ""
            pins.append(f".{pin}({value})")
        lines.append(f" {master} {verilog_name(instance)}(" + ",\n    ".join(pins) + ");")
    for left, right in netlist.assigns:
        lines.append(f" assign {net_text(netlist, left)} = {net_text(netlist, right)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CONNECTIVITY
class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.physical = set()
        self.inputs = set(netlist.port_bits("input"))
        self.outputs = netlist.port_bits("output")
        if netlist.port_bits("inout"):
            raise EcoError(f"{netlist.top} has inout ports")
        for instance, (master, connections) in netlist.instances.items():
            cell = library.cells.get(master)
            if cell is None or cell.kind == "physical":
                if any(bits for _, bits in connections) or (cell is None and not PHYSICAL.match(master)):
                    raise EcoError(f"no Liberty cell {master} for instance {instance}")
                self.physical.add(instance)
                continue
            self.cells[instance] = cell
            pins = {}
            for pin, bits in connections:
                if not bits:
                    continue
                for pin_bit, net in zip(cell.pin_bits(pin, len(bits), library.types), bits):
                    pins[pin_bit] = net
                    if cell.direction(pin_bit) == "output":
                        if net in self.driver or net in self.inputs or net in CONSTANT_NETS:
                            raise EcoError(f"net {net} has several drivers")
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads[net].append((instance, pin_bit))
            self.pins[instance] = pins
        for left, right in netlist.assigns:
            if left in self.driver:
                raise EcoError(f"net {left} has several drivers")
            self.driver[left] = (None, right)
            self.loads[right].append((None, left))

        # Registers are known by their RTL name: synthesis may give a register whose reset or enable changed
        # another cell suffix ($_DFFE_PP_ against $_SDFFE_PP0P_).
        bases = collections.defaultdict(list)
        for instance, cell in self.cells.items():
            if cell.kind == "register":
                bases[REGISTER_SUFFIX.sub("", instance)].append(instance)
        self.keys = {}
        for base, instances in bases.items():
            for instance in instances:
                self.keys[instance] = base if len(instances) == 1 else instance
        self.by_key = {key: instance for instance, key in self.keys.items()}

    def key(self, instance):
        return self.keys.get(instance, instance)

    def instance_of(self, key):
        return self.by_key.get(key, key if key in self.cells else None)

    def kind(self, instance):
        return self.cells[instance].kind


# SIGNATURES
# A net's signature is a node and a polarity. Nodes are shared by both netlists, so equal signatures mean equal
# functions of the same leaves: register outputs, input ports, macro outputs, clock gate outputs and constants.
# A gate node holds the truth table over its distinct input nodes in node order, made 0 where all inputs are 0,
# which sees through buffers, inverter pairs, resizing, Vt swaps, pin swaps and gates with tied inputs.
VARIABLE_MASKS = {}


def variable_masks(count):
    if count not in VARIABLE_MASKS:
        size = 1 << count
        VARIABLE_MASKS[count] = [sum(1 << row for row in range(size) if row >> index & 1)
                                 for index in range(count)]
    return VARIABLE_MASKS[count]


class Nodes:
    CONSTANT = 0

    def __init__(self):
        self.ids = {("constant",): 0}
        self.keys = [("constant",)]

    def node(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.keys)
            self.keys.append(key)
        return self.ids[key]

    def gate(self, function, inputs):
        variables = sorted({node for node, inverted in inputs if node != self.CONSTANT})
        count = len(variables)
        full = (1 << (1 << count)) - 1
        masks = variable_masks(count)
        position = {node: index for index, node in enumerate(variables)}
        values = []
        for node, inverted in inputs:
            value = 0 if node == self.CONSTANT else masks[position[node]]
            values.append(value ^ full if inverted else value)
        table = function(values, full) & full

        support = [index for index in range(count)
                   if (table & masks[index]) >> (1 << index) != table & ~masks[index] & full]
        if len(support) < count:
            reduced = 0
            for row in range(1 << len(support)):
                source = sum(((row >> bit) & 1) << index for bit, index in enumerate(support))
                reduced |= ((table >> source) & 1) << row
            table = reduced
            variables = [variables[index] for index in support]
            full = (1 << (1 << len(variables))) - 1
        inverted = table & 1
        if inverted:
            table ^= full
        if not variables:
            return (self.CONSTANT, inverted)
        if len(variables) == 1:
            return (variables[0], inverted)
        return (self.node(("gate", table, tuple(variables))), inverted)


class Signatures:
    WIDTH = 512
    FULL = (1 << WIDTH) - 1
    VARIABLES = 16
    CONE = 400
    CANDIDATES = 8
    CONE_FULL = 5000
    CONFLICTS = 20000

    def __init__(self, design, nodes, tag, reference=None):
        self.design = design
        self.nodes = nodes
        self.tag = tag
        self.reference = reference
        self.signature = {}
        self.simulation = {}
        self.node_set = {Nodes.CONSTANT}
        for net, value in CONSTANT_NETS.items():
            self.signature[net] = (Nodes.CONSTANT, value)
            self.simulation[net] = self.FULL if value else 0
        self.compute_all()
        self.by_simulation = {}
        if reference is None:
            self.index()

    # Leaves toggle at random in the first half of the patterns, and are mostly 0 or mostly 1 in the rest, so
    # that wide AND and OR terms also take both values.
    def leaf_simulation(self, node):
        draw = random.Random(repr(self.nodes.keys[node])).getrandbits
        quarter = self.WIDTH // 4
        low = draw(quarter) & draw(quarter) & draw(quarter)
        high = draw(quarter) | draw(quarter) | draw(quarter)
        return draw(2 * quarter) | low << (2 * quarter) | high << (3 * quarter)

    def leaf(self, net):
        design = self.design
        instance, pin = design.driver[net]
        kind = design.kind(instance)
        if kind == "register":
            if pin not in ("Q", "QN"):
                raise EcoError(f"register {instance} drives {net} from pin {pin}")
            return (self.nodes.node(("register", design.key(instance))), int(pin == "QN"))
        if kind == "clock_gate":
            return (self.nodes.node(("gated_clock", instance)), 0)
        if kind == "box":
            return (self.nodes.node(("macro", instance, pin)), 0)
        raise EcoError(f"{instance} ({design.cells[instance].name}) is a {kind}, which the cone walk cannot read")

    def inputs_of(self, net):
        design = self.design
        if net in design.inputs or net not in design.driver:
            return []
        instance, pin = design.driver[net]
        if instance is None:
            return [pin]
        cell = design.cells[instance]
        if cell.kind != "logic":
            return []
        pins = design.pins[instance]
        return [pins.get(input_pin, ("open", instance, input_pin)) for input_pin in cell.inputs]

    def is_gate(self, net):
        driver = self.design.driver.get(net)
        return net not in self.design.inputs and driver is not None \
            and (driver[0] is None or self.design.kind(driver[0]) == "logic")

    def compute(self, net):
        design = self.design
        if isinstance(net, tuple) or (net not in design.driver and net not in design.inputs):
            node = self.nodes.node(("undriven", self.tag, net))
            return (node, 0), self.leaf_simulation(node)
        if net in design.inputs:
            node = self.nodes.node(("port", net))
            return (node, 0), self.leaf_simulation(node)
        instance, pin = design.driver[net]
        if instance is None:
            return self.signature[pin], self.simulation[pin]
        cell = design.cells[instance]
        if cell.kind != "logic":
            signature = self.leaf(net)
            return signature, self.leaf_simulation(signature[0]) ^ (self.FULL if signature[1] else 0)
        sources = self.inputs_of(net)
        signature = self.nodes.gate(cell.compiled[pin], [self.signature[source] for source in sources])
        simulation = cell.compiled[pin]([self.simulation[source] for source in sources], self.FULL) & self.FULL
        if self.reference is not None and signature[0] not in self.reference.node_set:
            signature = self.match(net, signature, simulation)
        return signature, simulation

    def compute_all(self):
        state = {}
        nets = list(self.design.driver) + list(self.design.inputs) + list(self.design.loads)
        for first in nets:
            if first in self.signature:
                continue
            stack = [first]
            while stack:
                net = stack[-1]
                if net in self.signature:
                    stack.pop()
                    continue
                waiting = [source for source in self.inputs_of(net) if source not in self.signature]
                if waiting:
                    if state.get(net):
                        raise EcoError(f"combinational loop through {net}")
                    state[net] = True
                    stack.extend(waiting)
                    continue
                self.signature[net], self.simulation[net] = self.compute(net)
                self.node_set.add(self.signature[net][0])
                stack.pop()

    def index(self):
        ranked = {}
        for net, signature in self.signature.items():
            if isinstance(net, tuple) or net in CONSTANT_NETS or not self.is_gate(net):
                continue
            simulation = self.simulation[net]
            key = simulation ^ self.FULL if simulation & 1 else simulation
            entry = ranked.setdefault(key, {})
            if signature[0] not in entry or len(entry) < self.CANDIDATES:
                entry.setdefault(signature[0], net)
        self.by_simulation = ranked

    # A patched net takes the node of a start net that simulates alike only once the two are proven equal.
    def match(self, net, signature, simulation):
        reference = self.reference
        key = simulation ^ self.FULL if simulation & 1 else simulation
        if key == 0:
            return signature
        for node, start_net in reference.by_simulation.get(key, {}).items():
            inverted = self.prove(start_net, net, int(reference.simulation[start_net] != simulation))
            if inverted is not None:
                return (node, reference.signature[start_net][1] ^ inverted)
        return signature

    # The first cut is where the two cones meet: the nodes that both cones hold. Cones that meet in nodes that
    # are still related are tried again with cuts at nodes of the other netlist that lie deeper each time.
    def prove(self, start_net, net, inverted):
        reference = self.reference
        first_all = reference.cone(start_net, (), 0, self.CONE_FULL)
        second_all = self.cone(net, (), 0, self.CONE_FULL)
        tries = []
        if first_all and second_all:
            first_nodes = {reference.signature[item][0] for item in first_all[0][:-1] + list(first_all[1])}
            second_nodes = {self.signature[item][0] for item in second_all[0][:-1] + list(second_all[1])}
            tries.append((second_nodes, first_nodes, 0))
        tries += [(self.node_set, reference.node_set, depth) for depth in (0, 1, 2, 4, 8, 1000)]
        for first_stop, second_stop, depth in tries:
            first = reference.cone(start_net, first_stop, depth, self.CONE)
            second = self.cone(net, second_stop, depth, self.CONE)
            if first is None or second is None:
                continue
            variables = sorted(({reference.signature[edge][0] for edge in first[1]}
                                | {self.signature[edge][0] for edge in second[1]}) - {Nodes.CONSTANT})
            if len(variables) > self.VARIABLES:
                continue
            full = (1 << (1 << len(variables))) - 1
            masks = dict(zip(variables, variable_masks(len(variables))))
            left = reference.evaluate(start_net, first, masks, full)
            right = self.evaluate(net, second, masks, full)
            if left == right:
                return 0
            if left == right ^ full:
                return 1
        if not (first_all and second_all):
            return None
        for first_stop, second_stop in ((second_nodes, first_nodes), ((), ())):
            first = reference.cone(start_net, first_stop, 0, self.CONE_FULL)
            second = self.cone(net, second_stop, 0, self.CONE_FULL)
            if self.miter(first, second, start_net, net, inverted):
                return inverted
        return None

    def miter(self, first, second, start_net, net, inverted):
        solver = Solver()
        true = solver.variable()
        solver.add([true])
        cut = {}
        left = encode_cone(solver, true, cut, self.reference, first, {})[start_net]
        right = encode_cone(solver, true, cut, self, second, {})[net] ^ inverted
        solver.add([left, right])
        solver.add([left ^ 1, right ^ 1])
        return solver.solve(self.CONFLICTS) is False

    # The cone of a net down to leaves and to nets whose node is in the stop set, at least depth gates below.
    def cone(self, root, stop, depth, limit):
        distance = {root: 0}
        edge = set()
        level = [root]
        while level:
            following = []
            for net in level:
                if not self.is_gate(net) or (net != root and distance[net] >= depth
                                             and self.signature[net][0] in stop):
                    edge.add(net)
                    continue
                for source in self.inputs_of(net):
                    if source not in distance:
                        distance[source] = distance[net] + 1
                        following.append(source)
            if len(distance) > limit:
                return None
            level = following
        inside = []
        done = set(edge)
        stack = [(root, False)]
        while stack:
            net, finished = stack.pop()
            if finished:
                inside.append(net)
                continue
            if net in done:
                continue
            done.add(net)
            stack.append((net, True))
            stack.extend((source, False) for source in self.inputs_of(net) if source not in done)
        return inside, edge

    def evaluate(self, root, cone, masks, full):
        inside, edge = cone
        values = {}
        for net in edge:
            node, inverted = self.signature[net]
            value = (full if inverted else 0) if node == Nodes.CONSTANT else masks[node]
            values[net] = value ^ full if inverted and node != Nodes.CONSTANT else value
        for net in inside:
            instance, pin = self.design.driver[net]
            sources = self.inputs_of(net)
            if instance is None:
                values[net] = values[sources[0]]
            else:
                values[net] = self.design.cells[instance].compiled[pin]([values[source] for source in sources],
                                                                        full) & full
        return values[root]


# ENDPOINTS
def endpoints(design):
    data = {}
    clocks = {}
    for instance, cell in design.cells.items():
        pins = design.pins[instance]
        if cell.kind in ("register", "clock_gate"):
            key = design.key(instance)
            for pin in cell.inputs:
                if pin == cell.clock_pin:
                    clocks[key] = pins.get(pin)
                elif not (cell.kind == "register" and cell.name.startswith("SDF") and pin in SCAN_PINS):
                    data[f"{key}/{pin}"] = (instance, pin, pins.get(pin))
        elif cell.kind == "box":
            for pin_bit, net in pins.items():
                if cell.direction(pin_bit) == "input":
                    data[f"{instance}/{pin_bit}"] = (instance, pin_bit, net)
        elif cell.kind == "latch":
            raise EcoError(f"latch {instance} is not supported")
    for port in design.outputs:
        data[port] = (None, port, port)
    return data, clocks


# EDIT
class Edit:
    def __init__(self, start, patched, library, prefix, ignore, reuse=False, scope=()):
        self.reuse = reuse
        self.scope = scope
        self.origin = {}
        self.removed_by = {}
        self.reused = []
        self.function_keys = {}
        self.start = start
        self.patched = patched
        self.library = library
        self.prefix = prefix
        self.nodes = Nodes()
        self.start_signatures = Signatures(start, self.nodes, "start")
        self.patched_signatures = Signatures(patched, self.nodes, "patched", self.start_signatures)
        self.start_signature = self.start_signatures.signature
        self.patched_signature = self.patched_signatures.signature
        self.start_endpoints, self.start_clocks = endpoints(start)
        self.patched_endpoints, self.patched_clocks = endpoints(patched)
        self.ignore = ignore
        self.used_names = set(start.netlist.instances) | set(start.driver) | set(start.loads) \
            | set(start.netlist.wires)
        self.counter = 0
        self.targets = []
        self.cells = []
        self.registers = []
        self.connect = []
        self.ties = []
        self.nets = []
        self.remove = []
        self.copied = {}
        self.materialized = {}
        self.by_signature = self.index_start()

    # Outside the scope, where one is given, endpoints are left as they are. The equivalence proof of the final
    # netlist covers them, which the cone comparison cannot always do for arithmetic (a squarer, say).
    def ignored(self, key):
        if self.scope and not any(fnmatch.fnmatchcase(key, pattern) for pattern in self.scope):
            return True
        return any(fnmatch.fnmatchcase(key, pattern) for pattern in self.ignore)

    def index_start(self):
        clock_nets = {net for net in self.start_clocks.values() if net}
        clock_nets |= self.clock_network(clock_nets)
        ranked = {}
        for net, signature in self.start_signature.items():
            if isinstance(net, tuple) or net in CONSTANT_NETS or net in clock_nets:
                continue
            if net not in self.start.driver and net not in self.start.inputs:
                continue
            # Prefer the net where the function is first built over its buffered copies, but an input port's
            # buffer over the port itself, since every port net of the layout feeds one port buffer alone.
            instance = self.start.driver.get(net, (None, None))[0]
            buffered = instance is not None and self.is_buffer(self.start, instance)
            rank = (net in self.start.inputs, buffered, net in self.start.outputs, len(self.start.loads.get(net, ())),
                    net)
            if signature not in ranked or rank < ranked[signature][0]:
                ranked[signature] = (rank, net)
        return {signature: net for signature, (rank, net) in ranked.items()}

    def clock_network(self, nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.start.driver.get(net)
            if not driver or driver[0] is None or self.start.kind(driver[0]) != "logic":
                continue
            cell = self.start.cells[driver[0]]
            for pin in cell.inputs:
                source = self.start.pins[driver[0]].get(pin)
                if source and source not in found:
                    found.add(source)
                    stack.append(source)
        return found

    def is_buffer(self, design, instance):
        cell = design.cells[instance]
        if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return False
        return cell.compiled[cell.outputs[0]]([0b10], 0b11) & 0b11 == 0b10

    def name(self, kind):
        while True:
            self.counter += 1
            name = f"{self.prefix}{kind}{self.counter}"
            if name not in self.used_names:
                self.used_names.add(name)
                return name

    def new_net(self):
        net = self.name("net")
        self.nets.append(net)
        return net

    # A net of the patched netlist as a net of the start netlist: reused where its signature exists there,
    # otherwise built by copying its driver.
    def materialize(self, net):
        if net in self.materialized:
            return self.materialized[net]
        signature = self.patched_signature[net]
        if signature[0] == Nodes.CONSTANT:
            result = self.name("tie")
            self.nets.append(result)
            self.ties.append({"net": result, "value": signature[1]})
        elif signature in self.by_signature:
            result = self.by_signature[signature]
        elif (signature[0], 1 - signature[1]) in self.by_signature:
            result = self.new_net()
            inverter = self.library.cells[self.inverter_master()]
            self.cells.append({"name": self.name("cell"), "master": inverter.name, "pins": {
                inverter.inputs[0]: self.by_signature[(signature[0], 1 - signature[1])],
                inverter.outputs[0]: result}})
            self.by_signature[signature] = result
        else:
            result = self.copy_driver(net, signature)
        if signature[0] != Nodes.CONSTANT:
            self.materialized[net] = result
        return result

    def copy_driver(self, net, signature):
        instance, pin = self.patched.driver[net]
        if instance is None:
            return self.materialize(pin)
        cell = self.patched.cells[instance]
        if cell.kind in ("register", "clock_gate"):
            if self.start.instance_of(self.patched.key(instance)):
                raise EcoError(f"register {instance} exists in both netlists, but its output {net} does not")
            return self.new_register(instance)[pin]
        if cell.kind != "logic":
            raise EcoError(f"{instance} ({cell.name}) is a new {cell.kind}, which an ECO cannot copy")
        pins = self.patched.pins[instance]
        for input_pin in cell.inputs:
            # A buffer is not copied, as its input stands for it.
            if self.patched_signature[pins[input_pin]] == signature:
                return self.materialize(pins[input_pin])
        if instance not in self.copied:
            inputs = {input_pin: self.materialize(pins[input_pin]) for input_pin in cell.inputs}
            # The inputs may have built this function already, as with a pair of inverters.
            if signature in self.by_signature:
                return self.by_signature[signature]
            copy = {"name": self.name("cell"), "master": cell.name, "pins": inputs}
            self.copied[instance] = copy
            self.cells.append(copy)
        copy = self.copied[instance]
        if pin not in copy["pins"]:
            copy["pins"][pin] = self.new_net()
            self.by_signature.setdefault(signature, copy["pins"][pin])
        return copy["pins"][pin]

    def new_register(self, instance):
        if instance in self.copied:
            return self.copied[instance]["pins"]
        cell = self.patched.cells[instance]
        pins = self.patched.pins[instance]
        record = {"name": instance, "master": cell.name, "pins": {}, "clock_like": self.clock_like(instance)}
        self.copied[instance] = record
        if instance in self.used_names:
            raise EcoError(f"new register {instance} clashes with a name of the start netlist")
        self.used_names.add(instance)
        for pin in cell.outputs:
            if pin in pins:
                record["pins"][pin] = self.new_net()
                self.by_signature[self.patched_signature[pins[pin]]] = record["pins"][pin]
        self.registers.append(record)
        for pin in cell.inputs:
            if pin != cell.clock_pin:
                record["pins"][pin] = self.materialize(pins[pin])

        # A clock from a new clock gate is given as a net, with the gate as clock_like.
        if record["clock_like"] is None:
            clock = self.patched_clocks.get(self.patched.key(instance))
            gate = self.patched.driver.get(clock, (None, None))[0]
            node = self.nodes.keys[self.patched_signature[clock][0]] if clock else None
            if gate is None or node != ("gated_clock", gate) or self.start.instance_of(gate):
                raise EcoError(f"no register of the start netlist shares the clock of new register {instance}")
            record["pins"][cell.clock_pin] = self.materialize(clock)
            record["clock_like"] = gate

        # A new clock gate has no scan twin, so it is a new cell on the clock net of its clock_like.
        if cell.kind == "clock_gate":
            like = record.pop("clock_like")
            if cell.clock_pin not in record["pins"]:
                like_cell = self.start.cells[like]
                record["pins"][cell.clock_pin] = self.start.pins[like][like_cell.clock_pin]
            self.registers.remove(record)
            self.cells.append(record)
        return record["pins"]

    # Of the registers on the same clock, the one with the longest common name prefix, which is most likely
    # placed near the new one.
    def clock_like(self, instance):
        clock = self.patched_clocks.get(self.patched.key(instance))
        best = None
        for name, pin in self.patched.loads.get(clock, ()):
            key = self.patched.key(name)
            if key in self.start_clocks and self.patched.kind(name) in ("register", "clock_gate") \
                    and self.start_signature[self.start_clocks[key]] == self.patched_signature[clock]:
                start_name = self.start.instance_of(key)
                rank = (-len(os.path.commonprefix([start_name, instance])), start_name)
                if best is None or rank < best[0]:
                    best = (rank, start_name)
        return best[1] if best else None

    def inverter_master(self):
        masters = collections.Counter(
            cell.name for cell in self.patched.cells.values()
            if cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1
            and cell.compiled[cell.outputs[0]]([0b10], 0b11) & 0b11 == 0b01)
        if not masters:
            raise EcoError("the patched netlist has no inverter to copy")
        return masters.most_common(1)[0][0]

    # Reconnection point: the endpoint pin, or the input of a chain of buffers that drive only this endpoint,
    # so that hold buffers and port buffers of the start layout stay in place. The chain's nets are returned too.
    def reconnection(self, instance, pin, net, chain):
        while True:
            driver = self.start.driver.get(net)
            if not driver or driver[0] is None or not self.is_buffer(self.start, driver[0]):
                break
            if len(self.start.loads.get(net, ())) != 1 or net in self.start.outputs:
                break
            chain.append(net)
            buffer = driver[0]
            source_pin = self.start.cells[buffer].inputs[0]
            instance, pin, net = buffer, source_pin, self.start.pins[buffer][source_pin]
        return instance, pin, net

    def find_targets(self):
        for key, (instance, pin, net) in sorted(self.patched_endpoints.items()):
            if self.ignored(key):
                continue
            if key not in self.start_endpoints:
                if instance is None or self.patched.kind(instance) not in ("register", "clock_gate") \
                        or self.start.instance_of(self.patched.key(instance)):
                    raise EcoError(f"endpoint {key} of the patched netlist has no place in the start netlist")
                self.targets.append({"endpoint": key, "status": "new"})
                continue
            start_net = self.start_endpoints[key][2]
            if net is None or start_net is None:
                if net != start_net:
                    raise EcoError(f"endpoint {key} is open in one netlist only")
                continue
            if self.start_signature[start_net] != self.patched_signature[net]:
                self.targets.append({"endpoint": key, "status": "changed"})
        for instance, clock in self.patched_clocks.items():
            if instance in self.start_clocks and \
                    self.start_signature[self.start_clocks[instance]] != self.patched_signature[clock]:
                raise EcoError(f"the clock of {instance} changes, which this edit does not support")
        missing = sorted(key for key in self.start_endpoints if key not in self.patched_endpoints
                         and not self.ignored(key))
        if missing:
            print(f"eco_cone: warning: {len(missing)} endpoints of the start netlist are gone from the patched "
                  f"one and stay as they are, such as {missing[0]}", file=sys.stderr)
        return self.targets

    def build(self):
        # RECONNECTION POINTS
        points = {}
        changing = set()
        for target in self.targets:
            key = target["endpoint"]
            if target["status"] == "new":
                continue
            instance, pin, net = self.start_endpoints[key]
            if instance is None:
                driver = self.start.driver.get(net)
                if not driver or driver[0] is None or not self.is_buffer(self.start, driver[0]):
                    raise EcoError(f"output {key} is not driven by a buffer in the start netlist")
                changing.add(net)
                instance = driver[0]
                pin = self.start.cells[instance].inputs[0]
                net = self.start.pins[instance][pin]
            chain = []
            points[key] = self.reconnection(instance, pin, net, chain)
            changing.update(chain)

        # The nets of a chain take the new function, so they are never reused for the old one.
        self.by_signature = {signature: net for signature, net in self.by_signature.items() if net not in changing}

        # COPIES
        for target in self.targets:
            key = target["endpoint"]
            instance, pin, net = self.patched_endpoints[key]
            if target["status"] == "new":
                self.new_register(instance)
                continue
            start_instance, start_pin, start_net = points[key]
            first = len(self.cells)
            source = self.materialize(net)
            for record in self.cells[first:]:
                self.origin[record["name"]] = key
            self.connect.append({"instance": start_instance, "pin": start_pin, "net": source,
                                 "old": start_net, "target": key})
        self.merge_cells()
        self.sweep()
        if self.reuse:
            self.reuse_cells()

    # Reuse: a cell that the edit would remove takes the place of a new cell of the same function, with all of
    # its pins reconnected. A cell of the same target's old cone comes first, as it is placed nearest.
    def reuse_cells(self):
        spare = collections.defaultdict(list)
        for instance in self.remove:
            spare[self.function_key(self.start.cells[instance].name)].append(instance)
        kept = []
        for record in self.cells:
            cell = self.library.cells[record["master"]]
            options = spare.get(self.function_key(record["master"])) if cell.kind == "logic" else None
            if not options or set(record["pins"]) != set(cell.inputs + cell.outputs):
                kept.append(record)
                continue
            target = self.origin.get(record["name"], "")
            chosen = min(options, key=lambda instance: (
                self.removed_by[instance] != target,
                -len(os.path.commonprefix([self.removed_by[instance], target])), instance))
            options.remove(chosen)
            for pin, net in record["pins"].items():
                self.connect.append({"instance": chosen, "pin": pin, "net": net, "old": None})
            self.reused.append(chosen)
        self.cells = kept
        self.remove = sorted(set(self.remove) - set(self.reused))

    def function_key(self, master):
        if master not in self.function_keys:
            cell = self.library.cells[master]
            count = len(cell.inputs)
            full = (1 << (1 << count)) - 1
            masks = variable_masks(count)
            self.function_keys[master] = (tuple(cell.inputs), tuple(
                (pin, cell.compiled[pin](masks, full) & full) for pin in cell.outputs))
        return self.function_keys[master]

    # Merging of copied cells: a copied cell takes in the copied cells that drive only it (inverters above all)
    # where one cell of the library has the function of the group. Synthesis maps with inverters that the copy
    # does not need, so this keeps the edit small.
    def merge_cells(self):
        while True:
            producer = {}
            consumers = collections.defaultdict(list)
            for record in self.cells:
                cell = self.library.cells[record["master"]]
                outputs = [pin for pin in cell.outputs if pin in record["pins"]]
                if len(outputs) == 1 and cell.kind == "logic":
                    producer[record["pins"][outputs[0]]] = record
                for pin in cell.inputs:
                    consumers[record["pins"][pin]].append(record["name"])
            fixed = {net for record in self.registers for net in record["pins"].values()}
            fixed |= {connection["net"] for connection in self.connect}
            merged = False
            for record in self.cells:
                cell = self.library.cells[record["master"]]
                if len(cell.outputs) != 1 or cell.kind != "logic":
                    continue
                inputs = [record["pins"][pin] for pin in cell.inputs]
                feeding = sorted({net for net in inputs if net in producer and net not in fixed
                                  and set(consumers[net]) == {record["name"]}
                                  and len(self.library.cells[producer[net]["master"]].outputs) == 1})
                for size in range(len(feeding), 0, -1):
                    for group in itertools.combinations(feeding, size):
                        replacement = self.library_match(record, [producer[net] for net in group])
                        if replacement:
                            break
                    else:
                        continue
                    break
                else:
                    continue
                master, pins = replacement
                gone = {producer[net]["name"] for net in group}
                self.cells = [item for item in self.cells if item["name"] not in gone]
                record["master"] = master
                record["pins"] = pins
                merged = True
                break
            if not merged:
                break
        used = {net for record in self.cells + self.registers for net in record["pins"].values()}
        used |= {connection["net"] for connection in self.connect} | {tie["net"] for tie in self.ties}
        self.nets = [net for net in self.nets if net in used]

    def library_match(self, record, group):
        cell = self.library.cells[record["master"]]
        output_pin = cell.outputs[0]
        inner = {item["pins"][self.library.cells[item["master"]].outputs[0]]: item for item in group}
        sources = []
        for item in [record] + group:
            item_cell = self.library.cells[item["master"]]
            for pin in item_cell.inputs:
                net = item["pins"][pin]
                if net not in inner and net not in sources:
                    sources.append(net)
        if len(sources) > MATCH_INPUTS:
            return None
        full = (1 << (1 << len(sources))) - 1
        masks = variable_masks(len(sources))
        values = {net: masks[index] for index, net in enumerate(sources)}
        for net, item in inner.items():
            item_cell = self.library.cells[item["master"]]
            values[net] = item_cell.compiled[item_cell.outputs[0]](
                [values[item["pins"][pin]] for pin in item_cell.inputs], full) & full
        table = cell.compiled[output_pin]([values[record["pins"][pin]] for pin in cell.inputs], full) & full
        support = [index for index in range(len(sources))
                   if (table & masks[index]) >> (1 << index) != table & ~masks[index] & full]
        if len(support) < len(sources):
            reduced = 0
            for row in range(1 << len(support)):
                source = sum(((row >> bit) & 1) << index for bit, index in enumerate(support))
                reduced |= ((table >> source) & 1) << row
            table = reduced
            sources = [sources[index] for index in support]
        found = self.library.match(len(sources), table)
        if found is None:
            return None
        master, order = found
        match_cell = self.library.cells[master]
        pins = {pin: sources[order[index]] for index, pin in enumerate(match_cell.inputs)}
        pins[match_cell.outputs[0]] = record["pins"][output_pin]
        return master, pins

    # Removal: cells of the start netlist that drive nothing once the targets are reconnected.
    def sweep(self):
        loads = {net: len(load) for net, load in self.start.loads.items()}
        for record in self.cells + self.registers:
            cell = self.library.cells[record["master"]]
            for pin, net in record["pins"].items():
                if pin not in cell.outputs:
                    loads[net] = loads.get(net, 0) + 1
        for connection in self.connect:
            loads[connection["net"]] = loads.get(connection["net"], 0) + 1
            loads[connection["old"]] -= 1
        outputs = set(self.start.outputs)
        removed = set()
        work = [(connection["old"], connection["target"]) for connection in self.connect]
        while work:
            net, target = work.pop()
            if loads.get(net, 0) > 0 or net in outputs:
                continue
            driver = self.start.driver.get(net)
            if not driver or driver[0] is None or driver[0] in removed:
                continue
            instance = driver[0]
            cell = self.start.cells[instance]
            if cell.kind != "logic":
                continue
            pins = self.start.pins[instance]
            if any(loads.get(pins[pin], 0) > 0 or pins[pin] in outputs for pin in cell.outputs if pin in pins):
                continue
            removed.add(instance)
            self.removed_by[instance] = target
            for pin in cell.inputs:
                source = pins.get(pin)
                if source is not None:
                    loads[source] -= 1
                    work.append((source, target))
        self.remove = sorted(removed)

    def result(self, level, start_path, patched_path):
        return {"level": level, "prefix": self.prefix, "start": start_path, "patched": patched_path,
                "targets": self.targets, "remove": self.remove, "nets": self.nets, "cells": self.cells,
                "registers": self.registers,
                "connect": [{key: connection[key] for key in ("instance", "pin", "net")}
                            for connection in self.connect],
                "ties": self.ties}


# OUTPUT
def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    if re.search(r"[{}\\]", text):
        raise EcoError(f"name {text!r} cannot be quoted in braces")
    return "{" + text + "}"


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_tcl(edits, path):
    def block(name, items):
        if not items:
            return f"set {name} {{}}\n"
        return f"set {name} {{\n" + "".join(f"    {item}\n" for item in items) + "}\n"

    def pins(record):
        return tcl_list(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in record["pins"].items())

    text = f"set eco_prefix {tcl_word(edits['prefix'])}\n"
    text += block("eco_remove", [tcl_word(name) for name in edits["remove"]])
    text += block("eco_nets", [tcl_word(name) for name in edits["nets"]])
    text += block("eco_cells", [tcl_list([tcl_word(cell["name"]), tcl_word(cell["master"]), pins(cell)])
                                for cell in edits["cells"]])
    text += block("eco_registers", [tcl_list([tcl_word(register["name"]), tcl_word(register["master"]),
                                              pins(register), tcl_word(register["clock_like"])])
                                    for register in edits["registers"]])
    text += block("eco_connect", [tcl_list([tcl_word(item["instance"]), tcl_word(item["pin"]),
                                            tcl_word(item["net"])]) for item in edits["connect"]])
    text += block("eco_ties", [tcl_list([tcl_word(tie["net"]), str(tie["value"])]) for tie in edits["ties"]])
    with open(path, "w") as handle:
        handle.write(text)


def budget(design, share):
    instances = len(design.netlist.instances) - len(design.physical)
    return instances, int(instances * share)


# APPLY
def apply_edits(netlist, library, edits):
    design = Design(netlist, library)
    removed = set(edits["remove"])
    for name in removed:
        if name not in netlist.instances:
            raise EcoError(f"cannot remove {name}: no such instance")
        del netlist.instances[name]

    for item in edits["connect"]:
        instance, pin, net = item["instance"], item["pin"], item["net"]
        if instance not in netlist.instances:
            raise EcoError(f"cannot connect {instance}/{pin}: no such instance")
        master, connections = netlist.instances[instance]
        cell = library.cells[master]
        for connection in connections:
            if not connection[1]:
                continue
            bits = cell.pin_bits(connection[0], len(connection[1]), library.types)
            if pin in bits:
                connection[1][bits.index(pin)] = net
                break
        else:
            if "[" in pin:
                raise EcoError(f"cannot connect {instance}/{pin}: the bus is not connected")
            connections.append([pin, [net]])

    def add(name, master, connections):
        if name in netlist.instances or name in removed:
            raise EcoError(f"new instance {name} exists already")
        if master not in library.cells:
            raise EcoError(f"no Liberty cell {master} for new instance {name}")
        netlist.instances[name] = [master, connections]

    for net in edits["nets"]:
        if net in netlist.wires or net in netlist.ports:
            raise EcoError(f"new net {net} exists already")
        netlist.wires[net] = None
    for record in edits["cells"]:
        add(record["name"], record["master"], [[pin, [net]] for pin, net in record["pins"].items()])
    for record in edits["registers"]:
        cell = library.cells[record["master"]]
        connections = [[pin, [net]] for pin, net in record["pins"].items()]
        if cell.clock_pin not in record["pins"]:
            like = record["clock_like"]
            if like not in design.cells or design.kind(like) not in ("register", "clock_gate"):
                raise EcoError(f"clock_like {like} is no register of the start netlist")
            connections.append([cell.clock_pin, [design.pins[like][design.cells[like].clock_pin]]])
        add(record["name"], record["master"], connections)
    for index, tie in enumerate(edits["ties"], 1):
        master, pin = TIE_CELLS[tie["value"]]
        add(f"{edits['prefix']}tie_cell{index}", master, [[pin, [tie["net"]]]])
    return netlist


# COMMANDS
def compare(start, patched, library, ignore, scope=()):
    edit = Edit(start, patched, library, "", ignore, scope=scope)
    edit.find_targets()
    return edit


def command_diff(args, library):
    start = Design(read_netlist(args.start, args.top), library)
    patched = Design(read_netlist(args.patched, args.top), library)
    if start.netlist.ports != patched.netlist.ports:
        raise EcoError("the ports of the two netlists differ")
    library.prepare_matching({cell.name for cell in patched.cells.values()})
    edit = Edit(start, patched, library, args.prefix, args.ignore, args.reuse, args.scope)
    edit.find_targets()
    edit.build()
    edits = edit.result(args.top, args.start, args.patched)

    # Proof of the edit on the model: the start netlist with the edit applied has no target left.
    applied = Design(apply_edits(read_netlist(args.start, args.top), library, edits), library)
    residual = compare(applied, patched, library, args.ignore, args.scope).targets
    if residual:
        raise EcoError(f"{len(residual)} endpoints still differ after the edit, such as {residual[0]['endpoint']}")

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    with open(f"{args.out}/edits.json", "w") as handle:
        json.dump(edits, handle, indent=1)
    write_tcl(edits, f"{args.out}/edits.tcl")
    instances, limit = budget(start, args.budget)
    added = len(edits["cells"]) + len(edits["registers"]) + len(edits["ties"])
    print(f"eco_cone {args.top}: {len(edits['targets'])} targets "
          f"({sum(target['status'] == 'new' for target in edits['targets'])} new), "
          f"{len(edits['cells'])} cells added, {len(edits['registers'])} registers added, "
          f"{len(edits['ties'])} ties added, {len(edits['remove'])} cells removed, {len(edit.reused)} cells reused, "
          f"{added} new instances, {'over' if added > limit else 'within'} the {limit} allowed "
          f"({args.budget:.0%} of {instances})")


def command_apply(args, library):
    with open(args.edits) as handle:
        edits = json.load(handle)
    if edits["level"] != args.top:
        raise EcoError(f"the edit is for {edits['level']}, not {args.top}")
    netlist = apply_edits(read_netlist(args.start, args.top), library, edits)
    Design(netlist, library)
    write_netlist(netlist, args.output)
    print(f"eco_cone {args.top}: wrote {args.output} with {len(netlist.instances)} instances")


def command_compare(args, library):
    first = Design(read_netlist(args.first, args.top), library)
    second = Design(read_netlist(args.second, args.top), library)
    edit = compare(first, second, library, args.ignore, args.scope)
    for target in edit.targets:
        print(f"{target['status']} {target['endpoint']}")
    print(f"eco_cone {args.top}: {len(edit.targets)} endpoints differ")
    return 1 if edit.targets else 0


def main():
    parser = argparse.ArgumentParser(
        description="Functional ECO by cone copy: the smallest edit of a routed netlist that makes it implement "
        "the netlist synthesized from the patched RTL.")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ignore", action="append", default=[],
                        help="endpoint left alone, as a glob on 'port' or 'instance/pin' (scan outputs)")
    parser.add_argument("--scope", action="append", default=[],
                        help="only endpoints that match one of these globs may change (the changed RTL's registers)")
    commands = parser.add_subparsers(dest="command", required=True)

    diff = commands.add_parser("diff", help="write edits.json and edits.tcl")
    diff.add_argument("start")
    diff.add_argument("patched")
    diff.add_argument("--prefix", required=True)
    diff.add_argument("--out", required=True)
    diff.add_argument("--no-reuse", dest="reuse", action="store_false",
                      help="remove the cells that the edit frees, instead of rewiring them as new cells")
    diff.add_argument("--budget", type=float, default=0.02, help="new instances allowed, as a share of the start")

    apply = commands.add_parser("apply", help="write the start netlist with an edit applied")
    apply.add_argument("start")
    apply.add_argument("edits")
    apply.add_argument("-o", dest="output", required=True)

    compare_parser = commands.add_parser("compare", help="list the endpoints whose cones differ, exit 1 if any")
    compare_parser.add_argument("first")
    compare_parser.add_argument("second")

    args = parser.parse_args()
    handlers = {"diff": command_diff, "apply": command_apply, "compare": command_compare}
    status = [1]

    # The cone walks recurse as deep as the logic, so they run on a thread with a large stack.
    def run():
        try:
            status[0] = handlers[args.command](args, Library(args.lib)) or 0
        except EcoError as error:
            print(f"eco_cone: {error}", file=sys.stderr)

    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    return status[0]


if __name__ == "__main__":
    sys.exit(main())
