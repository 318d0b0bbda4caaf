#!/usr/bin/env python3
# ==============================================================================
# check_reset_domains.py
# Reset domain crossing check on a gate-level netlist
# ==============================================================================

import argparse
import os
import re
import sys
import time
from collections import defaultdict

STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{cell}_typ_1p20V_25C.lib"
MACRO_PREFIX = "RM_IHPSG13_"
DOMAINS = ("lane_clk:lane_rst_n", "link_clk:link_rst_n")
HELD_LOW = ("test_mode", "scan_en")
TEST_OUTPUTS = ("scan_out",)
CONST0 = "$const0"
CONST1 = "$const1"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------ liberty
class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("", [])
    stack = [root]
    position = 0
    count = len(tokens)
    try:
        while position < count:
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                continue
            if token == ";":
                position += 1
                continue
            following = tokens[position + 1]
            if following == ":":
                value = tokens[position + 2].strip('"')
                stack[-1].attrs[token] = value
                position += 3
                continue
            if following != "(":
                raise CheckError(f"{path}: cannot read Liberty near '{token} {following}'")
            end = tokens.index(")", position + 2)
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
    except (IndexError, ValueError):
        raise CheckError(f"{path}: Liberty ends early")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: no library group")
    return libraries[0]


# ------------------------------------------------------------------ boolean functions
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Liberty function as a nested tuple, with its variable names."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = peek()
        index[0] += 1
        return token

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")"):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index[0] != len(tokens):
        raise CheckError(f"cannot read function '{text}'")
    names = []

    def collect(node):
        if node[0] == "var":
            if node[1] not in names:
                names.append(node[1])
        else:
            for child in node[1:]:
                if isinstance(child, tuple):
                    collect(child)

    collect(tree)
    return tree, names


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """Truth table of a Liberty expression over the cell pins it names."""

    def __init__(self, text, pins):
        tree, names = parse_function(text)
        self.text = text
        self.inputs = tuple(names)
        unknown = [name for name in self.inputs if name not in pins]
        if unknown:
            raise CheckError(f"function '{text}' names unknown pins {unknown}")
        self.table = []
        for row in range(1 << len(self.inputs)):
            values = {name: (row >> bit) & 1 for bit, name in enumerate(self.inputs)}
            self.table.append(evaluate(tree, values))
        self.cache = {}

    def sense(self, known):
        """Constant value (or None) and the inputs that still matter, given known input values."""
        result = self.cache.get(known)
        if result is not None:
            return result
        free = [bit for bit, value in enumerate(known) if value is None]
        base = 0
        for bit, value in enumerate(known):
            if value:
                base |= 1 << bit
        rows = [base]
        for bit in free:
            rows += [row | (1 << bit) for row in rows]
        outputs = {self.table[row] for row in rows}
        relevant = []
        for bit, value in enumerate(known):
            if value is None and any(self.table[row] != self.table[row | (1 << bit)] for row in rows):
                relevant.append(self.inputs[bit])
        constant = outputs.pop() if len(outputs) == 1 else None
        result = (constant, tuple(relevant))
        self.cache[known] = result
        return result


# ------------------------------------------------------------------ cell models
class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind            # comb, flop, icg or macro
        self.inputs = set()
        self.outputs = set()
        self.functions = {}         # comb output pin -> Function
        self.state_outputs = set()
        self.clock = None
        self.data = None
        self.clear = None
        self.preset = None
        self.clock_pin = None
        self.out_pin = None
        self.clock_pins = set()
        self.related = {}


