#!/usr/bin/env python3
# ============================================================================
# test_patched_slack.py
# Rejection checks of the patched-endpoint slack reading
# ============================================================================
"""Each case writes a small cone report and sign-off facts, spoils one thing
and expects patched_slack.py to fail. The clean case must pass."""

import contextlib
import io
import os
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patched_slack  # noqa: E402

CONES = """endpoints compared       3
changed  u_core.count\\[0\\]$_DFF_PN0_/D
changed  u_core.flag$_DFF_PN0_/D
    mended  u_core.count\\[0\\]$_DFF_PN0_/D
"""

FACTS = [
    ("max", "setup", "0.412", "u_core.count[0]$_DFF_PN0_/D", "u_core.flag$_DFF_PN0_/Q"),
    ("max", "setup", "1.250", "u_core.flag$_DFF_PN0_/D", "u_core.count[0]$_DFF_PN0_/Q"),
    ("max", "setup", "-0.500", "u_core.other$_DFF_PN0_/D", "u_core.flag$_DFF_PN0_/Q"),
    ("min", "hold", "0.080", "u_core.count[0]$_DFF_PN0_/D", "u_core.flag$_DFF_PN0_/Q"),
    ("min", "hold", "0.120", "u_core.flag$_DFF_PN0_/D", "u_core.count[0]$_DFF_PN0_/Q"),
]


class PatchedSlack(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.cones = os.path.join(self.folder, "eco_cones.txt")
        self.endpoints = os.path.join(self.folder, "endpoints.txt")
        with open(self.cones, "w") as handle:
            handle.write(CONES)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write_facts(self, rows, corner="slow_1p08V_125C", extra=""):
        folder = os.path.join(self.folder, "run", "timing", "func", corner)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "sta.tsv"), "w") as handle:
            handle.write("register\tu_core.flag$_DFF_PN0_\n")
            for side, kind, value, end, start in rows:
                handle.write("slack\t%s\t%s\t0\t%s\t%s\t%s\n" % (side, kind, value, end, start))
            handle.write(extra)

    def run_script(self, *argv):
        output = io.StringIO()
        saved = sys.argv
        sys.argv = ["patched_slack.py"] + list(argv)
        try:
            with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
                status = patched_slack.main()
        finally:
            sys.argv = saved
        return status, output.getvalue()

    def read(self):
        status, _ = self.run_script("endpoints", "--cones", self.cones, "--out", self.endpoints)
        self.assertEqual(status, 0)
        return self.run_script("signoff", "--endpoints", self.endpoints, "--run", os.path.join(self.folder, "run"))

    def test_clean_passes(self):
        self.write_facts(FACTS)
        status, text = self.read()
        self.assertEqual(status, 0, text)
        self.assertIn("+0.412", text)
        self.assertIn("+0.080", text)
        self.assertNotIn("-0.500", text)

    def test_listed_endpoints(self):
        status, _ = self.run_script("endpoints", "--cones", self.cones, "--out", self.endpoints)
        self.assertEqual(status, 0)
        with open(self.endpoints) as handle:
            self.assertEqual(handle.read().split(), ["u_core.count[0]$_DFF_PN0_/D", "u_core.flag$_DFF_PN0_/D"])

    def test_negative_slack_fails(self):
        rows = list(FACTS)
        rows[1] = ("max", "setup", "-0.010", "u_core.flag$_DFF_PN0_/D", "u_core.count[0]$_DFF_PN0_/Q")
        self.write_facts(rows)
        status, text = self.read()
        self.assertEqual(status, 1, text)

    def test_untimed_endpoint_fails(self):
        self.write_facts([row for row in FACTS if not row[3].startswith("u_core.flag")])
        status, text = self.read()
        self.assertEqual(status, 1, text)
        self.assertIn("u_core.flag$_DFF_PN0_/D", text)

    def test_unread_line_fails(self):
        self.write_facts(FACTS, extra="slack\tmax\tsetup\t0.3\n")
        with self.assertRaises(ValueError):
            self.read()

    def test_no_facts_fails(self):
        status, text = self.read()
        self.assertEqual(status, 1, text)

    def test_no_changed_endpoint_fails(self):
        with open(self.cones, "w") as handle:
            handle.write("endpoints compared       3\n")
        status, _ = self.run_script("endpoints", "--cones", self.cones, "--out", self.endpoints)
        self.assertEqual(status, 1)


if __name__ == "__main__":
    unittest.main()
