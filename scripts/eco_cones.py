#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py
# Changed register cones as a patch of the base layout
# ==============================================================================
"""Compare the patched synthesis with the base synthesis register by register,
and write the gates, nets and connections that carry the changed cones into
the base layout netlist, re-using every layout net of the same structure."""

import argparse
import fnmatch
import re
import subprocess
import sys
import zlib

WIDTH = 2048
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
    for _ in range(WIDTH // 32):
        state = zlib.crc32(state.to_bytes(4, "little"), seed)
        words.append(state)
    value = 0
    for word in words:
        value = (value << 32) | word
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


def prove_equal(pairs, solver):
    """For each (model_a, net_a, model_b, net_b, inverted): True where net_a is
    proved equal to net_b, or to its complement where inverted is set. One
    solver run takes every pair in turn."""
    if not pairs:
        return []
    lines, leaves, done = [], {}, {}
    goals = []
    for model_a, net_a, model_b, net_b, inverted in pairs:
        left = smt_cone(model_a, net_a, "n%d" % id(model_a), lines, leaves, done.setdefault(id(model_a), {}))
        right = smt_cone(model_b, net_b, "n%d" % id(model_b), lines, leaves, done.setdefault(id(model_b), {}))
        if inverted:
            right = "(not %s)" % right
        goals.append("(push 1)\n(assert (not (= %s %s)))\n(check-sat)\n(pop 1)" % (left, right))
    script = ["(set-logic QF_UF)"] + ["(declare-const %s Bool)" % symbol for symbol in leaves.values()] + lines + goals
    try:
        run = subprocess.run([solver, "-in", "-T:1800"], input="\n".join(script) + "\n", text=True,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=2000)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise EcoError("the solver did not answer: %s" % error)
    answers = run.stdout.split()
    if len(answers) != len(pairs) or set(answers) - {"sat", "unsat"}:
        raise EcoError("the solver gave %d verdicts for %d cones: %s" % (len(answers), len(pairs), run.stdout[:300]))
    return [answer == "unsat" for answer in answers]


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
    parser.add_argument("--reuse", choices=("function", "structure"), default="function",
                        help="re-use layout nets of equal function, or of equal structure only")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout drives on its own, such as scan outputs")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    read_lef_macros(args.lef, cells)
    library = Library(cells)
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    layout = Netlist(args.layout, cells)
    models = {name: Model(netlist, library) for name, netlist in (("new", new), ("layout", layout))}

    # The layout must come from the base synthesis: the same registers,
    # clock gates and macros under the same names.
    base_registers = {inst for inst in base.insts if base.kind(inst) != "logic"}
    layout_registers = {inst for inst in layout.insts if layout.kind(inst) != "logic"}
    stale = sorted(base_registers ^ layout_registers)
    if stale:
        raise EcoError("the base synthesis and the base layout differ in %d registers or macros, such as %s"
                       % (len(stale), stale[0]))

    # Each endpoint of the new netlist against the layout's: equal hashes
    # pass, different words fail, and the solver decides the rest.
    layout_points = endpoints(layout, {"SCD", "SCE"}, args.inserted)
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
                            for point in unproved], args.solver)
    proved = [point for point, equal in zip(unproved, verdicts) if equal]
    changed += [point for point, equal in zip(unproved, verdicts) if not equal]

    # layout nets by hash; a driven net beats a buffered copy
    layout_model = models["layout"]
    by_hash = {}
    for net in sorted(set(layout.driver) | set(layout.loads)):
        if net.startswith("const") or layout.driver.get(net) is None:
            continue
        by_hash.setdefault(layout_model.evaluate(net), []).append(net)

    def rank(net):
        source = layout.driver[net]
        if source[0] == "port":
            return (1, net)
        gate = library.gate(layout.insts[source[0]][0])
        return (1 if gate and gate["buffer"] else 0, net)

    for nets in by_hash.values():
        nets.sort(key=rank)

    # cones
    new_model = models["new"]
    prefix = args.prefix
    gates, nets, built, built_buffers = [], [], {}, {}
    reused = set()
    register_nets = {}
    for inst in added_registers:
        master, pins = new.insts[inst]
        for pin, direction in cells[master]["pins"].items():
            if direction == "output" and pin in pins:
                register_nets[(inst, pin)] = "%s_%s" % (prefix, pins[pin]) if pins[pin] in layout.driver else pins[pin]

    # Nets of the new cones that no layout net matches by structure may
    # still match one by function, directly or inverted: equal random words
    # nominate a layout net, and the solver decides.
    by_word = {}
    for key, layout_nets in by_hash.items():
        word = layout_model.words[layout_nets[0]]
        if word not in (0, MASK):
            by_word.setdefault(word, []).extend(layout_nets[:1])

    def skip_buffers(net):
        while True:
            source = new.driver.get(net)
            if source is None or source[0] == "port":
                return net
            gate = library.gate(new.insts[source[0]][0])
            if not gate or not gate["buffer"]:
                return net
            net = new.insts[source[0]][1][gate["inputs"][0]]

    wanted, stack, seen = [], [new_points[point] for point in changed], set()
    for inst in added_registers:
        master, pins = new.insts[inst]
        stack += [net for pin, net in pins.items()
                  if cells[master]["pins"][pin] == "input" and pin not in cells[master]["clocks"]]
    while stack:
        net = skip_buffers(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        if new_model.evaluate(net) in by_hash or new_model.leaf(net) is not None:
            continue
        wanted.append(net)
        master, pins = new.insts[new.driver[net][0]]
        stack += [pins[pin] for pin in library.gate(master)["inputs"]]
    candidates = []
    for net in wanted:
        word = new_model.words[net]
        for inverted, match in ((False, word), (True, ~word & MASK)):
            for layout_net in by_word.get(match, [])[:3]:
                candidates.append((net, layout_net, inverted))
    verdicts = prove_equal([(new_model, net, layout_model, layout_net, inverted)
                            for net, layout_net, inverted in candidates], args.solver)
    functional = {}
    for (net, layout_net, inverted), equal in zip(candidates, verdicts):
        if equal and net not in functional:
            functional[net] = (layout_net, inverted)

    constant_keys = {new_model.evaluate("const0"), new_model.evaluate("const1")}

    def build(net):
        """Layout net (or candidates) that carries a net of the new netlist.

        A buffer of the new netlist is copied where its net is copied, so
        that the fanout stays as synthesis split it. Constants get tie cells
        of their own: the base's ties are sized for their own loads."""
        source = new.driver.get(net)
        if source and source[0] != "port" and library.gate(new.insts[source[0]][0]) and \
                library.gate(new.insts[source[0]][0])["buffer"] and new_model.evaluate(net) not in by_hash:
            if net in built_buffers:
                return built_buffers[net]
            master, pins = new.insts[source[0]]
            feed = build(pins[library.gate(master)["inputs"][0]])
            name = "%s_net_%d" % (prefix, len(nets))
            nets.append(name)
            gates.append(("%s_cell_%d" % (prefix, len(gates)), master,
                          [(source[1], ("new", name)), (library.gate(master)["inputs"][0], feed)]))
            built_buffers[net] = ("new", name)
            return built_buffers[net]
        key = new_model.evaluate(net)
        if key in built:
            return built[key]
        if key in by_hash and key not in constant_keys:
            spec = ("old", by_hash[key][:12])
            reused.add(by_hash[key][0])
            built[key] = spec
            return spec
        if net in functional and args.reuse == "function":
            layout_net, inverted = functional[net]
            reused.add(layout_net)
            if not inverted:
                built[key] = ("old", [layout_net])
                return built[key]
            name = "%s_net_%d" % (prefix, len(nets))
            nets.append(name)
            gates.append(("%s_cell_%d" % (prefix, len(gates)), "sg13g2_inv_1",
                          [("Y", ("new", name)), ("A", ("old", [layout_net]))]))
            built[key] = ("new", name)
            return built[key]
        leaf = new_model.leaf(net)
        if key in constant_keys:
            leaf = ("const", 1 if key == new_model.evaluate("const1") else 0)
        if leaf is not None:
            if leaf[0] == "const":
                master = "sg13g2_tiehi" if leaf[1] else "sg13g2_tielo"
                name = "%s_net_%d" % (prefix, len(nets))
                nets.append(name)
                gates.append(("%s_tie_%d" % (prefix, len(gates)), master, [("L_HI" if leaf[1] else "L_LO", ("new", name))]))
                built[key] = ("new", name)
                return built[key]
            if leaf[0] == "sequential" and (leaf[1], leaf[2]) in register_nets:
                name = register_nets[(leaf[1], leaf[2])]
                built[key] = ("new", name)
                return built[key]
            raise EcoError("the layout has no net for %s" % (leaf,))
        inst, pin = new.driver[net]
        master, pins = new.insts[inst]
        gate = library.gate(master)
        name = "%s_net_%d" % (prefix, len(nets))
        nets.append(name)
        built[key] = ("new", name)
        connections = [(pin, ("new", name))]
        for input_pin in gate["inputs"]:
            connections.append((input_pin, build(pins[input_pin])))
        gates.append(("%s_cell_%d" % (prefix, len(gates)), master, connections))
        return built[key]

    reconnect = []
    for point in changed:
        inst, pin = point
        if inst in added_registers:
            continue
        spec = build(new_points[point])
        if inst == "port":
            raise EcoError("output port %s changed, which the patch does not handle" % pin)
        layout_net = layout.insts[inst][1].get(pin)
        if spec[0] == "old" and layout_net in spec[1]:
            continue
        reconnect.append((inst, pin, spec))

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
                connections.append((pin, build(net)))
        source = clock_source(new, inst)
        registers.append((inst, master, source, connections))
        nets.extend(name for (reg, _), name in register_nets.items() if reg == inst)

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
        for inst, pin, spec in reconnect:
            handle.write("  {%s %s %s}\n" % (tcl_word(inst), pin, tcl_spec(spec)))
        handle.write("}\n")
        handle.write("set eco_removed_registers {\n%s}\n" % "".join("  %s\n" % tcl_word(inst) for inst in removed_registers))

    # ------------------------------------------------------------------ report
    changed_registers = sorted({inst for inst, _ in changed if inst != "port"})
    with open(args.report, "w") as handle:
        handle.write("endpoints compared       %d\n" % len(new_points))
        handle.write("proved equal by solver   %d\n" % len(proved))
        handle.write("changed endpoints        %d\n" % len(changed))
        handle.write("changed instances        %d\n" % len(changed_registers))
        handle.write("added registers          %d\n" % len(added_registers))
        handle.write("removed registers        %d\n" % len(removed_registers))
        handle.write("gates added              %d\n" % len(gates))
        handle.write("layout nets re-used      %d (%d by function)\n" % (len(reused), len(functional)))
        handle.write("pins reconnected         %d\n" % len(reconnect))
        for point in changed:
            handle.write("changed  %s/%s%s\n" % (point[0], point[1], "  (new)" if point[0] in added_registers else ""))
        for inst in removed_registers:
            handle.write("removed  %s\n" % inst)
    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    return 0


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
