#!/usr/bin/env python3
# ============================================================================
# integration_tables.py
# Clock, port and scan tables for the integration notes
# ============================================================================

import argparse
import hashlib
import json
import os
import sys
import textwrap

CLOCK_SINKS = [("core_clk", "registers"), ("core_clk", "sram"), ("ring_clk", "registers")]
SINK_NAMES = {"registers": "registers", "sram": "SRAMs"}
PORT_GROUPS = [("stream_inputs", "input"), ("stream_outputs", "output"),
               ("ring_inputs", "input"), ("ring_outputs", "output")]
GROUP_NAMES = {"stream_inputs": "stream inputs", "stream_outputs": "stream outputs",
               "ring_inputs": "ring inputs", "ring_outputs": "ring outputs"}


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_timing(corner, path):
    """Sink and port lines of one corner's timing report."""
    if not os.path.isfile(path):
        raise TableError(f"{path}: no such file")
    sinks = {}
    ports = {}
    slews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "sink" and len(fields) == 10:
                    _, found, clock, kind, count = fields[:5]
                    values = [float(field) for field in fields[5:]]
                    sinks[(clock, kind)] = {"count": int(count), "min": values[0], "mean": values[1],
                                            "max": values[2], "early": values[3], "late": values[4]}
                elif fields[0] == "pin" and len(fields) == 4:
                    _, found, clock, slew = fields
                    slews[clock] = float(slew)
                elif fields[0] == "port" and len(fields) == 9:
                    _, found, group, direction, count = fields[:5]
                    values = [float(field) for field in fields[5:]]
                    ports[group] = {"direction": direction, "count": int(count), "setup": values[0],
                                    "hold": values[1], "from": values[2], "to": values[3]}
                else:
                    raise ValueError
            except ValueError:
                raise TableError(f"{path}:{number}: unreadable line: {line.strip()}") from None
            if found != corner:
                raise TableError(f"{path}:{number}: corner {found}, {corner} was expected")
    for key in CLOCK_SINKS:
        if key not in sinks or sinks[key]["count"] <= 0:
            raise TableError(f"{path}: no {key[1]} of {key[0]}")
    for clock in sorted({clock for clock, _ in CLOCK_SINKS}):
        if clock not in slews:
            raise TableError(f"{path}: no transition at clock pin {clock}")
    for group, direction in PORT_GROUPS:
        if group not in ports or ports[group]["direction"] != direction or ports[group]["count"] <= 0:
            raise TableError(f"{path}: no {direction} group {group}")
    return sinks, ports, slews


def read_chains(path):
    if not os.path.isfile(path):
        raise TableError(f"{path}: no such file")
    try:
        with open(path) as handle:
            record = json.load(handle)
        problems = record["problems"]
        chains = record["chains"]
        entries = []
        for chain in chains:
            domains = chain.get("domains") or [chain["domain"]]
            by_domain = chain.get("flops_by_domain") or {domains[0]: chain["length"]}
            entries.append({"index": int(chain["index"]), "length": int(chain["length"]),
                            "domains": [str(domain) for domain in domains],
                            "by_domain": {str(key): int(value) for key, value in by_domain.items()},
                            "latches": len(chain.get("latches", [])),
                            "inverting": bool(chain["inverting"])})
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise TableError(f"{path}: unreadable chain record ({error})") from None
    if problems:
        raise TableError(f"{path}: the chain trace reports {len(problems)} problems, first: {problems[0]}")
    if not entries or any(entry["length"] <= 0 or None in entry["domains"] for entry in entries):
        raise TableError(f"{path}: a chain is empty or has no clock domain")
    return entries, record.get("netlist", "")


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


def digest(path):
    if not os.path.isfile(path):
        raise TableError(f"{path}: no such file")
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def banner(file_name, description, command, sources):
    lines = [".. " + "=" * 76, f".. {file_name}", f".. {description}", ".. " + "=" * 76,
             f".. Written by {command}, not by hand."]
    for source in sources:
        lines.append(f".. Source: {source} (SHA-256 {digest(source)})")
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False)


