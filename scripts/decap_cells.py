#!/usr/bin/env python3
# ============================================================================
# decap_cells.py
# Decap cell capacitance from the kit's extracted netlists
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# name, model card, supply (V), temperature (C), as in the kit's Liberty
CORNERS = [
    ("ss", "7nm_SS.pm", 0.63, 100),
    ("tt", "7nm_TT.pm", 0.70, 25),
]

FREQUENCY = 10e6
RAIL_MARGIN = 0.05
MINIMUM_RESISTANCE = 1e-3

DESIGN = re.compile(r"^\* Design:\s+(\S+)")
SUBCKT = re.compile(r"^\.subckt\s+(\S+)\s+(.*)$", re.IGNORECASE)
RESISTOR = re.compile(r"^([Rr]\S*\s+\S+\s+\S+)\s+([-+0-9.eE]+)$")
WIDTH = re.compile(r"\s+W=\S+", re.IGNORECASE)
VALUE = re.compile(r"^(\w+) (\S+) = ([-+0-9.eE]+)")


def fail(message):
    print(f"decap_cells: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Kit netlist
# ----------------------------------------------------------------------------
def read_cells(netlist, pattern):
    try:
        lines = Path(netlist).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")

    cells = {}
    name = None
    for line in lines:
        design = DESIGN.match(line)
        if design:
            name = design.group(1) if re.fullmatch(pattern, design.group(1)) else None
            if name:
                cells[name] = []
            continue
        if name:
            cells[name].append(line)

    if not cells:
        fail(f"{netlist} holds no extracted cell matching {pattern}")
    return cells


def simulator_text(name, lines):
    """The cell's subcircuits as ngspice takes them, with its ports and gates."""
    text = []
    ports = None
    gates = []
    inside = False
    for line in lines:
        # Calibre's coordinates and layer notes follow a '$'
        line = line.split(" $", 1)[0].rstrip()
        if line.startswith("*") or not line or line == "+":
            continue

        subckt = SUBCKT.match(line)
        if subckt:
            inside = subckt.group(1) == name
            if inside:
                ports = subckt.group(2).split()
        elif line.lower().startswith(".ends"):
            inside = False

        # Raise the extraction's 10 uohm shorts to 1 mohm. The operating point
        # of DECAPx2 never converges with them, and 1 mohm changes no figure.
        resistor = RESISTOR.match(line)
        if resistor and float(resistor.group(2)) < MINIMUM_RESISTANCE:
            line = f"{resistor.group(1)} {MINIMUM_RESISTANCE:g}"

        # BSIM-CMG takes the fin count, not a width, and the OSDI devices
        # need names that begin with N
        if line[0] in "Mm":
            fields = WIDTH.sub("", line).split()
            if inside:
                gates.append((fields[2], fields[5].lower()[0]))
            line = "N" + " ".join(fields)
        text.append(line)

    if ports is None:
        fail(f"{name}: no subcircuit of that name in its block")
    if sorted(port.upper() for port in ports) != ["VDD", "VSS"]:
        fail(f"{name}: ports {' '.join(ports)}, expected VDD and VSS")
    if not gates:
        fail(f"{name}: no transistors")
    return "\n".join(text) + "\n", ports, gates


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
def write_deck(work, name, ports, gates, corner, models):
    label, card, supply, temperature = corner
    nodes = " ".join("supply" if port.upper() == "VDD" else "0" for port in ports)
    probes = []
    for index, (gate, kind) in enumerate(gates):
        probes.append(f"let gate{index} = v(xcell.{gate})")
        probes.append(f"echo gate{index} {kind} = $&gate{index}")

    deck = work / f"{name}_{label}.sp"
    deck.write_text("\n".join([
        f"* {name} VDD to VSS capacitance, {label} corner",
        f".include {models}/ngspice/{card}",
        f".include {name}.inc",
        "",
        f"vsupply supply 0 dc {supply} ac 1",
        f"xcell {nodes} {name}",
        f".temp {temperature}",
        "",
        ".control",
        "op",
        *probes,
        f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
        "let capacitance = -imag(i(vsupply)) / (2 * pi * real(frequency))",
        "let farad = real(capacitance)",
        "echo capacitance c = $&farad",
        ".endc",
        ".end",
        "",
    ]))
    return deck


def simulate(ngspice, deck, supply):
    try:
        result = subprocess.run([ngspice, "-b", deck.name], cwd=deck.parent,
                                capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{deck}: ngspice did not run: {error}")
    log = deck.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)

    values = {}
    for line in result.stdout.splitlines():
        value = VALUE.match(line)
        if value:
            values[value.group(1)] = (value.group(2), float(value.group(3)))
    if result.returncode != 0 or "capacitance" not in values:
        fail(f"{deck}: no capacitance from ngspice (exit {result.returncode}), see {log}")

    # The cross-coupled pair must have latched, with every gate at a rail
    gates = [entry for key, entry in values.items() if key.startswith("gate")]
    if not gates:
        fail(f"{deck}: no gate voltages, see {log}")
    for kind, voltage in gates:
        if RAIL_MARGIN * supply < voltage < (1 - RAIL_MARGIN) * supply:
            fail(f"{deck}: a gate sits at {voltage:.3f} V, between the rails")
    if not any(kind == "n" and voltage > supply / 2 for kind, voltage in gates):
        fail(f"{deck}: no n-channel gate is held at VDD")

    farad = values["capacitance"][1]
    if farad <= 0:
        fail(f"{deck}: capacitance {farad:g} F is not positive")
    return farad


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def write_table(path, netlist, version, results):
    lines = [
        "# " + "=" * 76,
        f"# {path.name}",
        "# VDD to VSS capacitance of the kit's decap cells",
        "# " + "=" * 76,
        "# Generated by scripts/decap_cells.py (make decap-cells). Do not edit.",
        f"# Source: {Path(netlist).name}, the kit's extracted cell netlists.",
        f"# Small-signal AC analysis at {FREQUENCY / 1e6:g} MHz in {version}, with the",
        "# BSIM-CMG model cards of each corner:",
    ]
    for label, card, supply, temperature in CORNERS:
        lines.append(f"#   {label + '_fF':8} {card}, {supply:.2f} V, {temperature} C")
    lines.append("")
    lines.append(f"{'master':24} " + " ".join(f"{label + '_fF':>8}" for label, *_ in CORNERS))
    for name in sorted(results, key=cell_order):
        lines.append(f"{name:24} " + " ".join(f"{results[name][label] * 1e15:8.4f}" for label, *_ in CORNERS))
    path.write_text("\n".join(lines) + "\n")


def cell_order(name):
    size = re.search(r"x(\d+)", name)
    return (int(size.group(1)) if size else 0, name)


def ngspice_version(ngspice):
    try:
        result = subprocess.run([ngspice, "-v"], capture_output=True, text=True, timeout=60)
    except OSError as error:
        fail(f"cannot run {ngspice}: {error.strerror}")
    version = re.search(r"ngspice-\S+", result.stdout)
    if not version:
        fail(f"{ngspice} -v gives no version")
    return version.group(0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Measure the kit's decap cells and write their table.")
    parser.add_argument("--netlist", required=True, help="the kit's extracted cell netlist (.sp)")
    parser.add_argument("--models", required=True, help="the kit's models folder (ngspice/, osdi/)")
    parser.add_argument("--work", required=True, help="folder for the generated decks")
    parser.add_argument("--table", required=True, help="table to write")
    parser.add_argument("--cells", default=r"DECAP\w*", help="cell names to measure")
    parser.add_argument("--ngspice", default="ngspice")
    arguments = parser.parse_args(argv)

    models = Path(arguments.models).resolve()
    osdi = models / "osdi" / "bsimcmg.osdi"
    for needed in [osdi] + [models / "ngspice" / card for _, card, *_ in CORNERS]:
        if not needed.is_file():
            fail(f"missing {needed}")

    version = ngspice_version(arguments.ngspice)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / ".spiceinit").write_text(f"osdi {osdi}\n")

    results = {}
    for name, lines in read_cells(arguments.netlist, arguments.cells).items():
        text, ports, gates = simulator_text(name, lines)
        (work / f"{name}.inc").write_text(text)
        results[name] = {}
        for corner in CORNERS:
            deck = write_deck(work, name, ports, gates, corner, models)
            results[name][corner[0]] = simulate(arguments.ngspice, deck, corner[2])
            print(f"{name:24} {corner[0]}  {results[name][corner[0]] * 1e15:8.4f} fF")

    write_table(Path(arguments.table), arguments.netlist, version, results)
    print(f"decap_cells: {len(results)} cells written to {arguments.table}")


if __name__ == "__main__":
    main()
