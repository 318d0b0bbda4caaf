#!/usr/bin/env python3
# ============================================================================
# test_grade_slack.py
# Rejection checks of the per-grade slack reading
# ============================================================================
"""Each case writes a report in the form of flow/grade_timing.tcl, spoils one
thing and expects grade_slack.py to fail. The clean case must pass."""

import contextlib
import io
import os
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grade_slack  # noqa: E402

CLEAN = """slow setup lane_clk slack   0.378 ns  u_trigger.u_interp.g_divide[3].remainder[11]$_DFF_PP0_/D
slow setup link_clk slack   3.084 ns  u_link_rx.have_data$_DFFE_PP0P_/D
slow hold  lane_clk slack   0.092 ns  u_lane_input.lane_samples[110]$_DFF_P_/D
slow hold  link_clk slack   0.247 ns  u_reg_file.carry_pretrig[7]$_DFF_P_/SCD
fast setup lane_clk slack   2.152 ns  scan_out[6]
fast setup link_clk slack   4.031 ns  u_link_rx.have_data$_DFFE_PP0P_/D
fast hold  lane_clk slack   0.023 ns  u_lane_input.lane_samples[110]$_DFF_P_/D
fast hold  link_clk slack   0.062 ns  u_reg_file.carry_pretrig[7]$_DFF_P_/SCD
period lane_clk 6.2500 ns
"""


class GradeSlack(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def run_check(self, *argv):
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = grade_slack.main(list(argv))
        return status, output.getvalue()

    def test_clean_passes(self):
        fast = self.write("160.txt", CLEAN)
        slow = self.write("140.txt", CLEAN.replace("6.2500", "7.1428"))
        status, text = self.run_check("6.25=" + fast, "7.1428=" + slow)
        self.assertEqual(status, 0, text)
        self.assertIn("met at every grade", text)

    def test_negative_setup_fails(self):
        path = self.write("160.txt", CLEAN.replace("slack   0.378 ns", "slack  -0.736 ns"))
        status, text = self.run_check("6.25=" + path)
        self.assertEqual(status, 1)
        self.assertIn("MISSED", text)

    def test_negative_hold_fails(self):
        path = self.write("160.txt", CLEAN.replace("slack   0.023 ns", "slack  -0.004 ns"))
        self.assertEqual(self.run_check("6.25=" + path)[0], 1)

    def test_missing_line_fails(self):
        lines = CLEAN.splitlines(True)
        path = self.write("160.txt", "".join(lines[:4] + lines[5:]))
        status, text = self.run_check("6.25=" + path)
        self.assertEqual(status, 1)
        self.assertIn("no slack for fast setup lane_clk", text)

    def test_unread_line_fails(self):
        path = self.write("160.txt", CLEAN.replace("slow hold  link_clk slack   0.247 ns", "slow hold  link_clk none"))
        status, text = self.run_check("6.25=" + path)
        self.assertEqual(status, 1)
        self.assertIn("unread line", text)

    def test_other_period_fails(self):
        path = self.write("140.txt", CLEAN)
        status, text = self.run_check("7.1428=" + path)
        self.assertEqual(status, 1)
        self.assertIn("not the grade's", text)

    def test_no_period_fails(self):
        path = self.write("160.txt", CLEAN.replace("period lane_clk 6.2500 ns\n", ""))
        self.assertEqual(self.run_check("6.25=" + path)[0], 1)

    def test_missing_file_fails(self):
        status, text = self.run_check("6.25=" + os.path.join(self.folder, "absent.txt"))
        self.assertEqual(status, 1)
        self.assertIn("cannot read", text)

    def test_bad_argument_fails(self):
        self.assertEqual(self.run_check(self.write("160.txt", CLEAN))[0], 1)


if __name__ == "__main__":
    unittest.main()
