#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin positions of a released abstract for the pins stage
# ============================================================================

import argparse
import os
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


def read_size(path, macro):
    text = open(path).read()
    size = re.search(rf"^MACRO {re.escape(macro)}\n.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.S | re.M)
    if size is None:
        sys.exit(f"pin_table: {path} gives no SIZE for {macro}")
    return float(size.group(1)), float(size.group(2))


def track_shift(distance, pitch):
    """The multiple of the track pitch nearest to a distance, so that pins stay on their tracks."""
    return round(distance / pitch) * pitch


def moved(pins, old_size, new_size, pitch):
    """Pins of one outline placed on another of other edge lengths, in the same order on each edge.

    North and south pins keep their distance from the middle of their edge. West pins keep
    their distance from the nearer of the south and north edges, as they lie on the old edge.
    """
    old_width, old_height = old_size
    new_width, new_height = new_size
    shift_x = track_shift((new_width - old_width) / 2.0, pitch)
    shift_y = track_shift(new_height - old_height, pitch)
    placed = []
    for name, layer, x1, y1, x2, y2 in pins:
        x1, y1, x2, y2 = map(float, (x1, y1, x2, y2))
        if y2 >= old_height:
            x1, x2 = x1 + shift_x, x2 + shift_x
            y1, y2 = new_height - (y2 - y1), new_height
        elif y1 <= 0.0:
            x1, x2 = x1 + shift_x, x2 + shift_x
        elif x1 <= 0.0:
            if (y1 + y2) / 2.0 > old_height / 2.0:
                y1, y2 = y1 + shift_y, y2 + shift_y
        else:
            sys.exit(f"pin_table: pin {name} lies on the east edge, which has no rule")
        placed.append((name, layer, *(f"{value:.3f}".rstrip("0").rstrip(".") for value in (x1, y1, x2, y2))))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="place the pins on a die of this size, in microns")
    parser.add_argument("--pitch", type=float, default=0.048, help="track pitch of the pin layers")
    parser.add_argument("--name", help="name of the outline's macro, where it differs")
    arguments = parser.parse_args()

    pins = read_pins(arguments.lef, arguments.macro)
    if arguments.die:
        pins = moved(pins, read_size(arguments.lef, arguments.macro), arguments.die, arguments.pitch)
    width = max(len(pin[0]) for pin in pins)
    lines = [
        "# " + "=" * 76,
        f"# {os.path.basename(arguments.out)}",
        f"# Signal pins of release {arguments.release}, generated",
        "# " + "=" * 76,
        "",
        f"# Written by scripts/pin_table.py (make pin-table) from the abstract of",
        f"# release {arguments.release}, {arguments.lef}. Each",
        "# line gives a pin's layer and its shape in microns.",
        "set pin_positions {",
    ]
    if arguments.die:
        die_width, die_height = (f"{value:g}" for value in arguments.die)
        lines[2] = f"# Signal pins of {arguments.name or arguments.macro}, generated"
        lines[5:8] = [
            "# Written by scripts/pin_table.py (make pin-table) from the abstract of",
            f"# release {arguments.release}, {arguments.lef},",
            f"# with the pins of each edge in the same order on a die of {die_width} x {die_height} um.",
            "# North and south pins keep their distance from the middle of their edge, and",
            "# west pins their distance from the nearer end of the edge. Each line gives a",
            "# pin's layer and its shape in microns.",
        ]
    for name, layer, x1, y1, x2, y2 in pins:
        lines.append(f"  {name:<{width}}  {layer}  {x1:>8} {y1:>8} {x2:>8} {y2:>8}")
    lines.append("}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(pins)} signal pins written to {arguments.out}")


if __name__ == "__main__":
    main()