def read_stdcells(path):
    cells = {}
    for group in read_liberty(path).children("cell"):
        name = group.args[0]
        pins = {}
        for pin in group.children("pin"):
            for pin_name in pin.args:
                pins[pin_name] = pin
        sequential = group.children("ff") + group.children("latch")
        if group.attrs.get("clock_gating_integrated_cell"):
            cell = Cell(name, "icg")
        elif sequential:
            cell = Cell(name, "flop")
        else:
            cell = Cell(name, "comb")
        for pin_name, pin in pins.items():
            direction = pin.attrs.get("direction")
            if direction == "input":
                cell.inputs.add(pin_name)
            elif direction == "output":
                cell.outputs.add(pin_name)
            elif direction == "internal":
                continue
            else:
                cell.kind = "unsupported"
            if "three_state" in pin.attrs:
                cell.kind = "unsupported"
        if cell.kind == "icg":
            for pin_name, pin in pins.items():
                if pin.attrs.get("clock_gate_clock_pin") == "true":
                    cell.clock_pin = pin_name
                if pin.attrs.get("clock_gate_out_pin") == "true":
                    cell.out_pin = pin_name
            if not cell.clock_pin or not cell.out_pin:
                cell.kind = "unsupported"
        elif cell.kind == "flop":
            if len(sequential) != 1:
                cell.kind = "unsupported"
            else:
                state = sequential[0]
                internal = tuple(state.args)
                if state.kind == "ff":
                    clock_text = state.attrs.get("clocked_on")
                    data_text = state.attrs.get("next_state")
                else:
                    clock_text = state.attrs.get("enable")
                    data_text = state.attrs.get("data_in")
                if not clock_text or not data_text:
                    raise CheckError(f"{name}: sequential group without clock or data")
                cell.clock = Function(clock_text, cell.inputs)
                cell.data = Function(data_text, cell.inputs)
                if "clear" in state.attrs:
                    cell.clear = Function(state.attrs["clear"], cell.inputs)
                if "preset" in state.attrs:
                    cell.preset = Function(state.attrs["preset"], cell.inputs)
                for pin_name in cell.outputs:
                    text = pins[pin_name].attrs.get("function", "")
                    if not any(var in re.findall(r"\w+", text) for var in internal):
                        cell.kind = "unsupported"
                    cell.state_outputs.add(pin_name)
        elif cell.kind == "comb":
            for pin_name in cell.outputs:
                text = pins[pin_name].attrs.get("function")
                if text is None:
                    cell.kind = "unsupported"
                    break
                cell.functions[pin_name] = Function(text, cell.inputs)
        cells[name] = cell
    if not cells:
        raise CheckError(f"{path}: no cells")
    return cells


def read_macro(path, name):
    library = read_liberty(path)
    groups = [group for group in library.children("cell") if group.args[:1] == [name]]
    if len(groups) != 1:
        raise CheckError(f"{path}: no cell {name}")
    cell = Cell(name, "macro")
    for group in groups[0].children("pin") + groups[0].children("bus"):
        pin_name = group.args[0]
        direction = group.attrs.get("direction")
        if direction == "input":
            cell.inputs.add(pin_name)
        elif direction == "output":
            cell.outputs.add(pin_name)
        else:
            raise CheckError(f"{path}: pin {pin_name} of {name} has direction {direction}")
        if group.attrs.get("clock") == "true":
            cell.clock_pins.add(pin_name)
        for timing in group.groups:
            for arc in [timing] + timing.groups:
                if arc.kind == "timing" and arc.attrs.get("timing_type", "").startswith("setup"):
                    cell.related[pin_name] = arc.attrs.get("related_pin")
    if not cell.clock_pins:
        raise CheckError(f"{path}: {name} has no clock pin")
    return cell


