#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

GATES = {"and", "or", "nand", "nor", "xor", "xnor", "not", "buf"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}
CONSTANT_BITS = {"0": "'0", "1": "'1", "x": "'x", "X": "'x", "z": "'z", "Z": "'z", "?": "'z"}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# NETLIST READER

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"{path}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "number":
            value = re.sub(r"\s+", "", value)
        tokens.append((kind, value))
    return tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        if not statement and token == ("name", "endmodule"):
            yield [token]
            continue
        if token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"text after the last semicolon: {' '.join(value for _, value in statement[:8])}")


def number_bits(text):
    if "'" not in text:
        value = int(text)
        return [CONSTANT_BITS[bit] for bit in format(value, "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xXzZ?":
                bits += digit.lower() * width
            else:
                bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{width}b")
    size = int(size) if size else max(len(bits), 32)
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in "xz" else "0")
    return [CONSTANT_BITS[bit] for bit in bits]


class Parser:
    def __init__(self, module, tokens, path):
        self.module = module
        self.tokens = tokens
        self.position = 0
        self.path = path

    def fail(self, message):
        text = " ".join(value for _, value in self.tokens[:12])
        raise NetlistError(f"{self.path}: module {self.module.name}: {message} in '{text}'")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            self.fail(f"expected {value or 'more text'}")
        self.position += 1
        return token[1]

    def done(self):
        return self.position >= len(self.tokens)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression_list()
                self.take("}")
                return inner * count
            bits = self.expression_list()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return number_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take())
                if self.peek()[1] == ":":
                    self.take(":")
                    last = int(self.take())
                    self.take("]")
                    return bus_bits(value, first, last)
                self.take("]")
                return [f"{value}[{first}]"]
            declared = self.module.ranges.get(value)
            if declared is None:
                return [value]
            return bus_bits(value, *declared)
        self.fail(f"unexpected {value!r}")

    def expression_list(self):
        bits = self.expression()
        while self.peek()[1] == ",":
            self.take(",")
            bits = bits + self.expression()
        return bits


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokenize(handle.read(), path)
        module = None
        for statement in split_statements(tokens):
            parser = Parser(module or Module("?"), statement, path)
            word = statement[0][1]
            if word == "module":
                if module is not None:
                    parser.fail("module inside a module")
                module = Module(parser.tokens[1][1])
                if module.name in modules:
                    raise NetlistError(f"{path}: module {module.name} is defined twice")
                modules[module.name] = module
                parser.module = module
                read_header(parser)
            elif word == "endmodule":
                if module is None:
                    parser.fail("endmodule outside a module")
                module = None
            elif module is None:
                parser.fail("statement outside a module")
            elif word in DECLARATIONS:
                read_declaration(parser)
            elif word == "assign":
                read_assign(parser)
            else:
                read_instance(parser)
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def read_header(parser):
    parser.take("module")
    parser.take()
    if parser.peek()[1] == "#":
        parser.fail("parameters in a netlist module")
    if parser.done():
        return
    parser.take("(")
    direction = None
    while parser.peek()[1] != ")":
        kind, value = parser.peek()
        if value in ("input", "output", "inout"):
            direction = parser.take()
            if parser.peek()[1] in ("wire", "logic"):
                parser.take()
            declared = parser.range() if parser.peek()[1] == "[" else None
        elif kind in ("name", "escaped"):
            name = parser.take()
            parser.module.port_order.append(name)
            if direction is not None:
                parser.module.directions[name] = direction
                if declared is not None:
                    parser.module.ranges[name] = declared
        elif value == ",":
            parser.take()
        else:
            parser.fail(f"unexpected {value!r} in the port list")
    parser.take(")")
    if not parser.done():
        parser.fail("text after the port list")


