#!/usr/bin/env python3
# Functional ECO patch of a routed netlist

import argparse
import fnmatch
import gzip
import json
import re
import sys
import time
from itertools import permutations
from pathlib import Path

import numpy as np

ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


class PatchError(Exception):
    """An input that cannot be read or used: the script could not run (status 2)."""


class PatchFault(Exception):
    """A fault in the inputs or in the patch: the script ran and failed (status 1)."""


def progress(message):
    print(f"eco patch: {message}", flush=True)


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


# Boolean functions of the Liberty files

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])\b|([!'*&+|^()]))")


def parse_function(text):
    """Parse a Liberty function into a nested tuple, with operator precedence
    ! and ' first, then ^, then AND (*, & or a space), then OR (+, |)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise PatchError(f"cannot read the function '{text}' at column {position}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def operand():
        token = take()
        if token == "!":
            return ("not", operand())
        if token == "(":
            node = either()
            if take() != ")":
                raise PatchError(f"unbalanced parentheses in the function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and token not in "!'*&+|^()":
            node = ("var", token)
        else:
            raise PatchError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = operand()
        while peek() == "^":
            take()
            node = ("xor", node, operand())
        return node

    def both():
        node = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, exclusive())

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if peek() is not None:
        raise PatchError(f"cannot read the function '{text}' past '{peek()}'")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_variables(child, found)
    return found


def compile_function(tree, variables):
    """Turn a parsed function into a Python function of numpy words, one
    argument per variable in the given order."""
    slots = {name: f"v{number}" for number, name in enumerate(variables)}

    def emit(node):
        kind = node[0]
        if kind == "var":
            return slots[node[1]]
        if kind == "const":
            return "ONES" if node[1] else "ZEROS"
        if kind == "not":
            return f"(~{emit(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({emit(node[1])} {operator} {emit(node[2])})"

    source = f"lambda {', '.join(slots.values())}: {emit(tree)}"
    return eval(source, {"ONES": ALL_ONES, "ZEROS": np.uint64(0)})


# Cells of the Liberty files

class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.clocks = set()
        self.functions = {}
        self.state = None
        self.next_state = None
        self.data_pin = None
        self.polarity = 0
        self.unsupported = None

    def evaluate(self, pin, values):
        variables, function = self.functions[pin]
        return function(*(values[name] for name in variables))


LIBERTY_CELL = re.compile(rb"\bcell\s*\(\s*\"?([^)\"\s]+)\"?\s*\)\s*\{")
LIBERTY_TYPE = re.compile(rb"\btype\s*\(\s*\"?([^)\"\s]+)\"?\s*\)\s*\{([^}]*)\}")
LIBERTY_ITEM = re.compile(
    r"\b(pin|bus|ff|latch|statetable|memory|test_cell)\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{"
    r"|\b(direction|function|next_state|clocked_on|bus_type|clear|preset|clock)\s*:\s*(\"[^\"]*\"|[^;]*);"
    r"|[{}]")


def read_liberty(paths, wanted):
    """Read the cells named in WANTED from the Liberty files."""
    types = {}
    bus_types = {}
    found = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rb") as handle:
                text = handle.read()
        except OSError as error:
            raise PatchError(f"cannot read the Liberty file {path}: {error}")
        for match in LIBERTY_TYPE.finditer(text):
            body = match.group(2).decode()
            first = re.search(r"bit_from\s*:\s*(\d+)", body)
            last = re.search(r"bit_to\s*:\s*(\d+)", body)
            if first and last:
                bus_types[match.group(1).decode()] = (int(first.group(1)), int(last.group(1)))
        starts = [(match.group(1).decode(), match.end()) for match in LIBERTY_CELL.finditer(text)]
        for name, start in starts:
            if name in wanted and name not in found:
                found[name] = (path, cell_body(text, start))
    for name in sorted(wanted):
        if name not in found:
            continue
        path, body = found[name]
        types[name] = read_cell(name, body, bus_types, path)
    return types


def cell_body(text, start):
    depth = 1
    position = start
    while depth:
        opening = text.find(b"{", position)
        closing = text.find(b"}", position)
        if closing < 0:
            raise PatchError("a Liberty cell group never closes")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return text[start:position - 1].decode()


def read_cell(name, body, bus_types, path):
    """Read the pins, functions and flip-flop of one Liberty cell."""
    cell = CellType(name)
    stack = []
    pins = {}
    flop = None
    for match in LIBERTY_ITEM.finditer(body):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip()
            stack.append(group)
            if group in ("pin", "bus") and len(stack) == 1:
                pins[argument] = {"kind": group, "direction": None, "function": None, "bus_type": None,
                                  "clock": False}
                current = pins[argument]
            elif group == "ff":
                flop = {"variables": [word.strip() for word in argument.split(",")]}
            elif group in ("latch", "statetable", "test_cell"):
                cell.unsupported = f"a {group} group"
            elif group == "memory":
                cell.kind = "macro"
        elif match.group(3):
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            if not stack:
                continue
            if stack[-1] in ("pin", "bus") and len(stack) == 1:
                if attribute in ("direction", "function", "bus_type"):
                    current[attribute] = value
                elif attribute == "clock":
                    current["clock"] = value == "true"
            elif stack[-1] == "ff" and attribute in ("next_state", "clocked_on", "clear", "preset"):
                flop[attribute] = value
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        else:
            stack.append("{")

    # expand buses into bit pins
    for pin, details in pins.items():
        bits = [pin]
        if details["kind"] == "bus":
            if details["bus_type"] not in bus_types:
                raise PatchError(f"{name} in {path}: bus {pin} has an unknown bus type")
            first, last = bus_types[details["bus_type"]]
            step = -1 if first > last else 1
            bits = [f"{pin}[{bit}]" for bit in range(first, last + step, step)]
        details["bits"] = bits
        if details["direction"] == "input":
            cell.inputs.extend(bits)
            if details["clock"]:
                cell.clocks.update(bits)
        elif details["direction"] == "output":
            cell.outputs.extend(bits)
        else:
            cell.unsupported = f"pin {pin} with direction {details['direction']}"
    cell.buses = {pin: details["bits"] for pin, details in pins.items() if details["kind"] == "bus"}

    if cell.unsupported or cell.kind == "macro":
        return cell

    # Take the captured data as a flip-flop's state, in the polarity that its
    # next state gives the D pin, so that QN and Q flops compare alike.
    if flop:
        cell.kind = "reg"
        if "clear" in flop or "preset" in flop:
            cell.unsupported = "an asynchronous clear or preset"
            return cell
        if "next_state" not in flop:
            cell.unsupported = "a flip-flop without next_state"
            return cell
        tree = parse_function(flop["next_state"])
        variables = function_variables(tree)
        if "D" not in variables:
            cell.unsupported = "a flip-flop without a D pin"
            return cell
        cell.state = flop["variables"]
        cell.next_state = (variables, compile_function(tree, variables))
        cell.data_pin = "D"
        zero = {pin: np.zeros(1, dtype=np.uint64) for pin in variables}
        low = cell.next_state[1](*(zero[pin] for pin in variables))
        zero["D"] = np.full(1, ALL_ONES, dtype=np.uint64)
        high = cell.next_state[1](*(zero[pin] for pin in variables))
        if int(low[0] ^ high[0]) != int(ALL_ONES):
            cell.unsupported = "a next state that does not follow D with the other pins low"
            return cell
        cell.polarity = 1 if int(low[0]) else 0

    for pin in cell.outputs:
        text = pins[pin]["function"] if pin in pins else None
        if text is None:
            cell.unsupported = f"no function on output {pin}"
            return cell
        tree = parse_function(text)
        variables = function_variables(tree)
        allowed = set(cell.state) if cell.kind == "reg" else set(cell.inputs)
        stray = [name for name in variables if name not in allowed]
        if stray:
            cell.unsupported = f"output {pin} depends on {', '.join(stray)}"
            return cell
        cell.functions[pin] = (variables, compile_function(tree, variables))
    if cell.kind == "comb" and not cell.inputs and cell.outputs:
        cell.kind = "tie"
    return cell


ASSIGN = CellType("assign")
ASSIGN.kind = "assign"
ASSIGN.inputs = ["A"]
ASSIGN.outputs = ["Y"]
ASSIGN.functions = {"Y": (["A"], lambda a: a)}


# Verilog netlists

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                           r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


class Cell:
    __slots__ = ("name", "master", "type", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.type = None
        self.pins = pins


class Netlist:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.nets = []
        self.index = {}
        self.ports = []
        self.cells = []
        self.buses = {}

    def net(self, name):
        number = self.index.get(name)
        if number is None:
            number = len(self.nets)
            self.index[name] = number
            self.nets.append(name)
        return number


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    """Expand a sized Verilog constant into its bit nets, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", token)
    if not match or not match.group(1):
        raise PatchError(f"cannot use the constant {token}")
    width = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_netlist(path, top):
    """Read module TOP of a flat structural Verilog netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PatchError(f"cannot read {path}: {error}")
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    tokens.append(None)
    netlist = Netlist(top, path)
    position = 0

    def fail(message):
        context = " ".join(str(token) for token in tokens[max(0, position - 4):position + 4])
        raise PatchError(f"{path}: {message} (near '{context}')")

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"'{expected}' expected")
        position += 1
        return token

    def name_token():
        token = take()
        if token is None or not (token[0].isalpha() or token[0] in "_\\"):
            fail("a name expected")
        return identifier(token)

    def number():
        token = take()
        if token is None or not token.isdigit():
            fail("a number expected")
        return int(token)

    def bus_range():
        take("[")
        first = number()
        take(":")
        last = number()
        take("]")
        return first, last

    def bits_of(name, first, last):
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression():
        token = tokens[position]
        if token == "{":
            take()
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = number()
                inner = expression()
                take("}")
                return inner * count
            bits = expression()
            while tokens[position] == ",":
                take()
                bits += expression()
            take("}")
            return bits
        if token is not None and "'" in token:
            take()
            return constant_bits(token)
        name = name_token()
        if tokens[position] == "[":
            take()
            first = number()
            if tokens[position] == ":":
                take()
                last = number()
                take("]")
                return bits_of(name, first, last)
            take("]")
            return [f"{name}[{first}]"]
        if name in netlist.buses:
            return bits_of(name, *netlist.buses[name])
        return [name]

    def declaration(direction):
        if tokens[position] in ("wire", "reg", "logic"):
            take()
        span = bus_range() if tokens[position] == "[" else None
        while True:
            name = name_token()
            if span:
                netlist.buses[name] = span
                bits = bits_of(name, *span)
            else:
                bits = [name]
            for bit in bits:
                netlist.net(bit)
                if direction:
                    netlist.ports.append((bit, direction))
            if tokens[position] == "=":
                fail("a net declaration with a value")
            if take() == ";":
                return
            if tokens[position - 1] != ",":
                fail("',' or ';' expected")

    # find the module
    while True:
        token = take()
        if token is None:
            raise PatchError(f"{path} has no module {top}")
        if token == "module" and identifier(tokens[position]) == top:
            break
    take()
    header_ports = []
    if tokens[position] == "(":
        take()
        while tokens[position] != ")":
            if tokens[position] in ("input", "output", "inout"):
                fail("ANSI port declarations are not read")
            header_ports.append(name_token())
            if tokens[position] == ",":
                take()
        take(")")
    take(";")

    # read the statements up to endmodule
    while True:
        token = tokens[position]
        if token is None:
            fail("endmodule missing")
        if token == "endmodule":
            break
        if token in ("input", "output", "inout"):
            take()
            declaration(token)
        elif token in ("wire", "tri"):
            take()
            declaration(None)
        elif token == "assign":
            take()
            while True:
                left = expression()
                take("=")
                right = expression()
                if len(left) != len(right):
                    fail("an assign of unequal widths")
                for target, source in zip(left, right):
                    cell = Cell(f"assign:{target}", "assign", {"A": source, "Y": target})
                    netlist.cells.append(cell)
                if take() == ";":
                    break
        elif token == "(" and tokens[position + 1] == "*":
            fail("attributes are not read")
        else:
            master = name_token()
            if tokens[position] == "#":
                fail("parameters on a cell")
            name = name_token()
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = name_token()
                take("(")
                bits = [] if tokens[position] == ")" else expression()
                take(")")
                if pin in pins:
                    fail(f"pin {pin} of {name} connected twice")
                pins[pin] = bits
                if tokens[position] == ",":
                    take()
                elif tokens[position] != ")":
                    fail("',' or ')' expected")
            take(")")
            take(";")
            netlist.cells.append(Cell(name, master, pins))

    declared = {bit for bit, _ in netlist.ports}
    for port in header_ports:
        bits = bits_of(port, *netlist.buses[port]) if port in netlist.buses else [port]
        if not all(bit in declared for bit in bits):
            raise PatchError(f"{path}: port {port} has no direction")
    return netlist


class Design:
    """A netlist joined with its cell types: drivers, loads and the order of
    evaluation of its combinational cells."""

    def __init__(self, netlist, types, physical=None, open_outputs=False):
        self.netlist = netlist
        self.types = types
        self.open_nets = {}
        if physical is None:
            self.build(open_outputs)
        else:
            self.physical = physical
            self.cells = netlist.cells
            self.connect()

    def build(self, open_outputs):
        netlist = self.netlist
        self.physical = []
        cells = []
        for cell in netlist.cells:
            if cell.master == "assign":
                cell.type = ASSIGN
                cell.pins = {pin: netlist.net(bits) for pin, bits in cell.pins.items()}
                cells.append(cell)
                continue
            cell_type = self.types.get(cell.master)
            if cell_type is None:
                if not any(cell.pins.values()):
                    self.physical.append(cell)
                    continue
                raise PatchError(f"{netlist.path}: {cell.name} is a {cell.master}, which no Liberty file defines")
            if cell_type.unsupported:
                raise PatchError(f"{netlist.path}: {cell.name} is a {cell.master}, whose Liberty cell has "
                                 f"{cell_type.unsupported}")
            cell.type = cell_type
            pins = {}
            for pin, bits in cell.pins.items():
                if not bits:
                    continue
                names = cell_type.buses.get(pin, [pin])
                if len(names) != len(bits):
                    raise PatchError(f"{netlist.path}: pin {pin} of {cell.name} has {len(bits)} bits, "
                                     f"its cell {len(names)}")
                for name, bit in zip(names, bits):
                    if name not in cell_type.inputs and name not in cell_type.outputs:
                        raise PatchError(f"{netlist.path}: {cell.master} has no pin {name} ({cell.name})")
                    pins[name] = netlist.net(bit)
            for pin in cell_type.inputs:
                if pin not in pins and (cell_type.kind in ("comb", "reg") or pin in cell_type.clocks):
                    raise PatchError(f"{netlist.path}: input {pin} of {cell.name} is unconnected")

            # Give an open output of a logic cell a net of its own, so that a
            # patch can connect it (a full adder whose sum is unused, say).
            if open_outputs and cell_type.kind == "comb":
                for pin in cell_type.outputs:
                    if pin not in pins:
                        name = f"{cell.name}/{pin} (open)"
                        if name in netlist.index:
                            raise PatchError(f"{netlist.path}: a net is named {name}")
                        pins[pin] = netlist.net(name)
                        self.open_nets[pins[pin]] = (cell.name, pin)
            cell.pins = pins
            cells.append(cell)
        netlist.cells = cells
        self.cells = cells
        self.connect()

    def connect(self):
        netlist = self.netlist
        count = len(netlist.nets)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.inputs = [bit for bit, direction in netlist.ports if direction == "input"]
        self.outputs = [bit for bit, direction in netlist.ports if direction == "output"]
        if any(direction == "inout" for _, direction in netlist.ports):
            raise PatchError(f"{netlist.path}: inout ports are not read")
        for bit in self.inputs:
            self.driver[netlist.index[bit]] = ("port", bit)
        for name, value in CONSTANT_NETS.items():
            if name in netlist.index:
                self.driver[netlist.index[name]] = ("const", value)
        for number, cell in enumerate(self.cells):
            outputs = cell.type.outputs
            for pin, net in cell.pins.items():
                if pin in outputs:
                    if self.driver[net] is not None:
                        raise PatchError(f"{netlist.path}: net {netlist.nets[net]} has two drivers "
                                         f"({cell.name} and {self.describe(self.driver[net])})")
                    self.driver[net] = (number, pin)
                else:
                    self.loads[net].append((number, pin))
        self.port_nets = {netlist.index[bit] for bit in self.outputs}
        floating = [netlist.nets[net] for net in range(count)
                    if self.driver[net] is None and (self.loads[net] or net in self.port_nets)]
        if floating:
            raise PatchError(f"{netlist.path}: {plural(len(floating), 'net')} with loads but no driver, "
                             f"for example {', '.join(floating[:3])}")
        self.order = self.levelize()

    def describe(self, driver):
        if driver[0] in ("port", "const"):
            return f"{driver[0]} {driver[1]}"
        return f"{self.cells[driver[0]].name}/{driver[1]}"

    def levelize(self):
        """Order the combinational cells so that every cell follows its drivers."""
        waiting = {}
        ready = []
        users = {}
        for number, cell in enumerate(self.cells):
            if cell.type.kind not in ("comb", "tie", "assign"):
                continue
            pending = 0
            for pin, net in cell.pins.items():
                if pin in cell.type.outputs:
                    continue
                source = self.driver[net]
                if isinstance(source[0], int) and self.cells[source[0]].type.kind in ("comb", "tie", "assign"):
                    pending += 1
                    users.setdefault(source[0], []).append(number)
            waiting[number] = pending
            if pending == 0:
                ready.append(number)
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for user in users.get(number, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            stuck = [self.cells[number].name for number, left in waiting.items() if left > 0]
            raise PatchError(f"{self.netlist.path}: combinational loop through {len(stuck)} cells, "
                             f"for example {', '.join(stuck[:3])}")
        self.level = {}
        for number in order:
            cell = self.cells[number]
            deepest = 0
            for pin, net in cell.pins.items():
                if pin not in cell.type.outputs and isinstance(self.driver[net][0], int):
                    deepest = max(deepest, self.level.get(self.driver[net][0], 0))
            self.level[number] = deepest + 1
        return order

    def registers(self):
        return {cell.name: number for number, cell in enumerate(self.cells) if cell.type.kind == "reg"}

    def macros(self):
        return {cell.name: number for number, cell in enumerate(self.cells) if cell.type.kind == "macro"}

    def free_variables(self, held):
        """Keys of the free variables: inputs, register states and macro outputs."""
        keys = [f"port:{bit}" for bit in self.inputs if bit not in held]
        for cell in self.cells:
            if cell.type.kind == "reg":
                keys.append(f"reg:{cell.name}")
            elif cell.type.kind == "macro":
                keys += [f"macro:{cell.name}/{pin}" for pin in cell.type.outputs if pin in cell.pins]
        return keys

    def compare_points(self, ignored):
        """Compare points: register next states, macro inputs and primary outputs."""
        points = {}
        for number, cell in enumerate(self.cells):
            if cell.type.kind == "reg":
                points[f"reg:{cell.name}"] = ("reg", number)
            elif cell.type.kind == "macro":
                for pin in cell.type.inputs:
                    if pin in cell.pins:
                        points[f"macro:{cell.name}/{pin}"] = ("net", cell.pins[pin])
        for bit in self.outputs:
            if not any(fnmatch.fnmatchcase(bit, pattern) for pattern in ignored):
                points[f"port:{bit}"] = ("net", self.netlist.index[bit])
        return points

    def clock_nets(self):
        """Nets of the clock network: from every clock pin back through single-input cells."""
        found = set()
        pending = []
        for cell in self.cells:
            for pin in cell.type.clocks:
                if pin in cell.pins:
                    pending.append(cell.pins[pin])
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            source = self.driver[net]
            if isinstance(source[0], int):
                cell = self.cells[source[0]]
                inputs = [net for pin, net in cell.pins.items() if pin not in cell.type.outputs]
                if cell.type.kind in ("comb", "assign") and len(inputs) == 1:
                    pending.append(inputs[0])
        return found


# Bit-parallel simulation

def random_patterns(keys, words, seed):
    """Random words for every free variable, the same for a key in both netlists."""
    ordered = sorted(keys)
    generator = np.random.default_rng(seed)
    values = generator.integers(0, 2 ** 64, size=(len(ordered), words), dtype=np.uint64, endpoint=False)
    return {key: values[row] for row, key in enumerate(ordered)}


def simulate(design, patterns, words, held):
    """Give every net of the design its signature."""
    netlist = design.netlist
    signature = np.zeros((len(netlist.nets), words), dtype=np.uint64)
    for name, value in CONSTANT_NETS.items():
        if name in netlist.index:
            signature[netlist.index[name]] = ALL_ONES if value else 0
    for bit in design.inputs:
        net = netlist.index[bit]
        if bit in held:
            signature[net] = ALL_ONES if held[bit] else 0
        else:
            signature[net] = patterns[f"port:{bit}"]
    for cell in design.cells:
        kind = cell.type.kind
        if kind == "reg":
            state = patterns[f"reg:{cell.name}"]
            first = state ^ ALL_ONES if cell.type.polarity else state
            values = {cell.type.state[0]: first, cell.type.state[1]: ~first}
            for pin in cell.type.outputs:
                if pin in cell.pins:
                    signature[cell.pins[pin]] = cell.type.evaluate(pin, values)
        elif kind == "macro":
            for pin in cell.type.outputs:
                if pin in cell.pins:
                    signature[cell.pins[pin]] = patterns[f"macro:{cell.name}/{pin}"]
    cells = design.cells
    for number in design.order:
        cell = cells[number]
        pins = cell.pins
        functions = cell.type.functions
        for pin in cell.type.outputs:
            net = pins.get(pin)
            if net is None:
                continue
            variables, function = functions[pin]
            signature[net] = function(*(signature[pins[name]] for name in variables))
    return signature


def point_value(design, signature, point):
    kind, number = point
    if kind == "net":
        return signature[number]
    cell = design.cells[number]
    variables, function = cell.type.next_state
    value = function(*(signature[cell.pins[name]] for name in variables))
    return value ^ ALL_ONES if cell.type.polarity else value


def data_pin_check(design, signature):
    """Every register must take its D pin once the held inputs are applied, so
    that a scan flop's select is seen held and moving D moves the function."""
    free = []
    for number, cell in enumerate(design.cells):
        if cell.type.kind != "reg":
            continue
        for pin in cell.type.next_state[0]:
            if pin not in cell.pins:
                raise PatchError(f"{design.netlist.path}: pin {pin} of register {cell.name} is unconnected")
        data = signature[cell.pins[cell.type.data_pin]]
        if not np.array_equal(point_value(design, signature, ("reg", number)), data):
            free.append(cell.name)
    if free:
        raise PatchFault(f"{design.netlist.path}: {plural(len(free), 'register')} not taking D with the held "
                         f"inputs (a scan enable not held low?), for example {', '.join(free[:3])}")


def compare(old, new, old_signature, new_signature, old_points, new_points):
    differ = []
    for key in sorted(new_points):
        if key not in old_points:
            continue
        if not np.array_equal(point_value(old, old_signature, old_points[key]),
                              point_value(new, new_signature, new_points[key])):
            differ.append(key)
    return differ


def match_state(old, new, old_points, new_points):
    """Registers and macros are matched by instance name. A register that only
    one netlist has is allowed if nothing that is compared depends on it."""
    old_registers = set(old.registers())
    new_registers = set(new.registers())
    problems = []
    for design, own, other, label in ((old, old_registers, new_registers, "old"),
                                      (new, new_registers, old_registers, "new")):
        alone = own - other
        if alone:
            live = live_registers(design, alone, old_points if design is old else new_points)
            if live:
                problems.append(f"{plural(len(live), 'register')} of the {label} netlist missing from the other "
                                f"and feeding compare points, for example {', '.join(sorted(live)[:3])}")
            else:
                progress(f"{plural(len(alone), 'register')} of the {label} netlist missing from the other, "
                         f"and dead")
    old_macros = set(old.macros())
    new_macros = set(new.macros())
    if old_macros != new_macros:
        problems.append(f"macros differ: {', '.join(sorted(old_macros ^ new_macros))}")
    old_others = {key for key in old_points if not key.startswith("reg:")}
    new_others = {key for key in new_points if not key.startswith("reg:")}
    if old_others != new_others:
        names = sorted(old_others ^ new_others)
        problems.append(f"{plural(len(names), 'macro pin or output')} compared in one netlist only, "
                        f"for example {', '.join(names[:3])}")
    old_ports = set(old.netlist.ports)
    new_ports = set(new.netlist.ports)
    if old_ports != new_ports:
        names = sorted(bit for bit, _ in old_ports ^ new_ports)
        problems.append(f"{len(names)} port bits differ, for example {', '.join(names[:3])}")
    if problems:
        raise PatchFault("; ".join(problems))
    return sorted((old_registers & new_registers))


def live_registers(design, alone, points):
    """Registers of ALONE that reach a compare point through logic or through
    the D pins of other registers of ALONE."""
    reached = set()
    pending = []
    for kind, number in points.values():
        if kind == "net":
            pending.append(number)
        elif design.cells[number].name not in alone:
            cell = design.cells[number]
            pending.append(cell.pins[cell.type.data_pin])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver[net]
        if not isinstance(source[0], int):
            continue
        cell = design.cells[source[0]]
        if cell.type.kind == "reg":
            if cell.name in alone and cell.name not in reached:
                reached.add(cell.name)
                pending.append(cell.pins[cell.type.data_pin])
        elif cell.type.kind != "macro":
            pending += [net for pin, net in cell.pins.items() if pin not in cell.type.outputs]
    return reached


# Patch construction

class Patcher:
    """Rebuild the new function of each changed point inside the old netlist.

    Every new net is wanted in a phase (0 for the net, 1 for its complement).
    A new net is taken from an old net whose signature equals it in that
    phase, or is rebuilt as one cell over old nets of the old point's cone
    (parity of two or three nets, or any two-input function), or by copying
    its driving gate with the inputs in the phases that the gate's own
    symmetry allows, or by an inverter over the other phase. The cheapest
    choice wins, counting shared logic once per use."""

    def __init__(self, old, new, old_signature, new_signature, types, inverter, reserved):
        self.old = old
        self.new = new
        self.old_signature = old_signature
        self.new_signature = new_signature
        self.inverter = inverter
        self.reserved = reserved
        self.plans = {}
        self.bases = {}
        self.realized = {}
        self.copies = {}
        self.inverted_old = {}
        self.cells = []
        self.nets = []
        self.cell_count = 0
        self.net_count = 0
        self.point = None
        self.window = []
        self.pairs = {}
        self.reused = {}
        self.added = {}
        self.opened = {}
        self.symmetries = {}
        self.index_old_nets()
        self.index_gates(types)

    # old nets by signature

    def key(self, row):
        return row[:2].tobytes()

    def index_old_nets(self):
        """Old nets that a new net may take: driven, not of the clock network,
        and not constant in the simulation."""
        old = self.old
        self.clocks = old.clock_nets()
        self.table = {}
        self.ties = {0: None, 1: None}
        for net, source in enumerate(old.driver):
            if source is None or net in self.clocks or source[0] == "const":
                continue
            row = self.old_signature[net]
            if isinstance(source[0], int) and old.cells[source[0]].type.kind == "tie":
                value = 1 if row[0] == ALL_ONES else 0
                if self.ties[value] is None:
                    self.ties[value] = net
                continue
            if not row.any() or (row == ALL_ONES).all():
                continue
            depth = old.level.get(source[0], 0) if isinstance(source[0], int) else 0
            self.table.setdefault(self.key(row), []).append(((net in old.open_nets, depth), net))
        for entries in self.table.values():
            entries.sort()

    def find(self, row):
        for _, net in self.table.get(self.key(row), ()):
            if np.array_equal(self.old_signature[net], row):
                return net
        return None

    # library cells by truth table

    def index_gates(self, types):
        """Truth tables of the logic cells of up to three inputs, for every
        order and phase of their inputs. Bit m of a table is the output for
        the inputs whose bits are set in m, the first input the highest."""
        suffix = self.inverter.name.rsplit("_", 1)[-1]
        usage = {}
        for cell in self.new.cells:
            usage[cell.master] = usage.get(cell.master, 0) + 1
        self.variants = {1: [], 2: [], 3: []}
        self.tie_masters = {}
        for cell_type in types.values():
            if cell_type.kind == "tie" and not cell_type.unsupported:
                value = int(cell_type.evaluate(cell_type.outputs[0], {})) & 1
                self.tie_masters.setdefault(value, cell_type)
            if cell_type.kind != "comb" or cell_type.unsupported or not 1 <= len(cell_type.inputs) <= 3:
                continue
            rank = (cell_type.name.rsplit("_", 1)[-1] != suffix, -usage.get(cell_type.name, 0), cell_type.name)
            width = len(cell_type.inputs)
            for pin in cell_type.outputs:
                table = self.truth_table(cell_type, pin)
                for order in permutations(range(width)):
                    for flips in range(1 << width):
                        variant = 0
                        for minterm in range(1 << width):
                            inputs = 0
                            for place, source in enumerate(order):
                                bit = (minterm >> (width - 1 - source)) & 1
                                bit ^= (flips >> (width - 1 - source)) & 1
                                inputs |= bit << (width - 1 - place)
                            variant |= ((table >> inputs) & 1) << minterm
                        pins = [cell_type.inputs[place] for place in sorted(range(width), key=lambda p: order[p])]
                        self.variants[width].append((rank, variant, flips, cell_type, pin, pins))
        for entries in self.variants.values():
            entries.sort(key=lambda entry: entry[0])

    def truth_table(self, cell_type, pin):
        width = len(cell_type.inputs)
        minterms = np.arange(1 << width, dtype=np.uint64)
        values = {}
        for place, name in enumerate(cell_type.inputs):
            bits = (minterms >> np.uint64(width - 1 - place)) & np.uint64(1)
            values[name] = np.where(bits == 1, ALL_ONES, np.uint64(0)).astype(np.uint64)
        result = cell_type.evaluate(pin, values)
        result = np.broadcast_to(result, minterms.shape)
        return sum(1 << minterm for minterm in range(1 << width) if result[minterm] & np.uint64(1))

    def symmetry(self, cell_type, pin):
        """Input phases that leave an output equal or complemented: (flips, phase)."""
        key = (cell_type.name, pin)
        if key not in self.symmetries:
            width = len(cell_type.inputs)
            found = [(0, 0)]
            if width <= 8:
                table = self.truth_table(cell_type, pin)
                size = 1 << width
                everything = (1 << size) - 1
                for flips in range(1, size):
                    moved = sum(((table >> (minterm ^ flips)) & 1) << minterm for minterm in range(size))
                    if moved == table:
                        found.append((flips, 0))
                    elif moved == table ^ everything:
                        found.append((flips, 1))
            self.symmetries[key] = found
        return self.symmetries[key]

    # the old cone of a changed point

    def set_window(self, old_net):
        """Old nets of the cone of the changed point, for rebuilding new nets
        as one cell over them."""
        old = self.old
        seen = {old_net}
        pending = [old_net]
        while pending:
            net = pending.pop()
            source = old.driver[net]
            if isinstance(source[0], int) and old.cells[source[0]].type.kind == "comb":
                cell = old.cells[source[0]]
                for pin, input_net in cell.pins.items():
                    if pin not in cell.type.outputs and input_net not in seen:
                        seen.add(input_net)
                        pending.append(input_net)
        usable = []
        for net in sorted(seen):
            row = self.old_signature[net]
            if net in self.clocks or old.driver[net][0] == "const" or not row.any() or (row == ALL_ONES).all():
                continue
            usable.append(net)
        self.window = usable
        self.rows = self.old_signature[usable] if usable else np.zeros((0, 1), dtype=np.uint64)
        first = self.rows[:, 0]
        self.pairs = {}
        for one in range(len(usable)):
            values = first[one] ^ first[one + 1:]
            for offset, value in enumerate(values.tolist()):
                self.pairs.setdefault(min(value, value ^ 0xFFFFFFFFFFFFFFFF), []).append((one, one + 1 + offset))

    def needed_table(self, rows, target):
        """Truth table that TARGET takes over ROWS, as (care, value) bit masks,
        or None where it is no function of them."""
        width = len(rows)
        care = 0
        value = 0
        for minterm in range(1 << width):
            mask = np.full(target.shape, ALL_ONES, dtype=np.uint64)
            for place, row in enumerate(rows):
                mask &= row if (minterm >> (width - 1 - place)) & 1 else ~row
            ones = (target & mask).any()
            zeros = (~target & mask).any()
            if ones and zeros:
                return None
            if ones or zeros:
                care |= 1 << minterm
                value |= int(bool(ones)) << minterm
        return care, value

    def old_phase_cost(self, net, flip):
        if not flip:
            return 0
        return 0 if self.find(~self.old_signature[net]) is not None else 1

    def best_gate(self, nets, target):
        """The cheapest single cell over old nets NETS that gives TARGET."""
        table = self.needed_table([self.old_signature[net] for net in nets], target)
        if table is None:
            return None
        care, value = table
        width = len(nets)
        best = None
        for rank, variant, flips, cell_type, pin, pins in self.variants[width]:
            if (variant ^ value) & care:
                continue
            cost = 1 + sum(self.old_phase_cost(net, (flips >> (width - 1 - place)) & 1)
                           for place, net in enumerate(nets))
            if best is None or cost < best[0]:
                best = (cost, ("gate", cell_type, pin, list(zip(pins, nets, [
                    (flips >> (width - 1 - place)) & 1 for place in range(width)]))))
        return best

    def resubstitute(self, target):
        """One cell over nets of the window that gives TARGET: parity of two or
        three nets by a table of pairs, else any function of two nets."""
        if not self.window:
            return None
        best = None
        first = int(target[0])
        rows = self.rows

        def consider(places):
            nonlocal best
            combined = rows[places[0]].copy()
            for place in places[1:]:
                combined ^= rows[place]
            if np.array_equal(combined, target) or np.array_equal(~combined, target):
                found = self.best_gate([self.window[place] for place in places], target)
                if found and (best is None or found[0] < best[0]):
                    best = found

        for pair in self.pairs.get(min(first, first ^ 0xFFFFFFFFFFFFFFFF), [])[:8]:
            consider(list(pair))
        firsts = rows[:, 0].tolist()
        for one, value in enumerate(firsts):
            rest = value ^ first
            for pair in self.pairs.get(min(rest, rest ^ 0xFFFFFFFFFFFFFFFF), [])[:8]:
                if one not in pair:
                    consider([one, *pair])
            if best is not None and best[0] == 1:
                return best

        # try any function of two nets, screened on the first word
        column = rows[:, 0]
        head = target[0]
        for one in range(len(self.window)):
            mixed = np.zeros(len(self.window), dtype=bool)
            for first_mask in (column[one], ~column[one]):
                for second_masks in (column, ~column):
                    mask = first_mask & second_masks
                    mixed |= ((head & mask) != 0) & ((~head & mask) != 0)
            for other in np.nonzero(~mixed)[0].tolist()[:16]:
                if other == one:
                    continue
                found = self.best_gate([self.window[one], self.window[other]], target)
                if found and (best is None or found[0] < best[0]):
                    best = found
                    if best[0] == 1:
                        return best
        return best

    # planning

    def constant(self, net):
        """The value of a new net driven by a tie cell or a literal, else None."""
        source = self.new.driver[net]
        if source[0] == "const":
            return source[1]
        if isinstance(source[0], int):
            cell = self.new.cells[source[0]]
            if cell.type.kind == "tie":
                return 1 if self.new_signature[net][0] == ALL_ONES else 0
            if cell.type.kind == "assign":
                return self.constant(cell.pins["A"])
        return None

    def inputs_of(self, cell):
        return [(pin, net) for pin, net in cell.pins.items() if pin not in cell.type.outputs]

    def plan(self, net, phase):
        key = (net, phase)
        if key not in self.plans:
            best = self.base(net, phase)
            other = self.base(net, 1 - phase)
            if other[0] + 1 < best[0]:
                best = (other[0] + 1, ("invert",))
            self.plans[key] = best
        return self.plans[key]

    def base(self, net, phase):
        """The cheapest way to build a new net in a phase without an inverter on its output."""
        key = (net, phase)
        if key in self.bases:
            return self.bases[key]
        impossible = (1 << 30, ("none",))
        row = self.new_signature[net]
        target = ~row if phase else row
        source = self.new.driver[net]
        value = self.constant(net)
        if value is not None:
            value ^= phase
            result = (0, ("old", self.ties[value])) if self.ties[value] is not None else (1, ("tie", value))
            self.bases[key] = result
            return result
        match = self.find(target)
        if source[0] == "port" and phase == 0:
            match = self.old.netlist.index[source[1]]
        if match is not None:
            self.bases[key] = (0, ("old", match))
            return self.bases[key]
        if not isinstance(source[0], int) or self.new.cells[source[0]].type.kind in ("reg", "macro"):
            if phase == 0:
                raise PatchFault(f"new net {self.new.netlist.nets[net]} ({self.new.describe(source)}) "
                                 f"matches no old net")
            self.bases[key] = impossible
            return impossible
        cell = self.new.cells[source[0]]
        if cell.type.kind == "assign":
            result = self.plan(cell.pins["A"], phase)
            self.bases[key] = (result[0], ("assign",))
            return self.bases[key]

        # copy the driver in a phase that its symmetry allows
        best = impossible
        self.bases[key] = impossible
        inputs = cell.type.inputs
        for flips, output_phase in self.symmetry(cell.type, source[1]):
            if output_phase != phase:
                continue
            cost = 1
            for place, pin in enumerate(inputs):
                flip = (flips >> (len(inputs) - 1 - place)) & 1
                cost += self.plan(cell.pins[pin], flip)[0]
            if cost < best[0]:
                best = (cost, ("copy", flips))
        if best[0] > 1:
            found = self.resubstitute(target)
            if found and found[0] < best[0]:
                best = found
        self.bases[key] = best
        return best

    # building

    def old_name(self, net):
        """Name of an old net, or of the net that an open output gets."""
        if net not in self.old.open_nets:
            return self.old.netlist.nets[net]
        if net not in self.opened:
            self.opened[net] = self.fresh_net()
        return self.opened[net]

    def use_old(self, net):
        name = self.old_name(net)
        shown = name
        if net in self.old.open_nets:
            shown = "{}/{} (open output, now {})".format(*self.old.open_nets[net], name)
        self.reused.setdefault(self.point, set()).add(shown)
        return name

    def fresh_net(self):
        while True:
            self.net_count += 1
            name = f"eco_net_{self.net_count}"
            if name not in self.reserved:
                self.nets.append(name)
                return name

    def add_cell(self, master, pins, origin):
        while True:
            self.cell_count += 1
            name = f"eco_cell_{self.cell_count}"
            if name not in self.reserved:
                break
        cell = {"name": name, "master": master, "pins": pins, "origin": origin}
        self.cells.append(cell)
        self.added.setdefault(self.point, []).append(cell)
        return cell

    def invert(self, name, origin="inverter"):
        result = self.fresh_net()
        self.add_cell(self.inverter.name, {self.inverter.inputs[0]: name, self.inverter.outputs[0]: result}, origin)
        return result

    def old_in_phase(self, net, flip):
        """An old net, or its complement: an old net that carries it, else an inverter."""
        if not flip:
            return self.use_old(net)
        opposite = self.find(~self.old_signature[net])
        if opposite is not None:
            return self.use_old(opposite)
        if net not in self.inverted_old:
            self.inverted_old[net] = self.invert(self.use_old(net))
        return self.inverted_old[net]

    def realize(self, net, phase=0):
        """Name of an old or added net that carries a new net in a phase."""
        key = (net, phase)
        if key in self.realized:
            return self.realized[key]
        _, choice = self.plan(net, phase)
        source = self.new.driver[net]
        kind = choice[0]
        if kind == "old":
            result = self.use_old(choice[1])
        elif kind == "tie":
            master = self.tie_masters.get(choice[1])
            if master is None:
                raise PatchFault(f"a constant {choice[1]} is needed, and no tie cell gives it")
            result = self.fresh_net()
            self.add_cell(master.name, {master.outputs[0]: result}, f"constant {choice[1]}")
        elif kind == "assign":
            result = self.realize(self.new.cells[source[0]].pins["A"], phase)
        elif kind == "invert":
            result = self.invert(self.realize(net, 1 - phase))
        elif kind == "gate":
            _, cell_type, pin, inputs = choice
            pins = {name: self.old_in_phase(old_net, flip) for name, old_net, flip in inputs}
            result = self.fresh_net()
            pins[pin] = result
            described = ", ".join(self.old_name(old_net) for _, old_net, _ in inputs)
            self.add_cell(cell_type.name, pins, f"one cell over {described}")
        elif kind == "copy":
            result = self.copy(net, choice[1])
        else:
            raise PatchFault(f"new net {self.new.netlist.nets[net]} cannot be built")
        self.realized[key] = result
        return result

    def copy(self, net, flips):
        """Copy the gate that drives a new net with its inputs in the given
        phases, once for all of its outputs."""
        number, pin = self.new.driver[net]
        cell = self.new.cells[number]
        key = (number, flips)
        if key not in self.copies:
            pins = {}
            inputs = cell.type.inputs
            for place, name in enumerate(inputs):
                if name not in cell.pins:
                    raise PatchFault(f"input {name} of new cell {cell.name} is unconnected")
                pins[name] = self.realize(cell.pins[name], (flips >> (len(inputs) - 1 - place)) & 1)
            origin = cell.name if not flips else f"{cell.name}, inputs inverted"
            self.copies[key] = self.add_cell(cell.master, pins, origin)
        copy = self.copies[key]
        result = copy["pins"].get(pin)
        if result is None:
            result = self.fresh_net()
            copy["pins"][pin] = result
        return result

    # a changed point

    def patch_point(self, key, new_net, old_net):
        """Build the new function of a point. The old function is kept when one
        cell over it and one net of the new cone gives the new function."""
        self.point = key
        self.set_window(old_net)
        cells = self.plan(new_net, 0)[0]
        best = self.keep_old_function(new_net, old_net)
        if best is None or best[0] >= cells:
            return self.realize(new_net, 0)
        _, net, cell_type, pin, old_pin, new_pin, old_flip, new_flip = best
        inputs = {old_pin: self.old_in_phase(old_net, old_flip), new_pin: self.realize(net, new_flip)}
        result = self.fresh_net()
        inputs[pin] = result
        self.add_cell(cell_type.name, inputs, f"old function gated by {self.new.netlist.nets[net]}")
        return result

    def keep_old_function(self, new_net, old_net):
        target = self.new_signature[new_net]
        old_row = self.old_signature[old_net]
        cone = []
        seen = {new_net}
        pending = [new_net]
        while pending:
            net = pending.pop()
            cone.append(net)
            source = self.new.driver[net]
            if isinstance(source[0], int) and self.new.cells[source[0]].type.kind in ("comb", "assign"):
                for _, input_net in self.inputs_of(self.new.cells[source[0]]):
                    if input_net not in seen:
                        seen.add(input_net)
                        pending.append(input_net)
        best = None
        for net in cone:
            row = self.new_signature[net]
            if self.constant(net) is not None or not row.any() or (row == ALL_ONES).all():
                continue
            table = self.needed_table([old_row, row], target)
            if table is None:
                continue
            care, value = table
            for rank, variant, flips, cell_type, pin, pins in self.variants[2]:
                if (variant ^ value) & care:
                    continue
                old_flip, new_flip = (flips >> 1) & 1, flips & 1
                cost = 1 + self.old_phase_cost(old_net, old_flip) + self.plan(net, new_flip)[0]
                if best is None or cost < best[0]:
                    best = (cost, net, cell_type, pin, pins[0], pins[1], old_flip, new_flip)
        return best


def sweep(old, connections, reused):
    """Remove the old cells that drive nothing once the changed pins have moved,
    repeatedly. Registers, macros, the clock network and ports stay, and so do
    the drivers of the old nets that added cells read (REUSED)."""
    clocks = old.clock_nets()
    loads = [set(entries) for entries in old.loads]
    for net in reused:
        loads[net].add(("added", None))
    for number, pin, net, previous in connections:
        loads[previous].discard((number, pin))
        if net is not None:
            loads[net].add((number, pin))
    removed = set()
    pending = [previous for _, _, _, previous in connections]
    while pending:
        net = pending.pop()
        if loads[net] or net in old.port_nets or net in clocks:
            continue
        source = old.driver[net]
        if not isinstance(source[0], int) or source[0] in removed:
            continue
        cell = old.cells[source[0]]
        if cell.type.kind not in ("comb", "tie"):
            continue
        outputs = [net for pin, net in cell.pins.items() if pin in cell.type.outputs]
        if any(loads[output] or output in old.port_nets or output in clocks for output in outputs):
            continue
        removed.add(source[0])
        for pin, input_net in cell.pins.items():
            if pin not in cell.type.outputs:
                loads[input_net].discard((source[0], pin))
                pending.append(input_net)
    dead_nets = set()
    for number in removed:
        cell = old.cells[number]
        for net in cell.pins.values():
            if not loads[net] and net not in old.port_nets:
                source = old.driver[net]
                if source is None or (isinstance(source[0], int) and source[0] in removed):
                    dead_nets.add(net)
    for _, _, _, previous in connections:
        source = old.driver[previous]
        if not loads[previous] and previous not in old.port_nets and \
                isinstance(source[0], int) and source[0] in removed:
            dead_nets.add(previous)
    return removed, dead_nets


# Patch application and check

def apply_patch(old, patch, types):
    """Apply the patch as written to a copy of the old netlist."""
    source = old.netlist
    netlist = Netlist(source.name, f"{source.path} (patched)")
    netlist.nets = list(source.nets)
    netlist.index = dict(source.index)
    netlist.ports = list(source.ports)
    netlist.buses = dict(source.buses)
    removed = set(patch["remove_cells"])
    names = {cell.name for cell in old.cells}
    missing = removed - names
    if missing:
        raise PatchFault(f"the patch removes cells that the old netlist lacks: {', '.join(sorted(missing)[:3])}")
    cells = []
    by_name = {}
    for cell in old.cells:
        if cell.name in removed:
            continue
        pins = {pin: net for pin, net in cell.pins.items() if net not in old.open_nets}
        copy = Cell(cell.name, cell.master, pins)
        copy.type = cell.type
        cells.append(copy)
        by_name[cell.name] = copy
    for name in patch["add_nets"]:
        if name in netlist.index:
            raise PatchFault(f"the patch adds net {name}, which the old netlist has")
        netlist.net(name)
    for entry in patch["add_cells"]:
        if entry["name"] in by_name:
            raise PatchFault(f"the patch adds cell {entry['name']}, which the old netlist has")
        if entry["master"] not in types:
            raise PatchFault(f"the patch adds a {entry['master']}, which no Liberty file defines")
        pins = {}
        for pin, net in entry["pins"].items():
            if net not in netlist.index:
                raise PatchFault(f"cell {entry['name']} of the patch uses net {net}, which does not exist")
            pins[pin] = netlist.index[net]
        copy = Cell(entry["name"], entry["master"], pins)
        copy.type = types[entry["master"]]
        cells.append(copy)
        by_name[copy.name] = copy
    for entry in patch["connect"]:
        cell = by_name.get(entry["inst"])
        opens = cell is not None and entry["previous"] is None and entry["pin"] in cell.type.outputs
        if cell is None or entry["pin"] not in cell.pins and not opens:
            raise PatchFault(f"the patch moves pin {entry['inst']}/{entry['pin']}, which does not exist")
        if entry["net"] not in netlist.index:
            raise PatchFault(f"the patch moves {entry['inst']}/{entry['pin']} to net {entry['net']}, "
                             f"which does not exist")
        cell.pins[entry["pin"]] = netlist.index[entry["net"]]
    netlist.cells = cells
    try:
        patched = Design(netlist, types, physical=old.physical)
    except PatchError as error:
        raise PatchFault(f"the patched netlist is broken: {error}")

    used = set()
    for cell in cells:
        used.update(cell.pins.values())
    for name in patch["remove_nets"]:
        number = netlist.index.get(name)
        if number is None:
            raise PatchFault(f"the patch removes net {name}, which does not exist")
        if number in used or number in patched.port_nets:
            raise PatchFault(f"the patch removes net {name}, which still has pins")
    for cell in cells:
        if cell.name.startswith("eco_cell_"):
            for pin in cell.type.inputs:
                if pin not in cell.pins:
                    raise PatchFault(f"input {pin} of added cell {cell.name} is unconnected")
    return patched


# Patched netlist

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BUS_BIT = re.compile(r"(.+)\[(\d+)\]")


def write_netlist(path, design):
    """Write a design as a flat Verilog netlist, for a proof of the patch
    before it is laid out."""
    netlist = design.netlist

    def name_of(name):
        return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "

    def net_of(net):
        name = netlist.nets[net]
        if name in CONSTANT_NETS:
            return name
        match = BUS_BIT.fullmatch(name)
        if match and match.group(1) in netlist.buses:
            return f"{name_of(match.group(1))}[{match.group(2)}]"
        return name_of(name)

    ports = []
    directions = {}
    for bit, direction in netlist.ports:
        match = BUS_BIT.fullmatch(bit)
        base = match.group(1) if match and match.group(1) in netlist.buses else bit
        if base not in directions:
            ports.append(base)
            directions[base] = direction
    used = set()
    for cell in design.cells:
        used.update(cell.pins.values())
    wires = set()
    for net in used:
        name = netlist.nets[net]
        match = BUS_BIT.fullmatch(name)
        base = match.group(1) if match and match.group(1) in netlist.buses else name
        if base not in directions and name not in CONSTANT_NETS:
            wires.add(base)

    lines = ["// Patched netlist, written by scripts/eco_patch.py", "",
             f"module {name_of(netlist.name)} ({', '.join(name_of(port) for port in ports)});"]
    for port in ports:
        span = netlist.buses.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f" {directions[port]}{width} {name_of(port)};")
    for wire in sorted(wires):
        span = netlist.buses.get(wire)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f" wire{width} {name_of(wire)};")
    lines.append("")
    for cell in design.cells:
        if cell.type.kind == "assign":
            lines.append(f" assign {net_of(cell.pins['Y'])} = {net_of(cell.pins['A'])};")
            continue
        connections = []
        done = set()
        for pin in cell.type.inputs + cell.type.outputs:
            bus = next((name for name, bits in cell.type.buses.items() if pin in bits), None)
            if bus is None and pin in cell.pins:
                connections.append(f".{pin}({net_of(cell.pins[pin])})")
            elif bus is not None and bus not in done:
                done.add(bus)
                bits = cell.type.buses[bus]
                if any(bit in cell.pins for bit in bits):
                    if not all(bit in cell.pins for bit in bits):
                        raise PatchFault(f"bus {bus} of {cell.name} is partly connected")
                    connections.append(f".{bus}({{{', '.join(net_of(cell.pins[bit]) for bit in bits)}}})")
        lines.append(f" {cell.master} {name_of(cell.name)} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Reports

def write_report(path, patch, points, reused, added, removed_masters, timing):
    lines = ["Functional ECO patch", "", f"old netlist: {patch['old']}", f"new netlist: {patch['new']}", ""]
    summary = patch["summary"]
    for label, key in (("changed points", "changed_points"), ("cells added", "cells_added"),
                       ("cells removed", "cells_removed"), ("nets added", "nets_added"),
                       ("nets removed", "nets_removed"), ("nets touched", "nets_touched")):
        lines.append(f"{label:<16} {summary[key]:>6}")
    lines.append("")
    lines.append("Old nets are reused where their signature on the random patterns equals that of the new")
    lines.append("net. Only the formal equivalence check of the patched netlist proves the reuse.")
    lines.append("")
    for key, net in points:
        lines.append(f"{key}: D to {net}")
        cells = added.get(key, [])
        if cells:
            for cell in cells:
                lines.append(f"  adds    {cell['name']:<14} {cell['master']:<24} from {cell['origin']}")
        else:
            lines.append("  adds    nothing")
        for name in sorted(reused.get(key, ())):
            lines.append(f"  reuses  {name}")
    lines.append("")
    lines.append(f"cells removed: {len(removed_masters)}")
    for name, master in removed_masters:
        lines.append(f"  {name:<40} {master}")
    lines.append("")
    for label, seconds in timing:
        lines.append(f"{label:<28} {seconds:6.1f} s")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compute a functional ECO patch of a routed netlist.")
    parser.add_argument("--old", required=True, help="routed netlist of the released design")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", default="rast_lane")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns, a multiple of 64")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=["scan_en=0"], metavar="PORT=VALUE")
    parser.add_argument("--ignore-output", action="append", default=["scan_out*"], metavar="PATTERN")
    parser.add_argument("--inverter", help="inverter cell for complemented nets (default: the new "
                                           "netlist's most common one)")
    parser.add_argument("--out", required=True, help="JSON patch to write")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--netlist", help="patched netlist to write, once the patch has passed its check")
    parser.add_argument("--test-corrupt", action="store_true",
                        help="test only: move the first changed pin to an input of the first added cell, "
                             "so that the self-check must fail")
    args = parser.parse_args()

    try:
        return run(args)
    except PatchFault as fault:
        print(f"eco patch: FAIL: {fault}", flush=True)
        return 1
    except PatchError as error:
        print(f"eco patch: cannot run: {error}", flush=True)
        return 2


