#!/usr/bin/env python3
# ============================================================================
# released_bench.py
# Released testbench runs on the ECO's RTL or netlist
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

# ----------------------------------------------------------------------------
# Expected differences of release 1.2
# ----------------------------------------------------------------------------
# A host of release 1.1 that writes only mapped addresses sees release 1.1.
# The released bench departs from such a host in these ways alone.
EXPECTED = {
    "ident_revision": "IDENT reads revision 0x02 (0xDC33_02xx) where release 1.1 reads 0x01",
    "activation_answered": "address 0x2D holds ACTIVATION, so a read or write there is "
                           "answered with RESPONSE where release 1.1 answers ERROR",
    "clamped_frames": "the ring run writes a random word to 0x2D and its next commit copies "
                      "it, so the following frame is clamped to that word's ACT_MIN and ACT_MAX",
}

IDENT_RELEASED = 0xDC3301
IDENT_ECO = 0xDC3302
ADDRESS_ACTIVATION = 0x2D
ACTIVATION_DEFAULT = 0x7F80
ERROR_LIMIT = 20

ERROR_LINE = re.compile(r"^ERROR at (\d+) ps \(core cycle (-?\d+)\): (.*)$")
IDENT_MONITOR = re.compile(
    r"^ring packet kind 0 hop 0 addr 2c data [0-9a-f]{8}: IDENT reads ([0-9a-f]{8})$")
IDENT_READ = re.compile(
    r"^read of register 2c reads ([0-9a-f]{8}), expected ([0-9a-f]{8}) under mask ffffffff$")
ACTIVATION_MONITOR = re.compile(
    r"^ring packet kind ([01]) hop 0 addr 2d data ([0-9a-f]{8}): "
    r"unmapped or read-only access answered with RESPONSE$")
ACTIVATION_WRITE = re.compile(
    r"^write of ([0-9a-f]{8}) to register 2d answered with valid 1 kind 2, expected kind 3$")
ACTIVATION_READ = re.compile(r"^read of 0000002d answered with ([0-9a-f]{11})$")
OUTPUT_BEAT = re.compile(
    r"^output beat of frame (\d+), output row (\d+), column (\d+) \(cycle (\d+), (\d+) ps\): "
    r"expected data ([0-9a-f]{16}) tuser ([01]) tlast ([01]), "
    r"seen data ([0-9a-f]{16}) tuser ([01]) tlast ([01])$")

# Every other line that the released bench prints
INFO_LINES = [re.compile(pattern) for pattern in (
    r"^run \S+, seed -?\d+, core period \d+ ps$",
    r"^engine IDENT [0-9a-f]{8}, \d+ lanes, latency bound \d+ cycles$",
    r"^\d+ output beats compared, \d+ inputs, \d+ windows measured for latency$",
    r"^FIGURE \w+ -?[0-9.]+$",
    r"^workload: inputs \d+ and outputs \d+ after cycle -?\d+$",
    r"^config: \d+ of 28 commits lost to a core reset and made again$",
    r"^config: tuser beat after a pending commit taken -?\d+ to -?\d+ cycles after the last "
    r"beat before it$",
    r"^case \w+: \d+ input beats replayed$",
    r"^\d+ errors$",
    r"^BENCH (PASS|FAIL)$",
    r"^too many errors, run stopped$",
)]
ENGINE_IDENT = re.compile(r"^engine IDENT ([0-9a-f]{8}), (\d+) lanes")
SUMMARY = re.compile(r"^\d+ output beats compared")
COMPILE_WARNING = re.compile(r"^\S+:\d+: warning: ")


def signed_byte(value):
    return value - 256 if value > 127 else value


def clamp_pixel(pixel, activation):
    minimum = signed_byte(activation & 0xFF)
    maximum = signed_byte((activation >> 8) & 0xFF)
    result = 0
    for channel in range(8):
        byte = signed_byte((pixel >> (8 * channel)) & 0xFF)
        result |= (min(max(byte, minimum), maximum) & 0xFF) << (8 * channel)
    return result