def read_declaration(parser):
    word = parser.take()
    if parser.peek()[1] in ("wire", "logic", "reg"):
        parser.take()
    declared = parser.range() if parser.peek()[1] == "[" else None
    while not parser.done():
        kind, name = parser.peek()
        if kind not in ("name", "escaped"):
            parser.fail(f"unexpected {name!r} in a declaration")
        parser.take()
        if parser.peek()[1] == "=":
            parser.fail("declaration with a value")
        if word in ("input", "output", "inout"):
            parser.module.directions[name] = word
        if declared is not None:
            parser.module.ranges[name] = declared
        elif word in ("supply0", "supply1"):
            parser.module.assigns.append(([name], ["'0" if word == "supply0" else "'1"]))
        if parser.peek()[1] == ",":
            parser.take(",")


def read_assign(parser):
    parser.take("assign")
    while True:
        left = parser.expression()
        parser.take("=")
        right = parser.expression()
        if len(right) < len(left):
            right = ["'0"] * (len(left) - len(right)) + right
        parser.module.assigns.append((left, right[len(right) - len(left):]))
        if parser.done():
            return
        parser.take(",")


def read_instance(parser):
    cell = parser.take()
    if parser.peek()[1] == "#":
        parser.fail("parameters on an instance")
    name = parser.take()
    if parser.peek()[1] == "[":
        parser.fail("instance array")
    parser.take("(")
    pins = {}
    while parser.peek()[1] != ")":
        if parser.peek()[1] != ".":
            parser.fail("connection by position")
        parser.take(".")
        pin = parser.take()
        parser.take("(")
        bits = [] if parser.peek()[1] == ")" else parser.expression()
        parser.take(")")
        pins[pin] = bits
        if parser.peek()[1] == ",":
            parser.take(",")
    parser.take(")")
    if not parser.done():
        parser.fail("text after the connections")
    parser.module.instances.append((cell, name, pins))


# CELL MODELS

class Cell:
    def __init__(self, name, ports, directions, gates, sequential, falling):
        self.name = name
        self.ports = ports
        self.inputs = [port for port in ports if directions[port] == "input"]
        self.outputs = [port for port in ports if directions[port] == "output"]
        self.directions = directions
        self.gates = gates
        self.sequential = sequential
        self.falling = falling

    def evaluate(self, output, values):
        known = dict(values)
        known["1'b0"], known["1'b1"] = 0, 1

        def value_of(net, trail):
            if net in known:
                return known[net]
            gate = self.gates.get(net)
            if gate is None or net in trail:
                return None
            kind, inputs = gate
            found = [value_of(source, trail | {net}) for source in inputs]
            known[net] = gate_value(kind, found)
            return known[net]

        return value_of(output, frozenset())


def gate_value(kind, values):
    if kind in ("buf", "not"):
        value = values[0]
        return None if value is None else value ^ (kind == "not")
    if kind in ("and", "nand"):
        value = 0 if 0 in values else None if None in values else 1
    elif kind in ("or", "nor"):
        value = 1 if 1 in values else None if None in values else 0
    else:
        value = None if None in values else sum(values) % 2
    if value is None:
        return None
    return value ^ (kind in ("nand", "nor", "xnor"))


class CellLibrary:
    VT_SUFFIX = re.compile(r"^(?P<base>.*_ASAP7_75t_)(?P<vt>R|L|SL)$")

    def __init__(self, paths):
        self.cells = {}
        self.paths = []
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
            text = re.sub(r"//[^\n]*", " ", text)
            found = False
            for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule\b", text, re.DOTALL):
                self.add(path, match.group(1), match.group(2) or "", match.group(3))
                found = True
            if found:
                self.paths.append(path)

    def add(self, path, name, port_text, body):
        if name in self.cells:
            raise NetlistError(f"{path}: cell {name} is defined twice among the cell models")
        ports = [port.strip() for port in port_text.split(",") if port.strip()]
        directions = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
            for port in names.split(","):
                directions[port.strip()] = direction
        if set(directions) != set(ports):
            raise NetlistError(f"{path}: cell {name} declares other pins than its port list")
        falling = re.search(r"\(\s*negedge\s+CLK\s*=>", body) is not None
        function = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.DOTALL)
        gates = {}
        sequential = False
        for kind, arguments in re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", function, re.MULTILINE):
            nets = [net.strip() for net in arguments.split(",")]
            if kind in GATES:
                gates[nets[0]] = (kind, nets[1:])
            elif kind not in DECLARATIONS:
                sequential = True
        self.cells[name] = Cell(name, ports, directions, gates, sequential, falling)

    def find(self, name):
        # A threshold variant also returns the name of the RVT model that stands in for it
        if name in self.cells:
            return self.cells[name], None
        match = self.VT_SUFFIX.match(name)
        if match:
            model = match.group("base") + "R"
            if model in self.cells:
                return self.cells[model], model
        return None, None