# ------------------------------------------------------------------ netlist
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|[^\s\w]")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
SUPPLIES = {"supply0": 0, "supply1": 1}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}             # name -> direction
        self.ranges = {}            # vector name -> (msb, lsb)
        self.instances = []         # [name, cell type, {pin: [bits]}]
        self.assigns = []           # (lhs bits, rhs bits)
        self.supplies = {}          # net -> 0 or 1


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return [None] * width
    value = int(digits, base)
    return [CONST1 if (value >> bit) & 1 else CONST0 for bit in reversed(range(width))]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if position >= count or tokens[position] != value:
            found = tokens[position] if position < count else "end of file"
            raise CheckError(f"{path}: expected '{value}' but found '{found}'")
        position += 1

    def number():
        nonlocal position
        token = tokens[position]
        if not token.isdigit():
            raise CheckError(f"{path}: expected a number, found '{token}'")
        position += 1
        return int(token)

    def span():
        msb = number()
        expect(":")
        lsb = number()
        expect("]")
        return msb, lsb

    def bits_of(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            bits = []
            while True:
                if tokens[position] == "}":
                    position += 1
                    return bits
                bits += expression()
                if tokens[position] == ",":
                    position += 1
        if "'" in token:
            return constant_bits(token)
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            raise CheckError(f"{path}: cannot read connection '{token}'")
        if position < count and tokens[position] == "[":
            position += 1
            first = number()
            if tokens[position] == ":":
                position += 1
                last = number()
                expect("]")
                return bits_of(token, first, last)
            expect("]")
            return [f"{token}[{first}]"]
        if token in netlist.ranges:
            return bits_of(token, *netlist.ranges[token])
        return [token]

    def statements():
        nonlocal position
        while position < count:
            token = tokens[position]
            if token == "module":
                if netlist.module is not None:
                    raise CheckError(f"{path}: more than one module, the netlist is not flat")
                netlist.module = tokens[position + 1]
                position += 2
                if tokens[position] == "#":
                    raise CheckError(f"{path}: module parameters are not supported")
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] in DECLARATIONS:
                        raise CheckError(f"{path}: ANSI port lists are not supported")
                    position += 1
                position += 1
                expect(";")
            elif token == "endmodule":
                position += 1
            elif token in DECLARATIONS:
                position += 1
                while tokens[position] in ("wire", "reg", "signed"):
                    position += 1
                vector = None
                if tokens[position] == "[":
                    position += 1
                    vector = span()
                while True:
                    name = tokens[position]
                    position += 1
                    if vector:
                        netlist.ranges[name] = vector
                    if token in ("input", "output", "inout"):
                        netlist.ports[name] = token
                    if token in SUPPLIES:
                        netlist.supplies[name] = SUPPLIES[token]
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)} bits")
                netlist.assigns.append((left, right))
            else:
                cell_type = token
                position += 1
                if tokens[position] == "#":
                    raise CheckError(f"{path}: parameters on instance of {cell_type} are not supported")
                name = tokens[position]
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise CheckError(f"{path}: instance {name} connects pins by position")
                    pin = tokens[position + 1]
                    position += 2
                    expect("(")
                    bits = [] if tokens[position] == ")" else expression()
                    expect(")")
                    if pin in pins:
                        raise CheckError(f"{path}: pin {pin} of {name} is connected twice")
                    pins[pin] = bits
                position += 1
                expect(";")
                netlist.instances.append((name, cell_type, pins))
            if position > count:
                break

    try:
        statements()
    except IndexError:
        raise CheckError(f"{path}: netlist ends early")
    if netlist.module is None:
        raise CheckError(f"{path}: no module")
    return netlist


