#!/usr/bin/env python3
# ============================================================================
# released_bench.py
# Released testbenches on the RTL or a gate netlist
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
# Expected differences of release 1.3
# ----------------------------------------------------------------------------
# A host of release 1.2 sees release 1.2, apart from these differences.
EXPECTED = {
    "ident_revision": "IDENT reads revision 0x04 (0xDC33_04xx) where release 1.2 reads 0x02",
    "status_ring_reset": "a STATUS read shows bit 10 RING_RESET, which every ring reset sets "
                         "until an answered STATUS write, where release 1.2 reads 0",
}

IDENT_FAMILY = 0xDC33
REVISION_RELEASED = 0x02
REVISION_NEW = 0x04

# IDENT revision of each release whose bench is kept
RELEASE_REVISIONS = {"1.2": 0x02, "1.4": 0x04}

# The bench reads its replay cases here unless a run names +case_dir
CASE_DIR_DEFAULT = "tests/cases"
STATUS_MASK_RELEASED = 0x30F
STATUS_RING_RESET = 1 << 10
ERROR_LIMIT = 20
BENCH_TOP = "dwc_engine_tb"
NO_LIMIT = "+no_error_limit"

ERROR_LINE = re.compile(r"^ERROR at (\d+) ps \(core cycle (-?\d+)\): (.*)$")
IDENT_MONITOR = re.compile(
    r"^ring packet kind 0 hop 0 addr 2c data [0-9a-f]{8}: IDENT reads ([0-9a-f]{8})$")
IDENT_READ = re.compile(
    r"^read of register 2c reads ([0-9a-f]{8}), expected ([0-9a-f]{8}) under mask ([0-9a-f]{8})$")
STATUS_MONITOR = re.compile(
    r"^ring packet kind 0 hop 0 addr 2b data [0-9a-f]{8}: bits outside the register read "
    r"([0-9a-f]{8})$")

