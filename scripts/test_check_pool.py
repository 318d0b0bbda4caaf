#!/usr/bin/env python3
# ============================================================================
# test_check_pool.py
# Rejection checks of the pool comparison
# ============================================================================
"""Each case writes a small DEF with a spare pool, changes one thing in a
copy and expects check_pool.py to find it. Unreadable files and a layout
without a pool must stop the check, never pass it."""

import contextlib
import io
import os
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_pool  # noqa: E402

# name, master, placement
COMPONENTS = [
    ("u_core.count\\[0\\]$_DFF_PN0_", "sg13g2_sdfrbpq_1", "+ PLACED ( 20160 3780 ) N"),
    ("u_core._1234_", "sg13g2_nand2_1", "+ SOURCE TIMING + PLACED ( 24000 3780 ) N"),
    ("tie_logic_1", "sg13g2_tielo", "+ PLACED ( 26400 3780 ) N"),
    ("FILLER_0_1", "sg13g2_fill_2", "+ SOURCE DIST + PLACED ( 30000 3780 ) N"),
    ("spare_c00_g0", "sg13g2_nand2_1", "+ FIXED ( 40320 7560 ) FS"),
    ("spare_c00_g1", "sg13g2_inv_1", "+ FIXED ( 42240 7560 ) FS"),
    ("spare_c00_f0", "sg13g2_sdfrbpq_1", "+ FIXED ( 43680 7560 ) FS"),
    ("spare_c00_d0", "sg13g2_antennanp", "+ FIXED ( 55680 7560 ) FS"),
    ("spare_c00_hi0", "sg13g2_tiehi", "+ FIXED ( 56640 7560 ) FS"),
    ("spare_c00_lo0", "sg13g2_tielo", "+ FIXED ( 58080 7560 ) FS"),
    ("spare_c00_lo1", "sg13g2_tielo", "+ FIXED ( 59520 7560 ) FS"),
]

# name, connections, wiring
NETS = [
    ("clk", ["( PIN clk )", "( u_core.count\\[0\\]$_DFF_PN0_ CLK )", "( spare_c00_f0 CLK )"],
     ["+ ROUTED Metal2 ( 20160 3780 ) ( * 7560 )", "NEW Metal1 ( 20160 7560 ) Via1_XY",
      "NEW Metal1 ( 20160 7560 ) ( 43680 * )"]),
    ("rst_n", ["( PIN rst_n )", "( u_core.count\\[0\\]$_DFF_PN0_ RESET_B )", "( spare_c00_f0 RESET_B )"], []),
    ("scan_en", ["( PIN scan_en )", "( u_core.count\\[0\\]$_DFF_PN0_ SCE )", "( spare_c00_f0 SCE )"], []),
    ("count\\[0\\]", ["( u_core.count\\[0\\]$_DFF_PN0_ Q )", "( u_core._1234_ A )", "( spare_c00_f0 SCD )"],
     ["+ ROUTED Metal1 ( 24000 3780 ) ( 26400 * )"]),
    ("_0001_", ["( u_core._1234_ Y )", "( u_core.count\\[0\\]$_DFF_PN0_ D )"], []),
    ("_0002_", ["( tie_logic_1 L_LO )", "( u_core._1234_ B )", "( u_core.count\\[0\\]$_DFF_PN0_ SCD )"], []),
    ("scan_out", ["( spare_c00_f0 Q )", "( PIN scan_out )"], []),
    ("spare_c00_tiehi0", ["( spare_c00_hi0 L_HI )", "( spare_c00_g0 A )", "( spare_c00_g0 B )"],
     ["+ ROUTED Metal1 ( 56640 7560 ) ( 40320 * )"]),
    ("spare_c00_tielo0", ["( spare_c00_lo0 L_LO )", "( spare_c00_g1 A )", "( spare_c00_f0 D )"],
     ["+ ROUTED Metal1 ( 58080 7560 ) ( 42240 * )", "NEW Metal1 ( 58080 7560 ) ( 43680 * )"]),
    ("spare_c00_tielo1", ["( spare_c00_lo1 L_LO )"], []),
]


