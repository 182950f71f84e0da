#!/usr/bin/env python3
# ============================================================================
# test_checks.py
# Good and faulty inputs for the scan, reset and Vt checks
# ============================================================================

import json
import os
import shlex
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "checks")
WORK = os.path.join(ROOT, "build", "checks", "tests")
SCAN_NETLIST = os.path.join(HERE, "scan_chains.v")
LOCKUP_NETLIST = os.path.join(HERE, "scan_lockup.v")
RESET_ENGINE = os.path.join(HERE, "reset_engine.sv")

# make test-checks passes its own make command, so that the checks run with
# the same makefiles and tool settings
MAKE = shlex.split(os.environ.get("CHECK_MAKE", "make"))


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def make(target, **variables):
    return run(MAKE + ["--no-print-directory", target] + [f"{name}={value}" for name, value in variables.items()])


def variant(source, name, edits):
    """A copy of source with each (old, new) text edit made exactly once."""
    with open(source) as handle:
        text = handle.read()
    for old, new in edits:
        if text.count(old) != 1:
            raise AssertionError(f"{name}: '{old}' is not found exactly once")
        text = text.replace(old, new)
    os.makedirs(WORK, exist_ok=True)
    path = os.path.join(WORK, name + os.path.splitext(source)[1])
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
class ScanShift(unittest.TestCase):

    def scan(self, name, netlist):
        return make("check-scan", SCAN_NETLIST=netlist, SCAN_WORK=os.path.join(WORK, name),
                    SCAN_PENDING=os.path.join(WORK, "no_open_items"))

    def assert_fails(self, name, edits, message):
        status, output = self.scan(name, variant(SCAN_NETLIST, name, edits))
        self.assertNotEqual(status, 0, output)
        self.assertIn(message, output)

    def test_good_chains_pass(self):
        status, output = self.scan("scan_good", SCAN_NETLIST)
        self.assertEqual(status, 0, output)
        self.assertIn("scan_shift: PASS", output)
        self.assertRegex(output, r"0  core_clk +4 +4 +yes +0 +0")
        self.assertRegex(output, r"1  ring_clk +4 +4 +yes +0 +0")

    def test_flop_off_the_enable_gives_wrong_bits(self):
        self.assert_fails("scan_stuck_enable",
                          [(".D(core_q2),\n    .SE(scan_en),\n    .SI(core_q0)",
                            ".D(core_rst_n),\n    .SE(1'b0),\n    .SI(core_q0)")],
                          "wrong bits")

    def test_stopped_clock_gives_unknown_bits(self):
        self.assert_fails("scan_stopped_clock",
                          [(".ENA(core_rst_n),\n    .SE(scan_en),", ".ENA(1'b0),\n    .SE(1'b0),")],
                          "unknown bits")

    def test_gate_in_the_chain_is_refused(self):
        self.assert_fails("scan_through_gate",
                          [("INVx1_ASAP7_75t_SL core_link_inverter (.A(core_q1),",
                            "NAND2xp5_ASAP7_75t_SL core_link_inverter (.A(core_q1),\n    .B(core_q0),")],
                          "chain 0 passes through core_link_inverter")

    def test_tied_port_is_a_missing_chain(self):
        self.assert_fails("scan_missing",
                          [("BUFx2_ASAP7_75t_R core_out_buffer (.A(core_q3),\n    .Y(scan_out[0]));",
                            "TIELOx1_ASAP7_75t_R core_out_tie (.L(scan_out[0]));")],
                          "chain 0 is missing")

    def test_chain_from_another_port_is_refused(self):
        self.assert_fails("scan_wrong_port", [(".SI(scan_in[1])", ".SI(scan_in[0])")],
                          "chain 1 reaches port scan_in[0] instead of scan_in[1]")

    def test_unbalanced_chains_fail(self):
        extra_flop = (" SDFHx1_ASAP7_75t_R ring_flop_4 (.CLK(ring_buffered),\n    .D(ring_q3),\n"
                      "    .SE(scan_en),\n    .SI(ring_q3),\n    .QN(ring_q4));\n")
        self.assert_fails("scan_unbalanced",
                          [(" INVx1_ASAP7_75t_R ring_out_inverter (.A(ring_q3),",
                            extra_flop + " INVx1_ASAP7_75t_R ring_out_inverter (.A(ring_q4),")],
                          "is 25.0 % longer than chain 0")

    def test_length_against_the_trace(self):
        work = os.path.join(WORK, "scan_length")
        status, output = self.scan("scan_length", SCAN_NETLIST)
        self.assertEqual(status, 0, output)
        with open(os.path.join(work, "chains.json")) as handle:
            record = json.load(handle)
        record["chains"][0]["length"] += 1
        altered = os.path.join(work, "chains_altered.json")
        with open(altered, "w") as handle:
            json.dump(record, handle)
        status, output = run([sys.executable, "scripts/scan_shift.py", "--chains", altered,
                              "--log", os.path.join(work, "simulation.log"), "--status", "0"])
        self.assertNotEqual(status, 0, output)
        self.assertIn("chain 0 shifts through 4 flops, traced 5", output)

    def test_missing_netlist_fails(self):
        status, output = self.scan("scan_no_netlist", os.path.join(WORK, "no_such_netlist.v"))
        self.assertNotEqual(status, 0, output)


