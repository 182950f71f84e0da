#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin, macro, scan and layer targets of a layout
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys

from pending import PENDING, listed_keys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
START_UTILIZATION = 54.0

# The outline is fixed at RTL freeze, where the netlist fills it at the
# starting utilization within half a point. A later netlist keeps that
# outline, so its utilization may stand a point away.
UTILIZATION_TOLERANCE = 1.0
OUTLINE_ASPECT = 4.0
PIN_SIDES = {
    "north": ["s_axis_*"],
    "south": ["m_axis_*"],
    "west": ["ring_*", "core_clk", "core_rst_n", "ring_clk", "ring_rst_n", "scan_*"],
}
SRAM_SLOTS = 5
CHANNEL_RANGE = (8.0, 12.0)
SCAN_CHAINS = 18
SCAN_BALANCE = 0.10
BALANCE_PROBLEM = "longest chain longer than the shortest by"
SIGNAL_TOP_LAYER = 7
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
SUPPLY_NETS = {"VDD", "VSS"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SPARE_REACH = 30.0
SPARE_FLOPS = 2
SPARE_SHARE = (0.8, 1.5)
SPARE_GROUP = re.compile(r"^(spare_g\d+)_(.*)$")
REVISION_TIE = re.compile(r"^(.*\.u_tie\.g_(?:high|low))\.u_(used|partner)$")
REVISION_BITS = 8
REVISION_GAP = 1.0
SAMPLE_STEP = 1.08
SAMPLE_ROWS = 4

SETTINGS = [
    "start_utilization", "outline_aspect", "core_outline", "macro_halo", "sram_master",
    "sram_name_pattern", "sram_slots", "signal_layers", "clock_layers",
    "pin_layer_horizontal", "pin_layer_vertical", "north_pins", "south_pins",
    "west_pins", "scan_chains", "scan_chain_balance", "scan_sync_first_stage",
    "scan_tree_fanout", "scan_keep_masters", "scan_lockup_latch", "tech_lef", "cell_lefs", "macro_lefs",
]

# A drive or threshold twin of the lockup latch also counts as one
LATCH_DRIVE = re.compile(r"x\d.*$")


class CheckError(Exception):
    pass


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"unknown layer {layer}")
    return int(match.group(1))


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name {%s} {\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n" % (os.path.abspath(path), " ".join(SETTINGS))
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise CheckError(f"settings {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise CheckError(f"settings lack {', '.join(missing)}")
    # The chain split is a list of domain lists and counts
    line = next(line for line in result.stdout.splitlines() if line.startswith("scan_chains\t"))
    settings["scan_chains"] = [braced or bare for braced, bare in
                               re.findall(r"\{([^{}]*)\}|(\S+)", line.partition("\t")[2])]
    return settings


def single(settings, name):
    values = settings[name]
    if len(values) != 1:
        raise CheckError(f"setting {name} is not a single value")
    return values[0]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_x = {}

    def signal_pins(self, direction):
        return [pin for pin, (io, use) in self.pins.items() if io == direction and use == "SIGNAL"]

    def is_scan_flop(self):
        return {"SI", "SE", "CLK"} <= set(self.pins)

    def is_flop(self):
        return "CLK" in self.pins and "D" in self.pins

    def is_clock_gate(self):
        return "CLK" in self.pins and "D" not in self.pins and len(self.signal_pins("OUTPUT")) == 1

    def passes_through(self):
        return len(self.signal_pins("INPUT")) == 1 and len(self.signal_pins("OUTPUT")) == 1


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            lines = lef.read().splitlines()
        master = None
        pin = None
        site = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif words[0] == "END" and len(words) == 2 and site and words[1] == site:
                site = None
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif master is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = words[1]
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = ["INOUT", "SIGNAL"]
            elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                master.pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                master.pins[pin][1] = words[1]
            elif pin and words[0] == "RECT":
                x = (float(words[1]) + float(words[3])) / 2
                master.pin_x.setdefault(pin, x)
    for master in masters.values():
        master.pins = {name: tuple(value) for name, value in master.pins.items()}
    return masters, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = {}
        self.special_layers = {}


def statements(text, section):
    start = re.search(r"^\s*%s\s+\d+\s*;" % section, text, re.M)
    if not start:
        return []
    end = text.index("END %s" % section, start.end())
    body = text[start.end():end]
    return [part.split() for part in body.split(";") if part.strip()]


def point(words, index):
    if words[index] != "(":
        raise CheckError(f"expected a point at {' '.join(words[index:index + 4])}")
    return int(words[index + 1]), int(words[index + 2])


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path} has no UNITS")
    design.units = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise CheckError(f"{path} has no rectangular DIEAREA")
    design.die = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        _, site, x, y, count, _, step, _ = match.groups()
        design.rows.append((site, int(x), int(y), int(count) * int(step)))

    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                component["status"] = word
                component["x"], component["y"] = point(words, index + 1)
                component["orient"] = words[index + 5]
            elif word == "HALO" and words[index - 1] == "+":
                component["halo"] = [int(value) for value in words[index + 1:index + 5]]
        design.components[words[1]] = component

    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "layers": set(), "x": None, "y": None, "direction": None}
        for index, word in enumerate(words):
            previous = words[index - 1] if index else ""
            if previous != "+":
                continue
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["x"], pin["y"] = point(words, index + 1)
        design.pins[words[1]] = pin

    for words in statements(text, "BLOCKAGES"):
        if words[:2] != ["-", "PLACEMENT"]:
            continue
        soft = "SOFT" in words or "PARTIAL" in words
        for index, word in enumerate(words):
            if word == "RECT":
                x1, y1 = point(words, index + 1)
                x2, y2 = point(words, index + 5)
                if not soft:
                    design.blockages.append((x1, y1, x2, y2))

    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        layers = set()
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError(f"net {words[1]} has an unreadable connection")
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for position in range(index, len(words) - 1):
            if words[position] in ("ROUTED", "FIXED", "COVER", "NEW"):
                layers.add(words[position + 1])
        design.nets[words[1]] = connections
        design.net_layers[words[1]] = layers

    for words in statements(text, "SPECIALNETS"):
        if words[0] != "-":
            continue
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                layers.add(words[index + 1])
        design.special_layers[words[1]] = layers
    return design


