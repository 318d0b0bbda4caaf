#!/usr/bin/env python3
# ==============================================================================
# spare_assign.py
# Patch gates of a metal-only ECO onto free spares
# ==============================================================================
"""Each gate of the cone patch is given a free spare gate of its own master
from the base layout's pool. Gates with fixed ends (layout nets or re-driven
pins) are anchored at those ends, the gates between them at the mean place
of their neighbours. The gates nearest the fixed ends choose first, each
later gate is anchored again at the spares that its neighbours took, and
moves and swaps between spares of a type then shorten the patch's wire.

By default the re-driven pins are the only fixed ends, so the cone gathers
beside its outputs and the long wires to its inputs are driven by the
base's registers and buffers. Anchored at each gate's own fixed ends, with
every net weighed alike, on a base whose divider stood 1.2 mm from the
result stage, ECO 2's gates spread over six clusters, and the chain of
spare gates of the smallest size that drove the wires between them missed
6.25 ns by 2.1 ns. With the two held together, both ways keep every gate
in the result-stage cluster, and gathering at the outputs left 1.35 ns of
slack against 1.23."""

import argparse
import collections
import re
import sys

SPARE_GATE = re.compile(r"^spare_([A-Za-z0-9]+)_g\d+$")
TIE_NET = re.compile(r"^spare_([A-Za-z0-9]+)_tie(hi|lo)\d+$")


class AssignError(Exception):
    pass


# ------------------------------------------------------------------ LEF
def read_lef(paths):
    """Size and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                             "pins": pins}
    return masters


# ------------------------------------------------------------------ DEF
def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise AssignError("the DEF has no %s section" % name)
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    """Component masters and places, and each net's instance pins."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise AssignError("the DEF has no UNITS line")
    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         item, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name] = {"master": master, "x": int(x), "y": int(y)}
    nets = {}
    pin_net = {}
    for item in section(text, "NETS"):
        name = item.split()[1]
        head = item.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    return {"units": int(units.group(1)), "components": components, "nets": nets, "pin_net": pin_net}


# ------------------------------------------------------------------ patch
def braced(text, index):
    """End of the braced word that starts at index."""
    depth = 0
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise AssignError("unbalanced braces in the patch")


def tcl_list(text):
    """Elements of a Tcl list, braced ones without their braces."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            end = braced(text, index)
            words.append(text[index + 1:end])
            index = end + 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_patch(path):
    """The patch's variables, each a Tcl list."""
    with open(path) as handle:
        text = handle.read()
    variables = {}
    for match in re.finditer(r"^set\s+(\w+)\s+\{", text, re.M):
        end = braced(text, match.end() - 1)
        variables[match.group(1)] = tcl_list(text[match.end():end])
    for name in ("eco_nets", "eco_cells", "eco_registers", "eco_reconnect", "eco_removed_registers"):
        if name not in variables:
            raise AssignError("the patch sets no %s" % name)
    gates = []
    for entry in variables["eco_cells"]:
        name, master, connections = tcl_list(entry)
        pins = []
        for connection in tcl_list(connections):
            pin, spec = tcl_list(connection)
            kind, names = tcl_list(spec)
            pins.append((pin, kind, tcl_list(names)))
        gates.append({"name": name, "master": master, "pins": pins})
    reconnect = []
    for entry in variables["eco_reconnect"]:
        inst, pin, spec = tcl_list(entry)
        kind, names = tcl_list(spec)
        reconnect.append((inst, pin, kind, tcl_list(names)))
    return {"gates": gates, "reconnect": reconnect, "registers": variables["eco_registers"],
            "removed": variables["eco_removed_registers"]}


