#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py
# Good and faulty layouts for the floorplan check
# ============================================================================

import math
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
UNITS = 1000
ROW = 270
SITE = 54

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
def macro(name, size, pins, kind="CORE"):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {size} ;"]
    for pin, direction, use, rect in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        if rect:
            lines += ["    PORT", "      LAYER M4 ;", f"      RECT {rect} ;", "    END"]
        lines.append(f"  END {pin}")
    lines.append(f"END {name}")
    return "\n".join(lines)


def signals(inputs, outputs):
    return [(pin, "INPUT", "SIGNAL", None) for pin in inputs] + [(pin, "OUTPUT", "SIGNAL", None) for pin in outputs]


WIDTHS = {
    "SCANFF": 1.35, "ASYNCFF": 1.35, "PLAINFF": 1.08, "BUF": 0.216, "INVx1": 0.162, "NAND2x1": 0.324,
    "TIELOx1": 0.162, "TIEHIx1": 0.162, "LATCHx1": 0.81, "GATE": 0.432, "TAP": 0.108,
}


def cell(name, pins, kind="CORE"):
    return macro(name, f"{WIDTHS[name]} BY 0.27", pins, kind)


LEF = "\n".join([
    "VERSION 5.8 ;",
    "SITE core\n  CLASS CORE ;\n  SIZE 0.054 BY 0.27 ;\nEND core",
    cell("SCANFF", signals(["CLK", "D", "SE", "SI"], ["QN"])),
    cell("ASYNCFF", signals(["CLK", "D", "RESETN"], ["QN"])),
    cell("PLAINFF", signals(["CLK", "D"], ["QN"])),
    cell("BUF", signals(["A"], ["Y"])),
    cell("INVx1", signals(["A"], ["Y"])),
    cell("NAND2x1", signals(["A", "B"], ["Y"])),
    cell("TIELOx1", signals([], ["L"])),
    cell("TIEHIx1", signals([], ["H"])),
    cell("LATCHx1", [("CLK", "INPUT", "CLOCK", None)] + signals(["D"], ["Q"])),
    cell("GATE", signals(["CLK", "ENA", "SE"], ["GCLK"])),
    cell("TAP", [], "CORE WELLTAP"),
    macro("RAM", "16.72 BY 42.0", [
        ("rd_out", "OUTPUT", "SIGNAL", "0.000 0.048 0.024 0.072"),
        ("clk", "INPUT", "SIGNAL", "0.000 41.664 0.024 41.688"),
        ("VDD", "INOUT", "POWER", "0.048 0.384 16.672 0.480")], "BLOCK"),
    "END LIBRARY",
]) + "\n"

SPARE_GROUP = [("flop0", "SCANFF"), ("flop1", "SCANFF"), ("tie", "TIELOx1"), ("nand2x1_0", "NAND2x1"),
               ("nand2x1_1", "NAND2x1"), ("invx1_0", "INVx1")]
SECOND_DOMAIN = [("flop2", "SCANFF"), ("flop3", "SCANFF")]
MIXED_GROUP = 3
LOGIC_CELLS = 6900
REVISION = 0x03

