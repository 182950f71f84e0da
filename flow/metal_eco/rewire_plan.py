#!/usr/bin/env python3
# ============================================================================
# rewire_plan.py
# Spare and tie cell connections of the metal-only rehearsal
# ============================================================================

import argparse
import gzip
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gate_netlist import Netlist  # noqa: E402

STATUS_ADDRESS = 0x2B
LAST_MAPPED    = 0x2D
IDENT_ADDRESS  = 0x2C
COMMIT_ADDRESS = 0x2A
LAST_STAGING   = 0x29
KIND_READ      = 0
KIND_WRITE     = 1

FLAG_MASTER = "SDFHx1"
REPEATER_MASTER = "BUFx2"
# A spare BUFx2 drove 89 um to one gate within the slew limit on release
# 1.3, and 158 um left 347 ps at the gate on release 1.4
REPEATER_SPAN = 90.0
FLAG_REGISTER = "u_ring_node.write_refused_flag"
FLAG_CLOCK = "ring_clk"
READ_REGISTER = r"u_ring_node\.ring_out_data\[11\]"
REGISTERS = {
    "request":     r"u_ring_node\.commit_request",
    "acknowledge": r"u_ring_node\.u_acknowledge_sync\.second_stage",
    "reset":       r"u_ring_reset\.g_retimed\.third_stage",
}
REVISION_TIE = re.compile(r"^u_ring_node\.g_revision\[(\d)\]\.u_tie\.g_(high|low)\.u_(used|partner)$")


class PlanError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Plan the rehearsal's rewiring of spare and tie cells.")
    parser.add_argument("--netlist", required=True, help="routed netlist of the release")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--rtl", required=True, help="patched ring node, for the new revision")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--out", required=True, help="Tcl plan for the rewiring stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--names", required=True, help="spare flops and the RTL registers they hold")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Cells and layout
# ----------------------------------------------------------------------------
class Library:
    """Pin directions and output functions from Liberty."""

    def __init__(self, paths):
        self.pins = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        pin = None
                        self.pins.setdefault(cell, {})
                        continue
                    if re.match(r"\s*(pg_pin|bus|bundle)\s*\(", line):
                        pin = None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match and cell:
                        pin = match.group(1)
                        self.pins[cell].setdefault(pin, ["input", None])
                        continue
                    match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if match and cell and pin:
                        self.pins[cell][pin][0] = match.group(1)
                        continue
                    match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                    if match and cell and pin:
                        self.pins[cell][pin][1] = match.group(1)

    def directions(self, cell):
        if cell not in self.pins:
            return None
        return {pin: entry[0] for pin, entry in self.pins[cell].items()}

    def function(self, cell, pin):
        return self.pins[cell][pin][1]


def read_locations(path):
    """Lower-left corner of every component, in microns, by plain name."""
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not locations:
        raise PlanError(f"no components in {path}")
    return locations


def read_revision(path):
    match = re.search(r"REVISION\s*=\s*8'h([0-9A-Fa-f]{2})", Path(path).read_text())
    if not match:
        raise PlanError(f"no REVISION in {path}")
    return int(match.group(1), 16)


# ----------------------------------------------------------------------------
# Evaluation over ring packets
# ----------------------------------------------------------------------------
# Every net of the ring node is evaluated at once over all packets that can
# reach the node (address, hop, kind, valid), with the commit request, its
# acknowledge, the ring reset and the new flag in every combination. Each
# value is an integer holding one bit a case. Other registers take random
# values, so that a net that depends on them matches no target.
class Cases:
    def __init__(self):
        self.rows = []
        for address in range(64):
            for hop in (0, 1, 2, 4):
                for kind in range(4):
                    for valid in (0, 1):
                        for request in (0, 1):
                            for acknowledge in (0, 1):
                                for reset in (0, 1):
                                    for flag in (0, 1):
                                        self.rows.append((address, hop, kind, valid, request,
                                                          acknowledge, reset, flag))
        self.mask = (1 << len(self.rows)) - 1

    def pack(self, test):
        value = 0
        for index, row in enumerate(self.rows):
            if test(*row):
                value |= 1 << index
        return value

    def invert(self, value):
        return ~value & self.mask


def python_function(text):
    return text.replace("!", " ~").replace("*", "&").replace("+", "|").strip()


