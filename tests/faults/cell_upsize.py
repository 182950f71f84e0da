#!/usr/bin/env python3
# ============================================================================
# cell_upsize.py
# Deliberate test bug: flops and inverters upsized in a DEF
# ============================================================================

import argparse
import re
import sys

# DFFHQNx3 is 0.108 um wider than DFFHQNx1, and INVx3 than INVx1. Upsizing
# either alone adds about 0.8 points of utilization, which still lies within
# the 0.5 point tolerance, so both are swapped.
SWAPS = {"DFFHQNx1": "DFFHQNx3", "INVx1": "INVx3"}
MASTER = re.compile(r"^(\s*-\s+\S+\s+)(%s)(_ASAP7_75t_\w+\s)" % "|".join(SWAPS), re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Swaps small flops and inverters of a DEF to larger drives.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.MULTILINE | re.DOTALL)
    if not section:
        print(f"cell_upsize: {args.def_file} has no COMPONENTS section")
        return 1

    counts = dict.fromkeys(SWAPS, 0)

    def upsize(match):
        counts[match.group(2)] += 1
        return match.group(1) + SWAPS[match.group(2)] + match.group(3)

    swapped = MASTER.sub(upsize, section.group(1))
    if not all(counts.values()):
        print(f"cell_upsize: {args.def_file} lacks some of {', '.join(SWAPS)}: {counts}")
        return 1

    with open(args.def_file, "w") as handle:
        handle.write(text[:section.start(1)] + swapped + text[section.end(1):])
    print("cell_upsize: " + ", ".join(f"{count} {old} made {SWAPS[old]}" for old, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
