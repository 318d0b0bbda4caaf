#!/usr/bin/env python3
# ==============================================================================
# metastability.py
# Synchronizer flop resolution, window and MTBF
# ==============================================================================
"""Characterize the first-stage flop of every synchronizer and compute MTBF.

The first stages are found in sign-off's routed layout of each level. Each
distinct cell is simulated with the kit's own netlist and models (ngspice) at
each corner and input edge: the input-to-clock offset is bisected to the
point where the flop just fails to take the new value, the clock-to-output
time is read at log-spaced distances from that point, and tau and the window
T0 are fitted where the curve is straight. The settling time of each
synchronizer is sign-off's setup slack from its first stage to its second
(OpenSTA on sign-off's netlist, parasitics and constraints), and

    MTBF = exp(settling / tau) / (T0 * f_clock * f_data).

Every check that cannot be decided stops the run with a message and exit 1.
Exit 2 means the results were written but a criterion is not met."""

import argparse
import csv
import math
import os
import re
import shutil
import string
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
TEMPLATE = os.path.join(HERE, "flop_meta.cir.in")
DESIGN = "acqmem"

# ---------------------------------------------------------------- kit
KIT = "ihp-sg13g2"
MODELS = "libs.tech/ngspice/models/cornerMOSlv.lib"
CELLS = "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
SPICEINIT = "libs.tech/ngspice/.spiceinit"

# ---------------------------------------------------------------- corners
# sign-off name         process   supply   temperature
CORNERS = {
    "slow": ("slow_1p08V_125C", "mos_ss", 1.08, 125),
    "typ":  ("typ_1p20V_25C",   "mos_tt", 1.20, 25),
    "fast": ("fast_1p32V_m40C", "mos_ff", 1.32, -40),
}

# ---------------------------------------------------------------- levels
LEVELS = ["acqmem", "acqmem_160", "acqmem_eco1", "acqmem_eco1_160", "acqmem_eco2", "acqmem_eco2_160"]

# ---------------------------------------------------------------- crossings
# Change rate of each synchronizer's input, from the specification: a Gray
# pointer or count moves at most once a source cycle (sections 10 and 18.4),
# a handshake toggle at most once a round trip through both synchronizers
# (sections 9 and 10). Reset views and reset pins have no stated rate; the
# round trip is taken as their ceiling too, far above any real reset rate.
#   synchronizer                           scheme         input      rate
CROSSINGS = {
    "u_fifo.u_rd_gray_sync":               ("gray",       "D",       "source"),
    "u_fifo.u_sent_gray_sync":             ("gray",       "D",       "source"),
    "u_fifo.u_wr_gray_sync":               ("gray",       "D",       "source"),
    "u_reg_file.u_cfg_req_sync":           ("toggle",     "D",       "round trip"),
    "u_reg_file.u_cfg_ack_sync":           ("toggle",     "D",       "round trip"),
    "u_reg_file.u_status_req_sync":        ("toggle",     "D",       "round trip"),
    "u_reg_file.u_status_ack_sync":        ("toggle",     "D",       "round trip"),
    "u_reset_bridge.u_link_view":          ("reset view", "D",       "round trip"),
    "u_reset_bridge.u_link_ack_sync":      ("reset view", "D",       "round trip"),
    "u_reset_bridge.u_lane_view":          ("reset view", "D",       "round trip"),
    "u_reset_bridge.u_lane_ack_sync":      ("reset view", "D",       "round trip"),
    "u_reset_bridge.u_lane_cleared_sync":  ("reset view", "D",       "round trip"),
    "u_lane_reset_sync":                   ("reset pin",  "RESET_B", "round trip"),
    "u_link_reset_sync":                   ("reset pin",  "RESET_B", "round trip"),
}

# ---------------------------------------------------------------- criteria
YEAR = 365.25 * 86400.0
BLOCK_YEARS = 1000.0
SPEC_TAU = 0.135e-9
CRITERION_CORNER = "slow"

# ---------------------------------------------------------------- deck timing
# Source times of the clock's two rising edges, the ramp of every source, the
# window after the second edge, the offsets that bracket the sampling point,
# and the earliest end of a run whose output has settled.
FIRST_EDGE = 0.1e-9
SECOND_EDGE = 1.3e-9
RAMP = 50e-12
WINDOW = 3.5e-9
EARLY = -0.6e-9
LATE = 0.4e-9
SETTLE_FROM = 0.3e-9
MAX_STEP = 2e-12
PRINT_STEP = 0.1e-12
RELTOL = 1e-7
TRTOL = 7
METHOD = "gear"

# ---------------------------------------------------------------- deck loads
# Near sign-off's figures at the first stages: about 70 ps clock and data
# slew at the slow corner, 12 to 20 fF on Q (second stage's D, a scan input,
# wire).
CLOCK_LOAD = 25e-15
DATA_LOAD = 6e-15
CLEAR_LOAD = 10e-15
OUTPUT_LOAD = 12e-15

# ---------------------------------------------------------------- sampling
RESOLUTION = 1e-19
DEPTHS = [10.0 ** (-10.0 - step / 4.0) for step in range(0, 29)]
DEPTH_MARGIN = 100.0
MINIMUM_POINTS = 5
RUN_TIMEOUT = 900

# ---------------------------------------------------------------- edges
# input   data before  data after  clear before  clear after  output before
EDGES = {
    "rise":    ("data",  0, 1, 1, 1, 0),
    "fall":    ("data",  1, 0, 1, 1, 1),
    "release": ("clear", 1, 1, 0, 1, 0),
}


class Failure(Exception):
    """A result that cannot be decided."""


# ==============================================================================
# Kit
# ==============================================================================

def kit_paths(pdk_root):
    paths = {"models": os.path.join(pdk_root, KIT, MODELS),
             "cells": os.path.join(pdk_root, KIT, CELLS),
             "spiceinit": os.path.join(pdk_root, KIT, SPICEINIT)}
    for name, path in paths.items():
        if not os.path.isfile(path):
            raise Failure("kit %s file missing: %s" % (name, path))
    return paths


