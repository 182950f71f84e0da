#!/usr/bin/env python3
# ============================================================================
# reset_check.py
# Verdict of the four-state reset simulation
# ============================================================================

import argparse
import re
import sys

KNOWN_LINES = [
    re.compile(r"^RESET CHECK (core|ring) controls judged from [\d.]+ ns$"),
    re.compile(r"^RESET CHECK all outputs judged from [\d.]+ ns$"),
    re.compile(r"^RESET CHECK X \w+ = [01xXzZ]+ at [\d.]+ ns$"),
    re.compile(r"^RESET CHECK start unknown in \d+ samples$"),
    re.compile(r"^RESET CHECK PASS \d+ samples$"),
    re.compile(r"^RESET CHECK FAIL .*$"),
]


def main():
    parser = argparse.ArgumentParser(description="Judges a four-state reset simulation.")
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--status", type=int, required=True, help="exit code of the simulation")
    parser.add_argument("--name", required=True, help="design that was simulated, for the report")
    args = parser.parse_args()

    problems = []
    lines = []
    try:
        with open(args.log) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("RESET CHECK"):
                    lines.append(line)
                    if not any(pattern.match(line) for pattern in KNOWN_LINES):
                        problems.append(f"unread line: {line}")
    except OSError as error:
        problems.append(str(error))

    if args.status != 0:
        problems.append(f"the simulation ended with exit code {args.status}")
    for line in lines:
        if line.startswith(("RESET CHECK X", "RESET CHECK FAIL")):
            problems.append(line[len("RESET CHECK "):])
    for phase in ("core controls", "ring controls", "all outputs"):
        if not any(f"{phase} judged" in line for line in lines):
            problems.append(f"{phase} were never judged")
    start = [int(line.split()[-2]) for line in lines if line.startswith("RESET CHECK start unknown")]
    if not start or start[0] == 0:
        problems.append("the outputs were never unknown before reset, so the start was not all X")
    passes = [line for line in lines if line.startswith("RESET CHECK PASS")]
    if len(passes) != 1:
        problems.append("no single pass line")

    for line in lines:
        if "judged" in line or "PASS" in line or "start" in line:
            print(f"{args.name}: {line[len('RESET CHECK '):]}")
    for problem in problems[:20]:
        print(f"{args.name}: FAIL {problem}")
    print(f"reset_check: {args.name} {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
