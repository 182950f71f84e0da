#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power breakdown of a sign-off power check
# ============================================================================

import argparse
import bisect
import gzip
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

# Accesses per slot of two cycles at stride 1: one write and two reads
PLANNED_ACCESSES_PER_SLOT = 3
SLOT_CYCLES = 2

TOLERANCE = 0.001
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SCALE = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0,
         "ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "uf": 1e-6,
         "uv": 1e-6, "mv": 1e-3, "v": 1.0}

UNITS = [
    (r"u_row_memory\.", "row memory"),
    (r"u_stream_ingress\.", "stream ingress"),
    (r"u_sequencer\.", "sequencer"),
    (r"u_window_crossbar\.", "window crossbar"),
    (r"g_lane\[\d+\]\.u_channel_lane\.", "channel lanes"),
    (r"g_lane\[\d+\]\.u_requantizer\.", "requantizers"),
    (r"u_output_buffer\.", "output buffer"),
    (r"u_ring_node\.", "ring node"),
    (r"u_config_active\.", "active configuration"),
    (r"u_\w+_reset\.", "reset synchronizers"),
    (r"spare_", "spare cells"),
    (r"scan_", "scan"),
    (r"(FILLER|TAP|PHY_EDGE_ROW)", "fill, decap and taps"),
]
CLOCK_TREE = "clock tree"
TOP_LEVEL = "top level"

LINES = [
    ("sram_clock", "SRAM clock pins"),
    ("sram_other", "SRAM other pins and leakage"),
    ("sram_fixed", "SRAM fixed power from the limits"),
    ("clock", "Clock network"),
    ("register", "Register internal"),
    ("combinational", "Combinational"),
    ("leakage", "Leakage of the standard cells"),
]
CLOCK_PARTS = [("tree", "tree buffers"), ("gates", "clock gates"), ("pins", "register clock pins")]

SOURCES = [
    "SRAM clock pins: each macro's clock pin energy in its Liberty (rise and fall tables at the "
    "pin's slews, averaged, times the probability of any when condition) times the pin's "
    "transition density in the sign-off's activity.",
    "SRAM other pins and leakage: the macros' rows of the sign-off's instance table less line 1, "
    "which leaves the internal power of the other pins, the switching power of the read data "
    "nets and the macros' leakage.",
    "SRAM fixed power: power.macro_mw of the limits for each macro instance, which the "
    "sign-off adds to its figure.",
    "Clock network: internal and switching power of the sign-off's clock group, the cells whose "
    "outputs carry a clock, plus the clock pin power of every register of the sequential group, "
    "found as in line 1 from the cells' Liberty at the sign-off's corner. Clock gates are the "
    "cells that their Liberty marks as integrated clock gates, and the other cells of the group "
    "are tree buffers.",
    "Register internal: internal and switching power of the sequential group less its clock "
    "pins, which leaves the data, scan and output pins' internal power and the switching "
    "power of the register outputs.",
    "Combinational: internal and switching power of every other cell of the instance table.",
    "Leakage: leakage of every cell but the macros, whose leakage is in line 2.",
]


class Failure(Exception):
    pass


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror or error}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")


# ============================================================================
# Sign-off folder
# ============================================================================
def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise Failure(f"{path} has no power check")
    if check.get("status") != "pass":
        raise Failure(f"{path}: the power check did not pass ({check.get('status')})")
    figures = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "workload_ns"):
        figure = check.get("figures", {}).get(name, {})
        if not isinstance(figure.get("value"), (int, float)):
            raise Failure(f"{path}: the power check has no figure {name}")
        figures[name] = figure["value"]
    run = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), None)
    if run is None:
        raise Failure(f"{path}: the power check has no item 'total'")
    window = next((note for note in check.get("notes", []) if note.startswith("activity is counted")), None)
    return report.get("name", "?"), figures, run, window


