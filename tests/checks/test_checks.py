# ============================================================================
# test_checks.py
# Design-closure checks fail on their bad inputs
# ============================================================================

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join("tests", "cases", "checks")


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join("scripts", script), *arguments],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


class FlatTiming(unittest.TestCase):

    def test_negative_hold(self):
        status, output = run("check_flat_timing.py", "--corner", "ss",
                             os.path.join(CASES, "flat_hold_negative_ss.txt"))
        self.assertEqual(status, 1)
        self.assertIn("FAIL  func hold at SS", output)
        self.assertIn("pass  func setup at SS", output)

    def test_missing_mode(self):
        status, output = run("check_flat_timing.py", "--corner", "ss",
                             os.path.join(CASES, "flat_shift_missing_ss.txt"))
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL  shift setup at SS +section missing")
        self.assertRegex(output, r"FAIL  shift partitions bound +section missing")

    def test_unbound_tile(self):
        status, output = run("check_flat_timing.py", "--corner", "ss",
                             os.path.join(CASES, "flat_tile_unbound_ss.txt"))
        self.assertEqual(status, 1)
        self.assertIn("FAIL  func partitions bound", output)
        self.assertIn("FAIL  func parasitics complete", output)

    def test_wrong_corner(self):
        status, output = run("check_flat_timing.py", "--corner", "ff",
                             os.path.join(CASES, "flat_hold_negative_ss.txt"))
        self.assertEqual(status, 1)
        self.assertIn("FAIL  corner", output)

    def test_missing_report(self):
        status, output = run("check_flat_timing.py", "--corner", "ss",
                             os.path.join(CASES, "no_such_report.txt"))
        self.assertEqual(status, 1)


class Cells(unittest.TestCase):

    def arguments(self):
        return [f"--def={level}={os.path.join(CASES, 'cells', level + '.def')}"
                for level in ("wgu_tile", "wgu_store", "wgu_top")]

    def test_slvt_share(self):
        status, output = run("check_cells.py", *self.arguments())
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL  wgu_tile SLVT share +66\.7% of 3 cells")
        self.assertIn("FAIL  SLVT share, six instances", output)

    def test_placed_cells(self):
        status, output = run("check_cells.py", "--placed-cells", "10", *self.arguments())
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL  placed cells, six instances +18 logic cells")

    def test_missing_level(self):
        status, output = run("check_cells.py", "--build", os.path.join(CASES, "none"),
                             self.arguments()[0])
        self.assertEqual(status, 1)
        self.assertIn("FAIL  wgu_store layout", output)
        self.assertIn("a level is missing", output)


class Floorplan(unittest.TestCase):

    def test_wide_channel(self):
        status, output = run("check_floorplan.py", "wgu_top",
                             "--def", os.path.join(CASES, "floorplan", "wgu_top.def"),
                             "--settings", os.path.join(CASES, "floorplan", "wgu_top.tcl"))
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL  channels at most 12 um +u_tile0 east 20\.00 um")

    def test_utilization_and_m1_wire(self):
        status, output = run("check_floorplan.py", "wgu_tile",
                             "--def", os.path.join(CASES, "floorplan", "wgu_tile.def"),
                             "--settings", os.path.join(CASES, "floorplan", "wgu_tile.tcl"))
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL  utilization +0\.0% against a target of 62%")
        self.assertRegex(output, r"FAIL  no signal wire on M1 +wire_on_m1\n")


class KeptNets(unittest.TestCase):

    def test_rounding_slack(self):
        status, output = run("check_eco_nets.py", "--slack-report",
                             os.path.join(CASES, "kept_nets_ss.txt"))
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL  rounding slack lane 0 +result_lsb not found")
        self.assertRegex(output, r"FAIL  rounding slack lane 1 +result_lsb 95\.0 ps")

    def test_tile_instances(self):
        status, output = run("check_eco_nets.py", "--slack-report",
                             os.path.join(CASES, "kept_nets_ss.txt") + ":u_tile0")
        self.assertEqual(status, 1)
        self.assertIn("FAIL  rounding slack u_tile0 lane 0", output)

    def test_names(self):
        status, output = run("check_eco_nets.py", "--names", "--build", os.path.join(CASES, "routed"))
        self.assertEqual(status, 1)
        self.assertIn("FAIL  tile lane 0 result_lsb by name", output)
        self.assertIn("pass  tile lane 1 result_lsb by name", output)
        self.assertIn("FAIL  top busy_column_load by name", output)


class Handoff(unittest.TestCase):

    FILES = {
        "wgu_tile.lef": "MACRO wgu_tile\n  PIN clk\n  END clk\nEND wgu_tile\n",
        "wgu_tile.v": "module wgu_tile (clk);\n  input clk;\nendmodule\n",
        "wgu_tile_ss.lib": "library (wgu_tile_ss) {\n  cell (wgu_tile) {\n    pin (q) {\n      timing () {\n      }\n    }\n  }\n}\n",
        "wgu_tile_ss.spef": "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"wgu_tile\"\n",
        "wgu_tile.func.sdc": "create_clock -name clk -period 714.0000 [get_ports {clk}]\n",
    }

    def setUp(self):
        self.folder = tempfile.mkdtemp()
        for name, text in self.FILES.items():
            with open(os.path.join(self.folder, name), "w") as output:
                output.write(text)
        with open(os.path.join(self.folder, "wgu_tile.gds"), "wb") as output:
            output.write(b"\x00\x06\x00\x02\x02\x58")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def check(self):
        return run("check_handoff.py", self.folder, "--level", "wgu_tile",
                   "--corners", "ss", "--modes", "func")

    def test_complete(self):
        status, output = self.check()
        self.assertEqual(status, 0, output)
        self.assertIn("pass, 6 files", output)

    def test_missing_view(self):
        os.remove(os.path.join(self.folder, "wgu_tile_ss.lib"))
        status, output = self.check()
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL  wgu_tile_ss.lib +missing")

    def test_wrong_macro(self):
        with open(os.path.join(self.folder, "wgu_tile.lef"), "w") as output:
            output.write("MACRO wgu_store\n  PIN clk\nEND wgu_store\n")
        status, output = self.check()
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL  wgu_tile.lef +no MACRO wgu_tile")

    def test_text_as_gds(self):
        with open(os.path.join(self.folder, "wgu_tile.gds"), "w") as output:
            output.write("not a stream file\n")
        status, output = self.check()
        self.assertEqual(status, 1)
        self.assertRegex(output, r"FAIL  wgu_tile.gds +no GDSII header record")


if __name__ == "__main__":
    unittest.main()