def subcircuit_pins(cells, cell):
    """Pin names of one cell in the kit's netlist, in order."""
    with open(cells) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0].lower() == ".subckt" and words[1] == cell:
            pins = words[2:]
            for follow in lines[index + 1:]:
                if not follow.startswith("+"):
                    break
                pins += follow[1:].split()
            return [pin for pin in pins if "=" not in pin]
    raise Failure("cell %s is not in the kit's netlist %s" % (cell, cells))


def is_register(pins):
    return "CLK" in pins and "Q" in pins


def connect(pins, nets):
    """Nets in the cell's pin order; every pin needs a net."""
    missing = [pin for pin in pins if pin not in nets]
    if missing:
        raise Failure("no net for pin(s) %s" % ", ".join(missing))
    return " ".join(nets[pin] for pin in pins)


# ==============================================================================
# Deck
# ==============================================================================

def waveform(before, after, edge, supply):
    """PWL points of a source that steps from one level to another."""
    points = [(0.0, before * supply)]
    if before != after:
        points += [(edge, before * supply), (edge + RAMP, after * supply)]
    return " ".join("%r %r" % point for point in points)


def clock_wave(supply):
    # driver inverts: the pin rises where the source falls
    points = [(0.0, supply), (FIRST_EDGE, supply), (FIRST_EDGE + RAMP, 0.0),
              (FIRST_EDGE + 0.5e-9, 0.0), (FIRST_EDGE + 0.5e-9 + RAMP, supply),
              (SECOND_EDGE, supply), (SECOND_EDGE + RAMP, 0.0)]
    return " ".join("%r %r" % point for point in points)


def deck_text(cell, pins, corner, edge, offset, paths, extra=""):
    _, process, supply, temperature = CORNERS[corner]
    moving, data_before, data_after, clear_before, clear_after, output_before = EDGES[edge]
    at = SECOND_EDGE + offset
    # drivers invert: each source is held at the complement
    first = {"Q": "output", "CLK": "clock", "D": "data", "RESET_B": "clear",
             "SCD": "0", "SCE": "0", "VDD": "vdd", "VSS": "0"}
    second = dict(first, Q="second_output", D="output", RESET_B="vdd")
    values = {
        "models": paths["models"], "process": process, "cells": paths["cells"], "extra": extra,
        "temperature": temperature, "supply": supply,
        "clock_wave": clock_wave(supply),
        "data_wave": waveform(1 - data_before, 1 - data_after, at, supply),
        "clear_wave": waveform(1 - clear_before, 1 - clear_after, at, supply),
        "clock_load": "%g" % CLOCK_LOAD, "data_load": "%g" % DATA_LOAD,
        "clear_load": "%g" % CLEAR_LOAD, "output_load": "%g" % OUTPUT_LOAD,
        "cell": cell, "first_pins": connect(pins, first), "second_pins": connect(pins, second),
        "reltol": "%g" % RELTOL, "trtol": "%g" % TRTOL, "method": METHOD,
        "print_step": "%g" % PRINT_STEP, "max_step": "%g" % MAX_STEP, "stop": "%r" % (SECOND_EDGE + WINDOW),
        "half": "%g" % (supply / 2), "low": "%g" % (supply * 0.2), "high": "%g" % (supply * 0.8),
        "input": moving, "input_from": "%r" % (FIRST_EDGE + 0.5e-9 + RAMP),
        "output_from": "%r" % SECOND_EDGE, "stop_from": "%r" % (SECOND_EDGE + SETTLE_FROM),
        "settled": "> %g" % (supply * 0.9) if output_before == 0 else "< %g" % (supply * 0.1),
    }
    with open(TEMPLATE) as handle:
        return string.Template(handle.read()).substitute(values)


# ==============================================================================
# Simulator runs
# ==============================================================================

MEASURE = re.compile(r"^(\w+)\s+=\s+(\S+)", re.M)
RESULT = re.compile(r"^RESULT (\w+) (\S+)\s*$", re.M)
MEASURE_ERROR = re.compile(r"^Error: measure\s+(\w+)", re.M)


class Simulator:
    """Runs decks in one folder, at most `jobs` at a time."""

    def __init__(self, folder, paths, jobs, program="ngspice", pdk_root="/opt/pdk", reuse=False):
        self.folder = folder
        self.reuse = reuse
        self.program = shutil.which(program)
        if self.program is None:
            raise Failure("%s is not on the PATH" % program)
        os.makedirs(folder, exist_ok=True)
        shutil.copyfile(paths["spiceinit"], os.path.join(folder, ".spiceinit"))
        self.environment = dict(os.environ, PDK_ROOT=pdk_root, PDK=KIT, OMP_NUM_THREADS="1")
        self.slots = threading.BoundedSemaphore(jobs)
        self.runs = 0
        self.reused = 0
        self.seconds = 0.0
        self.lock = threading.Lock()

    def run(self, name, text):
        """Measurements of one deck, or Failure."""
        deck = os.path.join(self.folder, name + ".cir")
        log = os.path.join(self.folder, name + ".log")
        status = os.path.join(self.folder, name + ".status")
        os.makedirs(os.path.dirname(deck), exist_ok=True)
        # earlier run, same deck
        if self.reuse and all(os.path.isfile(path) for path in (deck, log, status)):
            with open(deck) as handle:
                same = handle.read() == text
            if same:
                with self.lock:
                    self.reused += 1
                with open(log) as handle, open(status) as code:
                    return parse_run(handle.read(), int(code.read()), log)
        with open(deck, "w") as handle:
            handle.write(text)
        if os.path.exists(status):
            os.remove(status)
        with self.slots:
            start = time.time()
            try:
                done = subprocess.run([self.program, "-b", os.path.relpath(deck, self.folder)],
                                      cwd=self.folder, env=self.environment, stdin=subprocess.DEVNULL,
                                      stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                      timeout=RUN_TIMEOUT)
            except subprocess.TimeoutExpired:
                raise Failure("%s ran past %d s" % (deck, RUN_TIMEOUT))
            except OSError as error:
                raise Failure("%s could not start: %s" % (self.program, error))
            with self.lock:
                self.runs += 1
                self.seconds += time.time() - start
        with open(log, "w") as handle:
            handle.write(done.stdout)
        with open(status, "w") as handle:
            handle.write("%d\n" % done.returncode)
        return parse_run(done.stdout, done.returncode, log)