def core_box(design, sites):
    if not design.rows:
        raise CheckError("the design has no rows")
    boxes = []
    for site, x, y, width in design.rows:
        if site not in sites:
            raise CheckError(f"site {site} is in no LEF")
        boxes.append((x, y, x + width, y + dbu(design, sites[site][1])))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def dbu(design, microns):
    return int(round(microns * design.units))


def microns(design, value):
    return value / design.units


def placed_box(design, masters, name):
    component = design.components[name]
    master = masters[component["master"]]
    if component["x"] is None:
        raise CheckError(f"{name} is not placed")
    width, height = dbu(design, master.width), dbu(design, master.height)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, masters, latch_pattern=None):
        self.design = design
        self.masters = masters
        self.latch_pattern = latch_pattern
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        component = self.design.components.get(instance)
        if component is None:
            raise CheckError(f"net names the unknown instance {instance}")
        master = self.masters.get(component["master"])
        if master is None:
            raise CheckError(f"master {component['master']} is in no LEF")
        return master

    def is_latch(self, instance):
        master = self.design.components[instance]["master"]
        return self.latch_pattern is not None and fnmatch.fnmatchcase(master, self.latch_pattern)

    def driver(self, net):
        drivers = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers.append((instance, pin))
            elif self.master(instance).pins.get(pin, ("",))[0] == "OUTPUT":
                drivers.append((instance, pin))
        if len(drivers) != 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def source(self, net, through_clock_gates=False):
        """The port or cell output behind a net, past buffers and inverters."""
        for _ in range(256):
            instance, pin = self.driver(net)
            if instance == "PIN":
                return pin
            master = self.master(instance)
            if through_clock_gates and master.is_clock_gate():
                net = self.net_of.get((instance, "CLK"))
            elif master.passes_through():
                net = self.net_of.get((instance, master.signal_pins("INPUT")[0]))
            else:
                return f"{instance}/{pin}"
            if net is None:
                raise CheckError(f"{instance} has an open input")
        raise CheckError(f"net {net} loops")

    def reached(self, net):
        """Pins reached from a net, past buffers and inverters, up to latches."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = self.master(instance)
                if master.pins.get(pin, ("",))[0] != "INPUT":
                    continue
                if master.passes_through() and not self.is_latch(instance):
                    output = self.net_of.get((instance, master.signal_pins("OUTPUT")[0]))
                    if output:
                        pending.append(output)
                else:
                    found.append((instance, pin))
        return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(settings, floorplan, masters, sites):
    problems = []
    if abs(float(single(settings, "start_utilization")) * 100 - START_UTILIZATION) > 1e-6:
        problems.append(f"start_utilization is {single(settings, 'start_utilization')}")
    if abs(float(single(settings, "outline_aspect")) - OUTLINE_ASPECT) > 1e-6:
        problems.append(f"outline_aspect is {single(settings, 'outline_aspect')}")
    x1, y1, x2, y2 = core_box(floorplan, sites)
    area = 0.0
    for name, component in floorplan.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"master {component['master']} of {name} is in no LEF")
        area += master.width * master.height
    width, height = microns(floorplan, x2 - x1), microns(floorplan, y2 - y1)
    frozen = [float(value) for value in settings["core_outline"]]
    if len(frozen) != 2 or abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001:
        problems.append(f"core {width:.3f} x {height:.3f} um is not the frozen outline {frozen}")
    utilization = 100.0 * area / (width * height)
    aspect = width / height
    if abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"utilization {utilization:.2f} %")
    if abs(aspect - OUTLINE_ASPECT) > 0.05:
        problems.append(f"core aspect {aspect:.3f}")
    detail = (f"{utilization:.2f} % of a {width:.2f} x {height:.2f} um core "
              f"(target {START_UTILIZATION} +- {UTILIZATION_TOLERANCE})")
    return problems, detail


def covered(box, rectangles):
    """True when the rectangles cover the box, by compressed coordinates."""
    x1, y1, x2, y2 = box
    if x2 <= x1 or y2 <= y1:
        return True
    xs = sorted({x1, x2} | {r[0] for r in rectangles if x1 < r[0] < x2} | {r[2] for r in rectangles if x1 < r[2] < x2})
    ys = sorted({y1, y2} | {r[1] for r in rectangles if y1 < r[1] < y2} | {r[3] for r in rectangles if y1 < r[3] < y2})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x = (left + right) / 2
            middle_y = (bottom + top) / 2
            if not any(r[0] <= middle_x <= r[2] and r[1] <= middle_y <= r[3] for r in rectangles):
                return False
    return True


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_keepouts(settings, placed, masters, sites):
    problems = []
    halo_microns = float(single(settings, "macro_halo"))
    if halo_microns <= 0:
        problems.append("macro_halo is not positive")
    halo = dbu(placed, halo_microns)
    core = core_box(placed, sites)
    macros = [name for name, c in placed.components.items() if masters[c["master"]].kind == "BLOCK"]
    if not macros:
        problems.append("no macro")
    cells = []
    for name, component in placed.components.items():
        master = masters[component["master"]]
        if master.kind == "CORE" and component["x"] is not None:
            cells.append((name, placed_box(placed, masters, name)))
    for name in macros:
        box = placed_box(placed, masters, name)
        ring = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        component = placed.components[name]
        if component["halo"] is None or min(component["halo"]) < halo:
            problems.append(f"{plain(name)} has halo {component['halo']}")
        if not covered(ring, placed.blockages):
            problems.append(f"{plain(name)} is not surrounded by a placement blockage")
        for cell, cell_box in cells:
            if overlap(cell_box, ring):
                problems.append(f"{plain(cell)} lies in the keep-out of {plain(name)}")
    return problems, f"{len(macros)} macros, halo {halo_microns} um, {len(placed.blockages)} blockages"


def side_of(design, pin):
    x1, y1, x2, y2 = design.die
    distances = {"west": abs(pin["x"] - x1), "east": abs(x2 - pin["x"]),
                 "south": abs(pin["y"] - y1), "north": abs(y2 - pin["y"])}
    return min(distances, key=distances.get)


def check_pins(settings, placed):
    problems = []
    for side, patterns in PIN_SIDES.items():
        if settings[f"{side}_pins"] != patterns:
            problems.append(f"setting {side}_pins is {settings[f'{side}_pins']}")
    counts = {side: 0 for side in PIN_SIDES}
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["net"] in SUPPLY_NETS:
            continue
        port = plain(name)
        wanted = [side for side, patterns in PIN_SIDES.items()
                  if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if len(wanted) != 1:
            problems.append(f"{port} belongs to sides {wanted}")
            continue
        if pin["x"] is None:
            problems.append(f"{port} is not placed")
            continue
        side = side_of(placed, pin)
        if side != wanted[0]:
            problems.append(f"{port} is on the {side} edge, not {wanted[0]}")
        counts[wanted[0]] += 1
    detail = ", ".join(f"{count} {side}" for side, count in counts.items())
    return problems, detail


def check_macros(settings, placed, masters, sites):
    problems = []
    pattern = re.compile(single(settings, "sram_name_pattern"))
    master_name = single(settings, "sram_master")
    if int(single(settings, "sram_slots")) != SRAM_SLOTS:
        problems.append(f"sram_slots is {single(settings, 'sram_slots')}")
    core = core_box(placed, sites)
    halo = dbu(placed, float(single(settings, "macro_halo")))
    slots = {}
    for name, component in placed.components.items():
        if component["master"] != master_name:
            continue
        match = pattern.search(name)
        if not match:
            problems.append(f"{plain(name)} has no slot and phase")
            continue
        slot, phase = int(match.group(1)), int(match.group(2))
        if (slot, phase) in {(s, p) for s, pair in slots.items() for p in pair}:
            problems.append(f"two SRAMs for slot {slot} phase {phase}")
        slots.setdefault(slot, {})[phase] = name
    if sorted(slots) != list(range(SRAM_SLOTS)):
        problems.append(f"slots {sorted(slots)}")
    master = masters.get(master_name)
    if master is None:
        raise CheckError(f"{master_name} is in no LEF")
    pins = [x for pin, x in master.pin_x.items() if master.pins[pin][1] == "SIGNAL"]
    width = dbu(placed, master.width)
    pin_side_x = dbu(placed, sum(pins) / len(pins)) if pins else width // 2
    channels = []
    for slot, pair in sorted(slots.items()):
        if sorted(pair) != [0, 1]:
            problems.append(f"slot {slot} has phases {sorted(pair)}")
            continue
        even, odd = placed.components[pair[0]], placed.components[pair[1]]
        if even["orient"] != "FN":
            problems.append(f"slot {slot} even phase is {even['orient']}, not mirrored (FN)")
        if odd["orient"] != "N":
            problems.append(f"slot {slot} odd phase is {odd['orient']}, not N")
        even_box = placed_box(placed, masters, pair[0])
        odd_box = placed_box(placed, masters, pair[1])
        even_pins = even_box[0] + (width - pin_side_x if even["orient"] == "FN" else pin_side_x)
        odd_pins = odd_box[0] + (width - pin_side_x if odd["orient"] == "FN" else pin_side_x)
        if not even_pins > (even_box[0] + even_box[2]) / 2 or not odd_pins < (odd_box[0] + odd_box[2]) / 2:
            problems.append(f"slot {slot} pins do not face each other")
        if even_box[1] != odd_box[1]:
            problems.append(f"slot {slot} pair is not level")
        channel = microns(placed, odd_box[0] - even_box[2])
        channels.append(channel)
        if not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]:
            problems.append(f"slot {slot} channel is {channel:.2f} um")
        for box in (even_box, odd_box):
            if core[3] - box[3] > halo:
                problems.append(f"slot {slot} is not on the north edge")
                break
    detail = f"{len(slots)} pairs, channels " + ", ".join(f"{c:.2f}" for c in channels) + " um"
    return problems, detail


def check_scan(settings, placed, masters):
    problems = []
    split = settings["scan_chains"]
    expected_domains = []
    for domains, count in zip(split[0::2], split[1::2]):
        expected_domains += [domains.split()] * int(count)
    if len(expected_domains) != SCAN_CHAINS:
        problems.append(f"scan_chains setting has {len(expected_domains)} chains")
    if float(single(settings, "scan_chain_balance")) > SCAN_BALANCE:
        problems.append(f"scan_chain_balance is {single(settings, 'scan_chain_balance')}")
    first_stage = single(settings, "scan_sync_first_stage")
    keep = settings["scan_keep_masters"]
    fanout = int(single(settings, "scan_tree_fanout"))
    latch_pattern = LATCH_DRIVE.sub("x*", single(settings, "scan_lockup_latch"))
    netlist = Netlist(placed, masters, latch_pattern)

    scan_flops = set()
    latches = set()
    for name, component in placed.components.items():
        master = masters[component["master"]]
        if master.is_scan_flop():
            scan_flops.add(name)
        elif netlist.is_latch(name):
            latches.add(name)
        elif master.is_flop() and not any(fnmatch.fnmatchcase(master.name, k) for k in keep):
            problems.append(f"{plain(name)} ({master.name}) is not a scan flop")
    if not scan_flops:
        return problems + ["no scan flop"], "no chain"

    def clock_of(instance):
        return netlist.source(netlist.net_of.get((instance, "CLK")), through_clock_gates=True)

    lengths = []
    chained = set()
    latched = set()
    for index in range(SCAN_CHAINS):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if scan_in not in placed.pins or scan_out not in placed.pins:
            problems.append(f"chain {index} has no port")
            continue

        # Walk from the input port, flop by flop, noting each latch by the
        # number of flops ahead of it
        net = placed.pins[scan_in]["net"]
        chain = []
        chain_latches = []
        ended = None
        while net is not None and len(chain) <= len(scan_flops):
            reached = netlist.reached(net)
            shifts = [inst for inst, pin in reached if inst != "PIN" and pin == "SI" and inst in scan_flops]
            holds = [inst for inst, pin in reached if inst != "PIN" and pin == "D" and inst in latches]
            outputs = [pin for inst, pin in reached if inst == "PIN" and pin.startswith("scan_out[")]
            if len(shifts) + len(holds) > 1:
                problems.append(f"chain {index} forks after {len(chain)} flops")
                break
            if shifts:
                chain.append(shifts[0])
                net = netlist.net_of.get((shifts[0], "QN"))
                continue
            if holds:
                chain_latches.append((holds[0], len(chain)))
                net = netlist.net_of.get((holds[0], "Q"))
                continue
            ended = outputs
            break
        if ended != [scan_out]:
            problems.append(f"chain {index} ends at {ended} after {len(chain)} flops")
        if not chain:
            continue
        lengths.append(len(chain))
        repeated = chained & set(chain)
        if repeated:
            problems.append(f"chain {index} repeats {len(repeated)} flops")
        chained |= set(chain)
        latched |= {latch for latch, _ in chain_latches}

        # Domains in shift order, with a latch at every change and nowhere else
        roots = [clock_of(flop) for flop in chain]
        latch_at = dict((ahead, latch) for latch, ahead in chain_latches)
        domains = [roots[0]]
        for position in range(1, len(chain)):
            launch, capture = roots[position - 1], roots[position]
            latch = latch_at.pop(position, None)
            if launch != capture:
                domains.append(capture)
                if latch is None:
                    problems.append(f"chain {index} passes from {launch} to {capture} without a lockup latch")
                elif clock_of(latch) != launch:
                    problems.append(f"lockup latch {plain(latch)} of chain {index} is clocked by "
                                    f"{clock_of(latch)}, not {launch}")
            elif latch is not None:
                problems.append(f"chain {index} has lockup latch {plain(latch)} between two {launch} flops")
        for latch in latch_at.values():
            problems.append(f"chain {index} has lockup latch {plain(latch)} outside its flops")
        if index < len(expected_domains) and domains != expected_domains[index]:
            problems.append(f"chain {index} is clocked by {' then '.join(domains)}, "
                            f"not {' then '.join(expected_domains[index])}")
        if fnmatch.fnmatchcase(plain(chain[-1]), first_stage):
            problems.append(f"chain {index} ends on the synchronizer stage {plain(chain[-1])}")

    missing = scan_flops - chained
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain")
    for latch in sorted(latches - latched):
        problems.append(f"latch {plain(latch)} is in no chain")
    if lengths:
        balance = max(lengths) / min(lengths) - 1.0
        if balance > SCAN_BALANCE:
            problems.append(f"{BALANCE_PROBLEM} {100 * balance:.1f} %")
    else:
        balance = 0.0

    enable_loads = {}
    for flop in scan_flops:
        net = netlist.net_of.get((flop, "SE"))
        if net is None:
            problems.append(f"{plain(flop)} has no scan enable")
            continue
        enable_loads[net] = enable_loads.get(net, 0) + 1
    for net in enable_loads:
        if netlist.source(net) != "scan_en":
            problems.append(f"scan enable net {plain(net)} comes from {netlist.source(net)}")
            break
    widest = max(enable_loads.values()) if enable_loads else 0
    if widest > fanout:
        problems.append(f"a scan enable net drives {widest} flops, over {fanout}")

    detail = (f"{len(lengths)} chains of {min(lengths or [0])} to {max(lengths or [0])} flops "
              f"({100 * balance:.1f} %), {len(scan_flops)} scan flops, {len(latched)} lockup latches, "
              f"scan enable on {len(enable_loads)} nets of at most {widest}")
    return problems, detail


def check_spares(settings, placed, masters):
    problems = []
    netlist = Netlist(placed, masters)
    groups = {}
    cells = 0
    for name, component in placed.components.items():
        master = masters[component["master"]]
        if master.kind == "BLOCK" or any(master.name.startswith(kind) for kind in PHYSICAL_ONLY):
            continue
        cells += 1
        match = SPARE_GROUP.match(plain(name))
        if match:
            groups.setdefault(match.group(1), []).append(name)
    if not groups:
        return ["no spare cell group"], "no spares"
    spares = sum(len(members) for members in groups.values())
    share = 100.0 * spares / cells
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        problems.append(f"spares are {share:.2f} % of the cells, not {SPARE_SHARE[0]} to {SPARE_SHARE[1]} %")

    # Every group has two flops of each of its domains and one tie, which
    # holds every input of its gates and the flops' data
    boxes = []
    domains = {}
    spare_flops = []
    for group, members in sorted(groups.items()):
        ties = [member for member in members if masters[placed.components[member]["master"]].name.startswith("TIELO")]
        flops = [member for member in members if masters[placed.components[member]["master"]].is_scan_flop()]
        if len(ties) != 1:
            problems.append(f"{group} has {len(ties)} tie cells")
            continue
        tie_net = netlist.net_of.get((ties[0], "L"))
        by_root = {}
        for flop in flops:
            root = netlist.source(netlist.net_of.get((flop, "CLK")), through_clock_gates=True)
            by_root.setdefault(root, []).append(flop)
            spare_flops.append((flop, root))
        if not flops:
            problems.append(f"{group} has no flops")
        for root, clocked in sorted(by_root.items()):
            if len(clocked) != SPARE_FLOPS:
                plural = "" if len(clocked) == 1 else "s"
                problems.append(f"{group} has {len(clocked)} flop{plural} on {root}, not {SPARE_FLOPS}")
        domains[group] = set(by_root)
        for member in members:
            master = masters[placed.components[member]["master"]]
            for pin in master.signal_pins("INPUT"):
                if member in flops and pin in ("CLK", "SI", "SE"):
                    continue
                if tie_net is None or netlist.net_of.get((member, pin)) != tie_net:
                    problems.append(f"{plain(member)}/{pin} is not on its group's tie")
        member_boxes = [placed_box(placed, masters, member) for member in members]
        boxes.append((min(box[0] for box in member_boxes), min(box[1] for box in member_boxes),
                      max(box[2] for box in member_boxes), max(box[3] for box in member_boxes)))

    # Reach, sampled along every fourth row outside the hard blockages
    rows = sorted(placed.rows, key=lambda row: (row[2], row[1]))
    row_ys = sorted({row[2] for row in rows})
    step = dbu(placed, SAMPLE_STEP)
    worst = 0.0
    worst_point = None
    for row_y in row_ys[::SAMPLE_ROWS]:
        for site, x0, y0, width in rows:
            if y0 != row_y:
                continue
            for x in range(x0, x0 + width, step):
                if any(left <= x < right and bottom <= y0 < top for left, bottom, right, top in placed.blockages):
                    continue
                nearest = min(((max(box[0] - x, 0, x - box[2]) ** 2 + max(box[1] - y0, 0, y0 - box[3]) ** 2) ** 0.5
                               for box in boxes), default=float("inf"))
                if nearest > worst:
                    worst, worst_point = nearest, (x, y0)
    worst = microns(placed, worst)
    if worst > SPARE_REACH:
        problems.append(f"the point ({microns(placed, worst_point[0]):.2f}, {microns(placed, worst_point[1]):.2f}) "
                        f"is {worst:.1f} um from the nearest spare group, over {SPARE_REACH} um")

    # Registers within reach of a spare flop of their domain, measured
    # between cell centres
    def centre(name):
        box = placed_box(placed, masters, name)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    spare_names = {flop for flop, _ in spare_flops}
    spare_centres = {}
    for flop, root in spare_flops:
        spare_centres.setdefault(root, []).append(centre(flop))
    farthest = {}
    for name, component in placed.components.items():
        if name in spare_names or not masters[component["master"]].is_scan_flop():
            continue
        root = netlist.source(netlist.net_of.get((name, "CLK")), through_clock_gates=True)
        x, y = centre(name)
        distances = [((x - sx) ** 2 + (y - sy) ** 2) ** 0.5 for sx, sy in spare_centres.get(root, [])]
        distance = microns(placed, min(distances, default=float("inf")))
        farthest.setdefault(root, []).append((distance, name, x, y))
    for root, registers in sorted(farthest.items()):
        beyond = sum(1 for distance, *_ in registers if distance > SPARE_REACH)
        if beyond:
            distance, name, x, y = max(registers)
            problems.append(f"{beyond} of {len(registers)} {root} registers lie over {SPARE_REACH} um from a "
                            f"{root} spare flop, the farthest {plain(name)} at ({microns(placed, x):.2f}, "
                            f"{microns(placed, y):.2f}) {distance:.1f} um")

    # Revision ties in pairs, the partner beside the tie in use
    pairs = {}
    for name in placed.components:
        match = REVISION_TIE.match(plain(name))
        if match:
            pairs.setdefault(match.group(1), {})[match.group(2)] = name
    if len(pairs) != REVISION_BITS:
        problems.append(f"{len(pairs)} revision tie pairs, {REVISION_BITS} expected")
    for prefix, pair in sorted(pairs.items()):
        if set(pair) != {"used", "partner"}:
            problems.append(f"{prefix} lacks a tie of the pair")
            continue
        used = placed_box(placed, masters, pair["used"])
        partner = placed_box(placed, masters, pair["partner"])
        gap = microns(placed, max(partner[0] - used[2], used[0] - partner[2], partner[1] - used[3],
                                  used[1] - partner[3], 0))
        if gap > REVISION_GAP:
            problems.append(f"{prefix}: the partner tie stands {gap:.2f} um from the tie in use")

    flop_groups = ", ".join(f"{sum(1 for roots in domains.values() if root in roots)} on {root}"
                            for root in sorted(set().union(*domains.values())))
    reach = ", ".join(f"{root} {max(registers)[0]:.1f} um" for root, registers in sorted(farthest.items()))
    detail = (f"{len(groups)} groups of {spares} cells ({share:.2f} % of {cells}), flops in {flop_groups}, "
              f"farthest point {worst:.1f} um from a group, farthest register from a spare flop of its domain "
              f"{reach}, {len(pairs)} revision tie pairs")
    return problems, detail


def check_layers(settings, placed):
    problems = []
    signal = settings["signal_layers"]
    clock = settings["clock_layers"]
    if len(signal) != 2 or layer_number(signal[1]) != SIGNAL_TOP_LAYER or layer_number(signal[0]) < 1:
        problems.append(f"signal layers {signal}")
    if len(clock) != 2 or layer_number(clock[1]) > SIGNAL_TOP_LAYER or layer_number(clock[0]) < 1:
        problems.append(f"clock layers {clock}")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        if layer_number(single(settings, name)) > SIGNAL_TOP_LAYER:
            problems.append(f"{name} is {single(settings, name)}")
    for name, pin in placed.pins.items():
        supply = pin["use"] in ("POWER", "GROUND") or pin["net"] in SUPPLY_NETS
        for layer in pin["layers"]:
            if supply and layer not in SUPPLY_ONLY_LAYERS:
                problems.append(f"supply pin {plain(name)} on {layer}")
            if not supply and layer_number(layer) > SIGNAL_TOP_LAYER:
                problems.append(f"pin {plain(name)} on {layer}")
    for net, layers in placed.net_layers.items():
        high = sorted(layer for layer in layers if layer_number(layer) > SIGNAL_TOP_LAYER)
        if high:
            problems.append(f"net {plain(net)} routed on {high}")
    for net, layers in placed.special_layers.items():
        if net in SUPPLY_NETS:
            if not SUPPLY_ONLY_LAYERS <= layers:
                problems.append(f"{net} has no straps on {sorted(SUPPLY_ONLY_LAYERS - layers)}")
        elif layers & SUPPLY_ONLY_LAYERS:
            problems.append(f"special net {plain(net)} on {sorted(layers & SUPPLY_ONLY_LAYERS)}")
    for net in SUPPLY_NETS:
        if net not in placed.special_layers:
            problems.append(f"no special net {net}")
    return problems, f"signals {signal[0]} to {signal[-1]}, supply on {sorted(SUPPLY_ONLY_LAYERS)}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Holds a layout and its settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the settings' own)")
    parser.add_argument("--pending", default=PENDING, help="open items; a listed own key turns its miss into OPEN")
    arguments = parser.parse_args()

    checks = [
        ("utilization", lambda: check_utilization(settings, floorplan, masters, sites)),
        ("keepouts", lambda: check_keepouts(settings, placed, masters, sites)),
        ("pin_sides", lambda: check_pins(settings, placed)),
        ("macros", lambda: check_macros(settings, placed, masters, sites)),
        ("scan", lambda: check_scan(settings, placed, masters)),
        ("spares", lambda: check_spares(settings, placed, masters)),
        ("layers", lambda: check_layers(settings, placed)),
    ]
    failed = 0
    listed = listed_keys(arguments.pending)
    try:
        settings = read_settings(arguments.settings)
        lefs = arguments.lef or settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
        masters, sites = read_lefs(lefs)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1
    for name, check in checks:
        try:
            problems, detail = check()
        except (CheckError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            problems, detail = [f"could not run: {error!r}"], ""
        if name == "scan" and problems and "scan_chain_balance" in listed \
                and all(problem.startswith(BALANCE_PROBLEM) for problem in problems):
            print(f"OPEN {name}: {detail}, listed in signoff/pending as scan_chain_balance")
        elif problems:
            failed += 1
            print(f"FAIL {name}: {detail}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            print(f"PASS {name}: {detail}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
