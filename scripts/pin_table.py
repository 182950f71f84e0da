#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin positions of a released abstract for the pins stage
# ============================================================================

import argparse
import re
import sys


def read_pins(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"pin_table: cannot read {path}: {error.strerror}")
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.S | re.M)
    if body is None:
        sys.exit(f"pin_table: {path} has no MACRO {macro}")
    pins = []
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)
        rectangles = len(re.findall(r"^\s+RECT\s", pin, re.M))
        if len(shapes) != 1 or rectangles != 1:
            sys.exit(f"pin_table: pin {name} of {path} has {rectangles} shapes, one expected")
        pins.append((name, *shapes[0]))
    if not pins:
        sys.exit(f"pin_table: no signal pin in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins = read_pins(arguments.lef, arguments.macro)
    width = max(len(pin[0]) for pin in pins)
    lines = [
        "# " + "=" * 76,
        "# pin_positions.tcl",
        f"# Signal pins of release {arguments.release}, generated",
        "# " + "=" * 76,
        "",
        f"# Written by scripts/pin_table.py (make pin-table) from the abstract of",
        f"# release {arguments.release}, {arguments.lef}. Each",
        "# line gives a pin's layer and its shape in microns.",
        "set pin_positions {",
    ]
    for name, layer, x1, y1, x2, y2 in pins:
        lines.append(f"  {name:<{width}}  {layer}  {x1:>8} {y1:>8} {x2:>8} {y2:>8}")
    lines.append("}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(pins)} signal pins written to {arguments.out}")


if __name__ == "__main__":
    main()