# ----------------------------------------------------------------------------
# Judging one run
# ----------------------------------------------------------------------------
class RunResult:
    def __init__(self, name, plusargs):
        self.name = name
        self.plusargs = plusargs
        self.status = None
        self.timed_out = False
        self.seconds = 0.0
        self.verdict = None
        self.summary = None
        self.counts = {key: 0 for key in EXPECTED}
        self.unexpected = []
        self.notes = []
        self.warnings = 0
        self.stop_ps = None
        self.after_stop = 0

    def failed(self):
        return bool(self.unexpected)


def expected_kind(message, lanes, activation, activation_written):
    """The expected difference that explains one ERROR message, or None."""
    ident = IDENT_MONITOR.match(message)
    if ident:
        seen = int(ident.group(1), 16)
        if seen >> 8 == IDENT_ECO and seen & 0xFF in ((lanes,) if lanes else (2, 4, 8)):
            return "ident_revision"
        return None
    ident = IDENT_READ.match(message)
    if ident:
        seen = int(ident.group(1), 16)
        want = int(ident.group(2), 16)
        if want >> 8 == IDENT_RELEASED and seen == want ^ 0x300:
            return "ident_revision"
        return None

    if ACTIVATION_MONITOR.match(message) or ACTIVATION_WRITE.match(message):
        return "activation_answered"

    # Valid, RESPONSE, hop 0, address 0x2D and the word last written
    read = ACTIVATION_READ.match(message)
    if read:
        packet = int(read.group(1), 16)
        fields = (packet >> 43, (packet >> 41) & 0x3, (packet >> 38) & 0x7,
                  (packet >> 32) & 0x3F, packet & 0xFFFF_FFFF)
        if fields == (1, 2, 0, ADDRESS_ACTIVATION, activation):
            return "activation_answered"
        return None

    # Same marks, and every byte the released result clamped by that word
    beat = OUTPUT_BEAT.match(message)
    if beat and activation_written:
        want = int(beat.group(6), 16)
        seen = int(beat.group(9), 16)
        marks_equal = beat.group(7, 8) == beat.group(10, 11)
        if marks_equal and seen != want and seen == clamp_pixel(want, activation):
            return "clamped_frames"
    return None


def classify(result, lines, expect_eco):
    """Sorts every line of a run into expected, informational or unexpected."""
    lanes = None
    activation = ACTIVATION_DEFAULT
    activation_written = False
    stopped = False
    last_error_ps = None
    idents = set()
    for line in lines:
        match = ERROR_LINE.match(line)
        if not match:
            if not any(pattern.match(line) for pattern in INFO_LINES):
                result.unexpected.append(f"unparsed line: {line}")
                continue
            ident = ENGINE_IDENT.match(line)
            if ident:
                lanes = int(ident.group(2))
                if int(ident.group(1), 16) >> 8 != (IDENT_ECO if expect_eco else IDENT_RELEASED):
                    result.unexpected.append(f"unexpected IDENT: {line}")
            if line.startswith("BENCH "):
                result.verdict = line
            if SUMMARY.match(line):
                result.summary = line
            if line == "too many errors, run stopped" and not stopped:
                stopped = True
                result.stop_ps = last_error_ps
            continue

        last_error_ps = int(match.group(1))
        if stopped:
            result.after_stop += 1
        message = match.group(3)
        kind = expected_kind(message, lanes, activation, activation_written) if expect_eco else None
        if kind is None:
            result.unexpected.append(f"unexpected difference: {line}")
            continue
        result.counts[kind] += 1
        if kind == "ident_revision":
            idents.add(int(message[-8:], 16) & 0xFF if IDENT_MONITOR.match(message) else lanes)

        # The word written to 0x2D, which the next commit copies
        written = ACTIVATION_WRITE.match(message)
        monitor = ACTIVATION_MONITOR.match(message)
        if written:
            activation = int(written.group(1), 16) & 0xFFFF
            activation_written = True
        elif monitor and monitor.group(1) == "1":
            activation = int(monitor.group(2), 16) & 0xFFFF
            activation_written = True

    if idents - {lanes}:
        result.unexpected.append(f"IDENT lane counts {sorted(idents)} differ from {lanes}")
    if not expect_eco or result.verdict is None:
        return
    if result.counts["ident_revision"] == 0:
        result.unexpected.append("IDENT never read revision 0x02, so this is not the ECO's design")
    if result.plusargs.split()[0] == "+test=ring" and result.counts["activation_answered"] == 0:
        result.unexpected.append("the write to 0x2D was refused, so ACTIVATION is missing")
    if activation_written and result.counts["clamped_frames"] == 0:
        result.notes.append("0x2D was written, but no later output beat showed a clamped byte")