def parse_run(text, status, log):
    if status != 0:
        raise Failure("ngspice exited %d, see %s" % (status, log))
    aborted = re.search(r"^.*(?:Timestep too small|simulation\(s\) aborted|no simulations run|Error on line|"
                        r"incomplete or empty netlist).*$", text, re.M)
    if aborted:
        raise Failure("simulation aborted in %s: %s" % (log, aborted.group(0).strip()))
    # the stop at a settled output reports itself as non-convergence
    stopped = "run simulation interrupted" in text
    if "without convergence" in text and not stopped:
        raise Failure("no convergence in %s" % log)
    results = dict((key, float(value)) for key, value in RESULT.findall(text) if is_number(value))
    if "output_end" not in results:
        raise Failure("no output level in %s (run aborted or output not parsed)" % log)
    measures = dict((key, float(value)) for key, value in MEASURE.findall(text) if is_number(value))
    failed = set(MEASURE_ERROR.findall(text))
    for key in ("clock_edge", "input_edge", "clock_low", "clock_high", "input_low", "input_high"):
        if key not in measures:
            raise Failure("measure %s missing in %s" % (key, log))
    unexpected = failed - {"output_edge"}
    if unexpected:
        raise Failure("measure(s) %s failed in %s" % (", ".join(sorted(unexpected)), log))
    measures.update(results)
    measures["stopped"] = stopped
    return measures


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


# ==============================================================================
# Characterization
# ==============================================================================

def classify(measures, edge, supply):
    """captured, missed or undecided, from the output's last level."""
    new = EDGES[edge][5] ^ 1
    level = measures["output_end"] / supply
    if measures.get("stopped") and abs(level - new) > 0.11:
        raise Failure("run stopped before the output settled (level %.3f)" % level)
    if abs(level - new) < 0.2:
        if "output_edge" not in measures:
            raise Failure("output took the new value with no edge after the clock: the cell does not "
                          "sample on the clock")
        return "captured"
    if abs(level - (1 - new)) < 0.2:
        return "missed"
    return "undecided"


def characterize(simulator, cell, pins, corner, edge, paths, extra=""):
    """Bisection, samples and fit of one cell, corner and edge."""
    supply = CORNERS[corner][2]
    prefix = "%s/%s/%s/" % (cell, corner, edge)
    points = []

    def sample(name, offset):
        measures = simulator.run(prefix + name, deck_text(cell, pins, corner, edge, offset, paths, extra))
        state = classify(measures, edge, supply)
        delay = measures["output_edge"] - measures["clock_edge"] if state == "captured" else None
        points.append((name, offset, state, delay))
        return state, delay, measures

    # bracket search
    state, _, _ = sample("late", LATE)
    if state != "missed":
        raise Failure("%s %s %s: never goes metastable, the output takes an input %.2f ns after the "
                      "clock (%s)" % (cell, corner, edge, LATE * 1e9, state))
    state, nominal, measures = sample("early", EARLY)
    if state != "captured":
        raise Failure("%s %s %s: input %.2f ns ahead of the clock is not taken (%s)"
                      % (cell, corner, edge, -EARLY * 1e9, state))
    slews = {"clock": abs(measures["clock_high"] - measures["clock_low"]),
             "input": abs(measures["input_high"] - measures["input_low"])}

    # bisection steps
    early, late, step = EARLY, LATE, 0
    while late - early > RESOLUTION:
        middle = (early + late) / 2
        if middle in (early, late):
            break
        state, _, _ = sample("bisect%02d" % step, middle)
        step += 1
        if state == "captured":
            early = middle
        elif state == "missed":
            late = middle
        else:
            early = late = middle
            break
    center = (early + late) / 2
    width = max(late - early, RESOLUTION)

    # log-spaced samples
    depths = [depth for depth in DEPTHS if depth >= DEPTH_MARGIN * width]
    with ThreadPoolExecutor(len(depths) or 1) as pool:
        outcomes = list(pool.map(lambda depth: sample("depth%.2e" % depth, center - depth), depths))
    # a miss ahead of the sampling point is the numerics' noise, counted
    curve = [(depth, delay) for depth, (state, delay, _) in zip(depths, outcomes) if state == "captured"]
    misses = len(depths) - len(curve)
    fit = fit_resolution(curve, nominal, "%s %s %s" % (cell, corner, edge), misses=misses)
    return dict(cell=cell, corner=corner, edge=edge, nominal=nominal, center=center, width=width,
                misses=misses, setup=measures["clock_edge"] - measures["input_edge"] - (center - EARLY),
                slews=slews, curve=curve, points=points, **fit)