def shown(name):
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------ connectivity
class Design:
    def __init__(self, netlist, cells, domains):
        self.netlist = netlist
        self.cells = cells
        self.domains = domains                      # clock port -> reset port
        self.driver = {}                            # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)              # net -> [(instance, pin)]
        self.pins = []                              # instance -> {pin: net}
        self.types = []
        self.names = []
        self.constant = {}
        self.errors = []
        self.build()

    def drive(self, net, source):
        if net in (CONST0, CONST1):
            raise CheckError(f"constant driven by {source}")
        if net in self.driver:
            raise CheckError(f"net {shown(net)} has two drivers")
        self.driver[net] = source

    def build(self):
        netlist = self.netlist
        self.output_bits = {}
        for name, direction in netlist.ports.items():
            if direction == "inout":
                raise CheckError(f"inout port {name} is not supported")
            vector = netlist.ranges.get(name)
            bits = ([f"{name}[{bit}]" for bit in range(min(vector), max(vector) + 1)] if vector else [name])
            for bit in bits:
                if direction == "input":
                    self.drive(bit, ("port", name))
                else:
                    self.output_bits[bit] = name
        for clock_port in self.domains:
            for port in (clock_port, self.domains[clock_port]):
                if netlist.ports.get(port) != "input":
                    raise CheckError(f"no input port {port}")

        unknown = defaultdict(int)
        for index, (name, cell_type, connections) in enumerate(netlist.instances):
            cell = self.cells.get(cell_type)
            self.names.append(name)
            self.types.append(cell)
            pins = {}
            self.pins.append(pins)
            if cell is None or cell.kind == "unsupported":
                unknown[cell_type] += 1
                continue
            for pin, bits in connections.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CheckError(f"{shown(name)}: {cell_type} has no pin {pin}")
                if cell.kind != "macro" and len(bits) != 1:
                    raise CheckError(f"{shown(name)}: pin {pin} is connected to {len(bits)} bits")
                for bit in bits:
                    if bit is None:
                        continue
                    if pin in cell.outputs:
                        self.drive(bit, (index, pin))
                    else:
                        self.loads[bit].append((index, pin))
                if cell.kind != "macro" and bits and bits[0] is not None:
                    pins[pin] = bits[0]
                elif cell.kind == "macro":
                    pins[pin] = [bit for bit in bits if bit is not None]
        if unknown:
            listed = ", ".join(f"{cell_type} ({number})" for cell_type, number in sorted(unknown.items()))
            raise CheckError(f"instances of unknown or unsupported cells: {listed}")

        # assignments act as buffers
        buffer = Cell("assign", "comb")
        buffer.inputs = {"A"}
        buffer.outputs = {"Y"}
        buffer.functions["Y"] = Function("A", {"A"})
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                index = len(self.names)
                self.names.append(f"assign {shown(target)}")
                self.types.append(buffer)
                self.pins.append({"Y": target, "A": source})
                self.drive(target, (index, "Y"))
                if source is not None:
                    self.loads[source].append((index, "A"))

    # ---------------------------------------------------------------- constants
    def known(self, index, function):
        pins = self.pins[index]
        return tuple(self.constant.get(pins.get(pin)) for pin in function.inputs)

    def propagate_constants(self, held_low):
        self.constant = {CONST0: 0, CONST1: 1}
        self.constant.update(self.netlist.supplies)
        for name in held_low:
            if self.netlist.ports.get(name) != "input":
                raise CheckError(f"no input port {name} to hold at 0")
            self.constant[name] = 0
        pending = [index for index, cell in enumerate(self.types) if cell.kind == "comb"]
        while pending:
            index = pending.pop()
            cell = self.types[index]
            for pin, function in cell.functions.items():
                net = self.pins[index].get(pin)
                if net is None or net in self.constant:
                    continue
                value, _ = function.sense(self.known(index, function))
                if value is not None:
                    self.constant[net] = value
                    pending += [load for load, _ in self.loads[net] if self.types[load].kind == "comb"]

    def relevant(self, index, function):
        return function.sense(self.known(index, function))

    # ---------------------------------------------------------------- backward tracing
    def sources(self, net, memo, through_icg, what):
        """Start points of the cone behind a net: ports and outputs of sequential cells."""
        if net in memo:
            found = memo[net]
            if found is None:
                raise CheckError(f"{what} loop through {shown(net)}")
            return found
        if net in self.constant:
            memo[net] = frozenset()
            return memo[net]
        source = self.driver.get(net)
        if source is None:
            raise CheckError(f"{what} net {shown(net)} has no driver")
        if source[0] == "port":
            memo[net] = frozenset([("port", source[1])])
            return memo[net]
        index, pin = source
        cell = self.types[index]
        memo[net] = None
        try:
            if cell.kind == "comb":
                _, inputs = self.relevant(index, cell.functions[pin])
                found = set()
                for name in inputs:
                    if name not in self.pins[index]:
                        raise CheckError(f"input {name} of {shown(self.names[index])} is open")
                    found |= self.sources(self.pins[index][name], memo, through_icg, what)
                result = frozenset(found)
            elif cell.kind == "icg" and through_icg:
                clock = self.pins[index].get(cell.clock_pin)
                if clock is None:
                    raise CheckError(f"clock gate {shown(self.names[index])} has no clock")
                result = self.sources(clock, memo, through_icg, what)
            else:
                result = frozenset([("cell", index)])
        except CheckError:
            del memo[net]
            raise
        memo[net] = result
        return result

    # ---------------------------------------------------------------- forward tracing
    def sinks(self, nets):
        """Pins of sequential cells, macros and ports reached combinationally from the nets."""
        found = set()
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in self.output_bits:
                found.add(("port", self.output_bits[net], None))
            for index, pin in self.loads.get(net, ()):
                cell = self.types[index]
                if cell.kind == "comb":
                    for output, function in cell.functions.items():
                        target = self.pins[index].get(output)
                        if target is None or target in seen:
                            continue
                        if pin in self.relevant(index, function)[1]:
                            seen.add(target)
                            stack.append(target)
                elif cell.kind == "flop":
                    role = self.flop_role(index, pin)
                    if role:
                        found.add((role, index, pin))
                elif cell.kind == "icg":
                    found.add(("clock" if pin == cell.clock_pin else "gate", index, pin))
                else:
                    found.add(("macro", index, pin))
        return found

    def flop_role(self, index, pin):
        cell = self.types[index]
        if pin in self.relevant(index, cell.data)[1]:
            return "data"
        if pin in self.relevant(index, cell.clock)[1]:
            return "clock"
        for function in (cell.clear, cell.preset):
            if function and pin in self.relevant(index, function)[1]:
                return "reset"
        return None

    def output_nets(self, index):
        cell = self.types[index]
        return [net for pin, net in self.pins[index].items() if pin in cell.state_outputs]

    def single_load(self, index):
        """The one flop whose data the output of a flop feeds, through buffers only, else None."""
        targets = []
        stack = list(self.output_nets(index))
        seen = set(stack)
        while stack:
            net = stack.pop()
            # Scan outputs carry nothing in functional mode.
            port = self.output_bits.get(net)
            if port is not None and port not in TEST_OUTPUTS:
                return None
            for load, pin in self.loads.get(net, ()):
                cell = self.types[load]
                if cell.kind == "comb":
                    paths = [(output, function) for output, function in cell.functions.items()
                             if pin in self.relevant(load, function)[1]]
                    if not paths:
                        continue
                    for output, function in paths:
                        if len(self.relevant(load, function)[1]) != 1:
                            return None
                        target = self.pins[load].get(output)
                        if target is not None and target not in seen:
                            seen.add(target)
                            stack.append(target)
                elif cell.kind == "flop":
                    role = self.flop_role(load, pin)
                    if role == "data":
                        targets.append(load)
                    elif role:
                        return None
                else:
                    return None
        return targets[0] if len(targets) == 1 else None


