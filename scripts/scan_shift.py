#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Verdict of the scan shift simulation
# ============================================================================

import argparse
import json
import re
import sys

from pending import PENDING, listed_keys

BALANCE_LIMIT = 0.10

CHAIN_LINE = re.compile(
    r"^SCAN CHAIN (\d+) traced (\d+) measured (-?\d+) background ([01xXzZ]) "
    r"wrong (\d+) unknown (\d+) edges (\d+)$")
BIT_LINE = re.compile(r"^SCAN BIT chain \d+ edge \d+ observed [01xXzZ] expected [01]$")


def read_log(path):
    results = {}
    bits = []
    done = False
    problems = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("SCAN"):
                continue
            match = CHAIN_LINE.match(line)
            if match:
                index = int(match.group(1))
                results[index] = {
                    "traced": int(match.group(2)),
                    "measured": int(match.group(3)),
                    "background": match.group(4).lower(),
                    "wrong": int(match.group(5)),
                    "unknown": int(match.group(6)),
                    "edges": int(match.group(7)),
                }
            elif BIT_LINE.match(line):
                bits.append(line)
            elif line == "SCAN SHIFT DONE":
                done = True
            else:
                problems.append(f"unread line in the simulation log: {line}")
    return results, bits, done, problems


def judge(record, results, done):
    problems = list(record["problems"])
    if not done:
        problems.append("the simulation did not finish")
    rows = []
    for chain in record["chains"]:
        index = chain["index"]
        result = results.get(index)
        if result is None:
            problems.append(f"chain {index} has no result in the simulation log")
            continue
        if result["traced"] != chain["length"]:
            problems.append(f"chain {index} was simulated with length {result['traced']}, traced {chain['length']}")
        if chain["length"] == 0:
            rows.append((index, chain["domain"] or "-", 0, result["measured"], "-", "-", "-"))
            continue
        expected_background = "1" if chain["inverting"] else "0"
        if result["measured"] < 0:
            problems.append(f"the walking one never came out of chain {index}")
        elif result["measured"] != chain["length"]:
            problems.append(f"chain {index} shifts through {result['measured']} flops, traced {chain['length']}")
        if result["background"] != expected_background:
            problems.append(f"chain {index} gives {result['background']} for zeros, "
                            f"expected {expected_background} from the trace")
        if result["wrong"]:
            problems.append(f"chain {index} gave {result['wrong']} wrong bits")
        if result["unknown"]:
            problems.append(f"chain {index} gave {result['unknown']} unknown bits")
        rows.append((index, chain["domain"], chain["length"], result["measured"],
                     "yes" if chain["inverting"] else "no", result["wrong"], result["unknown"]))
    return rows, problems


def balance(record):
    lengths = [(chain["length"], chain["index"]) for chain in record["chains"] if chain["length"] > 0]
    if len(lengths) < 2:
        return None, ["chain balance not judged, fewer than two chains traced"]
    longest, shortest = max(lengths), min(lengths)
    excess = longest[0] / shortest[0] - 1.0
    line = (f"longest chain {longest[1]} ({longest[0]} flops) is {100 * excess:.1f} % longer "
            f"than chain {shortest[1]} ({shortest[0]} flops), limit {100 * BALANCE_LIMIT:.0f} %")
    problems = [f"chain balance: {line}"] if excess > BALANCE_LIMIT else []
    return line, problems


def main():
    parser = argparse.ArgumentParser(description="Judges a scan shift simulation against the traced chains.")
    parser.add_argument("--chains", required=True, help="chains.json of the trace")
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--status", type=int, required=True, help="exit code of the simulation")
    parser.add_argument("--report", help="report file to write")
    parser.add_argument("--pending", default=PENDING, help="open items; a listed own key turns its miss into OPEN")
    args = parser.parse_args()

    try:
        with open(args.chains) as handle:
            record = json.load(handle)
        results, bits, done, problems = read_log(args.log)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan_shift: FAIL, {error}")
        return 1

    if args.status != 0:
        problems.append(f"the simulation ended with exit code {args.status}")
    rows, chain_problems = judge(record, results, done)
    balance_line, balance_problems = balance(record)
    problems += chain_problems + balance_problems

    lines = [f"Scan shift of {record['netlist']}, {record['scan_flops']} scan flops", ""]
    lines.append(f"{'chain':>5}  {'domain':<18} {'traced':>6} {'measured':>8} {'inverts':>7} {'wrong':>5} {'unknown':>7}")
    for row in rows:
        lines.append(f"{row[0]:>5}  {row[1]:<18} {row[2]:>6} {row[3]:>8} {row[4]:>7} {row[5]:>5} {row[6]:>7}")
    lines.append("")
    domains = {}
    for chain in record["chains"]:
        for domain, flops in chain["flops_by_domain"].items():
            domains.setdefault(domain, []).append(flops)
    for domain, counts in sorted(domains.items()):
        lines.append(f"{domain}: {sum(counts)} flops on {len(counts)} chains")
    for chain in record["chains"]:
        crossings = zip(chain["latches"], chain["domains"], chain["domains"][1:])
        for latch, launch, capture in crossings:
            lines.append(f"chain {chain['index']} crosses from {launch} to {capture} through lockup latch {latch}")
    if balance_line:
        lines.append(balance_line)
    lines += bits[:5]
    verdict = "FAIL" if problems else "PASS"
    if problems and problems == balance_problems and "scan_chain_balance" in listed_keys(args.pending):
        verdict = "OPEN"
        lines += [f"OPEN {problem}, listed in signoff/pending as scan_chain_balance" for problem in problems]
    else:
        lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"scan_shift: {verdict}, {len(problems)} problems")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