SETTINGS = """
set start_utilization      0.54
set outline_aspect         4.0
set core_outline           CORE_OUTLINE
set macro_halo             1.08
set sram_master            RAM
set sram_name_pattern      {g_slot\\\\?\\[([0-9]+)\\\\?\\]\\.g_phase\\\\?\\[([0-9]+)\\\\?\\]}
set sram_slots             5
set signal_layers          {M2 M7}
set clock_layers           {M4 M7}
set pin_layer_horizontal   M4
set pin_layer_vertical     M5
set north_pins             {s_axis_*}
set south_pins             {m_axis_*}
set west_pins              {ring_* core_clk core_rst_n ring_clk ring_rst_n scan_*}
set scan_chains            {core_clk 13 {core_clk ring_clk} 1 ring_clk 4}
set scan_lockup_latch      LATCHx1
set scan_chain_balance     0.10
set scan_sync_first_stage  {*first_stage*}
set scan_tree_fanout       24
set scan_keep_masters      {ASYNCFF}
set tech_lef               {}
set cell_lefs              {}
set macro_lefs             {}
"""


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def ports():
    stream = ["tdata", "tvalid", "tready", "tuser", "tlast"]
    north = bus("s_axis_tdata", 64) + [f"s_axis_{name}" for name in stream[1:]]
    south = bus("m_axis_tdata", 64) + [f"m_axis_{name}" for name in stream[1:]]
    ring = []
    for side in ("in", "out"):
        ring += [f"ring_{side}_valid"] + bus(f"ring_{side}_kind", 2) + bus(f"ring_{side}_hop", 3)
        ring += bus(f"ring_{side}_addr", 6) + bus(f"ring_{side}_data", 32)
    west = ring + ["core_clk", "core_rst_n", "ring_clk", "ring_rst_n", "scan_en", "scan_mode"]
    west += bus("scan_in", 18) + bus("scan_out", 18)
    outputs = {"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"}
    outputs |= set(bus("m_axis_tdata", 64)) | set(bus("scan_out", 18))
    outputs |= {name for name in ring if name.startswith("ring_out")}
    return north, south, west, outputs


