#!/usr/bin/env python3
# ============================================================================
# register_names.py
# Netlist copy with used spare flops named as their registers
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser(description="Give each used spare flop its RTL register's name.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--names", required=True, help="lines of spare flop and RTL register")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    text = Path(arguments.netlist).read_text()
    reference = Path(arguments.reference).read_text()
    for line in Path(arguments.names).read_text().splitlines():
        if not line.strip():
            continue
        spare, register = line.split()

        # The synthesized name adds a suffix for the kind of flop
        found = set(re.findall(rf"^\s*\w+\s+\\({re.escape(register)}(?:\$\S*)?)\s", reference, re.M))
        if len(found) != 1:
            sys.exit(f"register_names: {len(found)} registers named {register} in {arguments.reference}")
        name = found.pop()

        text, count = re.subn(rf"^(\s*\w+\s+){re.escape(spare)}(\s*\()", rf"\g<1>\\{name} \g<2>", text, flags=re.M)
        if count != 1:
            sys.exit(f"register_names: {count} instances named {spare} in {arguments.netlist}")
        print(f"register_names: {spare} named {name}")
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
