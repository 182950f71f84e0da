#!/usr/bin/env python3
# ============================================================================
# pin_map.py
# Pin map of the macro abstract as reST tables
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

EDGE_ORDER = ["north", "south", "west", "east"]
EDGE_AXIS = {"north": "x", "south": "x", "west": "y", "east": "y"}
EDGE_ALONG = {"north": "from west to east", "south": "from west to east",
              "west": "from south to north", "east": "from south to north"}

# Statements that carry nothing the pin map needs
SKIPPED_MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"}
SKIPPED_PIN_STATEMENTS = {"SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                          "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR",
                          "ANTENNAMAXCUTCAR", "ANTENNAPARTIALMETALSIDEAREA", "PROPERTY", "TAPERRULE"}


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
def statements(path):
    """Yields (line number, words) for each statement, ended by ';' or by
    the end of a line that opens or closes a block."""
    words = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                if start is None:
                    start = number
                if word == ";":
                    yield start, words
                    words, start = [], None
                else:
                    words.append(word)
            if words and words[0] in {"MACRO", "PIN", "PORT", "OBS", "END"}:
                yield start, words
                words, start = [], None
    if words:
        raise LefError(f"{path}:{start}: statement not ended: {' '.join(words)}")


def number(word, path, line):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"{path}:{line}: '{word}' is not a number") from None


def argument(words, path, line):
    if len(words) != 2:
        raise LefError(f"{path}:{line}: {words[0]} takes one argument: {' '.join(words)}")
    return words[1]


def read_macro(path, macro_name):
    if not os.path.isfile(path):
        raise LefError(f"{path}: no such file")
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for line, words in statements(path):
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and len(words) == 2 and words[1] == macro_name:
                macro = {"size": None, "pins": {}}
            continue
        if in_obs:
            if keyword == "END":
                in_obs = False
            continue
        if in_port:
            if keyword == "END":
                in_port = False
            elif keyword == "LAYER":
                layer = argument(words, path, line)
            elif keyword == "RECT":
                values = [number(word, path, line) for word in words[1:] if word != "MASK"]
                if len(values) != 4 or layer is None:
                    raise LefError(f"{path}:{line}: unreadable RECT: {' '.join(words)}")
                pin["shapes"].append((layer, tuple(values)))
            elif keyword == "WIDTH":
                continue
            else:
                raise LefError(f"{path}:{line}: {keyword} in a PORT is not read by this script")
            continue
        if pin is not None:
            if keyword == "END":
                if len(words) != 2 or words[1] != pin["name"]:
                    raise LefError(f"{path}:{line}: END of pin {pin['name']} expected")
                if not pin["shapes"]:
                    raise LefError(f"{path}:{line}: pin {pin['name']} has no shape")
                macro["pins"][pin["name"]] = pin
                pin = None
            elif keyword == "DIRECTION":
                pin["direction"] = argument(words, path, line)
            elif keyword == "USE":
                pin["use"] = argument(words, path, line)
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword not in SKIPPED_PIN_STATEMENTS:
                raise LefError(f"{path}:{line}: {keyword} in pin {pin['name']} is not read by this script")
            continue
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{path}:{line}: unreadable SIZE")
            macro["size"] = (number(words[1], path, line), number(words[3], path, line))
        elif keyword == "PIN":
            pin = {"name": argument(words, path, line), "direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END":
            if len(words) == 2 and words[1] == macro_name:
                break
            raise LefError(f"{path}:{line}: END {' '.join(words[1:])} inside macro {macro_name}")
        elif keyword not in SKIPPED_MACRO_STATEMENTS:
            raise LefError(f"{path}:{line}: {keyword} in macro {macro_name} is not read by this script")
    else:
        if macro is None:
            raise LefError(f"{path}: no macro {macro_name}")
        raise LefError(f"{path}: macro {macro_name} is not ended")
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro_name} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {macro_name} has no pins")
    return macro


# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
def edge_of(rect, width, height, tolerance=1e-6):
    x1, y1, x2, y2 = rect
    touches = []
    if abs(y2 - height) < tolerance:
        touches.append("north")
    if abs(y1) < tolerance:
        touches.append("south")
    if abs(x1) < tolerance:
        touches.append("west")
    if abs(x2 - width) < tolerance:
        touches.append("east")
    return touches