def write(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def ps(value):
    return f"{value:.1f}"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def clock_lines(corners, timing, command, sources, file_name):
    lines = banner(file_name, "Clock insertion delay at the slow and fast corners", command, sources)
    lines += ["The following table gives the insertion delay from each clock port to the",
              "clock pins of the registers and of the SRAMs, in ps. Each sink's delay is",
              "taken midway between its early and late arrival.", ""]
    header = ["Clock", "Sinks", "Count"]
    for corner in corners:
        header += [f"{corner} min", f"{corner} mean", f"{corner} max"]
    rows = []
    for clock, kind in CLOCK_SINKS:
        counts = {timing[corner][0][(clock, kind)]["count"] for corner in corners}
        if len(counts) != 1:
            raise TableError(f"the corners count different {kind} of {clock}: {sorted(counts)}")
        row = [clock, SINK_NAMES[kind], counts.pop()]
        for corner in corners:
            sink = timing[corner][0][(clock, kind)]
            row += [ps(sink["min"]), ps(sink["mean"]), ps(sink["max"])]
        rows.append(row)
    lines += table(header, rows)

    spans = []
    for corner in corners:
        sinks = timing[corner][0].values()
        spans.append(f"{ps(min(sink['early'] for sink in sinks))} to "
                     f"{ps(max(sink['late'] for sink in sinks))} ps at {corner}")
    lines += [""] + paragraph("With the on-chip variation of the constraints, the arrivals over all sinks "
                              f"range from {' and from '.join(spans)}.")

    clocks = sorted(timing[corners[0]][2])
    by_corner = []
    for corner in corners:
        slews = [f"{ps(timing[corner][2][clock])} ps ({clock})" for clock in clocks]
        by_corner.append(f"{' and '.join(slews)} at {corner}")
    lines += [""] + paragraph("The driving cell of the constraints gives the clock pins a rising transition "
                              f"of {', and of '.join(by_corner)}.")
    return lines


def port_lines(corners, bins, command, sources, file_name):
    """bins holds (period, timing by corner) for each speed bin, the base bin first."""
    lines = banner(file_name, "Port timing windows at the slow and fast corners", command, sources)
    lines += paragraph("The following table gives the switching window of each interface at the "
                       "pins, in ps after the clock edge at the macro's own clock pin that launches "
                       "the data, for each speed bin by its core period. The top must change an input "
                       "only inside its window, and the engine changes an output only inside its "
                       "window. The slacks are the engine's worst against the port budgets.") + [""]
    rows = []
    for group, direction in PORT_GROUPS:
        for name, timing in bins:
            for corner in corners:
                port = timing[corner][1][group]
                rows.append([GROUP_NAMES[group], port["count"], name, corner, ps(port["from"]),
                             ps(port["to"]), ps(port["setup"]), ps(port["hold"])])
    lines += table(["Interface", "Pins", "Period", "Corner", "From", "To", "Setup slack", "Hold slack"], rows)
    return lines


def chain_lines(chains, command, sources, file_name):
    lines = banner(file_name, "Scan chain lengths of the final netlist", command, sources)
    lines += ["The following table gives each chain in the final netlist, with its clock",
              "domains in shift order and its length in flops. An inverting chain",
              "presents each bit inverted at ``scan_out``.", ""]
    rows = []
    for chain in sorted(chains, key=lambda entry: entry["index"]):
        if len(chain["domains"]) > 1:
            domains = ", then ".join(f"{domain} ({chain['by_domain'].get(domain, 0)})"
                                     for domain in chain["domains"])
        else:
            domains = chain["domains"][0]
        rows.append([chain["index"], domains, chain["length"], chain["latches"],
                     "yes" if chain["inverting"] else "no"])
    lines += table(["Chain", "Clock domains", "Flops", "Lockup latches", "Inverting"], rows)

    longest = max(chains, key=lambda entry: entry["length"])
    shortest = min(chains, key=lambda entry: entry["length"])
    excess = 100.0 * (longest["length"] - shortest["length"]) / shortest["length"]
    total = sum(entry["length"] for entry in chains)
    lines += [""] + paragraph(f"The {len(chains)} chains hold {total} flops. The longest, chain "
                              f"{longest['index']} ({longest['length']} flops), is {excess:.1f}% longer than "
                              f"the shortest, chain {shortest['index']} ({shortest['length']} flops).")
    return lines


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def timing_command(args):
    bins = []
    corners = []
    for item in args.report:
        label, _, path = item.partition("=")
        name, _, corner = label.rpartition(":")
        if not path or not name or not corner:
            raise TableError(f"--report {item} is not BIN:CORNER=FILE")
        if name not in [entry[0] for entry in bins]:
            bins.append((name, {}))
        if corner not in corners:
            corners.append(corner)
        dict(bins)[name][corner] = read_timing(corner, path)
    for name, timing in bins:
        if sorted(timing) != sorted(corners):
            raise TableError(f"bin {name} has reports at {', '.join(sorted(timing))}, not at {', '.join(corners)}")
    base = bins[0][1]
    write(args.clock_out, clock_lines(corners, base, args.command, args.source, os.path.basename(args.clock_out)))
    write(args.port_out, port_lines(corners, bins, args.command, args.source, os.path.basename(args.port_out)))
    print(f"integration_tables: clock and port tables of {', '.join(name for name, _ in bins)} at "
          f"{', '.join(corners)} written to {args.clock_out} and {args.port_out}")


def chains_command(args):
    chains, netlist = read_chains(args.chains)
    sources = args.source or ([netlist] if netlist else [])
    write(args.out, chain_lines(chains, args.command, sources, os.path.basename(args.out)))
    print(f"integration_tables: {len(chains)} chains written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Writes reST tables of the routed engine for the integration notes.")
    parser.add_argument("--command", default="scripts/integration_tables.py", help="command named in the files' heads")
    commands = parser.add_subparsers(dest="table", required=True)

    timing = commands.add_parser("timing", help="clock insertion delay and port windows")
    timing.add_argument("--report", action="append", required=True,
                        help="BIN:CORNER=FILE, one a corner of each speed bin, the base bin first")
    timing.add_argument("--source", action="append", default=[], help="layout file named in the heads")
    timing.add_argument("--clock-out", required=True)
    timing.add_argument("--port-out", required=True)

    chains = commands.add_parser("chains", help="scan chain lengths")
    chains.add_argument("--chains", required=True, help="chains.json of the chain trace")
    chains.add_argument("--source", action="append", default=[], help="netlist named in the head")
    chains.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.table == "timing":
            timing_command(args)
        else:
            chains_command(args)
    except (TableError, OSError, UnicodeDecodeError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