# CHAIN TRACE

def is_scan_flop(model):
    return model is not None and model.sequential and {"SI", "SE", "CLK"} <= set(model.inputs)


class Connectivity:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.sinks = {}
        self.port_bits = {}
        for name in module.port_order:
            declared = module.ranges.get(name)
            bits = bus_bits(name, *declared) if declared else [name]
            for bit in bits:
                self.port_bits.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        if a.startswith("'"):
            a, b = b, a
        self.parent[a] = b

    def constant(self, net):
        root = self.find(net)
        if root in ("'0", "'1"):
            return int(root[1])
        return None


class Tracer:
    def __init__(self, modules, library, chain_in, chain_out):
        self.modules = modules
        self.library = library
        self.chain_in = chain_in
        self.chain_out = chain_out
        self.results = {}

    def pin_bit_index(self, module_name, pin, position):
        child = self.modules[module_name]
        declared = child.ranges.get(pin)
        if declared is None:
            return None
        msb, lsb = declared
        return msb - position if msb >= lsb else msb + position

    def trace(self, module_name, held):
        key = (module_name, tuple(sorted(held.items())))
        if key not in self.results:
            self.results[key] = ModuleTrace(self, self.modules[module_name], held).run()
        return self.results[key]


class ModuleTrace:
    def __init__(self, tracer, module, held):
        self.tracer = tracer
        self.module = module
        self.held = held
        self.library = tracer.library
        self.net = Connectivity(module)
        self.cells = []
        self.values = {}

    def run(self):
        problems = []
        for index, (cell_name, name, pins) in enumerate(self.module.instances):
            if cell_name in self.tracer.modules:
                model = None
            else:
                model, _ = self.library.find(cell_name)
            self.cells.append(model)
            for pin, bits in pins.items():
                if model is not None and (len(bits) > 1 or pin not in model.directions):
                    problems.append(f"{name}: pin {pin} of {len(bits)} bits does not fit {cell_name}")
                    continue
                if model is not None and model.directions[pin] == "output":
                    continue
                child = self.tracer.modules.get(cell_name)
                if child is not None and pin not in child.directions:
                    problems.append(f"{name}: {cell_name} has no pin {pin}")
                    continue
                if child is not None and child.directions[pin] == "output":
                    continue
                for position, bit in enumerate(bits):
                    sink = (pin, self.tracer.pin_bit_index(cell_name, pin, position)) if child else pin
                    self.net.sinks.setdefault(self.net.find(bit), []).append((index, sink))
        self.propagate_constants()
        return {"chains": self.trace_chains(), "problems": problems, "unscanned": self.unscanned_flops()}

    # CONSTANTS IN SHIFT MODE

    def value(self, net):
        root = self.net.find(net)
        constant = self.net.constant(root)
        return constant if constant is not None else self.values.get(root)

    def pin_values(self, index, skip=None):
        pins = self.module.instances[index][2]
        values = {}
        for pin in self.cells[index].inputs:
            if pin != skip:
                bits = pins.get(pin, [])
                values[pin] = self.value(bits[0]) if bits else None
        return values

    def propagate_constants(self):
        work = []
        for name, value in self.held.items():
            declared = self.module.ranges.get(name)
            for bit in bus_bits(name, *declared) if declared else [name]:
                self.values[self.net.find(bit)] = value
                work.append(self.net.find(bit))
        for index, model in enumerate(self.cells):
            if model is not None and not model.sequential and not model.inputs:
                work.extend(self.settle(index))
        while work:
            root = work.pop()
            for index, _ in self.net.sinks.get(root, []):
                model = self.cells[index]
                if model is not None and not model.sequential:
                    work.extend(self.settle(index))

    def settle(self, index):
        model = self.cells[index]
        pins = self.module.instances[index][2]
        values = self.pin_values(index)
        changed = []
        for output in model.outputs:
            bits = pins.get(output, [])
            if not bits:
                continue
            root = self.net.find(bits[0])
            result = model.evaluate(output, values)
            if result is not None and self.value(root) is None:
                self.values[root] = result
                changed.append(root)
        return changed

    # CHAINS

    def endpoints(self, net):
        # Scan inputs and outputs that the net reaches through cells that pass it in shift mode
        found = []
        opaque = []
        seen = set()
        stack = [(self.net.find(net), 0)]
        while stack:
            root, parity = stack.pop()
            if root in seen:
                continue
            seen.add(root)
            for bit in self.net.port_bits.get(root, []):
                if bit.startswith(self.tracer.chain_out + "["):
                    found.append(("out", bit, parity))
            for index, pin in self.net.sinks.get(root, []):
                model = self.cells[index]
                if isinstance(pin, tuple):
                    if pin[0] == self.tracer.chain_in:
                        found.append(("child", (index, pin[1]), parity))
                elif is_scan_flop(model):
                    if pin == "SI":
                        found.append(("flop", index, parity))
                elif model is not None and not model.sequential:
                    values = self.pin_values(index, skip=pin)
                    for output in model.outputs:
                        low = model.evaluate(output, {**values, pin: 0})
                        high = model.evaluate(output, {**values, pin: 1})
                        bits = self.module.instances[index][2].get(output, [])
                        if not bits or low is None or high is None or low == high:
                            continue
                        stack.append((self.net.find(bits[0]), parity ^ low))
                elif model is None and self.module.instances[index][0] not in self.tracer.modules:
                    opaque.append(self.module.instances[index][1])
        return found, opaque

    def trace_chains(self):
        chain_in = self.tracer.chain_in
        declared = self.module.ranges.get(chain_in)
        if declared is None or self.module.directions.get(chain_in) != "input":
            return []
        chains = []
        used = set()
        for bit in bus_bits(chain_in, *declared):
            number = int(bit[len(chain_in) + 1:-1])
            chain = {"number": number, "length": 0, "parity": 0, "flops": [], "status": "traced", "reason": ""}
            chains.append(chain)
            net = bit
            while True:
                reached, opaque = self.endpoints(net)
                if not reached and opaque:
                    chain["reason"] = f"net {net} ends in {opaque[0]}, which has no model"
                    break
                if not reached:
                    chain["reason"] = f"net {net} reaches no scan input or scan output"
                    break
                if len(reached) > 1:
                    names = ", ".join(self.describe_endpoint(entry) for entry in reached[:4])
                    chain["reason"] = f"net {net} reaches {len(reached)} scan inputs or outputs: {names}"
                    break
                kind, target, parity = reached[0]
                chain["parity"] ^= parity
                if kind == "out":
                    if target != f"{self.tracer.chain_out}[{number}]":
                        chain["reason"] = f"chain ends at {target}"
                    break
                if target in used:
                    chain["reason"] = f"{self.describe_endpoint(reached[0])} is reached a second time"
                    break
                used.add(target)
                if kind == "flop":
                    name = self.module.instances[target][1]
                    model = self.cells[target]
                    pins = self.module.instances[target][2]
                    if model.falling:
                        chain["reason"] = f"{name} is a falling-edge scan flop"
                        break
                    enable = pins.get("SE", [])
                    if not enable or self.value(enable[0]) != 1:
                        chain["reason"] = f"scan enable of {name} is not held at 1 in shift mode"
                        break
                    output = [pin for pin in model.outputs if pin in ("Q", "QN")]
                    net = (pins.get(output[0]) or [None])[0] if len(output) == 1 else None
                    if net is None:
                        chain["reason"] = f"{name} has no connected Q or QN"
                        break
                    chain["length"] += 1
                    chain["parity"] ^= output == ["QN"]
                    chain["flops"].append({"path": [name], "pin": output[0], "parity": chain["parity"]})
                else:
                    index, child_bit = target
                    child = self.child_segment(index, child_bit)
                    if isinstance(child, str):
                        chain["reason"] = child
                        break
                    for flop in child["flops"]:
                        chain["flops"].append({**flop, "parity": chain["parity"] ^ flop["parity"]})
                    chain["length"] += child["length"]
                    chain["parity"] ^= child["parity"]
                    net = child["net"]
            if chain["reason"]:
                chain["status"] = "untraced"
        return chains

    def child_segment(self, index, bit):
        cell_name, name, pins = self.module.instances[index]
        child = self.tracer.modules[cell_name]
        held = {}
        for pin, bits in pins.items():
            if child.directions.get(pin) == "input" and len(bits) == 1 and self.value(bits[0]) is not None:
                held[pin] = self.value(bits[0])
        result = self.tracer.trace(cell_name, held)
        if result["problems"]:
            return f"{name}: {result['problems'][0]}"
        chain = next((entry for entry in result["chains"] if entry["number"] == bit), None)
        if chain is None:
            return f"{name} ({cell_name}) has no chain {bit}"
        if chain["status"] != "traced":
            return f"{name} chain {bit}: {chain['reason']}"
        out_bits = pins.get(self.tracer.chain_out, [])
        declared = child.ranges.get(self.tracer.chain_out)
        if declared is None or len(out_bits) != abs(declared[0] - declared[1]) + 1:
            return f"{name}: {self.tracer.chain_out} is not connected as a whole bus"
        msb, lsb = declared
        position = msb - bit if msb >= lsb else bit - msb
        flops = [{**flop, "path": [name] + flop["path"]} for flop in chain["flops"]]
        return {"flops": flops, "length": chain["length"],
                "parity": chain["parity"], "net": out_bits[position]}

    def unscanned_flops(self):
        names = []
        for index, model in enumerate(self.cells):
            if model is not None and model.sequential and not is_scan_flop(model):
                if {"Q", "QN"} & set(model.outputs):
                    names.append(self.module.instances[index][1])
        return names

    def describe_endpoint(self, entry):
        kind, target, _ = entry
        if kind == "flop":
            return self.module.instances[target][1]
        if kind == "child":
            return f"{self.module.instances[target[0]][1]}/{self.tracer.chain_in}[{target[1]}]"
        return str(target)