def signal_pins(macro):
    width, height = macro["size"]
    edges = {edge: [] for edge in EDGE_ORDER}
    for name, pin in macro["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        if pin["direction"] is None:
            raise LefError(f"pin {name} has no DIRECTION")
        if len(pin["shapes"]) != 1:
            raise LefError(f"pin {name} has {len(pin['shapes'])} shapes, one was expected")
        layer, rect = pin["shapes"][0]
        touches = edge_of(rect, width, height)
        if len(touches) != 1:
            raise LefError(f"pin {name} touches edges {touches or 'none'}")
        edge = touches[0]
        x1, y1, x2, y2 = rect
        centre = (x1 + x2) / 2 if EDGE_AXIS[edge] == "x" else (y1 + y2) / 2
        along, depth = (x2 - x1, y2 - y1) if EDGE_AXIS[edge] == "x" else (y2 - y1, x2 - x1)
        size = (round(along, 4), round(depth, 4))
        edges[edge].append({"name": name, "direction": pin["direction"].lower(),
                            "layer": layer, "at": centre, "size": size})
    for pins in edges.values():
        pins.sort(key=lambda pin: (pin["at"], pin["name"]))
    return edges


def port_name(name):
    return name.split("[", 1)[0]


# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
def supply_straps(macro):
    """Full-length straps of each supply net by layer, without the short
    stubs at the edges that repeat their ends."""
    width, height = macro["size"]
    straps = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in {"POWER", "GROUND"}:
            continue
        by_layer = {}
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if abs(x2 - x1 - width) < 1e-6:
                by_layer.setdefault((layer, "east-west"), []).append((y1, y2))
            elif abs(y2 - y1 - height) < 1e-6:
                by_layer.setdefault((layer, "north-south"), []).append((x1, x2))
        if not by_layer:
            raise LefError(f"supply pin {name} has no strap across the macro")
        for (layer, run), spans in sorted(by_layer.items()):
            spans = sorted(set(spans))
            widths = {round(high - low, 4) for low, high in spans}
            centres = [(low + high) / 2 for low, high in spans]
            pitches = {round(b - a, 4) for a, b in zip(centres, centres[1:])}
            straps.append({"net": name, "use": pin["use"].lower(), "layer": layer, "run": run,
                           "count": len(spans), "widths": widths, "pitches": pitches,
                           "first": centres[0], "last": centres[-1]})
    if not straps:
        raise LefError("the macro has no supply pins")
    return straps


# ----------------------------------------------------------------------------
# reST output
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def banner(file_name, description, command, source):
    with open(source, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    return [
        ".. " + "=" * 76,
        f".. {file_name}",
        f".. {description}",
        ".. " + "=" * 76,
        f".. Written by {command}, not by hand.",
        f".. Source: {source} (SHA-256 {digest})",
        "",
    ]


def join_values(values, unit=""):
    return " and ".join(f"{value:g}{unit}" for value in sorted(values))


def pin_map_lines(macro, edges, command, source, file_name):
    width, height = macro["size"]
    lines = banner(file_name, "Signal pins of the routed abstract by edge", command, source)

    summary = []
    for edge in EDGE_ORDER:
        pins = edges[edge]
        if not pins:
            continue
        layers = sorted({pin["layer"] for pin in pins})
        ports = sorted({port_name(pin["name"]) for pin in pins})
        summary.append([edge, len(pins), ", ".join(layers),
                        f"{pins[0]['at']:.3f}", f"{pins[-1]['at']:.3f}", len(ports)])
    sizes = sorted({pin["size"] for pins in edges.values() for pin in pins})
    size_text = " or ".join(f"{along:g} um wide along the edge and {depth:g} um deep" for along, depth in sizes)
    lines += [f"The macro is {width:g} um wide and {height:g} um tall. Each signal pin is a",
              f"single rectangle on its edge, {size_text}.",
              "The following table gives the pins on each edge and the span of their",
              "centres along it.",
              ""]
    lines += table(["Edge", "Pins", "Layer", "First (um)", "Last (um)", "Ports"], summary)

    for edge in EDGE_ORDER:
        pins = edges[edge]
        if not pins:
            continue
        axis = EDGE_AXIS[edge]
        lines += ["", f"The following table lists the pins of the {edge} edge {EDGE_ALONG[edge]},",
                  f"with the {axis} coordinate of each pin centre.", ""]
        rows = [[pin["name"], pin["direction"], pin["layer"], f"{pin['at']:.3f}"] for pin in pins]
        lines += table(["Pin", "Direction", "Layer", f"{axis} (um)"], rows)
    return lines


def supply_lines(straps, command, source, file_name):
    lines = banner(file_name, "Supply straps of the routed abstract", command, source)
    lines += ["The following table gives the straps that form the supply pins. Each runs the",
              "whole length or height of the macro, and its centres are measured from the",
              "south or west edge.", ""]
    rows = []
    for strap in straps:
        axis = "y" if strap["run"] == "east-west" else "x"
        pitch = join_values(strap["pitches"]) if strap["pitches"] else "-"
        rows.append([strap["net"], strap["layer"], strap["run"], strap["count"],
                     join_values(strap["widths"]), pitch,
                     f"{axis} {strap['first']:.2f} to {strap['last']:.2f}"])
    lines += table(["Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "Centres (um)"], rows)
    return lines


def write(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the pin map and supply straps of a macro's LEF as reST.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True, help="reST include with the signal pins")
    parser.add_argument("--supply-out", required=True, help="reST include with the supply straps")
    parser.add_argument("--command", default="scripts/pin_map.py", help="command named in the files' heads")
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef, args.macro)
        edges = signal_pins(macro)
        straps = supply_straps(macro)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    write(args.out, pin_map_lines(macro, edges, args.command, args.lef, os.path.basename(args.out)))
    write(args.supply_out, supply_lines(straps, args.command, args.lef, os.path.basename(args.supply_out)))
    counts = ", ".join(f"{len(edges[edge])} {edge}" for edge in EDGE_ORDER if edges[edge])
    print(f"pin_map: {sum(len(pins) for pins in edges.values())} signal pins ({counts}), "
          f"{len(straps)} strap groups, written to {args.out} and {args.supply_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
