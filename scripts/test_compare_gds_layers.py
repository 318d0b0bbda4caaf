#!/usr/bin/env python3
# ============================================================================
# test_compare_gds_layers.py
# Rejection checks of the layer-by-layer GDS comparison
# ============================================================================
"""Each case draws a small layout with KLayout, changes one thing in a copy
and runs compare_gds_layers.py on the pair. Layer names come from the kit's
layer table, so PDK_ROOT must point at the kit."""

import contextlib
import io
import os
import shutil
import sys
import tempfile
import unittest

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_gds_layers  # noqa: E402

os.environ.setdefault("PDK_ROOT", "/opt/pdk")

ACTIV = (1, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
METAL2 = (10, 0)
VIA1 = (19, 0)
TOPMETAL1 = (126, 0)
TOPMETAL1_TEXT = (126, 25)
METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]


def micron_box(left, bottom, right, top):
    return db.DBox(left, bottom, right, top)


def draw(changes=()):
    """A top cell with two small cells placed a few times, wires and labels.
    Each change is a name that alters one feature."""
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {key: layout.layer(*key) for key in (ACTIV, METAL1, METAL1_TEXT, METAL2, VIA1, TOPMETAL1,
                                                   TOPMETAL1_TEXT)}

    # cells
    inverter = layout.create_cell("cell_inv")
    inverter_activ = micron_box(0.3, 0.3, 1.2, 1.0)
    if "cell content" in changes:
        inverter_activ = micron_box(0.3, 0.5, 1.2, 1.2)
    inverter.shapes(layers[ACTIV]).insert(inverter_activ)
    inverter.shapes(layers[METAL1]).insert(micron_box(0.2, 0.0, 1.3, 0.3))
    nand = layout.create_cell("cell_nand")
    nand.shapes(layers[ACTIV]).insert(micron_box(0.3, 0.3, 2.1, 1.0))
    nand.shapes(layers[METAL1]).insert(micron_box(0.2, 0.0, 2.2, 0.3))

    # placement
    top = layout.create_cell("top")
    for column in range(6):
        master = inverter if column % 2 else nand
        if column == 3 and "other master" in changes:
            master = nand
        top.insert(db.DCellInstArray(master.cell_index(), db.DTrans(db.DVector(3.0 * column, 0.0))))
    activ_marker = micron_box(20.0, 0.0, 21.0, 1.0)
    if "activ moved" in changes:
        activ_marker = activ_marker.moved(0.2, 0.0)
    top.shapes(layers[ACTIV]).insert(activ_marker)

    # wiring across the row
    metal2 = micron_box(0.5, 2.0, 16.5, 2.4)
    if "metal2 moved" in changes:
        metal2 = metal2.moved(0.0, 0.5)
    top.shapes(layers[METAL2]).insert(metal2)
    for column in (0, 5):
        top.shapes(layers[VIA1]).insert(micron_box(3.0 * column + 0.6, 2.0, 3.0 * column + 0.8, 2.2))
    top_metal = micron_box(0.0, 5.0, 18.0, 8.0)
    if "top metal changed" in changes:
        top_metal = micron_box(0.0, 5.0, 17.0, 8.0)
    top.shapes(layers[TOPMETAL1]).insert(top_metal)

    # labels
    top.shapes(layers[METAL1_TEXT]).insert(db.DText("in", db.DTrans(db.DVector(0.5, 0.1))))
    label_place = db.DVector(9.0, 6.5)
    if "top label moved" in changes:
        label_place = db.DVector(9.5, 6.5)
    top.shapes(layers[TOPMETAL1_TEXT]).insert(db.DText("VDD", db.DTrans(label_place)))
    if "unnamed layer" in changes:
        top.shapes(layout.layer(250, 0)).insert(micron_box(0.0, 0.0, 1.0, 1.0))
    if "second top" in changes:
        layout.create_cell("stray").shapes(layers[METAL1]).insert(micron_box(0.0, 0.0, 1.0, 1.0))
    if "extra layer" in changes:
        top.shapes(layout.layer(30, 0)).insert(micron_box(0.0, 3.0, 4.0, 3.4))
    return layout


