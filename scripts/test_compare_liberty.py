#!/usr/bin/env python3
# ============================================================================
# test_compare_liberty.py
# Rejection checks of the timing model comparison
# ============================================================================
"""Each case writes two small Liberty models, spoils one and expects
compare_liberty.py to fail. Equal models must pass with no change."""

import contextlib
import io
import os
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_liberty  # noqa: E402

ARC = """      timing() {
        related_pin : "clk";
        timing_type : %s;
        rise_constraint(template_1) {
          index_1("0.01,0.1");
          values("%s,0.2");
        }
      }
"""


def model(arcs):
    text = 'library(block) {\n  cell(block) {\n    pin("data") {\n      direction : input;\n'
    for timing_type, value in arcs:
        text += ARC % (timing_type, value)
    return text + "    }\n  }\n}\n"


class CompareLiberty(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_script(self, base, other):
        paths = []
        for name, text in (("base.lib", base), ("other.lib", other)):
            paths.append(os.path.join(self.folder, name))
            with open(paths[-1], "w") as handle:
                handle.write(text)
        output = io.StringIO()
        saved = sys.argv
        sys.argv = ["compare_liberty.py"] + paths
        try:
            with contextlib.redirect_stdout(output):
                status = compare_liberty.main()
        finally:
            sys.argv = saved
        return status, output.getvalue()

    def test_equal_passes(self):
        text = model([("setup_rising", "0.5"), ("hold_rising", "0.1")])
        status, output = self.run_script(text, text)
        self.assertEqual(status, 0, output)
        self.assertIn("2 arcs paired", output)

    def test_change_is_reported(self):
        status, output = self.run_script(model([("setup_rising", "0.5")]), model([("setup_rising", "0.625")]))
        self.assertEqual(status, 0, output)
        self.assertIn("0.1250", output)

    def test_missing_arc_fails(self):
        status, output = self.run_script(model([("setup_rising", "0.5"), ("hold_rising", "0.1")]),
                                         model([("setup_rising", "0.5")]))
        self.assertEqual(status, 1, output)

    def test_no_arc_fails(self):
        with self.assertRaises(ValueError):
            self.run_script(model([]), model([]))

    def test_unbalanced_fails(self):
        with self.assertRaises(ValueError):
            text = model([("setup_rising", "0.5")])
            self.run_script(text.replace("    }\n  }\n}\n", ""), text)


if __name__ == "__main__":
    unittest.main()