def run(args):
    started = time.time()
    timing = []

    # Allow deep recursion, because the walk back through an adder follows its
    # carry chain one call a bit.
    sys.setrecursionlimit(100000)
    if args.patterns <= 0 or args.patterns % 64:
        raise PatchError("--patterns must be a positive multiple of 64")
    words = args.patterns // 64

    # Remove the outputs of an earlier run, so that a failed run leaves no patch behind.
    for path in (args.out, args.report, args.netlist):
        if path:
            Path(path).unlink(missing_ok=True)
    held = {}
    for entry in args.hold:
        port, _, value = entry.partition("=")
        if value not in ("0", "1"):
            raise PatchError(f"--hold {entry}: the value must be 0 or 1")
        held[port] = int(value)

    # read both netlists and their cells
    progress(f"reading the old netlist {args.old}")
    old_netlist = read_netlist(args.old, args.top)
    progress(f"reading the new netlist {args.new}")
    new_netlist = read_netlist(args.new, args.top)
    masters = {cell.master for cell in old_netlist.cells + new_netlist.cells} - {"assign"}
    if args.inverter:
        masters.add(args.inverter)
    progress(f"reading {len(masters)} cells from {len(args.liberty)} Liberty files")
    types = read_liberty(args.liberty, masters)
    old = Design(old_netlist, types, open_outputs=True)
    new = Design(new_netlist, types)
    for design in (old, new):
        kinds = {}
        for cell in design.cells:
            kinds[cell.type.kind] = kinds.get(cell.type.kind, 0) + 1
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        progress(f"{design.netlist.path}: {len(design.netlist.nets)} nets, {counts}, "
                 f"{len(design.physical)} without pins")
    for port in held:
        if port not in old.inputs or port not in new.inputs:
            raise PatchError(f"--hold {port}: no such input in both netlists")
    timing.append(("read", time.time() - started))

    # match registers, macros and ports
    old_points = old.compare_points(args.ignore_output)
    new_points = new.compare_points(args.ignore_output)
    matched = match_state(old, new, old_points, new_points)
    progress(f"{plural(len(matched), 'register')} matched by name, {plural(len(new_points), 'compare point')}")

    # simulate both netlists
    step = time.time()
    keys = set(old.free_variables(held)) | set(new.free_variables(held))
    patterns = random_patterns(keys, words, args.seed)
    progress(f"simulating {args.patterns} patterns of {len(keys)} free variables, seed {args.seed}")
    old_signature = simulate(old, patterns, words, held)
    new_signature = simulate(new, patterns, words, held)
    data_pin_check(old, old_signature)
    data_pin_check(new, new_signature)
    changed = compare(old, new, old_signature, new_signature, old_points, new_points)
    timing.append(("simulation", time.time() - step))
    progress(f"changed compare points: {len(changed)}")
    for key in changed:
        progress(f"  {key}")
    if not changed:
        raise PatchFault("no compare point differs, so there is nothing to patch")
    for key in changed:
        if key.startswith("port:"):
            raise PatchError(f"{key} differs, and a changed output port is not patched by this script")

    # rebuild each changed point
    step = time.time()
    if args.inverter:
        inverter = types[args.inverter]
    else:
        inverters = {}
        for cell in new.cells:
            if cell.type.kind == "comb" and len(cell.type.inputs) == 1 and len(cell.type.outputs) == 1:
                one = np.array([0x5], dtype=np.uint64)
                if cell.type.evaluate(cell.type.outputs[0], {cell.type.inputs[0]: one})[0] == ~one[0]:
                    inverters[cell.master] = inverters.get(cell.master, 0) + 1
        if not inverters:
            raise PatchError("the new netlist has no inverter to copy; name one with --inverter")
        inverter = types[max(sorted(inverters), key=inverters.get)]
    reserved = set(old.netlist.index) | {cell.name for cell in old.cells}
    patcher = Patcher(old, new, old_signature, new_signature, types, inverter, reserved)
    old_macros = old.macros()
    connections = []
    points = []
    for key in changed:
        kind, number = old_points[key]
        if kind == "reg":
            old_cell = old.cells[number]
            new_cell = new.cells[new_points[key][1]]
            pin = old_cell.type.data_pin
            new_net = new_cell.pins[new_cell.type.data_pin]
        else:
            instance, pin = key[len("macro:"):].rsplit("/", 1)
            number = old_macros[instance]
            old_cell = old.cells[number]
            new_net = new_points[key][1]
        net_name = patcher.patch_point(key, new_net, old_cell.pins[pin])
        net = old.netlist.index.get(net_name)
        connections.append((number, pin, net, old_cell.pins[pin]))
        points.append((key, net_name))
        added = len(patcher.added.get(key, []))
        progress(f"{key}: {plural(added, 'cell')} added, {plural(len(patcher.reused.get(key, ())), 'old net')} "
                 f"reused")

    # sweep what is dead
    read_by_added = {old.netlist.index[name] for cell in patcher.cells for name in cell["pins"].values()
                     if name in old.netlist.index}
    read_by_added |= set(patcher.opened)
    removed, dead_nets = sweep(old, connections, read_by_added)
    timing.append(("patch", time.time() - step))
    progress(f"{plural(len(patcher.cells), 'cell')} added, {plural(len(removed), 'cell')} removed")

    # write the patch as the routed database names it
    old_names = old.netlist.nets
    touched = set(patcher.nets)
    for cell in patcher.cells:
        touched.update(cell["pins"].values())
    for number, pin, net, previous in connections:
        touched.add(old_names[previous])
    for number in removed:
        touched.update(old_names[net] for net in old.cells[number].pins.values() if net not in old.open_nets)
    check_seed = args.seed + 1000
    patch = {
        "old": str(args.old),
        "new": str(args.new),
        "patterns": args.patterns,
        "seeds": [args.seed, check_seed],
        "changed": [key.split(":", 1)[1] for key in changed],
        "add_nets": list(patcher.nets),
        "add_cells": [{"name": cell["name"], "master": cell["master"], "pins": cell["pins"]}
                      for cell in patcher.cells],
        "connect": [{"inst": old.open_nets[net][0], "pin": old.open_nets[net][1], "net": name, "previous": None}
                    for net, name in patcher.opened.items()]
        + [{"inst": old.cells[number].name, "pin": pin, "net": name, "previous": old_names[previous]}
           for (number, pin, _, previous), (_, name) in zip(connections, points)],
        "remove_cells": sorted(old.cells[number].name for number in removed),
        "remove_nets": sorted(old_names[net] for net in dead_nets if net not in old.open_nets),
    }
    patch["summary"] = {
        "changed_points": len(changed),
        "cells_added": len(patch["add_cells"]),
        "cells_removed": len(patch["remove_cells"]),
        "nets_added": len(patch["add_nets"]),
        "nets_removed": len(patch["remove_nets"]),
        "nets_touched": len(touched),
    }

    # Corrupt the patch on request, to show that the check below catches it.
    if args.test_corrupt:
        first = next(entry for entry in patch["connect"] if entry["previous"] is not None)
        cell = patch["add_cells"][0]
        wrong = next(net for pin, net in cell["pins"].items() if pin in types[cell["master"]].inputs)
        progress(f"test only: moving {first['inst']}/{first['pin']} to {wrong}, an input of {cell['name']}")
        first["net"] = wrong

    # check the patch as written on fresh patterns
    step = time.time()
    patched = apply_patch(old, patch, types)
    progress(f"checking the patched netlist on {args.patterns} fresh patterns, seed {check_seed}")
    patterns = random_patterns(keys, words, check_seed)
    patched_signature = simulate(patched, patterns, words, held)
    new_signature = simulate(new, patterns, words, held)
    patched_points = patched.compare_points(args.ignore_output)
    if set(patched_points) != set(old_points):
        raise PatchFault("the patched netlist lost or gained compare points")
    still = compare(patched, new, patched_signature, new_signature, patched_points, new_points)
    timing.append(("check", time.time() - step))
    if still:
        raise PatchFault(f"compare points of the patched netlist that still differ from the new netlist: "
                         f"{len(still)}, {', '.join(still[:5])}")
    progress(f"all {len(patched_points)} compare points of the patched netlist equal the new netlist")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    if args.netlist:
        write_netlist(args.netlist, patched)
        progress(f"wrote the patched netlist {args.netlist}")
    timing.append(("total", time.time() - started))
    removed_masters = sorted((old.cells[number].name, old.cells[number].master) for number in removed)
    write_report(args.report, patch, points, patcher.reused, patcher.added, removed_masters, timing)
    summary = patch["summary"]
    progress(f"wrote {args.out} and {args.report}: {plural(summary['changed_points'], 'point')}, "
             f"{plural(summary['cells_added'], 'cell')} added, {summary['cells_removed']} removed, "
             f"{plural(summary['nets_touched'], 'net')} touched, {time.time() - started:.0f} s")
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
