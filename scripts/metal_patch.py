#!/usr/bin/env python3
# --------------------------------------------------------------------
# metal_patch.py
# Functional patch of a revision for a metal-only ECO
# --------------------------------------------------------------------

import argparse
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1
SEED = "schio-metal"

SPARE_MASTERS = ["NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L",
                 "AOI21x1_ASAP7_75t_L", "OAI21x1_ASAP7_75t_L", "XOR2xp5_ASAP7_75t_L", "XNOR2xp5_ASAP7_75t_L",
                 "AO22x1_ASAP7_75t_L"]
# Base nets wired on the layers that a metal-only change must keep, which may neither gain nor
# lose a pin (derive --held)
HELD = set()

TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L")

# Masters swapped by the bad case, each for one with the same pins
MUTATIONS = {"NAND2x1_ASAP7_75t_L": "NOR2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L": "NAND2x1_ASAP7_75t_L",
             "XOR2xp5_ASAP7_75t_L": "XNOR2xp5_ASAP7_75t_L", "XNOR2xp5_ASAP7_75t_L": "XOR2xp5_ASAP7_75t_L",
             "AOI21x1_ASAP7_75t_L": "OAI21x1_ASAP7_75t_L", "OAI21x1_ASAP7_75t_L": "AOI21x1_ASAP7_75t_L",
             "INVx1_ASAP7_75t_L": "BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_L": "INVx1_ASAP7_75t_L"}


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


# --------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------

TOKEN_RE = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!'()*&+|^01])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise CheckError(f"function '{text}': cannot read at {position}")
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

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, parse_unary())
            elif peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
                node = ("and", node, parse_unary())
            else:
                return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"function '{text}': unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise CheckError(f"function '{text}': trailing '{peek()}'")
    return tree


def tree_names(tree, names=None):
    names = set() if names is None else names
    if tree[0] == "var":
        names.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_names(child, names)
    return names


def substitute(tree, mapping):
    """Replace variables by trees, constants or inversions of them."""
    kind = tree[0]
    if kind == "var":
        return mapping[tree[1]]
    if kind == "const":
        return tree
    return (kind,) + tuple(substitute(child, mapping) for child in tree[1:])


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def compile_tree(tree, arguments):
    def source(node):
        kind = node[0]
        if kind == "var":
            return f"a{arguments.index(node[1])}"
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "not":
            return f"({source(node[1])} ^ M)"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({source(node[1])} {operator} {source(node[2])})"
    parameters = ", ".join(f"a{i}" for i in range(len(arguments)))
    return eval(f"lambda {parameters}: {source(tree)}", {"M": MASK})


def verilog_expression(tree, name_of):
    kind = tree[0]
    if kind == "var":
        return name_of(tree[1])
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_expression(tree[1], name_of)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], name_of)} {operator} {verilog_expression(tree[2], name_of)})"


# --------------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.latch_data = None
        self.clock_gate = False
        self.trees = {}
        self.state_map = {}
        self.compiled = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.next_state is not None:
            return "flop"
        if self.latch_data is not None:
            return "latch"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "macro"

    def prepare(self):
        """Output functions in terms of input pins or of the normalized state."""
        if self.kind == "logic":
            for pin in self.outputs:
                tree = parse_function(self.functions[pin])
                self.trees[pin] = tree
                arguments = sorted(tree_names(tree))
                self.compiled[pin] = (arguments, compile_tree(tree, arguments))
        elif self.kind in ("flop", "latch"):
            # The state variable is the value that a 1 on D stores, whatever the cell's own polarity.
            first, second = self.state
            data_tree = parse_function(self.next_state if self.kind == "flop" else self.latch_data)
            inverted = 0
            if "D" in self.directions:
                values = {name: 0 for name in tree_names(data_tree)}
                values["D"] = MASK
                high = evaluate(data_tree, values)
                values["D"] = 0
                low = evaluate(data_tree, values)
                if (high, low) == (0, MASK):
                    inverted = 1
                elif (high, low) != (MASK, 0):
                    raise CheckError(f"{self.name}: next state does not follow D with other inputs low")
            self.state_map = {first: inverted, second: 1 - inverted}
            for pin in self.outputs:
                if pin in self.functions:
                    self.trees[pin] = parse_function(self.functions[pin])


CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)')
STATE_RE = re.compile(r'^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
ATTRIBUTE_RE = re.compile(r'^\s*(direction|function|next_state|data_in|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, masters):
    opener = gzip.open if path.endswith(".gz") else open
    master = None
    cell_depth = pin_depth = None
    pin = None
    depth = 0
    with opener(path, "rt") as stream:
        for line in stream:
            if "{" in line:
                match = CELL_RE.match(line)
                if match:
                    master = masters.setdefault(match.group(1), Master(match.group(1)))
                    cell_depth = depth
                elif master is not None:
                    match = PIN_RE.match(line)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                    match = STATE_RE.match(line)
                    if match:
                        master.state = (match.group(2), match.group(3))
            elif master is not None and ":" in line:
                match = ATTRIBUTE_RE.match(line)
                if match:
                    key, value = match.groups()
                    value = value.strip()
                    if key == "direction" and pin is not None and depth == pin_depth + 1:
                        master.directions[pin] = value
                    elif key == "function" and pin is not None and depth == pin_depth + 1:
                        master.functions[pin] = value
                    elif key == "next_state":
                        master.next_state = value
                    elif key == "data_in":
                        master.latch_data = value
                    elif key == "clock_gating_integrated_cell":
                        master.clock_gate = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if master is not None and depth <= cell_depth:
                master = None


def load_masters(patterns, used):
    masters = {}
    files = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not files:
        raise CheckError(f"no Liberty files match {patterns}")
    for path in files:
        read_liberty(path, masters)
    missing = sorted(name for name in used if name not in masters)
    if missing:
        raise CheckError(f"masters without a Liberty view: {', '.join(missing[:10])}")
    for name in used:
        masters[name].prepare()
    return masters


# --------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------

RANGE_RE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
DECLARATION_RE = re.compile(r"^\s*(input|output|inout|wire)\b(.*)$", re.S)
INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def plain_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.cells = {}
        self.order = []
        self.driver = {}
        self.loads = {}
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
        self.top, _, body = modules[0]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = DECLARATION_RE.match(statement)
            if match:
                self.declare(match.group(1), match.group(2))
                continue
            match = INSTANCE_RE.match(statement)
            if not match:
                raise CheckError(f"{path}: cannot read statement '{statement[:80]}'")
            master, name, connections = match.groups()
            name = plain_name(name)
            if name in self.cells:
                raise CheckError(f"{path}: instance {name} twice")
            self.cells[name] = (master, self.connections(connections, name))
            self.order.append(name)

    def declare(self, kind, rest):
        match = RANGE_RE.search(rest)
        bits = None
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            step = 1 if low <= high else -1
            bits = list(range(low, high + step, step))
            rest = rest[:match.start()] + rest[match.end():]
        for name in (plain_name(part) for part in rest.split(",") if part.strip()):
            names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            if bits is not None:
                self.ranges[name] = bits
            if kind == "input":
                self.inputs.extend(names)
            elif kind == "output":
                self.outputs.extend(names)
            elif kind == "inout":
                raise CheckError(f"{self.path}: inout port {name} is not supported")

    def expression_bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise CheckError(f"{self.path}: cannot read '{expression[:60]}'")
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.expression_bits(part))
            return bits
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-F_xz]+)$", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, 2 if base == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = plain_name(expression)
        if "[" not in name and name in self.ranges:
            return [f"{name}[{bit}]" for bit in reversed(self.ranges[name])]
        return [re.sub(r"\s+", "", name)]

    def connections(self, text, instance):
        pins = {}
        for pin, expression in iterate_connections(text, self.path, instance):
            bits = self.expression_bits(expression)
            if len(bits) == 1 and not expression.strip().startswith("{"):
                pins[pin] = bits[0]
            else:
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net
        return pins

    def link(self, masters):
        self.driver = {name: ("port", name) for name in self.inputs}
        self.loads = {}
        for name in self.order:
            master_name, pins = self.cells[name]
            master = masters[master_name]
            for pin, net in pins.items():
                direction = master.directions.get(pin.split("[")[0])
                if direction is None:
                    raise CheckError(f"{self.path}: {name} ({master_name}) has no pin {pin}")
                if net.startswith("1'b"):
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise CheckError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def iterate_connections(text, path, instance):
    position = 0
    while True:
        position = text.find(".", position)
        if position < 0:
            return
        match = re.match(r"\.\s*(\w+)\s*\(", text[position:])
        if not match:
            raise CheckError(f"{path}: {instance}: cannot read connection '{text[position:position + 40]}'")
        start = position + match.end()
        depth, cursor = 1, start
        while depth:
            if cursor >= len(text):
                raise CheckError(f"{path}: {instance}: unbalanced connection")
            character = text[cursor]
            if character == "\\":
                while cursor < len(text) and not text[cursor].isspace():
                    cursor += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            cursor += 1
        yield match.group(1), text[start:cursor - 1]
        position = cursor


# --------------------------------------------------------------------
# Design model
# --------------------------------------------------------------------