def read_power_script(folder):
    """The Liberty files of the sign-off's power session, moved to where the folder is now."""
    path = folder / "power" / "power.tcl"
    text = read_text(path)
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.M)
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not libraries:
        raise Failure(f"{path} does not set ::so::here and ::so::libs")
    old = str(Path(here.group(1)).parent)
    paths = []
    for library in re.findall(r'"([^"]+)"', libraries.group(1)):
        if library.startswith(old + "/"):
            library = str(folder) + library[len(old):]
        paths.append(library)
    if not paths:
        raise Failure(f"{path} names no Liberty file")
    macro_libraries = {path for path in paths if path.startswith(str(folder) + "/")}
    return paths, macro_libraries


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise Failure(f"{path}: the first line is not the column header {' '.join(INSTANCE_HEADER)}")
    instances = {}
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_HEADER):
            raise Failure(f"{path}:{number_of_line}: unparsed line '{line[:80]}'")
        values = [number(field, f"{path}:{number_of_line}") for field in fields[2:]]
        instances[fields[0]] = (fields[1], *values)
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_groups(folder):
    """The sign-off's group of each instance and its clocks, from the clock session's log."""
    path = folder / "power" / "clocks.log"
    groups = {}
    clocks = {}
    finished = False
    for number_of_line, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith(("[WARNING", "[INFO")) or not line.strip():
            continue
        group = re.match(r"^GROUP (\w+) (\S+)$", line)
        clock = re.match(r"^CLOCK (\S+) (\S+) (\d+)$", line)
        if group:
            groups[group.group(2)] = group.group(1)
        elif clock:
            clocks[clock.group(1)] = number(clock.group(2), f"{path}:{number_of_line}") * 1e9
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Failure(f"{path}:{number_of_line}: unparsed line '{line[:80]}'")
    if not finished:
        raise Failure(f"{path}: the clock session did not finish")
    if not groups:
        raise Failure(f"{path} lists no GROUP line")
    return groups, clocks


def read_activity(folder):
    """Transition density (per second) and duty of every pin, as the sign-off set them."""
    path = folder / "activity" / "activity.tcl"
    lines = read_text(path).splitlines()
    applying = next((index for index, line in enumerate(lines) if line.startswith("foreach")), len(lines))
    if "set_power_pin_activity" not in "\n".join(lines[applying:]):
        raise Failure(f"{path} never applies its activities")
    activity = {}
    for number_of_line, line in enumerate(lines[:applying], 1):
        entry = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if not entry:
            raise Failure(f"{path}:{number_of_line}: unparsed line '{line[:80]}'")
        name = re.sub(r"\\(.)", r"\1", entry.group(1))
        where = f"{path}:{number_of_line}"
        activity[name] = (number(entry.group(2), where), number(entry.group(3), where))
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def read_slews(path):
    slews = {}
    for number_of_line, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise Failure(f"{path}:{number_of_line}: unparsed line '{line[:80]}'")
        where = f"{path}:{number_of_line}"
        slews[fields[0].replace("\\", "")] = (number(fields[1], where), number(fields[2], where))
    if not slews:
        raise Failure(f"{path} lists no pin")
    return slews


def read_macro_power(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise Failure(f"{path} has no [power] macro_mw")
    return macro_mw


# ============================================================================
# Liberty
# ============================================================================
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\s+', re.S)
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)


class Group:
    __slots__ = ("kind", "names", "attributes", "groups")

    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def parse_liberty(text, where):
    # A simple attribute may end at its line instead of a semicolon
    tokens = []
    for token in LIBERTY_TOKEN.findall(text):
        if token[0].isspace():
            if "\n" in token:
                tokens.append("\n")
        elif not token.startswith("/*") and token != "\\\n":
            tokens.append(token)
    root = Group("", [])
    stack = [root]
    index = 0

    def skip_lines(position):
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        return position

    try:
        while index < len(tokens):
            token = tokens[index]
            if token in ("\n", ";"):
                index += 1
                continue
            if token == "}":
                stack.pop()
                index += 1
                if not stack:
                    raise Failure(f"{where}: unbalanced braces")
                continue
            following = skip_lines(index + 1)
            if tokens[following] == ":":
                end = following + 1
                while tokens[end] not in (";", "\n", "}"):
                    end += 1
                value = " ".join(tokens[following + 1:end]).strip('"')
                stack[-1].attributes.setdefault(token, []).append(value)
                index = end + 1 if tokens[end] != "}" else end
            elif tokens[following] == "(":
                end = tokens.index(")", following + 1)
                names = [item.strip('"') for item in tokens[following + 1:end] if item not in (",", "\n")]
                after = skip_lines(end + 1)
                if after < len(tokens) and tokens[after] == "{":
                    group = Group(token, names)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = after + 1
                else:
                    stack[-1].attributes.setdefault(token, []).append(names)
                    index = end + 1
            else:
                raise Failure(f"{where}: unparsed Liberty near '{' '.join(tokens[index:index + 4])}'")
    except (ValueError, IndexError):
        raise Failure(f"{where}: Liberty statement without its end")
    return root