# ------------------------------------------------------------------ pool
def free_spares(layout, masters, used):
    """Spare gates whose outputs are open and whose inputs are all on tie
    nets of the pool, less the spares used already."""
    by_pin = collections.defaultdict(dict)
    for (inst, pin), net in layout["pin_net"].items():
        by_pin[inst][pin] = net
    pool = collections.defaultdict(list)
    free = collections.defaultdict(list)
    for name, component in layout["components"].items():
        match = SPARE_GATE.match(name)
        if not match:
            continue
        master = component["master"]
        pool[master].append(name)
        if master not in masters:
            raise AssignError("no LEF view of %s (%s)" % (master, name))
        pins = masters[master]["pins"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        connected = by_pin.get(name, {})
        if any(pin in connected for pin in outputs):
            continue
        if not all(pin in connected and TIE_NET.match(connected[pin]) for pin in inputs):
            continue
        if name in used:
            continue
        free[master].append(name)
    return pool, free


def read_used(path, pool):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.split("#")[0].strip()
            if name:
                names.append(name)
    repeated = sorted(name for name, count in collections.Counter(names).items() if count > 1)
    if repeated:
        raise AssignError("the list of used spares names %s more than once" % ", ".join(repeated))
    known = {name for names_of_master in pool.values() for name in names_of_master}
    unknown = sorted(set(names) - known)
    if unknown:
        raise AssignError("the list of used spares names %s, which the pool does not hold" % ", ".join(unknown))
    return set(names)


# ------------------------------------------------------------------ anchors
def center(layout, masters, inst):
    component = layout["components"][inst]
    width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
    units = layout["units"]
    return (component["x"] + width * units / 2.0, component["y"] + height * units / 2.0)


def net_place(layout, masters, net):
    """Driver of a layout net, or the centre of its pins without one."""
    pins = [(inst, pin) for inst, pin in layout["nets"].get(net, []) if inst in layout["components"]]
    if not pins:
        raise AssignError("layout net %s read by the patch has no placed pin in the DEF" % net)
    for inst, pin in pins:
        master = layout["components"][inst]["master"]
        if masters.get(master, {"pins": {}})["pins"].get(pin) == "OUTPUT":
            return center(layout, masters, inst)
    points = [center(layout, masters, inst) for inst, _ in pins]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def anchors(patch, layout, masters, mode="outputs"):
    """Fixed ends and neighbours of each gate, and its first anchor. With
    mode "outputs" the pins that the patch re-drives are the only fixed
    ends, so that the gates gather beside them."""
    gates = {gate["name"]: gate for gate in patch["gates"]}
    driver = {}
    for gate in patch["gates"]:
        _, kind, names = gate["pins"][0]
        driver[names[0]] = gate["name"]
    fixed = {name: [] for name in gates}
    neighbours = {name: set() for name in gates}
    for gate in patch["gates"]:
        for pin, kind, names in gate["pins"][1:]:
            if kind == "new" or names[0] in driver:
                source = driver.get(names[0])
                if source is None:
                    raise AssignError("%s reads %s, which no patch gate drives" % (gate["name"], names[0]))
                neighbours[gate["name"]].add(source)
                neighbours[source].add(gate["name"])
            else:
                fixed[gate["name"]].append(net_place(layout, masters, names[0]))
    for inst, pin, kind, names in patch["reconnect"]:
        if inst not in layout["components"]:
            raise AssignError("re-driven pin %s/%s is not in the DEF" % (inst, pin))
        source = driver.get(names[0])
        if source is not None:
            fixed[source].append(center(layout, masters, inst))
    ends = [point for points in fixed.values() for point in points]
    if not ends:
        raise AssignError("the patch touches no layout net")
    if mode == "outputs":
        outputs = [center(layout, masters, inst) for inst, _, _, _ in patch["reconnect"] if inst in layout["components"]]
        if not outputs:
            raise AssignError("the patch re-drives no pin, so it has no outputs to gather at")
        home = mean(outputs)
        drives = {driver[names[0]] for _, _, _, names in patch["reconnect"] if names[0] in driver}
        fixed = {name: [home] if name in drives else [] for name in gates}
    place = {}
    start = mean(ends)
    for name in gates:
        place[name] = mean(fixed[name]) if fixed[name] else start
    for _ in range(200):
        moved = 0.0
        for name in gates:
            if fixed[name] or not neighbours[name]:
                continue
            new = mean([place[other] for other in neighbours[name]])
            moved = max(moved, distance(new, place[name]))
            place[name] = new
        if moved < 1.0:
            break
    return fixed, neighbours, place


def order(fixed, neighbours):
    """Gates by their distance in gates from the nearest fixed end."""
    depth = {name: 0 for name, points in fixed.items() if points}
    queue = collections.deque(sorted(depth))
    while queue:
        name = queue.popleft()
        for other in sorted(neighbours[name]):
            if other not in depth:
                depth[other] = depth[name] + 1
                queue.append(other)
    for name in fixed:
        depth.setdefault(name, len(fixed))
    return sorted(depth, key=lambda name: (depth[name], name)), depth


# ------------------------------------------------------------------ assignment
def constant(master, masters):
    pins = masters[master]["pins"]
    return not any(direction == "INPUT" for direction in pins.values())


def check_one_to_one(pairs):
    gates = collections.Counter(gate for gate, _ in pairs)
    spares = collections.Counter(spare for _, spare in pairs)
    twice = sorted(spare for spare, count in spares.items() if count > 1)
    if twice:
        raise AssignError("spare %s is given to more than one patch gate" % ", ".join(twice))
    again = sorted(gate for gate, count in gates.items() if count > 1)
    if again:
        raise AssignError("patch gate %s is given more than one spare" % ", ".join(again))


def assign(patch, layout, masters, used=frozenset(), mode="outputs", weight=2.0):
    if patch["registers"] or patch["removed"]:
        raise AssignError("the patch adds or removes registers, which spare gates cannot carry")
    for gate in patch["gates"]:
        if gate["master"] not in masters:
            raise AssignError("no LEF view of %s (%s)" % (gate["master"], gate["name"]))
    pool, free = free_spares(layout, masters, used)
    logic = [gate for gate in patch["gates"] if not constant(gate["master"], masters)]
    needed = collections.Counter(gate["master"] for gate in logic)
    for master, count in sorted(needed.items()):
        if not pool.get(master):
            names = [gate["name"] for gate in logic if gate["master"] == master]
            raise AssignError("the pool has no %s, which patch gate %s needs" % (master, names[0]))
        if count > len(free[master]):
            raise AssignError("%d patch gates of %s, and only %d free spares of it"
                              % (count, master, len(free[master])))

    fixed, neighbours, place = anchors(patch, layout, masters, mode)
    names, depth = order(fixed, neighbours)
    masters_of = {gate["name"]: gate["master"] for gate in patch["gates"]}
    available = {master: list(spares) for master, spares in free.items()}
    taken = {}
    rows = []
    for name in names:
        master = masters_of[name]
        if constant(master, masters):
            continue
        if not fixed[name]:
            points = [center(layout, masters, taken[other]) if other in taken else place[other]
                      for other in neighbours[name]]
            place[name] = mean(points)
        spares = available[master]
        best = min(spares, key=lambda spare: (distance(center(layout, masters, spare), place[name]), spare))
        spares.remove(best)
        taken[name] = best
        rows.append((name, master, best, depth[name], place[name], distance(center(layout, masters, best),
                                                                             place[name])))
    wire = PatchWire(patch, layout, masters, weight)
    greedy = wire.total(taken)
    improve(taken, available, masters_of, wire)
    for index, row in enumerate(rows):
        rows[index] = row[:2] + (taken[row[0]],) + row[3:5] + (distance(center(layout, masters, taken[row[0]]),
                                                                         row[4]),)
    pairs = [(name, taken[name]) for name in names if name in taken]
    check_one_to_one(pairs)
    constants = [gate["name"] for gate in patch["gates"] if constant(gate["master"], masters)]
    return pairs, rows, constants, pool, free, (greedy, wire.total(taken))


class PatchWire:
    """Half-perimeter wire of the patch nets: each net spans its gates'
    spares, the pins that it re-drives, and the driver of a layout net
    that it is. Nets that a spare gate drives count weight times, since a
    spare of the smallest size drives wire more slowly than the registers
    and buffers that drive the layout nets."""

    def __init__(self, patch, layout, masters, weight=1.0):
        self.weight = weight
        self.layout = layout
        self.masters = masters
        self.fixed = collections.defaultdict(list)
        self.gates = collections.defaultdict(set)
        self.nets_of = collections.defaultdict(set)
        for gate in patch["gates"]:
            for pin, kind, names in gate["pins"]:
                self.gates[names[0]].add(gate["name"])
                self.nets_of[gate["name"]].add(names[0])
        for net in self.gates:
            if net in layout["nets"]:
                self.fixed[net].append(net_place(layout, masters, net))
        for inst, pin, kind, names in patch["reconnect"]:
            self.fixed[names[0]].append(center(layout, masters, inst))
        self.places = {}

    def place(self, spare):
        if spare not in self.places:
            self.places[spare] = center(self.layout, self.masters, spare)
        return self.places[spare]

    def net(self, net, taken):
        points = self.fixed[net] + [self.place(taken[gate]) for gate in self.gates[net] if gate in taken]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        return length if net in self.layout["nets"] else self.weight * length

    def around(self, gates, taken):
        nets = set()
        for gate in gates:
            nets |= self.nets_of[gate]
        return sum(self.net(net, taken) for net in nets)

    def total(self, taken):
        return sum(self.net(net, taken) for net in self.gates)


def improve(taken, available, masters_of, wire, rounds=10):
    """Moves of a gate to a free spare of its type, and swaps of two gates
    of a type, while they shorten the patch wire. The greedy pass places
    each gate by its own anchor, and this pass lets gates that share nets
    draw together."""
    for _ in range(rounds):
        gained = False
        for gate in sorted(taken):
            master = masters_of[gate]
            for spare in sorted(available[master]):
                before = wire.around([gate], taken)
                old = taken[gate]
                taken[gate] = spare
                if wire.around([gate], taken) < before - 1e-6:
                    available[master].remove(spare)
                    available[master].append(old)
                    gained = True
                else:
                    taken[gate] = old
            for other in sorted(taken):
                if other == gate or masters_of[other] != master:
                    continue
                before = wire.around([gate, other], taken)
                taken[gate], taken[other] = taken[other], taken[gate]
                if wire.around([gate, other], taken) < before - 1e-6:
                    gained = True
                else:
                    taken[gate], taken[other] = taken[other], taken[gate]
        if not gained:
            break


# ------------------------------------------------------------------ output
def tcl_word(text):
    return "{%s}" % text if re.search(r"[\s\[\]$\\;\"{}]", text) else text


def cluster_of(spare):
    return SPARE_GATE.match(spare).group(1)


def write(args, pairs, rows, constants, pool, free, layout, wire):
    with open(args.tcl, "w") as handle:
        handle.write("# spare assignment: %s on %s\n" % (args.patch, args.def_file))
        handle.write("set eco_spares {\n%s}\n" % "".join("  {%s %s}\n" % (tcl_word(gate), tcl_word(spare))
                                                        for gate, spare in pairs))
    units = float(layout["units"])
    used_by_master = collections.Counter(row[1] for row in rows)
    used_by_cluster = collections.defaultdict(collections.Counter)
    for row in rows:
        used_by_cluster[cluster_of(row[2])][row[1]] += 1
    lines = ["patch gates              %d" % (len(rows) + len(constants)),
             "spares used              %d" % len(rows),
             "constants left to ties   %d" % len(constants), "",
             "type                      used  free  pool"]
    for master in sorted(set(pool) | set(used_by_master)):
        lines.append("  %-22s %5d %5d %5d" % (master, used_by_master[master], len(free.get(master, [])),
                                              len(pool.get(master, []))))
    free_by_cluster = collections.Counter((cluster_of(spare), master) for master, spares in free.items()
                                          for spare in spares)
    lines += ["", "cluster  type                      used  free before"]
    for cluster in sorted(used_by_cluster):
        for master in sorted(used_by_cluster[cluster]):
            lines.append("  %-6s %-24s %5d %5d" % (cluster, master, used_by_cluster[cluster][master],
                                                   free_by_cluster[(cluster, master)]))
    lines += ["", "patch wire estimate (um)  %.0f after the nearest-spare pass, %.0f after moves and swaps"
              % (wire[0] / units, wire[1] / units)]
    distances = [row[5] / units for row in rows]
    if distances:
        lines += ["", "distance to anchor (um)   mean %.1f, largest %.1f"
                  % (sum(distances) / len(distances), max(distances))]
    lines += ["", "gate, type, spare, depth from a fixed end, anchor x y (um), distance to anchor (um)"]
    for name, master, spare, depth, anchor, gap in rows:
        lines.append("  %s  %s  %s  %d  %.1f %.1f  %.1f" % (name, master, spare, depth, anchor[0] / units,
                                                            anchor[1] / units, gap / units))
    for name in constants:
        lines.append("  %s  constant, bound to a pool tie net by the layout stage" % name)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines[:4]) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="base layout DEF with the spare pool")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF views, for pin directions and sizes")
    parser.add_argument("--patch", required=True, help="cone patch of eco_cones.py")
    parser.add_argument("--used", help="spares used already, one name a line")
    parser.add_argument("--anchor", choices=("outputs", "ends"), default="outputs",
                        help="gather the gates beside the pins that the patch re-drives, or anchor each "
                             "gate at the layout nets that it connects to")
    parser.add_argument("--weight", type=float, default=2.0,
                        help="weight of nets that spare gates drive against layout nets, in the wire estimate")
    parser.add_argument("--tcl", required=True, help="pairs of patch gate and spare")
    parser.add_argument("--report", required=True)
    args = parser.parse_args(argv)

    masters = read_lef(args.lef)
    layout = read_def(args.def_file)
    patch = read_patch(args.patch)
    pool, _ = free_spares(layout, masters, set())
    used = read_used(args.used, pool) if args.used else set()
    pairs, rows, constants, pool, free, wire = assign(patch, layout, masters, used, args.anchor, args.weight)
    write(args, pairs, rows, constants, pool, free, layout, wire)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except AssignError as error:
        print("spare_assign: FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)