# Every other line that the released bench prints
INFO_LINES = [re.compile(pattern) for pattern in (
    r"^run \S+, seed -?\d+, core period \d+ ps$",
    r"^engine IDENT [0-9a-f]{8}, \d+ lanes, latency bound \d+ cycles$",
    r"^\d+ output beats compared, \d+ inputs, \d+ windows measured for latency$",
    r"^clamp: \d+ result bytes raised to ACT_MIN, \d+ lowered to ACT_MAX$",
    r"^STATUS bit 10: \d+ reads of 1 and \d+ reads of 0 checked$",
    r"^FIGURE \w+ -?[0-9.]+$",
    r"^workload: inputs \d+ and outputs \d+ after cycle -?\d+$",
    r"^core_reset: commit pending through a reset of \d+ core cycles, released \d+ ps after a "
    r"rising edge, s_axis_tready rose at edge \d+$",
    r"^config: \d+ of 28 commits lost to a core reset and made again$",
    r"^config: tuser beat after a pending commit taken -?\d+ to -?\d+ cycles after the last "
    r"beat before it$",
    r"^ring: frame with ACT_MIN -?\d+ and ACT_MAX -?\d+$",
    r"^case \w+: \d+ input beats replayed$",
)]
ENGINE_IDENT = re.compile(r"^engine IDENT ([0-9a-f]{8}), (\d+) lanes")
ERROR_COUNT = re.compile(r"^\d+ errors$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
STOP = "too many errors, run stopped"
HARNESS_END = re.compile(r"^harness: run ended at (\d+) ps$")
COMPILE_WARNING = re.compile(r"^\S+:\d+: warning: ")


# ----------------------------------------------------------------------------
# Judging one run
# ----------------------------------------------------------------------------
class RunResult:
    def __init__(self, name, plusargs, unlimited):
        self.name = name
        self.plusargs = plusargs
        self.unlimited = unlimited
        self.status = None
        self.timed_out = False
        self.seconds = 0.0
        self.verdict = None
        self.stopped = False
        self.stop_ps = None
        self.end_ps = None
        self.lanes = None
        self.printed = []
        self.printed_equal = None
        self.counts = {key: 0 for key in EXPECTED}
        self.unexpected = []
        self.warnings = 0

    def failed(self):
        return bool(self.unexpected)


def expected_kind(message, lanes):
    """The expected difference that explains one ERROR message, or None."""
    lane_counts = (lanes,) if lanes else (2, 4, 8)
    ident = IDENT_MONITOR.match(message)
    if ident:
        seen = int(ident.group(1), 16)
        if seen >> 8 == (IDENT_FAMILY << 8 | REVISION_NEW) and seen & 0xFF in lane_counts:
            return "ident_revision"
        return None

    # Only a read of the whole word, with revision 0x02 expected
    ident = IDENT_READ.match(message)
    if ident:
        seen, want, mask = (int(group, 16) for group in ident.groups())
        if mask == 0xFFFF_FFFF and want >> 8 == (IDENT_FAMILY << 8 | REVISION_RELEASED) \
                and seen == want ^ ((REVISION_RELEASED ^ REVISION_NEW) << 8):
            return "ident_revision"
        return None

    # Bit 10 alone outside release 1.2's STATUS bits. A read of the whole
    # STATUS word follows the bench's own STATUS writes, which clear bit 10,
    # so a difference there is never expected.
    status = STATUS_MONITOR.match(message)
    if status:
        seen = int(status.group(1), 16)
        if seen & ~STATUS_MASK_RELEASED == STATUS_RING_RESET:
            return "status_ring_reset"
    return None


def classify(result, lines, expect_new, revision):
    """Sorts every line of a run into expected, printed or unexpected."""
    for line in lines:
        match = ERROR_LINE.match(line)
        if match:
            kind = expected_kind(match.group(3), result.lanes) if expect_new else None
            if kind is None:
                result.unexpected.append(f"unexpected difference: {line}")
            else:
                result.counts[kind] += 1
            if not result.stopped:
                result.stop_ps = int(match.group(1))
            continue

        end = HARNESS_END.match(line)
        if end:
            result.end_ps = int(end.group(1))
        elif VERDICT.match(line):
            result.verdict = result.verdict or line
        elif line == STOP:
            result.stopped = True
        elif ERROR_COUNT.match(line):
            pass
        elif any(pattern.match(line) for pattern in INFO_LINES):
            ident = ENGINE_IDENT.match(line)
            if ident:
                revision = int(ident.group(1), 16) >> 8
                want = IDENT_FAMILY << 8 | (REVISION_NEW if expect_new else revision)
                if revision != want:
                    result.unexpected.append(f"unexpected IDENT: {line}")
                result.lanes = int(ident.group(2))
                line = f"engine IDENT, {result.lanes} lanes" + line.split("lanes", 1)[1]
            result.printed.append(line)
        else:
            result.unexpected.append(f"unparsed line: {line}")
    if not result.stopped:
        result.stop_ps = None


def judge(result, log, errors, expect_new, revision):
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
    classify(result, lines, expect_new, revision)

    differences = sum(result.counts.values())
    if result.verdict is None:
        result.unexpected.append("no BENCH line")
    elif result.end_ps is None:
        result.unexpected.append("no end line of the harness")
    elif result.unlimited:
        if result.stopped:
            result.unexpected.append("the bench stopped although its error limit was held off")
    elif result.verdict == "BENCH PASS" and differences:
        result.unexpected.append("BENCH PASS after error lines")
    elif result.verdict == "BENCH FAIL" and not differences and not result.unexpected:
        result.unexpected.append("BENCH FAIL with no error line")

    # A design without either change is not release 1.3's
    if expect_new and result.verdict is not None:
        if result.counts["ident_revision"] == 0:
            result.unexpected.append("IDENT never read revision 0x04")
        if result.counts["status_ring_reset"] == 0:
            result.unexpected.append("no STATUS read showed bit 10 after the ring reset")


def compare_printed(result, control, label):
    """A run prints what the control printed, line for line, up to its stop."""
    if control is None:
        return
    if control.stopped or control.verdict != "BENCH PASS" or control.end_ps is None:
        result.unexpected.append(f"the control run on {label} did not pass")
        return
    result.printed_equal = False
    for index, (seen, want) in enumerate(zip(result.printed, control.printed)):
        if seen != want:
            result.unexpected.append(f"printed line {index + 1} reads '{seen}', "
                                     f"{label} printed '{want}'")
            return
    if not result.stopped and len(result.printed) != len(control.printed):
        result.unexpected.append(f"{len(result.printed)} printed lines, {label} printed "
                                 f"{len(control.printed)}")
        return
    result.printed_equal = True


def read_control(directory, name, revision):
    """The same run of the control, judged as the release that the bench expects."""
    log = os.path.join(directory, f"{name}.log")
    if not os.path.isfile(log):
        return None
    control = RunResult(name, "", False)
    with open(log, errors="replace") as handle:
        classify(control, [line.rstrip("\n") for line in handle], False, revision)
    return control


def microseconds(picoseconds):
    return f"{picoseconds / 1e6:.3f} us"


def describe(result, control, label):
    counts = ", ".join(f"{key} {count}" for key, count in result.counts.items() if count)
    how = "without the error limit" if result.unlimited else "as released"
    lines = [f"{how}: {result.verdict or 'no verdict'} in {result.seconds:.1f} s"
             + (f", expected differences: {counts}" if counts else "")]
    if result.stopped:
        lines.append(f"stopped by the bench's limit of {ERROR_LIMIT} errors at "
                     f"{microseconds(result.stop_ps)}, "
                     + ("some of them unexpected" if result.unexpected
                        else "every error before it expected"))
        if control and control.end_ps:
            lines.append(f"{label} ends this run at {microseconds(control.end_ps)}")
    elif result.end_ps is not None:
        ending = f"ran to its end at {microseconds(result.end_ps)}"
        if control and control.end_ps:
            ending += (f", as {label} does" if control.end_ps == result.end_ps
                       else f", {label} at {microseconds(control.end_ps)}")
        lines.append(ending)
    if result.printed_equal:
        lines.append(f"{len(result.printed)} other printed lines equal those of {label}")
    if result.warnings:
        lines.append(f"compiler warnings: {result.warnings}")
    return lines


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def moved(path, moves):
    """Where a path of the released design description lies now."""
    for old, new in moves:
        if path == old or path.startswith(old + "/"):
            return new + path[len(old):]
    return path


def moved_plusargs(plusargs, moves):
    words = []
    for word in plusargs.split():
        if word.startswith("+case_dir="):
            word = "+case_dir=" + moved(word[len("+case_dir="):], moves)
        words.append(word)

    # A run that leaves the case folder to the bench's default is given it
    # where the default has moved
    names_cases = any(word.startswith("+cases=") for word in words)
    names_folder = any(word.startswith("+case_dir=") for word in words)
    if names_cases and not names_folder and moved(CASE_DIR_DEFAULT, moves) != CASE_DIR_DEFAULT:
        words.append("+case_dir=" + moved(CASE_DIR_DEFAULT, moves))
    return " ".join(words)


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


def write_file_list(args, design, bench_files, moves):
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
        sources = [moved(path, moves) for path in design["files"]] + args.cell_models
    sources += [args.sram_model] + bench_files + [args.harness]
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
                    if not word.startswith(("+cases=", "+case_dir=")))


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