def judge(result, log, errors, expect_eco):
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    # Compiler warnings are counted, and any other word of the simulator fails
    with open(errors, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if COMPILE_WARNING.match(line):
                result.warnings += 1
            elif line.strip():
                result.unexpected.append(f"unparsed simulator line: {line}")

    if result.timed_out:
        result.unexpected.append("time-out")
    elif result.status != 0:
        result.unexpected.append(f"crash or failed assertion, exit status {result.status}")
    classify(result, lines, expect_eco)
    if result.verdict is None:
        result.unexpected.append("no BENCH line")
    elif result.verdict == "BENCH PASS" and any(result.counts.values()):
        result.unexpected.append("BENCH PASS after error lines")
    elif result.verdict == "BENCH FAIL" and not any(result.counts.values()) \
            and not result.unexpected:
        result.unexpected.append("BENCH FAIL with no error line")


def control_summary(directory, name):
    """What the same run reached on release 1.1."""
    path = os.path.join(directory, f"{name}.log")
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        for line in handle:
            if SUMMARY.match(line):
                return line.strip()
    return None


def describe(result, control):
    counts = ", ".join(f"{key} {count}" for key, count in result.counts.items() if count)
    lines = [f"{result.verdict or 'no verdict'} in {result.seconds:.1f} s"
             + (f", expected differences: {counts}" if counts else "")]
    if result.stop_ps is not None:
        lines.append(f"stopped by the bench's limit of {ERROR_LIMIT} errors at "
                     f"{result.stop_ps / 1e6:.3f} us, "
                     + ("some of them unexpected" if result.unexpected
                        else "every error before it expected")
                     + f", {result.after_stop} more printed in the same time step")
        lines.append("not seen: every check after that time, including the output beats "
                     "not yet taken, the STATUS check at the end and the latency figures")
        summary = control_summary(control, result.name) if control else None
        lines.append(f"on release 1.1 this run ends with: {summary}" if summary
                     else "no control run of release 1.1 tells how far this run goes")
    if result.warnings:
        lines.append(f"compiler warnings: {result.warnings}")
    return lines


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def netlist_sources(netlist, top, holds, work):
    """A copy of the netlist under another name, and a shell of the top's name
    that holds some inputs at a constant."""
    with open(netlist) as handle:
        text = handle.read()
    renamed, count = re.subn(rf"^(\s*module\s+){re.escape(top)}\b", rf"\g<1>{top}_gates",
                             text, count=1, flags=re.M)
    if count != 1:
        raise gate_netlist.NetlistError(f"no module {top} in {netlist}")
    copy = os.path.join(work, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(renamed)

    design = gate_netlist.Netlist(copy, f"{top}_gates")
    for port in holds:
        if design.ports.get(port) != "input":
            raise gate_netlist.NetlistError(f"held port {port} is not an input of {top}")
    lines = ["`timescale 1ns / 1ps", "", f"module {top} ({', '.join(design.port_order)});"]
    for port in design.port_order:
        bits = design.vectors.get(port)
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {design.ports[port]}{width} {port};")
    connections = ", ".join(f".{port}({holds.get(port, port)})" for port in design.port_order)
    lines.append(f"  {top}_gates gates ({connections});")
    lines.append("endmodule")
    shell = os.path.join(work, "netlist_shell.v")
    with open(shell, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [shell, copy]


def write_file_list(args, design):
    bench = design["bench"]
    if args.netlist:
        holds = {}
        for hold in args.hold:
            port, value = hold.split("=", 1)
            holds[port] = f"1'b{value}"
        sources = netlist_sources(args.netlist, design["top"], holds, args.work)
        flavours = os.path.join(args.work, "flavour_cells.v")
        models = gate_netlist.CellModels(gate_netlist.model_files(args.models))
        gate_netlist.write_flavour_wrappers(models, flavours)
        sources += args.cell_models + [flavours]
    else:
        sources = []
        for path in design["files"]:
            if not path.startswith("rtl/"):
                raise gate_netlist.NetlistError(f"design file {path} is not under rtl/")
            sources.append(os.path.join(args.rtl_dir, path[len("rtl/"):]))
        sources += args.cell_models
    sources += [args.sram_model] + [os.path.join(args.bench_root, path) for path in bench["files"]]
    for path in sources:
        if not os.path.isfile(path):
            raise gate_netlist.NetlistError(f"missing source {path}")
    with open(args.file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()
                    if not word.startswith("+cases="))


def simulate(command, plusargs, period_ns, log, errors, timeout):
    command = command + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.time()
    with open(log, "w") as output, open(errors, "w") as error_output:
        try:
            status = subprocess.run(command, stdout=output, stderr=error_output,
                                    timeout=timeout).returncode
            timed_out = False
        except subprocess.TimeoutExpired:
            status = None
            timed_out = True
    return status, timed_out, time.time() - start


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Runs the released bench on the ECO.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench-root", default=".", help="root of the released bench files")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl-dir", help="folder that replaces rtl/ in the design's file list")
    source.add_argument("--netlist", help="gate netlist of the top")
    parser.add_argument("--models", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--cell-models", nargs="*", default=[])
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or 1, netlist only")
    parser.add_argument("--expect", choices=("eco", "none"), default="eco",
                        help="eco: the differences of release 1.2; none: no difference")
    parser.add_argument("--control", help="logs of the same runs on release 1.1")
    parser.add_argument("--work", required=True)
    parser.add_argument("--file-list", required=True, help="source list that --simulate reads")
    parser.add_argument("--simulate", required=True,
                        help="simulator command that compiles the file list and runs its top, "
                             "to which each run's plusargs are added")
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()
    if args.netlist and not args.models:
        parser.error("--netlist needs --models")
    expect_eco = args.expect == "eco"
    logs = os.path.join(args.work, "logs")
    os.makedirs(logs, exist_ok=True)

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    digest = hashlib.sha256()
    for path in bench["files"]:
        with open(os.path.join(args.bench_root, path), "rb") as handle:
            digest.update(handle.read())
    print(f"released bench {' '.join(bench['files'])}, sha256 {digest.hexdigest()[:16]}")
    print(f"design {args.netlist or args.rtl_dir}, {len(bench['plusargs'])} runs, expecting "
          + ("the differences of release 1.2" if expect_eco else "no difference"))
    try:
        write_file_list(args, design)
    except (gate_netlist.NetlistError, OSError, ValueError) as error:
        print(f"released_bench: FAIL, {error}")
        return 1

    results = []
    command = shlex.split(args.simulate)
    for plusargs in bench["plusargs"]:
        result = RunResult(run_name(plusargs), plusargs)
        log = os.path.join(logs, f"{result.name}.log")
        errors = os.path.join(logs, f"{result.name}.err")
        result.status, result.timed_out, result.seconds = simulate(
            command, plusargs, period_ns, log, errors, args.run_timeout)
        judge(result, log, errors, expect_eco)
        results.append(result)

    print()
    print("Expected differences:")
    for key, cause in EXPECTED.items():
        print(f"  {key:20s} {cause}")
    print()
    failed = 0
    for result in results:
        lines = describe(result, args.control)
        print(f"{'FAIL' if result.failed() else 'PASS'} {result.name}: {lines[0]}")
        for line in lines[1:] + result.notes + result.unexpected[:10]:
            print(f"     {line}")
        if len(result.unexpected) > 10:
            print(f"     and {len(result.unexpected) - 10} more")
        failed += result.failed()
    print()
    total = sum(result.seconds for result in results)
    if failed:
        print(f"released_bench: FAIL, {failed} of {len(results)} runs with an unexpected "
              f"difference or fault ({total:.1f} s of runs)")
        return 1
    print(f"released_bench: PASS, {len(results)} runs, no unexpected difference "
          f"({total:.1f} s of runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
