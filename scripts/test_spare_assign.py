#!/usr/bin/env python3
# ==============================================================================
# test_spare_assign.py
# Good and rejected cases of the spare assignment
# ==============================================================================
"""Each case writes a small LEF, DEF and patch into a temporary folder and
runs spare_assign.py on them as the make rule does."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_assign.py")
sys.path.insert(0, os.path.dirname(SCRIPT))
import spare_assign  # noqa: E402

LEF = """VERSION 5.8 ;
MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
  PIN A DIRECTION INPUT ; USE SIGNAL ; END A
  PIN Y DIRECTION OUTPUT ; USE SIGNAL ; END Y
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
END sg13g2_inv_1
MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A DIRECTION INPUT ; USE SIGNAL ; END A
  PIN B DIRECTION INPUT ; USE SIGNAL ; END B
  PIN Y DIRECTION OUTPUT ; USE SIGNAL ; END Y
END sg13g2_nand2_1
MACRO sg13g2_xor2_1
  CLASS CORE ;
  SIZE 3.36 BY 3.78 ;
  PIN A DIRECTION INPUT ; USE SIGNAL ; END A
  PIN B DIRECTION INPUT ; USE SIGNAL ; END B
  PIN X DIRECTION OUTPUT ; USE SIGNAL ; END X
END sg13g2_xor2_1
MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_HI DIRECTION OUTPUT ; USE SIGNAL ; END L_HI
END sg13g2_tiehi
MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_LO DIRECTION OUTPUT ; USE SIGNAL ; END L_LO
END sg13g2_tielo
MACRO sg13g2_dfrbpq_1
  CLASS CORE ;
  SIZE 12.0 BY 3.78 ;
  PIN D DIRECTION INPUT ; USE SIGNAL ; END D
  PIN CLK DIRECTION INPUT ; USE SIGNAL ; END CLK
  PIN Q DIRECTION OUTPUT ; USE SIGNAL ; END Q