class Evaluator:
    def __init__(self, netlist, library, cases, fixed, seed=1):
        self.netlist = netlist
        self.library = library
        self.cases = cases
        self.values = dict(fixed)
        self.values["1'b0"] = 0
        self.values["1'b1"] = cases.mask
        self.random = random.Random(seed)
        self.compiled = {}

    def leaf(self, net):
        self.values[net] = self.random.getrandbits(len(self.cases.rows))
        return self.values[net]

    def gate(self, cell, pin, inputs):
        """Value of an output pin for input values given by pin name."""
        function = self.library.function(cell, pin)
        if function.strip() in ("0", "1"):
            return self.cases.mask if function.strip() == "1" else 0
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile(python_function(function), cell, "eval")
        return eval(self.compiled[key], {}, inputs) & self.cases.mask

    def combinational(self, instance, pin):
        cell = self.netlist.cell(instance)
        function = self.library.function(cell, pin) if cell in self.library.pins else None
        return function is not None and "IQ" not in function

    def value(self, net, overrides=None, memo=None):
        if overrides is None and net in self.values:
            return self.values[net]
        if memo is not None and net in memo:
            return memo[net]
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] in ("PORT", "ASSIGN") or not self.combinational(*driver):
            if driver is not None and driver[0] == "ASSIGN":
                result = self.value(driver[1], overrides, memo)
            else:
                result = self.values[net] if net in self.values else self.leaf(net)
        else:
            instance, pin = driver
            cell = self.netlist.cell(instance)
            function = self.library.function(cell, pin)
            inputs = {}
            for other in self.netlist.instances[instance][1]:
                if other != pin and re.search(rf"\b{other}\b", function):
                    if overrides and (instance, other) in overrides:
                        inputs[other] = overrides[(instance, other)]
                    else:
                        inputs[other] = self.value(self.netlist.net(instance, other), overrides, memo)
            result = self.gate(cell, pin, inputs)
        if overrides is None:
            self.values[net] = result
        elif memo is not None:
            memo[net] = result
        return result


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def find_instance(netlist, pattern, pin="QN"):
    found = [name for name in netlist.instances if re.match(pattern + r"(\$|$)", name)
             and netlist.net(name, pin) is not None]
    if len(found) != 1:
        raise PlanError(f"{len(found)} registers match {pattern}")
    return found[0]


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def clock_port(netlist, instance):
    """The clock port that a flop's clock pin traces back to, through
    buffers, inverters and the clock pin of clock gates."""
    net = netlist.net(instance, "CLK")
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PORT":
            return net
        cell_pins = netlist.instances[driver[0]][1]
        inputs = [pin for pin in cell_pins if pin != driver[1]]
        if "CLK" in cell_pins:
            net = netlist.net(driver[0], "CLK")
        elif len(inputs) == 1:
            net = netlist.net(driver[0], inputs[0])
        else:
            return None
    return None


