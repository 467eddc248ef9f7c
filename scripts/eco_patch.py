#!/usr/bin/env python3
"""Netlist patch of a metal-only functional ECO.

Both netlists are simulated without state on the same random words at their
cut points: ports and tie cells, register outputs by register name, SRAM
outputs by instance and pin. Each net gets a signature. A register of the new
netlist whose data pins read other signatures than in the base netlist, or
that the base lacks, is changed. Its fan-in cone in the new netlist is
copied back to the first nets whose signature, or its complement, a base net
carries, mapped onto the masters of the base's spare cells, and written as a
patch that the layout's ECO stage applies. The patched base is simulated
again on fresh words and must then equal the new netlist at every endpoint.
"""
import argparse
import fnmatch
import hashlib
import itertools
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path


class PatchError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*\[\]\']+|[{}();,:]')


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2].strip('"')
            stack[-1][2][token] = value
            index += 3
            continue
        if following == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
            continue
        index += 1
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin -> function text, or None
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.area = 0.0
        self.buses = {}        # bus pin -> direction (macros)


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = liberty_groups(Path(path).read_text())
        for library in root[3]:
            for group in library[3]:
                if group[0] != "cell":
                    continue
                cell = Cell(group[1][0])
                cell.area = float(group[2].get("area", 0))
                cell.clock_gate = "clock_gating_integrated_cell" in group[2]
                for child in group[3]:
                    if child[0] in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                        cell.sequential = True
                    if child[0] == "pin":
                        name = child[1][0]
                        direction = child[2].get("direction")
                        if child[2].get("clock") == "true":
                            cell.clock_pins.add(name)
                        if direction == "input":
                            cell.inputs.append(name)
                        elif direction == "output":
                            cell.outputs[name] = child[2].get("function")
                    if child[0] == "bus":
                        cell.buses[child[1][0]] = child[2].get("direction")
                if cell.clock_gate:
                    cell.sequential = True
                cells[cell.name] = cell
    return cells