def all_scan_flops(tracer, module_name):
    names = []
    for cell_name, name, _ in tracer.modules[module_name].instances:
        if cell_name in tracer.modules:
            names.extend(f"{name}/{flop}" for flop in all_scan_flops(tracer, cell_name))
        elif is_scan_flop(tracer.library.find(cell_name)[0]):
            names.append(name)
    return names


# BENCH

def write_wrappers(path, cells):
    with open(path, "w") as handle:
        for name, model in sorted(cells.items()):
            handle.write(f"module {name} ({', '.join(model.ports)});\n")
            for port in model.ports:
                handle.write(f"  {model.directions[port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in model.ports)
            handle.write(f"  {model.name} base ({connections});\n")
            handle.write("endmodule\n\n")


def declaration(module, name):
    declared = module.ranges.get(name)
    return f"[{declared[0]}:{declared[1]}] " if declared else ""


def reference(flop):
    parts = [part + " " if part.startswith("\\") else part for part in flop["path"]]
    return "dut." + ".".join(parts) + "." + flop["pin"]


def write_bench(path, module, chain_in, chain_out, clocks, held, cycles, snapshots, flops, pattern_path,
                observed_path, flops_path):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int SNAPSHOTS = {snapshots};")
    lines.append("")
    lines.append("  int file;")
    lines.append("  int flop_file;")
    lines.append("  logic clock = 1'b0;")
    lines.append(f"  logic {declaration(module, chain_in)}pattern [CYCLES];")
    connections = []
    for port in module.port_order:
        direction = module.directions[port]
        if port in clocks:
            connections.append(f".{port}(clock)")
            continue
        if direction == "output":
            if port == chain_out:
                lines.append(f"  wire {declaration(module, port)}{port};")
                connections.append(f".{port}({port})")
            else:
                connections.append(f".{port}()")
            continue
        value = "'0"
        if port in held:
            value = "'1" if held[port] else "'0"
        lines.append(f"  logic {declaration(module, port)}{port} = {value};")
        connections.append(f".{port}({port})")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += [
        "",
        "  always #5 clock = ~clock;",
        "",
        "  // Every traced flop, in chain order",
        "  task automatic dump_flops;",
    ]
    lines += [f'    $fdisplay(flop_file, "%b", {reference(flop)});' for flop in flops]
    lines += [
        "  endtask",
        "",
        "  initial begin",
        f'    $readmemb("{pattern_path}", pattern);',
        f'    file = $fopen("{observed_path}", "w");',
        f'    flop_file = $fopen("{flops_path}", "w");',
        "    if (file == 0 || flop_file == 0)",
        f'      $fatal(1, "cannot write into {os.path.dirname(observed_path)}");',
        "",
        "    // Drive just after a rising edge and sample just before the next one",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      {chain_in} = pattern[cycle];",
        "      #4;",
        f'      $fdisplay(file, "%b", {chain_out});',
        "      @(posedge clock);",
        "      #1;",
        "      if (cycle >= CYCLES - SNAPSHOTS)",
        "        dump_flops();",
        "    end",
        "",
        '    $fdisplay(file, "end %0d", CYCLES);',
        '    $fdisplay(flop_file, "end %0d", CYCLES);',
        "    $fclose(file);",
        "    $fclose(flop_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def load(args):
    for path in args.netlist + args.cell_model + args.macro_model:
        if not os.path.isfile(path):
            sys.exit(f"scan_shift: {path} not found")
    try:
        modules = read_netlists(args.netlist)
        library = CellLibrary(args.cell_model)
        macros = set()
        for path in args.macro_model:
            with open(path) as handle:
                macros.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    except (NetlistError, UnicodeDecodeError) as error:
        sys.exit(f"scan_shift: {error}")

    # Cells without a model, and threshold variants that get a wrapper
    wrappers = {}
    missing = set()
    for module in modules.values():
        for cell_name, _, _ in module.instances:
            if cell_name in modules or cell_name in macros:
                continue
            model, alias = library.find(cell_name)
            if model is None:
                missing.add(cell_name)
            elif alias is not None:
                wrappers[cell_name] = model
    if missing:
        sys.exit(f"scan_shift: no model for {', '.join(sorted(missing))}")
    return modules, library, wrappers


def variants(args):
    _, _, wrappers = load(args)
    write_wrappers(args.out, wrappers)


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    held = {}
    for setting in args.set:
        name, _, value = setting.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"scan_shift: --set {setting}: the value must be 0 or 1")
        held[name] = int(value)

    if not 1 <= args.snapshots <= args.extra:
        sys.exit("scan_shift: --snapshots must lie between 1 and --extra")

    modules, library, wrappers = load(args)
    if args.top not in modules:
        sys.exit(f"scan_shift: no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    for name in list(held) + args.clock + [args.chain_in, args.chain_out]:
        if name not in top.directions:
            sys.exit(f"scan_shift: {args.top} has no port {name}")

    tracer = Tracer(modules, library, args.chain_in, args.chain_out)
    result = tracer.trace(args.top, held)
    for problem in result["problems"]:
        print(f"scan_shift: {problem}")
    chains = result["chains"]
    if not chains:
        sys.exit(f"scan_shift: {args.top} has no input bus {args.chain_in}")

    on_chains = set()
    for chain in chains:
        on_chains.update("/".join(flop["path"]) for flop in chain["flops"])
    scan_flops = all_scan_flops(tracer, args.top)
    off_chains = sorted(set(scan_flops) - on_chains)

    longest = max(chain["length"] for chain in chains)
    cycles = longest + args.extra
    declared = top.ranges[args.chain_in]
    width = abs(declared[0] - declared[1]) + 1
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]

    pattern_path = os.path.join(args.out, "pattern.mem")
    observed_path = os.path.join(args.out, "observed.txt")
    flops_path = os.path.join(args.out, "flops.txt")
    with open(pattern_path, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in row) + "\n")
    for stale in (observed_path, flops_path):
        if os.path.exists(stale):
            os.remove(stale)

    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    traced_flops = [flop for chain in chains if chain["status"] == "traced" for flop in chain["flops"]]
    write_bench(bench_path, top, args.chain_in, args.chain_out, args.clock, held, cycles, args.snapshots, traced_flops,
                pattern_path, observed_path, flops_path)
    wrapper_path = os.path.join(args.out, "cell_variants.v")
    write_wrappers(wrapper_path, wrappers)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in [bench_path, wrapper_path] + args.netlist + library.paths + args.macro_model:
            handle.write(path + "\n")

    summary = {
        "top": args.top, "netlists": args.netlist, "chain_in": args.chain_in, "chain_out": args.chain_out,
        "range": list(declared), "cycles": cycles, "snapshots": args.snapshots, "seed": args.seed, "chains": chains,
        "problems": result["problems"], "scan_flops": len(scan_flops), "off_chains": off_chains,
        "unscanned": result["unscanned"],
    }
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    traced = sum(chain["status"] == "traced" for chain in chains)
    print(f"scan_shift: {args.top}: {len(chains)} chains, {traced} traced, {len(on_chains)} of {len(scan_flops)} "
          f"scan flops on them, {cycles} shift cycles")
    for chain in chains:
        if chain["status"] != "traced":
            print(f"scan_shift: chain {chain['number']}: {chain['reason']}")
    if result["unscanned"]:
        print(f"scan_shift: {len(result['unscanned'])} flops without a scan twin stay off the chains: "
              f"{', '.join(result['unscanned'][:4])}")