# ------------------------------------------------------------------ reset synchronizer chains
class Chain:
    def __init__(self, stages, domain, sources):
        self.stages = stages
        self.domain = domain
        self.sources = sources
        self.own = False
        self.stretcher = False

    @property
    def output(self):
        return self.stages[-1]


def check(design):
    flops = [index for index, cell in enumerate(design.types) if cell.kind == "flop"]
    macros = [index for index, cell in enumerate(design.types) if cell.kind == "macro"]
    reset_of_domain = design.domains
    domain_of_reset = {reset: clock for clock, reset in reset_of_domain.items()}

    # ---------------------------------------------------------------- clock domains
    clock_memo = {}
    domain = {}
    for index in flops:
        cell = design.types[index]
        value, pins = design.relevant(index, cell.clock)
        try:
            roots = set()
            for pin in pins:
                roots |= design.sources(design.pins[index][pin], clock_memo, True, "clock")
            bad = [root for root in roots if root[0] != "port" or root[1] not in reset_of_domain]
            if bad or len(roots) != 1:
                named = sorted(shown(root[1]) if root[0] == "port" else shown(design.names[root[1]])
                               for root in roots) or ["a constant"]
                raise CheckError(f"clock of {shown(design.names[index])} comes from {', '.join(named)}")
            domain[index] = next(iter(roots))[1]
        except (CheckError, KeyError) as error:
            design.errors.append(str(error) if isinstance(error, CheckError)
                                 else f"clock pin of {shown(design.names[index])} is not connected")
    macro_domains = {}
    for index in macros:
        cell = design.types[index]
        macro_domains[index] = {}
        for pin in sorted(cell.clock_pins):
            nets = design.pins[index].get(pin, [])
            try:
                roots = set()
                for net in nets:
                    roots |= design.sources(net, clock_memo, True, "clock")
                bad = [root for root in roots if root[0] != "port" or root[1] not in reset_of_domain]
                if bad or len(roots) > 1:
                    raise CheckError(f"clock pin {pin} of macro {shown(design.names[index])}"
                                     " does not come from one clock port")
                if roots:
                    macro_domains[index][pin] = next(iter(roots))[1]
            except CheckError as error:
                design.errors.append(str(error))

    # ---------------------------------------------------------------- asynchronous resets
    reset_memo = {}
    resets = {}
    for index in flops:
        cell = design.types[index]
        found = set()
        for function in (cell.clear, cell.preset):
            if function is None:
                continue
            value, pins = design.relevant(index, function)
            if value == 1:
                design.errors.append(f"{shown(design.names[index])} is held in reset")
                continue
            for pin in pins:
                net = design.pins[index].get(pin)
                if net is None:
                    design.errors.append(f"reset pin {pin} of {shown(design.names[index])} is open")
                    continue
                try:
                    found |= design.sources(net, reset_memo, False, "reset")
                except CheckError as error:
                    design.errors.append(f"reset of {shown(design.names[index])}: {error}")
        resets[index] = frozenset(found)
    if design.errors:
        return None

    # ---------------------------------------------------------------- chains
    chain_of = {}
    chains = []
    next_stage = {}
    for index in flops:
        cell = design.types[index]
        value, inputs = design.relevant(index, cell.data)
        if value is None or not resets[index] or index in chain_of:
            continue
        stages = [index]
        while True:
            following = design.single_load(stages[-1])
            if following is None or following in stages or domain.get(following) != domain[index]:
                break
            if resets[following] != resets[index]:
                break
            _, inputs = design.relevant(following, design.types[following].data)
            feeding = set()
            for pin in inputs:
                feeding |= design.sources(design.pins[following][pin], reset_memo, False, "data")
            if feeding != {("cell", stages[-1])}:
                break
            stages.append(following)
        if len(stages) < 2:
            continue
        chain = Chain(stages, domain[index], resets[index])
        chain.own = chain.sources == {("port", reset_of_domain[chain.domain])}
        chains.append(chain)
        for position, stage in enumerate(stages):
            chain_of[stage] = chain
            if position + 1 < len(stages):
                next_stage[stage] = stages[position + 1]
    own_outputs = defaultdict(set)
    for chain in chains:
        if chain.own:
            own_outputs[chain.domain].add(chain.output)

    # ---------------------------------------------------------------- first stages
    first_stage_memo = {}

    def first_stage(index):
        if index not in first_stage_memo:
            following = design.single_load(index)
            first_stage_memo[index] = (following is not None and following != index
                                       and domain.get(following) == domain[index])
        return first_stage_memo[index]

    # Receiving-side chains fed by the other domain's reset are allowed only
    # when their output is used as data by synchronizers.
    for chain in chains:
        if chain.own:
            continue
        foreign = all((source[0] == "port" and source[1] in domain_of_reset
                       and domain_of_reset[source[1]] != chain.domain)
                      or (source[0] == "cell" and domain.get(source[1]) not in (None, chain.domain))
                      for source in chain.sources)
        reached = design.sinks(design.output_nets(chain.output))
        uses = [sink for sink in reached if sink[0] != "port"]
        chain.stretcher = foreign and bool(uses) and all(
            role == "data" and domain[target] == chain.domain and first_stage(target)
            for role, target, _ in uses)

    # ---------------------------------------------------------------- rule 1
    violations = []
    r1_flops = set()
    for index in flops:
        sources = resets[index]
        if not sources:
            continue
        chain = chain_of.get(index)
        if chain and (chain.own or chain.stretcher):
            continue
        bad = sorted((source for source in sources
                      if not (source[0] == "cell" and source[1] in own_outputs[domain[index]])),
                     key=lambda source: str(source[1]))
        if bad:
            r1_flops.add(index)
            violations.append(("R1", domain[index], index, bad))

    # ---------------------------------------------------------------- rule 2
    asynchronous = []
    for index in flops:
        sources = resets[index]
        chain = chain_of.get(index)
        if not sources or (chain and chain.own):
            continue
        if all(source[0] == "cell" and source[1] in own_outputs[domain[index]] for source in sources):
            continue
        asynchronous.append(index)
    sampled = defaultdict(set)
    macro_pins = defaultdict(set)
    for index in asynchronous:
        for role, target, pin in design.sinks(design.output_nets(index)):
            if role == "port":
                continue
            if role == "data":
                if next_stage.get(index) == target or first_stage(target):
                    continue
                # A flop put in reset by the same event is reported under R1 already.
                if target in r1_flops and (resets[target] == resets[index] or ("cell", index) in resets[target]):
                    continue
            elif role == "reset":
                continue
            elif role == "macro":
                macro_pins[target].add(pin)
            sampled[(role, target)].add(index)
    for (role, target), origins in sampled.items():
        if role == "macro":
            cell = design.types[target]
            clocks = {cell.related.get(pin) for pin in macro_pins[target]}
            if None in clocks:
                clocks = cell.clock_pins
            where = "+".join(sorted({macro_domains[target][clock] for clock in clocks
                                     if clock in macro_domains[target]})) or "no clock"
        elif design.types[target].kind == "icg":
            pin = design.types[target].clock_pin
            roots = design.sources(design.pins[target][pin], clock_memo, True, "clock")
            where = "+".join(sorted(root[1] for root in roots)) or "no clock"
        else:
            where = domain[target]
        ordered = sorted(origins, key=lambda origin: (origin not in chain_of, design.names[origin]))
        violations.append(("R2", where, target, ordered, role))

    # ---------------------------------------------------------------- rule 3
    # A flop reset by its own domain's synchronizer still asserts at any time
    # for the other clock. A flop of the other domain may sample it only as the
    # first stage of a synchronizer, since a handshake cannot hold it stable.
    held = set(asynchronous)
    crossed = defaultdict(set)
    for index in flops:
        if not resets[index] or index in held or index in chain_of:
            continue
        for role, target, _ in design.sinks(design.output_nets(index)):
            if role != "data" or domain.get(target) in (None, domain[index]):
                continue
            if first_stage(target):
                continue
            crossed[target].add(index)
    for target, origins in crossed.items():
        ordered = sorted(origins, key=lambda origin: design.names[origin])
        violations.append(("R3", domain[target], target, ordered, "data"))

    return {
        "flops": flops, "macros": macros, "domain": domain, "resets": resets,
        "chains": chains, "asynchronous": asynchronous, "violations": violations,
    }


