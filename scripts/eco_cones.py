#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py
# Changed register cones as a patch of the base layout
# ==============================================================================
"""Compare the patched synthesis with the base synthesis register by register,
mend the changed registers by re-driving layout nets from nets of the patched
netlist where that is cheaper, and write the gates, nets and connections that
carry the rest of the changed cones into the base layout netlist, re-using
every layout net of the same structure or function."""

import argparse
import fnmatch
import heapq
import os
import re
import shlex
import subprocess
import sys
import zlib

BASE_WIDTH = 2048
WIDTH = BASE_WIDTH
MASK = (1 << WIDTH) - 1
# base nets of one function offered to a pin of the patch
CANDIDATES = 12

# Counterexamples of the solver, each a dict of leaf key to bit, extend the
# random patterns so that rare differences show in simulation.
PATTERNS = []


def add_patterns(patterns):
    global WIDTH, MASK
    PATTERNS.extend(patterns)
    WIDTH = BASE_WIDTH + len(PATTERNS)
    MASK = (1 << WIDTH) - 1


class EcoError(Exception):
    pass


# ------------------------------------------------------------------ Liberty
def read_liberty(paths):
    """Pins, directions, functions and kinds of the cells of the libraries."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            body = block(text, match.end() - 1)
            cell = {"pins": {}, "functions": {}, "clocks": set(), "sequential": False}
            if re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body, re.M):
                cell["sequential"] = True
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body, re.M):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", strip_groups(pin_body))
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    cell["clocks"].add(pin.group(1))
            cells[name] = cell
    return cells


def block(text, start):
    """Body of the brace group that opens at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise EcoError("unbalanced braces in a Liberty file")


def strip_groups(text):
    """Text of a group without its nested groups (timing, internal power)."""
    out, depth = [], 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def read_lef_macros(paths, cells):
    """Pin directions and bus widths of the macros, from their LEF views."""
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            cell = cells.setdefault(name, {"pins": {}, "functions": {}, "clocks": set(), "sequential": True})
            cell["macro"] = True
            cell["sequential"] = True
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                cell["pins"][pin] = {"INPUT": "input", "OUTPUT": "output"}.get(direction.group(1), "inout")
                if pin.endswith("CLK") or (use and use.group(1) == "CLOCK"):
                    cell["clocks"].add(pin)


def bus_widths(cell):
    widths = {}
    for pin in cell["pins"]:
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