class Design:
    """A netlist cut at registers, gates, macros and ports into combinational logic."""

    def __init__(self, path, masters, ignore=()):
        self.netlist = Netlist(path)
        self.masters = masters
        self.ignore = list(ignore)
        self.netlist.link(masters)
        self.signatures = None

    @staticmethod
    def used_masters(path):
        with open(path) as stream:
            text = stream.read()
        return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)) - {"module"}

    def master(self, cell):
        return self.masters[self.netlist.cells[cell][0]]

    def net_function(self, net):
        """The driver of a net as a tree over input nets or over free variables."""
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1])), []
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("var", f"undriven:{net}"), []
        cell, pin = driver
        if cell == "port":
            return ("var", f"port:{net}"), []
        master = self.master(cell)
        kind = master.kind
        pins = self.netlist.cells[cell][1]
        if kind == "logic":
            tree = master.trees[pin]
            mapping, inputs = {}, []
            for name in sorted(tree_names(tree)):
                input_net = pins.get(name)
                if input_net is None:
                    mapping[name] = ("var", f"open:{cell}/{name}")
                else:
                    mapping[name] = ("var", input_net)
                    inputs.append(input_net)
            return substitute(tree, mapping), inputs
        if kind in ("flop", "latch") and pin in master.trees:
            mapping = {}
            for name in tree_names(master.trees[pin]):
                if name not in master.state_map:
                    raise CheckError(f"{master.name}: output {pin} reads {name}, not the state")
                inverted = master.state_map[name]
                variable = ("var", f"state:{cell}")
                mapping[name] = ("not", variable) if inverted else variable
            return substitute(master.trees[pin], mapping), []
        return ("var", f"pin:{cell}/{pin}"), []

    def endpoints(self):
        """Input pins of registers, gates and macros, and output ports."""
        points = {}
        for cell in self.netlist.order:
            master_name, pins = self.netlist.cells[cell]
            master = self.masters[master_name]
            if master.kind == "logic":
                continue
            for pin, net in pins.items():
                if master.directions.get(pin.split("[")[0]) == "input":
                    points[f"{cell}/{pin}"] = net
        for name in self.netlist.outputs:
            points[name] = name
        return {key: net for key, net in points.items()
                if not any(fnmatch.fnmatchcase(key, pattern) for pattern in self.ignore)}

    def variable_value(self, name):
        digest = hashlib.shake_256(f"{SEED}/{name}".encode()).digest(PATTERN_BITS // 8)
        return int.from_bytes(digest, "little")

    def simulate(self):
        """Random signatures of every net, free variables drawn by name."""
        netlist = self.netlist
        values = {"1'b0": 0, "1'b1": MASK}
        pending = {}
        waiting = {}
        for cell in netlist.order:
            master_name, pins = netlist.cells[cell]
            master = self.masters[master_name]
            if master.kind != "logic":
                for key, net in pins.items():
                    if master.directions.get(key.split("[")[0]) == "output" and not net.startswith("1'b"):
                        tree, _ = self.net_function(net)
                        values[net] = evaluate(tree, {name: self.variable_value(name) for name in tree_names(tree)})
                continue
            inputs = {pins[name] for pin in master.outputs if pin in master.compiled
                      for name in master.compiled[pin][0] if name in pins}
            pending[cell] = len(inputs)
            for net in inputs:
                waiting.setdefault(net, []).append(cell)
        for name in netlist.inputs:
            values[name] = self.variable_value(f"port:{name}")
        for net in waiting:
            if net not in values and net not in netlist.driver:
                values[net] = self.variable_value(f"undriven:{net}")
        ready = [cell for cell, count in pending.items() if count == 0]
        for net in list(values):
            for cell in waiting.get(net, ()):
                pending[cell] -= 1
                if pending[cell] == 0:
                    ready.append(cell)
        done = 0
        while ready:
            cell = ready.pop()
            done += 1
            master_name, pins = netlist.cells[cell]
            master = self.masters[master_name]
            for pin in master.outputs:
                net = pins.get(pin)
                if net is None or net.startswith("1'b"):
                    continue
                arguments, function = master.compiled[pin]
                values[net] = function(*[values[pins[name]] if name in pins
                                         else self.variable_value(f"open:{cell}/{name}") for name in arguments])
                for reader in waiting.get(net, ()):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        if done != len(pending):
            stuck = [cell for cell, count in pending.items() if count > 0][:5]
            raise CheckError(f"{netlist.path}: combinational loop or unreadable logic near {', '.join(stuck)}")
        self.signatures = values
        return values

    def cone(self, nets):
        """Logic cells in the fan-in of nets, and the nets where the walk ended."""
        cells, leaves, seen = set(), set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port" or self.master(driver[0]).kind != "logic":
                leaves.add(net)
                continue
            cells.add(driver[0])
            _, inputs = self.net_function(net)
            stack.extend(inputs)
        return cells, leaves


def reference_of(design, net):
    """A base net named by its driver pin or port, never by its generated name."""
    driver = design.netlist.driver.get(net)
    if driver is None:
        raise CheckError(f"net {net} has no driver")
    cell, pin = driver
    return net if cell == "port" else f"{cell}/{pin}"


def resolve_reference(design, reference):
    if "/" not in reference:
        if reference not in design.netlist.inputs:
            raise CheckError(f"no input port {reference}")
        return reference
    cell, pin = reference.rsplit("/", 1)
    if cell not in design.netlist.cells:
        raise CheckError(f"no instance {cell}")
    net = design.netlist.cells[cell][1].get(pin)
    if net is None:
        raise CheckError(f"{cell} has no connection on {pin}")
    return net


# --------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------

def escaped(name):
    return f"\\{name} "


def logic_assignments(design, nets, prefix, variables):
    """Verilog assignments of the cones of nets, down to free variables."""
    lines, seen = [], set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        tree, inputs = design.net_function(net)

        def name_of(leaf, inputs=inputs):
            if leaf in inputs:
                return escaped(prefix + leaf)
            variables.add(leaf)
            return escaped("v:" + leaf)
        lines.append(f"  assign {escaped(prefix + net)} = {verilog_expression(tree, name_of)};")
        stack.extend(inputs)
    return lines


def prove_pairs(pairs, work, label, show_inputs=False):
    """Each pair is (design, net, design, net or constant, inverted); yosys sat proves each one."""
    os.makedirs(work, exist_ok=True)
    variables, body, outputs = set(), [], []
    for index, (left, left_net, right, right_net, inverted) in enumerate(pairs):
        left_prefix, right_prefix = f"a{index}:", f"b{index}:"
        body += logic_assignments(left, [left_net], left_prefix, variables)
        if isinstance(right_net, int):
            right_expression = "1'b1" if right_net else "1'b0"
        else:
            body += logic_assignments(right, [right_net], right_prefix, variables)
            right_expression = escaped(right_prefix + right_net)
        invert = " ^ 1'b1" if inverted else ""
        outputs.append(f"miter_{index}")
        body.append(f"  assign miter_{index} = {escaped(left_prefix + left_net)} ^ {right_expression}{invert};")
    ports = [escaped("v:" + name) for name in sorted(variables)] + outputs
    wires = sorted({line.split()[1] for line in body if line.split()[1].startswith("\\")})
    source = os.path.join(work, f"{label}.v")
    with open(source, "w") as stream:
        stream.write(f"module miter ({', '.join(ports)});\n")
        for name in sorted(variables):
            stream.write(f"  input {escaped('v:' + name)};\n")
        for name in outputs:
            stream.write(f"  output {name};\n")
        for name in wires:
            stream.write(f"  wire {name} ;\n")
        stream.write("\n".join(body) + "\nendmodule\n")
    script = [f"read_verilog {source}", "prep -top miter"]
    script += [f"sat -prove {name} 0" + (" -show-inputs" if show_inputs else "") for name in outputs]
    result = run_yosys(script, os.path.join(work, f"{label}.log"))
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS!|model found: FAIL!)", result)
    if len(verdicts) != len(pairs):
        raise CheckError(f"{label}: {len(verdicts)} proof results for {len(pairs)} miters, see {work}/{label}.log")
    return ["SUCCESS" in verdict for verdict in verdicts]


def run_yosys(commands, log_path):
    environment = dict(os.environ)
    # Yosys's ABC hangs on a long TMPDIR, so the mapping runs with /tmp.
    environment["TMPDIR"] = "/tmp"
    script_path = log_path[:-4] + ".ys"
    with open(script_path, "w") as stream:
        stream.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], capture_output=True, text=True,
                            env=environment)
    if result.returncode != 0:
        raise CheckError(f"yosys failed ({result.returncode}), see {log_path}: {result.stderr.strip()[-300:]}")
    with open(log_path) as stream:
        return stream.read()


def write_blif(design, endpoints, path):
    """The cones of the endpoints as BLIF, free variables as inputs and endpoint keys as outputs."""
    nodes, names, variables = [], {}, set()
    counter = [0]

    def node(tree):
        kind = tree[0]
        if kind == "var":
            return names[tree[1]] if tree[1] in names else leaf(tree[1])
        counter[0] += 1
        output = f"t{counter[0]}"
        if kind == "const":
            nodes.append(f".names {output}\n" + ("1\n" if tree[1] else ""))
        elif kind == "not":
            nodes.append(f".names {node(tree[1])} {output}\n0 1\n")
        else:
            left, right = node(tree[1]), node(tree[2])
            cover = {"and": "11 1\n", "or": "1- 1\n-1 1\n", "xor": "10 1\n01 1\n"}[kind]
            nodes.append(f".names {left} {right} {output}\n{cover}")
        return output

    def leaf(name):
        variable = "v_" + re.sub(r"[^\w.\[\]$:/]", "_", name)
        variables.add(variable)
        return variable

    order, seen = [], set()
    stack = [(net, False) for net in endpoints.values()]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        stack.append((net, True))
        _, inputs = design.net_function(net)
        stack.extend((input_net, False) for input_net in inputs if input_net not in seen)
    for net in order:
        tree, inputs = design.net_function(net)
        for input_net in inputs:
            if input_net not in names:
                raise CheckError(f"{design.netlist.path}: {input_net} used before it is built")
        names[net] = node(tree)
    outputs = []
    for key, net in sorted(endpoints.items()):
        port = "o_" + re.sub(r"[^\w.\[\]$:/]", "_", key)
        outputs.append(port)
        nodes.append(f".names {names[net]} {port}\n1 1\n")
    with open(path, "w") as stream:
        stream.write(".model cones\n")
        stream.write(".inputs " + " ".join(sorted(variables)) + "\n")
        stream.write(".outputs " + " ".join(outputs) + "\n")
        stream.writelines(nodes)
        stream.write(".end\n")
    return len(outputs)


