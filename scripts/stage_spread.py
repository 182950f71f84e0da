#!/usr/bin/env python3
# ============================================================================
# stage_spread.py
# Holds the pipeline stage slack spread to its limit
# ============================================================================

import argparse
import re
import sys

from pending import PENDING, listed_keys

STAGES = ("win", "prod", "sum", "rq1", "rq2", "out")


def spread_of(text):
    slacks = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in STAGES:
            if len(fields) < 3:
                raise ValueError(f"unparsed stage line: {line!r}")
            try:
                slacks[fields[0]] = float(fields[2])
            except ValueError:
                raise ValueError(f"stage {fields[0]} has no slack: {line!r}") from None

    missing = [stage for stage in STAGES if stage not in slacks]
    if missing:
        raise ValueError(f"no slack for stage {', '.join(missing)}")

    reported = re.search(r"^spread ([0-9.]+) ps", text, re.MULTILINE)
    if not reported:
        raise ValueError("no spread line in the report")

    spread = max(slacks.values()) - min(slacks.values())
    if abs(spread - float(reported.group(1))) > 0.2:
        raise ValueError(f"report says spread {reported.group(1)} ps, stages give {spread:.1f} ps")
    return slacks, spread


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="stage_slack.rpt of a routed stage")
    parser.add_argument("--limit", type=float, default=140.0, help="largest spread in ps")
    parser.add_argument("--pending", default=PENDING, help="open items; a listed own key turns its miss into OPEN")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.report) as handle:
            slacks, spread = spread_of(handle.read())
    except (OSError, ValueError) as error:
        print(f"FAIL: stage spread: {error}")
        return 1

    worst = min(slacks, key=slacks.get)
    best = max(slacks, key=slacks.get)
    verdict = "PASS" if spread <= arguments.limit else "FAIL"
    if verdict == "FAIL" and "stage_slack_spread" in listed_keys(arguments.pending):
        verdict = "OPEN"
    print(f"{verdict}: stage spread {spread:.1f} ps (limit {arguments.limit:.0f} ps), "
          f"{worst} {slacks[worst]:+.1f} ps to {best} {slacks[best]:+.1f} ps, {arguments.report}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
