#!/usr/bin/env python3
# ============================================================================
# equiv_job.py
# Reference, inputs and job file for eqcheck
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings of the reference after which an x of the RTL may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prepare an eqcheck run of a netlist against the RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="folder of the synthesis stages, used as hints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL")
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off both designs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


def remove_outputs(text, top, names):
    """Turn the named outputs of the top module into plain wires."""
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_job: no module {top} with a port list in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    for name in names:
        if name not in ports:
            sys.exit(f"equiv_job: the netlist's {top} has no port {name}")
        ports.remove(name)
        declaration = rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(name)}\s*;"
        body, count = re.subn(declaration, lambda match: f"wire {match.group(1) or ''}{name};", body)
        if count != 1:
            sys.exit(f"equiv_job: no single output declaration of {name} in the netlist")
    return text[:header.start(1)] + ", ".join(ports) + ");" + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    arguments = parse_arguments()

    # eqcheck refuses links and inputs in its own folder
    work = Path(arguments.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for stale in ("job.yaml", "report.json", "eqcheck.log"):
        (work / stale).unlink(missing_ok=True)

    # Reference from the RTL
    reference = inputs / "ref.v"
    findings = inputs / "ref.findings"
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", str(reference), "--findings", str(findings)]
    for lib in arguments.lib:
        command += ["--lib", lib]
    for folder in arguments.include:
        command += ["-I", folder]
    for definition in arguments.define:
        command += ["-D", definition]
    for name in arguments.remove_port:
        command += ["--remove-port", name]
    command += arguments.sources
    result = subprocess.run(command)
    if result.returncode != 0 or not reference.exists():
        sys.exit(f"equiv_job: gatesyn ref ended with {result.returncode}")

    # Netlist copy without the scan outputs
    netlist = inputs / "netlist.v"
    text = Path(arguments.netlist).read_text()
    netlist.write_text(remove_outputs(text, arguments.top, arguments.remove_port))

    # Hints
    hints = []
    if arguments.stages:
        if not (Path(arguments.stages) / "ladder.txt").exists():
            sys.exit(f"equiv_job: {arguments.stages} holds no synthesis stages (an empty STAGES runs without hints)")
        shutil.copytree(Path(arguments.stages).resolve(), inputs / "stages")
        hints = ["in/stages"]

    # An x in the RTL is free unless the findings show values that the
    # language leaves open, where the netlist may take either
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    loose = sorted(kinds & LOOSE_FINDINGS)
    golden_x = "dont_care" if loose else "free"
    if loose:
        print(f"equiv_job: the reference has {', '.join(loose)} findings, so golden_x is dont_care")

    holds = dict(item.split("=", 1) for item in arguments.hold)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(Path(lib).resolve() for lib in arguments.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in holds.items()) + "}",
        f"hints: {quoted(hints)}",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if not holds:
        lines.remove("constants: {}")
    if not hints:
        lines.remove("hints: []")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equiv_job: {work / 'job.yaml'}")


if __name__ == "__main__":
    main()