END sg13g2_dfrbpq_1
END LIBRARY
"""

# Two clusters: "near" beside the logic at x 100 um, "far" at x 900 um.
# Places are in um, written at 1000 units per um.
POOL = [
    ("spare_near_g0", "sg13g2_inv_1", 100, 20),
    ("spare_near_g1", "sg13g2_inv_1", 102, 20),
    ("spare_near_g2", "sg13g2_nand2_1", 104, 20),
    ("spare_far_g0", "sg13g2_inv_1", 900, 20),
    ("spare_far_g1", "sg13g2_nand2_1", 902, 20),
    ("spare_near_hi0", "sg13g2_tiehi", 106, 20),
    ("spare_near_lo0", "sg13g2_tielo", 108, 20),
    ("spare_far_hi0", "sg13g2_tiehi", 906, 20),
    ("spare_far_lo0", "sg13g2_tielo", 908, 20),
]
LOGIC = [
    ("source_a", "sg13g2_dfrbpq_1", 80, 0),
    ("source_b", "sg13g2_dfrbpq_1", 120, 0),
    ("target", "sg13g2_dfrbpq_1", 100, 40),
]


def tie_net(cluster, kind):
    return "spare_%s_tie%s0" % (cluster, kind)


def write_def(path, pool=POOL, connected=(), logic=LOGIC):
    """The pool with each gate input on its cluster's tie nets and its
    output open, unless named in connected, whose output then drives a net."""
    components = pool + logic
    nets = {"net_a": [("source_a", "Q")], "net_b": [("source_b", "Q")], "net_target": [("target", "D")]}
    for name, master, _, _ in pool:
        cluster = name.split("_")[1]
        if master == "sg13g2_tiehi":
            nets.setdefault(tie_net(cluster, "hi"), []).append((name, "L_HI"))
        elif master == "sg13g2_tielo":
            nets.setdefault(tie_net(cluster, "lo"), []).append((name, "L_LO"))
        else:
            inputs = ["A"] if master == "sg13g2_inv_1" else ["A", "B"]
            for index, pin in enumerate(inputs):
                nets.setdefault(tie_net(cluster, ("hi", "lo")[index % 2]), []).append((name, pin))
            if name in connected:
                output = "X" if master == "sg13g2_xor2_1" else "Y"
                nets["used_%s" % name] = [(name, output), ("target", "CLK")]
    lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
             "COMPONENTS %d ;" % len(components)]
    for name, master, x, y in components:
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, x * 1000, y * 1000))
    lines += ["END COMPONENTS", "NETS %d ;" % len(nets)]
    for net, pins in nets.items():
        lines.append("    - %s %s + USE SIGNAL ;" % (net, " ".join("( %s %s )" % pin for pin in pins)))
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# A two-gate cone: target/D = !(net_a & !net_b), as an inverter and a nand.
GOOD_PATCH = """# cone patch: test
set eco_nets {
  t_net_0
  t_net_1
}
set eco_cells {
  {t_cell_0 sg13g2_inv_1 {{Y {new {t_net_0}}} {A {old {net_b}}}}}
  {t_cell_1 sg13g2_nand2_1 {{Y {new {t_net_1}}} {A {old {net_a}}} {B {new {t_net_0}}}}}
}
set eco_registers {
}
set eco_reconnect {
  {target D {new {t_net_1}}}
}
set eco_removed_registers {
}
"""


class SpareAssignTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.lef = self.path("cells.lef")
        with open(self.lef, "w") as handle:
            handle.write(LEF)

    def tearDown(self):
        self.folder.cleanup()

    def path(self, name):
        return os.path.join(self.folder.name, name)

    def run_script(self, patch=GOOD_PATCH, pool=POOL, connected=(), used=None, logic=LOGIC, options=()):
        write_def(self.path("base.def"), pool, connected, logic)
        with open(self.path("patch.tcl"), "w") as handle:
            handle.write(patch)
        command = [sys.executable, SCRIPT, "--def", self.path("base.def"), "--lef", self.lef,
                   "--patch", self.path("patch.tcl"), "--tcl", self.path("spares.tcl"),
                   "--report", self.path("spares.txt")]
        command += list(options)
        if used is not None:
            with open(self.path("used.txt"), "w") as handle:
                handle.write("\n".join(used) + "\n")
            command += ["--used", self.path("used.txt")]
        return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)

    def assert_fails(self, result, message):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("spare_assign: FAIL:", result.stderr)
        self.assertIn(message, result.stderr)
        self.assertFalse(os.path.exists(self.path("spares.tcl")), "a failed run must leave no assignment")

    def pairs(self):
        with open(self.path("spares.tcl")) as handle:
            text = handle.read()
        body = text[text.index("{") + 1:text.rindex("}")]
        return [tuple(spare_assign.tcl_list(entry)) for entry in spare_assign.tcl_list(body)]

    # ------------------------------------------------------------------ good case
    def test_gates_take_the_nearest_free_spares(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        pairs = self.pairs()
        self.assertEqual(sorted(pairs), [("t_cell_0", "spare_near_g1"), ("t_cell_1", "spare_near_g2")])
        spare_assign.check_one_to_one(pairs)
        with open(self.path("spares.txt")) as handle:
            report = handle.read()
        self.assertIn("spares used              2", report)
        self.assertRegex(report, r"near\s+sg13g2_nand2_1\s+1")

    def test_used_spares_are_passed_over(self):
        result = self.run_script(used=["spare_near_g2"])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn(("t_cell_1", "spare_far_g1"), self.pairs())

    def test_spare_with_a_connected_output_is_not_free(self):
        result = self.run_script(connected=("spare_near_g2",))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn(("t_cell_1", "spare_far_g1"), self.pairs())

    def test_gates_gather_beside_the_outputs(self):
        # source_b beside the far cluster: anchored at its own input, the
        # inverter would take the far spare
        logic = [LOGIC[0], ("source_b", "sg13g2_dfrbpq_1", 910, 0), LOGIC[2]]
        result = self.run_script(logic=logic)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn(("t_cell_0", "spare_near_g1"), self.pairs())
        result = self.run_script(logic=logic, options=["--anchor", "ends", "--weight", "1"])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn(("t_cell_0", "spare_far_g0"), self.pairs())

    # ------------------------------------------------------------------ rejected cases
    def test_type_the_pool_lacks(self):
        patch = GOOD_PATCH.replace("t_cell_1 sg13g2_nand2_1", "t_cell_1 sg13g2_xor2_1").replace("{Y {new {t_net_1}}}",
                                                                                                "{X {new {t_net_1}}}")
        self.assert_fails(self.run_script(patch), "the pool has no sg13g2_xor2_1")

    def test_more_gates_than_free_spares(self):
        patch = GOOD_PATCH.replace("set eco_cells {\n", "set eco_cells {\n"
                                   "  {t_cell_2 sg13g2_nand2_1 {{Y {new {t_net_2}}} {A {old {net_a}}} {B {old {net_b}}}}}\n"
                                   "  {t_cell_3 sg13g2_nand2_1 {{Y {new {t_net_3}}} {A {old {net_b}}} {B {old {net_a}}}}}\n")
        self.assert_fails(self.run_script(patch), "3 patch gates of sg13g2_nand2_1, and only 2 free spares")

    def test_used_spares_leave_too_few(self):
        self.assert_fails(self.run_script(used=["spare_near_g2", "spare_far_g1"]),
                          "1 patch gates of sg13g2_nand2_1, and only 0 free spares")

    def test_used_list_names_a_spare_twice(self):
        self.assert_fails(self.run_script(used=["spare_far_g0", "spare_far_g0"]),
                          "names spare_far_g0 more than once")

    def test_used_list_names_an_unknown_spare(self):
        self.assert_fails(self.run_script(used=["spare_nowhere_g9"]), "which the pool does not hold")

    def test_spare_given_twice(self):
        with self.assertRaisesRegex(spare_assign.AssignError, "spare_near_g0 is given to more than one"):
            spare_assign.check_one_to_one([("t_cell_0", "spare_near_g0"), ("t_cell_1", "spare_near_g0")])

    def test_gate_given_two_spares(self):
        with self.assertRaisesRegex(spare_assign.AssignError, "t_cell_0 is given more than one spare"):
            spare_assign.check_one_to_one([("t_cell_0", "spare_near_g0"), ("t_cell_0", "spare_near_g1")])

    def test_registers_in_the_patch(self):
        patch = GOOD_PATCH.replace("set eco_registers {\n", "set eco_registers {\n"
                                   "  {new_flop sg13g2_dfrbpq_1 {port lane_clk} {{D {new {t_net_1}}}}}\n")
        self.assert_fails(self.run_script(patch), "adds or removes registers")


if __name__ == "__main__":
    unittest.main()