# ----------------------------------------------------------------------------
# Scan shift across a lockup latch
# ----------------------------------------------------------------------------
class ScanLockup(unittest.TestCase):

    def scan(self, name, netlist):
        return make("check-scan", SCAN_NETLIST=netlist, SCAN_WORK=os.path.join(WORK, name),
                    SCAN_PENDING=os.path.join(WORK, "no_open_items"))

    def assert_fails(self, name, edits, message):
        status, output = self.scan(name, variant(LOCKUP_NETLIST, name, edits))
        self.assertNotEqual(status, 0, output)
        self.assertIn(message, output)

    def test_crossing_through_latch_passes(self):
        status, output = self.scan("lockup_good", LOCKUP_NETLIST)
        self.assertEqual(status, 0, output)
        self.assertIn("scan_shift: PASS", output)
        self.assertRegex(output, r"1  core_clk\+ring_clk +4 +4 +no +0 +0")
        self.assertIn("chain 1 crosses from core_clk to ring_clk through lockup latch lockup_latch", output)
        self.assertIn("core_clk: 6 flops on 2 chains", output)

    def test_crossing_without_latch_fails(self):
        self.assert_fails("lockup_missing", [(".SI(lockup_q)", ".SI(core_q5)")],
                          "chain 1 passes from core_clk to ring_clk after core_flop_5 without a lockup latch")

    def test_latch_on_capture_clock_fails(self):
        self.assert_fails("lockup_ring_clock", [(".CLK(core_gated),\n    .D(core_q5)", ".CLK(ring_buffered),\n    .D(core_q5)")],
                          "lockup latch lockup_latch of chain 1 is clocked by ring_clk, not by the launching core_clk")

    def test_latch_open_while_high_fails(self):
        self.assert_fails("lockup_high_phase", [("DLLx1_ASAP7_75t_R lockup_latch", "DHLx1_ASAP7_75t_R lockup_latch")],
                          "lockup latch lockup_latch of chain 1 is open while its clock is high")

    def test_latch_inside_one_domain_fails(self):
        self.assert_fails("lockup_same_domain",
                          [(".SI(lockup_q)", ".SI(core_q5)"),
                           (".SI(core_q4),\n    .QN(core_q5)", ".SI(lockup_q),\n    .QN(core_q5)"),
                           (".D(core_q5),\n    .Q(lockup_q)", ".D(core_q4),\n    .Q(lockup_q)")],
                          "chain 1 has lockup latch lockup_latch between two core_clk flops")


# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
class ResetCheck(unittest.TestCase):

    def reset(self, name, netlist):
        return make("check-reset-netlist", RESET_NETLIST=netlist, RESET_WORK=os.path.join(WORK, name))

    def test_reset_engine_passes(self):
        status, output = self.reset("reset_good", RESET_ENGINE)
        self.assertEqual(status, 0, output)
        self.assertIn("reset_check: netlist PASS", output)

    def test_unreset_frame_mark_fails(self):
        engine = variant(RESET_ENGINE, "reset_unreset_mark", [("      m_axis_tuser <= 1'b0;\n", "")])
        status, output = self.reset("reset_unreset_mark", engine)
        self.assertNotEqual(status, 0, output)
        self.assertIn("X m_axis_tuser", output)

    def test_data_never_loaded_fails(self):
        engine = variant(RESET_ENGINE, "reset_unloaded_data",
                         [("      ring_out_data <= '0;\n", ""), ("      ring_out_data <= ring_in_data;\n", "")])
        status, output = self.reset("reset_unloaded_data", engine)
        self.assertNotEqual(status, 0, output)
        self.assertIn("X ring_out_data", output)
        self.assertNotIn("X ring_out_valid", output)

    def test_missing_netlist_fails(self):
        status, output = self.reset("reset_no_netlist", os.path.join(WORK, "no_such_netlist.v"))
        self.assertNotEqual(status, 0, output)


# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
def write_def(name, masters, declared=None):
    lines = ["VERSION 5.8 ;", "DESIGN dwc_engine ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(masters) if declared is None else declared} ;"]
    for index, master in enumerate(masters):
        lines.append(f"    - cell_{index} {master} + PLACED ( {index * 1000} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    os.makedirs(WORK, exist_ok=True)
    path = os.path.join(WORK, name + ".def")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


class VtMix(unittest.TestCase):

    SET_ASIDE = ["TAPCELL_ASAP7_75t_R", "FILLER_ASAP7_75t_R", "DECAPx4_ASAP7_75t_R", "fakeram_256x64"]

    def vt(self, layout):
        return run([sys.executable, "scripts/vt_mix.py", layout, "--top", "dwc_engine"])

    def test_low_slvt_share_passes(self):
        masters = ["INVx1_ASAP7_75t_R"] * 6 + ["NAND2xp5_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL"]
        status, output = self.vt(write_def("vt_good", masters + self.SET_ASIDE * 5))
        self.assertEqual(status, 0, output)
        self.assertIn("SLVT 12.5 % of 8 cells", output)
        self.assertIn("Set aside: 15 tap, fill and decap cells, 5 macros", output)

    def test_high_slvt_share_fails(self):
        masters = ["INVx1_ASAP7_75t_R"] * 3 + ["INVx1_ASAP7_75t_L"] + ["BUFx2_ASAP7_75t_SL"] * 2
        status, output = self.vt(write_def("vt_high", masters + self.SET_ASIDE))
        self.assertNotEqual(status, 0, output)
        self.assertIn("SLVT share 33.3 % is over 25 %", output)

    def test_unknown_master_fails(self):
        status, output = self.vt(write_def("vt_unknown", ["INVx1_ASAP7_75t_R", "SPARE_CELL"]))
        self.assertNotEqual(status, 0, output)
        self.assertIn("1 cells of SPARE_CELL", output)

    def test_short_component_list_fails(self):
        status, output = self.vt(write_def("vt_short", ["INVx1_ASAP7_75t_R"], declared=2))
        self.assertNotEqual(status, 0, output)
        self.assertIn("declares 2 components and lists 1", output)

    def test_netlist_is_counted(self):
        status, output = self.vt(SCAN_NETLIST)
        self.assertEqual(status, 0, output)
        self.assertIn("SLVT 13.3 % of 15 cells", output)
        self.assertIn("Set aside: 1 tap, fill and decap cells", output)


if __name__ == "__main__":
    unittest.main()