# ------------------------------------------------------------------ report
def describe(design, result, source):
    if source[0] == "port":
        return f"port {source[1]}"
    index = source[1]
    name = shown(design.names[index])
    if design.types[index].kind != "flop":
        return f"{name} ({design.types[index].name})"
    origin = ", ".join(sorted(describe_short(design, item) for item in result["resets"][index])) or "none"
    return f"{name} ({result['domain'][index]}, reset from {origin})"


def describe_short(design, source):
    return source[1] if source[0] == "port" else shown(design.names[source[1]])


def report(design, result, netlist_path, seconds):
    flops = result["flops"]
    domain = result["domain"]
    resets = result["resets"]
    counts = defaultdict(int)
    for index in flops:
        counts[domain[index]] += 1
    with_reset = sum(1 for index in flops if resets[index])
    sources = set().union(*resets.values()) if resets else set()

    print(f"netlist        {netlist_path}")
    print(f"instances      {len(design.netlist.instances)}, {len(flops)} flops, {len(result['macros'])} macros")
    print("flops          " + ", ".join(f"{clock} {counts[clock]}" for clock in design.domains))
    print(f"resets         {with_reset} flops traced to {len(sources)} reset sources, "
          f"{len(flops) - with_reset} flops without reset")
    named = sorted(describe_short(design, source) for source in sources)
    more = f" and {len(named) - 8} more" if len(named) > 8 else ""
    print(f"reset sources  {', '.join(named[:8])}{more}")
    for chain in sorted(result["chains"], key=lambda chain: (chain.domain, design.names[chain.output])):
        kind = "own" if chain.own else ("stretcher" if chain.stretcher else "crossing")
        origin = ", ".join(sorted(describe_short(design, source) for source in chain.sources))
        print(f"chain          {shown(design.names[chain.output])}  {chain.domain}  {len(chain.stages)} stages"
              f"  {kind}, from {origin}")
    print(f"asynchronous   {len(result['asynchronous'])} flops reset other than by their own synchronizer")
    print()

    ordered = sorted(result["violations"], key=lambda item: (item[0], item[1], design.names[item[2]]))
    for violation in ordered:
        rule, where, index = violation[:3]
        name = shown(design.names[index])
        if rule == "R1":
            text = "; ".join(describe(design, result, source) for source in violation[3])
            print(f"R1  {where:<9} {name}  reset from {text}")
        else:
            origins = violation[3]
            role = {"data": "samples", "clock": "clocked by", "gate": "gated by",
                    "macro": "macro input from"}[violation[4]]
            more = f" and {len(origins) - 1} more" if len(origins) > 1 else ""
            print(f"{rule}  {where:<9} {name}  {role} {describe(design, result, ('cell', origins[0]))}{more}")

    counted = {rule: sum(1 for violation in ordered if violation[0] == rule) for rule in ("R1", "R2", "R3")}
    verdict = "FAILED" if ordered else "passed"
    print()
    print(f"reset domains: {verdict}, {counted['R1']} R1, {counted['R2']} R2 and {counted['R3']} R3 violations"
          f" in {seconds:.1f} s")
    return 1 if ordered else 0


