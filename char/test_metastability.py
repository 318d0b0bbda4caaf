#!/usr/bin/env python3
# ==============================================================================
# test_metastability.py
# Rejection checks of the metastability script
# ==============================================================================
"""Most cases feed metastability.py an input it cannot decide on and expect a
failure, never a result; two check that a clean input does give one. The
buffer case runs ngspice on the kit's models and fails, like the rest, when
it cannot run."""

import math
import os
import shutil
import stat
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metastability  # noqa: E402

Failure = metastability.Failure
NOMINAL = 300e-12
TAU = 60e-12


def resolving(depths, tau=TAU, knee=20e-12):
    """Clock-to-output of a flop: straight in -ln distance below the knee."""
    return [(depth, NOMINAL + tau * math.log(1 + knee / depth)) for depth in depths]


def depths(first=-10.0, last=-17.0, per_decade=4):
    count = int(round((first - last) * per_decade)) + 1
    return [10.0 ** (first - step / per_decade) for step in range(count)]


# ==============================================================================
# Fit
# ==============================================================================

class Fit(unittest.TestCase):

    def test_resolving_curve_gives_tau_and_window(self):
        result = metastability.fit_resolution(resolving(depths()), NOMINAL, "model")
        self.assertAlmostEqual(result["tau"] / TAU, 1.0, delta=0.01)
        self.assertAlmostEqual(result["window"] / 40e-12, 1.0, delta=0.05)
        self.assertGreaterEqual(result["used"], metastability.MINIMUM_POINTS)

    def test_too_few_points(self):
        with self.assertRaisesRegex(Failure, "fewer than 5"):
            metastability.fit_resolution(resolving(depths(-14.0, -14.75)), NOMINAL, "four points")

    def test_too_few_points_in_the_straight_region(self):
        # seven points, few of them two tau above normal
        with self.assertRaisesRegex(Failure, r"\d points in the straight region, fewer than 5"):
            metastability.fit_resolution(resolving(depths(-10.0, -13.0, 2)), NOMINAL, "shallow")

    def test_noisy_curve_is_rejected(self):
        # every other point off the line by 20 ps
        noisy = [(depth, delay + (20e-12 if index % 2 else 0.0))
                 for index, (depth, delay) in enumerate(resolving(depths()))]
        with self.assertRaisesRegex(Failure, "no 5 consecutive points"):
            metastability.fit_resolution(noisy, NOMINAL, "noisy")

    def test_flat_curve_is_not_metastable(self):
        flat = [(depth, NOMINAL + 1e-15 * index) for index, depth in enumerate(depths())]
        with self.assertRaisesRegex(Failure, "does not go metastable"):
            metastability.fit_resolution(flat, NOMINAL, "buffer")

    def test_saturating_curve_is_not_metastable(self):
        saturating = [(depth, min(delay, NOMINAL + 150e-12)) for depth, delay in resolving(depths())]
        with self.assertRaisesRegex(Failure, "does not go metastable|not on a line"):
            metastability.fit_resolution(saturating, NOMINAL, "saturating")

    def test_shrinking_curve_is_not_metastable(self):
        falling = [(depth, NOMINAL - (delay - NOMINAL)) for depth, delay in resolving(depths())]
        with self.assertRaisesRegex(Failure, "does not go metastable"):
            metastability.fit_resolution(falling, NOMINAL, "falling")


# ==============================================================================
# Simulator runs
# ==============================================================================

def fake_program(folder, body):
    path = os.path.join(folder, "fake_ngspice")
    with open(path, "w") as handle:
        handle.write("#!/bin/sh\n" + body + "\n")
    os.chmod(path, os.stat(path).st_mode | stat.S_IXUSR)
    return path


def fake_kit(folder):
    paths = {}
    for name in ("models", "cells", "spiceinit"):
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as handle:
            handle.write("* empty\n")
    return paths