# ----------------------------------------------------------------------------
# A layout that meets every target
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.pins = {}
        self.blockages = []
        self.special = {"VDD": ["M1", "M2", "M5", "M6", "M8", "M9"], "VSS": ["M1", "M2", "M5", "M6", "M8", "M9"]}
        self.routed = {}
        self.floorplan_scale = 1.0
        self.domains = {}
        self.build()

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def build(self):
        # Outline from the cell area at 54 %
        chains, length, groups, fanout = 18, 10, 12, 23
        enables = math.ceil((chains * length + 2 * groups + len(SECOND_DOMAIN)) / fanout)
        cells = (["SCANFF"] * chains * length + ["ASYNCFF"] * 2 + ["BUF"] * (chains + enables) + ["GATE", "LATCHx1"]
                 + ["TIEHIx1", "TIELOx1", "NAND2x1"] * 8 + [master for _, master in SPARE_GROUP] * groups
                 + [master for _, master in SECOND_DOMAIN] + ["NAND2x1"] * LOGIC_CELLS)
        area = 10 * 16.72 * 42.0 + sum(WIDTHS[master] * 0.27 for master in cells)
        height = math.ceil(math.sqrt(area / 0.54 / 4.0) / 0.27) * ROW
        width = math.ceil(4.0 * height / UNITS / 0.054) * SITE
        self.core = (1080, 1080, 1080 + width, 1080 + height)
        self.die = (0, 0, width + 2160, height + 2160)

        # SRAM pairs along the north edge
        x1, y1, x2, y2 = self.core
        ram_width, ram_height, channel, gap = 16720, 42000, 10000, 1000
        pair = 2 * ram_width + channel
        band = 5 * pair + 4 * gap
        left = (x1 + x2) // 2 - band // 2
        bottom = y2 - ram_height
        for slot in range(5):
            even_x = left + slot * (pair + gap)
            for phase, x, orient in ((0, even_x, "FN"), (1, even_x + ram_width + channel, "N")):
                name = f"u_row_memory.g_slot\\[{slot}\\].g_phase\\[{phase}\\].u_sram.u_macro"
                self.components[name] = ["RAM", "FIXED", x, bottom, orient, 1080]
                self.blockages.append((x - 1080, bottom - 1080, x + ram_width + 1080, y2))

        # Scan flops in the south band: 13 core chains, chain 13 from core to
        # ring through a lockup latch, and 4 ring chains
        self.components["u_gate.u_icg"] = ["GATE", "PLACED", x1 + 5000, y1 + ROW, "N", None]
        self.connect("core_clk", "u_gate.u_icg", "CLK")
        self.connect("gated_clk", "u_gate.u_icg", "GCLK")
        self.chains = []
        for chain in range(chains):
            members = []
            for position in range(length):
                domain = "core_clk" if chain < 13 or (chain == 13 and position < 5) else "ring_clk"
                name = f"stage_{chain}_reg\\[{position}\\]"
                x = x1 + 2000 + chain * 12000 + position * 1080
                self.components[name] = ["SCANFF", "PLACED", x, y1 + 10 * ROW, "N", None]
                clock = "gated_clk" if domain == "core_clk" and position == 0 else domain
                self.connect(clock, name, "CLK")
                self.connect(f"{name}_q", name, "QN")
                self.domains[name] = domain
                members.append(name)
            self.chains.append(members)
        self.components["scan_lockup_13_1"] = ["LATCHx1", "PLACED", x1 + 2000 + 13 * 12000 + 5000, y1 + 11 * ROW,
                                               "N", None]
        self.connect("core_clk", "scan_lockup_13_1", "CLK")

        # Spare groups on two rows, one across the south band and one in the
        # strips and channels beside the SRAMs
        south = [x1 + (2 * index + 1) * (x2 - x1) // 10 for index in range(5)]
        upper = ([(x1 + left - 1080) // 2]
                 + [left + slot * (pair + gap) + ram_width + channel // 2 for slot in range(5)]
                 + [(left + band + 1080 + x2) // 2])
        offsets = {"flop0": (0, 0), "flop1": (1350, 0), "flop2": (2700, 0), "flop3": (4050, 0), "tie": (0, ROW),
                   "nand2x1_0": (162, ROW), "nand2x1_1": (486, ROW), "invx1_0": (810, ROW)}
        spare_flops = {"core_clk": [], "ring_clk": []}
        for index, center in enumerate(south + upper):
            group = f"spare_g{index:02d}"
            row = 28 if index < len(south) else 160
            x = x1 + (center - 1350 - x1) // SITE * SITE
            y = y1 + row * ROW

            # The two east groups of the south band stand by the ring chains.
            # The core registers between groups 2 and 3 lie beyond the reach
            # of group 2, so group 3 also holds core flops.
            domain = "ring_clk" if index in (3, 4) else "core_clk"
            members = SPARE_GROUP + (SECOND_DOMAIN if index == MIXED_GROUP else [])
            for suffix, master in members:
                name = f"{group}_{suffix}"
                dx, dy = offsets[suffix]
                self.components[name] = [master, "PLACED", x + dx, y + dy, "N", None]
                if master == "TIELOx1":
                    self.connect(f"{group}_tied", name, "L")
                elif master == "SCANFF":
                    clock = "core_clk" if (suffix, master) in SECOND_DOMAIN else domain
                    self.connect(clock, name, "CLK")
                    self.connect(f"{group}_tied", name, "D")
                    self.connect(f"{name}_q", name, "QN")
                    self.domains[name] = clock
                    spare_flops[clock].append(name)
                else:
                    for pin in ("A", "B") if master == "NAND2x1" else ("A",):
                        self.connect(f"{group}_tied", name, pin)

        # Spare flops at the heads of their domain's chains. Chain 13 begins
        # on core_clk, so it takes a core spare.
        heads = {"core_clk": list(range(14)), "ring_clk": list(range(14, chains))}
        spares = [[] for _ in range(chains)]
        for domain, flops in spare_flops.items():
            for position, flop in enumerate(flops):
                spares[heads[domain][position % len(heads[domain])]].append(flop)
        self.chains = [head + members for head, members in zip(spares, self.chains)]

        # Stitching, with the lockup latch where the domain changes
        for chain, members in enumerate(self.chains):
            self.connect(f"scan_in[{chain}]", "PIN", f"scan_in[{chain}]")
            self.connect(f"scan_in[{chain}]", members[0], "SI")
            for previous, flop in zip(members, members[1:]):
                if self.domains[previous] != self.domains[flop]:
                    self.connect(f"{previous}_q", "scan_lockup_13_1", "D")
                    self.connect("scan_lockup_13_1_q", "scan_lockup_13_1", "Q")
                    self.connect("scan_lockup_13_1_q", flop, "SI")
                else:
                    self.connect(f"{previous}_q", flop, "SI")
            driver = f"scan_out_driver_{chain}"
            self.components[driver] = ["BUF", "PLACED", x1 + 500, y1 + 20 * ROW + chain * ROW, "N", None]
            self.connect(f"{members[-1]}_q", driver, "A")
            self.connect(f"scan_out[{chain}]", driver, "Y")
            self.connect(f"scan_out[{chain}]", "PIN", f"scan_out[{chain}]")

        # Reset synchronizer flops stay plain
        for index in range(2):
            name = f"u_reset.sync_{index}"
            self.components[name] = ["ASYNCFF", "PLACED", x1 + 1000, y1 + (30 + index) * ROW, "N", None]
            self.connect("core_clk", name, "CLK")

        # Scan enable tree
        flops = [flop for members in self.chains for flop in members]
        self.connect("scan_en", "PIN", "scan_en")
        for group in range(enables):
            buffer = f"scan_enable_0_{group}_buffer"
            self.components[buffer] = ["BUF", "PLACED", x1 + 30000 + group * 3000, y1 + 5 * ROW, "N", None]
            self.connect("scan_en", buffer, "A")
            self.connect(f"scan_enable_0_{group}", buffer, "Y")
            for flop in flops[group * fanout:(group + 1) * fanout]:
                self.connect(f"scan_enable_0_{group}", flop, "SE")
        self.connect("core_clk", "PIN", "core_clk")
        self.connect("ring_clk", "PIN", "ring_clk")

        # Revision ties at the ring node's read logic, each beside a tie of
        # the other polarity
        for bit in range(8):
            level = "high" if REVISION >> bit & 1 else "low"
            prefix = f"u_ring_node.g_revision\\[{bit}\\].u_tie.g_{level}"
            used, partner = ("TIEHIx1", "TIELOx1") if level == "high" else ("TIELOx1", "TIEHIx1")
            read = f"u_ring_node.identity_read_{bit}"
            y = y1 + (44 + bit) * ROW
            self.components[f"{prefix}.u_used"] = [used, "PLACED", x1 + 3024, y, "N", None]
            self.components[f"{prefix}.u_partner"] = [partner, "PLACED", x1 + 3186, y, "N", None]
            self.components[read] = ["NAND2x1", "PLACED", x1 + 3348, y, "N", None]
            self.connect(f"u_ring_node.revision\\[{bit}\\]", f"{prefix}.u_used", "H" if level == "high" else "L")
            self.connect(f"u_ring_node.revision\\[{bit}\\]", read, "A")

        # Ordinary logic in the free rows of the south band, about a hundred
        # cells to a spare
        rows = list(range(12, 20)) + list(range(38, 44))
        step = int(WIDTHS["NAND2x1"] * UNITS)
        per_row = (x2 - 1080 - (x1 + 5022)) // step
        for index in range(LOGIC_CELLS):
            row, column = divmod(index, per_row)
            self.components[f"u_lanes.logic_{index}"] = ["NAND2x1", "PLACED", x1 + 5022 + column * step,
                                                         y1 + rows[row] * ROW, "N", None]

        # Ports on their sides
        north, south, west, outputs = ports()
        for index, name in enumerate(north):
            self.pins[name] = ((x1 + x2) // 2 - 20000 + index * 500, self.die[3], "M5", name in outputs)
        for index, name in enumerate(south):
            self.pins[name] = ((x1 + x2) // 2 - 20000 + index * 500, 0, "M5", name in outputs)
        for index, name in enumerate(west):
            self.pins[name] = (0, 1000 + index * 300, "M4", name in outputs)

    # ------------------------------------------------------------------------
    # Edits for the faulty layouts
    # ------------------------------------------------------------------------
    def unstitch(self, flop):
        shift = next(net for net, connections in self.nets.items() if (flop, "SI") in connections)
        output = f"{flop}_q"
        self.nets[shift].remove((flop, "SI"))
        self.nets[shift] += [load for load in self.nets[output] if load != (flop, "QN")]
        self.nets[output] = [(flop, "QN")]
        for members in self.chains:
            if flop in members:
                members.remove(flop)

    def stitch(self, flop, before):
        shift = next(net for net, connections in self.nets.items() if (before, "SI") in connections)
        self.nets[shift].remove((before, "SI"))
        self.connect(shift, flop, "SI")
        self.connect(f"{flop}_q", before, "SI")
        for members in self.chains:
            if before in members:
                members.insert(members.index(before), flop)

    def remove_group(self, group):
        self.remove_cells([name for name in self.components if name.startswith(f"{group}_")])

    def remove_cells(self, members):
        for name in members:
            if self.components[name][0] == "SCANFF":
                self.unstitch(name)
        for name in members:
            del self.components[name]
        for net in list(self.nets):
            self.nets[net] = [(instance, pin) for instance, pin in self.nets[net] if instance not in members]
            if not self.nets[net]:
                del self.nets[net]

    def text(self, placed=True):
        x1, y1, x2, y2 = self.core
        lines = ["VERSION 5.8 ;", "DESIGN dwc_engine ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
                 "DIEAREA ( %d %d ) ( %d %d ) ;" % self.die]
        width = int((x2 - x1) * (1.0 if placed else self.floorplan_scale)) // SITE
        for row in range((y2 - y1) // ROW):
            lines.append(f"ROW row_{row} core {x1} {y1 + row * ROW} N DO {width} BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, status, x, y, orient, halo) in self.components.items():
            line = f"    - {name} {master}"
            if placed or master == "RAM":
                line += f" + {status} ( {x} {y} ) {orient}"
            if halo is not None and placed:
                line += f" + HALO {halo} {halo} {halo} {halo}"
            lines.append(line + " ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins) + 2} ;")
        for name, (x, y, layer, output) in self.pins.items():
            direction = "OUTPUT" if output else "INPUT"
            text = f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL"
            if placed:
                text += f" + PORT + LAYER {layer} ( -12 0 ) ( 12 48 ) + PLACED ( {x} {y} ) N"
            lines.append(text + " ;")
        for net, layer in (("VDD", "M9"), ("VSS", "M8")):
            lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {'POWER' if net == 'VDD' else 'GROUND'}"
                         f" + PORT + LAYER {layer} ( -800 -800 ) ( 800 800 ) + FIXED ( 5000 5000 ) N ;")
        lines.append("END PINS")
        if placed:
            lines.append(f"BLOCKAGES {len(self.blockages)} ;")
            for box in self.blockages:
                lines.append("    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % box)
            lines.append("END BLOCKAGES")
        lines.append(f"SPECIALNETS {len(self.special)} ;")
        for net, layers in self.special.items():
            routes = " NEW ".join(f"{layer} 100 + SHAPE STRIPE ( 0 0 ) ( 1000 * )" for layer in layers)
            lines.append(f"    - {net} ( * {net} ) + ROUTED {routes} + USE {'POWER' if net == 'VDD' else 'GROUND'} ;")
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, connections in self.nets.items():
            text = f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections)
            if net in self.routed:
                text += f" + ROUTED {self.routed[net]} ( 1000 1000 ) ( 5000 * )"
            lines.append(text + " ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
class CheckFloorplanTest(unittest.TestCase):
    def run_check(self, layout, settings=SETTINGS, pending="", widen_sites=0):
        x1, y1, x2, y2 = layout.core
        outline = f"{{{(x2 - x1 + widen_sites * SITE) / UNITS:.3f} {(y2 - y1) / UNITS:.3f}}}"
        settings = settings.replace("CORE_OUTLINE", outline)
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            paths["pending"] = os.path.join(folder, "pending")
            with open(paths["pending"], "w") as handle:
                handle.write(pending)
            for name, text in (("cells.lef", LEF), ("settings.tcl", settings),
                               ("floorplan.def", layout.text(placed=False)), ("placed.def", layout.text())):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            result = subprocess.run(
                [sys.executable, CHECK, "--settings", paths["settings.tcl"], "--floorplan", paths["floorplan.def"],
                 "--placed", paths["placed.def"], "--lef", paths["cells.lef"], "--pending", paths["pending"]],
                capture_output=True, text=True, check=False)
        return result.returncode, result.stdout + result.stderr

    def assert_fails(self, layout, check, reason, settings=SETTINGS):
        code, output = self.run_check(layout, settings)
        self.assertEqual(code, 1, output)
        self.assertIn(f"FAIL {check}", output)
        self.assertIn(reason, output)
        failed = [line for line in output.splitlines() if line.startswith("FAIL ")]
        self.assertEqual(len(failed), 1, output)

    def test_good_layout_passes(self):
        code, output = self.run_check(Layout())
        self.assertEqual(code, 0, output)
        self.assertIn("7 passed, 0 failed", output)

    def test_utilization_off_target(self):
        # Only the floorplan's rows widen, because wider placed rows would
        # also leave their east end beyond the spare groups' reach
        layout = Layout()
        layout.floorplan_scale = 1.1
        self.assert_fails(layout, "utilization", "utilization 48.")

    def test_core_not_frozen(self):
        code, output = self.run_check(Layout(), widen_sites=1)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL utilization", output)
        self.assertIn("is not the frozen outline", output)

    def test_utilization_setting(self):
        self.assert_fails(Layout(), "utilization", "start_utilization is 0.60", SETTINGS.replace("0.54", "0.60"))

    def test_missing_blockage(self):
        layout = Layout()
        layout.blockages.pop(3)
        self.assert_fails(layout, "keepouts", "not surrounded by a placement blockage")

    def test_cell_in_keepout(self):
        layout = Layout()
        macro = next(name for name, c in layout.components.items() if c[0] == "RAM")
        x, y = layout.components[macro][2:4]
        layout.components["u_intruder"] = ["TAP", "PLACED", x - 540, y + 2700, "N", None]
        self.assert_fails(layout, "keepouts", "u_intruder lies in the keep-out")

    def test_pin_on_wrong_side(self):
        layout = Layout()
        layout.pins["s_axis_tdata[3]"] = (0, 20000, "M4", False)
        self.assert_fails(layout, "pin_sides", "s_axis_tdata[3] is on the west edge")

    def test_unknown_port(self):
        layout = Layout()
        layout.pins["debug_out"] = (0, 30000, "M4", True)
        self.assert_fails(layout, "pin_sides", "debug_out belongs to sides []")

    def test_even_sram_not_mirrored(self):
        layout = Layout()
        name = next(name for name in layout.components if "g_slot\\[2\\].g_phase\\[0\\]" in name)
        layout.components[name][4] = "N"
        self.assert_fails(layout, "macros", "slot 2 even phase is N")

    def test_missing_chain(self):
        layout = Layout()
        driver = "scan_out_driver_5"
        layout.nets["scan_out[5]"].remove((driver, "Y"))
        self.assert_fails(layout, "scan", "chain 5 ends at []")

    def test_unbalanced_chains(self):
        layout = Layout()
        first, second = layout.chains[0], layout.chains[1]
        moved = first[-3:]
        del layout.nets[f"{first[-4]}_q"][1:]
        layout.connect(f"{first[-4]}_q", "scan_out_driver_0", "A")
        layout.nets[f"{first[-1]}_q"].remove(("scan_out_driver_0", "A"))
        layout.nets[f"scan_in[1]"].remove((second[0], "SI"))
        layout.connect("scan_in[1]", moved[0], "SI")
        layout.connect(f"{first[-1]}_q", second[0], "SI")
        self.assert_fails(layout, "scan", "longest chain longer than the shortest by 66.7 %")

        # A listed miss is reported as open and does not fail the run
        code, output = self.run_check(layout, pending="scan_chain_balance   listed for the test\n")
        self.assertEqual(code, 0, output)
        self.assertIn("OPEN scan", output)

    def test_chain_ends_on_first_stage(self):
        layout = Layout()
        last = layout.chains[3][-1]
        renamed = "u_request_sync.first_stage"
        layout.components[renamed] = layout.components.pop(last)
        for net, connections in layout.nets.items():
            layout.nets[net] = [(renamed if instance == last else instance, pin) for instance, pin in connections]
        layout.nets[f"{renamed}_q"] = layout.nets.pop(f"{last}_q")
        self.assert_fails(layout, "scan", "chain 3 ends on the synchronizer stage")

    def test_chain_mixes_clocks(self):
        layout = Layout()
        flop = layout.chains[15][4]
        layout.nets["ring_clk"].remove((flop, "CLK"))
        layout.connect("core_clk", flop, "CLK")
        self.assert_fails(layout, "scan", "chain 15 passes from ring_clk to core_clk without a lockup latch")

    def test_crossing_without_latch(self):
        layout = Layout()
        chain = layout.chains[13]
        capture = next(flop for flop in chain if layout.domains[flop] == "ring_clk")
        launch = chain[chain.index(capture) - 1]
        del layout.nets["scan_lockup_13_1_q"]
        layout.nets[f"{launch}_q"] = [(launch, "QN"), (capture, "SI")]
        self.assert_fails(layout, "scan", "chain 13 passes from core_clk to ring_clk without a lockup latch")

    def test_latch_on_capture_clock(self):
        layout = Layout()
        layout.nets["core_clk"].remove(("scan_lockup_13_1", "CLK"))
        layout.connect("ring_clk", "scan_lockup_13_1", "CLK")
        self.assert_fails(layout, "scan", "lockup latch scan_lockup_13_1 of chain 13 is clocked by ring_clk, not core_clk")

    def test_split_against_the_setting(self):
        settings = SETTINGS.replace("{core_clk 13 {core_clk ring_clk} 1 ring_clk 4}", "{core_clk 14 ring_clk 4}")
        self.assert_fails(Layout(), "scan", "chain 13 is clocked by core_clk then ring_clk, not core_clk", settings)

    def test_flop_left_unswapped(self):
        layout = Layout()
        layout.components["u_lane.sum_reg"] = ["PLAINFF", "PLACED", 20000, 3000, "N", None]
        self.assert_fails(layout, "scan", "u_lane.sum_reg (PLAINFF) is not a scan flop")

    def test_scan_enable_without_tree(self):
        layout = Layout()
        buffers = [name for name in layout.components if name.startswith("scan_enable_0_")]
        for buffer in buffers:
            loads = layout.nets.pop(buffer.replace("_buffer", ""))
            layout.nets["scan_en"].remove((buffer, "A"))
            layout.nets["scan_en"] += [load for load in loads if load[1] == "SE"]
            del layout.components[buffer]
        self.assert_fails(layout, "scan", "drives 206 flops, over 24")

    def test_spare_input_off_its_tie(self):
        layout = Layout()
        gate = "spare_g01_nand2x1_0"
        layout.nets["spare_g01_tied"].remove((gate, "B"))
        layout.connect("u_lanes.logic_0_y", "u_lanes.logic_0", "Y")
        layout.connect("u_lanes.logic_0_y", gate, "B")
        self.assert_fails(layout, "spares", "spare_g01_nand2x1_0/B is not on its group's tie")

    def test_spare_tie_open(self):
        # Open inputs and an open tie output have no net alike
        layout = Layout()
        del layout.nets["spare_g01_tied"]
        self.assert_fails(layout, "spares", "spare_g01_flop0/D is not on its group's tie")

    def test_spare_group_missing(self):
        # The group in the channel of slot 3 holds the second spare of chains 0
        # and 1, so the chains stay balanced without it
        layout = Layout()
        layout.remove_group("spare_g09")
        self.assert_fails(layout, "spares", "from the nearest spare group, over 30.0 um")

    def test_spare_group_of_two_clocks(self):
        # The second spare of chain 2 moves to the ring part of chain 13 with
        # its clock, so the chains stay balanced and in domain order
        layout = Layout()
        flop = "spare_g10_flop0"
        layout.unstitch(flop)
        layout.nets["core_clk"].remove((flop, "CLK"))
        layout.connect("ring_clk", flop, "CLK")
        layout.stitch(flop, next(member for member in layout.chains[13] if layout.domains[member] == "ring_clk"))
        self.assert_fails(layout, "spares", "spare_g10 has 1 flop on ring_clk, not 2")

    def test_register_beyond_its_domain(self):
        # A core register among the ring chains, 41 um from the nearest core
        # flop, in the upper row
        layout = Layout()
        layout.components["stage_5_reg\\[0\\]"][2] = layout.components["spare_g04_flop0"][2]
        self.assert_fails(layout, "spares", "1 of 135 core_clk registers lie over 30.0 um from a core_clk spare "
                                            "flop, the farthest stage_5_reg[0] at (216.19, 3.92) 40.9 um")

    def test_mixed_group_without_its_second_domain(self):
        layout = Layout()
        layout.remove_cells([f"spare_g{MIXED_GROUP:02d}_{suffix}" for suffix, _ in SECOND_DOMAIN])
        self.assert_fails(layout, "spares", "11 of 135 core_clk registers lie over 30.0 um from a core_clk spare flop")

    def test_revision_partner_away(self):
        layout = Layout()
        layout.components["u_ring_node.g_revision\\[5\\].u_tie.g_low.u_partner"][2] += 5000
        self.assert_fails(layout, "spares",
                          "u_ring_node.g_revision[5].u_tie.g_low: the partner tie stands 5.00 um from the tie in use")

    def test_spare_share_too_high(self):
        layout = Layout()
        groups = sorted({name[:len("spare_g00")] for name in layout.components if name.startswith("spare_g")})
        for group in groups:
            x, y = layout.components[f"{group}_tie"][2:4]
            for index in range(2, 8):
                gate = f"{group}_nand2x1_{index}"
                layout.components[gate] = ["NAND2x1", "PLACED", x + (index - 2) * 324, y + ROW, "N", None]
                layout.connect(f"{group}_tied", gate, "A")
                layout.connect(f"{group}_tied", gate, "B")
        self.assert_fails(layout, "spares", "spares are 2.01 % of the cells, not 0.8 to 1.5 %")

    def test_signal_routed_on_m8(self):
        layout = Layout()
        layout.routed["scan_in[2]"] = "M8"
        self.assert_fails(layout, "layers", "net scan_in[2] routed on ['M8']")

    def test_supply_without_m9(self):
        layout = Layout()
        layout.special["VSS"] = ["M1", "M2", "M5", "M6", "M8"]
        self.assert_fails(layout, "layers", "VSS has no straps on ['M9']")

    def test_signal_layer_setting(self):
        self.assert_fails(Layout(), "layers", "signal layers", SETTINGS.replace("{M2 M7}", "{M2 M8}"))

    def test_unreadable_settings(self):
        code, output = self.run_check(Layout(), SETTINGS.replace("set scan_chains", "set scan_chain_list"))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL inputs", output)


if __name__ == "__main__":
    unittest.main()
