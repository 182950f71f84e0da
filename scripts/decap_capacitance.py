#!/usr/bin/env python3
# ============================================================================
# decap_capacitance.py
# Decap capacitance of a placed DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TABLE = Path(__file__).with_name("decap_cell_capacitance.txt")
DECAP = re.compile(r"^DECAP")
SECTION = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;")
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")


def fail(message):
    print(f"decap_capacitance: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell table
# ----------------------------------------------------------------------------
def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    columns = None
    cells = {}
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if columns is None:
            if fields[0] != "master" or len(fields) < 2:
                fail(f"{path}: the first line after the comments must name the columns")
            columns = fields[1:]
            continue
        if len(fields) != len(columns) + 1:
            fail(f"{path}: {fields[0]} has {len(fields) - 1} values for {len(columns)} columns")
        try:
            cells[fields[0]] = [float(value) for value in fields[1:]]
        except ValueError:
            fail(f"{path}: {fields[0]} has a value that is not a number")

    if not cells:
        fail(f"{path} lists no cells")
    return columns, cells


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    """Decap count by master, component count and core box (um) of a DEF."""
    masters = Counter()
    declared = None
    components = 0
    finished = False
    units = None
    rows = []
    statement = ""
    try:
        with open(path) as handle:
            for line in handle:
                if declared is None:
                    unit = UNITS.match(line)
                    if unit:
                        units = int(unit.group(1))
                    row = ROW.match(line)
                    if row:
                        rows.append([int(value) for value in row.groups()])
                    section = SECTION.match(line)
                    if section:
                        declared = int(section.group(1))
                    continue
                if line.strip() == "END COMPONENTS":
                    finished = True
                    break

                # A component may take several lines up to its semicolon
                statement += line
                if ";" not in line:
                    continue
                fields = statement.split()
                statement = ""
                if len(fields) < 3 or fields[0] != "-":
                    fail(f"{path}: unreadable component '{' '.join(fields)[:60]}'")
                components += 1
                if DECAP.match(fields[2]):
                    masters[fields[2]] += 1
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if not finished:
        fail(f"{path}: COMPONENTS section has no end")
    if components != declared:
        fail(f"{path}: COMPONENTS declares {declared} components and lists {components}")
    return masters, components, core_box(rows, units)


def core_box(rows, units):
    """The rows' bounding box, with the row height taken as the rows' pitch."""
    if not rows or not units:
        return None
    heights = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=None)
    if pitch is None:
        return None
    left = min(row[0] for row in rows)
    right = max(row[0] + row[2] * row[4] for row in rows)
    return (right - left) / units, (heights[-1] + pitch - heights[0]) / units


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Decap cells of a DEF and their capacitance between VDD and VSS.")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--table", default=TABLE, help="capacitance of each decap cell")
    arguments = parser.parse_args(argv)

    columns, cells = read_table(arguments.table)
    masters, components, core = read_def(arguments.def_file)

    missing = sorted(set(masters) - set(cells))
    if missing:
        fail(f"{arguments.def_file}: no capacitance in {arguments.table} for {', '.join(missing)}")

    corners = [column.removesuffix("_fF").upper() for column in columns]
    totals = [0.0] * len(columns)
    print(f"Decap cells of {arguments.def_file} ({components} components)")
    print()
    print(f"{'master':24} {'cells':>7}" + "".join(f" {corner + ' fF':>9}" for corner in corners)
          + "".join(f" {corner + ' pF':>9}" for corner in corners))
    for master in sorted(masters, key=lambda name: cells[name][0]):
        count = masters[master]
        picofarads = [count * value / 1000 for value in cells[master]]
        totals = [total + value for total, value in zip(totals, picofarads)]
        print(f"{master:24} {count:7d}" + "".join(f" {value:9.4f}" for value in cells[master])
              + "".join(f" {value:9.3f}" for value in picofarads))
    print(f"{'total':24} {sum(masters.values()):7d}" + " " * 10 * len(columns)
          + "".join(f" {value:9.3f}" for value in totals))
    print()

    if not masters:
        print("No decap cells: the gaps hold fillers only.")
    if core:
        width, height = core
        square_millimetres = width * height / 1e6
        density = ", ".join(f"{total / square_millimetres / 1000:.2f} nF/mm2 at {corner}"
                            for corner, total in zip(corners, totals))
        print(f"Core {width:.2f} x {height:.2f} um ({square_millimetres:.6f} mm2): {density}")
    else:
        print("Core: the DEF has no rows, so no capacitance per area is given")


if __name__ == "__main__":
    main()
