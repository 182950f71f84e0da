#!/usr/bin/env python3
# ============================================================================
# spare_mix.py
# Cells added by each sample fix, and spares per group
# ============================================================================

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

HEADER = re.compile(r"^=== (\S+) ===$")
TOTAL = re.compile(r"^\s*(\d+)\s+[0-9.]+\s+cells$")
ROW = re.compile(r"^\s*(\d+)\s+[0-9.]+\s+(\S+_ASAP7_\S+)$")
KIND = re.compile(r"^(.+?)x(?:\d|p\d)")


def fail(message):
    print(f"spare_mix: {message}", file=sys.stderr)
    sys.exit(1)


def read_usage(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    module = None
    total = None
    cells = Counter()
    for line in lines:
        header = HEADER.match(line)
        if header:
            if module is not None:
                fail(f"{path} holds more than one module")
            module = header.group(1)
            continue
        match = TOTAL.match(line)
        if match:
            total = int(match.group(1))
            continue
        match = ROW.match(line)
        if match:
            cells[match.group(2)] += int(match.group(1))

    if module is None or total is None:
        fail(f"{path} is not a cell usage report (no module header or cell total)")
    if sum(cells.values()) != total:
        fail(f"{path}: the rows add up to {sum(cells.values())} cells against a total of {total}")
    return module, cells


def kind_of(master):
    match = KIND.match(master)
    if not match:
        fail(f"no drive strength in the cell name {master}")
    return match.group(1)


def by_kind(cells):
    kinds = Counter()
    for master, count in cells.items():
        kinds[kind_of(master)] += count
    return kinds


def is_flop(kind):
    return kind.startswith(("DFF", "SDF"))


def difference(before, after):
    names = sorted(set(before) | set(after))
    return {name: after[name] - before[name] for name in names if after[name] != before[name]}


def print_table(title, rows):
    print(title)
    for name, count in rows:
        print(f"  {name:<28} {count:+4d}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fix", nargs=3, action="append", required=True,
                        metavar=("NAME", "BEFORE", "AFTER"),
                        help="a fix and the cell usage reports before and after it")
    parser.add_argument("--reach", type=int, default=2,
                        help="groups within reach of any point")
    arguments = parser.parse_args()
    if arguments.reach < 1:
        fail("--reach must be at least 1")

    added_all = Counter()
    flops_all = 0
    gates_all = 0

    # Added cells of each fix
    for name, before_path, after_path in arguments.fix:
        before_module, before = read_usage(before_path)
        after_module, after = read_usage(after_path)
        if before_module != after_module:
            fail(f"{name}: the reports are of {before_module} and {after_module}")

        masters = difference(before, after)
        kinds = difference(by_kind(before), by_kind(after))
        net = sum(after.values()) - sum(before.values())
        flops = sum(count for kind, count in kinds.items() if is_flop(kind))
        print(f"Fix {name} in {after_module}: {sum(before.values())} to "
              f"{sum(after.values())} cells ({net:+d}), {flops:+d} flops and "
              f"{net - flops:+d} gates")
        print()
        flops_all += flops
        gates_all += net - flops
        print_table("  By cell", sorted(masters.items()))
        print_table("  By kind", sorted(kinds.items()))

        for kind, count in kinds.items():
            if count > 0:
                added_all[kind] += count

    # Spares per group
    print(f"Spares per group, all fixes added and shared by {arguments.reach} groups")
    print(f"  {'kind':<12} {'added':>5} {'per group':>9}")
    per_group_total = 0
    for kind, count in sorted(added_all.items()):
        per_group = math.ceil(count / arguments.reach)
        per_group_total += per_group
        print(f"  {kind:<12} {count:5d} {per_group:9d}")
    print(f"  {'total':<12} {sum(added_all.values()):5d} {per_group_total:9d}")
    print()

    # A kind that the remapped logic around a fix gives up does not count
    # against one that it takes, so the kinds above bound the need from above
    print(f"Net of all fixes: {flops_all:+d} flops, {gates_all:+d} gates; "
          f"per group {math.ceil(flops_all / arguments.reach)} flops, "
          f"{math.ceil(gates_all / arguments.reach)} gates")


if __name__ == "__main__":
    main()
