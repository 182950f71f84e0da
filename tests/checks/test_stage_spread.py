# ============================================================================
# test_stage_spread.py
# Good and bad stage slack reports
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "stage_spread.py")

GOOD = """stage   endpoints     slack (ps)  worst endpoint
win          1336          106.2  a/D
prod          680            7.3  b/D
sum           208            7.2  c/D
rq1           357           33.1  d/D
rq2            46            5.3  e/D
out           560          102.5  f/D
spread 100.9 ps over 6 stages (limit 140 ps)
"""


def run(text, pending=""):
    with tempfile.TemporaryDirectory() as folder:
        report = os.path.join(folder, "stage_slack.rpt")
        listed = os.path.join(folder, "pending")
        with open(report, "w") as handle:
            handle.write(text)
        with open(listed, "w") as handle:
            handle.write(pending)
        return subprocess.run([sys.executable, SCRIPT, report, "--pending", listed],
                              capture_output=True, text=True)


class StageSpreadTest(unittest.TestCase):
    def test_good_report_passes(self):
        result = run(GOOD)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS: stage spread 100.9 ps", result.stdout)

    def test_wide_spread_fails(self):
        text = GOOD.replace("106.2", "306.2").replace("spread 100.9", "spread 300.9")
        result = run(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL: stage spread 300.9 ps", result.stdout)

    def test_listed_spread_is_open(self):
        text = GOOD.replace("106.2", "306.2").replace("spread 100.9", "spread 300.9")
        result = run(text, pending="stage_slack_spread   listed for the test\n")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("OPEN: stage spread 300.9 ps", result.stdout)

    def test_missing_stage_fails(self):
        text = "\n".join(line for line in GOOD.splitlines() if not line.startswith("rq2"))
        result = run(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no slack for stage rq2", result.stdout)

    def test_missing_spread_line_fails(self):
        text = "\n".join(line for line in GOOD.splitlines() if not line.startswith("spread"))
        self.assertEqual(run(text).returncode, 1)

    def test_inconsistent_spread_fails(self):
        self.assertEqual(run(GOOD.replace("spread 100.9", "spread 10.9")).returncode, 1)

    def test_missing_report_fails(self):
        result = subprocess.run([sys.executable, SCRIPT, "/nonexistent/stage_slack.rpt",
                                 "--pending", "/nonexistent/pending"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