# ------------------------------------------------------------------ functions
def compile_function(expression):
    """Liberty expression as a Python function of a dict of pin words."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda m: "MASK" if m.group(1) == "1" else "0", text)
    code = compile(text, "<function>", "eval")
    return lambda v: eval(code, {"MASK": MASK}, {"v": v}) & MASK


def truth_table(function, inputs):
    """Function over inputs (in order) as an integer of 2^n bits."""
    count = len(inputs)
    size = 1 << count
    words = {}
    for index, pin in enumerate(inputs):
        word = 0
        for row in range(size):
            if (row >> index) & 1:
                word |= 1 << row
        words[pin] = word
    return function(words) & ((1 << size) - 1)


def permuted_table(table, count, order):
    """Table re-indexed so that new input i is old input order[i]."""
    out = 0
    for row in range(1 << count):
        old = 0
        for new_index, old_index in enumerate(order):
            if (row >> new_index) & 1:
                old |= 1 << old_index
        if (table >> old) & 1:
            out |= 1 << row
    return out


# ------------------------------------------------------------------ Verilog
TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    """Bits of a sized constant, most significant first."""
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].lstrip("sS").replace("_", "")
    if base == "s":
        base, digits = digits[0].lower(), digits[1:]
    if re.search(r"[xXzZ]", digits):
        raise EcoError("constant %s holds x or z" % token)
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return ["const%d" % ((number >> bit) & 1) for bit in range(int(size) - 1, -1, -1)]


class Netlist:
    """Flat gate-level netlist: instances, drivers and loads of each net bit."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.alias = {}
        self.parse(tokenize(path))
        self.connect()

    # parsing
    def parse(self, tokens):
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise EcoError("%s: expected '%s' near token %d ('%s')" % (self.path, value, position, tokens[position]))
            position += 1

        def name(token):
            # The database keeps an escaped name with its brackets escaped.
            if token.startswith("\\"):
                return token[1:].replace("[", "\\[").replace("]", "\\]")
            return token

        def reference():
            """One expression as a list of bits, most significant first."""
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while True:
                    bits += reference()
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect("}")
                    return bits
            if "'" in token:
                position += 1
                return constant_bits(token)
            position += 1
            base = name(token)
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position += 5
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (base, bit) for bit in range(high, low + step, step)]
                position += 3
                return ["%s[%d]" % (base, high)]
            if base in self.widths:
                high, low = self.widths[base]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (base, bit) for bit in range(high, low + step, step)]
            return [base]

        while tokens[position] != "module":
            position += 1
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    net = name(tokens[position])
                    position += 1
                    if span:
                        self.widths[net] = span
                    bits = ["%s[%d]" % (net, bit) for bit in range(min(span), max(span) + 1)] if span else [net]
                    if token == "input":
                        self.inputs += bits
                    elif token == "output":
                        self.outputs += bits
                    elif token == "inout":
                        raise EcoError("%s: inout port %s" % (self.path, net))
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                position += 1
                left = reference()
                expect("=")
                right = reference()
                expect(";")
                if len(left) != len(right):
                    raise EcoError("%s: assign of %d bits to %d" % (self.path, len(right), len(left)))
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                master = token
                position += 1
                if tokens[position] == "#":
                    raise EcoError("%s: parameterised instance of %s" % (self.path, master))
                inst = name(tokens[position])
                position += 1
                expect("(")
                pins = {}
                cell = self.cells.get(master)
                if cell is None:
                    raise EcoError("%s: no view of %s (%s)" % (self.path, master, inst))
                widths = bus_widths(cell)
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = reference() if tokens[position] != ")" else []
                    expect(")")
                    if pin in widths:
                        if len(bits) != widths[pin]:
                            raise EcoError("%s: %s/%s takes %d bits, given %d" % (self.path, inst, pin, widths[pin], len(bits)))
                        for index, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, widths[pin] - 1 - index)] = bit
                    elif len(bits) == 1:
                        pins[pin] = bits[0]
                    elif bits:
                        raise EcoError("%s: %s/%s is given %d bits" % (self.path, inst, pin, len(bits)))
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.insts[inst] = (master, pins)

    # connectivity
    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise EcoError("%s: assign loop at %s" % (self.path, net))
        return net

    def connect(self):
        self.driver = {}
        self.loads = {}
        for net in self.inputs:
            self.driver[net] = ("port", net)
        for inst, (master, pins) in self.insts.items():
            cell = self.cells[master]
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise EcoError("%s: %s has no pin %s (%s)" % (self.path, master, pin, inst))
                if direction == "output":
                    if net in self.driver and not net.startswith("const"):
                        raise EcoError("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.port_net = {port: self.resolve(port) for port in self.outputs}

    # edits
    def add_inst(self, name, master, pins):
        if name in self.insts:
            raise EcoError("%s: instance %s exists" % (self.path, name))
        self.insts[name] = (master, dict(pins))
        for pin, net in pins.items():
            if self.cells[master]["pins"][pin] == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def remove_inst(self, name):
        master, pins = self.insts.pop(name)
        for pin, net in pins.items():
            if self.cells[master]["pins"][pin] == "output":
                del self.driver[net]
            else:
                self.loads[net].remove((name, pin))

    def rewire(self, inst, pin, net):
        old = self.insts[inst][1][pin]
        self.loads[old].remove((inst, pin))
        self.insts[inst][1][pin] = net
        self.loads.setdefault(net, []).append((inst, pin))
        return old

    def fanout(self, nets):
        """Nets and endpoint pins reached from nets through logic gates."""
        reached, pins, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for inst, pin in self.loads.get(net, []):
                if self.kind(inst) != "logic":
                    pins.add((inst, pin))
                    continue
                master, connections = self.insts[inst]
                for out_pin, out_net in connections.items():
                    if self.cells[master]["pins"][out_pin] == "output":
                        stack.append(out_net)
        return reached, pins

    def kind(self, inst):
        master = self.insts[inst][0]
        cell = self.cells[master]
        if cell.get("macro"):
            return "macro"
        if cell["sequential"]:
            return "sequential"
        return "logic"


# ------------------------------------------------------------------ hashing and simulation
class Model:
    """Structural hash and random-pattern words of every net of a netlist.

    A leaf is an input port, a constant, or an output of a register, clock
    gate or macro, named by instance and pin, so the three netlists share
    their leaves. Buffers are transparent, and a gate is hashed by its
    function with inputs sorted by their own hashes, so drive strength and
    pin order don't count."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.hashes = {}
        self.words = {}
        self.levels = {}

    def forget(self, nets):
        for net in nets:
            self.hashes.pop(net, None)
            self.words.pop(net, None)
            self.levels.pop(net, None)

    def leaf(self, net):
        if net in ("const0", "const1"):
            return ("const", int(net[-1]))
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", net)
        inst, pin = source
        kind = self.netlist.kind(inst)
        if kind != "logic":
            return (kind, inst, pin)
        if self.library.gate(self.netlist.insts[inst][0]) is None:
            return ("cell", inst, pin)
        return None

    def evaluate(self, net):
        """Hash and word of a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.hashes[current] = hash(leaf)
                    self.words[current] = MASK if leaf[1] else 0
                else:
                    self.hashes[current] = hash(leaf)
                    self.words[current] = random_word(repr(leaf))
                self.levels[current] = 0
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            gate = self.library.gate(master)
            inputs = [pins.get(name) for name in gate["inputs"]]
            if None in inputs:
                raise EcoError("%s: %s has an open input" % (self.netlist.path, inst))
            pending = [net_in for net_in in inputs if net_in not in self.hashes]
            if pending:
                if len(stack) > 200000:
                    raise EcoError("%s: combinational loop through %s" % (self.netlist.path, inst))
                stack.extend(pending)
                continue
            stack.pop()
            self.levels[current] = 1 + max([self.levels[net_in] for net_in in inputs] or [0])
            if gate["buffer"]:
                self.hashes[current] = self.hashes[inputs[0]]
                self.words[current] = self.words[inputs[0]]
                continue
            if not inputs:
                self.hashes[current] = hash(("const", gate["table"] & 1))
                self.words[current] = MASK if gate["table"] & 1 else 0
                continue
            child = [self.hashes[net_in] for net_in in inputs]
            order = sorted(range(len(inputs)), key=lambda index: child[index])
            table = self.library.table(master, tuple(order))
            self.hashes[current] = hash(("gate", len(inputs), table, tuple(child[index] for index in order)))
            self.words[current] = gate["function"]({name: self.words[net_in]
                                                    for name, net_in in zip(gate["inputs"], inputs)})
        return self.hashes[net]

    def cone(self, net):
        """Logic gates of the fan-in of a net, up to leaves."""
        gates, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            inst, _ = self.netlist.driver[current]
            gates.append(inst)
            master, pins = self.netlist.insts[inst]
            stack.extend(pins[name] for name in self.library.gate(master)["inputs"])
        return gates


def random_word(key):
    seed = zlib.crc32(key.encode())
    words = []
    state = seed or 1
    for _ in range(BASE_WIDTH // 32):
        state = zlib.crc32(state.to_bytes(4, "little"), seed)
        words.append(state)
    value = 0
    for word in words:
        value = (value << 32) | word
    for index, pattern in enumerate(PATTERNS):
        bit = pattern.get(key)
        if bit is None:
            bit = zlib.crc32(("%s/%d" % (key, index)).encode()) & 1
        value |= bit << (BASE_WIDTH + index)
    return value & MASK


class Library:
    """Combinational cells with their function, inputs and tables."""

    def __init__(self, cells):
        self.cells = cells
        self.gates = {}
        self.tables = {}

    def gate(self, master):
        if master in self.gates:
            return self.gates[master]
        cell = self.cells[master]
        gate = None
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if not cell["sequential"] and not cell.get("macro") and len(outputs) == 1 and outputs[0] in cell["functions"]:
            expression = cell["functions"][outputs[0]]
            inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
            function = compile_function(expression)
            table = truth_table(function, inputs)
            buffer = len(inputs) == 1 and table == 0b10
            gate = {"output": outputs[0], "inputs": inputs, "function": function, "table": table,
                    "buffer": buffer, "expression": expression}
        self.gates[master] = gate
        return gate

    def table(self, master, order):
        key = (master, order)
        if key not in self.tables:
            gate = self.gates[master]
            self.tables[key] = permuted_table(gate["table"], len(gate["inputs"]), order)
        return self.tables[key]


# ------------------------------------------------------------------ proof of equal cones
def smt_cone(model, net, prefix, lines, leaves, done):
    """SMT-LIB definitions of a cone, leaves shared by name."""
    netlist, library = model.netlist, model.library
    stack = [net]
    while stack:
        current = stack[-1]
        if current in done:
            stack.pop()
            continue
        leaf = model.leaf(current)
        if leaf is not None:
            if leaf[0] == "const":
                done[current] = "true" if leaf[1] else "false"
            else:
                symbol = leaves.setdefault(leaf, "leaf%d" % len(leaves))
                done[current] = symbol
            stack.pop()
            continue
        inst, _ = netlist.driver[current]
        master, pins = netlist.insts[inst]
        gate = library.gate(master)
        inputs = [pins[name] for name in gate["inputs"]]
        pending = [net_in for net_in in inputs if net_in not in done]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        symbol = "%s_%d" % (prefix, len(done))
        expression = gate["expression"]
        lines.append("(define-fun %s () Bool %s)" % (symbol, smt_expression(expression, {
            name: done[net_in] for name, net_in in zip(gate["inputs"], inputs)})))
        done[current] = symbol
    return done[net]


def smt_expression(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", expression)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(xor %s)" % " ".join(terms)

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def parse_not():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            return "(not %s)" % parse_not()
        if tokens[position] == "(":
            position += 1
            inner = parse_or()
            position += 1
            return inner
        token = tokens[position]
        position += 1
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return values[token]

    return parse_or()


def prove_equal(pairs, solver, examples=None):
    """For each (model_a, net_a, model_b, net_b, inverted): True where net_a is
    proved equal to net_b, or to its complement where inverted is set. One
    solver run takes every pair in turn. Where examples is a list, each pair
    that differs adds the leaf values of one difference to it."""
    if not pairs:
        return []
    lines, leaves, done = [], {}, {}
    goals = []
    for model_a, net_a, model_b, net_b, inverted in pairs:
        left = smt_cone(model_a, net_a, "n%d" % id(model_a), lines, leaves, done.setdefault(id(model_a), {}))
        right = smt_cone(model_b, net_b, "n%d" % id(model_b), lines, leaves, done.setdefault(id(model_b), {}))
        if inverted:
            right = "(not %s)" % right
        goal = "(push 1)\n(assert (not (= %s %s)))\n(check-sat)\n" % (left, right)
        if examples is not None:
            support = sorted(leaves[leaf] for leaf in cone_leaves(model_a, net_a) | cone_leaves(model_b, net_b)
                             if leaf[0] != "const")
            goal += "(get-value (%s))\n" % " ".join(support or ["true"])
        goals.append(goal + "(pop 1)")
    script = ["(set-logic QF_UF)"] + ["(declare-const %s Bool)" % symbol for symbol in leaves.values()] + lines + goals
    try:
        run = subprocess.run([solver, "-in", "-T:1800"], input="\n".join(script) + "\n", text=True,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=2000)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise EcoError("the solver did not answer: %s" % error)
    if examples is None:
        answers = run.stdout.split()
        if len(answers) != len(pairs) or set(answers) - {"sat", "unsat"}:
            raise EcoError("the solver gave %d verdicts for %d cones: %s" % (len(answers), len(pairs), run.stdout[:300]))
        return [answer == "unsat" for answer in answers]

    # Each verdict is followed by the leaf values, or by an error after unsat.
    tokens = re.findall(r"\(|\)|\"[^\"]*\"|[^\s()]+", run.stdout)
    position = 0

    def expression():
        nonlocal position
        if position >= len(tokens):
            raise EcoError("the solver output ends early: %s" % run.stdout[-300:])
        token = tokens[position]
        position += 1
        if token != "(":
            return token
        items = []
        while tokens[position] != ")":
            items.append(expression())
        position += 1
        return items

    names = {symbol: repr(leaf) for leaf, symbol in leaves.items()}
    verdicts = []
    for _ in pairs:
        answer = expression()
        values = expression()
        if answer not in ("sat", "unsat"):
            raise EcoError("the solver answered %s" % answer)
        verdicts.append(answer == "unsat")
        if answer == "sat":
            examples.append({names[item[0]]: int(item[1] == "true") for item in values if item[0] in names})
    return verdicts


def cone_leaves(model, net):
    """Leaves of the fan-in of a net."""
    found, stack, seen = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = model.leaf(current)
        if leaf is not None:
            found.add(leaf)
            continue
        master, pins = model.netlist.insts[model.netlist.driver[current][0]]
        stack.extend(pins[name] for name in model.library.gate(master)["inputs"])
    return found


# ------------------------------------------------------------------ comparison
def endpoints(netlist, skipped, skipped_ports):
    """Inputs of registers, clock gates and macros (clocks and the skipped
    pins of scan flops aside), and output ports."""
    found = {}
    for inst, (master, pins) in netlist.insts.items():
        if netlist.kind(inst) == "logic":
            continue
        cell = netlist.cells[master]
        for pin, net in pins.items():
            if pin in skipped and "SCD" in cell["pins"]:
                continue
            if cell["pins"][pin] == "input" and pin not in cell["clocks"]:
                found[(inst, pin)] = net
    for port, net in netlist.port_net.items():
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped_ports):
            found[("port", port)] = net
    return found


def scan_twin(master):
    """Plain flop of a scan flop's name, without the drive strength."""
    return re.sub(r"_\d+$", "", master.replace("sg13g2_sdf", "sg13g2_df"))


def clock_source(netlist, inst):
    """Port or clock gate that drives a register's clock pin."""
    master, pins = netlist.insts[inst]
    clocks = netlist.cells[master]["clocks"]
    if len(clocks) != 1:
        raise EcoError("%s has %d clock pins" % (inst, len(clocks)))
    net = pins[next(iter(clocks))]
    for _ in range(32):
        source = netlist.driver.get(net)
        if source is None:
            raise EcoError("clock of %s is undriven" % inst)
        if source[0] == "port":
            return ("port", net)
        driver = source[0]
        if netlist.kind(driver) == "sequential":
            return ("gate", driver)
        master_driver, driver_pins = netlist.insts[driver]
        inputs = [pin for pin, direction in netlist.cells[master_driver]["pins"].items() if direction == "input"]
        if len(inputs) != 1:
            raise EcoError("clock of %s passes through %s" % (inst, driver))
        net = driver_pins[inputs[0]]
    raise EcoError("clock of %s is too deep" % inst)


# ------------------------------------------------------------------ patch contents
class Patch:
    """Nets, gates and pin changes of the patch, named in the order made."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.nets = []
        self.gates = []
        self.reconnect = {}
        self.counts = [0, 0]

    def net(self):
        name = "%s_net_%d" % (self.prefix, self.counts[0])
        self.counts[0] += 1
        self.nets.append(name)
        return name

    def gate(self, master, connections, kind="cell"):
        name = "%s_%s_%d" % (self.prefix, kind, self.counts[1])
        self.counts[1] += 1
        self.gates.append((name, master, connections))
        return name

    def mark(self):
        return (len(self.nets), len(self.gates), list(self.counts), dict(self.reconnect))

    def restore(self, mark):
        del self.nets[mark[0]:]
        del self.gates[mark[1]:]
        self.counts = list(mark[2])
        self.reconnect = dict(mark[3])


def skip_buffers(netlist, library, net):
    while True:
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return net
        gate = library.gate(netlist.insts[source[0]][0])
        if not gate or not gate["buffer"]:
            return net
        net = netlist.insts[source[0]][1][gate["inputs"][0]]


def spec_net(spec):
    return spec[1][0] if spec[0] == "old" else spec[1]


# ------------------------------------------------------------------ cone copies
class ConeBuilder:
    """Nets of the new netlist built in the layout from its own nets: a net
    of the same structure is re-used, or with reuse 'function' a net proved
    of the same function, directly or inverted. Nets in forbidden are never
    re-used, which keeps a substitution free of loops. With single set, a
    re-used net is given alone, not with its copies of the same function."""

    def __init__(self, new_model, layout_model, patch, register_nets, reuse, solver, forbidden=(), single=False):
        self.new = new_model.netlist
        self.layout = layout_model.netlist
        self.library = new_model.library
        self.new_model = new_model
        self.layout_model = layout_model
        self.patch = patch
        self.register_nets = register_nets
        self.reuse = reuse
        self.solver = solver
        self.forbidden = set(forbidden)
        self.single = single
        self.functional = {}
        self.checked = set()
        self.built = {}
        self.built_buffers = {}
        self.reused = set()
        self.constant_keys = {new_model.evaluate("const0"), new_model.evaluate("const1")}

        # layout nets by hash; a driven net beats a buffered copy
        layout = self.layout
        self.by_hash = {}
        for net in sorted(set(layout.driver) | set(layout.loads)):
            if net.startswith("const") or layout.driver.get(net) is None or net in self.forbidden:
                continue
            self.by_hash.setdefault(layout_model.evaluate(net), []).append(net)
        for nets in self.by_hash.values():
            nets.sort(key=self.rank)

        # Nets of the new cones that no layout net matches by structure may
        # still match one by function, directly or inverted: equal random
        # words nominate a layout net, and the solver decides.
        self.by_word = {}
        for key, layout_nets in self.by_hash.items():
            word = layout_model.words[layout_nets[0]]
            if word not in (0, MASK):
                self.by_word.setdefault(word, []).extend(layout_nets[:1])

    def rank(self, net):
        source = self.layout.driver[net]
        if source[0] == "port":
            return (1, net)
        gate = self.library.gate(self.layout.insts[source[0]][0])
        return (1 if gate and gate["buffer"] else 0, net)

    def skip_buffers(self, net):
        return skip_buffers(self.new, self.library, net)

    def inputs(self, net):
        master, pins = self.new.insts[self.new.driver[net][0]]
        return [pins[pin] for pin in self.library.gate(master)["inputs"]]

    def prepare(self, roots):
        """Prove the function matches of the nets under roots that no layout
        net matches by structure, in one solver run."""
        wanted, stack = [], list(roots)
        while stack:
            net = self.skip_buffers(stack.pop())
            if net in self.checked:
                continue
            self.checked.add(net)
            if self.new_model.evaluate(net) in self.by_hash or self.new_model.leaf(net) is not None:
                continue
            wanted.append(net)
            stack += self.inputs(net)
        if self.reuse != "function":
            return
        candidates = []
        for net in wanted:
            word = self.new_model.words[net]
            for inverted, match in ((False, word), (True, ~word & MASK)):
                for layout_net in self.by_word.get(match, [])[:3]:
                    candidates.append((net, layout_net, inverted))
        verdicts = prove_equal([(self.new_model, net, self.layout_model, layout_net, inverted)
                                for net, layout_net, inverted in candidates], self.solver)
        for (net, layout_net, inverted), equal in zip(candidates, verdicts):
            if equal and net not in self.functional:
                self.functional[net] = (layout_net, inverted)

    def estimate(self, roots):
        """Gates that building roots would add, with random words standing
        in for the proof of function matches."""
        count, stack, seen = 0, list(roots), set()
        while stack:
            net = self.skip_buffers(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            key = self.new_model.evaluate(net)
            if key in self.built or key in self.by_hash or self.new_model.leaf(net) is not None:
                continue
            count += 1
            if self.reuse == "function":
                word = self.new_model.words[net]
                if word in self.by_word:
                    count -= 1
                    continue
                if (~word & MASK) in self.by_word:
                    continue
            stack += self.inputs(net)
        return count

    def old(self, nets):
        return ("old", nets[:1] if self.single else nets[:CANDIDATES])

    def build(self, net):
        """Layout net (or candidates) that carries a net of the new netlist.

        A buffer of the new netlist is copied where its net is copied, so
        that the fanout stays as synthesis split it. Constants get tie cells
        of their own: the base's ties are sized for their own loads."""
        new, library, new_model, patch = self.new, self.library, self.new_model, self.patch
        source = new.driver.get(net)
        if source and source[0] != "port" and library.gate(new.insts[source[0]][0]) and \
                library.gate(new.insts[source[0]][0])["buffer"] and new_model.evaluate(net) not in self.by_hash:
            if net in self.built_buffers:
                return self.built_buffers[net]
            master, pins = new.insts[source[0]]
            feed = self.build(pins[library.gate(master)["inputs"][0]])
            name = patch.net()
            patch.gate(master, [(source[1], ("new", name)), (library.gate(master)["inputs"][0], feed)])
            self.built_buffers[net] = ("new", name)
            return self.built_buffers[net]
        key = new_model.evaluate(net)
        if key in self.built:
            return self.built[key]
        if key in self.by_hash and key not in self.constant_keys:
            spec = self.old(self.by_hash[key])
            self.reused.add(self.by_hash[key][0])
            self.built[key] = spec
            return spec
        if net in self.functional and self.reuse == "function":
            layout_net, inverted = self.functional[net]
            self.reused.add(layout_net)
            if not inverted:
                self.built[key] = ("old", [layout_net])
                return self.built[key]
            name = patch.net()
            patch.gate("sg13g2_inv_1", [("Y", ("new", name)), ("A", ("old", [layout_net]))])
            self.built[key] = ("new", name)
            return self.built[key]
        leaf = new_model.leaf(net)
        if key in self.constant_keys:
            leaf = ("const", 1 if key == new_model.evaluate("const1") else 0)
        if leaf is not None:
            if leaf[0] == "const":
                master = "sg13g2_tiehi" if leaf[1] else "sg13g2_tielo"
                name = patch.net()
                patch.gate(master, [("L_HI" if leaf[1] else "L_LO", ("new", name))], "tie")
                self.built[key] = ("new", name)
                return self.built[key]
            if leaf[0] == "sequential" and (leaf[1], leaf[2]) in self.register_nets:
                self.built[key] = ("new", self.register_nets[(leaf[1], leaf[2])])
                return self.built[key]
            raise EcoError("the layout has no net for %s" % (leaf,))
        inst, pin = new.driver[net]
        master, pins = new.insts[inst]
        gate = library.gate(master)
        name = patch.net()
        self.built[key] = ("new", name)
        connections = [(pin, ("new", name))]
        for input_pin in gate["inputs"]:
            connections.append((input_pin, self.build(pins[input_pin])))
        patch.gate(master, connections)
        return self.built[key]

    def build_inverted(self, net, inverted):
        spec = self.build(net)
        if not inverted:
            return spec
        name = self.patch.net()
        self.patch.gate("sg13g2_inv_1", [("Y", ("new", name)), ("A", spec)])
        return ("new", name)


# ------------------------------------------------------------------ rectification by net substitution
class Rectifier:
    """Changed endpoints mended by re-driving load pins of a layout net n from
    a net m of the new netlist, built from layout nets.

    Flipping the pins in simulation gives the patterns on which each endpoint
    observes n. There m must give the endpoint its new function, or keep the
    old one of an unchanged endpoint, and m is a new-netlist net whose word
    agrees on those patterns, directly or inverted. Each substitution is
    proved on the endpoints it passes through, and a failed proof adds the
    solver's counterexample to the patterns."""

    # gates one flip may reach, and options for m costed per substitution
    FLIP_LIMIT = 4000
    OPTIONS = 60

    def __init__(self, args, library, new, layout, new_points, patch, register_nets):
        self.args = args
        self.library = library
        self.new = new
        self.layout = layout
        self.new_points = new_points
        self.patch = patch
        self.register_nets = register_nets
        self.base_insts = set(layout.insts)
        self.applied = []
        self.rejected = set()
        self.refresh()
        self.mark_test_paths()

    # models and words
    def refresh(self):
        self.new_model = Model(self.new, self.library)
        self.layout_model = Model(self.layout, self.library)
        for net in list(self.new.driver):
            self.new_model.evaluate(net)
        self.target = {point: self.new_model.words[net] for point, net in self.new_points.items()}
        self.index_new()
        self.update()

    def index_new(self):
        self.new_words = {}
        for net in self.new.driver:
            if net.startswith("const"):
                continue
            net = skip_buffers(self.new, self.library, net)
            self.new_model.evaluate(net)
            self.new_words.setdefault(self.new_model.words[net], set()).add(net)
        self.new_words = [(word, sorted(nets, key=lambda net: (self.new_model.levels[net], net)))
                          for word, nets in self.new_words.items()]

    def update(self):
        layout = self.layout
        for net in list(layout.driver):
            self.layout_model.evaluate(net)
        self.points = endpoints(layout, {"SCD", "SCE"}, self.args.inserted)
        self.current = {}
        for point, net in self.points.items():
            self.layout_model.evaluate(net)
            self.current[point] = self.layout_model.words[net]
        self.changed = {point for point in self.points
                        if point in self.target and self.current[point] != self.target[point]}

    def mark_test_paths(self):
        """Load pins that lead to a scan, clock or output port pin, which a
        substitution leaves alone: the simulation does not see those pins, and
        a scan path may share its first net with a functional one."""
        layout, model = self.layout, self.layout_model
        nets = set(layout.port_net.values())
        self.test_pins = set()
        for net in sorted(model.levels, key=lambda net: -model.levels[net]):
            for inst, pin in layout.loads.get(net, []):
                if layout.kind(inst) == "logic":
                    if self.output(inst) in nets:
                        self.test_pins.add((inst, pin))
                elif (inst, pin) not in self.points:
                    self.test_pins.add((inst, pin))
                if (inst, pin) in self.test_pins:
                    nets.add(net)

    def movable(self, net):
        return [(inst, pin) for inst, pin in self.layout.loads.get(net, [])
                if inst in self.base_insts and (inst, pin) not in self.test_pins]

    def add_examples(self, examples):
        if examples:
            add_patterns(examples)
            self.refresh()

    # changed endpoints under each net
    def reach(self):
        layout, model = self.layout, self.layout_model
        bits = {point: 1 << index for index, point in enumerate(sorted(self.changed))}
        self.groups = {}
        for point, bit in bits.items():
            group = re.sub(r"\\?\[\d+\\?\]", "", "%s/%s" % point)
            self.groups[group] = self.groups.get(group, 0) | bit
        reach = {}
        for net in sorted(model.levels, key=lambda net: -model.levels[net]):
            found = 0
            for inst, pin in layout.loads.get(net, []):
                if layout.kind(inst) == "logic":
                    output = self.output(inst)
                    if output is not None:
                        found |= reach.get(output, 0)
                elif (inst, pin) in bits:
                    found |= bits[(inst, pin)]
            if found:
                reach[net] = found
        return reach

    def output(self, inst):
        master, pins = self.layout.insts[inst]
        gate = self.library.gate(master)
        return pins.get(gate["output"]) if gate else None

    # pins flipped
    def flip(self, net, pins):
        """Endpoint words with the given load pins of net flipped, or None
        where the flip reaches too many gates."""
        layout, model, library = self.layout, self.layout_model, self.library
        flipped = ~model.words[net] & MASK
        forced, queue, reached = {}, [], {}
        for inst, pin in pins:
            output = self.output(inst) if layout.kind(inst) == "logic" else None
            if output is not None:
                forced[(inst, pin)] = flipped
                heapq.heappush(queue, (model.levels[output], inst))
            elif (inst, pin) in self.points:
                reached[(inst, pin)] = flipped
        words, done = {}, set()
        while queue:
            _, inst = heapq.heappop(queue)
            if inst in done:
                continue
            done.add(inst)
            if len(done) > self.FLIP_LIMIT:
                return None
            master, connections = layout.insts[inst]
            gate = library.gate(master)
            values = {}
            for name in gate["inputs"]:
                net_in = connections[name]
                values[name] = forced.get((inst, name), words.get(net_in, model.words.get(net_in)))
            output = connections[gate["output"]]
            word = gate["function"](values)
            if word == model.words[output]:
                continue
            words[output] = word
            for load, pin in layout.loads.get(output, []):
                if layout.kind(load) == "logic":
                    load_output = self.output(load)
                    if load_output is not None:
                        heapq.heappush(queue, (model.levels[load_output], load))
                elif (load, pin) in self.points:
                    reached[(load, pin)] = word
        return reached

    def requirement(self, net, pins):
        """Observed patterns, the value m must take on them, and the changed
        endpoints that the substitution mends wholly and in part."""
        reached = self.flip(net, pins)
        if reached is None:
            return None
        word = self.layout_model.words[net]
        care = value = 0
        mended, partly = [], []
        for point, flipped in reached.items():
            observed = flipped ^ self.current[point]
            if not observed or point not in self.target:
                continue
            difference = self.current[point] ^ self.target[point]
            wanted = (word ^ difference) & observed
            if (value ^ wanted) & care & observed:
                return None
            care |= observed
            value |= wanted
            if difference & observed:
                if difference & ~observed:
                    partly.append(point)
                else:
                    mended.append(point)
        return care, value, mended, partly

    def options(self, care, value):
        found = []
        for word, nets in self.new_words:
            if not (word ^ value) & care:
                found += [(net, False) for net in nets[:2]]
            elif not (~word ^ value) & care:
                found += [(net, True) for net in nets[:2]]
        found.sort(key=lambda option: (self.new_model.levels[option[0]], option[1]))
        return found[:self.OPTIONS]

    # candidates
    def candidates(self):
        layout = self.layout
        reach = self.reach()
        found = []
        for net, bits in reach.items():
            if net.startswith("const"):
                continue
            loads = self.movable(net)
            if not loads:
                continue
            # all loads, those before changed endpoints, and those before
            # each bus of changed endpoints
            under = {}
            for inst, pin in loads:
                if layout.kind(inst) == "logic":
                    output = self.output(inst)
                    under[(inst, pin)] = reach.get(output, 0) if output is not None else 0
                else:
                    under[(inst, pin)] = bits if (inst, pin) in self.changed else 0
            variants = {tuple(sorted(loads))}
            variants.add(tuple(sorted(pin for pin in loads if under[pin])))
            for mask in self.groups.values():
                if mask & bits:
                    variants.add(tuple(sorted(pin for pin in loads if under[pin] & mask)))
            for pins in sorted(variants, key=len, reverse=True):
                if not pins:
                    continue
                pins = list(pins)
                key = (net, tuple(sorted(pins)))
                if key in self.rejected:
                    continue
                requirement = self.requirement(net, pins)
                if requirement is None or not (requirement[2] or requirement[3]):
                    continue
                if not requirement[2] and any(pin in self.patch.reconnect for pin in pins):
                    continue
                found.append((len(requirement[2]), len(requirement[3]), self.layout_model.levels.get(net, 0),
                              net, pins))
        found.sort(key=lambda item: (-item[0], -item[1], -item[2], item[3]))
        return found

    def plan(self, net, pins):
        """Options for m at net and pins, cheapest first and, at equal cost,
        nearest to the function of n off the observed patterns, with the cost
        of a plain copy of the mended cones."""
        layout = self.layout
        requirement = self.requirement(net, pins)
        if requirement is None or not (requirement[2] or requirement[3]):
            return None
        care, value, mended, partly = requirement
        options = self.options(care, value)
        if not options:
            return None
        outputs = [self.output(inst) for inst, _ in pins if layout.kind(inst) == "logic"]
        outputs = [output for output in outputs if output is not None]
        forbidden, passed = layout.fanout(outputs)
        passed |= {pin for pin in pins if layout.kind(pin[0]) != "logic"}
        builder = ConeBuilder(self.new_model, self.layout_model, self.patch, self.register_nets, self.args.reuse,
                              self.args.solver, forbidden, single=True)
        plain = ConeBuilder(self.new_model, self.layout_model, self.patch, self.register_nets, self.args.reuse,
                            self.args.solver)
        word = self.layout_model.words[net]
        ranked = []
        for option, inverted in options:
            option_word = self.new_model.words[option] ^ (MASK if inverted else 0)
            distance = bin((option_word ^ word) & ~care & MASK).count("1")
            ranked.append((builder.estimate([option]) + inverted, distance, option, inverted))
        ranked.sort()
        # A substitution that mends endpoints only in part must cost less
        # than half their copies, since more gates will follow.
        if mended:
            copy = plain.estimate([self.new_points[point] for point in mended])
        else:
            copy = plain.estimate([self.new_points[point] for point in partly]) // 2
        return ranked, copy, mended, set(partly), outputs, passed, builder

    def apply(self, net, pins, option, inverted, partly, outputs, passed, builder, strict=True):
        """Build m, re-drive the pins and prove every endpoint passed through,
        except those mended in part. A failed proof undoes the change and
        returns the solver's counterexamples. Without strict, only the
        endpoints that had their function already must keep it."""
        layout, patch = self.layout, self.patch
        mark = patch.mark()
        builder.prepare([option])
        spec = builder.build_inverted(option, inverted)
        added = []
        for name, master, connections in patch.gates[mark[1]:]:
            layout.add_inst(name, master, {pin: spec_net(item) for pin, item in connections})
            added.append(name)
        target = spec_net(spec)
        old_nets = [layout.rewire(inst, pin, target) for inst, pin in pins]
        for inst, pin in pins:
            patch.reconnect[(inst, pin)] = spec
        touched, _ = layout.fanout([target] + outputs)
        self.layout_model.forget(touched | set(patch.nets[mark[0]:]))

        pairs, failed = [], False
        for point in sorted(passed):
            if point not in self.target or point in partly:
                continue
            layout_net = layout.insts[point[0]][1][point[1]]
            new_net = self.new_points[point]
            if self.layout_model.evaluate(layout_net) == self.new_model.evaluate(new_net):
                continue
            if self.layout_model.words[layout_net] != self.target[point]:
                if point not in self.changed:
                    failed = True
                    break
                continue
            if strict or point not in self.changed:
                pairs.append((self.new_model, new_net, self.layout_model, layout_net, False))
        examples = []
        if not failed:
            failed = not all(prove_equal(pairs, self.args.solver, examples))
        if not failed:
            self.update()
            return len(added), []
        for (inst, pin), old_net in zip(pins, old_nets):
            layout.rewire(inst, pin, old_net)
        for name in reversed(added):
            layout.remove_inst(name)
        self.layout_model.forget(touched | set(patch.nets[mark[0]:]) | layout.fanout(outputs)[0])
        patch.restore(mark)
        self.update()
        return None, examples

    def try_substitution(self, net, pins, attempts=4):
        """The best substitution at net and pins that proves, or 0."""
        key = (net, tuple(sorted(pins)))
        for _ in range(attempts):
            plan = self.plan(net, pins)
            if plan is None:
                break
            ranked, copy, mended, partly, outputs, passed, builder = plan
            cost, _, option, inverted = ranked[0]
            if cost > copy:
                break
            before = set(self.changed)
            added, examples = self.apply(net, pins, option, inverted, partly, outputs, passed, builder)
            if added is not None:
                self.applied.append((net, len(pins), option, inverted, added, sorted(before - self.changed)))
                return max(1, len(before - self.changed))
            if not examples:
                break
            self.add_examples(examples[:16])
        self.rejected.add(key)
        return 0

    def named(self):
        """Nets of the same name in both netlists whose functions differ, such
        as the scheduler's outputs, are re-driven from their new selves where
        no endpoint that kept its function loses it. One that mends nothing
        is kept too, because such nets often mend endpoints only together."""
        layout, new = self.layout, self.new
        names = []
        for net in layout.driver:
            if re.match(r"_\d+_$", net) or net not in new.driver or layout.driver[net][0] == "port" or \
                    new.driver[net][0] == "port" or layout.kind(layout.driver[net][0]) != "logic" or \
                    new.kind(new.driver[net][0]) != "logic":
                continue
            if any(fnmatch.fnmatchcase(net, pattern) for pattern in self.args.named_except):
                continue
            if self.layout_model.words[net] != self.new_model.words[net]:
                names.append(net)
        names.sort(key=lambda net: (self.new_model.levels[net], net))
        for net in names:
            pins = self.movable(net)
            if not pins:
                continue
            option = skip_buffers(new, self.library, net)
            outputs = [self.output(inst) for inst, _ in pins if layout.kind(inst) == "logic"]
            outputs = [output for output in outputs if output is not None]
            forbidden, passed = layout.fanout(outputs)
            passed |= {pin for pin in pins if layout.kind(pin[0]) != "logic"}
            builder = ConeBuilder(self.new_model, self.layout_model, self.patch, self.register_nets,
                                  self.args.reuse, self.args.solver, forbidden, single=True)
            before = set(self.changed)
            added, examples = self.apply(net, pins, option, False, set(), outputs, passed, builder, strict=False)
            if added is not None:
                self.applied.append((net, len(pins), option, False, added, sorted(before - self.changed)))
            elif examples:
                self.add_examples(examples[:16])

    def run(self, rounds=12):
        if self.args.named == "on":
            self.named()
        for _ in range(rounds):
            if not self.changed:
                break
            progress = 0
            for _, _, _, net, pins in self.candidates():
                if not self.changed:
                    break
                if all(self.layout.insts[inst][1][pin] == net for inst, pin in pins):
                    progress += self.try_substitution(net, pins)
            if not progress:
                break


# ------------------------------------------------------------------ comparison of all endpoints
def compare(new, layout, models, new_points, added_registers, removed_registers, args, examples=None):
    """Changed endpoints and those proved equal by the solver: equal hashes
    pass, different words fail, and the solver decides the rest."""
    layout_points = endpoints(layout, {"SCD", "SCE"}, args.inserted)
    changed, unproved = [], []
    for point, net in sorted(new_points.items()):
        inst = point[0]
        if inst != "port" and inst in added_registers:
            changed.append(point)
            continue
        if point not in layout_points:
            raise EcoError("%s/%s is connected only in the patched netlist" % point)
        layout_net = layout_points[point]
        if models["new"].evaluate(net) == models["layout"].evaluate(layout_net):
            continue
        if models["new"].words[net] != models["layout"].words[layout_net]:
            changed.append(point)
        else:
            unproved.append(point)
    for point in layout_points:
        if point not in new_points and point[0] not in removed_registers:
            raise EcoError("%s/%s is connected only in the layout" % point)

    verdicts = prove_equal([(models["new"], new_points[point], models["layout"], layout_points[point], False)
                            for point in unproved], args.solver, examples)
    proved = [point for point, equal in zip(unproved, verdicts) if equal]
    changed += [point for point, equal in zip(unproved, verdicts) if not equal]
    return sorted(changed), proved, layout_points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the base layout database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEF views")
    parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--candidates", type=int, default=12,
                        help="base nets of one function offered to a new pin, the nearest with room taken")
    parser.add_argument("--reuse", choices=("function", "structure"), default="function",
                        help="re-use layout nets of equal function, or of equal structure only")
    parser.add_argument("--substitute", choices=("on", "off"), default="on",
                        help="mend changed endpoints by net substitution before copying cones")
    parser.add_argument("--named", choices=("on", "off"), default="on",
                        help="first re-drive nets of the same name whose function changed")
    parser.add_argument("--named-except", nargs="+", default=[], metavar="PATTERN",
                        help="nets that the first step leaves to the substitution, such as the outputs of a "
                             "decoder whose enable alone changed (shell patterns)")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout drives on its own, such as scan outputs")
    parser.add_argument("--remap", default="",
                        help="command that maps the patch logic again for area, with {input} and {output} "
                             "standing for the Verilog files")
    parser.add_argument("--layout-only", nargs="+", default=[], metavar="PATTERN",
                        help="layout instances that no synthesis has, such as a spare pool, which the "
                             "comparison leaves out and the patch never reads")
    parser.add_argument("--allowed-masters", nargs="+", default=None, metavar="MASTER",
                        help="the only masters that patch gates may have, such as a spare pool's types; "
                             "the mapping by --remap is then always used")
    args = parser.parse_args()
    global CANDIDATES
    CANDIDATES = args.candidates
    if args.allowed_masters is not None and not args.remap:
        raise EcoError("--allowed-masters needs --remap, which maps the patch onto those masters")

    cells = read_liberty(args.liberty)
    read_lef_macros(args.lef, cells)
    library = Library(cells)
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    layout = Netlist(args.layout, cells)
    for inst in [name for name in layout.insts if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.layout_only)]:
        layout.remove_inst(inst)
    models = {name: Model(netlist, library) for name, netlist in (("new", new), ("layout", layout))}

    # The layout must come from the base synthesis: the same registers,
    # clock gates and macros under the same names.
    base_registers = {inst for inst in base.insts if base.kind(inst) != "logic"}
    layout_registers = {inst for inst in layout.insts if layout.kind(inst) != "logic"}
    stale = sorted(base_registers ^ layout_registers)
    if stale:
        raise EcoError("the base synthesis and the base layout differ in %d registers or macros, such as %s"
                       % (len(stale), stale[0]))

    new_points = endpoints(new, set(), args.inserted)
    added_registers = sorted({inst for inst, _ in new_points if inst != "port" and inst not in layout.insts})
    removed_registers = sorted(inst for inst in layout_registers if inst not in new.insts)
    for inst in removed_registers:
        if layout.kind(inst) != "sequential" or len(cells[layout.insts[inst][0]]["clocks"]) != 1:
            raise EcoError("%s is gone from the patched netlist and is no register" % inst)
    for inst in new.insts:
        if new.kind(inst) == "logic" or inst not in layout.insts:
            continue
        if layout.kind(inst) == "logic":
            raise EcoError("%s is a register in the patched netlist and logic in the layout" % inst)
        if new.kind(inst) == "sequential" and layout.insts[inst][0] != new.insts[inst][0] and \
                scan_twin(new.insts[inst][0]) != scan_twin(layout.insts[inst][0]):
            raise EcoError("%s changed from %s to %s" % (inst, layout.insts[inst][0], new.insts[inst][0]))
    if set(layout.port_net) != set(new.port_net) or set(layout.inputs) != set(new.inputs):
        raise EcoError("the patched netlist has other ports")

    # Each endpoint of the new netlist against the layout's. The solver's
    # counterexamples join the random patterns.
    examples = []
    first_changed, _, _ = compare(new, layout, models, new_points, added_registers, removed_registers, args, examples)

    patch = Patch(args.prefix)
    register_nets = {}
    for inst in added_registers:
        master, pins = new.insts[inst]
        for pin, direction in cells[master]["pins"].items():
            if direction == "output" and pin in pins:
                register_nets[(inst, pin)] = "%s_%s" % (args.prefix, pins[pin]) if pins[pin] in layout.driver else pins[pin]

    # The new registers stand in the layout netlist with their outputs
    # alone, so that substitutions can read them.
    for inst in added_registers:
        master, pins = new.insts[inst]
        layout.add_inst(inst, master, {pin: register_nets[(inst, pin)] for pin in pins if (inst, pin) in register_nets})

    # substitutions
    rectifier = None
    if args.substitute == "on" and first_changed:
        add_patterns(examples)
        rectifier = Rectifier(args, library, new, layout, new_points, patch, register_nets)
        rectifier.run()
    models = {name: Model(netlist, library) for name, netlist in (("new", new), ("layout", layout))}
    changed, proved, layout_points = compare(new, layout, models, new_points, added_registers, removed_registers, args)

    # cones of the endpoints left
    builder = ConeBuilder(models["new"], models["layout"], patch, register_nets, args.reuse, args.solver)
    roots = [new_points[point] for point in changed]
    for inst in added_registers:
        master, pins = new.insts[inst]
        roots += [net for pin, net in pins.items()
                  if cells[master]["pins"][pin] == "input" and pin not in cells[master]["clocks"]]
    builder.prepare(roots)

    for point in changed:
        inst, pin = point
        if inst in added_registers:
            continue
        spec = builder.build(new_points[point])
        if inst == "port":
            raise EcoError("output port %s changed, which the patch does not handle" % pin)
        layout_net = layout.insts[inst][1].get(pin)
        if spec[0] == "old" and layout_net in spec[1]:
            continue
        patch.reconnect[(inst, pin)] = spec

    registers = []
    for inst in added_registers:
        master, pins = new.insts[inst]
        connections = []
        for pin, net in sorted(pins.items()):
            direction = cells[master]["pins"][pin]
            if pin in cells[master]["clocks"]:
                continue
            if direction == "output":
                connections.append((pin, ("new", register_nets[(inst, pin)])))
            else:
                connections.append((pin, builder.build(net)))
        source = clock_source(new, inst)
        registers.append((inst, master, source, connections))

    # Gates of substitutions that later cone copies replaced drive nothing.
    gates, nets = prune(patch, registers)
    copied, mapped = len(gates), None
    if args.remap and gates:
        gates, nets, mapped = remap(gates, nets, patch, registers, cells, args.remap, os.path.splitext(args.tcl)[0],
                                    mandatory=args.allowed_masters is not None)
    if args.allowed_masters is not None:
        foreign = sorted({master for _, master, _ in gates if master not in args.allowed_masters})
        if foreign:
            raise EcoError("patch gates of masters outside the allowed ones: %s" % " ".join(foreign))
    nets += [name for (inst, _), name in register_nets.items() if inst in added_registers]

    # ------------------------------------------------------------------ patch
    def tcl_spec(spec):
        return "{%s {%s}}" % (spec[0], " ".join(tcl_word(net) for net in (spec[1] if spec[0] == "old" else [spec[1]])))

    with open(args.tcl, "w") as handle:
        handle.write("# cone patch: %s against %s on %s\n" % (args.new, args.base, args.layout))
        handle.write("set eco_nets {\n%s}\n" % "".join("  %s\n" % tcl_word(net) for net in nets))
        handle.write("set eco_cells {\n")
        for name, master, connections in gates:
            handle.write("  {%s %s {%s}}\n" % (tcl_word(name), master,
                                                " ".join("{%s %s}" % (pin, tcl_spec(spec)) for pin, spec in connections)))
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for inst, master, source, connections in registers:
            handle.write("  {%s %s {%s %s} {%s}}\n" % (tcl_word(inst), master, source[0], tcl_word(source[1]),
                                                      " ".join("{%s %s}" % (pin, tcl_spec(spec)) for pin, spec in connections)))
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for (inst, pin), spec in patch.reconnect.items():
            handle.write("  {%s %s %s}\n" % (tcl_word(inst), pin, tcl_spec(spec)))
        handle.write("}\n")
        handle.write("set eco_removed_registers {\n%s}\n" % "".join("  %s\n" % tcl_word(inst) for inst in removed_registers))

    # ------------------------------------------------------------------ report
    changed_registers = sorted({inst for inst, _ in first_changed if inst != "port"})
    applied = rectifier.applied if rectifier else []
    with open(args.report, "w") as handle:
        handle.write("endpoints compared       %d\n" % len(new_points))
        handle.write("changed endpoints        %d\n" % len(first_changed))
        handle.write("changed instances        %d\n" % len(changed_registers))
        handle.write("added registers          %d\n" % len(added_registers))
        handle.write("removed registers        %d\n" % len(removed_registers))
        handle.write("counterexample patterns  %d\n" % len(PATTERNS))
        handle.write("substitutions            %d\n" % len(applied))
        handle.write("mended by substitution   %d\n" % sum(len(item[5]) for item in applied))
        handle.write("left to cone copies      %d\n" % len(changed))
        handle.write("proved equal by solver   %d\n" % len(proved))
        handle.write("gates copied             %d\n" % copied)
        if mapped is not None and args.allowed_masters is not None:
            handle.write("gates mapped for area    %d, used, allowed masters only\n" % mapped)
        elif mapped is not None:
            handle.write("gates mapped for area    %d, %s\n" % (mapped, "used" if mapped == len(gates) else "not fewer"))
        handle.write("gates added              %d\n" % len(gates))
        handle.write("layout nets re-used      %d (%d by function)\n" % (len(builder.reused), len(builder.functional)))
        handle.write("pins reconnected         %d\n" % len(patch.reconnect))
        for net, count, option, inverted, cost, mended in applied:
            handle.write("substitute  %s (%d pins) by %s%s, %d gates, %d endpoints\n"
                         % (net, count, "!" if inverted else "", option, cost, len(mended)))
            for point in mended:
                handle.write("    mended  %s/%s\n" % point)
        for point in changed:
            handle.write("copied   %s/%s%s\n" % (point[0], point[1], "  (new)" if point[0] in added_registers else ""))
        for point in first_changed:
            handle.write("changed  %s/%s\n" % point)
        for inst in removed_registers:
            handle.write("removed  %s\n" % inst)
    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    return 0