def main():
    parser = argparse.ArgumentParser(description="Reset domain crossing check on a flat gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", help="standard cell Liberty, default from PDK_ROOT")
    parser.add_argument("--domain", action="append", metavar="CLOCK:RESET",
                        help=f"clock port and its reset port, default {' '.join(DOMAINS)}")
    args = parser.parse_args()

    start = time.monotonic()
    pdk = os.environ.get("PDK_ROOT") or "/opt/pdk"
    liberty = args.liberty or os.path.join(pdk, STDCELL_LIBERTY)
    domains = {}
    for pair in args.domain or DOMAINS:
        clock, _, reset = pair.partition(":")
        if not clock or not reset:
            parser.error(f"--domain {pair}: expected CLOCK:RESET")
        domains[clock] = reset
    try:
        cells = read_stdcells(liberty)
        netlist = read_netlist(args.netlist)
        for cell_type in sorted({instance[1] for instance in netlist.instances}):
            if cell_type.startswith(MACRO_PREFIX) and cell_type not in cells:
                cells[cell_type] = read_macro(os.path.join(pdk, SRAM_LIBERTY.format(cell=cell_type)), cell_type)
        design = Design(netlist, cells, domains)
        design.propagate_constants(HELD_LOW)
        result = check(design)
        if result is None:
            for line in design.errors[:20]:
                print(f"reset domains: {line}")
            if len(design.errors) > 20:
                print(f"reset domains: and {len(design.errors) - 20} more")
            print(f"reset domains: cannot judge {args.netlist}, {len(design.errors)} clocks or resets not traced")
            return 2
    except CheckError as error:
        print(f"reset domains: {error}")
        print(f"reset domains: cannot judge {args.netlist}")
        return 2
    except RecursionError:
        print(f"reset domains: logic too deep to trace in {args.netlist}")
        return 2
    return report(design, result, args.netlist, time.monotonic() - start)


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