def net_text(name, connections, wiring):
    # connections run over two lines, as long nets do in the real files
    middle = len(connections) // 2 or 1
    lines = [f"    - {name} " + " ".join(connections[:middle]),
             "      " + " ".join(connections[middle:]) + " + USE SIGNAL"]
    lines += ["      " + line for line in wiring]
    return "\n".join(lines) + " ;"


def def_text(components=COMPONENTS, nets=NETS):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN acqmem ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             "ROW ROW_1 CoreSite 0 3780 FS DO 200 BY 1 STEP 480 0 ;",
             "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;", "END PINS",
             f"COMPONENTS {len(components)} ;"]
    for index, (name, master, place) in enumerate(components):
        # every other statement runs over two lines
        if index % 2:
            lines.append(f"    - {name} {master}\n      {place} ;")
        else:
            lines.append(f"    - {name} {master} {place} ;")
    lines += ["END COMPONENTS", "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER ;", "END SPECIALNETS",
              f"NETS {len(nets)} ;"]
    lines += [net_text(*net) for net in nets]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def replaced(table, name, new):
    return [new if entry[0] == name else entry for entry in table]


def removed(table, name):
    return [entry for entry in table if entry[0] != name]


class PoolCheck(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="check_pool_test_")
        self.addCleanup(shutil.rmtree, self.folder, True)
        self.base = self.write("base.def", def_text())

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def run_check(self, text, base=None):
        layout = self.write("layout.def", text)
        report = os.path.join(self.folder, "report.txt")
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = check_pool.main(["check_pool.py", "--base", base or self.base, "--layout", layout,
                                      "--report", report])
        with open(report) as handle:
            self.assertEqual(handle.read().strip(), output.getvalue().strip())
        return status, output.getvalue()

    # ---------------------------------------------------------------- passes
    def test_equal_copy_passes(self):
        status, output = self.run_check(def_text())
        self.assertEqual(status, 0, output)
        self.assertIn("EQUAL", output)
        self.assertRegex(output, r"sg13g2_tielo\s+2\s+2")

    def test_routing_and_layout_of_statements_do_not_matter(self):
        nets = replaced(NETS, "spare_c00_tielo0",
                        ("spare_c00_tielo0", ["( spare_c00_f0 D )", "( spare_c00_g1 A )", "( spare_c00_lo0 L_LO )"],
                         ["+ ROUTED Metal2 ( 58080 7560 ) ( 42240 * )"]))
        status, output = self.run_check(def_text(nets=nets).replace(" ;", ";"))
        self.assertEqual(status, 0, output)

    # ---------------------------------------------------------------- differences
    def test_moved_spare_fails(self):
        components = replaced(COMPONENTS, "spare_c00_g1", ("spare_c00_g1", "sg13g2_inv_1", "+ FIXED ( 42720 7560 ) FS"))
        status, output = self.run_check(def_text(components))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"placement\s+spare_c00_g1 .*\(42\.240, 7\.560\).*\(42\.720, 7\.560\)")

    def test_unfixed_spare_fails(self):
        components = replaced(COMPONENTS, "spare_c00_f0",
                              ("spare_c00_f0", "sg13g2_sdfrbpq_1", "+ PLACED ( 43680 7560 ) FS"))
        status, output = self.run_check(def_text(components))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"placement\s+spare_c00_f0 .*FIXED.*PLACED")

    def test_changed_master_fails(self):
        components = replaced(COMPONENTS, "spare_c00_g0",
                              ("spare_c00_g0", "sg13g2_nor2_1", "+ FIXED ( 40320 7560 ) FS"))
        status, output = self.run_check(def_text(components))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"master\s+spare_c00_g0 is sg13g2_nand2_1 in the base, sg13g2_nor2_1")

    def test_tied_input_on_another_net_fails(self):
        # spare_c00_g1/A leaves its tie net for a logic net
        nets = replaced(NETS, "spare_c00_tielo0",
                        ("spare_c00_tielo0", ["( spare_c00_lo0 L_LO )", "( spare_c00_f0 D )"], []))
        nets = replaced(nets, "count\\[0\\]",
                        ("count\\[0\\]", ["( u_core.count\\[0\\]$_DFF_PN0_ Q )", "( u_core._1234_ A )",
                                          "( spare_c00_f0 SCD )", "( spare_c00_g1 A )"], []))
        status, output = self.run_check(def_text(nets=nets))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"tie\s+spare_c00_g1/A is tied by spare_c00_lo0 .* on count\[0\] driven by no tie")
        self.assertRegex(output, r"load\s+spare_c00_lo0 drives spare_c00_g1/A in the base, not in the layout")

    def test_input_tied_by_other_cell_fails(self):
        # same polarity, other tie cell
        nets = replaced(NETS, "spare_c00_tielo0",
                        ("spare_c00_tielo0", ["( spare_c00_lo0 L_LO )", "( spare_c00_f0 D )"], []))
        nets = replaced(nets, "spare_c00_tielo1",
                        ("spare_c00_tielo1", ["( spare_c00_lo1 L_LO )", "( spare_c00_g1 A )"], []))
        status, output = self.run_check(def_text(nets=nets))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"tie\s+spare_c00_g1/A is tied by spare_c00_lo0 .* driven by spare_c00_lo1")

    def test_input_tied_to_other_polarity_fails(self):
        nets = replaced(NETS, "spare_c00_tielo0",
                        ("spare_c00_tielo0", ["( spare_c00_lo0 L_LO )", "( spare_c00_g1 A )"], []))
        nets = replaced(nets, "spare_c00_tiehi0",
                        ("spare_c00_tiehi0", ["( spare_c00_hi0 L_HI )", "( spare_c00_g0 A )", "( spare_c00_g0 B )",
                                              "( spare_c00_f0 D )"], []))
        status, output = self.run_check(def_text(nets=nets))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"tie\s+spare_c00_f0/D .* driven by spare_c00_hi0 \(sg13g2_tiehi\)")

    def test_extra_tie_load_fails(self):
        nets = replaced(NETS, "_0002_", ("_0002_", ["( tie_logic_1 L_LO )", "( u_core._1234_ B )"], []))
        nets = replaced(nets, "spare_c00_tielo1",
                        ("spare_c00_tielo1", ["( spare_c00_lo1 L_LO )",
                                              "( u_core.count\\[0\\]$_DFF_PN0_ SCD )"], []))
        status, output = self.run_check(def_text(nets=nets))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"load\s+spare_c00_lo1 drives u_core.count\[0\]\$_DFF_PN0_/SCD in the layout")

    def test_open_output_connected_fails(self):
        nets = NETS + [("eco_net", ["( spare_c00_g1 Y )", "( u_core._1234_ A )"], [])]
        status, output = self.run_check(def_text(nets=nets))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"connected\s+spare_c00_g1/Y is open in the base, on eco_net")

    def test_opened_clock_fails(self):
        nets = replaced(NETS, "clk", ("clk", ["( PIN clk )", "( u_core.count\\[0\\]$_DFF_PN0_ CLK )"], []))
        status, output = self.run_check(def_text(nets=nets))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"opened\s+spare_c00_f0/CLK is on clk in the base, open in the layout")

    def test_removed_spare_fails(self):
        nets = replaced(NETS, "spare_c00_tielo1", ("spare_c00_tielo1", ["( tie_logic_1 L_LO )"], []))
        nets = replaced(nets, "_0002_", ("_0002_", ["( u_core._1234_ Y )"], []))
        status, output = self.run_check(def_text(removed(COMPONENTS, "spare_c00_lo1"), nets))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"removed\s+spare_c00_lo1 \(sg13g2_tielo\) is not in the layout")

    def test_added_spare_fails(self):
        components = COMPONENTS + [("spare_c00_g2", "sg13g2_inv_1", "+ FIXED ( 60960 7560 ) FS")]
        status, output = self.run_check(def_text(components))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"added\s+spare_c00_g2")

    # ---------------------------------------------------------------- cannot run
    def test_missing_file_stops(self):
        status, output = self.run_check(def_text(), base=os.path.join(self.folder, "no_such.def"))
        self.assertEqual(status, 2, output)

    def test_truncated_file_stops(self):
        text = def_text()
        status, output = self.run_check(text[:text.index("END NETS")])
        self.assertEqual(status, 2, output)
        self.assertIn("cut off", output)

    def test_truncated_net_section_stops(self):
        text = def_text()
        status, output = self.run_check(text[:text.index("- spare_c00_tielo0")])
        self.assertEqual(status, 2, output)

    def test_garbled_component_stops(self):
        text = def_text().replace("+ FIXED ( 42240 7560 ) FS", "+ FIXED ( 42240 7560 ) F5")
        status, output = self.run_check(text)
        self.assertEqual(status, 2, output)
        self.assertIn("cannot parse the placement of spare_c00_g1", output)
        text = def_text().replace("+ FIXED ( 42240 7560 ) FS", "+ FIXED ( 42240 7560 FS")
        status, output = self.run_check(text)
        self.assertEqual(status, 2, output)
        self.assertIn("unbalanced parentheses", output)

    def test_garbled_net_line_stops(self):
        for line in ("NEW Metal1 ( 20160 7560 ) Via1_XY", "NEW Metal1 ( 20160 7560 ) ( 43680 * )"):
            text = def_text().replace(line, "Metal1 20160 7560 Via1_XY")
            status, output = self.run_check(text)
            self.assertEqual(status, 2, output)
            self.assertIn("cannot parse wiring line", output)

    def test_missing_end_design_stops(self):
        status, output = self.run_check(def_text().replace("END DESIGN", ""))
        self.assertEqual(status, 2, output)
        self.assertIn("no END DESIGN", output)

    def test_garbled_connection_stops(self):
        text = def_text().replace("( spare_c00_g1 A )", "( spare_c00_g1 )")
        status, output = self.run_check(text)
        self.assertEqual(status, 2, output)

    def test_unknown_component_in_net_stops(self):
        text = def_text().replace("( spare_c00_g1 A )", "( spare_c00_g9 A )")
        status, output = self.run_check(text)
        self.assertEqual(status, 2, output)
        self.assertIn("unknown component spare_c00_g9", output)

    def test_wrong_count_stops(self):
        text = def_text().replace(f"COMPONENTS {len(COMPONENTS)} ;", f"COMPONENTS {len(COMPONENTS) + 1} ;")
        status, output = self.run_check(text)
        self.assertEqual(status, 2, output)

    def test_binary_garbage_stops(self):
        layout = os.path.join(self.folder, "garbage.def")
        with open(layout, "wb") as handle:
            handle.write(bytes(range(256)) * 8)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = check_pool.main(["check_pool.py", "--base", self.base, "--layout", layout])
        self.assertEqual(status, 2, output.getvalue())

    def test_crash_stops(self):
        def broken(base, other):
            raise KeyError("broken")
        original = check_pool.compare
        self.addCleanup(setattr, check_pool, "compare", original)
        check_pool.compare = broken
        status, output = self.run_check(def_text())
        self.assertEqual(status, 2, output)
        self.assertIn("KeyError", output)

    def test_layout_without_pool_stops(self):
        components = [entry for entry in COMPONENTS if not entry[0].startswith("spare_")]
        nets = [(name, [connection for connection in connections if "spare_" not in connection], wiring)
                for name, connections, wiring in NETS if not name.startswith("spare_")]
        text = def_text(components, nets)
        status, output = self.run_check(text)
        self.assertEqual(status, 2, output)
        self.assertIn("no spare_ components", output)
        status, output = self.run_check(text, base=self.write("no_pool.def", text))
        self.assertEqual(status, 2, output)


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