def prune(patch, registers):
    """Patch gates whose outputs something reads, and their nets."""
    used = set()
    for spec in patch.reconnect.values():
        used.update(spec[1] if spec[0] == "old" else [spec[1]])
    for _, _, _, connections in registers:
        for _, spec in connections:
            used.update(spec[1] if spec[0] == "old" else [spec[1]])
    gates = list(patch.gates)
    while True:
        reads = set(used)
        for _, _, connections in gates:
            for _, spec in connections[1:]:
                reads.update(spec[1] if spec[0] == "old" else [spec[1]])
        kept = [gate for gate in gates if spec_net(gate[2][0][1]) in reads]
        if len(kept) == len(gates):
            break
        gates = kept
    driven = {spec_net(gate[2][0][1]) for gate in gates}
    return gates, [net for net in patch.nets if net in driven]


def remap(gates, nets, patch, registers, cells, command, stem, mandatory=False):
    """The patch gates mapped again for area as one block of logic, whose
    inputs are the layout nets and new register outputs that the gates read,
    and whose outputs are the nets that re-driven pins and new registers read.
    The copied cones keep the structure that synthesis chose for timing, and
    their inverters and multiplexers map into fewer cells. The result stands
    only if it has fewer cells, unless it is mandatory."""
    driven = {spec_net(gate[2][0][1]) for gate in gates}
    read = set()
    for spec in patch.reconnect.values():
        read.update(spec[1] if spec[0] == "old" else [spec[1]])
    for _, _, _, connections in registers:
        for _, spec in connections:
            read.update(spec[1] if spec[0] == "old" else [spec[1]])

    inputs, outputs, wires, lines = {}, {}, {}, []

    def key(spec):
        return (spec[0], tuple(spec[1])) if spec[0] == "old" else spec

    # A net that a substitution added joins the layout netlist, so an "old"
    # spec may name a patch net too.
    def operand(spec):
        if spec_net(spec) in driven:
            net = spec_net(spec)
            if net not in wires:
                wires[net] = "w%d" % len(wires)
            return wires[net]
        if key(spec) not in inputs:
            inputs[key(spec)] = ("in%d" % len(inputs), spec)
        return inputs[key(spec)][0]

    for name, master, connections in gates:
        pin, spec = connections[0]
        values = {input_pin: operand(input_spec) for input_pin, input_spec in connections[1:]}
        target = operand(spec)
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            lines.append("  assign %s = 1'b%d;" % (target, 1 if master == "sg13g2_tiehi" else 0))
            continue
        function = cells[master].get("functions", {}).get(pin)
        if function is None:
            raise EcoError("remap: no function of %s/%s" % (master, pin))
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: values.get(match.group(1), match.group(1)),
                            function)
        expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
        lines.append("  assign %s = %s;" % (target, expression))
    for net in sorted(driven & read):
        outputs[net] = "out%d" % len(outputs)
        lines.append("  assign %s = %s;" % (outputs[net], wires[net]))

    source = os.path.abspath(stem + ".remap_in.v")
    mapped = os.path.abspath(stem + ".remap_out.v")
    ports = [port for port, _ in inputs.values()] + list(outputs.values())
    with open(source, "w") as handle:
        handle.write("module eco_patch (%s);\n" % ", ".join(ports))
        handle.writelines("  input %s;\n" % port for port, _ in inputs.values())
        handle.writelines("  output %s;\n" % port for port in outputs.values())
        handle.writelines("  wire %s;\n" % wire for wire in wires.values())
        handle.write("\n".join(lines) + "\nendmodule\n")
    if os.path.exists(mapped):
        os.remove(mapped)
    words = [word.format(input=source, output=mapped) for word in shlex.split(command)]
    result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            cwd=os.path.dirname(source))
    with open(stem + ".remap.log", "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(mapped):
        raise EcoError("remap: the mapping command ended with exit %d (%s.remap.log)" % (result.returncode, stem))

    netlist = Netlist(mapped, cells)
    port_spec = {port: spec for port, spec in inputs.values()}
    port_net = {port: net for net, port in outputs.items()}
    renamed = {}

    def spec_of(net):
        net = netlist.resolve(net)
        if net in port_spec:
            return port_spec[net]
        if net in port_net:
            return ("new", port_net[net])
        if net in ("const0", "const1"):
            return None
        if net not in renamed:
            renamed[net] = patch.net()
        return ("new", renamed[net])

    mapped_gates = []
    ties = {}

    def tie(value):
        if value not in ties:
            name = patch.net()
            master = "sg13g2_tiehi" if value else "sg13g2_tielo"
            mapped_gates.append((patch.gate(master, [], "tie"), master, [("L_HI" if value else "L_LO", ("new", name))]))
            ties[value] = ("new", name)
        return ties[value]

    for inst, (master, pins) in netlist.insts.items():
        cell = cells[master]
        if cell["sequential"] or cell["clocks"]:
            raise EcoError("remap: the mapped patch holds the register %s" % inst)
        output_pins = [pin for pin, direction in cell["pins"].items() if direction == "output" and pin in pins]
        if len(output_pins) != 1:
            raise EcoError("remap: %s (%s) has %d connected outputs" % (inst, master, len(output_pins)))
        connections = [(output_pins[0], spec_of(pins[output_pins[0]]))]
        for pin, direction in cell["pins"].items():
            if direction != "input" or pin not in pins:
                continue
            spec = spec_of(pins[pin])
            connections.append((pin, spec if spec is not None else tie(netlist.resolve(pins[pin]) == "const1")))
        kind = "tie" if master in ("sg13g2_tiehi", "sg13g2_tielo") else "cell"
        mapped_gates.append((patch.gate(master, [], kind), master, connections))

    # An output that the mapping joined to an input or a constant gets a
    # buffer, so that each read net keeps one driver.
    driven_now = {spec_net(gate[2][0][1]) for gate in mapped_gates}
    for port, net in port_net.items():
        if net in driven_now:
            continue
        target = netlist.resolve(port)
        feed = port_spec.get(target) or (tie(target == "const1") if target in ("const0", "const1") else None)
        if feed is None:
            raise EcoError("remap: output %s of the mapped patch has no driver" % port)
        mapped_gates.append((patch.gate("sg13g2_buf_1", []), "sg13g2_buf_1", [("X", ("new", net)), ("A", feed)]))

    if len(mapped_gates) >= len(gates) and not mandatory:
        return gates, nets, len(mapped_gates)
    mapped_nets = [spec_net(gate[2][0][1]) for gate in mapped_gates]
    return mapped_gates, mapped_nets, len(mapped_gates)


def tcl_word(text):
    """A name as one Tcl list element, brackets and all."""
    return "{%s}" % text if re.search(r"[\s\[\]$\\;\"{}]", text) else text


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        sys.exit(main())
    except EcoError as error:
        print("eco_cones: FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)