# CHECK

def bit_position(summary, number):
    msb, lsb = summary["range"]
    return msb - number if msb >= lsb else number - msb


def read_lines(path, width, cycles):
    rows = []
    ended = False
    if not os.path.exists(path):
        return rows, ended
    with open(path) as handle:
        for line in handle:
            line = line.strip().lower()
            if line == f"end {cycles}" and not ended:
                ended = True
            elif not ended and re.fullmatch(r"[01xz]{%d}" % width, line):
                rows.append(line)
            else:
                sys.exit(f"scan_shift: unparsed line in {path}: {line[:80]}")
    return rows, ended


def compare_stream(chain, stream, pattern, position):
    length = chain["length"]
    wrong = unknown = 0
    first = None
    for cycle in range(length, len(stream)):
        got = stream[cycle][position]
        expected = str(int(pattern[cycle - length][position]) ^ chain["parity"])
        if got != expected:
            unknown += got in "xz"
            wrong += got not in "xz"
            first = first or f"cycle {cycle}: {got} for {expected}"
    if first is None:
        return None
    return f"{wrong} wrong and {unknown} unknown of {len(stream) - length} bits, first at {first}"


def compare_flops(chain, values, pattern, position, snapshots):
    cycles = len(pattern)
    count = len(chain["flops"])
    wrong = set()
    first = None
    for snapshot in range(snapshots):
        edges = cycles - snapshots + snapshot + 1
        block = values[snapshot * count:(snapshot + 1) * count]
        for place, (flop, got) in enumerate(zip(chain["flops"], block), start=1):
            expected = str(int(pattern[edges - place][position]) ^ flop["parity"])
            if got != expected:
                wrong.add(place)
                first = first or f"{'/'.join(flop['path'])} after edge {edges}: {got} for {expected}"
    if first is None:
        return None
    return f"{len(wrong)} flops hold wrong values, first {first}"