class LayerComparison(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="compare_gds_layers_test_")
        self.addCleanup(shutil.rmtree, self.folder, True)
        self.base = self.write("base.gds", draw())

    def write(self, name, layout):
        path = os.path.join(self.folder, name)
        layout.write(path)
        return path

    def compare(self, other, may_differ=METAL_STACK, extra=()):
        report = os.path.join(self.folder, "report.txt")
        # small tiles, so shapes cross tile edges, and two jobs
        argv = ["compare_gds_layers.py", "--base", self.base, "--other", other, "--report", report,
                "--jobs", "2", "--tile", "7"] + list(extra)
        if may_differ:
            argv += ["--may-differ"] + list(may_differ)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = compare_gds_layers.main(argv)
        with open(report) as handle:
            self.assertEqual(handle.read().strip(), output.getvalue().strip())
        return status, output.getvalue()

    def row(self, output, name):
        for line in output.splitlines():
            if line.split()[:1] == [name]:
                return line
        self.fail(f"no row for {name} in\n{output}")

    # ---------------------------------------------------------------- passes
    def test_identical_passes(self):
        status, output = self.compare(self.write("copy.gds", draw()))
        self.assertEqual(status, 0, output)
        self.assertIn("EQUAL on every layer", output)
        self.assertRegex(self.row(output, "Activ"), r"Activ\s+1\s+0\s+equal")
        self.assertRegex(self.row(output, "TopMetal1"), r"TopMetal1\s+126\s+0,25\s+equal")

    def test_moved_metal2_passes_as_allowed(self):
        status, output = self.compare(self.write("metal2.gds", draw({"metal2 moved"})))
        self.assertEqual(status, 0, output)
        # one wire moved across three tiles gives two merged XOR strips
        self.assertRegex(self.row(output, "Metal2"), r"Metal2\s+10\s+0\s+differs, allowed\s+0\s+2\s+12\.800")
        self.assertIn("allowed differences on Metal2", output)

    def test_moved_metal2_fails_when_not_allowed(self):
        status, output = self.compare(self.write("metal2.gds", draw({"metal2 moved"})), may_differ=())
        self.assertEqual(status, 1, output)
        self.assertIn("DIFFERENT on Metal2", output)

    # ---------------------------------------------------------------- base layers and top metal
    def test_moved_activ_shape_fails(self):
        status, output = self.compare(self.write("activ.gds", draw({"activ moved"})))
        self.assertEqual(status, 1, output)
        self.assertRegex(self.row(output, "Activ"), r"Activ\s+1\s+0\s+DIFFERS\s+0\s+2\s+0\.400")
        self.assertIn("DIFFERENT on Activ", output)

    def test_other_master_at_one_spot_fails(self):
        status, output = self.compare(self.write("master.gds", draw({"other master"})))
        self.assertEqual(status, 1, output)
        self.assertRegex(self.row(output, "Activ"), r"DIFFERS")

    def test_changed_cell_content_fails(self):
        status, output = self.compare(self.write("cell.gds", draw({"cell content"})))
        self.assertEqual(status, 1, output)
        self.assertRegex(self.row(output, "Activ"), r"DIFFERS\s+0\s+6\s+")

    def test_top_metal_change_fails(self):
        status, output = self.compare(self.write("top_metal.gds", draw({"top metal changed"})))
        self.assertEqual(status, 1, output)
        self.assertRegex(self.row(output, "TopMetal1"), r"TopMetal1\s+126\s+0,25\s+DIFFERS\s+0\s+1\s+3\.000")

    def test_moved_label_fails(self):
        status, output = self.compare(self.write("label.gds", draw({"top label moved"})))
        self.assertEqual(status, 1, output)
        self.assertRegex(self.row(output, "TopMetal1"), r"DIFFERS\s+25\s+0\s+0\.000\s+2$")

    def test_layer_only_in_other_fails(self):
        status, output = self.compare(self.write("extra.gds", draw({"extra layer"})), may_differ=("Metal1",))
        self.assertEqual(status, 1, output)
        self.assertRegex(self.row(output, "Metal3"), r"Metal3\s+30\s+0\s+DIFFERS")

    def test_one_job_gives_the_same_result(self):
        status, output = self.compare(self.write("activ.gds", draw({"activ moved"})), extra=["--jobs", "1"])
        self.assertEqual(status, 1, output)
        self.assertRegex(self.row(output, "Activ"), r"DIFFERS\s+0\s+2\s+0\.400")

    # ---------------------------------------------------------------- cannot run
    def test_missing_file_stops(self):
        status, output = self.compare(os.path.join(self.folder, "missing.gds"))
        self.assertEqual(status, 2, output)

    def test_unreadable_file_stops(self):
        path = os.path.join(self.folder, "garbage.gds")
        with open(path, "wb") as handle:
            handle.write(b"\x00\x06\x00\x02\x02\x58" + bytes(range(256)) * 4)
        status, output = self.compare(path)
        self.assertEqual(status, 2, output)
        with open(path, "w") as handle:
            handle.write("not a layout\n")
        status, output = self.compare(path)
        self.assertEqual(status, 2, output)
        self.assertIn("not a GDS file", output)

    def test_truncated_file_stops(self):
        path = self.write("whole.gds", draw())
        with open(path, "rb") as handle:
            data = handle.read()
        with open(path, "wb") as handle:
            handle.write(data[:len(data) // 2])
        status, output = self.compare(path)
        self.assertEqual(status, 2, output)

    def test_two_top_cells_stop(self):
        status, output = self.compare(self.write("two_tops.gds", draw({"second top"})))
        self.assertEqual(status, 2, output)
        self.assertIn("2 top cells", output)

    def test_unnamed_layer_stops(self):
        status, output = self.compare(self.write("unnamed.gds", draw({"unnamed layer"})))
        self.assertEqual(status, 2, output)
        self.assertIn("250/0", output)

    def test_crash_stops(self):
        def broken(job):
            raise KeyError("broken")
        original = compare_gds_layers.compare_piece
        self.addCleanup(setattr, compare_gds_layers, "compare_piece", original)
        compare_gds_layers.compare_piece = broken
        status, output = self.compare(self.write("copy.gds", draw()), extra=["--jobs", "1"])
        self.assertEqual(status, 2, output)
        self.assertIn("KeyError", output)

    def test_dead_worker_stops(self):
        def dying(job):
            os._exit(9)
        original = compare_gds_layers.compare_piece
        self.addCleanup(setattr, compare_gds_layers, "compare_piece", original)
        compare_gds_layers.compare_piece = dying
        status, output = self.compare(self.write("copy.gds", draw()))
        self.assertEqual(status, 2, output)

    def test_unknown_allowed_name_stops(self):
        status, output = self.compare(self.write("copy.gds", draw()), may_differ=("Metal9",))
        self.assertEqual(status, 2, output)
        self.assertIn("Metal9", output)


# ============================================================================
# Main
# ============================================================================

def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("selftest: %d passed, %d failed" % (result.testsRun - failed, failed))
    return 0 if failed == 0 and result.testsRun > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