class Library:
    def __init__(self, path, text):
        header = text[:CELL_START.search(text).start()] if CELL_START.search(text) else text
        self.path = path
        self.time = self.unit(header, r'time_unit\s*:\s*"?1\s*(\w+)"?')
        self.capacitance = self.unit(header, r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)")
        self.voltage = self.unit(header, r'voltage_unit\s*:\s*"?1\s*(\w+)"?')
        self.templates = {}
        for group in parse_liberty(header + "}", path).groups[0].groups:
            if group.kind in ("power_lut_template", "lu_table_template"):
                self.templates[group.names[0]] = group

    def unit(self, header, pattern):
        found = re.search(pattern, header)
        if not found or found.group(1).lower() not in SCALE:
            raise Failure(f"{self.path}: the library header has no unit matching {pattern}")
        return SCALE[found.group(1).lower()]


def read_cells(paths, wanted):
    """The Liberty of every wanted cell, as (library, cell group)."""
    cells = {}
    for path in paths:
        text = read_text(path)
        library = None
        starts = list(CELL_START.finditer(text))
        for position, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            library = library or Library(path, text)
            end = starts[position + 1].start() if position + 1 < len(starts) else text.rindex("}")
            parsed = parse_liberty(text[start.start():end], f"{path}, cell {name}")
            if len(parsed.groups) != 1 or parsed.groups[0].kind != "cell":
                raise Failure(f"{path}: cell {name} does not parse as one group")
            cells[name] = (library, parsed.groups[0])
    return cells


def pins_of(cell):
    """Every pin of a cell with its Liberty group, bus members as the bus."""
    pins = {}
    for group in cell.groups:
        if group.kind in ("pin", "bus", "bundle"):
            for name in group.names:
                pins[name] = group
    return pins


def table_value(library, table, slew, where):
    values = [number(value, where) for entry in table.attributes.get("values", [])
              for item in entry for value in item.replace("\\", "").split(",") if value.strip()]
    if not values:
        raise Failure(f"{where}: a power table without values")
    if len(values) == 1:
        return values[0]
    template = library.templates.get(table.names[0] if table.names else "")
    if template is None or template.attribute("variable_1") != "input_transition_time":
        raise Failure(f"{where}: a power table not indexed by input transition")
    index_entry = table.attributes.get("index_1") or template.attributes.get("index_1")
    if not index_entry:
        raise Failure(f"{where}: a power table without index_1")
    index = [number(value, where) for value in index_entry[0][0].split(",")]
    if len(index) != len(values):
        raise Failure(f"{where}: a power table of {len(values)} values on {len(index)} points")
    point = slew / library.time
    lower = min(max(bisect.bisect_left(index, point) - 1, 0), len(index) - 2)
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (point - x0) / (x1 - x0)


# ----------------------------------------------------------------------------
# When conditions
# ----------------------------------------------------------------------------
WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!()*&+|^'01])")


