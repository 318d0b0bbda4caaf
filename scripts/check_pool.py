#!/usr/bin/env python3
# ============================================================================
# check_pool.py
# Spare-cell pool of a layout against the base's
# ============================================================================
"""Usage: check_pool.py --base BASE.def --layout OTHER.def [--report FILE]

The pool is every component whose name starts with spare_. Exit 0 when the
layout's pool equals the base's, 1 when it differs, 2 when a file cannot be
read or parsed or holds no pool.
"""

import argparse
import collections
import gzip
import re
import sys
from fractions import Fraction

POOL_PREFIX = "spare_"
TIE_POLARITY = {"sg13g2_tiehi": "hi", "sg13g2_tielo": "lo"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SINGLE_VALUE = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT"}
# differences of each kind printed, the report file has all
LISTED = 20

# top-level DEF statements, and sections skipped up to their END line
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
              "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
           "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
# first words of the lines of a net's wiring
WIRING = {"+", "NEW", "(", ";"}

QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
ESCAPE = re.compile(r"\\(.)")


class DefError(Exception):
    pass


def words(line):
    if '"' in line:
        return QUOTED.findall(line)
    return line.split()


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def ends_statement(word):
    return word.endswith(";") and not word.endswith("\\;")


def statement_end(line, line_words, position):
    """Index of the first word from position on that ends a statement, or
    the number of words when the statement goes on."""
    if ";" not in line:
        return len(line_words)
    if line.count(";") == 1 and ends_statement(line_words[-1]):
        return len(line_words) - 1
    for index in range(position, len(line_words)):
        if ends_statement(line_words[index]):
            return index
    return len(line_words)


# ============================================================================
# DEF reader
# ============================================================================

class Layout:
    """Pool components, their pin connections and the nets that tie them."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.masters = {}
        self.placements = {}
        self.pins = {}
        self.nets = {}
        self.counts = {}
        with open_text(path) as handle:
            self.lines = enumerate(handle, 1)
            self.read()
        del self.lines
        self.instance_nets = collections.defaultdict(set)
        for (instance, _), net in self.pins.items():
            self.instance_nets[instance].add(net)

    def fail(self, number, message):
        raise DefError(f"{self.path}:{number}: {message}")

    # ---------------------------------------------------------------- top level
    def read(self):
        number = 0
        for number, line in self.lines:
            line_words = words(line)
            if not line_words or line_words[0].startswith("#"):
                continue
            keyword = line_words[0]
            if keyword == "END" and line_words[1:] == ["DESIGN"]:
                break
            if keyword in ("COMPONENTS", "NETS"):
                if keyword == "NETS" and "COMPONENTS" not in self.counts:
                    self.fail(number, "NETS before COMPONENTS")
                self.counts[keyword] = self.header(number, line_words)
                parse = self.component if keyword == "COMPONENTS" else self.net
                found = 0
                for start, statement in self.statements(keyword, cut=keyword == "NETS"):
                    parse(start, statement)
                    found += 1
                if found != self.counts[keyword]:
                    self.fail(number, f"{keyword} says {self.counts[keyword]}, found {found}")
            elif keyword in SKIPPED:
                self.skip(number, keyword)
            elif keyword == "BEGINEXT":
                self.skip(number, "EXT", end=("ENDEXT",))
            elif keyword in STATEMENTS:
                if keyword == "UNITS":
                    self.units = self.read_units(number, line_words)
                if not any(ends_statement(word) for word in line_words):
                    self.rest_of_statement(number)
            else:
                self.fail(number, f"unexpected {keyword!r} outside a section")
        else:
            self.fail(number, "no END DESIGN, the file is cut off")
        for keyword in ("COMPONENTS", "NETS"):
            if keyword not in self.counts:
                self.fail(number, f"no {keyword} section")
        if self.units is None:
            self.fail(number, "no UNITS DISTANCE MICRONS")

    def header(self, number, line_words):
        match = re.fullmatch(r"\w+ (\d+) ?;", " ".join(line_words))
        if not match:
            self.fail(number, f"cannot parse section header {' '.join(line_words)!r}")
        return int(match.group(1))

    def read_units(self, number, line_words):
        if line_words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(line_words) < 4:
            self.fail(number, "cannot parse UNITS")
        try:
            return int(line_words[3].rstrip(";"))
        except ValueError:
            self.fail(number, "cannot parse UNITS")

    def rest_of_statement(self, first):
        for number, line in self.lines:
            if any(ends_statement(word) for word in words(line)):
                return
        self.fail(first, "statement never ends")

    def skip(self, first, name, end=None):
        end = end or ("END", name)
        for number, line in self.lines:
            if tuple(line.split()) == end:
                return
        self.fail(first, f"{name} section never ends")

    # ---------------------------------------------------------------- statements
    def statements(self, section, cut):
        """Yields each '- ...' statement of a section as its words without
        the final ';'. With cut, the words after the first '+' outside
        parentheses are dropped, so routed nets are not kept."""
        current = None
        start = 0
        depth = 0
        dropping = False
        for number, line in self.lines:
            if dropping and ";" not in line:
                first = line.split(None, 1)
                if first and first[0] not in WIRING:
                    self.fail(number, f"cannot parse wiring line starting {first[0]!r}")
                continue
            line_words = words(line)
            if not line_words:
                continue
            if current is None and line_words[0] == "END":
                if line_words[1:] != [section]:
                    self.fail(number, f"expected END {section}")
                return
            if dropping and line_words[0] not in WIRING:
                self.fail(number, f"cannot parse wiring line starting {line_words[0]!r}")
            position = 0
            while position < len(line_words):
                if current is None:
                    if line_words[position] != "-":
                        self.fail(number, f"expected '-' to start a statement, found {line_words[position]!r}")
                    current, start, depth, dropping = [], number, 0, False
                    position += 1
                    continue
                end = statement_end(line, line_words, position)
                piece = line_words[position:end]
                if dropping:
                    pass
                elif cut and "+" in piece:
                    for word in piece:
                        if word == "+" and depth == 0:
                            dropping = True
                            break
                        depth += (word == "(") - (word == ")")
                        current.append(word)
                else:
                    depth += piece.count("(") - piece.count(")")
                    current.extend(piece)
                if end == len(line_words):
                    break
                if line_words[end] != ";" and not dropping:
                    current.append(line_words[end][:-1])
                if depth != 0 and not dropping:
                    self.fail(start, "unbalanced parentheses")
                yield start, current
                current, dropping = None, False
                position = end + 1
        self.fail(start, f"{section} section never ends, the file is cut off")

    def component(self, number, statement):
        if len(statement) < 2:
            self.fail(number, "component without name and master")
        name, master = unescape(statement[0]), statement[1]
        if name in self.masters:
            self.fail(number, f"component {name} given twice")
        self.masters[name] = master
        status, place = "UNPLACED", None
        index = 2
        while index < len(statement):
            if statement[index] != "+" or index + 1 >= len(statement):
                self.fail(number, f"cannot parse component {name} at {statement[index]!r}")
            keyword = statement[index + 1]
            index += 2
            if keyword in PLACEMENTS:
                group = statement[index:index + 5]
                if len(group) != 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTATIONS:
                    self.fail(number, f"cannot parse the placement of {name}")
                try:
                    place = (int(group[1]), int(group[2]), group[4])
                except ValueError:
                    self.fail(number, f"cannot parse the placement of {name}")
                status = keyword
                index += 5
            elif keyword == "UNPLACED":
                status = keyword
            elif keyword in SINGLE_VALUE:
                if index >= len(statement) or statement[index] == "+":
                    self.fail(number, f"{keyword} of {name} has no value")
                index += 1
            elif keyword in ("HALO", "ROUTEHALO", "PROPERTY"):
                while index < len(statement) and statement[index] != "+":
                    index += 1
            else:
                self.fail(number, f"unknown component keyword {keyword!r} on {name}")
        if name.startswith(POOL_PREFIX):
            self.placements[name] = (master, status, place)

    def net(self, number, statement):
        if not statement:
            self.fail(number, "net without name")
        name = unescape(statement[0])
        connections = []
        index = 1
        while index < len(statement):
            try:
                close = statement.index(")", index)
            except ValueError:
                close = -1
            group = statement[index + 1:close]
            if statement[index] != "(" or close < 0 or len(group) < 2 or group[2:] not in ([], ["+", "SYNTHESIZED"]):
                self.fail(number, f"cannot parse the connections of net {name} at {statement[index]!r}")
            instance, pin = unescape(group[0]), unescape(group[1])
            if instance not in self.masters and instance not in ("PIN", "*"):
                self.fail(number, f"net {name} connects to unknown component {instance}")
            connections.append((instance, pin))
            index = close + 1
        kept = False
        for instance, pin in connections:
            if instance.startswith(POOL_PREFIX):
                if self.pins.get((instance, pin), name) != name:
                    self.fail(number, f"{instance}/{pin} is on nets {self.pins[instance, pin]} and {name}")
                self.pins[instance, pin] = name
                kept = True
            elif self.masters.get(instance) in TIE_POLARITY:
                kept = True
        if kept:
            self.nets[name] = connections

    # ---------------------------------------------------------------- queries
    def polarity(self, instance):
        return TIE_POLARITY.get(self.masters.get(instance))

    def tie_drivers(self, net):
        return sorted({instance for instance, _ in self.nets.get(net, ()) if self.polarity(instance)})

    def output_net(self, tie):
        nets = self.instance_nets.get(tie, set())
        return next(iter(nets)) if len(nets) == 1 else None

    def loads(self, tie):
        net = self.output_net(tie)
        if net is None:
            return set()
        return {(instance, pin) for instance, pin in self.nets[net] if instance != tie}

    def microns(self, place):
        if place is None:
            return None
        x, y, orientation = place
        return Fraction(x, self.units), Fraction(y, self.units), orientation


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="latin-1")
    return open(path, encoding="latin-1")


# ============================================================================
# Comparison
# ============================================================================

def describe(layout, name):
    master, status, place = layout.placements[name]
    place = layout.microns(place)
    if place is None:
        return f"{master} {status}"
    x, y, orientation = place
    return f"{master} {status} ({float(x):.3f}, {float(y):.3f}) {orientation}"


def compare(base, other):
    """Differences as (kind, text), in a stable order."""
    differences = []
    base_pool, other_pool = set(base.placements), set(other.placements)

    # instances
    for name in sorted(base_pool - other_pool):
        differences.append(("removed", f"{name} ({base.placements[name][0]}) is not in the layout"))
    for name in sorted(other_pool - base_pool):
        differences.append(("added", f"{name} ({other.placements[name][0]}) is not in the base"))
    common = sorted(base_pool & other_pool)
    for name in common:
        if base.placements[name][0] != other.placements[name][0]:
            differences.append(("master", f"{name} is {base.placements[name][0]} in the base, "
                                          f"{other.placements[name][0]} in the layout"))
        elif (base.placements[name][1] != other.placements[name][1]
              or base.microns(base.placements[name][2]) != other.microns(other.placements[name][2])):
            differences.append(("placement", f"{name} is {describe(base, name)} in the base, "
                                             f"{describe(other, name)} in the layout"))

    # pins of gates, flops and diodes
    for (instance, pin), net in sorted(base.pins.items()):
        if instance not in other_pool or base.polarity(instance):
            continue
        drivers = base.tie_drivers(net)
        other_net = other.pins.get((instance, pin))
        if not drivers:
            if other_net is None:
                differences.append(("opened", f"{instance}/{pin} is on {net} in the base, open in the layout"))
            continue
        if len(drivers) > 1 or not drivers[0].startswith(POOL_PREFIX):
            differences.append(("base", f"{instance}/{pin} is tied by {', '.join(drivers)} in the base, "
                                        "not by exactly one pool tie cell"))
            continue
        tie = drivers[0]
        if other_net is None:
            differences.append(("tie", f"{instance}/{pin} is tied by {tie} in the base, open in the layout"))
            continue
        other_drivers = other.tie_drivers(other_net)
        if other_drivers != [tie] or other.polarity(tie) != base.polarity(tie):
            found = ", ".join(f"{driver} ({other.masters[driver]})" for driver in other_drivers) or "no tie cell"
            differences.append(("tie", f"{instance}/{pin} is tied by {tie} ({base.masters[tie]}) in the base, "
                                       f"on {other_net} driven by {found} in the layout"))
    for (instance, pin), net in sorted(other.pins.items()):
        if instance in base_pool and (instance, pin) not in base.pins:
            differences.append(("connected", f"{instance}/{pin} is open in the base, on {net} in the layout"))

    # loads of the tie cells
    for tie in common:
        if not base.polarity(tie):
            continue
        base_loads, other_loads = base.loads(tie), other.loads(tie)
        for instance, pin in sorted(base_loads - other_loads):
            differences.append(("load", f"{tie} drives {instance}/{pin} in the base, not in the layout"))
        for instance, pin in sorted(other_loads - base_loads):
            differences.append(("load", f"{tie} drives {instance}/{pin} in the layout, not in the base"))
    return differences


# ============================================================================
# Report
# ============================================================================

def master_table(base, other):
    base_count = collections.Counter(master for master, _, _ in base.placements.values())
    other_count = collections.Counter(master for master, _, _ in other.placements.values())
    width = max(len(master) for master in list(base_count) + list(other_count) + ["master"])
    lines = [f"{'master':<{width}}  {'base':>6}  {'layout':>6}"]
    for master in sorted(set(base_count) | set(other_count)):
        mark = "" if base_count[master] == other_count[master] else "  differs"
        lines.append(f"{master:<{width}}  {base_count[master]:>6}  {other_count[master]:>6}{mark}")
    lines.append(f"{'total':<{width}}  {len(base.placements):>6}  {len(other.placements):>6}")
    return lines


def difference_lines(differences, limit):
    lines = []
    by_kind = collections.defaultdict(list)
    for kind, text in differences:
        by_kind[kind].append(text)
    for kind, texts in by_kind.items():
        shown = texts if limit is None else texts[:limit]
        lines.extend(f"  {kind:<10} {text}" for text in shown)
        if len(texts) > len(shown):
            lines.append(f"  {kind:<10} ... and {len(texts) - len(shown)} more")
    return lines


def write_report(path, lines):
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def check(args):
    """Printed lines, report lines and exit status of one check."""
    base = Layout(args.base)
    other = Layout(args.layout)
    for layout in (base, other):
        if not layout.placements:
            raise DefError(f"{layout.path}: no {POOL_PREFIX} components, so there is no pool to compare")

    differences = compare(base, other)
    tied = sum(1 for (instance, _), net in base.pins.items() if not base.polarity(instance) and base.tie_drivers(net))
    ties = sum(1 for name in base.placements if base.polarity(name))
    head = [f"check_pool: base   {args.base}: {len(base.placements)} pool components of {len(base.masters)}",
            f"check_pool: layout {args.layout}: {len(other.placements)} pool components of {len(other.masters)}",
            f"check_pool: {tied} tied inputs and the loads of {ties} tie cells compared"]
    head += master_table(base, other)
    if differences:
        verdict = f"check_pool: DIFFERENT, {len(differences)} difference{'' if len(differences) == 1 else 's'}"
    else:
        verdict = "check_pool: EQUAL pool, placement, tied inputs and tie loads"
    return (head + difference_lines(differences, LISTED) + [verdict],
            head + difference_lines(differences, None) + [verdict], 1 if differences else 0)


def main(argv):
    parser = argparse.ArgumentParser(description="Spare-cell pool of a layout against the base's.")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--layout", required=True, help="DEF of the layout to check")
    parser.add_argument("--report", help="file for the full report")
    args = parser.parse_args(argv[1:])

    try:
        printed, reported, status = check(args)
    except (OSError, EOFError, DefError) as error:
        printed = reported = [f"check_pool: ERROR {error}"]
        status = 2
    except Exception as error:
        # a crash must never read as a verdict
        printed = reported = [f"check_pool: ERROR {type(error).__name__}: {error}"]
        status = 2
    print("\n".join(printed))
    write_report(args.report, reported)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
