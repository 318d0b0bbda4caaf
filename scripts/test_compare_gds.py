#!/usr/bin/env python3
# ============================================================================
# test_compare_gds.py
# Rejection checks of the record-by-record GDS comparison
# ============================================================================
"""Each case draws a small layout whose instances carry names as the DEF
reader gives them, writes a changed copy and runs compare_gds.py on the pair."""

import contextlib
import io
import os
import shutil
import sys
import tempfile
import unittest

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_gds  # noqa: E402

RENAME = ["--rename", ".g_macro.u_macro", ".u_macro"]


def write(path, name=".u_macro", shift=0):
    layout = db.Layout()
    layout.dbu = 0.001
    macro = layout.create_cell("MACRO")
    macro.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000 + shift, 500))
    top = layout.create_cell("TOP")
    for index in range(3):
        instance = top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(2000 * index, 0))))
        instance.set_property(1, "u_ring.g_bank[%d].u_sram%s" % (index, name))
    layout.write(path)


class CompareGds(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.old = os.path.join(self.folder, "old.gds")
        self.new = os.path.join(self.folder, "new.gds")
        write(self.old)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_compare(self, *arguments):
        output = io.StringIO()
        with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
            status = compare_gds.main(["compare_gds.py"] + list(arguments) + [self.old, self.new])
        return status, output.getvalue()

    def test_same_layout_is_equal(self):
        write(self.new)
        status, output = self.run_compare()
        self.assertEqual(status, 0, output)

    def test_renamed_instances_differ_without_rename(self):
        write(self.new, name=".g_macro.u_macro")
        status, output = self.run_compare()
        self.assertEqual(status, 1, output)

    def test_renamed_instances_are_equal_with_rename(self):
        write(self.new, name=".g_macro.u_macro")
        status, output = self.run_compare(*RENAME)
        self.assertEqual(status, 0, output)
        self.assertIn("3 property records equal only after renaming", output)

    def test_other_name_differs_with_rename(self):
        write(self.new, name=".g_other.u_macro")
        status, output = self.run_compare(*RENAME)
        self.assertEqual(status, 1, output)

    def test_moved_shape_differs_with_rename(self):
        write(self.new, name=".g_macro.u_macro", shift=10)
        status, output = self.run_compare(*RENAME)
        self.assertEqual(status, 1, output)

    def test_cut_file_cannot_be_read(self):
        write(self.new)
        with open(self.new, "rb") as handle:
            data = handle.read()
        with open(self.new, "wb") as handle:
            handle.write(data[:len(data) // 2])
        status, output = self.run_compare()
        self.assertEqual(status, 2, output)

    def test_rename_without_its_text_is_refused(self):
        write(self.new)
        status, output = self.run_compare("--rename", ".g_macro.u_macro")
        self.assertEqual(status, 2, output)


if __name__ == "__main__":
    unittest.main()