class Runs(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="metastability_test_")
        self.addCleanup(shutil.rmtree, self.folder, True)

    def test_simulator_missing(self):
        with self.assertRaisesRegex(Failure, "not on the PATH"):
            metastability.Simulator(self.folder, fake_kit(self.folder), 1, program="no_such_ngspice_here")

    def test_simulator_crash(self):
        program = fake_program(self.folder, "echo 'segmentation fault'; exit 139")
        simulator = metastability.Simulator(os.path.join(self.folder, "decks"), fake_kit(self.folder), 1,
                                            program=program)
        with self.assertRaisesRegex(Failure, "exited 139"):
            simulator.run("crash", "* deck\n")

    def test_unparsed_output(self):
        program = fake_program(self.folder, "echo 'all fine, no numbers'; exit 0")
        simulator = metastability.Simulator(os.path.join(self.folder, "decks"), fake_kit(self.folder), 1,
                                            program=program)
        with self.assertRaisesRegex(Failure, "not parsed"):
            simulator.run("garbage", "* deck\n")

    def test_missing_measure(self):
        text = "RESULT output_end 1.2\nclock_edge = 1e-9\n"
        with self.assertRaisesRegex(Failure, "measure input_edge missing"):
            metastability.parse_run(text, 0, "log")

    def test_aborted_run(self):
        text = "doAnalyses: TRAN:  Timestep too small; time = 1e-10\nRESULT output_end 0.6\n"
        with self.assertRaisesRegex(Failure, "aborted"):
            metastability.parse_run(text, 0, "log")

    def test_buffer_never_goes_metastable(self):
        # a "flop" whose output is its data input, buffered
        pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
        paths = metastability.kit_paths(pdk_root)
        cell = os.path.join(self.folder, "buffer_cell.spice")
        with open(cell, "w") as handle:
            handle.write(".subckt buffer_flop Q CLK D RESET_B VDD VSS\n"
                         "Xbuffer Q D VDD VSS sg13g2_buf_1\n.ends\n")
        simulator = metastability.Simulator(os.path.join(self.folder, "decks"), paths, 2, pdk_root=pdk_root)
        pins = ["Q", "CLK", "D", "RESET_B", "VDD", "VSS"]
        with self.assertRaisesRegex(Failure, "never goes metastable"):
            metastability.characterize(simulator, "buffer_flop", pins, "typ", "rise", paths,
                                       extra=".include %s" % cell)


# ==============================================================================
# Sign-off inputs and crossings
# ==============================================================================

def stage(slack=5e-9, seconds=1, pin="D"):
    path = dict(clock="lane_clk", slack=slack, clock_to_output=0.4e-9, setup=0.35e-9, uncertainty=0.21e-9,
                second="next/D")
    return dict(cell="sg13g2_sdfrbpq_1", seconds=[dict(path) for _ in range(seconds)],
                inputs={pin: dict(start="source", clock="link_clk")})


def all_stages():
    stages = {}
    for synchronizer, (_, pin, _) in metastability.CROSSINGS.items():
        stages[synchronizer + ".stage0$_DFF_PP0_"] = stage(pin=pin)
    return stages


def figures():
    result = dict(tau=60e-12, window=30e-12)
    return dict((("sg13g2_sdfrbpq_1", "slow", edge), result) for edge in ("rise", "fall", "release"))


CLOCKS = {"lane_clk": 6.25e-9, "link_clk": 10e-9}


class Inputs(unittest.TestCase):

    def test_missing_signoff_files(self):
        folder = tempfile.mkdtemp(prefix="metastability_test_")
        self.addCleanup(shutil.rmtree, folder, True)
        with self.assertRaisesRegex(Failure, "missing"):
            metastability.level_files(folder, "acqmem_160", "slow")

    def test_complete_crossings_give_rows(self):
        rows = metastability.crossing_rows("acqmem_160", "slow", all_stages(), CLOCKS, figures())
        self.assertEqual(rows[-1]["crossing"], "block")
        self.assertGreater(rows[-1]["mtbf"], 0)

    def test_crossing_without_path(self):
        stages = all_stages()
        stages["u_fifo.u_rd_gray_sync.stage0$_DFF_PP0_"] = stage(seconds=0)
        with self.assertRaisesRegex(Failure, "0 paths"):
            metastability.crossing_rows("acqmem_160", "slow", stages, CLOCKS, figures())

    def test_crossing_without_first_stage(self):
        stages = all_stages()
        del stages["u_reg_file.u_cfg_req_sync.stage0$_DFF_PP0_"]
        with self.assertRaisesRegex(Failure, "without a first stage"):
            metastability.crossing_rows("acqmem_160", "slow", stages, CLOCKS, figures())

    def test_synchronizer_without_rate(self):
        stages = all_stages()
        stages["u_new.u_other_sync.stage0$_DFF_PP0_"] = stage()
        with self.assertRaisesRegex(Failure, "without a data rate"):
            metastability.crossing_rows("acqmem_160", "slow", stages, CLOCKS, figures())

    def test_uncharacterized_edge(self):
        partial = figures()
        del partial["sg13g2_sdfrbpq_1", "slow", "release"]
        with self.assertRaisesRegex(Failure, "no characterization"):
            metastability.crossing_rows("acqmem_160", "slow", all_stages(), CLOCKS, partial)

    def test_incomplete_timing_output(self):
        with self.assertRaisesRegex(Failure, "incomplete"):
            metastability.parse_timing("FIRST\tname\tcell\n", "out")


# ==============================================================================
# Main
# ==============================================================================

def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("selftest: %d passed, %d failed" % (result.testsRun - failed, failed))
    return 0 if failed == 0 and result.testsRun > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