# BOOLEAN FUNCTIONS
def parse_function(text):
    """Liberty function text to a tree: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise PatchError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise PatchError(f"trailing text in function {text!r}")
    return tree


def python_code(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_code(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(tree[1])} {operator} {python_code(tree[2])})"


def verilog_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_code(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_code(tree[1], names)} {operator} {verilog_code(tree[2], names)})"


# VERILOG
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def odb_name(token):
    """Name as the layout database keeps it: an escaped identifier loses its
    backslash, and its brackets, which are no bit select, get one each."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}        # bit name -> input/output
        self.buses = {}        # name -> list of bit names, MSB first
        self.instances = {}    # name -> (cell, {pin: [bits]})
        self.assigns = []      # (lhs bit, rhs bit)

    def bits(self, tokens, index):
        """Bits of one expression from tokens[index], MSB first, and the next index."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = self.bits(tokens, index)
                bits.extend(part)
            return bits, index + 1
        if token == ")" or token == ",":
            return [None], index
        match = re.match(r"(\d+)'([bBhHdDoO])(.+)", token)
        if match:
            width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], index + 1
        name = odb_name(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            first = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                last = int(tokens[index + 3])
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)], index + 5
            return [f"{name}[{first}]"], index + 3
        if name in self.buses:
            return list(self.buses[name]), index
        return [name], index

    def read(self):
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        index = tokens.index("module")
        index = tokens.index(";", index) + 1
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "wire", "inout"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while True:
                    name = odb_name(tokens[index])
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        self.buses[name] = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                    if keyword != "wire":
                        for bit in self.buses.get(name, [name]):
                            self.ports[bit] = keyword
                    index += 1
                    if tokens[index] == ";":
                        break
                    index += 1
                index += 1
            elif keyword == "assign":
                left, index = self.bits(tokens, index + 1)
                right, index = self.bits(tokens, index + 1)
                if len(left) != len(right):
                    raise PatchError(f"{self.path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
                index += 1
            else:
                cell = keyword
                index += 1
                if tokens[index] == "#":
                    raise PatchError(f"{self.path}: parameters on instance of {cell}")
                name = odb_name(tokens[index])
                index += 2
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != ".":
                        raise PatchError(f"{self.path}: instance {name} connects by order")
                    pin = tokens[index + 1]
                    bits, index = self.bits(tokens, index + 3)
                    pins[pin] = bits
                    index += 1
                self.instances[name] = (cell, pins)
                index += 2
        return self


# SIGNATURES
CLONE = re.compile(r"^(.*)_copy_u_mul_[xy]$")
# Spare cells: spare_C_R_KIND_N, KIND the master's name without the library's prefix
SPARE = re.compile(r"^spare_\d+_\d+_(\w+)_\d+$")


class Patterns:
    """Patterns found by SAT, beyond the random words: each adds one bit to every
    signature, with given values at some cut points and random ones elsewhere."""

    def __init__(self, seed):
        self.seed = seed
        self.count = 0
        self.values = defaultdict(int)
        self.given = defaultdict(int)

    def add(self, assignment):
        for label, value in assignment.items():
            if value:
                self.values[label] |= 1 << self.count
            self.given[label] |= 1 << self.count
        self.count += 1

    def word(self, label):
        if not self.count:
            return 0
        digest = hashlib.sha256(f"{self.seed}:pattern:{label}".encode()).digest()
        free = random.Random(digest).getrandbits(self.count)
        return (free & ~self.given.get(label, 0)) | self.values.get(label, 0)


class Model:
    """A netlist with its cells' functions, drivers, loads and signatures."""

    def __init__(self, netlist, cells, width, seed, held=None, patterns=None, renamed=None):
        self.netlist = netlist
        self.renamed = renamed or {}
        self.held = held or {}
        self.cells = cells
        self.random_width = width
        self.patterns = patterns or Patterns(seed)
        self.words = {}
        self.seed = seed
        self.driver = {}                   # net -> ("port", name) | ("cell", inst, pin)
        self.loads = defaultdict(list)     # net -> [(inst, pin)]
        self.registers = {}                # register name -> instance names
        self.functions = {}
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise PatchError(f"{netlist.path}: no Liberty for {cell_name} ({name})")
            for pin, bits in pins.items():
                output = pin in cell.outputs or cell.buses.get(pin) == "output"
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    bit = self.resolve(bit)
                    key = pin if len(bits) == 1 and pin not in cell.buses else f"{pin}[{len(bits) - 1 - position}]"
                    if output:
                        if bit in self.driver:
                            raise PatchError(f"{netlist.path}: net {bit} has two drivers")
                        self.driver[bit] = ("cell", name, key)
                    else:
                        self.loads[bit].append((name, key))
            if cell.sequential and not cell.clock_gate and not cell.buses and (name in self.renamed
                                                                            or not SPARE.match(name)):
                self.registers.setdefault(self.register_name(name), []).append(name)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[self.resolve(port)].append(("port", port))
        self.values = {}

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit

    def pin_net(self, instance, key):
        cell_name, pins = self.netlist.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", key)
        if key in pins:
            bits = pins[key]
            return self.resolve(bits[0]) if bits[0] else None
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            bit = bits[len(bits) - 1 - int(match.group(2))]
            return self.resolve(bit) if bit else None
        return None

    @property
    def width(self):
        return self.random_width + self.patterns.count

    @property
    def mask(self):
        return (1 << self.width) - 1

    def reset(self):
        """Forgets the signatures, after patterns were added."""
        self.values = {}

    def word(self, label):
        """Word of a cut point: random words, then the patterns' bits."""
        if label not in self.words:
            self.words[label] = self.random_word(label)
        return self.words[label] | (self.patterns.word(label) << self.random_width)

    def random_word(self, label):
        """The first half is even; in the second, each segment of 256 bits leans
        towards 0 or 1 by a draw of its own, so that some rarer conditions are seen too."""
        digest = hashlib.sha256(f"{self.seed}:{label}".encode()).digest()
        draw = random.Random(digest)
        segment = 256
        half = self.random_width // 2
        word = draw.getrandbits(half)
        for start in range(half, self.random_width, segment):
            bits = draw.getrandbits(segment)
            lean = draw.randrange(6)
            for _ in range(lean // 2 + 1 if lean else 0):
                if lean % 2:
                    bits |= draw.getrandbits(segment)
                else:
                    bits &= draw.getrandbits(segment)
            word |= bits << start
        return word

    def register_name(self, instance):
        if instance in self.renamed:
            return self.renamed[instance]
        match = CLONE.match(instance)
        if match and match.group(1) in self.netlist.instances:
            return match.group(1)
        return instance

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            text = self.cells[cell_name].outputs.get(pin)
            if text is None:
                raise PatchError(f"{cell_name}/{pin} has no function")
            tree = parse_function(text)
            self.functions[key] = eval("lambda v, M: " + python_code(tree))
        return self.functions[key]

    def value(self, net):
        """Signature of a net, by a depth-first walk that needs no recursion."""
        if net in self.values:
            return self.values[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            if expanded:
                open_nets.discard(current)
                _, instance, pin = self.driver[current]
                cell_name = self.netlist.instances[instance][0]
                inputs = {}
                for input_pin in self.cells[cell_name].inputs:
                    input_net = self.pin_net(instance, input_pin)
                    inputs[input_pin] = 0 if input_net is None else self.values[input_net]
                self.values[current] = self.function(cell_name, pin)(inputs, self.mask)
                continue
            leaf = self.leaf_value(current)
            if leaf is not None:
                self.values[current] = leaf
                continue
            if current in open_nets:
                raise PatchError(f"{self.netlist.path}: combinational loop through net {current}")
            open_nets.add(current)
            stack.append((current, True))
            _, instance, _ = self.driver[current]
            for input_pin in self.cells[self.netlist.instances[instance][0]].inputs:
                input_net = self.pin_net(instance, input_pin)
                if input_net is not None and input_net not in self.values:
                    if input_net in open_nets:
                        raise PatchError(f"{self.netlist.path}: combinational loop through net {input_net}")
                    stack.append((input_net, False))
        return self.values[net]

    def leaf_label(self, net):
        """("const", 0|1) or ("word", label, inverted) for a constant, an undriven
        net, a port or a cut point; None for the output of a gate."""
        if net.startswith("1'b"):
            return ("const", int(net[3]))
        source = self.driver.get(net)
        if source is None:
            return ("word", f"undriven:{net}", False)
        if source[0] == "port":
            if source[1] in self.held:
                return ("const", self.held[source[1]])
            return ("word", f"port:{source[1]}", False)
        _, instance, pin = source
        cell = self.cells[self.netlist.instances[instance][0]]
        function = cell.outputs.get(pin)
        if cell.buses or cell.sequential or not function:
            if function in ("IQ", "IQN") and not cell.clock_gate:
                return ("word", f"register:{self.register_name(instance)}", function == "IQN")
            return ("word", f"cut:{instance}/{pin}", False)
        return None

    def leaf_value(self, net):
        label = self.leaf_label(net)
        if label is None:
            return None
        if label[0] == "const":
            return self.mask if label[1] else 0
        value = self.word(label[1])
        return value ^ self.mask if label[2] else value

    def tied(self, net):
        """Whether a net is a constant by structure: a tie cell, through buffers and inverters."""
        for _ in range(64):
            if net is None or net.startswith("1'b"):
                return True
            source = self.driver.get(net)
            if source is not None and source[0] == "port":
                return source[1] in self.held
            if source is None:
                return False
            cell_name = self.netlist.instances[source[1]][0]
            function = self.cells[cell_name].outputs.get(source[2])
            if function in ("0", "1"):
                return True
            if not (self.is_buffer(cell_name) or self.is_inverter(cell_name)):
                return False
            net = self.pin_net(source[1], self.cells[cell_name].inputs[0])
        return False

    def is_buffer(self, cell_name):
        cell = self.cells.get(cell_name)
        return cell is not None and not cell.sequential and len(cell.inputs) == 1 \
            and list(cell.outputs.values()) == [cell.inputs[0]]

    def is_inverter(self, cell_name):
        cell = self.cells.get(cell_name)
        return cell is not None and not cell.sequential and len(cell.inputs) == 1 \
            and list(cell.outputs.values()) in ([f"!{cell.inputs[0]}"], [f"!({cell.inputs[0]})"])

    def clock_source(self, net):
        """First driver of a clock net that is no buffer or inverter, and the inverters' parity."""
        parity = 0
        for _ in range(256):
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), parity
            if source[0] == "port":
                return ("port", source[1]), parity
            cell_name = self.netlist.instances[source[1]][0]
            if self.is_buffer(cell_name) or self.is_inverter(cell_name):
                parity ^= self.is_inverter(cell_name)
                net = self.pin_net(source[1], self.cells[cell_name].inputs[0])
                continue
            return ("cell", source[1]), parity
        raise PatchError(f"{self.netlist.path}: clock path too long at {net}")

    def endpoints(self):
        """Compared pins: data pins of registers (by register name), of clock gates and
        macros (by instance), and output ports. Clock pins are compared by source."""
        points = {}
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            if not (cell.sequential or cell.buses) or (SPARE.match(name) and name not in self.renamed):
                continue
            owner = self.register_name(name) if cell.sequential and not cell.clock_gate and not cell.buses else name
            for pin, bits in pins.items():
                if pin in cell.clock_pins or pin in cell.outputs or cell.buses.get(pin) == "output":
                    continue
                for position, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    points.setdefault(f"{owner}/{key}", []).append((name, key))
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[f"port:{port}"] = [("port", port)]
        return points

    def endpoint_net(self, reference):
        instance, key = reference
        if instance == "port":
            return self.resolve(key)
        return self.pin_net(instance, key)


def entropy_ok(value, width, floor):
    ones = bin(value).count("1")
    return floor <= ones <= width - floor


# CONE
def spare_masters(base, forced):
    kinds = {}
    if forced:
        for item in forced:
            kind, master = item.split("=")
            kinds[kind] = master
        return kinds, "given on the command line"
    # Ties are no spare gates
    for name, (cell_name, _) in base.netlist.instances.items():
        match = SPARE.match(name)
        if match and not set(base.cells[cell_name].outputs.values()) <= {"0", "1"}:
            kinds.setdefault(match.group(1), set()).add(cell_name)
    for kind, masters in kinds.items():
        if len(masters) != 1:
            raise PatchError(f"spare kind {kind} has several masters: {sorted(masters)}")
    return {kind: masters.pop() for kind, masters in kinds.items()}, "read from the base netlist's spare instances"


class Logic:
    """The patch's logic before mapping: Verilog assignments over leaf inputs,
    a leaf being a base net with its alternatives or a new flip-flop's output."""

    def __init__(self):
        self.ports = {}
        self.lines = []
        self.wires = []

    def leaf(self, key):
        if key not in self.ports:
            self.ports[key] = f"in_{len(self.ports)}"
        return self.ports[key]

    def wire(self, expression):
        name = f"w_{len(self.wires)}"
        self.wires.append(name)
        self.lines.append(f"  assign {name} = {expression};")
        return name


def map_logic(logic, outputs, cells, liberty, masters, work):
    """Maps the logic onto the spare masters with Yosys and ABC. Returns the gates
    as (master, {pin: reference}) and each output's reference, a reference
    being ("leaf", key) or ("patch", bit)."""
    keys = list(logic.ports)
    declarations = [f"  input {logic.ports[key]}" for key in keys]
    declarations += [f"  output out_{index}" for index in range(len(outputs))]
    source = work / "cone.v"
    source.write_text("module cone (\n" + ",\n".join(declarations) + "\n);\n"
                      + "".join(f"  wire {wire};\n" for wire in logic.wires) + "\n".join(logic.lines) + "\n"
                      + "".join(f"  assign out_{index} = {wire};\n" for index, wire in enumerate(outputs))
                      + "endmodule\n")
    # The spare masters alone, each of area 1, so that the mapping counts cells
    # (a run-time copy of the cells' Liberty)
    text = Path(liberty).read_text()
    first = re.search(r"^\s*cell\s*\(", text, re.M).start()
    groups = []
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if match.group(1) not in masters.values():
            continue
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        group = re.sub(r"(\n\s*area\s*:\s*)[0-9.]+", r"\g<1>1", text[match.start():position + 1], count=1)
        groups.append(group)
    liberty = work / "spares.lib"
    liberty.write_text(text[:first] + "\n".join(groups) + "\n}\n")
    dont_use = ""
    # Area scripts: every cell is a spare, so the count matters, not the depth.
    # The mapping with the fewest cells is kept.
    scripts = ["+strash;dch,-f;map,-a;topo", "+strash;dch,-f;amap;topo",
               "+strash;balance;rewrite;refactor;balance;rewrite;rewrite,-z;balance;refactor,-z;rewrite,-z;balance;"
               "dch,-f;map,-a;topo",
               "+strash;&get,-n;&deepsyn,-T,10;&put;dch,-f;map,-a;topo"]
    best = None
    for index, abc_script in enumerate(scripts):
        script = work / f"cone_{index}.ys"
        script.write_text(
            f"read_verilog {source}\n"
            f"read_liberty -lib {liberty}\n"
            "synth -top cone -flatten\n"
            f"abc -liberty {liberty} {dont_use} -script {abc_script}\n"
            "opt_clean -purge\n"
            f"tee -o {work / f'cone_{index}_cells.txt'} stat\n"
            f"write_verilog -noattr {work / f'cone_{index}_mapped.v'}\n"
            f"write_json {work / f'cone_{index}.json'}\n")
        # ABC hangs where TERM is unset or TMPDIR is long
        environment = dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM") or "xterm")
        log = work / f"cone_{index}.log"
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                capture_output=True, text=True, env=environment)
        if result.returncode != 0:
            raise PatchError(f"Yosys failed on the cone ({log}): {result.stderr[-1500:]}")
        module = json.loads((work / f"cone_{index}.json").read_text())["modules"]["cone"]
        if best is None or len(module["cells"]) < len(best["cells"]):
            best = module
    module = best
    reference = {}
    key_of = {port: key for key, port in logic.ports.items()}
    for port, data in module["ports"].items():
        if port in key_of:
            reference[data["bits"][0]] = ("leaf", key_of[port])
    gates = []
    for cell in module["cells"].values():
        if cell["type"] not in masters.values():
            raise PatchError(f"the mapping left a {cell['type']}, which is no spare master")
        connections = {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            if isinstance(bit, str):
                raise PatchError(f"the mapping ties {cell['type']}/{pin} to the constant {bit}")
            connections[pin] = reference.get(bit, ("patch", bit))
        gates.append((cell["type"], connections))
    references = []
    for index in range(len(outputs)):
        bit = module["ports"][f"out_{index}"]["bits"][0]
        if isinstance(bit, str):
            raise PatchError(f"output {index} of the patch is the constant {bit}: no tie is planned")
        references.append(reference.get(bit, ("patch", bit)))
    return gates, references


# RESUBSTITUTION
# A changed register's new next state is sought as its old one, which the base
# still computes, joined to a cube (an AND of literals) of base nets and new
# flip-flops: F = O | C, O & ~C or O ^ C. A new register's is sought as a
# multiplexer that loads a literal or a pair of literals where a cube holds and
# keeps its own output elsewhere. Every find is then proved by SAT.
def popcount(value):
    return bin(value).count("1")


def cube_between(delta, allowed, literals, mask, first, limit):
    """Greedy: indices of a small cube C with delta <= C <= allowed, or None.
    first picks the first literal's rank among the best, for other finds."""
    candidates = [index for index, (_, value) in enumerate(literals) if delta & ~value == 0]
    cube = mask
    chosen = []
    while cube & ~allowed:
        bad = cube & ~allowed
        ranked = sorted(candidates, key=lambda i: -popcount(bad & ~literals[i][1]))
        if not ranked:
            return None
        pick = ranked[first] if not chosen and first < len(ranked) else ranked[0]
        if popcount(bad & ~literals[pick][1]) == 0:
            return None
        chosen.append(pick)
        cube &= literals[pick][1]
        if len(chosen) > limit:
            return None
    return chosen


def resubstitutions(target, anchor, literals, mask, limit, tries):
    """Candidate forms for target: (cost, form, cube, extra); anchor is the old
    value (or the register's own output, for a new register)."""
    found = []
    delta = target ^ anchor
    forms = []
    if anchor & ~target == 0:
        forms.append(("or", target))
    if target & ~anchor == 0:
        forms.append(("andnot", target ^ mask))
    forms.append(("xor", delta))
    for form, allowed in forms:
        for first in range(tries):
            cube = cube_between(delta, allowed, literals, mask, first, limit)
            if cube is not None:
                found.append((len(cube) + 1, form, tuple(sorted(cube)), ()))
    # Multiplexer: load A where the cube S holds, keep the anchor elsewhere.
    loads = []
    for index, (_, value) in enumerate(literals):
        if (value ^ target) & delta == 0:
            loads.append((popcount(~(value ^ target) & mask), (index,), "literal"))
    for index, (_, value) in enumerate(literals):
        if value & delta & ~target:
            continue
        for other, (_, second) in enumerate(literals[index + 1:], index + 1):
            for kind, combined in (("or", value | second), ("and", value & second)):
                if (combined ^ target) & delta == 0:
                    loads.append((popcount(~(combined ^ target) & mask), (index, other), kind))
    loads.sort(key=lambda item: -item[0])
    for _, load, kind in loads[:tries]:
        if kind == "literal":
            load_value = literals[load[0]][1]
        elif kind == "or":
            load_value = literals[load[0]][1] | literals[load[1]][1]
        else:
            load_value = literals[load[0]][1] & literals[load[1]][1]
        for first in range(tries):
            cube = cube_between(delta, ~(load_value ^ target) & mask, literals, mask, first, limit)
            if cube is not None:
                found.append((len(cube) + len(load) + 1, "mux", tuple(sorted(cube)), (kind, load)))
    unique = {}
    for item in found:
        unique.setdefault(item[1:], item)
    return sorted(unique.values())


def form_expression(form, cube, extra, anchor, literal):
    """Verilog of a form; literal(index) gives an input's text, anchor the old value's."""
    conjunction = " & ".join(literal(index) for index in cube)
    if form == "cube":
        return f"({conjunction})"
    if form == "ncube":
        return f"~({conjunction})"
    if form == "or":
        return f"{anchor} | ({conjunction})"
    if form == "andnot":
        return f"{anchor} & ~({conjunction})"
    if form == "xor":
        return f"{anchor} ^ ({conjunction})"
    kind, load = extra
    operator = {"literal": "", "or": " | ", "and": " & "}[kind]
    load_text = operator.join(literal(index) for index in load)
    return f"(({conjunction}) ? ({load_text}) : {anchor})"


def realizations(cells, master, others):
    """Other spare masters that give master's function with inputs joined or tied:
    (master, {pin: source}), a source being one of master's inputs, low or high."""
    cell = cells[master]
    function = eval("lambda v, M: " + python_code(parse_function(next(iter(cell.outputs.values())))))
    rows = [dict(zip(cell.inputs, bits)) for bits in itertools.product((0, 1), repeat=len(cell.inputs))]
    expected = [function(row, 1) for row in rows]
    found = []
    for other in others:
        other_cell = cells[other]
        if other == master or len(other_cell.outputs) != 1 or other_cell.sequential:
            continue
        other_function = eval("lambda v, M: " + python_code(parse_function(next(iter(other_cell.outputs.values())))))
        # Ties are preferred to joined pins, which load the gate's input net twice.
        matches = []
        for sources in itertools.product(cell.inputs + ["low", "high"], repeat=len(other_cell.inputs)):
            if not set(cell.inputs) <= set(sources):
                continue
            values = [other_function({pin: row[source] if source in row else int(source == "high")
                                      for pin, source in zip(other_cell.inputs, sources)}, 1) for row in rows]
            if values == expected:
                joins = sum(1 for source in sources if source in cell.inputs) - len(cell.inputs)
                matches.append((joins, sources))
        if matches:
            found.append((other, dict(zip(other_cell.inputs, min(matches)[1]))))
    return found


def buffer_chain_head(model, reference):
    """The pin that heads a data pin's chain of single-load buffers, with its net."""
    head = reference
    if head[0] == "port":
        source = model.driver.get(model.resolve(head[1]))
        if source is None or source[0] != "cell" or not model.is_buffer(model.netlist.instances[source[1]][0]):
            raise PatchError(f"output port {head[1]} is not driven by a buffer")
        head = (source[1], model.cells[model.netlist.instances[source[1]][0]].inputs[0])
    net = model.endpoint_net(head)
    while True:
        source = model.driver.get(net)
        if not source or source[0] != "cell":
            break
        cell_name = model.netlist.instances[source[1]][0]
        if not model.is_buffer(cell_name) or len(model.loads[net]) != 1:
            break
        head = (source[1], model.cells[cell_name].inputs[0])
        net = model.endpoint_net(head)
    return head, net


def cone_module(model, name, roots, ports):
    """Verilog module of the cones of roots [(output, net)] back to their leaves;
    ports maps each leaf label to a shared input name."""
    lines = []
    names = {}
    wires = []

    def name_of(net):
        if net not in names:
            names[net] = f"n_{len(names)}"
            wires.append(names[net])
        return names[net]

    stack = [net for _, net in roots if net is not None]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        label = model.leaf_label(net)
        if label is not None:
            if label[0] == "const":
                lines.append(f"  assign {name_of(net)} = 1'b{label[1]};")
            else:
                port = ports.setdefault(label[1], f"i_{len(ports)}")
                lines.append(f"  assign {name_of(net)} = {'~' if label[2] else ''}{port};")
            continue
        _, instance, pin = model.driver[net]
        cell = model.cells[model.netlist.instances[instance][0]]
        pins = {}
        for input_pin in cell.inputs:
            input_net = model.pin_net(instance, input_pin)
            if input_net is None:
                pins[input_pin] = "1'b0"
            else:
                pins[input_pin] = name_of(input_net)
                stack.append(input_net)
        lines.append(f"  assign {name_of(net)} = {verilog_code(parse_function(cell.outputs[pin]), pins)};")
    for output, net in roots:
        driver = name_of(net) if net is not None else "1'b0"
        lines.append(f"  assign {output} = {driver};")
    return name, lines, wires


def write_miter_sources(base, new, pairs, path):
    """Both sides' cones of pairs [(point, base net, new net)] with shared inputs."""
    ports = {}
    modules = [cone_module(base, "base_cone", [(f"o_{i}", pair[1]) for i, pair in enumerate(pairs)], ports),
               cone_module(new, "new_cone", [(f"o_{i}", pair[2]) for i, pair in enumerate(pairs)], ports)]
    with path.open("w") as handle:
        for name, lines, wires in modules:
            declarations = [f"  input {port}" for port in sorted(ports.values())]
            declarations += [f"  output o_{index}" for index in range(len(pairs))]
            handle.write(f"module {name} (\n" + ",\n".join(declarations) + "\n);\n")
            handle.writelines(f"  wire {wire};\n" for wire in wires)
            handle.write("\n".join(lines) + "\nendmodule\n")


def differ(base, new, pairs, work, tag):
    """Whether any pair differs, by Yosys's SAT solver on a miter of the two cones."""
    source = work / f"{tag}_cones.v"
    write_miter_sources(base, new, pairs, source)
    script = work / f"{tag}_prove.ys"
    log = work / f"{tag}_prove.log"
    script.write_text(f"read_verilog {source}\nhierarchy -check\nproc\nopt_clean\n"
                      "miter -equiv -flatten -make_outputs base_cone new_cone miter\n"
                      "hierarchy -top miter\nsat -timeout 300 -prove trigger 0 miter\n")
    subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                   capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    text = log.read_text() if log.exists() else ""
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return False
    if "SAT proof finished - model found: FAIL!" in text:
        return True
    raise PatchError(f"the proof of {len(pairs)} endpoints ended undecided ({log})")


def blif_cones(model, prefix, roots, inputs, lines, tables):
    """BLIF of the cones of roots back to cut points; inputs maps each cut label
    to a shared input. Returns the BLIF name of each root."""
    names = {}

    def name_of(net):
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    stack = [net for net in roots if net is not None]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        label = model.leaf_label(net)
        if label is not None:
            if label[0] == "const":
                lines.append(f".names {name_of(net)}\n" + (" 1\n" if label[1] else ""))
            else:
                source = inputs.setdefault(label[1], f"i{len(inputs)}")
                lines.append(f".names {source} {name_of(net)}\n{'0' if label[2] else '1'} 1\n")
            continue
        _, instance, pin = model.driver[net]
        cell_name = model.netlist.instances[instance][0]
        cell = model.cells[cell_name]
        if (cell_name, pin) not in tables:
            function = model.function(cell_name, pin)
            rows = []
            for bits in itertools.product((0, 1), repeat=len(cell.inputs)):
                if function(dict(zip(cell.inputs, bits)), 1):
                    rows.append("".join(str(bit) for bit in bits) + " 1")
            tables[(cell_name, pin)] = rows
        input_names = []
        for input_pin in cell.inputs:
            input_net = model.pin_net(instance, input_pin)
            if input_net is None:
                input_names.append(f"{prefix}zero")
                continue
            input_names.append(name_of(input_net))
            stack.append(input_net)
        rows = tables[(cell_name, pin)]
        lines.append(f".names {' '.join(input_names)} {name_of(net)}\n" + "".join(row + "\n" for row in rows))
    lines.append(f".names {prefix}zero\n")
    return [names.get(net) for net in roots]


def prove(base, new, pairs, work, tag):
    """Proves pairs (point, base net, new net) equal: ABC's SAT sweeping on one
    miter of them all, then Yosys's SAT on each output that it leaves. Returns
    the points that differ; an undecided point fails."""
    if not pairs:
        return []
    inputs = {}
    tables = {}
    lines = []
    left = blif_cones(base, "a", [pair[1] for pair in pairs], inputs, lines, tables)
    right = blif_cones(new, "b", [pair[2] for pair in pairs], inputs, lines, tables)
    source = work / f"{tag}_miter.blif"
    reduced = work / f"{tag}_reduced.blif"
    with source.open("w") as handle:
        handle.write(".model miter\n.inputs " + " ".join(sorted(inputs.values())) + "\n")
        handle.write(".outputs " + " ".join(f"d{index}" for index in range(len(pairs))) + "\n")
        handle.writelines(lines)
        for index, (first, second) in enumerate(zip(left, right)):
            handle.write(f".names {first} {second} d{index}\n10 1\n01 1\n")
        handle.write(".end\n")
    log = work / f"{tag}_sweep.log"
    result = subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; &get; &fraig -x; &put; write_blif {reduced}"],
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not reduced.exists():
        raise PatchError(f"the equivalence sweep of {len(pairs)} endpoints failed ({log})")
    text = reduced.read_text()
    # ABC names the outputs po<index> in order; a proved one is the constant 0.
    proved = set()
    for match in re.finditer(r"^\.names (?:po|d)(\d+)\n((?:[01 -]+\n)*)", text, re.M):
        if match.group(2).strip() in ("", "0"):
            proved.add(int(match.group(1)))
    left_open = [pair for index, pair in enumerate(pairs) if index not in proved]
    (work / f"{tag}_unproved.txt").write_text("".join(f"{pair[0]}\n" for pair in left_open))
    return [pair[0] for index, pair in enumerate(left_open) if differ(base, new, [pair], work, f"{tag}_{index}")]


def excite(model, nets, count, work, tag):
    """Adds patterns in which each rare net takes its rare value, from SAT on the
    net's cone with a few cut points drawn at random for variety. Returns the
    number of patterns added."""
    added = 0
    draw = random.Random(f"{model.seed}:{tag}")
    for index, net in enumerate(nets):
        value = model.value(net)
        rare = 1 if popcount(value) < model.width // 2 else 0
        ports = {}
        name, lines, wires = cone_module(model, "cone", [("o_0", net)], ports)
        source = work / f"{tag}_{index}.v"
        declarations = [f"  input {port}" for port in sorted(ports.values())] + ["  output o_0"]
        source.write_text("module cone (\n" + ",\n".join(declarations) + "\n);\n"
                          + "".join(f"  wire {wire};\n" for wire in wires) + "\n".join(lines) + "\nendmodule\n")
        port_names = sorted(ports.values())
        commands = []
        for attempt in range(count):
            fixed = draw.sample(port_names, min(len(port_names), draw.randint(0, 6))) if attempt else []
            sets = " ".join(f"-set {port} {draw.randint(0, 1)}" for port in fixed)
            commands.append(f"sat -set o_0 {rare} {sets} -show-inputs cone")
        script = work / f"{tag}_{index}.ys"
        log = work / f"{tag}_{index}.log"
        script.write_text(f"read_verilog {source}\nproc\n" + "\n".join(commands) + "\n")
        subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                       capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        label_of = {port: label for label, port in ports.items()}
        text = log.read_text() if log.exists() else ""
        for segment in text.split("SAT solving finished")[1:]:
            if not segment.startswith(" - model found"):
                continue
            assignment = {}
            for match in re.finditer(r"^\s+\\?(i_\d+)\s+([01])\s", segment, re.M):
                assignment[label_of[match.group(1)]] = int(match.group(2))
            if assignment:
                model.patterns.add(assignment)
                added += 1
    return added


def form_holds(base, new, net, form, cube, extra, anchor, point, literal_info, work, tag):
    """SAT proof that a form over base nets and new registers' outputs equals the
    new netlist's net."""
    ports = {}
    base_nets = []
    names = {}

    def source_name(source):
        if source[0] == "label":
            return ports.setdefault(source[1], f"i_{len(ports)}")
        if source[1] not in names:
            names[source[1]] = f"l_{len(base_nets)}"
            base_nets.append(source[1])
        return names[source[1]]

    def literal(index):
        _, inverted, source = literal_info[index]
        return ("~" if inverted else "") + source_name(source)

    if form in ("cube", "ncube"):
        anchor_text = ""
    elif anchor is not None:
        anchor_text = source_name(("net", anchor))
    else:
        anchor_text = source_name(("label", f"register:{point.rsplit('/', 1)[0]}"))
    expression = form_expression(form, cube, extra, anchor_text, literal)
    base_module = cone_module(base, "base_cone", [(names[n], n) for n in base_nets], ports)
    new_module = cone_module(new, "new_cone", [("o_0", net)], ports)
    source = work / f"{tag}.v"
    with source.open("w") as handle:
        for (name, lines, wires), extra_wires, tail in ((base_module, [names[n] for n in base_nets],
                                                         [f"  assign o_0 = {expression};"]),
                                                        (new_module, [], [])):
            declarations = [f"  input {port}" for port in sorted(ports.values())] + ["  output o_0"]
            handle.write(f"module {name} (\n" + ",\n".join(declarations) + "\n);\n")
            handle.writelines(f"  wire {wire};\n" for wire in wires + extra_wires)
            handle.write("\n".join(lines + tail) + "\nendmodule\n")
    script = work / f"{tag}.ys"
    log = work / f"{tag}.log"
    script.write_text(f"read_verilog {source}\nhierarchy -check\nproc\nopt_clean\n"
                      "miter -equiv -flatten -make_outputs base_cone new_cone miter\n"
                      "hierarchy -top miter\nsat -timeout 120 -prove trigger 0 miter\n")
    subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                   capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    text = log.read_text() if log.exists() else ""
    return "SAT proof finished - no model found: SUCCESS!" in text


class Comparison:
    """Endpoints of a new netlist against a base: changed (by signature or by proof), inserted."""

    def __init__(self, base, new, args, work, tag):
        cells = base.cells
        self.base_points = base.endpoints()
        self.new_points = new.endpoints()
        for points in (self.base_points, self.new_points):
            for point in [p for p in points if p.startswith("port:")]:
                if any(fnmatch.fnmatchcase(point[5:], pattern) for pattern in args.inserted_port):
                    del points[point]
        self.new_registers = sorted(set(new.registers) - set(base.registers))
        self.removed_registers = sorted(set(base.registers) - set(new.registers))
        self.changed = []
        self.equal = []
        self.weak = []
        for point, references in sorted(self.new_points.items()):
            owner = point.split("/")[0]
            if owner in self.new_registers:
                continue
            if point not in self.base_points:
                raise PatchError(f"endpoint {point} of {new.netlist.path} has no counterpart in {base.netlist.path}")
            new_net = new.endpoint_net(references[0])
            base_nets = [base.endpoint_net(r) for r in self.base_points[point]]
            new_value = new.value(new_net)
            base_values = {base.value(net) for net in base_nets}
            if len(base_values) != 1:
                raise PatchError(f"the copies of {point} read different signatures in {base.netlist.path}")
            if new_value != base_values.pop():
                self.changed.append(point)
            elif not (new.tied(new_net) and all(base.tied(net) for net in base_nets)):
                # Equal signatures prove nothing: a change may hide behind a rare condition.
                self.equal.append((point, base_nets[0], new_net))
                if not entropy_ok(new_value, new.width, args.entropy_floor):
                    self.weak.append(point)
        # Pins that only the base's cells have (scan) were inserted in the layout.
        self.inserted = []
        gone = []
        for point in sorted(self.base_points):
            owner = point.split("/")[0]
            if point in self.new_points or owner in self.removed_registers:
                continue
            pin = re.sub(r"\[\d+\]$", "", point.split("/", 1)[1]) if "/" in point else ""
            instance = new.registers.get(owner, [owner])[0]
            if instance in new.netlist.instances:
                cell = cells[new.netlist.instances[instance][0]]
                if pin not in cell.inputs and pin not in cell.buses:
                    self.inserted.append(point)
                    continue
            gone.append(point)
        if gone:
            raise PatchError(f"{len(gone)} endpoints of {base.netlist.path} are gone from {new.netlist.path},"
                             f" such as {gone[:3]}")
        # Endpoints of equal signatures are proved; a difference found so counts as a change.
        self.proved_different = prove(base, new, self.equal, work, tag)
        self.changed = sorted(set(self.changed) | set(self.proved_different))

        # Every register keeps its clock source (clock gate or port) and edge.
        self.clock_of = {}
        for register, instances in new.registers.items():
            self.clock_of[register] = new.clock_source(new.pin_net(instances[0], "CLK"))
        for register in sorted(set(new.registers) & set(base.registers)):
            for instance in base.registers[register]:
                base_clock = base.clock_source(base.pin_net(instance, "CLK"))
                if base_clock != self.clock_of[register]:
                    raise PatchError(f"register {register} moves from clock {base_clock} to"
                                     f" {self.clock_of[register]}: not patchable in metal")


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    base_netlist = Netlist(args.base).read()
    new_netlist = Netlist(args.new).read()
    patterns = Patterns(args.seed)
    renamed = {}
    if args.renamed:
        for line in Path(args.renamed).read_text().splitlines():
            if line.strip():
                instance, register = line.split("\t")
                renamed[instance] = register
    base = Model(base_netlist, cells, args.width, args.seed, held, patterns, renamed)
    new = Model(new_netlist, cells, args.width, args.seed, held, patterns)

    # CHANGED ENDPOINTS
    comparison = Comparison(base, new, args, work, "base")
    changed = comparison.changed
    new_registers = comparison.new_registers
    base_points, new_points = comparison.base_points, comparison.new_points
    clock_of = comparison.clock_of
    (work / "changed.txt").write_text("".join(f"{point}\n" for point in changed))
    if args.expect_empty:
        if changed or new_registers:
            raise PatchError(f"{args.base} differs from {args.new}: {len(changed)} endpoints, such as {changed[:3]},"
                             f" and {len(new_registers)} registers, such as {new_registers[:3]}")
        print(f"eco_patch: {args.base} equals {args.new} at all {len(comparison.equal)} compared endpoints,"
              f" {len(comparison.inserted)} inserted scan pins aside, by signatures and SAT sweeping")
        return 0
    for point in changed:
        owner, pin = point.split("/", 1) if not point.startswith("port:") else (point, "")
        if pin in ("CLK", "A_CLK") or pin.startswith("SC"):
            raise PatchError(f"{point} changes: clock and scan pins are not patched")
        if owner in new.netlist.instances and cells[new.netlist.instances[owner][0]].buses:
            raise PatchError(f"SRAM input {point} changes: the patch serves registers, clock gates and ports")

    # RARE NETS
    # A net of the new cones that random words hardly ever set (a header marker
    # compare, say) gets patterns from SAT in which it is set, so that its
    # signature, and those of the base nets of like function, tell functions apart.
    strong = set()
    for net, source in base.driver.items():
        value = base.value(net)
        if entropy_ok(value, base.width, args.entropy_floor):
            strong.add(value)
            strong.add(value ^ base.mask)
    rare = []
    frontier = [new.endpoint_net(new_points[point][0]) for point in changed]
    frontier += [new.pin_net(new.registers[register][0], "D") for register in new_registers]
    visited = set()
    while frontier and len(rare) < args.rare_nets:
        following = []
        for net in frontier:
            if net in visited or net is None:
                continue
            visited.add(net)
            value = new.value(net)
            if value in strong or new.leaf_label(net) is not None:
                continue
            if not entropy_ok(value, new.width, args.entropy_floor) and not new.tied(net):
                rare.append(net)
            _, instance, _ = new.driver[net]
            following.extend(new.pin_net(instance, pin) for pin in cells[new.netlist.instances[instance][0]].inputs)
        frontier = following
    added = excite(new, rare[:args.rare_nets], args.rare_patterns, work, "rare") if rare else 0
    base.reset()
    new.reset()

    # BASE NETS BY SIGNATURE
    # Weak signatures (near constant) stand for no base net: the walk goes on past them.
    mask = base.mask
    by_value = defaultdict(list)
    for net, source in base.driver.items():
        if source[0] == "cell":
            instance = source[1]
            if cells[base.netlist.instances[instance][0]].clock_gate or instance.startswith("spare_"):
                continue
        value = base.value(net)
        if entropy_ok(value, base.width, args.entropy_floor):
            by_value[value].append(net)

    # ROOTS
    # Each changed endpoint and each new register's data pin, with the base net
    # that the endpoint reads now (its anchor).
    roots = []
    for point in changed:
        net = new.endpoint_net(new_points[point][0])
        anchor = buffer_chain_head(base, base_points[point][0])[1]
        roots.append((net, point, anchor))
    for register in new_registers:
        roots.append((new.pin_net(new.registers[register][0], "D"), f"{register}/D", None))

    def base_key(net):
        """Leaf key of a base net: with its alternatives where its signature is strong."""
        value = base.value(net)
        if value in by_value and net in by_value[value]:
            return ("base", tuple(sorted(by_value[value])))
        return ("base", (net,))

    # LITERALS
    # Base nets in the fan-in of the anchors and of the plain cones' leaves, and
    # the new registers' outputs, each in both polarities.
    pool = set()
    stack = [anchor for _, _, anchor in roots if anchor]
    # Leaves of a first walk that stops at base nets alone
    for net, _, _ in roots:
        walk = [net]
        walked = set()
        while walk:
            current = walk.pop()
            if current in walked:
                continue
            walked.add(current)
            value = new.value(current)
            if value in by_value or value ^ mask in by_value:
                stack.append(by_value[value if value in by_value else value ^ mask][0])
                continue
            source = new.driver.get(current)
            if source and source[0] == "cell" and not cells[new.netlist.instances[source[1]][0]].sequential:
                walk.extend(new.pin_net(source[1], pin) for pin in cells[new.netlist.instances[source[1]][0]].inputs)
    while stack and len(pool) < args.pool:
        net = stack.pop()
        if net in pool:
            continue
        source = base.driver.get(net)
        if source and source[0] == "cell" and (net.startswith("spare_") or source[1].startswith("spare_")
                                               or cells[base.netlist.instances[source[1]][0]].clock_gate):
            continue
        pool.add(net)
        if base.leaf_label(net) is None:
            instance = source[1]
            for pin in cells[base.netlist.instances[instance][0]].inputs:
                input_net = base.pin_net(instance, pin)
                if input_net is not None:
                    stack.append(input_net)
    literals = []
    literal_info = []
    seen_values = set()
    for net in sorted(pool):
        value = base.value(net)
        if value in (0, mask) or base.tied(net):
            continue
        for inverted in (False, True):
            literal = value ^ mask if inverted else value
            if literal in seen_values:
                continue
            seen_values.add(literal)
            literals.append(("net", literal))
            literal_info.append((base_key(net), inverted, ("net", net)))
    for register in new_registers:
        value = base.word(f"register:{register}")
        for inverted in (False, True):
            literals.append(("flop", value ^ mask if inverted else value))
            literal_info.append((("flop", register, "Q"), inverted, ("label", f"register:{register}")))

    # PLAIN CONES
    # The walk back from a root through the new netlist to the first nets that
    # the base carries, a new register's output, or a cube of literals that SAT
    # proves equal to the net (or its complement).
    leaves = {}
    cones = {}
    cube_tries = []

    def cube_leaf(net, tag):
        target = new.value(net)
        if target in (0, mask):
            return None
        for inverted, goal in ((False, target), (True, target ^ mask)):
            for first in range(2):
                cube = cube_between(goal, goal, literals, mask, first, args.cube)
                if cube is None or len(cube) < 2:
                    break
                proved = form_holds(base, new, net, "ncube" if inverted else "cube", tuple(sorted(cube)), (),
                                    None, "", literal_info, work, f"{tag}_{len(cube_tries)}")
                cube_tries.append(f"{net}: {'nand' if inverted else 'and'} of {len(cube)} literals,"
                                  f" {'proved' if proved else 'refuted by SAT'}")
                if proved:
                    return ("cube", tuple(sorted(cube)), inverted)
        return None

    def plain_cone(root, tag):
        cone = []
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in leaves:
                continue
            value = new.value(net)
            if value in by_value or value ^ mask in by_value:
                inverted = value not in by_value
                leaves[net] = (("base", tuple(sorted(by_value[value ^ mask if inverted else value]))), inverted)
                continue
            source = new.driver.get(net)
            if source is None or source[0] == "port":
                raise PatchError(f"net {net} of the new netlist matches no base net and has no gate to copy:"
                                 " its signature collides or is too weak")
            instance = source[1]
            cell = cells[new.netlist.instances[instance][0]]
            if cell.sequential or cell.buses:
                register = new.register_name(instance)
                if register in new_registers:
                    leaves[net] = (("flop", register, source[2]), False)
                    continue
                raise PatchError(f"output {net} of {instance} matches no base net: its signature collides")
            if net != root:
                cube = cube_leaf(net, tag)
                if cube is not None:
                    leaves[net] = cube
                    continue
            cone.append(instance)
            for pin in cell.inputs:
                stack.append(new.pin_net(instance, pin))
        return cone

    for index, (net, _, _) in enumerate(roots):
        cones[net] = plain_cone(net, f"cube_{index}")

    # FORMS FOR EACH ROOT
    # The cheapest form that SAT proves equal to the new netlist's function.
    forms = {}
    attempts = []
    for index, (net, point, anchor) in enumerate(roots):
        if net in forms:
            continue
        target = new.value(net)
        if anchor is not None:
            anchor_value = base.value(anchor)
        else:
            register = point.rsplit("/", 1)[0]
            anchor_value = base.word(f"register:{register}")
        plain_cost = len(cones[net]) if not (net in leaves and not leaves[net][1]) else 0
        choice = ("plain",)
        if plain_cost > 1:
            for cost, form, cube, extra in resubstitutions(target, anchor_value, literals, mask, args.cube, args.tries):
                if cost > plain_cost + 2:
                    break
                if form_holds(base, new, net, form, cube, extra, anchor, point, literal_info, work,
                              f"form_{index}_{len(attempts)}"):
                    choice = (form, cube, extra)
                    attempts.append(f"{point}: {form} with {len(cube)} cube literals, proved")
                    break
                attempts.append(f"{point}: {form} with {len(cube)} cube literals, refuted by SAT")
        forms[net] = choice

    (work / "choices.txt").write_text(
        f"rare nets {len(rare)}, SAT patterns {added}\n"
        f"literals {len(literals)} from {len(pool)} base nets\n" + "".join(f"{line}\n" for line in cube_tries + attempts)
        + "".join(f"{point}: form {forms[net][0]}, plain cone {len(cones[net])} gates\n" for net, point, _ in roots))

    # LOGIC
    # Two choices are mapped, the plain cones alone and the forms where found;
    # the one with fewer cells is kept.
    def build_logic(choices, final_gates):
        logic = Logic()
        plain_wires = {}
        finals = []

        def plain_wire(net):
            if net in plain_wires:
                return plain_wires[net]
            if net in leaves and leaves[net][0] == "cube":
                _, cube, inverted = leaves[net]
                plain_wires[net] = logic.wire(form_expression("ncube" if inverted else "cube", cube, (), "", literal_text))
                return plain_wires[net]
            if net in leaves:
                key, inverted = leaves[net]
                text = leaf_text(key, inverted)
                plain_wires[net] = logic.wire(text)
                return plain_wires[net]
            _, instance, pin = new.driver[net]
            cell = cells[new.netlist.instances[instance][0]]
            pins = {input_pin: plain_wire(new.pin_net(instance, input_pin)) for input_pin in cell.inputs}
            plain_wires[net] = logic.wire(verilog_code(parse_function(cell.outputs[pin]), pins))
            return plain_wires[net]

        def leaf_text(key, inverted):
            """A base net's complement is taken from a base net of that function where one
            exists, which saves the mapping an inverter."""
            if inverted and key[0] == "base":
                complement = base.value(key[1][0]) ^ mask
                if complement in by_value:
                    return logic.leaf(("base", tuple(sorted(by_value[complement]))))
            return ("~" if inverted else "") + logic.leaf(key)

        def literal_text(index):
            key, inverted, _ = literal_info[index]
            return leaf_text(key, inverted)

        outputs = []
        output_of = {}
        direct = {}
        for net, point, anchor in roots:
            if net in output_of or net in direct:
                continue
            choice = choices[net]
            if choice[0] == "plain":
                if net in leaves and not leaves[net][1]:
                    direct[net] = ("leaf", leaves[net][0])
                    continue
                wire = plain_wire(net)
            else:
                form, cube, extra = choice
                anchor_key = base_key(anchor) if anchor is not None else ("flop", point.rsplit("/", 1)[0], "Q")
                if final_gates and form in final_masters:
                    # The anchor meets one gate only; the mapping makes its other inputs.
                    conjunction = " & ".join(literal_text(index) for index in cube)
                    sides = {}
                    if form == "andnot":
                        sides["B"] = logic.wire(f"~({conjunction})")
                    elif form == "mux":
                        kind, load = extra
                        operator = {"literal": "", "or": " | ", "and": " & "}[kind]
                        sides["S"] = logic.wire(f"({conjunction})")
                        sides["A1"] = logic.wire(operator.join(literal_text(index) for index in load))
                    else:
                        sides["B"] = logic.wire(f"({conjunction})")
                    pins = {"A0" if form == "mux" else "A": ("leaf", anchor_key)}
                    for pin, wire in sides.items():
                        pins[pin] = ("side", len(outputs))
                        outputs.append(wire)
                    finals.append((net, final_masters[form], pins))
                    continue
                anchor_text = logic.leaf(anchor_key)
                wire = logic.wire(form_expression(form, cube, extra, anchor_text, literal_text))
            output_of[net] = len(outputs)
            outputs.append(wire)
        return logic, outputs, output_of, direct, finals

    # MAPPING ONTO THE SPARE KINDS
    masters, masters_source = spare_masters(base, args.spare_master)
    kind_of = {master: kind for kind, master in masters.items()}
    combinational = {kind: master for kind, master in masters.items() if not cells[master].sequential}
    flop_kinds = [kind for kind, master in masters.items() if cells[master].sequential and not cells[master].clock_gate]
    # The final gate of each form, by function among the spare masters
    functions = {"or": "(A+B)", "andnot": "(A*B)", "xor": "(A^B)", "mux": "(!S*A0)+(S*A1)"}
    final_masters = {}
    for form, function in functions.items():
        for master in combinational.values():
            if list(cells[master].outputs.values()) == [function]:
                final_masters[form] = master
    variants = {"plain cones": ({net: ("plain",) for net in forms}, False), "forms": (forms, False),
                "forms with the old logic on one gate": (forms, True)}
    mapped = {}
    for variant, (choices, final_gates) in variants.items():
        if variant != "plain cones" and all(choice == ("plain",) for choice in forms.values()):
            continue
        logic, outputs, output_of, direct, finals = build_logic(choices, final_gates)
        gates, root_references = [], dict(direct)
        if outputs:
            if not combinational:
                raise PatchError(f"the patch needs gates, and the base has no combinational spare ({masters_source})")
            folder = work / variant.replace(" ", "_")
            folder.mkdir(exist_ok=True)
            gates, references = map_logic(logic, outputs, cells, args.liberty[0], combinational, folder)
            for net, position in output_of.items():
                root_references[net] = references[position]
            for index, (net, master, pins) in enumerate(finals):
                connections = {pin: references[ref[1]] if ref[0] == "side" else ref for pin, ref in pins.items()}
                connections[next(iter(cells[master].outputs))] = ("patch", ("final", index))
                gates.append((master, connections))
                root_references[net] = ("patch", ("final", index))
        mapped[variant] = (gates, root_references, logic)
    # The old logic often carries a near-critical path: the variant that puts it
    # through one gate is kept unless it costs more than a few spares.
    smallest = min(len(item[0]) for item in mapped.values())
    variant = min(mapped, key=lambda name: len(mapped[name][0]))
    anchored = "forms with the old logic on one gate"
    if anchored in mapped and len(mapped[anchored][0]) <= smallest + args.anchor_extra:
        variant = anchored
    gates, root_references, logic = mapped[variant]
    mapping_note = ", ".join(f"{name} {len(item[0])}" for name, item in mapped.items()) + f"; kept {variant}"
    if len(gates) > args.max_gates:
        raise PatchError(f"the patch needs {len(gates)} gates, over the bound of {args.max_gates}")
    if new_registers and not flop_kinds:
        raise PatchError(f"the patch needs a flip-flop, and no spare is one ({masters_source})")
    flop_kind = flop_kinds[0] if flop_kinds else None
    cone = [instance for net in cones for instance in cones[net]]
    roots = [(net, point) for net, point, _ in roots]

    # SWEEP
    # Base gates whose every load moves away stay placed and are listed. Base nets
    # that the patch reads keep their drivers.
    moves = []
    for net, point in roots:
        if point.split("/")[0] in new_registers:
            continue
        for reference in base_points[point]:
            head, old = buffer_chain_head(base, reference)
            moves.append((head, old, root_references[net], point))
    loads = {net: list(items) for net, items in base.loads.items()}
    for head, old, _, _ in moves:
        loads[old] = [item for item in loads[old] if item != head]
    read_by_patch = set()
    for reference in [r for _, connections in gates for r in connections.values()] + list(root_references.values()):
        if reference[0] == "leaf" and reference[1][0] == "base":
            read_by_patch.update(reference[1][1])
    dead = []
    frontier = [old for _, old, _, _ in moves]
    while frontier:
        net = frontier.pop()
        if loads.get(net):
            continue
        source = base.driver.get(net)
        if not source or source[0] != "cell" or source[1] in dead:
            continue
        instance = source[1]
        cell = cells[base.netlist.instances[instance][0]]
        if cell.sequential or cell.buses:
            continue
        outputs = [base.pin_net(instance, pin) for pin in cell.outputs]
        if any(loads.get(net) or net in read_by_patch for net in outputs if net):
            continue
        dead.append(instance)
        for pin in cell.inputs:
            input_net = base.pin_net(instance, pin)
            if input_net is not None:
                loads[input_net] = [item for item in loads[input_net] if item[0] != instance]
                frontier.append(input_net)

    # NET NAMES
    # Alternatives are base nets of one function; the stage takes the nearest.
    # A gate's own output comes first, buffered copies follow.
    def alternatives(nets):
        def order(net):
            source = base.driver.get(net)
            buffered = bool(source and source[0] == "cell" and base.is_buffer(base.netlist.instances[source[1]][0]))
            return (buffered, len(net), net)
        return sorted(nets, key=order)[:args.alternatives]

    patch_names = {}

    def names_of(reference):
        if reference[0] == "patch":
            if reference[1] not in patch_names:
                patch_names[reference[1]] = f"eco_net_{len(patch_names) + 1}"
            return [patch_names[reference[1]]]
        key = reference[1]
        if key[0] == "base":
            return alternatives(key[1])
        register, pin = key[1], key[2]
        return [re.sub(r"\$.*", "", register) + ("_n" if pin == "Q_N" else "")]

    def tcl_list(nets):
        return "{" + " ".join(nets) + "}"

    # FLIP-FLOP SOURCES
    # The clock and reset come from a base register on the same clock source and
    # reset; the stage takes the nearest of those listed.
    flop_sources = {}
    for register in new_registers:
        instance = new.registers[register][0]
        clock = clock_of[register]
        if clock[1]:
            raise PatchError(f"new register {register} takes the falling edge: no spare flop fits")
        reset_net = new.pin_net(instance, "RESET_B")
        reset_value = new.value(reset_net) if reset_net else mask
        if reset_value == 0:
            raise PatchError(f"new register {register} is held in reset")
        candidates = []
        for other in sorted(set(base.registers) & set(new.registers)):
            if clock_of[other] != clock:
                continue
            other_instance = base.registers[other][0]
            other_reset = base.pin_net(other_instance, "RESET_B")
            if (base.value(other_reset) if other_reset else mask) == reset_value:
                candidates.append(other_instance)
        if not candidates:
            raise PatchError(f"no base register shares clock {clock[0]} and the reset of new register {register}")
        prefix = register.rsplit(".", 1)[0] + "." if "." in register else ""
        local = [name for name in candidates if prefix and name.startswith(prefix)]
        flop_sources[register] = (clock, reset_value != mask, (local + [name for name in candidates if name not in local])[:args.references],
                                  len(candidates), len(local), prefix)

    # PATCHED BASE
    # The base netlist with the patch applied, each patch input on its first
    # alternative and each new flop on its first reference register.
    instances = dict(base_netlist.instances)
    for head, old, reference, _ in moves:
        cell_name, pins = instances[head[0]]
        pins = dict(pins)
        pins[head[1]] = [names_of(reference)[0]]
        instances[head[0]] = (cell_name, pins)
    for index, (master, connections) in enumerate(gates, 1):
        instances[f"eco_gate_{index}"] = (master, {pin: [names_of(ref)[0]] for pin, ref in connections.items()})
    for register in new_registers:
        instance = new.registers[register][0]
        clock, has_reset, chosen, _, _, _ = flop_sources[register]
        pins = {"D": [names_of(root_references[new.pin_net(instance, "D")])[0]],
                "CLK": [base.pin_net(chosen[0], "CLK")],
                "RESET_B": [base.pin_net(chosen[0], "RESET_B") if has_reset else "1'b1"]}
        for pin in ("Q", "Q_N"):
            net = new.pin_net(instance, pin)
            if net is not None and new.loads.get(net):
                pins[pin] = [names_of(("leaf", ("flop", register, pin)))[0]]
        instances[register] = (masters[flop_kind], pins)
    for name in patch_names.values():
        if name in base.driver or name in base.loads:
            raise PatchError(f"patch net {name} already names a base net")
    patched_netlist = Netlist(args.base)
    patched_netlist.ports = base_netlist.ports
    patched_netlist.buses = base_netlist.buses
    patched_netlist.assigns = base_netlist.assigns
    patched_netlist.instances = instances

    # VERIFICATION
    # The patched base against the new netlist on fresh words, then by proof.
    seed = args.seed + ":verify"
    check_patterns = Patterns(seed)
    check_patterns.count, check_patterns.values, check_patterns.given = patterns.count, patterns.values, patterns.given
    patched = Model(patched_netlist, cells, args.width, seed, held, check_patterns)
    new_check = Model(new_netlist, cells, args.width, seed, held, check_patterns)
    check = Comparison(patched, new_check, args, work, "patched")
    if check.changed or check.new_registers:
        raise PatchError(f"the patched base still differs from the new netlist at {len(check.changed)} endpoints,"
                         f" such as {check.changed[:4]}, and lacks {len(check.new_registers)} registers")
    for reference in [r for _, c in gates for r in c.values()] + list(root_references.values()):
        if reference[0] == "leaf" and reference[1][0] == "base":
            found = {patched.value(net) for net in alternatives(reference[1][1])}
            if len(found) != 1:
                raise PatchError(f"base nets {alternatives(reference[1][1])} part on fresh words: a signature collided")

    # PATCH
    gate_lines = []
    for index, (master, connections) in enumerate(gates, 1):
        cell = cells[master]
        pins = " ".join(f"{pin} {tcl_list(names_of(connections[pin]))}" for pin in list(cell.outputs) + cell.inputs)
        others = []
        for other, sources in realizations(cells, master, sorted(combinational.values())):
            mapping = " ".join(f"{pin} {source}" for pin, source in sources.items())
            output = next(iter(cells[other].outputs))
            others.append(f"{{{kind_of[other]} {other} {{{output} {next(iter(cell.outputs))} {mapping}}}}}")
        gate_lines.append(f"gate eco_gate_{index} {kind_of[master]} {master} {{{pins}}} {{{' '.join(others)}}}")
    flop_lines = []
    flop_notes = []
    for register in new_registers:
        instance = new.registers[register][0]
        clock, has_reset, chosen, count, local, prefix = flop_sources[register]
        pins = [f"D {tcl_list(names_of(root_references[new.pin_net(instance, 'D')]))}"]
        for pin in ("Q", "Q_N"):
            net = new.pin_net(instance, pin)
            if net is not None and new.loads.get(net):
                pins.append(f"{pin} {tcl_list(names_of(('leaf', ('flop', register, pin))))}")
        flop_lines.append(f"flop eco_flop_{len(flop_lines) + 1} {flop_kind} {masters[flop_kind]} {{{register}}}"
                          f" {{{' '.join(pins)}}} {{{clock[0][0]} {clock[0][1]}}} {'reference' if has_reset else 'tie'}"
                          f" {tcl_list(chosen)}")
        flop_notes.append(f"new register {register}: clock from {clock[0][0]} {clock[0][1]}, rising edge,"
                          f" reset {'as the reference registers' if has_reset else 'none (tied high)'};"
                          f" {count} base registers share clock and reset, {local} of them in {prefix or 'the top'}")
    move_lines = [f"move {{{head[0]}}} {head[1]} {{{old}}} {tcl_list(names_of(reference))} ;# {point}"
                  for head, old, reference, point in moves]
    needed = sorted({kind_of[master] for master, _ in gates} | ({flop_kind} if new_registers else set()))
    weak_different = comparison.proved_different
    out = Path(args.out)
    with out.open("w") as handle:
        handle.write("# Netlist patch written by scripts/eco_patch.py; the ECO stage (flow/eco.tcl) applies it.\n")
        handle.write(f"# base: {args.base}\n# new: {args.new}\n")
        handle.write(f"# spare masters, {masters_source}: "
                     f"{', '.join(f'{kind} {master}' for kind, master in sorted(masters.items())) or 'none'}\n")
        handle.write(f"# mapped cells: {mapping_note}\n")
        handle.write(f"# changed endpoints {len(changed)}, new registers {len(new_registers)}, cone gates {len(cone)}"
                     f" in the new netlist, {len(gates)} after mapping, pin moves {len(moves)}, dead gates {len(dead)}\n")
        for note in flop_notes:
            handle.write(f"# {note}\n")
        handle.write(f"# base pins that the new cells lack (inserted scan), not compared: {len(comparison.inserted)}\n")
        handle.write(f"# endpoints of equal signatures, proved by SAT sweeping: {len(comparison.equal)}"
                     f" ({len(comparison.weak)} of near-constant signature); found to differ: {len(weak_different)}\n")
        handle.write("# verified: the patched base equals the new netlist at every endpoint, on fresh words"
                     f" and by SAT sweeping of all {len(check.equal)}\n")
        handle.write("\n# GATES: name kind master {pin nets ...} {other realizations}; several nets are alternatives of\n"
                     "# one function. A realization is kind master {pin source ...}, a source being a pin of the\n"
                     "# gate, or low or high for the spare's own tie nets.\n")
        handle.writelines(line + "\n" for line in gate_lines)
        handle.write("\n# FLIP-FLOPS: name kind master register {pin nets ...} {clock source} reset {reference registers}\n"
                     "# The stage takes the clock and reset nets of the nearest reference register whose nets have room.\n")
        handle.writelines(line + "\n" for line in flop_lines)
        handle.write("\n# MOVES: instance pin {old net} {new nets}\n")
        handle.writelines(line + "\n" for line in move_lines)
        handle.write("\n# DEAD: base gates left without loads, kept in place\n")
        handle.writelines(f"dead {{{instance}}} {base.netlist.instances[instance][0]}\n" for instance in dead)
        handle.write("\n# GONE: base registers that the new netlist lacks, kept in place\n")
        handle.writelines(f"gone {{{register}}}\n" for register in comparison.removed_registers)
        handle.write("\n# CHANGED ENDPOINTS\n")
        handle.writelines(f"# {point}\n" for point in changed)
    print(f"eco_patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, {len(cone)} cone gates,"
          f" {len(gates)} mapped ({', '.join(needed) or 'no spare'}), {len(moves)} pin moves, {len(dead)} dead gates,"
          f" {len(comparison.equal)} equal endpoints proved, {len(comparison.proved_different)} of them found to differ;"
          f" wrote {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Netlist patch of a metal-only functional ECO.")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty first, then the SRAMs'")
    parser.add_argument("--out", required=True, help="patch file")
    parser.add_argument("--work", required=True, help="folder for the cone and its mapping")
    parser.add_argument("--width", type=int, default=8192, help="random words per signature")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--rare-nets", type=int, default=24, help="rare nets of the new cones given patterns")
    parser.add_argument("--rare-patterns", type=int, default=48, help="SAT patterns tried for each rare net")
    parser.add_argument("--entropy-floor", type=int, default=32,
                        help="ones and zeros that a signature needs to stand for a base net")
    parser.add_argument("--max-gates", type=int, default=40, help="most gates that a patch may take")
    parser.add_argument("--pool", type=int, default=4000, help="most base nets offered as literals")
    parser.add_argument("--cube", type=int, default=4, help="most literals in a cube")
    parser.add_argument("--tries", type=int, default=4, help="finds tried of each form")
    parser.add_argument("--anchor-extra", type=int, default=6,
                        help="spares that the old logic's one-gate variant may cost over the smallest")
    parser.add_argument("--spare-master", action="append", default=[],
                        help="KIND=MASTER, in place of the spare instances of the base")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that scan insertion added or rewired (glob), not compared")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, an input held in functional mode")
    parser.add_argument("--alternatives", type=int, default=8, help="base nets listed for one patch input")
    parser.add_argument("--renamed", help="file of base instance and register name, a pair a line:"
                        " the spare flip-flops that an ECO layout uses for new registers")
    parser.add_argument("--expect-empty", action="store_true",
                        help="check only: fail unless the base already equals the new netlist")
    parser.add_argument("--references", type=int, default=100,
                        help="base registers listed as clock and reset sources of each new flip-flop")
    args = parser.parse_args()
    try:
        return run(args)
    except PatchError as error:
        print(f"eco_patch: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
