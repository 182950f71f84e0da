# ============================================================================
# test_decap_capacitance.py
# Decap capacitance of good and bad DEF files
# ============================================================================

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "decap_capacitance.py")
TABLE = os.path.join(ROOT, "scripts", "decap_cell_capacitance.txt")
UNKNOWN_MASTER = os.path.join(ROOT, "tests", "checks", "decap_unknown_master.def")


def table_value(master, column):
    with open(TABLE) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == master:
                return float(fields[column])
    raise AssertionError(f"{master} is not in the table")


class DecapCapacitanceTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.copy = os.path.join(self.folder, "dwc_engine.def")
        with open(UNKNOWN_MASTER) as handle:
            self.text = handle.read()

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_on(self, edits=(), table=TABLE):
        text = self.text
        for old, new in edits:
            self.assertEqual(text.count(old), 1, old)
            text = text.replace(old, new)
        with open(self.copy, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, self.copy, "--table", table],
                                capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr

    # ------------------------------------------------------------------------
    # Good inputs
    # ------------------------------------------------------------------------
    def test_known_masters_give_total(self):
        status, output = self.run_on([("DECAPx4_ASAP7_75t_L", "DECAPx4_ASAP7_75t_R")])
        self.assertEqual(status, 0, output)
        self.assertIn("(7 components)", output)
        self.assertRegex(output, r"DECAPx1_ASAP7_75t_R +2 ")
        for column in (1, 2):
            femtofarads = (2 * table_value("DECAPx1_ASAP7_75t_R", column)
                           + table_value("DECAPx4_ASAP7_75t_R", column)
                           + table_value("DECAPx10_ASAP7_75t_R", column))
            total = [line for line in output.splitlines() if line.startswith("total")][0]
            self.assertAlmostEqual(float(total.split()[1 + column]), femtofarads / 1000, places=3)
        self.assertIn("Core 10.80 x 0.54 um", output)

    def test_fillers_only_give_zero(self):
        edits = [(" DECAPx10_ASAP7_75t_R ", " FILLER_ASAP7_75t_R "),
                 (" DECAPx4_ASAP7_75t_L ", " FILLER_ASAP7_75t_R "),
                 ("FILLER_1_0 DECAPx1_ASAP7_75t_R", "FILLER_1_0 FILLERxp5_ASAP7_75t_R"),
                 ("FILLER_1_3 DECAPx1_ASAP7_75t_R", "FILLER_1_3 FILLERxp5_ASAP7_75t_R")]
        status, output = self.run_on(edits)
        self.assertEqual(status, 0, output)
        self.assertIn("No decap cells", output)

    # ------------------------------------------------------------------------
    # Bad inputs
    # ------------------------------------------------------------------------
    def test_unknown_master_fails(self):
        status, output = self.run_on()
        self.assertEqual(status, 1, output)
        self.assertIn("no capacitance in", output)
        self.assertIn("for DECAPx4_ASAP7_75t_L", output)

    def test_missing_def_fails(self):
        result = subprocess.run([sys.executable, SCRIPT, os.path.join(self.folder, "absent.def")],
                                capture_output=True, text=True, timeout=60)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("cannot read", result.stderr)

    def test_def_without_components_fails(self):
        start = self.text.index("COMPONENTS 7 ;")
        end = self.text.index("END COMPONENTS") + len("END COMPONENTS")
        status, output = self.run_on([(self.text[start:end], "")])
        self.assertEqual(status, 1, output)
        self.assertIn("has no COMPONENTS section", output)

    def test_cut_def_fails(self):
        status, output = self.run_on([("END COMPONENTS\n\nEND DESIGN\n", "")])
        self.assertEqual(status, 1, output)
        self.assertIn("COMPONENTS section has no end", output)

    def test_other_component_count_fails(self):
        status, output = self.run_on([("COMPONENTS 7 ;", "COMPONENTS 8 ;")])
        self.assertEqual(status, 1, output)
        self.assertIn("declares 8 components and lists 7", output)

    def test_missing_table_fails(self):
        status, output = self.run_on(table=os.path.join(self.folder, "absent.txt"))
        self.assertEqual(status, 1, output)
        self.assertIn("cannot read", output)


if __name__ == "__main__":
    unittest.main()
