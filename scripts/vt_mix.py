#!/usr/bin/env python3
# ============================================================================
# vt_mix.py
# Threshold voltage flavour shares of a layout
# ============================================================================

import argparse
import fnmatch
import re
import sys

from gate_netlist import CELL_NAME, Netlist, NetlistError

SLVT_LIMIT = 0.25
PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def def_components(path):
    """Masters of the COMPONENTS section of a DEF."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise NetlistError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"cannot read component '{' '.join(words)[:60]}'")
        masters.append(words[2])
    if len(masters) != declared:
        raise NetlistError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def netlist_cells(path, top):
    netlist = Netlist(path, top)
    return [cell for cell, _ in netlist.instances.values()]


def classify(masters, macros):
    counts = {flavour: 0 for flavour in FLAVOUR_NAMES}
    set_aside = {"physical": 0, "macro": 0}
    unknown = {}
    for master in masters:
        if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_CELLS):
            set_aside["physical"] += 1
            continue
        if any(fnmatch.fnmatch(master, pattern) for pattern in macros):
            set_aside["macro"] += 1
            continue
        match = CELL_NAME.match(master)
        if match:
            counts[match.group("flavour")] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    return counts, set_aside, unknown


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a DEF or netlist by threshold flavour.")
    parser.add_argument("layout", help="DEF, or a netlist ending in .v")
    parser.add_argument("--top", help="module to count in a netlist")
    parser.add_argument("--macro", action="append", default=["fakeram*"], help="pattern of macro masters")
    parser.add_argument("--report", help="report file to write")
    args = parser.parse_args()

    try:
        if args.layout.endswith(".v"):
            masters = netlist_cells(args.layout, args.top)
        else:
            masters = def_components(args.layout)
    except (NetlistError, OSError) as error:
        print(f"vt_mix: FAIL, {error}")
        return 1

    counts, set_aside, unknown = classify(masters, args.macro)
    total = sum(counts.values())
    problems = []
    lines = [f"Threshold flavours of {args.layout}", ""]
    lines.append(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for flavour, name in FLAVOUR_NAMES.items():
        share = counts[flavour] / total if total else 0.0
        lines.append(f"{name:<8} {counts[flavour]:>7} {100 * share:>6.1f}%")
    lines.append(f"{'all':<8} {total:>7}")
    lines.append("")
    lines.append(f"Set aside: {set_aside['physical']} tap, fill and decap cells, {set_aside['macro']} macros")
    if total == 0:
        problems.append("no standard cell counted")
    for master, count in sorted(unknown.items()):
        problems.append(f"{count} cells of {master}, which has no flavour suffix")
    slvt_share = counts["SL"] / total if total else 0.0
    if slvt_share > SLVT_LIMIT:
        problems.append(f"SLVT share {100 * slvt_share:.1f} % is over {100 * SLVT_LIMIT:.0f} %")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"vt_mix: {'FAIL' if problems else 'PASS'}, SLVT {100 * slvt_share:.1f} % "
                 f"of {total} cells, limit {100 * SLVT_LIMIT:.0f} %")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