def check(args):
    path = os.path.join(args.out, "chains.json")
    try:
        with open(path) as handle:
            summary = json.load(handle)
        with open(os.path.join(args.out, "pattern.mem")) as handle:
            pattern = [line.strip() for line in handle if line.strip()]
    except (OSError, ValueError) as error:
        sys.exit(f"scan_shift: cannot read the results in {args.out}: {error}")
    cycles = summary["cycles"]
    width = abs(summary["range"][0] - summary["range"][1]) + 1
    traced = [chain for chain in summary["chains"] if chain["status"] == "traced"]
    flop_count = sum(len(chain["flops"]) for chain in traced)

    stream, stream_ended = read_lines(os.path.join(args.out, "observed.txt"), width, cycles)
    flop_values, flops_ended = read_lines(os.path.join(args.out, "flops.txt"), 1, cycles)
    ended = stream_ended and flops_ended
    snapshots = summary["snapshots"]
    complete = (ended and len(stream) == cycles and len(flop_values) == snapshots * flop_count
                and len(pattern) == cycles)

    # Each snapshot lists the traced chains' flops in the order of the summary
    passed = failed = 0
    offset = 0
    print(f"{'chain':>5}  {'flops':>6}  result")
    for chain in summary["chains"]:
        values = []
        if chain["status"] == "traced":
            for snapshot in range(snapshots):
                start = snapshot * flop_count + offset
                values += flop_values[start:start + len(chain["flops"])]
            offset += len(chain["flops"])
        chain["verdict"] = "PASS"
        if chain["status"] != "traced":
            chain["verdict"] = f"FAIL  not traced: {chain['reason']}"
        elif not complete:
            chain["verdict"] = "FAIL  no complete simulation output"
        else:
            position = bit_position(summary, chain["number"])
            fault = (compare_stream(chain, stream, pattern, position)
                     or compare_flops(chain, values, pattern, position, snapshots))
            if fault:
                chain["verdict"] = f"FAIL  {fault}"
    for chain in sorted(summary["chains"], key=lambda entry: entry["number"]):
        if chain["verdict"] == "PASS":
            passed += 1
        else:
            failed += 1
        print(f"{chain['number']:5d}  {chain['length']:6d}  {chain['verdict']}")

    off = summary["off_chains"]
    if off:
        print(f"scan_shift: {len(off)} scan flops are on no chain, for example {', '.join(off[:3])}")
    if summary["problems"]:
        print(f"scan_shift: {len(summary['problems'])} netlist problems, the first: {summary['problems'][0]}")
    if not complete:
        print(f"scan_shift: the simulation wrote {len(stream)} of {cycles} cycles and {len(flop_values)} of "
              f"{snapshots * flop_count} flop values{'' if ended else ', and no end line'}")
    flops = sum(chain["length"] for chain in summary["chains"])
    good = failed == 0 and not off and not summary["problems"] and complete and passed > 0
    print(f"scan shift {summary['top']}: {len(summary['chains'])} chains, {flops} flops on them, "
          f"{passed} passed, {failed} failed: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


def add_model_options(parser):
    parser.add_argument("--cell-model", action="append", default=[], required=True,
                        help="a Verilog file of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[], help="a model of a macro")


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a netlist, write a shift bench for them, and check its output.")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="trace the chains and write the bench, pattern and file list")
    setup.add_argument("netlist", nargs="+", help="netlists, the top's first and then those of its partitions")
    setup.add_argument("--top", required=True)
    setup.add_argument("--out", required=True, help="folder for the bench and results")
    add_model_options(setup)
    setup.add_argument("--clock", action="append", default=[], required=True,
                       help="clock port, driven at 100 MHz")
    setup.add_argument("--set", action="append", default=[], metavar="PORT=0|1",
                       help="input held in shift mode; other inputs are held at 0")
    setup.add_argument("--chain-in", default="scan_in")
    setup.add_argument("--chain-out", default="scan_out")
    setup.add_argument("--extra", type=int, default=64, help="shift cycles beyond the longest chain")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--snapshots", type=int, default=8, help="last cycles at which every flop is read")

    result = commands.add_parser("check", help="compare the simulated scan outputs with the expected ones")
    result.add_argument("--out", required=True)

    wrappers = commands.add_parser("variants", help="write LVT and SLVT cells as wrappers of the RVT models")
    wrappers.add_argument("netlist", nargs="+")
    wrappers.add_argument("--out", required=True, help="Verilog file to write")
    add_model_options(wrappers)

    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    if args.command == "variants":
        variants(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
