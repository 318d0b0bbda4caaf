#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from floorplan import l_shape, outline, polygon_area, read_settings  # noqa: E402

GRID = 0.005
LANE_BITS = 12

# ECO regions: name, cell-name prefix
ECO_UNITS = (("segment manager", "u_segment_manager."),
             ("burst scheduler", "u_burst_scheduler."),
             ("interpolator result stage", "u_trigger.u_interp.fine_"))
ECO_DENSITY = 0.50
ECO_TRIM = 0.05
ECO_MIN_SIDE = 60.0
# clock, reset and scan inputs, not followed back when a unit's logic is collected
ECO_SIDE_PINS = ("CLK", "RESET_B", "SET_B", "SCE", "SCD")


# ------------------------------------------------------------------ LEF
def read_lef(paths):
    """Size, class and pin directions of every macro in the LEFs."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {pin: direction for pin, direction in
                    re.findall(r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.S)}
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "class": kind.group(1) if kind else "", "pins": pins,
                             "kind": " ".join(re.search(r"CLASS\s+([^;]*);", body).group(1).split()) if kind else ""}
    return masters


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sites


# ------------------------------------------------------------------ DEF
def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError("DEF has no %s section" % name)
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not die:
        raise CheckError("DEF has no DIEAREA")
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         item, re.S)
        if not match:
            name, master = item.split()[1:3]
            components[name] = {"master": master, "placed": False}
            continue
        name, master, _, x, y, orient = match.groups()
        components[name] = {"master": master, "placed": True, "x": int(x) / units, "y": int(y) / units,
                            "orient": orient}

    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": int(place.group(1)) / units if place else None,
                      "y": int(place.group(2)) / units if place else None}

    nets = {}
    for item in section(text, "NETS"):
        name = item.split()[1]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name + " layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))

    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
            text, re.M):
        for index in range(int(count_y)):
            rows.append({"site": site, "x": int(x) / units, "y": (int(y) + index * int(step_y)) / units,
                         "sites": int(count_x), "step": int(step_x) / units})

    # hard placement blockages only, since soft and partial ones leave the sites usable
    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    for item in (match.group(1).split(";") if match else []):
        if not re.match(r"\s*-\s+PLACEMENT\b", item) or re.search(r"\+\s+(SOFT|PARTIAL)\b", item):
            continue
        rectangles = re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not rectangles or "POLYGON" in item:
            raise CheckError("unreadable placement blockage: %s" % " ".join(item.split()))
        for corners in rectangles:
            x0, y0, x1, y1 = (int(value) / units for value in corners)
            blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "rows": rows, "blockages": blockages}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------ checks
class Checker:
    def __init__(self, settings, design, masters):
        self.settings = settings
        self.design = design
        self.masters = masters
        self.failures = []
        self.lines = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.lines.append(message)

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    # outline
    def check_outline(self):
        die = self.design["die"]
        xs, ys = sorted({x for x, _ in die}), sorted({y for _, y in die})
        if len(die) != 6 or len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
            raise CheckError("die is not an L with its corner at the origin: %s" % die)
        width, height, notch_width, notch_height = xs[2], ys[2], xs[1], ys[1]
        if (0, 0) in die or (notch_width, notch_height) not in die:
            raise CheckError("die's missing corner is not the lower-left notch: %s" % die)
        expected = l_shape(width, height, notch_width, notch_height, 0.0)
        if sorted(expected) != sorted(die):
            raise CheckError("die polygon is not the L of its own corners: %s" % die)
        self.width, self.height = width, height
        self.notch = (0.0, 0.0, notch_width, notch_height)
        if self.settings.get("fp_box_rule", "aspect") == "aspect":
            aspect = float(self.settings["fp_aspect"])
            if abs(width / height - aspect) > 0.01 * aspect:
                self.fail("outline %.1f x %.1f um is not %.2f:1" % (width, height, aspect))
        for size, actual in (("fp_notch_width", notch_width), ("fp_notch_height", notch_height)):
            if abs(actual - float(self.settings[size])) > 0.5:
                self.fail("notch side %.2f um is not %s um" % (actual, self.settings[size]))
        self.note("outline %.1f x %.1f um (%.2f:1), notch %.1f x %.1f um"
                  % (width, height, width / height, notch_width, notch_height))

    # utilization
    def check_utilization(self):
        core = outline(self.settings, self.width, self.height)["core"]
        core_area = polygon_area(core)
        cell_area = macro_area = 0.0
        for name, component in self.design["components"].items():
            master = self.masters.get(component["master"])
            if master is None:
                raise CheckError("no LEF for %s (%s)" % (component["master"], name))
            if not component["placed"]:
                self.fail("%s is not placed" % name)
                continue
            area = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                macro_area += area
            elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                cell_area += area
        utilization = (cell_area + macro_area) / core_area
        target, tolerance = float(self.settings["fp_utilization"]), float(self.settings["fp_utilization_tol"])
        self.note("utilization %.1f %% over the L core of %.0f um2 (cells %.0f um2, macros %.0f um2), target %.0f +- %.0f %%"
                  % (100 * utilization, core_area, cell_area, macro_area, 100 * target, 100 * tolerance))
        if abs(utilization - target) > tolerance:
            self.fail("utilization %.1f %% is outside %.0f +- %.0f %%" % (100 * utilization, 100 * target, 100 * tolerance))

    # macros
    def check_macros(self):
        found = {}
        for name, component in self.design["components"].items():
            if self.masters[component["master"]]["class"] == "BLOCK":
                found.setdefault(component["master"], []).append(name)
        ring = sorted(found.get(self.settings["fp_ring_master"], []), key=lambda name: self.box(name))
        fifo = sorted(found.get(self.settings["fp_fifo_master"], []), key=lambda name: self.box(name)[1])
        desc = found.get(self.settings["fp_desc_master"], [])
        if len(ring) != 6 or len(fifo) != 2 or len(desc) != 1:
            raise CheckError("expected 6 ring, 2 FIFO and 1 descriptor SRAM, found %d, %d, %d"
                             % (len(ring), len(fifo), len(desc)))

        # pins are on the bottom edge, so N faces down and FS faces up
        faces = {"N": "down", "FS": "up"}
        columns = [sorted(ring[0:3], key=lambda name: self.box(name)[1]),
                   sorted(ring[3:6], key=lambda name: self.box(name)[1])]
        for column in columns:
            for name, face in zip(column, ("down", "up", "down")):
                orient = self.design["components"][name]["orient"]
                if faces.get(orient) != face:
                    self.fail("ring SRAM %s is %s, so it does not face %s" % (name, orient, face))
            if len({round(self.box(name)[0], 3) for name in column}) != 1:
                self.fail("ring column %s is not aligned" % " ".join(column))
        hub_band = min(self.box(column[0])[1] for column in columns) - self.notch[3]
        self.note("hub band %.1f um between the notch and the lowest ring banks" % hub_band)
        if self.settings.get("fp_box_rule", "aspect") == "hub" and hub_band < float(self.settings["fp_hub_band"]) - 8.0:
            self.fail("hub band %.1f um is under %s um" % (hub_band, self.settings["fp_hub_band"]))
        for name, face in ((fifo[0], "up"), (fifo[1], "down"), (desc[0], "up")):
            orient = self.design["components"][name]["orient"]
            if faces.get(orient) != face:
                self.fail("SRAM %s is %s, so it does not face %s" % (name, orient, face))
        if self.box(desc[0])[1] < self.box(fifo[1])[3]:
            self.fail("descriptor SRAM is not above the FIFO")
        for name in fifo + desc:
            if self.width - self.box(name)[2] > float(self.settings["fp_sliver_width"]):
                self.fail("SRAM %s is not at the right edge" % name)

        a_right = self.box(columns[0][0])[2]
        b_left = self.box(columns[1][0])[0]
        self.gap = (a_right, self.box(columns[0][0])[1] - float(self.settings["fp_macro_halo"]), b_left, self.height)
        self.note("ring columns at x %.1f and %.1f, gap %.1f um" % (self.box(columns[0][0])[0], b_left, b_left - a_right))
        self.note("macro faces: " + ", ".join("%s %s" % (name, self.design["components"][name]["orient"])
                                              for name in [n for column in columns for n in column] + fifo + desc))
        for name in ring + fifo + desc:
            x0, y0, _, _ = self.box(name)
            if abs(x0 * 200 - round(x0 * 200)) > 1e-6 or abs(y0 * 200 - round(y0 * 200)) > 1e-6:
                self.fail("SRAM %s is off the 5 nm grid" % name)
        self.sram_names = ring + fifo + desc

    # macros where a reference layout has them
    def check_macros_as(self, reference):
        def places(design):
            return {name: (component["x"], component["y"], component["orient"])
                    for name, component in design["components"].items()
                    if component["placed"] and self.masters[component["master"]]["class"] == "BLOCK"}
        here, there = places(self.design), places(reference)
        if set(here) != set(there):
            self.fail("macros differ from the reference: %s" % " ".join(sorted(set(here) ^ set(there))))
        moved = [name for name in sorted(set(here) & set(there)) if here[name] != there[name]]
        for name in moved:
            self.fail("macro %s is at %s, the reference has it at %s" % (name, here[name], there[name]))
        self.note("macros at the reference places: %d of %d" % (len(here) - len(moved), len(there)))

    # keep-outs
    def check_keepouts(self):
        counts = {"notch": 0, "gap": 0}
        for name, component in self.design["components"].items():
            if not component["placed"] or self.masters[component["master"]]["class"] == "BLOCK":
                continue
            x0, y0, x1, y1 = self.box(name)
            for region, (bx0, by0, bx1, by1) in (("notch", self.notch), ("gap", self.gap)):
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    counts[region] += 1
                    if counts[region] <= 3:
                        self.fail("%s is placed in the %s" % (name, region))
        self.note("cells in the notch %d, in the column gap %d" % (counts["notch"], counts["gap"]))
        if counts["notch"] > 3 or counts["gap"] > 3:
            self.fail("%d cells in the notch and %d in the gap in all" % (counts["notch"], counts["gap"]))

    # pins
    def edge_of(self, pin):
        """Edge that the pin's centre lies on, half the pin depth inside it.

        On the notch's edges the pin starts fp_notch_pin_inset inside the die,
        which the tolerance there allows for.
        """
        x, y = pin["x"], pin["y"]
        nx, ny = self.notch[2], self.notch[3]
        outer = float(self.settings["fp_pin_depth"]) / 2 + GRID
        inner = outer + float(self.settings["fp_notch_pin_inset"])
        if abs(y - self.height) <= outer:
            return "top"
        if abs(x - self.width) <= outer:
            return "right"
        if abs(y - ny) <= inner and x <= nx + inner:
            return "notch_top"
        if abs(x - nx) <= inner and y <= ny + inner:
            return "notch_right"
        if abs(x) <= outer:
            return "left"
        if abs(y) <= outer:
            return "bottom"
        return "inside"

    def check_pins(self):
        pins = self.design["pins"]
        wrong = []
        for name, pin in pins.items():
            if pin["x"] is None:
                self.fail("port %s has no placed pin" % name)
                continue
            if pin["layer"] not in ("Metal2", "Metal3", "Metal4", "Metal5"):
                self.fail("port %s is on %s" % (name, pin["layer"]))
            pin["edge"] = self.edge_of(pin)

        def bit(name):
            match = re.search(r"\[(\d+)\]$", name)
            return int(match.group(1)) if match else 0

        for name, pin in pins.items():
            if pin["x"] is None:
                continue
            if name.startswith("adc_data"):
                lane = bit(name) // LANE_BITS
                expected = "notch_top" if lane < 8 else "notch_right"
            elif name in ("lane_clk", "lane_rst_n"):
                expected = pin["edge"] if pin["edge"] in ("notch_top", "notch_right") else "notch corner"
                corner = math.hypot(pin["x"] - self.notch[2], pin["y"] - self.notch[3])
                if corner > float(self.settings["fp_pin_corner_space"]):
                    wrong.append("%s is %.1f um from the notch corner" % (name, corner))
            elif name.startswith("trig_"):
                expected = "top"
                if not self.gap[0] <= pin["x"] <= self.gap[2]:
                    wrong.append("%s is outside the column gap" % name)
            elif name.startswith("link_") or name.startswith(("test_mode", "scan_")):
                expected = "right"
            else:
                expected = "a known interface"
            if pin["edge"] != expected:
                wrong.append("%s is on the %s edge, not %s" % (name, pin["edge"], expected))

        # lane order: along the notch top towards the corner, then down its right edge
        lanes = sorted((name for name in pins if name.startswith("adc_data")), key=bit)
        top = [pins[name]["x"] for name in lanes if bit(name) // LANE_BITS < 8]
        right = [pins[name]["y"] for name in lanes if bit(name) // LANE_BITS >= 8]
        if top != sorted(top) or right != sorted(right, reverse=True):
            wrong.append("ADC lane pins are not in lane order")
        link_top = max((pin["y"] for name, pin in pins.items() if name.startswith("link_")), default=0)
        test_low = min((pin["y"] for name, pin in pins.items() if name.startswith(("test_mode", "scan_"))), default=0)
        if test_low <= link_top:
            wrong.append("test pins are not above the link pins")
        for message in wrong:
            self.fail(message)
        sides = {}
        for name, pin in pins.items():
            group = re.sub(r"\[\d+\]$", "", name)
            sides.setdefault(group, set()).add(pin.get("edge"))
        self.note("pin sides: " + ", ".join("%s %s" % (group, "/".join(sorted(edges))) for group, edges in sorted(sides.items())))

    # scan chains
    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            master = self.masters[self.design["components"][instance]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def clock_root(self, instance):
        net = self.net_of(instance, "CLK")
        for _ in range(32):
            if net is None:
                return "none"
            source = self.driver(net)
            if source is None:
                return "none"
            if source[0] == "PIN":
                return source[1]
            net = self.net_of(source[0], "CLK") or self.net_of(source[0], "A")
        return "none"

    def check_scan(self, chain_file):
        self.pin_net = {}
        loads = {}
        for net, connections in self.design["nets"].items():
            if net.endswith(" layers"):
                continue
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                loads.setdefault(net, []).append((instance, pin))
        scan_flops = {name for name, component in self.design["components"].items()
                      if "SCD" in self.masters[component["master"]]["pins"]}
        patterns = self.settings["scan_sync_first_stage"]
        lane_clock, link_clock = self.settings["scan_lane_clock"], self.settings["scan_link_clock"]
        count = int(self.settings["scan_lane_chains"]) + int(self.settings["scan_link_chains"])

        def through_buffers(net, pin_name):
            """Loads on pin_name of a net, also behind buffers and pairs of inverters."""
            found, nets = [], [(net, False)]
            for _ in range(24):
                following = []
                for current, inverted in nets:
                    for instance, pin in loads.get(current, []):
                        if pin == pin_name and not inverted:
                            found.append(instance)
                        elif instance != "PIN" and pin == "A":
                            master = self.design["components"][instance]["master"]
                            if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                                following.append((self.net_of(instance, "X"), inverted))
                            elif master.startswith("sg13g2_inv"):
                                following.append((self.net_of(instance, "Y"), not inverted))
                nets = [item for item in following if item[0] is not None]
                if not nets:
                    break
            return found

        chains, seen = [], set()
        for index in range(count):
            net = self.net_of("PIN", "scan_in[%d]" % index)
            chain = []
            while net is not None and len(chain) <= len(scan_flops):
                following = through_buffers(net, "SCD")
                if len(following) != 1:
                    if len(following) > 1:
                        self.fail("chain %d forks after %d flops" % (index, len(chain)))
                    break
                chain.append(following[0])
                net = self.net_of(following[0], "Q")
            if not chain:
                self.fail("scan_in[%d] drives no scan flop" % index)
                chains.append([])
                continue
            if "PIN" not in through_buffers(net, "scan_out[%d]" % index):
                self.fail("chain %d does not end on scan_out[%d]" % (index, index))
            chains.append(chain)
            seen.update(chain)

        for index, chain in enumerate(chains):
            if not chain:
                continue
            wanted = lane_clock if index < int(self.settings["scan_lane_chains"]) else link_clock
            other = [name for name in chain if self.clock_root(name) != wanted]
            if other:
                self.fail("chain %d holds %d flops not on %s, such as %s" % (index, len(other), wanted, other[0]))
            last = chain[-1].replace("\\", "")
            if any(fnmatch.fnmatchcase(last, pattern) for pattern in patterns):
                self.fail("chain %d ends on the synchronizer first stage %s" % (index, chain[-1]))
            self.note("chain %d %-8s %5d flops, last %s" % (index, wanted, len(chain), chain[-1]))
        missing = scan_flops - seen
        if missing:
            self.fail("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
        lane_lengths = [len(chain) for chain in chains[:int(self.settings["scan_lane_chains"])]]
        if lane_lengths and max(lane_lengths) - min(lane_lengths) > 1:
            self.fail("lane chains are not balanced: %s" % lane_lengths)

        if chain_file:
            listed = []
            with open(chain_file) as handle:
                for line in handle:
                    if line.startswith("chain "):
                        listed.append([])
                    elif line.strip() and not line.startswith("#"):
                        listed[-1].append(line.strip())
            if listed != chains:
                self.fail("the chains in the DEF differ from %s" % chain_file)

    # layers
    def check_layers(self, guide_file):
        top = self.settings["grt_max_layer"]
        if top not in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
            self.fail("global route goes up to %s" % top)
        used = set()
        for net, layers in self.design["nets"].items():
            if net.endswith(" layers"):
                used |= layers
        if guide_file:
            with open(guide_file) as handle:
                for line in handle:
                    parts = line.split()
                    if len(parts) == 5:
                        used.add(parts[4])
        beyond = used - {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
        if beyond:
            self.fail("signal wires on %s" % " ".join(sorted(beyond)))
        self.note("signal layers in use: %s" % (" ".join(sorted(used)) or "none routed"))

    # congestion in the gap
    def check_gap_overflow(self, report):
        overflow = 0
        with open(report) as handle:
            text = handle.read()
        for block in text.split("violation type:")[1:]:
            load = re.search(r"capacity:(\d+) usage:(\d+)", block)
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
            if not load or not box:
                raise CheckError("unreadable entry in %s" % report)
            x0, y0, x1, y1 = (float(value) for value in box.groups())
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            if self.gap[0] <= centre_x <= self.gap[2] and self.gap[1] <= centre_y <= self.gap[3]:
                overflow += max(0, int(load.group(2)) - int(load.group(1)))
        self.note("global-route overflow in the column gap: %d tracks" % overflow)
        if overflow:
            self.fail("global route overflows the column gap by %d tracks" % overflow)

    # lane registers (each adc_data bit to the first flop it reaches)
    def report_lanes(self):
        worst = {}
        for name, pin in self.design["pins"].items():
            if not name.startswith("adc_data") or pin["x"] is None:
                continue
            lane = int(re.search(r"\[(\d+)\]", name).group(1)) // LANE_BITS
            net, register = self.net_of("PIN", name), None
            for _ in range(8):
                loads = [(instance, p) for instance, p in self.design["nets"].get(net, []) if instance != "PIN"]
                flops = [instance for instance, p in loads if p == "D"]
                if flops:
                    register = flops[0]
                    break
                # antenna diodes on the net have an input and nothing else
                buffers = [instance for instance, p in loads if p == "A"
                           and self.design["components"][instance]["master"] != self.settings["antenna_diode"]]
                if len(buffers) != 1:
                    break
                net = self.net_of(buffers[0], "X")
            if register is None:
                self.fail("%s reaches no register" % name)
                continue
            x0, y0, x1, y1 = self.box(register)
            distance = abs((x0 + x1) / 2 - pin["x"]) + abs((y0 + y1) / 2 - pin["y"])
            worst[lane] = max(worst.get(lane, 0.0), distance)
        self.note("lane register distance from its pin (worst bit, Manhattan): " +
                  ", ".join("lane %d %.0f um" % (lane, worst[lane]) for lane in sorted(worst)))
        reach = float(self.settings["fp_lane_reach"])
        far = [lane for lane in sorted(worst) if worst[lane] > reach]
        if far:
            self.fail("lanes %s have a register more than %.0f um from its pin" % (" ".join(map(str, far)), reach))

    # ECO headroom
    def eco_members(self, prefix, driver, inputs):
        """Cells named under the prefix and the unnamed gates and buffers that feed them."""
        named = [name for name in self.design["components"] if name.startswith(prefix)]
        members, frontier = set(named), named
        while frontier:
            following = []
            for name in frontier:
                for net in inputs.get(name, ()):
                    source = driver.get(net)
                    if source is None or source == "PIN" or source in members:
                        continue
                    if source.startswith("u_") and "." in source:
                        continue
                    members.add(source)
                    following.append(source)
            frontier = following
        return named, members

    def eco_window(self, members):
        boxes = [self.box(name) for name in members if self.design["components"][name]["placed"]]
        if not boxes:
            raise CheckError("no placed cell among %s" % sorted(members)[:1])
        cut = int(ECO_TRIM * len(boxes))
        window = []
        for low, high in ((0, 2), (1, 3)):
            start = sorted(box[low] for box in boxes)[cut]
            end = sorted(box[high] for box in boxes)[len(boxes) - 1 - cut]
            if end - start < ECO_MIN_SIDE:
                centre = (start + end) / 2
                start, end = centre - ECO_MIN_SIDE / 2, centre + ECO_MIN_SIDE / 2
            window.append((start, end))
        return (window[0][0], window[1][0], window[0][1], window[1][1])

    def free_area(self, window, rows, blockers):
        area = 0.0
        for row in rows:
            x0, y0 = max(row[0], window[0]), max(row[1], window[1])
            x1, y1 = min(row[2], window[2]), min(row[3], window[3])
            if x1 <= x0 or y1 <= y0:
                continue
            spans = sorted((max(b[0], x0), min(b[2], x1)) for b in blockers
                           if b[0] < x1 and b[2] > x0 and b[1] < y1 and b[3] > y0)
            covered, reached = 0.0, x0
            for start, end in spans:
                start = max(start, reached)
                if end > start:
                    covered += end - start
                    reached = end
            area += (x1 - x0 - covered) * (y1 - y0)
        return area

    def check_eco_headroom(self, sites, ceiling):
        components, masters = self.design["components"], self.masters

        # rows and what blocks them
        if not self.design["rows"]:
            raise CheckError("DEF has no ROW statements")
        rows = []
        for row in self.design["rows"]:
            if row["site"] not in sites:
                raise CheckError("no LEF for site %s" % row["site"])
            width, height = sites[row["site"]]
            length = (row["sites"] - 1) * row["step"] + width
            rows.append((row["x"], row["y"], row["x"] + length, row["y"] + height))
        blockers = list(self.design["blockages"])
        blockers += [self.box(name) for name, component in components.items()
                     if component["placed"] and masters[component["master"]]["class"] == "BLOCK"]
        cells = [self.box(name) for name, component in components.items()
                 if component["placed"] and masters[component["master"]]["class"] == "CORE"
                 and masters[component["master"]]["kind"] not in ("CORE SPACER", "CORE WELLTAP")]

        # connectivity
        driver, inputs, loads = {}, {}, {}
        for net, connections in self.design["nets"].items():
            if net.endswith(" layers"):
                continue
            for instance, pin in connections:
                if instance == "PIN":
                    if net not in driver:
                        driver[net] = "PIN"
                    continue
                direction = masters[components[instance]["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    driver[net] = instance
                    continue
                loads.setdefault(net, []).append((instance, pin))
                if pin not in ECO_SIDE_PINS:
                    inputs.setdefault(instance, []).append(net)
        pin_net = {(instance, pin): net for net, connections in self.design["nets"].items()
                   if not net.endswith(" layers") for instance, pin in connections}

        def signal_pins(instance):
            pins = masters[components[instance]["master"]]["pins"]
            return {pin: direction for pin, direction in pins.items() if direction in ("INPUT", "OUTPUT")}

        def is_register(instance):
            pins = signal_pins(instance)
            return "CLK" in pins and "GCLK" not in pins

        def is_buffer(instance):
            return signal_pins(instance) in ({"A": "INPUT", "X": "OUTPUT"}, {"A": "INPUT", "Y": "OUTPUT"})

        def clock_source(net):
            """Clock port above a net, and whether a clock gate or an odd number of inverters lies between."""
            gated = inverted = False
            for _ in range(64):
                source = driver.get(net)
                if source == "PIN":
                    port = [pin for instance, pin in self.design["nets"][net] if instance == "PIN"]
                    return port[0], gated, inverted
                if source is None:
                    return None, gated, inverted
                pins = signal_pins(source)
                if "GCLK" in pins:
                    gated, net = True, pin_net.get((source, "CLK"))
                elif is_buffer(source):
                    inverted ^= "Y" in pins
                    net = pin_net.get((source, "A"))
                else:
                    return None, gated, inverted
            return None, gated, inverted

        leaves = {}
        for net, connections in loads.items():
            source = driver.get(net)
            if source is None or source == "PIN" or not is_buffer(source):
                continue
            if any(pin == "CLK" and is_register(instance) for instance, pin in connections):
                leaves[net] = connections
        routed = any(layers for net, layers in self.design["nets"].items() if net.endswith(" layers"))
        limit, fanout = int(self.settings["cts_eco_leaf_sinks"]), int(self.settings["cts_max_fanout"])

        self.note("eco windows: 5th to 95th percentile of the unit's cell extents in x and y, at least %.0f um a side, "
                  "a unit being its named cells and the unnamed gates and buffers that feed them" % ECO_MIN_SIDE)
        self.note("eco density: core cells less fill, decap and taps, over the row area less macros and hard placement "
                  "blockages, ceiling %.0f %%" % (100 * ceiling))
        if leaves:
            self.note("eco leaves: nets from a buffer to register clock pins with a sink in the window, on the unit's "
                      "clock without a clock gate, limit %d sinks, fanout %d" % (limit, fanout))
        elif routed:
            self.fail("the DEF is routed but has no clock tree, since no buffer drives a register clock pin")
        else:
            self.note("eco leaves: not applicable, no clock tree in this DEF yet "
                      "(no buffer drives a register clock pin and nothing is routed)")

        for label, prefix in ECO_UNITS:
            named, members = self.eco_members(prefix, driver, inputs)
            if not named:
                raise CheckError("no cell of the %s (%s*) in the DEF" % (label, prefix))
            window = self.eco_window(members)
            x0, y0, x1, y1 = window

            def inside(name):
                bx0, by0, bx1, by1 = self.box(name)
                return x0 <= (bx0 + bx1) / 2 <= x1 and y0 <= (by0 + by1) / 2 <= y1

            free = self.free_area(window, rows, blockers)
            used = sum(max(0.0, min(b[2], x1) - max(b[0], x0)) * max(0.0, min(b[3], y1) - max(b[1], y0))
                       for b in cells)
            placed = [name for name in members if components[name]["placed"]]
            if free <= 0:
                self.fail("the %s window has no free site area" % label)
                continue
            self.note("eco window  %-26s %4.0f %4.0f to %4.0f %4.0f um, %4d cells (%d named, %d inside), "
                      "density %.1f %% (%.0f of %.0f um2, %.0f um2 %s the ceiling)"
                      % (label, x0, y0, x1, y1, len(members), len(named), sum(1 for name in placed if inside(name)),
                         100 * used / free, used, free, abs(ceiling * free - used),
                         "to" if used <= ceiling * free else "over"))
            if used / free > ceiling:
                self.fail("the %s window is %.1f %% dense, over %.0f %%" % (label, 100 * used / free, 100 * ceiling))
            if not leaves:
                if not routed:
                    self.note("eco leaves  %-26s not applicable before the clock tree" % label)
                continue

            clocks = {clock_source(pin_net.get((name, "CLK")))[0] for name in members if is_register(name)} - {None}
            usable, gated_count, other_count = [], 0, 0
            for net, connections in leaves.items():
                if not any(inside(instance) for instance, _ in connections):
                    continue
                port, gated, inverted = clock_source(net)
                if port not in clocks or inverted:
                    other_count += 1
                elif gated:
                    gated_count += 1
                else:
                    usable.append(len(connections))
            small = sum(1 for sinks in usable if sinks <= limit)
            slots = sum(max(0, fanout - sinks) for sinks in usable)
            self.note("eco leaves  %-26s %s, %d leaves, %d with <= %d sinks, %d free slots up to %d "
                      "(left out %d behind a clock gate, %d on another clock)"
                      % (label, "/".join(sorted(clocks)) or "no clock", len(usable), small, limit, slots, fanout,
                         gated_count, other_count))
            if not any(sinks < fanout for sinks in usable):
                self.fail("no clock leaf with a free slot reaches the %s window" % label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", help="scan chain list written by the flow")
    parser.add_argument("--guide", help="route guides of the global route")
    parser.add_argument("--congestion", help="congestion report of the global route")
    parser.add_argument("--macros-as", help="DEF whose macro places and orientations the design must keep")
    parser.add_argument("--eco-density", type=float, default=ECO_DENSITY,
                        help="density ceiling of the ECO windows (default %(default).2f)")
    args = parser.parse_args()

    settings = read_settings()
    lefs = [settings["cell_lef"]] + [os.path.join(settings["sram_dir"], "lef", master + ".lef")
                                     for master in settings["sram_masters"]]
    try:
        checker = Checker(settings, read_def(args.def_file), read_lef(lefs))
        checker.check_outline()
        checker.check_utilization()
        checker.check_macros()
        if args.macros_as:
            checker.check_macros_as(read_def(args.macros_as))
        checker.check_keepouts()
        checker.check_pins()
        checker.check_scan(args.chains)
        checker.check_layers(args.guide)
        if args.congestion:
            checker.check_gap_overflow(args.congestion)
        checker.report_lanes()
        checker.check_eco_headroom(read_sites([settings["cell_lef"]]), args.eco_density)
    except Exception as error:  # a check that cannot run fails
        print("check_floorplan: FAIL: cannot check %s: %s" % (args.def_file, error))
        return 1

    for line in checker.lines:
        print("check_floorplan: %s" % line)
    for message in checker.failures:
        print("check_floorplan: FAIL: %s" % message)
    print("check_floorplan: %s (%d failures)" % ("FAIL" if checker.failures else "PASS", len(checker.failures)))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