class Planner:
    def __init__(self, arguments):
        self.library = Library(arguments.lib)
        self.netlist = Netlist(arguments.netlist)
        self.netlist.connect(self.library)
        self.locations = read_locations(arguments.def_file)
        self.revision = read_revision(arguments.rtl)
        self.reach = arguments.reach
        self.cases = Cases()
        self.connections = []
        self.spares = []
        self.taken = set()
        self.lines = []

    # Ring packets and the register states as case values
    def setup(self):
        cases = self.cases
        fixed = {"scan_en": 0, "scan_mode": 0}
        for bit in range(6):
            fixed[f"ring_in_addr[{bit}]"] = cases.pack(lambda a, h, k, v, r, c, s, f, b=bit: a >> b & 1)
        for bit in range(3):
            fixed[f"ring_in_hop[{bit}]"] = cases.pack(lambda a, h, k, v, r, c, s, f, b=bit: h >> b & 1)
        for bit in range(2):
            fixed[f"ring_in_kind[{bit}]"] = cases.pack(lambda a, h, k, v, r, c, s, f, b=bit: k >> b & 1)
        fixed["ring_in_valid"] = cases.pack(lambda a, h, k, v, r, c, s, f: v)
        states = {"request": 4, "acknowledge": 5, "reset": 6}
        for role, pattern in REGISTERS.items():
            name = find_instance(self.netlist, pattern)
            fixed[self.netlist.net(name, "QN")] = cases.pack(
                lambda *row, index=states[role]: not row[index])
        self.evaluator = Evaluator(self.netlist, self.library, cases, fixed)

        # The request decode of the ring node, as the specification gives it
        pack = cases.pack
        request_here = pack(lambda a, h, k, v, r, c, s, f: v and h == 0 and k in (KIND_READ, KIND_WRITE))
        self.read_here = request_here & pack(lambda a, h, k, v, r, c, s, f: k == KIND_READ)
        self.write_here = request_here & pack(lambda a, h, k, v, r, c, s, f: k == KIND_WRITE)
        self.released = pack(lambda a, h, k, v, r, c, s, f: s)
        self.status = pack(lambda a, h, k, v, r, c, s, f: a == STATUS_ADDRESS)
        self.flag = pack(lambda a, h, k, v, r, c, s, f: f)
        refused = pack(lambda a, h, k, v, r, c, s, f: a > LAST_MAPPED or a == IDENT_ADDRESS
                       or ((r or c) and (a <= LAST_STAGING or a == LAST_MAPPED or a == COMMIT_ADDRESS)))
        self.refused_write = self.write_here & refused
        self.write_enable = self.write_here & cases.invert(refused) & self.released
        self.clear = self.write_enable & self.status

    # Existing nets by function
    def tap(self, role, target, near, either=False):
        """The net of the target's function, or with either its complement,
        whose driver lies nearest."""
        wanted = {target: True}
        if either:
            wanted[self.cases.invert(target)] = False
        best = None
        for net, (instance, pin) in self.netlist.driver.items():
            if instance in ("PORT", "ASSIGN") or instance not in self.locations:
                continue
            value = self.evaluator.value(net)
            if value not in wanted:
                continue
            spot = self.locations[instance]
            if best is None or distance(spot, near) < best[0]:
                best = (distance(spot, near), net, instance, pin, wanted[value])
        if best is None:
            raise PlanError(f"no net of the ring node carries {role}")
        reach, net, instance, pin, positive = best
        role = role if positive else f"not {role}"
        self.lines.append(f"  {role:<18} {instance}/{pin} ({net}), {reach:.1f} um from the group")
        return {"kind": "tap", "instance": instance, "pin": pin, "net": net, "role": role, "positive": positive}

    def reach_tap(self, role, target, near):
        """A tap whose driver lies beyond the reach of the group comes through
        a spare buffer of the group nearest that driver, because the long
        branch would otherwise slow every load of the tapped net."""
        source = self.tap(role, target, near)
        spot = self.locations[source["instance"]]
        if distance(spot, near) <= self.reach:
            return source
        name, group = self.spare(REPEATER_MASTER, spot, None)
        self.spares.append({"instance": name, "group": group, "cell": self.netlist.cell(name),
                            "role": f"{role} repeater", "inputs": {"A": source}, "repeater": True})
        self.connections.append((name, "A", source))
        self.lines.append(f"  {'':<18} repeated by {name}, group {group}, "
                          f"{distance(self.locations[name], spot):.1f} um from its driver")
        repeated = {"kind": "spare", "instance": name, "pin": "Y", "role": f"{role} repeated"}

        # Further repeaters halfway to the group while a span is too long
        while distance(self.locations[name], near) > REPEATER_SPAN:
            start = self.locations[name]
            middle = ((start[0] + near[0]) / 2, (start[1] + near[1]) / 2)
            name, group = self.spare(REPEATER_MASTER, middle, None)
            self.spares.append({"instance": name, "group": group, "cell": self.netlist.cell(name),
                                "role": f"{role} repeater", "inputs": {"A": repeated}, "repeater": True})
            self.connections.append((name, "A", repeated))
            self.lines.append(f"  {'':<18} repeated again by {name}, group {group}, "
                              f"{distance(self.locations[name], start):.1f} um on")
            repeated = {"kind": "spare", "instance": name, "pin": "Y", "role": f"{role} repeated"}
        return repeated

    # Spare cells
    def spare(self, master, near, group_first):
        candidates = []
        for name in self.netlist.instances:
            match = re.match(r"^spare_g(\d+)_", name)
            if not match or name in self.taken:
                continue
            cell = self.netlist.cell(name)
            if not cell.startswith(master + "_"):
                continue
            if master == FLAG_MASTER and clock_port(self.netlist, name) != FLAG_CLOCK:
                continue
            group = int(match.group(1))
            rank = (0 if group == group_first else 1, distance(self.locations[name], near))
            candidates.append((rank, name, group))
        if not candidates:
            raise PlanError(f"no spare {master} left")
        rank, name, group = min(candidates)
        self.taken.add(name)
        return name, group

    def add_gate(self, master, inputs, role):
        """A spare gate, from the flag's group where it has one, with its
        inputs taken from the sources given by pin."""
        name, group = self.spare(master, self.locations[self.flag_flop], self.flag_group)
        cell = self.netlist.cell(name)
        self.spares.append({"instance": name, "group": group, "cell": cell, "role": role, "inputs": inputs})
        for pin, source in inputs.items():
            self.connections.append((name, pin, source))
        return {"kind": "spare", "instance": name, "pin": "Y", "role": role}

    # The change
    def plan_flag(self):
        read_register = find_instance(self.netlist, READ_REGISTER)

        # The injection point: a pin in the read path of STATUS bit 11 that
        # holds one value on every STATUS read and, forced to the other,
        # makes the register take a 1 wherever the reset is released
        pin, polarity = self.injection_pin(read_register)
        self.injection = pin

        flop, group = self.spare(FLAG_MASTER, self.locations[pin[0]], None)
        self.flag_flop, self.flag_group = flop, group
        self.spares.append({"instance": flop, "group": group, "cell": self.netlist.cell(flop),
                            "role": "flag register", "inputs": {}})
        group_spot = self.locations[flop]
        self.lines.append(f"  flag register      {flop}, group {group}, a leaf of the {FLAG_CLOCK} tree")
        self.lines.append(f"  read injection     {pin[0]}/{pin[1]}, {distance(self.locations[pin[0]], group_spot):.1f} um "
                          f"from the group, forced to {1 - polarity} on a STATUS read with the flag set")

        cases = self.cases
        ring_reset = self.tap("ring reset", cases.invert(self.released), group_spot)
        clear = self.reach_tap("STATUS clear", self.clear, group_spot)
        no_refusal = self.reach_tap("no refused write", cases.invert(self.refused_write) & self.released, group_spot)
        not_status = self.tap("not STATUS", cases.invert(self.status), group_spot)
        read_here = self.tap("read here", self.read_here, group_spot, either=True)
        flag_out = {"kind": "spare", "instance": flop, "pin": "QN", "role": "flag, inverted"}

        # Next flag: set by a refused write, kept until a STATUS clear,
        # cleared in reset
        keep = self.add_gate("NOR2x1", {"A": clear, "B": ring_reset}, "keep")
        drop = self.add_gate("INVx1", {"A": keep}, "drop")
        next_flag = self.add_gate("OAI22x1", {"A1": no_refusal, "A2": ring_reset, "B1": drop, "B2": flag_out},
                                  "next flag")
        self.connections.append((flop, "D", next_flag))

        # STATUS read, in the form that the injection pin and the polarity
        # of the nearest read decode call for
        old = {"kind": "tap", "net": self.netlist.net(*pin), "role": "read path"}
        old.update(self.driver_of(old["net"]))
        status_flag = self.add_gate("NOR2x1", {"A": not_status, "B": flag_out}, "STATUS flag")
        if polarity == 1 and read_here["positive"]:
            old_inverted = self.add_gate("INVx1", {"A": old}, "read path, inverted")
            read = self.add_gate("AOI22x1", {"A1": status_flag, "A2": read_here,
                                                    "B1": old_inverted, "B2": old_inverted}, "read path")
        elif polarity == 1:
            no_status_flag = self.add_gate("INVx1", {"A": status_flag}, "no STATUS flag")
            read = self.add_gate("AO22x1", {"A1": old, "A2": no_status_flag,
                                                   "B1": old, "B2": read_here}, "read path")
        elif read_here["positive"]:
            read = self.add_gate("AO22x1", {"A1": old, "A2": old, "B1": status_flag, "B2": read_here},
                                 "read path")
        else:
            no_status_flag = self.add_gate("INVx1", {"A": status_flag}, "no STATUS flag")
            status_read = self.add_gate("NOR2x1", {"A": no_status_flag, "B": read_here}, "STATUS read")
            read = self.add_gate("AO22x1", {"A1": old, "A2": old, "B1": status_read, "B2": status_read},
                                 "read path")
        self.connections.append((pin[0], pin[1], read))
        self.read_register = read_register

    def driver_of(self, net):
        instance, pin = self.netlist.driver[net]
        return {"instance": instance, "pin": pin}

    def injection_pin(self, register):
        evaluator = self.evaluator
        cases = self.cases
        data = self.netlist.net(register, "D")
        before = evaluator.value(data)
        on_read = self.read_here & self.status
        if before & on_read:
            raise PlanError("STATUS bit 11 does not read 0 in the release")
        cone = []
        stack = [data]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] in ("PORT", "ASSIGN") or not evaluator.combinational(*driver):
                continue
            instance, output = driver
            for pin, nets in self.netlist.instances[instance][1].items():
                if pin != output and len(nets) == 1:
                    cone.append((instance, pin))
                    stack.append(nets[0])
        found = []
        for instance, pin in cone:
            value = evaluator.value(self.netlist.net(instance, pin))
            held = value & on_read
            if held not in (0, on_read):
                continue
            polarity = 1 if held else 0
            forced = (value & cases.invert(on_read)) | (0 if polarity else on_read)
            after = evaluator.value(data, {(instance, pin): forced}, {})
            if after & cases.invert(on_read) != before & cases.invert(on_read):
                continue
            if after & on_read != self.released & on_read:
                continue
            if instance not in self.locations:
                continue
            found.append((instance, pin, polarity))
        if not found:
            raise PlanError("no pin of the read path of STATUS bit 11 takes the flag")
        flops = [self.locations[name] for name in self.netlist.instances
                 if name.startswith("spare_g") and self.netlist.cell(name).startswith(FLAG_MASTER + "_")
                 and clock_port(self.netlist, name) == FLAG_CLOCK]
        best = min(found, key=lambda item: (min(distance(self.locations[item[0]], spot) for spot in flops),
                                            item[2] == 1))
        return (best[0], best[1]), best[2]

    def plan_revision(self):
        ties = {}
        for name in self.netlist.instances:
            match = REVISION_TIE.match(name)
            if match:
                ties.setdefault(int(match.group(1)), {})[match.group(3)] = (name, match.group(2))
        if sorted(ties) != list(range(8)) or any(len(pair) != 2 for pair in ties.values()):
            raise PlanError("the eight revision tie pairs are not all in the netlist")
        self.revision_moves = []
        for bit, pair in sorted(ties.items()):
            used, level = pair["used"]
            partner, _ = pair["partner"]
            if (level == "high") == bool(self.revision >> bit & 1):
                continue
            output = "H" if level == "high" else "L"
            partner_output = "L" if level == "high" else "H"
            net = self.netlist.net(used, output)
            loads = [load for load in self.netlist.loads.get(net, []) if load[0] != "PORT"]
            if not loads:
                raise PlanError(f"revision bit {bit}: {used} drives nothing")
            for instance, pin in loads:
                source = {"kind": "spare", "instance": partner, "pin": partner_output,
                          "role": f"revision bit {bit}"}
                self.connections.append((instance, pin, source))
                self.revision_moves.append((bit, instance, pin, used, partner,
                                            distance(self.locations[partner], self.locations[instance])))

    # Check of the planned logic
    def check(self):
        """The rewired ring node against the change, over every case."""
        evaluator = self.evaluator
        cases = self.cases
        new_values = {}
        flop = self.flag_flop

        def source_value(source):
            if source["kind"] == "tap":
                return evaluator.value(source["net"])
            if source["instance"] == flop:
                return cases.invert(self.flag)
            key = (source["instance"], source["pin"])
            if key not in new_values:
                cell = self.netlist.cell(source["instance"])
                inputs = {pin: 0 for pin, direction in self.library.directions(cell).items()
                          if direction == "input"}
                inputs.update({pin: source_value(item) for instance, pin, item in self.connections
                               if instance == source["instance"]})
                new_values[key] = evaluator.gate(cell, source["pin"], inputs)
            return new_values[key]

        next_flag = next(source for instance, pin, source in self.connections if instance == flop and pin == "D")
        want = self.released & cases.invert(self.clear) & (self.flag | self.refused_write)
        if source_value(next_flag) != want:
            raise PlanError("the planned flag logic is not the change")
        read = next(source for instance, pin, source in self.connections
                    if (instance, pin) == self.injection)
        data = self.netlist.net(self.read_register, "D")
        before = evaluator.value(data)
        after = evaluator.value(data, {self.injection: source_value(read)}, {})
        if after != before | (self.released & self.read_here & self.status & self.flag):
            raise PlanError("the planned read of STATUS bit 11 is not the change")
        for bit, instance, pin, used, partner, reach in self.revision_moves:
            source = next(item for load, load_pin, item in self.connections if (load, load_pin) == (instance, pin))
            value = evaluator.gate(self.netlist.cell(source["instance"]), source["pin"], {})
            if value != (cases.mask if self.revision >> bit & 1 else 0):
                raise PlanError(f"revision bit {bit} does not take its new value")

    # Output
    def write(self, out, report, names):
        lines = [
            "# Rewiring of the metal-only rehearsal, written by flow/metal_eco/rewire_plan.py",
            "# Each entry: instance, pin, and the instance and output pin whose net it takes",
            "set metal_connections {",
        ]
        for instance, pin, source in self.connections:
            if source["kind"] == "tap" and source["instance"] is None:
                raise PlanError(f"{instance}/{pin} has no source")
            lines.append(f"  {{{{{instance}}} {pin} {{{source['instance']}}} {source['pin']}}}")
        lines.append("}")
        Path(out).write_text("\n".join(lines) + "\n")
        Path(names).write_text(f"{self.flag_flop} {FLAG_REGISTER}\n")

        table = ["Spare cells", "",
                 f"{'cell':<26} {'group':>5}  {'role':<20} {'inputs':<54} {'load':<40} {'to load':>8}"]
        worst = 0.0
        short = []
        for spare in self.spares:
            loads = [(instance, pin) for instance, pin, source in self.connections
                     if source["kind"] == "spare" and source["instance"] == spare["instance"]]
            reaches = [distance(self.locations[spare["instance"]], self.locations[instance]) for instance, _ in loads]
            far = max(reaches) if reaches else 0.0
            if spare.get("repeater") and spare["inputs"]["A"]["kind"] == "tap":
                far = distance(self.locations[spare["instance"]], self.locations[spare["inputs"]["A"]["instance"]])
            worst = max(worst, far)
            if far > self.reach:
                short.append(f"{spare['cell']} for {spare['role']} ({spare['instance']}, {far:.1f} um from its load)")
            inputs = " ".join(f"{pin}={self.describe(source)}" for pin, source in spare["inputs"].items()) or "-"
            load_text = " ".join(f"{instance}/{pin}" for instance, pin in loads)
            table.append(f"{spare['instance']:<26} {spare['group']:>5}  {spare['role']:<20} {inputs:<54} "
                         f"{load_text:<40} {far:>6.1f} um")
        table += ["", "Revision", ""]
        for bit, instance, pin, used, partner, reach in self.revision_moves:
            table.append(f"  bit {bit}: {instance}/{pin} from {used} to {partner}, {reach:.1f} um")
        table += ["", "Existing nets taken", ""] + self.lines
        table += ["", f"new revision 0x{self.revision:02X}",
                  f"connections changed {len(self.connections)}",
                  f"farthest load of a spare cell {worst:.1f} um (reach {self.reach:.1f} um)"]
        if short:
            table.append("cells beyond the reach of their loads: " + "; ".join(short))
        else:
            table.append("every spare cell lies within the reach of its loads")
        Path(report).write_text("\n".join(table) + "\n")
        print("\n".join(table))

    def describe(self, source):
        if source["kind"] == "tap":
            return source["role"].replace(" ", "_")
        return source["role"].replace(" ", "_").replace(",", "")


def main():
    arguments = parse_arguments()
    sys.setrecursionlimit(20000)
    try:
        planner = Planner(arguments)
        planner.setup()
        planner.plan_flag()
        planner.plan_revision()
        planner.check()
        planner.write(arguments.out, arguments.report, arguments.names)
    except PlanError as error:
        sys.exit(f"rewire_plan: {error}")


if __name__ == "__main__":
    main()