def output_name(key):
    return "o_" + re.sub(r"[^\w.\[\]$:/]", "_", key)


def prove_endpoints(left, right, endpoints_left, endpoints_right, work, label):
    """ABC's cec over the cones of endpoints with the same keys in two designs: whether all are
    equal, how many were compared and the keys of those that ABC found to differ."""
    os.makedirs(work, exist_ok=True)
    left_path = os.path.join(work, f"{label}_a.blif")
    right_path = os.path.join(work, f"{label}_b.blif")
    count = write_blif(left, endpoints_left, left_path)
    write_blif(right, endpoints_right, right_path)
    # Both sides need the same inputs, so a variable read on one side only is added to the other.
    align_inputs(left_path, right_path)
    log_path = os.path.join(work, f"{label}_cec.log")
    # The default run-time limit of 20 s is near what a whole netlist takes, so it is raised.
    result = subprocess.run(["yosys-abc", "-c", f"cec -T {CEC_SECONDS} {left_path} {right_path}"],
                            capture_output=True, text=True)
    with open(log_path, "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{label}: ABC failed ({result.returncode}), see {log_path}")
    if re.search(r"^Networks are equivalent", result.stdout, re.M):
        return True, count, []
    failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", result.stdout)
    if failed:
        keys = {output_name(key): key for key in endpoints_left}
        # ABC names the first three and ends a longer list with an ellipsis.
        names = [name for name in failed.group(1).split() if name != "..."]
        unknown = [name for name in names if name not in keys]
        if unknown or not names:
            raise CheckError(f"{label}: ABC named outputs that are not endpoints: {unknown[:3]}, see {log_path}")
        return False, count, [keys[name] for name in names]
    raise CheckError(f"{label}: no verdict from ABC's cec, see {log_path}")


def differing_endpoints(left, right, left_points, right_points, work, label):
    """Endpoints that differ: those that simulation tells apart, then those that ABC finds among
    the rest, until ABC proves every remaining one equal."""
    common = sorted(set(left_points) & set(right_points))
    differing = [key for key in common if left.signatures[left_points[key]] != right.signatures[right_points[key]]]
    for round_number in range(1, CEC_ROUNDS + 1):
        rest = [key for key in common if key not in differing]
        equal, count, failed = prove_endpoints(left, right, {key: left_points[key] for key in rest},
                                               {key: right_points[key] for key in rest}, work, f"{label}_{round_number}")
        if equal:
            return sorted(differing), count
        log(f"  ABC found {', '.join(failed)} different where the patterns did not")
        differing += failed
    raise CheckError(f"{label}: endpoints still differ after {CEC_ROUNDS} rounds of ABC")


CEC_SECONDS = 1800
CEC_ROUNDS = 8


def align_inputs(left_path, right_path):
    contents = {}
    for path in (left_path, right_path):
        with open(path) as stream:
            contents[path] = stream.read().split("\n")
    inputs = set()
    for lines in contents.values():
        inputs.update(lines[1].split()[1:])
    for path, lines in contents.items():
        lines[1] = ".inputs " + " ".join(sorted(inputs))
        with open(path, "w") as stream:
            stream.write("\n".join(lines))


# --------------------------------------------------------------------
# Structural comparison
# --------------------------------------------------------------------

def family(master_name):
    """A master without its threshold voltage and drive strength (AND2x2_ASAP7_75t_R is AND2)."""
    return re.sub(r"x[0-9p]+[a-zA-Z]*$", "", re.sub(r"_ASAP7_75t_\w+$", "", master_name))


def structural_keys(design):
    """A hash of each logic output's cell family, pin and inputs, down to free variables.

    Sizing and threshold voltage choices differ between two syntheses wherever timing moved, and
    buffers come and go with them, so both are left out: a buffer's output takes its input's key.
    """
    keys = {}
    netlist = design.netlist

    def key_of(net):
        if net in keys:
            return keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current.startswith("1'b") or driver is None or driver[0] == "port" \
                    or design.master(driver[0]).kind != "logic":
                tree, _ = design.net_function(current)
                keys[current] = hash(("leaf", repr(tree)))
                stack.pop()
                continue
            cell, pin = driver
            master_name, pins = netlist.cells[cell]
            inputs = [(name, pins.get(name, "")) for name in sorted(design.masters[master_name].inputs)]
            missing = [input_net for _, input_net in inputs if input_net and input_net not in keys]
            if missing:
                stack.extend(missing)
                continue
            if family(master_name) == "BUF":
                keys[current] = keys[inputs[0][1]]
            else:
                keys[current] = hash((family(master_name), pin,
                                      tuple((name, keys.get(input_net, 0)) for name, input_net in inputs)))
            stack.pop()
        return keys[net]

    for cell in netlist.order:
        master_name, pins = netlist.cells[cell]
        if design.masters[master_name].kind == "logic":
            for pin in design.masters[master_name].outputs:
                if pin in pins and not pins[pin].startswith("1'b"):
                    key_of(pins[pin])
    return keys


def unmatched_cells(design, keys, other_keys):
    """Logic cells of design whose outputs have no structural twin in the other design."""
    available = {}
    for key in other_keys.values():
        available[key] = available.get(key, 0) + 1
    cells = set()
    for cell in design.netlist.order:
        master_name, pins = design.netlist.cells[cell]
        if design.masters[master_name].kind != "logic" or family(master_name) == "BUF":
            continue
        for pin in design.masters[master_name].outputs:
            net = pins.get(pin)
            if net is None or net.startswith("1'b"):
                continue
            key = keys[net]
            if available.get(key, 0) > 0:
                available[key] -= 1
            else:
                cells.add(cell)
    return cells


# --------------------------------------------------------------------
# Loading
# --------------------------------------------------------------------

def load_designs(paths, liberty, ignore=()):
    started = time.time()
    used = set()
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        used |= Design.used_masters(path)
    masters = load_masters(liberty, used | set(SPARE_MASTERS) | {TIE_HIGH[0], TIE_LOW[0]})
    designs = [Design(path, masters, ignore) for path in paths]
    for design in designs:
        design.simulate()
    log(f"read {', '.join(paths)}: {', '.join(str(len(d.netlist.cells)) for d in designs)} instances, "
        f"{PATTERN_BITS} random patterns, {time.time() - started:.1f} s")
    return masters, designs


def sequential_names(design):
    return {cell for cell in design.netlist.order if design.master(cell).kind != "logic"}


# --------------------------------------------------------------------
# Command: compare two syntheses
# --------------------------------------------------------------------

def command_compare(arguments):
    _, (old, new) = load_designs([arguments.old, arguments.new], arguments.liberty)
    failures = []

    # Registers, gates, macros and ports
    old_cells, new_cells = sequential_names(old), sequential_names(new)
    for label, names in (("only in the old netlist", old_cells - new_cells), ("only in the new netlist", new_cells - old_cells)):
        if names:
            failures.append(f"{len(names)} registers, gates or macros {label}, first {sorted(names)[0]}")
    if set(old.netlist.inputs) != set(new.netlist.inputs) or set(old.netlist.outputs) != set(new.netlist.outputs):
        failures.append("the ports differ")

    # Endpoints by simulation, the others proved by ABC
    old_points, new_points = old.endpoints(), new.endpoints()
    if set(old_points) != set(new_points):
        difference = sorted(set(old_points) ^ set(new_points))
        failures.append(f"{len(difference)} endpoints in one netlist only, first {difference[0]}")
    common = sorted(set(old_points) & set(new_points))
    started = time.time()
    changed, count = differing_endpoints(old, new, old_points, new_points, arguments.work, "compare")
    log(f"endpoints: {len(common)} in both, {len(changed)} differ, the other {count} proved equal by ABC's cec "
        f"in {time.time() - started:.1f} s")
    for key in changed:
        log(f"  differs: {key}")
    if changed != sorted(arguments.expect):
        failures.append(f"the differing endpoints {changed} are not the expected {sorted(arguments.expect)}")

    # Structure
    old_keys, new_keys = structural_keys(old), structural_keys(new)
    added = unmatched_cells(new, new_keys, old_keys)
    removed = unmatched_cells(old, old_keys, new_keys)
    new_cone, _ = new.cone([new_points[key] for key in changed])
    old_cone, _ = old.cone([old_points[key] for key in changed])
    log(f"logic cells: {count_logic(old)} old, {count_logic(new)} new")
    log(f"cells without a structural twin: {len(removed)} old ({len(removed & old_cone)} of them in the old cone "
        f"of {len(old_cone)}), {len(added)} new ({len(added & new_cone)} in the new cone of {len(new_cone)})")
    for label, design, cells, cone in (("old", old, removed, old_cone), ("new", new, added, new_cone)):
        inside = sorted(cells & cone)
        log(f"  {label} cone cells without a twin: " +
            (", ".join(f"{cell} ({design.netlist.cells[cell][0]})" for cell in inside) or "none"))
    report = {"old": arguments.old, "new": arguments.new, "endpoints": len(common), "differing": changed,
              "proved_equal_by_cec": count, "old_logic_cells": count_logic(old), "new_logic_cells": count_logic(new),
              "old_without_twin": len(removed), "new_without_twin": len(added),
              "old_cone": sorted(old_cone), "new_cone": sorted(new_cone),
              "old_cone_without_twin": sorted(removed & old_cone), "new_cone_without_twin": sorted(added & new_cone),
              "outside_cone_without_twin": {"old": len(removed - old_cone), "new": len(added - new_cone)}}
    write_json(arguments.report, report)
    return finish(failures, "COMPARE")


def count_logic(design):
    return sum(1 for cell in design.netlist.order if design.master(cell).kind == "logic")


def write_json(path, data):
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as stream:
            json.dump(data, stream, indent=2)
            stream.write("\n")