def when_probability(expression, duty_of, where):
    """Probability of a when condition, its pins taken as independent, as the
    timer takes them."""
    tokens = WHEN_TOKEN.findall(expression)
    if "".join(tokens) != re.sub(r"\s", "", expression):
        raise Failure(f"{where}: unparsed when condition '{expression}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise Failure(f"{where}: unbalanced when condition '{expression}'")
        elif token in ("0", "1"):
            value = float(token)
        elif re.match(r"[A-Za-z_]", token):
            value = duty_of(token)
        else:
            raise Failure(f"{where}: unparsed when condition '{expression}'")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value *= primary()
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = value + other - 2 * value * other
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            other = differ()
            value = value + other - value * other
        return value

    try:
        value = either()
    except IndexError:
        raise Failure(f"{where}: unparsed when condition '{expression}'")
    if position != len(tokens):
        raise Failure(f"{where}: unparsed when condition '{expression}'")
    return value


def clock_pin_power(instance, cell_name, cells, activity, slews):
    """Internal power (W) of the clock pins of one instance, from Liberty."""
    library, cell = cells[cell_name]
    total = 0.0
    clocked = False
    for pin_name, pin in pins_of(cell).items():
        if pin.attribute("clock") != "true":
            continue
        clocked = True
        pin_path = f"{instance}.{pin_name}"
        if pin_path not in activity:
            raise Failure(f"the activity has no entry for the clock pin {pin_path}")
        if f"{instance}/{pin_name}" not in slews:
            raise Failure(f"the slew file has no entry for the clock pin {instance}/{pin_name}")
        density = activity[pin_path][0]
        rise_slew, fall_slew = slews[f"{instance}/{pin_name}"]

        def duty_of(name):
            entry = activity.get(f"{instance}.{name}")
            if entry is None:
                raise Failure(f"the activity has no entry for {instance}.{name}, named in a when condition")
            return entry[1]

        for power in pin.groups:
            if power.kind != "internal_power":
                continue
            where = f"{library.path}, {cell_name} pin {pin_name}"
            energy = 0.0
            for table in power.groups:
                if table.kind == "rise_power":
                    energy += table_value(library, table, rise_slew * 1e-9, where)
                elif table.kind == "fall_power":
                    energy += table_value(library, table, fall_slew * 1e-9, where)
            probability = 1.0
            if power.attribute("when") is not None:
                probability = when_probability(power.attribute("when"), duty_of, where)
            total += energy / 2 * library.capacitance * library.voltage ** 2 * probability * density
    if not clocked:
        raise Failure(f"{cell_name} of {instance} has no clock pin in its Liberty")
    return total


# ============================================================================
# Netlist
# ============================================================================
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+|[().,{};:=]|//[^\n]*|/\*.*?\*/|\s+", re.S)
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def read_netlist(path):
    """Connections of every instance as {instance: (cell, {pin: [nets]})}."""
    text = read_text(path)
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise Failure(f"{path}: unparsed text near '{text[position:position + 40]}'")
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith(("//", "/*")):
            continue
        if token.startswith("\\"):
            token = token[1:]
        if token.startswith("[") and tokens and tokens[-1] not in ("(", ",", "{"):
            tokens[-1] += re.sub(r"\s", "", token)
            continue
        tokens.append(token)
    if position != len(text):
        raise Failure(f"{path}: unparsed text near '{text[position:position + 40]}'")

    instances = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement and re.match(r"\w*", statement[0]).group(0) not in DECLARATIONS:
            instances.update([connections(statement, path)])
        statement = []
    if not instances:
        raise Failure(f"{path} holds no instance")
    return instances


def connections(statement, path):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise Failure(f"{path}: unparsed statement '{' '.join(statement[:6])}'")
    cell, name = statement[0], statement[1]
    pins = {}
    index = 3
    while index < len(statement) - 1:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != "." or statement[index + 2] != "(":
            raise Failure(f"{path}: unparsed connection of {name} near '{' '.join(statement[index:index + 4])}'")
        pin = statement[index + 1]
        end = statement.index(")", index + 3)
        pins[pin] = [token for token in statement[index + 3:end]
                     if token not in ("{", "}", ",") and "'" not in token]
        index = end + 1
    return name, (cell, pins)


def attribute_units(instances, powers, groups, cells, netlist):
    """Unit of every instance: by name, or else by the nearest named loads
    (then drivers) in the netlist."""
    unit = {}
    for name in instances:
        for pattern, label in UNITS:
            if re.match(pattern, name):
                unit[name] = label
                break
        else:
            if groups.get(name) == "clock":
                unit[name] = CLOCK_TREE

    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        if cell not in cells:
            raise Failure(f"no Liberty for {cell} of {name}")
        directions = pins_of(cells[cell][1])
        for pin, nets in pins.items():
            if pin not in directions:
                raise Failure(f"{cell} has no pin {pin} in its Liberty ({name})")
            direction = directions[pin].attribute("direction")
            for net in nets:
                (drivers if direction == "output" else loads)[net].append(name)

    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, names in loads.items():
        for name in names:
            inputs[name].append(net)
    for net, names in drivers.items():
        for name in names:
            outputs[name].append(net)

    def spread(frontier, across, toward):
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for net in across[name]:
                    for other in toward[net]:
                        if other not in unit:
                            votes[other][unit[name]] += 1
            for other, counter in votes.items():
                unit[other] = min(counter.items(), key=lambda vote: (-vote[1], vote[0]))[0]
            frontier = set(votes)

    named = set(unit)
    spread({name for name in unit if name in netlist}, inputs, drivers)
    spread({name for name in unit if name in netlist}, outputs, loads)
    traced = set(unit) - named

    for name in instances:
        if name not in unit:
            if name not in netlist and powers.get(name, 0.0) != 0.0:
                raise Failure(f"{name} draws power but is not in the netlist")
            unit[name] = TOP_LEVEL
    return unit, traced


# ============================================================================
# Breakdown
# ============================================================================
def breakdown(arguments):
    folder = Path(arguments.folder)
    name, figures, run, window = read_report(folder)
    libraries, macro_libraries = read_power_script(folder)
    instances = read_instances(folder)
    groups, clocks = read_groups(folder)
    activity = read_activity(folder)
    slews = read_slews(arguments.slews)
    macro_mw = read_macro_power(arguments.limits)
    netlist = read_netlist(folder / "layout" / "final.v")

    missing = [name for name in netlist if name not in instances]
    if missing:
        raise Failure(f"{len(missing)} instances of the final netlist have no row in the instance table, "
                      f"the first {missing[0]}")

    used = {row[0] for row in instances.values()}
    cells = read_cells(libraries, used)
    macro_cells = {cell for cell in cells if cells[cell][0].path in macro_libraries}
    for master in macro_mw:
        if master not in macro_cells:
            raise Failure(f"{arguments.limits}: {master} of power.macro_mw is no macro of the layout")

    group_of = {}
    for instance, row in instances.items():
        if row[0] in macro_cells:
            group_of[instance] = "macro"
        else:
            group_of[instance] = groups.get(instance, "combinational")
        if group_of[instance] in ("macro", "sequential", "clock") and row[0] not in cells:
            raise Failure(f"no Liberty for {row[0]} of {instance}")

    # Lines by instance
    lines = defaultdict(lambda: defaultdict(float))
    parts = defaultdict(float)
    group_totals = defaultdict(float)
    access = []
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        group = group_of[instance]
        group_totals[group] += total
        share = lines[instance]
        if group == "macro":
            clock = clock_pin_power(instance, cell, cells, activity, slews)
            if clock > internal * (1 + TOLERANCE):
                raise Failure(f"{instance}: clock pin power {clock * 1e3:.4f} mW is above its internal power")
            share["sram_clock"] = clock
            share["sram_other"] = total - clock
            if cell not in macro_mw:
                raise Failure(f"{arguments.limits}: power.macro_mw has no entry for {cell}")
            share["sram_fixed"] = macro_mw[cell] / 1e3
            group_totals["macro"] += macro_mw[cell] / 1e3
            enable = activity.get(f"{instance}.ce_in")
            if enable is None:
                raise Failure(f"the activity has no entry for {instance}.ce_in")
            access.append((instance, enable[1], clock))
        elif group == "clock":
            gate = cells[cell][1].attribute("clock_gating_integrated_cell") is not None
            share["clock"] = internal + switching
            share["leakage"] = leakage
            parts["gates" if gate else "tree"] += internal + switching
        elif group == "sequential":
            clock = clock_pin_power(instance, cell, cells, activity, slews)
            if clock > internal * (1 + TOLERANCE):
                raise Failure(f"{instance}: clock pin power {clock * 1e6:.3f} uW is above its internal power")
            share["clock"] = clock
            share["register"] = internal + switching - clock
            share["leakage"] = leakage
            parts["pins"] += clock
        else:
            share["combinational"] = internal + switching
            share["leakage"] = leakage

    # Agreement with the sign-off's own figures
    power = figures["power_mw"] / 1e3
    checks = [("internal", sum(row[1] for row in instances.values()), figures["internal_power_mw"]),
              ("switching", sum(row[2] for row in instances.values()), figures["switching_power_mw"]),
              ("leakage", sum(row[3] for row in instances.values()), figures["leakage_power_mw"])]
    checks += [(group, group_totals[group], figures[f"{group}_power_mw"])
               for group in ("clock", "sequential", "combinational", "macro")]
    for label, ours, theirs in checks:
        if abs(ours * 1e3 - theirs) > TOLERANCE * figures["power_mw"]:
            source = "the instance table" + (f" and power.macro_mw of {arguments.limits}" if label == "macro" else "")
            raise Failure(f"{label} power is {ours * 1e3:.4f} mW from {source} and "
                          f"{theirs:.4f} mW in report.json")

    totals = {key: sum(share[key] for share in lines.values()) for key, _ in LINES}
    summed = sum(totals.values())
    difference = (summed - power) / power

    powers = {instance: row[4] for instance, row in instances.items()}
    unit_of, traced = attribute_units(instances, powers, groups, cells, netlist)
    units = defaultdict(lambda: defaultdict(float))
    for instance, share in lines.items():
        for key, value in share.items():
            units[unit_of[instance]][key] += value

    core = clocks.get("core_clk")
    clock_density = activity.get("core_clk", (0.0, 0.0))[0]
    return {
        "name": name, "figures": figures, "run": run, "window": window, "power": power,
        "totals": totals, "parts": parts, "summed": summed, "difference": difference,
        "units": units, "access": access, "core": core, "clock_density": clock_density,
        "macro_mw": macro_mw, "macros": len(access),
        "traced": (len(traced), sum(powers[name] for name in traced)),
    }


# ============================================================================
# Report
# ============================================================================
def milliwatts(watts):
    # Adding zero turns a rounded -0.0 into 0.0
    return round(watts * 1e3, 3) + 0.0


def report(result, arguments):
    out = []
    power = result["power"]

    def row(label, watts, indent=""):
        out.append(f"{indent}{label:<{44 - len(indent)}}{milliwatts(watts):10.3f}{100 * watts / power:9.1f}")

    title = arguments.label or result["name"]
    out.append(title)
    out.append("=" * len(title))
    out.append(f"Sign-off folder   {arguments.folder}")
    out.append(f"Power check       {result['run']}")
    length = result["figures"]["workload_ns"]
    window = re.search(r"from (\S+) to (\S+) ns", result["window"] or "")
    if window:
        out.append(f"Window            {window.group(1)} to {window.group(2)} ns of the run, {length:.1f} ns")
    else:
        out.append(f"Window            the whole run, {length:.1f} ns")
    if result["clock_density"]:
        out.append(f"core_clk          {2e9 / result['clock_density']:.4f} ns in the activity"
                   + (f", {result['core']:.4f} ns in the SDC" if result["core"] else ""))
    masters = ", ".join(f"{mw:g} mW per {master}" for master, mw in result["macro_mw"].items())
    out.append(f"Macro power       {masters} ({arguments.limits})")
    out.append("")

    out.append("1. Breakdown")
    out.append("")
    out.append(f"{'Line':<44}{'mW':>10}{'%':>9}")
    for number_of_line, (key, label) in enumerate(LINES, 1):
        row(f"{number_of_line} {label}", result["totals"][key])
        if key == "clock":
            for part, part_label in CLOCK_PARTS:
                row(part_label, result["parts"][part], indent="    ")
    out.append("-" * 63)
    row("Sum of lines 1 to 7", result["summed"])
    row("Sign-off power_mw", power)
    out.append(f"{'Difference':<44}{abs(100 * result['difference']):9.4f} %  (at most {100 * TOLERANCE:g} %)")
    out.append("")
    for number_of_line, source in enumerate(SOURCES, 1):
        out.append(textwrap.fill(source, 88, initial_indent=f"  {number_of_line}. ", subsequent_indent="     "))
    out.append("")

    out.append("2. Units")
    out.append("")
    columns = [("sram_clock", "SRAM clk"), ("sram_other", "SRAM oth"), ("sram_fixed", "SRAM fix"),
               ("clock", "clock"), ("register", "register"), ("combinational", "comb"),
               ("leakage", "leakage")]
    out.append(f"{'Unit (mW)':<22}" + "".join(f"{label:>9}" for _, label in columns) + f"{'total':>9}")
    units = result["units"]
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        values = units[unit]
        out.append(f"{unit:<22}" + "".join(f"{milliwatts(values[key]):9.3f}" for key, _ in columns)
                   + f"{milliwatts(sum(values.values())):9.3f}")
    out.append(f"{'all units':<22}" + "".join(f"{milliwatts(result['totals'][key]):9.3f}" for key, _ in columns)
               + f"{milliwatts(result['summed']):9.3f}")
    out.append("")
    count, watts = result["traced"]
    out.append(textwrap.fill(
        "Cells are placed in a unit by their instance name. Cells without a unit in their name "
        "(synthesized and repair cells) take the unit of their nearest named loads in the final "
        f"netlist, or else of their nearest named drivers: {count} cells drawing {watts * 1e3:.3f} mW "
        "were placed so. Clock buffers of the clock group make the clock tree. The register clock "
        "pins are in the clock column of the register's own unit.", 88,
        initial_indent="  ", subsequent_indent="  "))
    out.append("")

    planned = PLANNED_ACCESSES_PER_SLOT / (SLOT_CYCLES * result["macros"])
    out.append("3. SRAM access rate")
    out.append("")
    out.append(f"{'Macro':<52}{'ce_in high':>11}{'plan':>7}{'clock mW':>10}")
    for instance, rate, clock in sorted(result["access"]):
        out.append(f"{instance:<52}{100 * rate:10.1f}%{100 * planned:6.1f}%{clock * 1e3:10.3f}")
    mean = sum(rate for _, rate, _ in result["access"]) / len(result["access"])
    out.append(f"{'mean':<52}{100 * mean:10.1f}%{100 * planned:6.1f}%")
    out.append("")
    out.append(textwrap.fill(
        "ce_in high is the share of the window in which the pin is high, which is the share of "
        "core_clk cycles with an access, since ce_in changes only at the clock's rising edge. The "
        f"plan takes {PLANNED_ACCESSES_PER_SLOT} accesses per slot of {SLOT_CYCLES} cycles over "
        f"{result['macros']} macros.", 88, initial_indent="  ", subsequent_indent="  "))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off power figure into its parts.")
    parser.add_argument("folder", help="sign-off folder of a power check")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--slews", required=True, help="clock pin slews of the power session")
    parser.add_argument("--label", help="title of the table")
    parser.add_argument("--out", help="file for the table, besides standard output")
    arguments = parser.parse_args()
    try:
        result = breakdown(arguments)
    except Failure as failure:
        print(f"FAIL: power breakdown of {arguments.folder}: {failure}", file=sys.stderr)
        return 1
    text = report(result, arguments)
    sys.stdout.write(text)
    if arguments.out:
        Path(arguments.out).write_text(text)
    if abs(result["difference"]) > TOLERANCE:
        print(f"FAIL: the lines add up to {result['summed'] * 1e3:.3f} mW and the sign-off gives "
              f"{result['power'] * 1e3:.3f} mW", file=sys.stderr)
        return 1
    print(f"PASS: the lines add up to the sign-off's {result['power'] * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