def run_once(command, plusargs, period_ns, logs, timeout, expect_new, revision, unlimited):
    name = run_name(plusargs)
    result = RunResult(name, plusargs, unlimited)
    stem = os.path.join(logs, name + (".no_limit" if unlimited else ""))
    result.status, result.timed_out, result.seconds = simulate(
        command, plusargs + (" " + NO_LIMIT if unlimited else ""), period_ns,
        stem + ".log", stem + ".err", timeout)
    judge(result, stem + ".log", stem + ".err", expect_new, revision)
    return result


def bench_period(path):
    with open(path) as handle:
        return json.load(handle)["clocks"][0]["period_ns"]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Runs the bench of a release, unchanged.")
    parser.add_argument("--bench", required=True,
                        help="released design description, whose bench is run")
    parser.add_argument("--release", choices=sorted(RELEASE_REVISIONS), default="1.2",
                        help="release of the bench, whose IDENT revision it expects")
    parser.add_argument("--moved", action="append", default=[], metavar="OLD=NEW",
                        help="where a folder of the released description lies now")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description whose RTL files are run")
    source.add_argument("--netlist", help="gate netlist of the top")
    parser.add_argument("--top", default="dwc_engine", help="top of the netlist")
    parser.add_argument("--models", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--cell-models", nargs="*", default=[])
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--harness", required=True, help="top module around the bench")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or 1, netlist only")
    parser.add_argument("--expect", choices=("release_1_3", "none"), default="release_1_3",
                        help="release_1_3: the differences of release 1.3; none: no difference")
    parser.add_argument("--control", help="logs of the same runs on a design that passed")
    parser.add_argument("--control-name", help="what the control ran on, for the report "
                        "(default: the bench's release)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--file-list", required=True, help="source list that --simulate reads")
    parser.add_argument("--simulate", required=True,
                        help="simulator command that compiles the file list and runs the "
                             "harness, to which each run's plusargs are added")
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()
    if args.netlist and not args.models:
        parser.error("--netlist needs --models")
    expect_new = args.expect == "release_1_3"
    if expect_new and args.release != "1.2":
        parser.error("the differences of release 1.3 are those seen by the bench of release 1.2")
    revision = RELEASE_REVISIONS[args.release]
    label = args.control_name or f"release {args.release}"
    moves = []
    for move in args.moved:
        old, separator, new = move.partition("=")
        if not separator:
            parser.error(f"--moved {move} is not OLD=NEW")
        moves.append((old.rstrip("/"), new.rstrip("/")))
    logs = os.path.join(args.work, "logs")
    os.makedirs(logs, exist_ok=True)

    try:
        with open(args.bench) as handle:
            bench = json.load(handle)["bench"]
        design = {"top": args.top}
        if args.design:
            with open(args.design) as handle:
                design = json.load(handle)
        period_ns = bench_period(args.bench)
        if bench["top"] != BENCH_TOP:
            raise ValueError(f"the harness wraps {BENCH_TOP}, the bench's top is {bench['top']}")
        bench_files = [moved(path, moves) for path in bench["files"]]
        digest = hashlib.sha256()
        for path in bench_files:
            with open(path, "rb") as handle:
                digest.update(handle.read())
        print(f"released bench {' '.join(bench_files)}, sha256 {digest.hexdigest()[:16]}")
        print(f"design {args.netlist or args.design}, {len(bench['plusargs'])} runs of the bench "
              f"of release {args.release}, expecting "
              + ("the differences of release 1.3" if expect_new else "no difference"))
        write_file_list(args, design, bench_files, moves)
    except (gate_netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"released_bench: FAIL, {error}")
        return 1

    # A run that the bench stopped after expected errors alone is run again
    # without the limit, so that the rest of it is judged too
    results = []
    command = shlex.split(args.simulate)
    for plusargs in bench["plusargs"]:
        plusargs = moved_plusargs(plusargs, moves)
        control = read_control(args.control, run_name(plusargs), revision) if args.control \
            else None
        result = run_once(command, plusargs, period_ns, logs, args.run_timeout, expect_new,
                          revision, False)
        compare_printed(result, control, label)
        runs = [result]
        if result.stopped and not result.failed():
            again = run_once(command, plusargs, period_ns, logs, args.run_timeout, expect_new,
                             revision, True)
            compare_printed(again, control, label)
            runs.append(again)
        results.append((runs, control))

    print()
    if expect_new:
        print("Expected differences:")
        for key, cause in EXPECTED.items():
            print(f"  {key:20s} {cause}")
    else:
        print("Expected differences: none")
    print()
    failed = 0
    seconds = 0.0
    for runs, control in results:
        run_failed = any(run.failed() for run in runs)
        print(f"{'FAIL' if run_failed else 'PASS'} {runs[0].name}")
        for run in runs:
            lines = describe(run, control, label)
            print(f"     {lines[0]}")
            for line in lines[1:] + run.unexpected[:10]:
                print(f"       {line}")
            if len(run.unexpected) > 10:
                print(f"       and {len(run.unexpected) - 10} more")
            seconds += run.seconds
        failed += run_failed
    print()
    if failed:
        print(f"released_bench: FAIL, {failed} of {len(results)} runs with an unexpected "
              f"difference or fault ({seconds:.1f} s of runs)")
        return 1
    print(f"released_bench: PASS, {len(results)} runs, no unexpected difference "
          f"({seconds:.1f} s of runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