def finish(failures, label):
    for failure in failures:
        log(f"{label} FAIL: {failure}")
    if failures:
        return 1
    log(f"{label} PASS")
    return 0


# --------------------------------------------------------------------
# Rectification inside the base cone
# --------------------------------------------------------------------

# Spare gates as functions of their input values, checked against the Liberty functions
GATES = {
    "INVx1_ASAP7_75t_L":    (("A",), lambda a: a ^ MASK),
    "NAND2x1_ASAP7_75t_L":  (("A", "B"), lambda a, b: (a & b) ^ MASK),
    "NOR2x1_ASAP7_75t_L":   (("A", "B"), lambda a, b: (a | b) ^ MASK),
    "XOR2xp5_ASAP7_75t_L":  (("A", "B"), lambda a, b: a ^ b),
    "XNOR2xp5_ASAP7_75t_L": (("A", "B"), lambda a, b: a ^ b ^ MASK),
    "AOI21x1_ASAP7_75t_L":  (("A1", "A2", "B"), lambda a1, a2, b: ((a1 & a2) | b) ^ MASK),
    "OAI21x1_ASAP7_75t_L":  (("A1", "A2", "B"), lambda a1, a2, b: ((a1 | a2) & b) ^ MASK),
    "AO22x1_ASAP7_75t_L":   (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
}


def check_gates(masters):
    for name, (pins, function) in GATES.items():
        arguments, compiled = masters[name].compiled["Y"]
        values = {pin: int.from_bytes(hashlib.shake_256(f"{name}/{pin}".encode()).digest(PATTERN_BITS // 8), "little")
                  for pin in pins}
        if sorted(arguments) != sorted(pins) or \
                function(*[values[pin] for pin in pins]) != compiled(*[values[argument] for argument in arguments]):
            raise CheckError(f"the search model of {name} differs from its Liberty function")


class Term:
    """A value built from base nets, a constant or spare gates."""

    def __init__(self, value, cost, depth, structure):
        self.value = value
        self.cost = cost
        self.depth = depth
        self.structure = structure


def gate_term(master, inputs):
    return Term(GATES[master][1](*[term.value for term in inputs]), 1 + sum(term.cost for term in inputs),
                1 + max(term.depth for term in inputs), ("gate", master, inputs))


def fits(value, on, off):
    return not (value & off) and not (on & (value ^ MASK))


def ones(value):
    return bin(value).count("1")


def one_gate(on, off, plain, best=None):
    """The best of the divisors themselves and of one spare gate over them, or best if none is better."""

    def take(term):
        nonlocal best
        if fits(term.value, on, off) and (best is None or (term.cost, term.depth) < (best.cost, best.depth)):
            best = term

    if not off:
        take(Term(MASK, 1, 0, ("const", 1)))
    if not on:
        take(Term(0, 1, 0, ("const", 0)))
    for term in plain:
        take(term)
    if best is not None and best.cost <= 1:
        return best
    covering = [term for term in plain if not (off & (term.value ^ MASK))]
    disjoint = [term for term in plain if not (term.value & on)]
    for term in plain:
        if fits(term.value ^ MASK, on, off):
            take(gate_term("INVx1_ASAP7_75t_L", [term]))
    for position, first in enumerate(covering):
        for second in covering[position + 1:]:
            if not (first.value & second.value & on):
                take(gate_term("NAND2x1_ASAP7_75t_L", [first, second]))
    for position, first in enumerate(disjoint):
        for second in disjoint[position + 1:]:
            if not (off & ((first.value | second.value) ^ MASK)):
                take(gate_term("NOR2x1_ASAP7_75t_L", [first, second]))
    for position, first in enumerate(plain):
        for second in plain[position + 1:]:
            difference = first.value ^ second.value
            if not (difference & on) and not (off & (difference ^ MASK)):
                take(gate_term("XNOR2xp5_ASAP7_75t_L", [first, second]))
            elif not (difference & off) and not (on & (difference ^ MASK)):
                take(gate_term("XOR2xp5_ASAP7_75t_L", [first, second]))
    for side in disjoint:
        rest = off & (side.value ^ MASK)
        above = [term for term in plain if not (rest & (term.value ^ MASK))]
        for position, first in enumerate(above):
            for second in above[position + 1:]:
                if not (first.value & second.value & on):
                    take(gate_term("AOI21x1_ASAP7_75t_L", [first, second, side]))
    for side in covering:
        allowed = [term for term in plain if not (term.value & on & side.value)]
        for position, first in enumerate(allowed):
            for second in allowed[position + 1:]:
                if not (off & ((first.value | second.value) ^ MASK)):
                    take(gate_term("OAI21x1_ASAP7_75t_L", [first, second, side]))
    products = []
    for position, first in enumerate(plain):
        for second in plain[position + 1:]:
            value = first.value & second.value
            if value & on and not (value & off):
                products.append((value, first, second))
    products.sort(key=lambda item: -ones(item[0] & on))
    for position, (value, first, second) in enumerate(products[:200]):
        for other, third, fourth in products[position + 1:200]:
            if not (on & ((value | other) ^ MASK)):
                take(gate_term("AO22x1_ASAP7_75t_L", [first, second, third, fourth]))
    return best


def two_gates(on, off, plain, cache):
    """A spare gate whose one input is itself a single spare gate over the divisors.

    For each top gate and choice of plain companions the input that is left has a care set of
    its own, which one_gate then fills."""
    best = None

    def inner(inner_on, inner_off):
        key = (inner_on, inner_off)
        if key not in cache:
            term = one_gate(inner_on, inner_off, plain)
            cache[key] = term if term is not None and term.cost == 1 and term.structure[0] == "gate" else None
        return cache[key]

    def offer(master, position, companions, inner_on, inner_off):
        nonlocal best
        term = inner(inner_on, inner_off)
        if term is None:
            return
        inputs = list(companions)
        inputs.insert(position, term)
        candidate = gate_term(master, inputs)
        if fits(candidate.value, on, off) and (best is None or candidate.depth < best.depth):
            best = candidate

    offer("INVx1_ASAP7_75t_L", 0, [], off, on)
    for other in plain:
        value, inverse = other.value, other.value ^ MASK
        if not (off & inverse):
            offer("NAND2x1_ASAP7_75t_L", 0, [other], off, on & value)
        if not (on & value):
            offer("NOR2x1_ASAP7_75t_L", 0, [other], off & inverse, on)
        offer("XOR2xp5_ASAP7_75t_L", 0, [other], (on & inverse) | (off & value), (on & value) | (off & inverse))
        offer("XNOR2xp5_ASAP7_75t_L", 0, [other], (on & value) | (off & inverse), (on & inverse) | (off & value))
    covering = [term for term in plain if not (off & (term.value ^ MASK))]
    disjoint = [term for term in plain if not (term.value & on)]
    for side in covering:
        for other in plain:
            if not (on & side.value & other.value):
                offer("OAI21x1_ASAP7_75t_L", 0, [other, side], off & (other.value ^ MASK), on & side.value)
    for side in disjoint:
        for other in plain:
            if not (off & (side.value ^ MASK) & (other.value ^ MASK)):
                offer("AOI21x1_ASAP7_75t_L", 0, [other, side], off & (side.value ^ MASK), on & other.value)
    return best


class LocalValues:
    """Net values of a design over the patterns, some of whose leading bits are set by counterexamples."""

    def __init__(self, design, counterexamples):
        self.design = design
        self.counterexamples = counterexamples
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.variables = {}

    def variable(self, name):
        if name not in self.variables:
            value = self.design.variable_value(name)
            for position, assignment in enumerate(self.counterexamples):
                if name in assignment:
                    value = (value | (1 << position)) ^ ((assignment[name] ^ 1) << position)
            self.variables[name] = value
        return self.variables[name]

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            tree, inputs = self.design.net_function(current)
            missing = [input_net for input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            leaves = {}
            for name in tree_names(tree):
                leaves[name] = self.values[name] if name in inputs else self.variable(name)
            self.values[current] = evaluate(tree, leaves)
            stack.pop()
        return self.values[net]


class Cone:
    """The base logic that only the changed pin reads, simulated with pins forced or moved."""

    def __init__(self, base, key):
        self.base = base
        self.key = key
        self.endpoint_cell, self.endpoint_pin = key.rsplit("/", 1)
        net = base.endpoints()[key]
        self.root = net
        self.cells = set()
        driver = base.netlist.driver.get(net)
        if driver and driver[0] != "port" and base.master(driver[0]).kind == "logic" \
                and len(base.netlist.loads.get(net, [])) == 1:
            self.cells.add(driver[0])
            grown = True
            while grown:
                grown = False
                for cell in sorted(self.cells):
                    for input_net in self.input_nets(cell).values():
                        source = base.netlist.driver.get(input_net)
                        if not source or source[0] == "port" or source[0] in self.cells \
                                or base.master(source[0]).kind != "logic":
                            continue
                        outputs = self.output_nets(source[0])
                        if all(load[0] in self.cells for output in outputs for load in base.netlist.loads.get(output, [])) \
                                and not any(output in base.netlist.outputs for output in outputs):
                            self.cells.add(source[0])
                            grown = True
        self.order = self.topological()
        self.nets = {output for cell in self.cells for output in self.output_nets(cell)}
        self.points = [(cell, pin) for cell in self.order for pin in sorted(self.input_nets(cell))]
        self.points.append((self.endpoint_cell, self.endpoint_pin))
        self.fanout = {cell: self.reach(cell) for cell in self.cells}

    def input_nets(self, cell):
        master = self.base.master(cell)
        return {pin: net for pin, net in self.base.netlist.cells[cell][1].items()
                if master.directions.get(pin) == "input"}

    def output_nets(self, cell):
        master = self.base.master(cell)
        pins = self.base.netlist.cells[cell][1]
        return [pins[pin] for pin in master.outputs if pin in pins]

    def topological(self):
        order, placed, remaining = [], set(), sorted(self.cells)
        while remaining:
            ready = [cell for cell in remaining
                     if all(not source or source[0] not in self.cells or source[0] in placed
                            for source in (self.base.netlist.driver.get(net) for net in self.input_nets(cell).values()))]
            if not ready:
                raise CheckError("loop in the base cone of the changed pin")
            for cell in ready:
                order.append(cell)
                placed.add(cell)
                remaining.remove(cell)
        return order

    def reach(self, start):
        cells, stack = set(), [start]
        while stack:
            cell = stack.pop()
            for output in self.output_nets(cell):
                for load, _ in self.base.netlist.loads.get(output, []):
                    if load in self.cells and load not in cells:
                        cells.add(load)
                        stack.append(load)
        return cells

    def evaluate(self, forced, leaf):
        values = {}
        for cell in self.order:
            master = self.base.master(cell)
            pins = self.input_nets(cell)
            for pin in master.outputs:
                net = self.base.netlist.cells[cell][1].get(pin)
                if net is None:
                    continue
                arguments, function = master.compiled[pin]
                values[net] = function(*[forced[(cell, argument)] if (cell, argument) in forced
                                         else values[pins[argument]] if pins[argument] in values
                                         else leaf(pins[argument]) for argument in arguments])
        point = (self.endpoint_cell, self.endpoint_pin)
        if point in forced:
            return forced[point]
        return values[self.root] if self.root in values else leaf(self.root)

    def blocked(self, points):
        """Cone cells whose outputs change when the points move, which no divisor may read."""
        cells = set()
        for cell, _ in points:
            if cell in self.cells:
                cells |= {cell} | self.fanout[cell]
        return cells


def divisor_nets(base, cone, extra_nets, support_nets, exclude):
    """Base nets that a moved pin may take: the cone's inputs and inner nets, the registers of the
    target in either polarity and the nets of the cut."""
    nets = set(cone.nets) | set(extra_nets) | set(support_nets)
    for cell in cone.cells:
        nets |= set(cone.input_nets(cell).values())
    nets.discard(cone.root)
    chosen = []
    for net in sorted(nets, key=lambda net: candidate_order(base, net, False, None)[1:]):
        driver = base.netlist.driver.get(net)
        if driver is None or net in HELD:
            continue
        if driver[0] != "port" and (any(fnmatch.fnmatchcase(driver[0], pattern) for pattern in exclude)
                                    or base.master(driver[0]).name.startswith("TIE")
                                    or base.master(driver[0]).kind == "gate"):
            continue
        chosen.append(net)
    return chosen


def rectify_candidates(base, new, cone, key, divisors, counterexamples, limit):
    """Fixes that move one or two pins of the base cone, cheapest first: one pin onto existing nets
    or spare gates, or one pin onto an existing net or a constant and another onto either."""
    base_values = LocalValues(base, counterexamples)
    target = LocalValues(new, counterexamples)(new.endpoints()[key])
    plain_all = []
    seen = set()
    for net in divisors:
        value = base_values(net)
        if value not in seen and value not in (0, MASK):
            seen.add(value)
            plain_all.append(Term(value, 0, 0, ("net", net)))

    def allowed(points):
        blocked = cone.blocked(points)
        return [term for term in plain_all if base.netlist.driver[term.structure[1]][0] not in blocked]

    def requirement(low, high):
        wrong_low, wrong_high = low ^ target, high ^ target
        if wrong_low & wrong_high:
            return None
        return wrong_low & (wrong_high ^ MASK), wrong_high & (wrong_low ^ MASK)

    # Care sets of one point, and of a second point once the first is moved. A pin on a held net
    # stays where it is.
    points_free = [point for point in cone.points if base.netlist.cells[point[0]][1][point[1]] not in HELD]
    cares = []
    for point in points_free:
        care = requirement(cone.evaluate({point: 0}, base_values), cone.evaluate({point: MASK}, base_values))
        if care is not None and care[0] | care[1]:
            cares.append(([point], [], care))
    constants = [Term(0, 1, 0, ("const", 0)), Term(MASK, 1, 0, ("const", 1))]
    for first in points_free:
        for second in points_free:
            if first == second:
                continue
            outputs = {(a, b): cone.evaluate({first: a, second: b}, base_values) for a in (0, MASK) for b in (0, MASK)}
            for term in allowed([first, second]) + constants:
                low = (term.value & outputs[(MASK, 0)]) | ((term.value ^ MASK) & outputs[(0, 0)])
                high = (term.value & outputs[(MASK, MASK)]) | ((term.value ^ MASK) & outputs[(0, MASK)])
                care = requirement(low, high)
                if care is not None and care[0] | care[1]:
                    cares.append(([first, second], [term], care))

    # Cheapest fill of each care set, one gate first, then two for the smallest care sets
    found = []
    for points, fixed, care in cares:
        plain = allowed(points)
        term = one_gate(*care, plain)
        if term is not None:
            cost = term.cost + sum(item.cost for item in fixed)
            if cost <= limit:
                found.append((cost, len(points), max([term.depth] + [item.depth for item in fixed]),
                              list(zip(points, fixed + [term]))))
    best = min([item[0] for item in found] or [limit + 1])
    if best > 2:
        cache = {}
        ordered = sorted(cares, key=lambda item: (ones(item[2][0] | item[2][1]), len(item[0])))
        for points, fixed, care in ordered[:TWO_GATE_SEARCHES]:
            if sum(item.cost for item in fixed) + 2 >= best:
                continue
            term = two_gates(*care, allowed(points), cache)
            if term is not None:
                cost = term.cost + sum(item.cost for item in fixed)
                found.append((cost, len(points), max([term.depth] + [item.depth for item in fixed]),
                              list(zip(points, fixed + [term]))))
                best = min(best, cost)
    found.sort(key=lambda item: (item[0], item[1], item[2], [point for point, _ in item[3]]))
    return found


TWO_GATE_SEARCHES = 64


def rectified_patch(base, fixes):
    """Patch cells and moves of a rectification, in the form of the derived patch."""
    cells, moves, built = [], [], {}

    def source_of(term):
        kind = term.structure[0]
        if kind == "net":
            return {"driver": reference_of(base, term.structure[1])}
        if id(term) in built:
            return built[id(term)]
        if kind == "const":
            master, pin = TIE_HIGH if term.structure[1] else TIE_LOW
            inputs = {}
        else:
            master, pin = term.structure[1], "Y"
            inputs = {name: source_of(input_term) for name, input_term in zip(GATES[master][0], term.structure[2])}
        name = f"metal_patch_{len(cells)}"
        cells.append({"name": name, "master": master, "inputs": inputs, "output": pin})
        built[id(term)] = {"cell": name, "pin": pin}
        return built[id(term)]

    for (cell, pin), term in fixes:
        old_net = base.netlist.cells[cell][1][pin]
        moves.append({"pin": f"{cell}/{pin}", "from": reference_of(base, old_net), "to": source_of(term)})
    return cells, moves


def patched_design(base, cells, moves):
    """The base with patch cells and moved pins, sharing everything else with it."""
    patched = Design.__new__(Design)
    patched.masters = base.masters
    patched.ignore = base.ignore
    patched.signatures = None
    netlist = Netlist.__new__(Netlist)
    netlist.path = base.netlist.path + " (patched)"
    netlist.inputs, netlist.outputs = base.netlist.inputs, base.netlist.outputs
    netlist.cells = dict(base.netlist.cells)
    netlist.order = list(base.netlist.order)
    netlist.driver = dict(base.netlist.driver)
    netlist.loads = base.netlist.loads

    def net_of(source):
        if "driver" in source:
            return resolve_reference(base, source["driver"])
        return f"{source['cell']}_{source['pin']}"

    for cell in cells:
        pins = {pin: net_of(source) for pin, source in cell["inputs"].items()}
        pins[cell["output"]] = f"{cell['name']}_{cell['output']}"
        netlist.cells[cell["name"]] = (cell["master"], pins)
        netlist.order.append(cell["name"])
        netlist.driver[pins[cell["output"]]] = (cell["name"], cell["output"])
    for move in moves:
        instance, pin = move["pin"].rsplit("/", 1)
        master, pins = netlist.cells[instance]
        pins = dict(pins)
        pins[pin] = net_of(move["to"])
        netlist.cells[instance] = (master, pins)
    patched.netlist = netlist
    return patched


def parse_counterexample(log_text):
    """Input values of each failed proof in a yosys log, in order."""
    examples = []
    for block in log_text.split("SAT proof finished")[1:]:
        if not block.startswith(" - model found: FAIL!"):
            continue
        assignment = {}
        for match in re.finditer(r"^\s*\\v:(\S+)\s+(-?\d+)\s+\S+\s+([01]+)\s*$", block, re.M):
            assignment[match.group(1)] = int(match.group(3)[-1])
        examples.append(assignment)
    return examples


def rectify(base, new, key, cut_nets, exclude, limit, work, rounds=12):
    """The cheapest proved rectification, refining the patterns with each counterexample."""
    cone = Cone(base, key)
    new_net = new.endpoints()[key]
    support_nets = []
    index = base_index(base, exclude)
    for name in sorted(support(new, new_net, limit=10000) or []):
        value = new.variable_value(name)
        support_nets += [net for net, _ in index.get(value ^ MASK if value & 1 else value, [])]
    divisors = divisor_nets(base, cone, cut_nets, support_nets, exclude)
    log(f"rectification: {len(cone.cells)} cells only {key} reads, {len(cone.points)} pins, {len(divisors)} divisor nets")
    counterexamples = []
    for round_number in range(1, rounds + 1):
        found = rectify_candidates(base, new, cone, key, divisors, counterexamples, limit)
        if not found:
            return cone, None, round_number
        cost, _, _, fixes = found[0]
        cells, moves = rectified_patch(base, fixes)
        patched = patched_design(base, cells, moves)
        label = f"rectify_round{round_number}"
        verdict = prove_pairs([(patched, patched.endpoints()[key], new, new_net, False)], work, label,
                              show_inputs=True)[0]
        if verdict:
            return cone, (cells, moves), round_number
        with open(os.path.join(work, f"{label}.log")) as stream:
            examples = parse_counterexample(stream.read())
        if not examples:
            raise CheckError(f"{label}: the proof failed without a counterexample")
        log(f"  round {round_number}: a {cost}-cell fix failed its proof, pattern added")
        counterexamples.append(examples[0])
    return cone, None, rounds


# --------------------------------------------------------------------
# Command: derive the patch
# --------------------------------------------------------------------

def base_index(base, exclude):
    """Base nets by signature, with either polarity folded onto one key."""
    index = {}
    for net, value in base.signatures.items():
        driver = base.netlist.driver.get(net)
        if driver is None or net in HELD:
            continue
        cell, _ = driver
        if cell != "port":
            master = base.master(cell)
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in exclude) or master.name.startswith("TIE"):
                continue
            if master.kind == "gate":
                continue
        polarity = value & 1
        index.setdefault(value ^ MASK if polarity else value, []).append((net, polarity))
    return index


def support(design, net, limit=400):
    """The free variables of a net's cone, or None where the cone is larger than the limit."""
    variables, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        tree, inputs = design.net_function(current)
        stack.extend(inputs)
        if not inputs:
            variables |= tree_names(tree)
    return frozenset(variables)


def candidate_order(base, net, inverted, wanted):
    """The same free variables first, then the same polarity, then logic before buffers, then by name.

    Random patterns rarely hit a wide AND, so a base net can share a signature without being equal.
    Such a net almost never reads the same registers.
    """
    driver = base.netlist.driver[net]
    buffered = driver[0] != "port" and base.master(driver[0]).name.startswith(("BUF", "INV", "CKINV"))
    return (support(base, net) != wanted, inverted, buffered, reference_of(base, net))


def same_driver(base, new, net):
    """The base net of the same port, or of the same pin of a register, gate or macro."""
    driver = new.netlist.driver.get(net)
    if driver is None:
        return None
    if driver[0] == "port":
        return net if net in base.netlist.inputs else None
    if new.master(driver[0]).kind == "logic" or driver[0] not in base.netlist.cells:
        return None
    twin = base.netlist.cells[driver[0]][1].get(driver[1])
    return None if twin in HELD else twin


def find_cut(base, new, targets, exclude, work, attempts=8):
    """The fan-in of the target nets in the new netlist, cut where the base already has the function."""
    index = base_index(base, exclude)
    cut, patch_cells, tried = {}, set(), {}
    frontier = list(dict.fromkeys(targets))
    seen = set()
    rounds = 0
    while frontier:
        rounds += 1
        pairs, owners, expand = [], [], []
        for net in frontier:
            if net in seen:
                continue
            value = new.signatures[net]
            if value in (0, MASK) and "constant" not in tried.get(net, []):
                tried.setdefault(net, []).append("constant")
                pairs.append((new, net, None, 1 if value else 0, False))
                owners.append((net, ("constant", 1 if value else 0)))
                continue
            polarity = value & 1
            twin = same_driver(base, new, net)
            if twin is not None and base.signatures.get(twin) in (value, value ^ MASK):
                candidates = [(twin, base.signatures[twin] & 1)]
            else:
                candidates = index.get(value ^ MASK if polarity else value, [])
            wanted = support(new, net)
            ordered = sorted(((base_net, base_polarity != polarity) for base_net, base_polarity in candidates),
                             key=lambda item: candidate_order(base, *item, wanted))
            ordered = [item for item in ordered if item not in tried.get(net, [])]
            if ordered and len([item for item in tried.get(net, []) if item != "constant"]) < attempts:
                base_net, inverted = ordered[0]
                tried.setdefault(net, []).append((base_net, inverted))
                pairs.append((new, net, base, base_net, inverted))
                owners.append((net, ("net", base_net, inverted)))
            else:
                expand.append(net)
        next_frontier = []
        if pairs:
            verdicts = prove_pairs(pairs, work, f"cut_round{rounds}")
            for (net, candidate), proved in zip(owners, verdicts):
                if proved:
                    cut[net] = candidate
                    seen.add(net)
                else:
                    next_frontier.append(net)
        for net in expand:
            seen.add(net)
            driver = new.netlist.driver.get(net)
            if driver is None or driver[0] == "port" or new.master(driver[0]).kind != "logic":
                raise CheckError(f"{net} in the new netlist has no equal in the base and is not logic")
            patch_cells.add(driver[0])
            _, inputs = new.net_function(net)
            next_frontier.extend(input_net for input_net in inputs if input_net not in seen)
        frontier = list(dict.fromkeys(next_frontier))
    return cut, patch_cells, rounds


def patch_function(new, targets, cut, patch_cells):
    """The patch as generic Verilog over the cut nets, for mapping."""
    inputs = sorted(net for net, candidate in cut.items() if candidate[0] == "net")
    names = {net: f"cut_{position}" for position, net in enumerate(inputs)}
    lines = ["module metal_patch (" + ", ".join([names[net] for net in inputs] +
                                                  [f"target_{position}" for position in range(len(targets))]) + ");"]
    lines += [f"  input {names[net]};" for net in inputs]
    lines += [f"  output target_{position};" for position in range(len(targets))]
    internal = {}

    # A port carries its base net, so a cut net equal to a base net's complement reads it inverted.
    def name_of(net):
        if net in names:
            return f"(~{names[net]})" if cut[net][2] else names[net]
        if net in cut and cut[net][0] == "constant":
            return "1'b1" if cut[net][1] else "1'b0"
        return internal.setdefault(net, f"node_{len(internal)}")

    body = []
    for cell in sorted(patch_cells):
        master_name, pins = new.netlist.cells[cell]
        for pin in new.masters[master_name].outputs:
            net = pins.get(pin)
            if net is None or net in cut:
                continue
            tree, _ = new.net_function(net)
            body.append(f"  assign {name_of(net)} = {verilog_expression(tree, name_of)};")
    for position, net in enumerate(targets):
        body.append(f"  assign target_{position} = {name_of(net)};")
    lines += [f"  wire {name};" for name in internal.values()]
    return "\n".join(lines + body + ["endmodule", ""]), inputs


def write_spare_liberty(liberty, path, unit_area):
    """A run-time Liberty with the spare and tie masters only."""
    wanted = set(SPARE_MASTERS) | {TIE_HIGH[0], TIE_LOW[0]}
    header, cells, found = None, [], set()
    for source in sorted({p for pattern in liberty for p in glob.glob(pattern)}):
        if "_LVT_" not in source or "_SS_" not in source:
            continue
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        if header is None and starts:
            header = text[:starts[0].start()]
        for position, match in enumerate(starts):
            if match.group(1) not in wanted or match.group(1) in found:
                continue
            end = starts[position + 1].start() if position + 1 < len(starts) else text.rstrip().rfind("}")
            block = text[match.start():end]
            if unit_area:
                block = re.sub(r"(\n\s*area\s*:\s*)[\d.]+", r"\g<1>1", block, count=1)
            cells.append(block.rstrip() + "\n")
            found.add(match.group(1))
    missing = wanted - found
    if missing or header is None:
        raise CheckError(f"spare masters missing from the Liberty files: {sorted(missing)}")
    with open(path, "w") as stream:
        stream.write(header + "".join(cells) + "}\n")


MAPPING_SCRIPTS = {
    "delay": None,
    "area": "+strash;dch,-f;map,-a;topo",
    "area_choices": "+strash;&get,-n;&dch,-f;&nf,-R,1000;&put;topo",
    "area_flow": "+strash;dch,-f;amap;topo",
}


def map_patch(source_path, work, liberty_path):
    """Each mapping script once; the fewest cells win, then the shallowest, then the script's order."""
    results = []
    for label, script in MAPPING_SCRIPTS.items():
        json_path = os.path.join(work, f"map_{label}.json")
        abc = f"abc -liberty {liberty_path}" + (f" -script {script}" if script else "")
        commands = [f"read_verilog {source_path}", "synth -top metal_patch -flatten", abc,
                    f"hilomap -singleton -hicell {TIE_HIGH[0]} {TIE_HIGH[1]} -locell {TIE_LOW[0]} {TIE_LOW[1]}",
                    "opt_clean -purge", f"read_liberty -lib {liberty_path}", f"write_json {json_path}"]
        run_yosys(commands, os.path.join(work, f"map_{label}.log"))
        with open(json_path) as stream:
            mapped = read_mapped(json.load(stream))
        results.append((len(mapped["cells"]), mapped["depth"], len(results), label, mapped))
    results.sort(key=lambda item: item[:3])
    return results


def read_mapped(data):
    module = data["modules"]["metal_patch"]
    ports = {}
    for name, port in module["ports"].items():
        ports[name] = (port["direction"], port["bits"][0])
    cells = []
    driver = {}
    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind not in SPARE_MASTERS and kind not in (TIE_HIGH[0], TIE_LOW[0]):
            raise CheckError(f"mapping used {kind}, which is not a spare master")
        cells.append({"name": name, "master": kind, "connections": cell["connections"],
                      "directions": cell["port_directions"]})
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                driver[bits[0]] = len(cells) - 1
    depth = {}

    def level(bit):
        if bit not in driver:
            return 0
        if bit in depth:
            return depth[bit]
        cell = cells[driver[bit]]
        depth[bit] = 1 + max([level(bits[0]) for pin, bits in cell["connections"].items()
                              if cell["directions"][pin] == "input"] or [0])
        return depth[bit]

    targets = [bits for name, (direction, bits) in ports.items() if direction == "output"]
    return {"ports": ports, "cells": cells, "driver": driver,
            "depth": max([level(bit) for bit in targets] or [0])}


def command_derive(arguments):
    started = time.time()
    if arguments.held:
        with open(arguments.held) as handle:
            HELD.update(handle.read().split())
        log(f"held: {len(HELD)} base nets on kept layers may neither gain nor lose a pin")
    masters, (base, new) = load_designs([arguments.base, arguments.new], arguments.liberty, arguments.ignore)
    check_gates(masters)
    failures = []

    # Changed endpoints
    base_points, new_points = base.endpoints(), new.endpoints()
    missing = sorted(set(new_points) - set(base_points))
    if missing:
        raise CheckError(f"{len(missing)} endpoints of the new netlist are not in the base, first {missing[0]}")
    changed, count = differing_endpoints(base, new, base_points, new_points, arguments.work, "endpoints")
    log(f"endpoints: {len(new_points)} compared, {len(changed)} changed: {', '.join(changed) or 'none'}, "
        f"the other {count} proved equal by ABC's cec")
    if arguments.expect is not None and changed != sorted(arguments.expect):
        failures.append(f"changed endpoints {changed} are not the expected {sorted(arguments.expect)}")
        return finish(failures, "PATCH")
    if not changed:
        failures.append("no endpoint changed, so there is no patch")
        return finish(failures, "PATCH")

    # Cut in the new fan-in
    targets = [new_points[key] for key in changed]
    cut, patch_cells, rounds = find_cut(base, new, targets, arguments.exclude_driver, arguments.work)
    log(f"cut: {len(cut)} nets proved equal to base nets in {rounds} rounds, {len(patch_cells)} new cells above it")
    for net, candidate in sorted(cut.items()):
        if candidate[0] == "constant":
            log(f"  {reference_of(new, net)} (new) = constant {candidate[1]}")
        else:
            log(f"  {reference_of(new, net)} (new) = {'~' if candidate[2] else ''}{reference_of(base, candidate[1])} (base)")

    # Mapping of the cut cone onto spare masters
    source, inputs = patch_function(new, targets, cut, patch_cells)
    source_path = os.path.join(arguments.work, "patch_function.v")
    with open(source_path, "w") as stream:
        stream.write(source)
    liberty_path = os.path.join(arguments.work, "spare_cells.lib")
    write_spare_liberty(arguments.liberty, liberty_path, unit_area=True)
    results = map_patch(source_path, arguments.work, liberty_path)
    for count, depth, _, label, _ in results:
        log(f"  mapping {label}: {count} cells, depth {depth}")
    count, depth, _, label, mapped = results[0]
    log(f"cone cut: {label} mapping chosen, {count} cells, depth {depth}")
    cells, moves = mapped_patch(base, changed, cut, inputs, mapped)
    method = {"name": "cone cut", "mapping": label, "cut_rounds": rounds}
    options = [{"method": "cone cut", "cells": len(cells), "moves": len(moves), "depth": mapped["depth"]}]

    # Rectification inside the base cone, kept where it needs fewer cells
    if len(changed) == 1 and arguments.rectify:
        cut_nets = [candidate[1] for candidate in cut.values() if candidate[0] == "net"]
        cone, result, rectify_rounds = rectify(base, new, changed[0], cut_nets, arguments.exclude_driver,
                                               len(cells) - 1, arguments.work)
        if result is None:
            log(f"rectification: nothing proved below {len(cells)} cells after {rectify_rounds} rounds")
        else:
            rectified_cells, rectified_moves = result
            depth = max([term_depth(rectified_cells, move["to"]) for move in rectified_moves] or [0])
            log(f"rectification: {len(rectified_cells)} cells and {len(rectified_moves)} moved pins, depth {depth}, "
                f"proved in round {rectify_rounds}")
            options.append({"method": "rectification", "cells": len(rectified_cells), "moves": len(rectified_moves),
                            "depth": depth})
            cells, moves = rectified_cells, rectified_moves
            method = {"name": "rectification", "cone_cells": sorted(cone.cells), "rounds": rectify_rounds}

    patch = describe_patch(base, new, arguments, changed, cut, method, options, cells, moves)
    write_json(arguments.out, patch)
    write_patch_verilog(patch, arguments.verilog, base)
    log(f"patch written to {arguments.out} and {arguments.verilog} in {time.time() - started:.1f} s")
    for cell in patch["cells"]:
        connections = ", ".join(f"{pin}={describe_source(source)}" for pin, source in cell["inputs"].items())
        log(f"  {cell['name']}: {cell['master']} ({connections}) -> {cell['output']}")
    for move in patch["moves"]:
        log(f"  move {move['pin']}: from {move['from']} to {describe_source(move['to'])}")
    return finish(failures, "PATCH")


def describe_source(source):
    if "driver" in source:
        return source["driver"]
    return f"{source['cell']}/{source['pin']}"


def mapped_patch(base, changed, cut, inputs, mapped):
    """Patch cells and moves of the mapped cut cone."""
    sources = {}
    for name, (direction, bit) in mapped["ports"].items():
        if direction == "input":
            net = inputs[int(name.split("_")[1])]
            sources[bit] = {"driver": reference_of(base, cut[net][1])}
    names = {position: f"metal_patch_{position}" for position in range(len(mapped["cells"]))}
    for position, cell in enumerate(mapped["cells"]):
        for pin, bits in cell["connections"].items():
            if cell["directions"][pin] == "output":
                sources[bits[0]] = {"cell": names[position], "pin": pin}
    cells = []
    for position, cell in enumerate(mapped["cells"]):
        entry = {"name": names[position], "master": cell["master"], "inputs": {}, "output": None}
        for pin, bits in sorted(cell["connections"].items()):
            if cell["directions"][pin] == "input":
                if bits[0] not in sources:
                    raise CheckError(f"mapped cell {cell['name']} pin {pin} reads an unknown bit")
                entry["inputs"][pin] = sources[bits[0]]
            else:
                entry["output"] = pin
        cells.append(entry)
    moves = []
    for position, key in enumerate(changed):
        _, bit = mapped["ports"][f"target_{position}"]
        if bit in ("0", "1") or bit not in sources:
            raise CheckError(f"target {key} maps to a constant or an unknown bit")
        moves.append({"pin": key, "from": reference_of(base, base.endpoints()[key]), "to": sources[bit]})
    return cells, moves


def describe_patch(base, new, arguments, changed, cut, method, options, cells, moves):
    """The patch for the layout step.

    Each entry of cells is one spare master to use, with its input pins and output pin. An input
    or a move's target is either {"driver": "INSTANCE/PIN"}, a base net named by the pin that
    drives it (or an input port's name), or {"cell": NAME, "pin": PIN}, the output of another
    patch cell. Each move takes a base input pin off the net of its "from" driver. The base must
    be the file whose digest is given, since generated instance names belong to one netlist."""
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    depth = max([term_depth(cells, move["to"]) for move in moves] or [0])
    return {
        "generator": "scripts/metal_patch.py derive",
        "base": arguments.base,
        "base_sha256": file_digest(arguments.base),
        "reference": arguments.new,
        "reference_sha256": file_digest(arguments.new),
        "changed_pins": changed,
        "method": method,
        "options": options,
        "summary": {"cells": len(cells), "moves": len(moves), "depth": depth, "masters": masters},
        "cells": cells,
        "moves": moves,
        "cut": [{"reference": reference_of(new, net),
                 "base": "constant" if candidate[0] == "constant" else reference_of(base, candidate[1]),
                 "value": candidate[1] if candidate[0] == "constant" else None,
                 "inverted": bool(candidate[2]) if candidate[0] == "net" else False, "proof": "yosys sat"}
                for net, candidate in sorted(cut.items())],
    }


def term_depth(cells, source):
    if "driver" in source:
        return 0
    by_name = {cell["name"]: cell for cell in cells}
    cell = by_name[source["cell"]]
    return 1 + max([term_depth(cells, value) for value in cell["inputs"].values()] or [0])


def file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def write_patch_verilog(patch, path, base):
    """The patched cone on its own: patch cells, the base cells whose pins move and the cells
    between them and the changed pins, with inputs named by the base pins that drive them."""
    patched = patched_design(base, patch["cells"], patch["moves"])
    names = {cell["name"] for cell in patch["cells"]}
    moved = {move["pin"].rsplit("/", 1)[0] for move in patch["moves"]}
    kept = set(names) | set(patch["method"].get("cone_cells", [])) | (moved - {key.rsplit("/", 1)[0]
                                                                             for key in patch["changed_pins"]})
    driven = {}
    for cell in kept:
        master_name, pins = patched.netlist.cells[cell]
        for pin in patched.masters[master_name].outputs:
            if pin in pins:
                driven[pins[pin]] = f"{cell}/{pin}"
    inputs, body = {}, []
    moves = {move["pin"]: move for move in patch["moves"]}

    def name_of(net):
        if net in driven:
            return escaped(driven[net])
        reference = reference_of(base, net)
        inputs[reference] = escaped(reference)
        return inputs[reference]

    for cell in sorted(kept, key=lambda name: (name in names, name)):
        master_name, pins = patched.netlist.cells[cell]
        master = patched.masters[master_name]
        connections = []
        for pin in sorted(pins):
            net = pins[pin]
            connections.append(f".{pin}({name_of(net)})")
        note = [f"{pin} moved from {moves[f'{cell}/{pin}']['from']}" for pin in sorted(pins) if f"{cell}/{pin}" in moves]
        if cell in names:
            body.append("  // spare cell of the patch")
        elif note:
            body.append("  // " + ", ".join(note))
        body.append(f"  {master_name} {escaped(cell)}({', '.join(connections)});")
    outputs = []
    for key in patch["changed_pins"]:
        net = patched.endpoints()[key]
        outputs.append(escaped(key))
        note = f"  // moved from {moves[key]['from']}" if key in moves else ""
        body.append(f"  assign {escaped(key)} = {name_of(net)};{note}")
    wires = sorted(set(driven.values()))
    lines = [f"// Generated by scripts/metal_patch.py derive from {patch['reference']} against {patch['base']}",
             "module metal_patch (" + ", ".join(sorted(inputs.values()) + outputs) + ");"]
    lines += [f"  input {name};" for name in sorted(inputs.values())]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {escaped(name)};" for name in wires]
    with open(path, "w") as stream:
        stream.write("\n".join(lines + body + ["endmodule"]) + "\n")


# --------------------------------------------------------------------
# Command: apply the patch to the base and prove it
# --------------------------------------------------------------------

def apply_patch(base_path, patch, out_path, base):
    """The base netlist with the patch cells added and the moved pins rewired, as a text edit."""
    with open(base_path) as stream:
        text = stream.read()
    added_wires, added_cells = [], []

    def net_of(source):
        if "driver" in source:
            return resolve_reference(base, source["driver"])
        return f"{source['cell']}_{source['pin']}"

    for cell in patch["cells"]:
        added_wires.append(f" wire {cell['name']}_{cell['output']};")
        pins = [f".{pin}({net_of(source)})" for pin, source in cell["inputs"].items()]
        pins.append(f".{cell['output']}({cell['name']}_{cell['output']})")
        added_cells.append(f" {cell['master']} {cell['name']} ({', '.join(pins)});")
    for move in patch["moves"]:
        instance, pin = move["pin"].rsplit("/", 1)
        old_net = resolve_reference(base, move["from"])
        if base.netlist.cells[instance][1].get(pin) != old_net:
            raise CheckError(f"{move['pin']} is not on the net of {move['from']}")
        pattern = re.compile(r"(\s(?:\\" + re.escape(instance) + r"|" + re.escape(instance) + r")\s+\()(.*?)(\);)", re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            raise CheckError(f"instance {instance} found {len(matches)} times in {base_path}")
        match = matches[0]
        connections, count = re.subn(r"\.(" + re.escape(pin) + r")\s*\(\s*" + re.escape(old_net) + r"\s*\)",
                                     lambda m: f".{m.group(1)}({net_of(move['to'])})", match.group(2))
        if count != 1:
            raise CheckError(f"pin {move['pin']} found {count} times")
        text = text[:match.start(2)] + connections + text[match.end(2):]
    # Nets are declared ahead of every instance, since a strict reader refuses a use before the declaration.
    declarations = list(re.finditer(r"^\s*(?:wire|input|output)\b[^;]*;[ \t]*\n", text, re.M))
    if not declarations:
        raise CheckError(f"no declarations in {base_path}")
    end = text.rfind("endmodule")
    text = text[:end] + "\n".join(added_cells) + "\n" + text[end:]
    place = declarations[-1].end()
    text = text[:place] + "\n".join(added_wires) + "\n" + text[place:]
    with open(out_path, "w") as stream:
        stream.write(text)


def mutate(patch):
    for cell in patch["cells"]:
        if cell["master"] in MUTATIONS:
            old = cell["master"]
            cell["master"] = MUTATIONS[old]
            return f"{cell['name']} {old} made {cell['master']}"
    raise CheckError("no patch cell has a master that the bad case can swap")


def command_check(arguments):
    started = time.time()
    with open(arguments.patch) as stream:
        patch = json.load(stream)
    failures = []
    for label, key in (("base", "base_sha256"), ("reference", "reference_sha256")):
        path = arguments.base if label == "base" else arguments.new
        if file_digest(path) != patch[key]:
            failures.append(f"the {label} {path} is not the one the patch was derived from")
    if failures:
        return finish(failures, "PATCH CHECK")
    if arguments.mutate:
        log(f"bad case: {mutate(patch)}")
    for cell in patch["cells"]:
        if cell["master"] not in SPARE_MASTERS + [TIE_HIGH[0], TIE_LOW[0]]:
            failures.append(f"{cell['name']} is a {cell['master']}, not a spare master")

    used = Design.used_masters(arguments.base) | Design.used_masters(arguments.new) | set(SPARE_MASTERS) \
        | {TIE_HIGH[0], TIE_LOW[0]}
    masters = load_masters(arguments.liberty, used)
    base = Design(arguments.base, masters, arguments.ignore)
    apply_patch(arguments.base, patch, arguments.out, base)
    patched = Design(arguments.out, masters, arguments.ignore)
    new = Design(arguments.new, masters, arguments.ignore)
    log(f"patched netlist {arguments.out}: {len(patched.netlist.cells) - len(base.netlist.cells)} cells added")

    # Changed pins by yosys sat
    patched_points, new_points = patched.endpoints(), new.endpoints()
    pairs = [(patched, patched_points[key], new, new_points[key], False) for key in patch["changed_pins"]]
    verdicts = prove_pairs(pairs, arguments.work, "changed_pins" + ("_bad" if arguments.mutate else ""))
    for key, proved in zip(patch["changed_pins"], verdicts):
        log(f"changed pin {key}: {'proved equal' if proved else 'NOT equal, counterexample found'} by yosys sat")
        if not proved:
            failures.append(f"{key} of the patched base differs from the reference")

    # Every other endpoint by ABC's cec
    if arguments.all_endpoints:
        missing = sorted(set(new_points) - set(patched_points))
        if missing:
            failures.append(f"{len(missing)} endpoints of the reference are not in the patched base, first {missing[0]}")
        common = sorted(set(new_points) & set(patched_points))
        equal, count, failed = prove_endpoints(patched, new, {key: patched_points[key] for key in common},
                                               {key: new_points[key] for key in common}, arguments.work,
                                               "all_endpoints" + ("_bad" if arguments.mutate else ""))
        log(f"all endpoints: {count} {'proved equal' if equal else 'NOT equal: ' + ', '.join(failed)} by ABC's cec")
        if not equal:
            failures.append(f"endpoints of the patched base differ from the reference: {', '.join(failed)}")
    log(f"check done in {time.time() - started:.1f} s")
    return finish(failures, "PATCH CHECK")


# --------------------------------------------------------------------
# Layout form
# --------------------------------------------------------------------

def layout_source(source):
    """A patch source as the layout script's {pin INSTANCE PIN} or {gate NAME}."""
    if "driver" in source:
        instance, pin = source["driver"].rsplit("/", 1)
        return f"{{pin {{{instance}}} {pin}}}"
    if "cell" in source:
        return f"{{gate {source['cell']}}}"
    raise CheckError(f"a source with neither driver nor cell: {source}")


def command_layout(arguments):
    with open(arguments.patch) as handle:
        patch = json.load(handle)
    lines = ["# Generated by scripts/metal_patch.py layout from " + arguments.patch, "", "set patch_gates {"]
    for cell in patch["cells"]:
        inputs = " ".join(f"{pin} {layout_source(source)}" for pin, source in sorted(cell["inputs"].items()))
        lines.append(f"    {{{cell['name']} {cell['master']} {{{inputs}}} {cell['output']}}}")
    lines += ["}", "", "set patch_pins {"]
    for move in patch["moves"]:
        instance, pin = move["pin"].rsplit("/", 1)
        before = layout_source({"driver": move["from"]})
        lines.append(f"    {{{{{instance}}} {pin} {layout_source(move['to'])} {before}}}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"layout: {len(patch['cells'])} cells and {len(patch['moves'])} moved pins written to {arguments.out}")
    return 0


# --------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------

def main():
    global PATTERN_BITS, MASK
    parser = argparse.ArgumentParser(description="Functional patch of a revision for a metal-only ECO.")
    commands = parser.add_subparsers(dest="command", required=True)

    compare = commands.add_parser("compare", help="compare two syntheses endpoint by endpoint")
    compare.add_argument("--old", required=True)
    compare.add_argument("--new", required=True)
    compare.add_argument("--expect", action="append", default=[], help="endpoint expected to differ")
    compare.add_argument("--report")

    derive = commands.add_parser("derive", help="derive the patch of the changed endpoints")
    derive.add_argument("--base", required=True)
    derive.add_argument("--new", required=True)
    derive.add_argument("--expect", action="append", help="endpoint expected to change")
    derive.add_argument("--exclude-driver", action="append", default=["spare_*"],
                        help="base instances never used as patch inputs")
    derive.add_argument("--out", required=True)
    derive.add_argument("--verilog", required=True)
    derive.add_argument("--held", help="file of base nets that may neither gain nor lose a pin")
    derive.add_argument("--no-rectify", dest="rectify", action="store_false",
                        help="keep the mapped cut cone even where moving pins of the base cone is cheaper")

    check = commands.add_parser("check", help="apply the patch to the base and prove it")
    check.add_argument("--base", required=True)
    check.add_argument("--new", required=True)
    check.add_argument("--patch", required=True)
    check.add_argument("--out", required=True)
    check.add_argument("--mutate", action="store_true", help="swap one patch cell's master first")
    check.add_argument("--all-endpoints", action="store_true", help="also prove every other endpoint")

    layout = commands.add_parser("layout", help="write the patch as the layout script's Tcl lists")
    layout.add_argument("--patch", required=True)
    layout.add_argument("--out", required=True)

    for command in (compare, derive, check):
        command.add_argument("--liberty", action="append", required=True, help="Liberty file pattern")
        command.add_argument("--ignore", action="append", default=[], help="endpoint pattern left out")
        command.add_argument("--work", required=True)
        command.add_argument("--patterns", type=int, default=PATTERN_BITS, help="random patterns of the signatures")

    arguments = parser.parse_args()
    if arguments.command == "layout":
        return command_layout(arguments)
    if arguments.patterns < 64 or arguments.patterns % 64:
        parser.error("--patterns must be a multiple of 64")
    PATTERN_BITS = arguments.patterns
    MASK = (1 << PATTERN_BITS) - 1
    os.makedirs(arguments.work, exist_ok=True)
    handler = {"compare": command_compare, "derive": command_derive, "check": command_check}[arguments.command]
    try:
        return handler(arguments)
    except CheckError as error:
        log(f"{arguments.command.upper()} ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
