#!/usr/bin/env python3
# ============================================================================
# frozen_except.py
# Frozen table of the ECO from its start and final DEF
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?)\s*;?\s*$")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    """Name, master and place of every component of a DEF."""
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                if pending:
                    raise ValueError(f"{path}: unfinished component '{pending[:40]}'")
                return cells
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending.strip())
            if not match:
                raise ValueError(f"{path}: cannot read '{pending.strip()[:60]}'")
            name = match.group(1).replace("\\", "")
            place = PLACED.search(match.group(3))
            cells[name] = (match.group(2), place.groups() if place else None)
            pending = ""
    raise ValueError(f"{path}: no COMPONENTS section")


def clock_cells(path):
    """Every component with a pin on a net that the DEF marks as a clock."""
    cells = set()
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                return cells
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                pending = stripped
            elif pending:
                pending += " " + stripped
            if pending and stripped.endswith(";"):
                if "+ USE CLOCK" in pending:
                    head = pending.split("+", 1)[0]
                    cells.update(name.replace("\\", "") for name in NET_PIN.findall(head) if name != "PIN")
                pending = ""
    raise ValueError(f"{path}: no NETS section")


def toml_list(names):
    return "[\n" + "".join(f'  "{name}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes the ECO's frozen table.")
    parser.add_argument("--start", required=True, help="routed DEF of the release")
    parser.add_argument("--final", required=True, help="routed DEF of the ECO")
    parser.add_argument("--out", required=True, help="TOML file to write")
    parser.add_argument("--command", required=True, help="make command named in the header")
    args = parser.parse_args()
    try:
        start = components(args.start)
        final = components(args.final)
        clocked = clock_cells(args.final)
    except (OSError, ValueError) as error:
        print(f"frozen_except: {error}", file=sys.stderr)
        return 1

    kept = {name: cell for name, cell in start.items() if not FILL.match(cell[0])}
    removed = sorted(name for name in kept if name not in final)
    resized = sorted(name for name, cell in kept.items() if name in final and final[name][0] != cell[0])
    moved = sorted(name for name, cell in kept.items()
                   if name in final and final[name][0] == cell[0] and final[name][1] != cell[1])
    sinks = sorted(name for name in clocked if name not in start)

    if moved:
        print(f"frozen_except: FAIL {len(moved)} start cells moved, such as {moved[0]}", file=sys.stderr)
        return 1
    if not sinks:
        print("frozen_except: FAIL the ECO adds no clock sink", file=sys.stderr)
        return 1

    lines = [
        "# " + "=" * 76,
        "# eco_frozen.toml",
        "# Frozen table of the clamp ECO, generated",
        "# " + "=" * 76,
        "",
        f"# Written by scripts/frozen_except.py ({args.command}) from the release's",
        "# routed DEF and the ECO's. Ports, pins and outline stay, no start cell",
        "# moves, and the clock tree changes only by the new clock gate and sinks.",
        "[frozen]",
        f'start  = "{args.start}"',
        'keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]',
        f"except = {toml_list(sinks + removed + resized)}",
        "reason = \"" + " ".join([
            f"{len(sinks)} new cells on the clock nets: the scan flops of staging and active ACTIVATION",
            "and of the clamp limits, each hung on the existing tree, and the ACTIVATION word clock gate",
            "with its leaf buffer;",
            f"{len(removed)} start cells removed, the gates of the saturation and ring read cones that the",
            "patch replaced and that then drove nothing",
        ] + ([f"; {len(resized)} start cells resized on the patched paths"] if resized else [])) + "\"",
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"frozen_except: {len(sinks)} new clock cells, {len(removed)} removed and {len(resized)} resized "
          f"start cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
