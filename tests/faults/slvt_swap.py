#!/usr/bin/env python3
# ============================================================================
# slvt_swap.py
# Deliberate test bug: LVT cells of a DEF made SLVT
# ============================================================================

import argparse
import re
import sys

LVT_MASTER = re.compile(r"^(\s*-\s+\S+\s+\w+_ASAP7_75t_)L(\s)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Swaps every LVT component of a DEF to its SLVT twin.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.MULTILINE | re.DOTALL)
    if not section:
        print(f"slvt_swap: {args.def_file} has no COMPONENTS section")
        return 1

    swapped, count = LVT_MASTER.subn(r"\1SL\2", section.group(1))
    if count == 0:
        print(f"slvt_swap: no LVT component in {args.def_file}")
        return 1

    with open(args.def_file, "w") as handle:
        handle.write(text[:section.start(1)] + swapped + text[section.end(1):])
    print(f"slvt_swap: {count} LVT components made SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
