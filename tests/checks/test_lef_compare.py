# ============================================================================
# test_lef_compare.py
# Released LEF against itself and against bad copies
# ============================================================================

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "lef_compare.py")
RELEASED = os.path.join(ROOT, "tests", "fixtures", "release_1_2", "dwc_engine.lef")
PIN_MOVED = os.path.join(ROOT, "tests", "checks", "lef_pin_moved.patch")


def compare(built):
    result = subprocess.run([sys.executable, SCRIPT, built, RELEASED],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


class LefCompareTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.copy = os.path.join(self.folder, "dwc_engine.lef")
        shutil.copyfile(RELEASED, self.copy)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def edit(self, old, new):
        with open(self.copy) as handle:
            text = handle.read()
        self.assertEqual(text.count(old), 1, old)
        with open(self.copy, "w") as handle:
            handle.write(text.replace(old, new))

    def test_released_lef_passes(self):
        status, output = compare(self.copy)
        self.assertEqual(status, 0, output)
        self.assertIn("PASS pin order", output)
        self.assertIn("lef_compare: PASS, outline and 268 pins", output)

    def test_other_obstructions_pass(self):
        self.edit("    LAYER M7 ;\n     RECT  0 0 287.28 73.44 ;\n",
                  "    LAYER M7 ;\n     RECT  1 1 286.28 72.44 ;\n")
        status, output = compare(self.copy)
        self.assertEqual(status, 0, output)
        self.assertIn("obstructions differ", output)

    def test_moved_pin_fails(self):
        subprocess.run(["patch", "-s", "-p1", "-d", self.folder, "-i", PIN_MOVED], check=True)
        status, output = compare(self.copy)
        self.assertEqual(status, 1, output)
        self.assertIn("core_clk: M4 RECT 0 3.456 0.084 3.48, reference M4 RECT 0 44.448", output)
        self.assertIn("west edge, place 9: core_clk, reference ring_in_data[15]", output)
        self.assertIn("lef_compare: FAIL, 2 of 5 items differ", output)

    def test_other_size_fails(self):
        self.edit("SIZE 287.28 BY 73.44 ;", "SIZE 287.28 BY 74.88 ;")
        status, output = compare(self.copy)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL outline", output)

    def test_other_direction_fails(self):
        self.edit("  PIN core_rst_n\n    DIRECTION INPUT ;", "  PIN core_rst_n\n    DIRECTION INOUT ;")
        status, output = compare(self.copy)
        self.assertEqual(status, 1, output)
        self.assertIn("core_rst_n: DIRECTION INOUT, reference DIRECTION INPUT", output)

    def test_other_layer_fails(self):
        self.edit("      LAYER M4 ;\n        RECT  0 27.936 0.084 27.96 ;",
                  "      LAYER M6 ;\n        RECT  0 27.936 0.084 27.96 ;")
        status, output = compare(self.copy)
        self.assertEqual(status, 1, output)
        self.assertIn("core_rst_n: M6 RECT", output)

    def test_missing_pin_fails(self):
        self.edit("  PIN core_rst_n\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n"
                  "      LAYER M4 ;\n        RECT  0 27.936 0.084 27.96 ;\n    END\n"
                  "  END core_rst_n\n", "")
        status, output = compare(self.copy)
        self.assertEqual(status, 1, output)
        self.assertIn("missing core_rst_n", output)

    def test_cut_file_fails(self):
        with open(self.copy) as handle:
            text = handle.read()
        with open(self.copy, "w") as handle:
            handle.write(text[:len(text) // 2])
        status, output = compare(self.copy)
        self.assertEqual(status, 1, output)
        self.assertIn("lef_compare: FAIL, cannot read", output)

    def test_missing_file_fails(self):
        status, output = compare(os.path.join(self.folder, "absent.lef"))
        self.assertEqual(status, 1, output)
        self.assertIn("cannot read", output)


if __name__ == "__main__":
    unittest.main()