def fit_line(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread == 0:
        raise Failure("fit over points at one offset")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    intercept = mean_y - slope * mean_x
    residual = max(abs(y - intercept - slope * x) for x, y in points)
    return slope, intercept, residual


def correlation(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    cross = sum((x - mean_x) * (y - mean_y) for x, y in points)
    norm = math.sqrt(sum((x - mean_x) ** 2 for x, _ in points) * sum((y - mean_y) ** 2 for _, y in points))
    return cross / norm if norm > 0 else 0.0


def tolerance(tau):
    # a few ps of the simulator's numerics on top of a slight bend
    return 0.03 * tau + 2e-12


def straight_runs(points, minimum):
    """Longest runs of consecutive points that lie on one line."""
    runs = []
    for first in range(len(points) - minimum + 1):
        last = first + minimum
        while last <= len(points):
            slope, _, residual = fit_line(points[first:last])
            if residual > tolerance(slope):
                break
            last += 1
        last -= 1
        if last - first >= minimum and (not runs or last > runs[-1][1]):
            runs.append((first, last))
    return runs


def fit_resolution(curve, nominal, label, minimum=MINIMUM_POINTS, misses=0):
    """tau and T0 from (distance, clock-to-output) pairs of the taken side.

    The line t = intercept + tau * (-ln distance) is fitted to the longest run
    of consecutive points that lie on it, among the points at least two tau
    above the normal clock-to-output (the curve bends towards normal above
    that). A second, separate run whose slope differs by more than a tenth
    leaves the fit undecided. T0 = 2 exp((intercept - normal) / tau) counts
    both sides of the sampling point."""
    if len(curve) < minimum:
        raise Failure("%s: %d points, fewer than %d to fit" % (label, len(curve), minimum))
    if misses > 0.25 * (len(curve) + misses):
        raise Failure("%s: %d of %d samples ahead of the sampling point missed"
                      % (label, misses, len(curve) + misses))
    points = sorted(((-math.log(depth), delay) for depth, delay in curve), reverse=True)

    # growth check
    if correlation(points) < 0.9:
        raise Failure("%s: does not go metastable, clock-to-output does not grow as the offset shrinks"
                      % label)
    deep = points[:max(minimum, len(points) // 2)]
    slopes = sorted((near[1] - far[1]) / (near[0] - far[0]) for near, far in zip(deep, deep[1:]))
    estimate = slopes[len(slopes) // 2]
    growth = points[0][1] - nominal
    if estimate <= 1e-13 or growth < 3 * estimate:
        raise Failure("%s: does not go metastable, clock-to-output grows %.3g ps over the samples, "
                      "slope %.3g ps at the deep end" % (label, growth * 1e12, estimate * 1e12))

    # straight region
    candidates = [point for point in points if point[1] - nominal >= 2 * estimate]
    if len(candidates) < minimum:
        raise Failure("%s: %d points in the straight region, fewer than %d" % (label, len(candidates), minimum))
    runs = straight_runs(candidates, minimum)
    if not runs:
        raise Failure("%s: no %d consecutive points in the straight region lie on a line" % (label, minimum))
    first, last = max(runs, key=lambda run: (run[1] - run[0], -run[0]))
    chosen = candidates[first:last]
    tau, intercept, residual = fit_line(chosen)
    for other_first, other_last in runs:
        if other_first < last and first < other_last:
            continue
        other = fit_line(candidates[other_first:other_last])[0]
        if abs(other - tau) > 0.1 * tau:
            raise Failure("%s: two straight regions disagree, slopes %.3g and %.3g ps"
                          % (label, tau * 1e12, other * 1e12))
    if tau <= 1e-13:
        raise Failure("%s: does not go metastable, fitted slope %.3g ps" % (label, tau * 1e12))
    window = 2.0 * math.exp((intercept - nominal) / tau)
    return dict(tau=tau, window=window, intercept=intercept, residual=residual, used=len(chosen),
                runs=len(runs), deepest=math.exp(-chosen[0][0]), shallowest=math.exp(-chosen[-1][0]))


# ==============================================================================
# Sign-off inputs
# ==============================================================================

def level_files(signoff, level, corner):
    folder = os.path.join(signoff, level)
    name = CORNERS[corner][0]
    files = {
        "def": os.path.join(folder, "layout", "final.def"),
        "netlist": os.path.join(folder, "layout", "final.v"),
        "spef": os.path.join(folder, "parasitics", name + ".spef"),
        "sdc": os.path.join(folder, "timing", "func", name, "effective.sdc"),
        "script": os.path.join(folder, "timing", "func", name, "sta.tcl"),
        "facts": os.path.join(folder, "timing", "func", name, "sta.tsv"),
    }
    missing = [path for path in files.values() if not os.path.isfile(path)]
    if missing:
        raise Failure("sign-off file(s) missing for %s %s: %s" % (level, corner, ", ".join(missing)))
    return files


def libraries(script):
    """Liberty files that sign-off's timing session read."""
    with open(script) as handle:
        text = handle.read()
    found = re.search(r"^set ::so::libs \[list (.*)\]\s*$", text, re.M)
    if not found:
        raise Failure("no Liberty list in %s" % script)
    files = re.findall(r'"([^"]+)"', found.group(1))
    if not files:
        raise Failure("empty Liberty list in %s" % script)
    for path in files:
        if not os.path.isfile(path):
            raise Failure("Liberty file missing: %s (named in %s)" % (path, script))
    return files


def periods(sdc):
    with open(sdc) as handle:
        text = handle.read()
    found = dict((name, float(period)) for name, period in
                 re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M))
    for clock in ("lane_clk", "link_clk"):
        if clock not in found:
            raise Failure("no %s period in %s" % (clock, sdc))
    return dict((name, period * 1e-9) for name, period in found.items())


def layout_first_stages(path):
    """First-stage instance and cell from the routed layout."""
    stages = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-" and ".stage0" in words[1]:
                    stages[words[1].replace("\\", "")] = words[2]
    if not stages:
        raise Failure("no first stage in %s" % path)
    return stages


def signoff_slacks(facts):
    """Sign-off's setup slack at each register input."""
    slacks = {}
    with open(facts) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) >= 7 and words[:3] == ["slack", "max", "setup"]:
                slacks[words[5]] = float(words[4]) * 1e-9
    return slacks


# ==============================================================================
# Static timing
# ==============================================================================

STA_SCRIPT = """\
foreach library {%(libraries)s} { read_liberty $library }
read_verilog {%(netlist)s}
link_design %(design)s
read_spef {%(spef)s}
read_sdc {%(sdc)s}

proc pin_of {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} { return $pin }
    }
    return ""
}

proc report {args} {
    sta::redirect_string_begin
    report_checks {*}$args -path_delay max -fields {slew cap} -digits 6
    return [sta::redirect_string_end]
}

set stream [open {%(out)s} w]
foreach cell [get_cells *stage0*] {
    set name [get_full_name $cell]
    set clock [pin_of $cell CLK]
    if {$clock eq ""} {
        puts $stream "OTHER\\t$name\\t[get_property $cell ref_name]"
        continue
    }
    puts $stream "FIRST\\t$name\\t[get_property $cell ref_name]"
    foreach pin [get_pins -of_objects [get_nets -of_objects [pin_of $cell Q]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "D"} {
            puts $stream "SECOND\\t[get_full_name $pin]"
            puts $stream [report -from $clock -to $pin]
        }
    }
    foreach port {D RESET_B} {
        set pin [pin_of $cell $port]
        if {$pin ne ""} {
            puts $stream "INPUT\\t$port"
            puts $stream [report -to $pin -unconstrained]
        }
    }
}
puts $stream "DONE"
close $stream
"""

ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+)*-?\d+\.\d+)\s+(?:[\^v]\s+)?(\S.*)$")


def parse_path(text, first):
    """Figures of one first-to-second stage path report."""
    figures = {}
    start = re.search(r"^Startpoint: \S+[ \t]*\n?\s*\(.*clocked by (\S+?)\)", text, re.M)
    if not start:
        raise Failure("no start clock in the path report of %s" % first)
    figures["clock"] = start.group(1)
    for line in text.splitlines():
        row = ROW.match(line)
        if not row:
            continue
        numbers = [float(word) * 1e-9 for word in row.group(1).split()]
        description = row.group(2)
        if description.startswith(first + "/CLK ") and "clock_slew" not in figures:
            figures["clock_slew"] = numbers[-3]
        elif description.startswith(first + "/Q "):
            figures["clock_to_output"] = numbers[-2]
            figures["output_load"] = numbers[-4] * 1e9 * 1e-12 if len(numbers) >= 4 else None
        elif description == "clock uncertainty":
            figures["uncertainty"] = -numbers[-2]
        elif description == "clock reconvergence pessimism":
            figures["pessimism"] = numbers[-2]
        elif description == "library setup time":
            figures["setup"] = -numbers[-2]
        elif description.startswith("slack ("):
            figures["slack"] = numbers[0]
    for key in ("clock_slew", "clock_to_output", "setup", "slack"):
        if key not in figures:
            raise Failure("no %s in the path report of %s" % (key.replace("_", " "), first))
    figures.setdefault("uncertainty", 0.0)
    figures.setdefault("pessimism", 0.0)
    return figures


def parse_input(text):
    """Start point and its clock of the path into a first stage."""
    if "No paths found" in text:
        return None
    start = re.search(r"^Startpoint: (\S+)[ \t]*\n?\s*\((.*)\)", text, re.M)
    if not start:
        raise Failure("input path report not parsed:\n%s" % text[:400])
    clock = re.search(r"clocked by (\S+)", start.group(2))
    return dict(start=start.group(1), clock=clock.group(1) if clock else "asynchronous")


def parse_timing(text, source):
    """Per first stage: cell, second stage and path figures."""
    if not text.rstrip().endswith("DONE"):
        raise Failure("timing output incomplete: %s" % source)
    stages = {}
    blocks = re.split(r"^(FIRST|OTHER)\t", text, flags=re.M)
    for kind, body in zip(blocks[1::2], blocks[2::2]):
        head, _, rest = body.partition("\n")
        words = head.split("\t")
        if kind == "OTHER":
            continue
        name, cell = words[0], words[1]
        stage = dict(cell=cell, seconds=[], inputs={})
        parts = re.split(r"^(SECOND|INPUT)\t(\S+)\n", rest, flags=re.M)
        for part_kind, target, report in zip(parts[1::3], parts[2::3], parts[3::3]):
            if part_kind == "SECOND":
                figures = parse_path(report, name)
                figures["second"] = target
                stage["seconds"].append(figures)
            else:
                stage["inputs"][target] = parse_input(report)
        stages[name] = stage
    if not stages:
        raise Failure("no first stage in the timing output %s" % source)
    return stages


def run_timing(level, corner, files, folder, slots, design=DESIGN):
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    out = os.path.join(folder, "synchronizers.txt")
    script = os.path.join(folder, "synchronizers.tcl")
    with open(script, "w") as handle:
        handle.write(STA_SCRIPT % dict(libraries=" ".join("{%s}" % path for path in libraries(files["script"])),
                                       netlist=files["netlist"], design=design, spef=files["spef"],
                                       sdc=files["sdc"], out=out))
    program = shutil.which("sta")
    if program is None:
        raise Failure("sta (OpenSTA) is not on the PATH")
    if os.path.exists(out):
        os.remove(out)
    with slots:
        try:
            done = subprocess.run([program, "-no_init", "-exit", script], cwd=folder, stdin=subprocess.DEVNULL,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            raise Failure("timing of %s %s ran past 1800 s" % (level, corner))
    with open(os.path.join(folder, "sta.log"), "w") as handle:
        handle.write(done.stdout)
    if done.returncode != 0 or re.search(r"^Error", done.stdout, re.M):
        raise Failure("timing of %s %s failed, see %s" % (level, corner, os.path.join(folder, "sta.log")))
    if not os.path.isfile(out):
        raise Failure("timing of %s %s wrote no %s" % (level, corner, out))
    with open(out) as handle:
        return parse_timing(handle.read(), out)


def synchronizer_of(name):
    """Synchronizer instance and bit of a first-stage name."""
    found = re.match(r"^(.*)\.stage0(\[\d+\])?", name)
    if not found:
        raise Failure("not a first-stage name: %s" % name)
    return found.group(1), found.group(2) or ""


# ==============================================================================
# MTBF
# ==============================================================================

def data_rate(rule, clocks, source):
    if rule == "source":
        if source not in clocks:
            raise Failure("source clock %s has no period" % source)
        return 1.0 / clocks[source]
    if rule == "round trip":
        return 1.0 / (2 * clocks["lane_clk"] + 2 * clocks["link_clk"])
    raise Failure("unknown rate rule %s" % rule)


def crossing_rows(level, corner, stages, clocks, figures):
    """One row per synchronizer and one for the block."""
    groups = {}
    for name, stage in stages.items():
        synchronizer, bit = synchronizer_of(name)
        groups.setdefault(synchronizer, []).append((name, bit, stage))
    unknown = sorted(set(groups) - set(CROSSINGS))
    if unknown:
        raise Failure("%s: synchronizer(s) without a data rate: %s" % (level, ", ".join(unknown)))
    absent = sorted(set(CROSSINGS) - set(groups))
    if absent:
        raise Failure("%s: crossing(s) without a first stage in the layout: %s" % (level, ", ".join(absent)))
    rows = []
    for synchronizer in sorted(groups):
        scheme, pin, rule = CROSSINGS[synchronizer]
        edges = ["release"] if pin == "RESET_B" else ["rise", "fall"]
        worst = None
        sources = set()
        for name, bit, stage in groups[synchronizer]:
            if len(stage["seconds"]) != 1:
                raise Failure("%s %s: %s has %d paths to a second stage, not one"
                              % (level, corner, name, len(stage["seconds"])))
            path = stage["seconds"][0]
            entry = stage["inputs"].get(pin)
            if entry is None:
                raise Failure("%s %s: no path into %s/%s" % (level, corner, name, pin))
            sources.add(entry["clock"])
            for edge in edges:
                key = (stage["cell"], corner, edge)
                if key not in figures:
                    raise Failure("no characterization of %s at %s, %s edge" % key)
                result = figures[key]
                weight = result["window"] * math.exp(-path["slack"] / result["tau"])
                if worst is None or weight > worst[0]:
                    worst = (weight, name, edge, path, result)
        weight, name, edge, path, result = worst
        if len(sources) != 1:
            raise Failure("%s: bits of %s start in several domains: %s" % (level, synchronizer, sources))
        source = sources.pop()
        clock = path["clock"]
        frequency = 1.0 / clocks[clock]
        rate = data_rate(rule, clocks, source)
        failures = frequency * rate * weight
        rows.append(dict(
            level=level, grade="%.0f MHz" % (1e-6 / clocks["lane_clk"]), corner=corner,
            crossing=synchronizer, scheme=scheme, bits=len(groups[synchronizer]), source=source,
            clock=clock, clock_frequency=frequency, data_rate=rate, worst_bit=name, edge=edge,
            settling=path["slack"], period=clocks[clock], clock_to_output=path["clock_to_output"],
            setup=path["setup"], uncertainty=path["uncertainty"],
            formula=clocks[clock] - path["clock_to_output"] - path["setup"] - path["uncertainty"],
            tau=result["tau"], window=result["window"], failures=failures,
            mtbf=1.0 / failures if failures > 0 else float("inf")))
    total = sum(row["failures"] for row in rows)
    rows.append(dict(level=level, grade=rows[0]["grade"], corner=corner, crossing="block", scheme="",
                     bits=sum(row["bits"] for row in rows), source="", clock="", clock_frequency=None,
                     data_rate=None, worst_bit="", edge="", settling=min(row["settling"] for row in rows),
                     period=None, clock_to_output=None, setup=None, uncertainty=None, formula=None,
                     tau=max(row["tau"] for row in rows), window=None, failures=total,
                     mtbf=1.0 / total if total > 0 else float("inf")))
    return rows


def specification_estimate(rows, clocks, figures, corner):
    """Section 18.4's lane-domain figure with the measured tau and T0."""
    lane = [row for row in rows if row["clock"] == "lane_clk"]
    settling = min(row["settling"] for row in lane)
    result = max((figures[key] for key in figures if key[1] == corner), key=lambda item: item["tau"])
    failures = 20 * 50e6 * (1.0 / clocks["lane_clk"]) * result["window"] * math.exp(-settling / result["tau"])
    return settling, 1.0 / failures


# ==============================================================================
# Reports
# ==============================================================================

def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def tau_table(results):
    header = ["cell", "corner", "process", "supply_V", "temperature_C", "edge", "tau_ps", "window_T0_ps",
              "normal_clock_to_output_ps", "fit_points", "fit_from_s", "fit_to_s", "fit_residual_ps",
              "straight_runs", "misses", "sampling_point_setup_ps", "bisection_width_s", "clock_slew_ps",
              "input_slew_ps"]
    rows = []
    for result in results:
        _, process, supply, temperature = CORNERS[result["corner"]]
        rows.append([result["cell"], result["corner"], process, supply, temperature, result["edge"],
                     "%.3f" % (result["tau"] * 1e12), "%.4g" % (result["window"] * 1e12),
                     "%.2f" % (result["nominal"] * 1e12), result["used"], "%.3e" % result["shallowest"],
                     "%.3e" % result["deepest"], "%.3f" % (result["residual"] * 1e12), result["runs"],
                     result["misses"], "%.2f" % (result["setup"] * 1e12), "%.2e" % result["width"],
                     "%.1f" % (result["slews"]["clock"] * 1e12), "%.1f" % (result["slews"]["input"] * 1e12)])
    return header, rows


def points_table(results):
    header = ["cell", "corner", "edge", "run", "offset_s", "distance_s", "state", "clock_to_output_ps"]
    rows = []
    for result in results:
        for name, offset, state, delay in result["points"]:
            rows.append([result["cell"], result["corner"], result["edge"], name, "%.17g" % offset,
                         "%.4e" % (result["center"] - offset), state,
                         "" if delay is None else "%.4f" % (delay * 1e12)])
    return header, rows


def mtbf_table(rows):
    header = ["level", "grade", "corner", "crossing", "scheme", "bits", "source", "clock", "clock_MHz", "data_MHz",
              "settling_ns", "formula_ns", "period_ns", "clock_to_output_ns", "setup_ns", "uncertainty_ns",
              "worst_bit", "edge", "tau_ps", "window_T0_ps", "mtbf_s", "mtbf_years"]
    table = []
    for row in rows:
        table.append([row["level"], row["grade"], row["corner"], row["crossing"], row["scheme"], row["bits"],
                      row["source"], row["clock"], number(row["clock_frequency"], 1e-6),
                      number(row["data_rate"], 1e-6), number(row["settling"], 1e9, "%.4f"),
                      number(row["formula"], 1e9, "%.4f"), number(row["period"], 1e9, "%.4f"),
                      number(row["clock_to_output"], 1e9, "%.4f"), number(row["setup"], 1e9, "%.4f"),
                      number(row["uncertainty"], 1e9, "%.4f"), row["worst_bit"], row["edge"],
                      number(row["tau"], 1e12, "%.3f"), number(row["window"], 1e12),
                      "%.4e" % row["mtbf"], "%.4e" % years(row["mtbf"])])
    return header, table


def timing_table(timing):
    header = ["level", "corner", "first", "cell", "second", "clock", "slack_ns", "clock_to_output_ns", "setup_ns",
              "uncertainty_ns", "pessimism_ns", "clock_slew_ps", "output_load_fF", "source", "source_clock"]
    rows = []
    for (level, corner), stages in sorted(timing.items()):
        for name, stage in sorted(stages.items()):
            entry = stage["inputs"].get(CROSSINGS.get(synchronizer_of(name)[0], ("", "D"))[1]) or {}
            for path in stage["seconds"]:
                rows.append([level, corner, name, stage["cell"], path["second"], path["clock"],
                             "%.6f" % (path["slack"] * 1e9), "%.6f" % (path["clock_to_output"] * 1e9),
                             "%.6f" % (path["setup"] * 1e9), "%.6f" % (path["uncertainty"] * 1e9),
                             "%.6f" % (path["pessimism"] * 1e9), "%.1f" % (path["clock_slew"] * 1e12),
                             number(path["output_load"], 1e15, "%.2f"), entry.get("start", ""),
                             entry.get("clock", "")])
    return header, rows


def number(value, scale=1.0, form="%.4g"):
    return "" if value is None else form % (value * scale)


def years(seconds):
    return seconds / YEAR


def summary_text(census, results, rows, estimates, timing_check, verdicts, seconds, simulator):
    lines = []
    add = lines.append
    rule = "-" * 100
    levels = [level for level, _ in census]
    corners = []
    for row in rows:
        if row["corner"] not in corners:
            corners.append(row["corner"])
    table = dict(((row["level"], row["corner"], row["crossing"]), row) for row in rows)
    crossings = sorted(set(row["crossing"] for row in rows) - {"block"})
    grade = dict((row["level"], row["grade"]) for row in rows)

    # cell census
    add("metastability and MTBF of the synchronizers")
    add(rule)
    add("first-stage cells in the routed layouts")
    for level, cells in census:
        add("  %-18s %s" % (level, ", ".join("%s x%d" % item for item in sorted(cells.items()))))

    # resolution table
    add(rule)
    add("resolution per cell, corner and edge: clock-to-output against -ln(distance from the sampling point)")
    add("  %-18s %-6s %-8s %8s %8s %8s %6s %5s  %-20s %8s %8s %8s" % (
        "cell", "corner", "edge", "tau ps", "T0 ps", "tcq ps", "points", "runs", "fit range s",
        "resid ps", "clock ps", "input ps"))
    for result in results:
        add("  %-18s %-6s %-8s %8.2f %8.3g %8.1f %6d %5d  %8.1e .. %8.1e %8.2f %8.1f %8.1f" % (
            result["cell"], result["corner"], result["edge"], result["tau"] * 1e12, result["window"] * 1e12,
            result["nominal"] * 1e12, result["used"], result["runs"], result["shallowest"], result["deepest"],
            result["residual"] * 1e12, result["slews"]["clock"] * 1e12, result["slews"]["input"] * 1e12))
    misses = ", ".join("%s %s %d" % (result["corner"], result["edge"], result["misses"])
                       for result in results if result["misses"])
    add("  (runs: straight runs found; clock and input: 20-80% slews in the deck; samples ahead of the")
    add("  sampling point that missed: %s)" % (misses or "none"))

    # crossing tables
    for corner in corners[:1]:
        add(rule)
        add("settling time (ns) = sign-off's setup slack from first to second stage, %s corner" % corner)
        add("  %-36s %13s" % ("crossing", "data MHz") + "".join(" %16s" % level for level in levels))
        for crossing in crossings:
            rates = []
            for level in levels:
                rate = "%.2f" % (table[level, corner, crossing]["data_rate"] * 1e-6)
                if rate not in rates:
                    rates.append(rate)
            add("  %-36s %13s" % (crossing, "/".join(rates))
                + "".join(" %16.3f" % (table[level, corner, crossing]["settling"] * 1e9) for level in levels))
        add(rule)
        add("MTBF (years) per crossing, %s corner" % corner)
        add("  %-50s" % "crossing" + "".join(" %16s" % level for level in levels))
        for crossing in crossings + ["block"]:
            add("  %-50s" % crossing
                + "".join(" %16.3e" % years(table[level, corner, crossing]["mtbf"]) for level in levels))

    # block table
    add(rule)
    add("block MTBF (years) per level and corner")
    add("  %-18s %-8s" % ("level", "grade") + "".join(" %14s" % corner for corner in corners))
    for level in levels:
        add("  %-18s %-8s" % (level, grade[level])
            + "".join(" %14.3e" % years(table[level, corner, "block"]["mtbf"]) for corner in corners))
    add(rule)
    add("section 18.4's estimate (20 lane bits at 50 MHz, least lane settling) with the measured tau and T0")
    for (level, corner), (settling, mtbf) in sorted(estimates.items()):
        if corner == corners[0]:
            add("  %-18s %-6s settling %.3f ns  MTBF %.3e years" % (level, corner, settling * 1e9, years(mtbf)))

    # run counts
    add(rule)
    add("own timing against sign-off's facts: largest slack difference %.3f ps over %d paths"
        % (timing_check[0] * 1e12, timing_check[1]))
    add("ngspice: %d runs (%d taken from earlier logs), %.0f s of run time; wall time %.0f s"
        % (simulator.runs + simulator.reused, simulator.reused, simulator.seconds, seconds))
    add(rule)
    for verdict in verdicts:
        add(verdict)
    return "\n".join(lines) + "\n"


# ==============================================================================
# Main
# ==============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("out", nargs="?", default=os.path.join("build", "mtbf"), help="output folder")
    parser.add_argument("--signoff", default=os.path.join("build", "signoff"), help="sign-off output folder")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--design", default=DESIGN, help="top module of the levels' netlists")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--jobs", type=int, default=4, help="parallel ngspice or sta runs")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--reuse", action="store_true", help="take the logs of decks already run unchanged")
    args = parser.parse_args(argv)
    if CRITERION_CORNER not in args.corners:
        print("metastability: the criterion needs the %s corner" % CRITERION_CORNER, file=sys.stderr)
        return 1
    try:
        return run(args)
    except Failure as failure:
        print("metastability: FAILED: %s" % failure, file=sys.stderr)
        return 1


def run(args):
    start = time.time()
    out = os.path.abspath(args.out)
    signoff = os.path.abspath(args.signoff)
    os.makedirs(out, exist_ok=True)
    paths = kit_paths(args.pdk_root)
    simulator = Simulator(os.path.join(out, "decks"), paths, args.jobs, pdk_root=args.pdk_root,
                          reuse=args.reuse)
    if shutil.which("sta") is None:
        raise Failure("sta (OpenSTA) is not on the PATH")

    # sign-off inputs
    files = {}
    for level in args.levels:
        for corner in args.corners:
            files[level, corner] = level_files(signoff, level, corner)

    # first-stage census
    census = []
    layouts = {}
    first_cells = {}
    for level in args.levels:
        layout = layout_first_stages(files[level, args.corners[0]]["def"])
        registers = {}
        for name, cell in layout.items():
            pins = subcircuit_pins(paths["cells"], cell)
            if is_register(pins):
                registers[name] = cell
                first_cells[cell] = pins
        counts = {}
        for cell in registers.values():
            counts[cell] = counts.get(cell, 0) + 1
        census.append((level, counts))
        layouts[level] = registers
    print("metastability: first-stage cells %s" % ", ".join(sorted(first_cells)), flush=True)

    # static timing
    slots = threading.BoundedSemaphore(args.jobs)
    timing = {}
    with ThreadPoolExecutor(len(files)) as pool:
        jobs = dict(((level, corner), pool.submit(run_timing, level, corner, files[level, corner],
                                                  os.path.join(out, "timing", level, corner), slots,
                                                  args.design))
                    for level in args.levels for corner in args.corners)
        for key, job in jobs.items():
            timing[key] = job.result()
    largest, compared = 0.0, 0
    for (level, corner), stages in timing.items():
        layout = layouts[level]
        if set(stages) != set(layout) or any(stages[name]["cell"] != layout[name] for name in layout):
            raise Failure("%s %s: first stages of the netlist differ from the layout's" % (level, corner))
        facts = signoff_slacks(files[level, corner]["facts"])
        for name, stage in stages.items():
            for path in stage["seconds"]:
                if path["second"] not in facts:
                    raise Failure("%s %s: sign-off lists no setup slack at %s"
                                  % (level, corner, path["second"]))
                largest = max(largest, abs(facts[path["second"]] - path["slack"]))
                compared += 1
    if largest > 2e-12:
        raise Failure("own timing differs from sign-off's by %.3f ps" % (largest * 1e12))
    print("metastability: timing of %d levels x %d corners read" % (len(args.levels), len(args.corners)),
          flush=True)

    # flop characterization
    tasks = [(cell, corner, edge) for cell in sorted(first_cells) for corner in args.corners
             for edge in (("rise", "fall", "release") if "RESET_B" in first_cells[cell] else ("rise", "fall"))]
    figures = {}
    with ThreadPoolExecutor(len(tasks)) as pool:
        jobs = dict((task, pool.submit(characterize, simulator, task[0], first_cells[task[0]], task[1], task[2],
                                       paths)) for task in tasks)
        for task, job in jobs.items():
            figures[task] = job.result()
            result = figures[task]
            print("metastability: %s %s %s tau %.2f ps T0 %.3g ps over %d points" % (
                task + (result["tau"] * 1e12, result["window"] * 1e12, result["used"])), flush=True)
    results = [figures[task] for task in tasks]

    # MTBF per crossing
    rows = []
    estimates = {}
    for level in args.levels:
        for corner in args.corners:
            clocks = periods(files[level, corner]["sdc"])
            level_rows = crossing_rows(level, corner, timing[level, corner], clocks, figures)
            rows += level_rows
            estimates[level, corner] = specification_estimate(level_rows, clocks, figures, corner)

    # criterion verdicts
    verdicts = []
    met = True
    tau_slow = max(result["tau"] for result in results if result["corner"] == CRITERION_CORNER)
    if tau_slow <= SPEC_TAU:
        verdicts.append("tau %.1f ps at the slow corner is within section 18.4's %.0f ps: met"
                        % (tau_slow * 1e12, SPEC_TAU * 1e12))
    else:
        verdicts.append("tau %.1f ps at the slow corner exceeds section 18.4's %.0f ps: NOT MET"
                        % (tau_slow * 1e12, SPEC_TAU * 1e12))
        met = False
    for row in rows:
        if row["crossing"] == "block" and row["corner"] == CRITERION_CORNER:
            ok = years(row["mtbf"]) >= BLOCK_YEARS
            met = met and ok
            verdicts.append("%-16s %-8s block MTBF %.3e years at the slow corner, %s %.0f years: %s" % (
                row["level"], row["grade"], years(row["mtbf"]), ">=" if ok else "<", BLOCK_YEARS,
                "met" if ok else "NOT MET"))

    # result files
    write_csv(os.path.join(out, "tau.csv"), *tau_table(results))
    write_csv(os.path.join(out, "points.csv"), *points_table(results))
    write_csv(os.path.join(out, "mtbf.csv"), *mtbf_table(rows))
    write_csv(os.path.join(out, "timing.csv"), *timing_table(timing))
    text = summary_text(census, results, rows, estimates, (largest, compared), verdicts, time.time() - start,
                        simulator)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    if not met:
        print("metastability: criterion NOT MET, see %s" % os.path.join(out, "summary.txt"), file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
