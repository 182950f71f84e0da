#!/usr/bin/env python3
# ============================================================================
# test_stage_slack.py
# Stage slack report on small pipelines
# ============================================================================

import os
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "stage_slack.tcl")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
STAGES = ["win", "prod", "sum", "rq1", "rq2", "out"]


def pipeline(names, free_clock=None):
    """A register a stage, each fed by the one before it."""
    lines = ["module pipe (clk, other_clk, d, q);", "  input clk, other_clk, d;", "  output q;"]
    lines.append("  wire " + ", ".join(f"n{index}" for index in range(len(names))) + ";")
    previous = "d"
    for index, name in enumerate(names):
        clock = "other_clk" if name == free_clock else "clk"
        lines.append(f"  DFFHQNx1_ASAP7_75t_R \\u_lane.{name}_q[0] (.CLK({clock}), .D({previous}), .QN(n{index}));")
        previous = f"n{index}"
    lines.append(f"  INVx1_ASAP7_75t_R u_inverter (.A({previous}), .Y(q));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class StageSlackTest(unittest.TestCase):
    def run_report(self, netlist):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(folder, "pipe.v"), "w") as handle:
                handle.write(netlist)
            with open(os.path.join(folder, "run.tcl"), "w") as handle:
                handle.write(
                    f"read_liberty {PLATFORM}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib\n"
                    f"read_liberty {PLATFORM}/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz\n"
                    "read_verilog pipe.v\n"
                    "link_design pipe\n"
                    "create_clock -name clk -period 943 [get_ports clk]\n"
                    "set_input_delay 0 -clock clk [get_ports d]\n"
                    "set stage_slack_report stage_slack.rpt\n"
                    f"source {SCRIPT}\n")
            result = subprocess.run(["sta", "-no_init", "-exit", "run.tcl"], cwd=folder,
                                    capture_output=True, text=True, check=False)
            report = ""
            if os.path.exists(os.path.join(folder, "stage_slack.rpt")):
                with open(os.path.join(folder, "stage_slack.rpt")) as handle:
                    report = handle.read()
        return result.returncode, result.stdout + result.stderr, report

    def test_tools_present(self):
        self.assertIsNotNone(shutil.which("sta"), "OpenSTA (sta) is not on the path")

    def test_every_stage_reported(self):
        code, output, report = self.run_report(pipeline(STAGES))
        self.assertEqual(code, 0, output)
        for stage in STAGES:
            self.assertRegex(report, rf"(?m)^{stage}\s+1\s+-?\d+\.\d\s+u_lane\.{stage}_q\[0\]/D$")
        self.assertIn("spread", report)

    def test_missing_stage_fails(self):
        code, output, report = self.run_report(pipeline([s for s in STAGES if s != "rq2"]))
        self.assertNotEqual(code, 0, output)
        self.assertIn("no timed endpoint in stage rq2", output)
        self.assertRegex(report, r"(?m)^rq2\s+0\s+-\s+no timed endpoint$")

    def test_untimed_stage_fails(self):
        code, output, _ = self.run_report(pipeline(STAGES, free_clock="sum"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("no timed endpoint in stage sum", output)


if __name__ == "__main__":
    unittest.main()
