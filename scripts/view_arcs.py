#!/usr/bin/env python3
# ============================================================================
# view_arcs.py
# Liberty model arcs against the sign-off timing
# ============================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

STA_SECONDS = 900


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Specification figures
# ----------------------------------------------------------------------------
def clock_limits(limits, clock, mode):
    for entry in limits["timing"]["clock"]:
        if entry["name"] == clock and mode in entry["modes"]:
            hold, setup = entry["uncertainty_ns"]
            return entry["period_ns"] * 1000, setup * 1000, hold * 1000
    fail(f"the limits give no clock {clock} in mode {mode}")


def port_limits(limits, port, mode):
    for entry in limits["timing"]["port"]:
        if fnmatch.fnmatchcase(port, entry["name"]) and mode in entry["modes"]:
            return entry
    fail(f"the limits give no budget for port {port} in mode {mode}")


# ----------------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------------
def signoff_libraries(signoff_dir, corner):
    script = signoff_dir / "timing" / "func" / corner / "sta.tcl"
    if not script.is_file():
        fail(f"{script} is missing; run the sign-off's slack check with --out {signoff_dir}")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.MULTILINE)
    if not match:
        fail(f"no library list in {script}")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    if not libraries:
        fail(f"empty library list in {script}")
    return libraries


def model_pin_has_arc(liberty, pin, timing_type):
    text = liberty.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        start = text.find(f'pin ("{pin}")')
    if start < 0:
        return False
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[start:end]
    return re.search(rf"timing_type\s*:\s*{timing_type}\s*;", block) is not None


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------
REPORT_PROC = r"""
proc report_arc {name side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "ARC $name $side missing"
    return
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set arrival [get_property [lindex $points end] arrival]
  puts [format "ARC %s %s %.3f %.3f %s" $name $side [get_property $end slack] $arrival \
    [get_full_name [get_property $end endpoint]]]
}
"""


def run_sta(sta, script_path, text, log_path):
    script_path.write_text(text)
    try:
        result = subprocess.run([sta, "-no_init", "-exit", str(script_path)], capture_output=True,
                                text=True, timeout=STA_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{script_path.name} ran past {STA_SECONDS} s")
    log_path.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SESSION DONE" not in result.stdout:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        fail(f"{script_path.name} failed (exit {result.returncode}), log {log_path}:\n{tail}")
    arcs = {}
    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["ARC"]:
            if words[3] == "missing":
                arcs[(words[1], words[2])] = None
            else:
                arcs[(words[1], words[2])] = (float(words[3]), float(words[4]), words[5])
        elif words[:1] == ["VALUE"] and len(words) == 3:
            values[words[1]] = float(words[2])
    return arcs, values


def signoff_session(args, corner, budgets, work):
    libraries = signoff_libraries(args.signoff, corner)
    spef = args.signoff / "parasitics" / f"{corner}.spef"
    if not spef.is_file():
        fail(f"{spef} is missing")
    reads = "\n".join(f"read_liberty {{{library}}}" for library in libraries)
    (in_min, in_max), (out_min, out_max) = budgets
    text = f"""{reads}
read_verilog {{{args.netlist}}}
link_design {args.top}
read_spef {{{spef}}}
set ::clock_tree_built 1
source {{{args.sdc}}}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
{REPORT_PROC}
report_parasitic_annotation
puts "VALUE setup_worst [worst_slack -max]"
puts "VALUE hold_worst [worst_slack -min]"
puts "VALUE insertion_mean [mean_clock_arrival {args.clock}]"

# Port delays as the timer applies them from the reference pin
set reference [lindex ${args.outside_variable} [expr {{[lsearch ${args.outside_variable} -reference_pin] + 1}}]]
set late  [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
puts "VALUE reference_late $late"
puts "VALUE reference_early $early"
puts "VALUE input_max [expr {{{in_max} + $late}}]"
puts "VALUE input_min [expr {{{in_min} + $early}}]"
puts "VALUE output_max [expr {{{out_max} - $late}}]"
puts "VALUE output_min [expr {{{out_min} - $early}}]"

report_arc input max -from [get_ports {{{args.input}}}]
report_arc input min -from [get_ports {{{args.input}}}]
report_arc output max -to [get_ports {{{args.output}}}]
report_arc output min -to [get_ports {{{args.output}}}]
puts "SESSION DONE"
"""
    return run_sta(args.sta, work / f"signoff_{corner}.tcl", text, work / f"signoff_{corner}.log")


def model_session(args, corner, delays, limits, work):
    liberty = args.views / f"{args.top}_{corner}.lib"
    if not liberty.is_file():
        fail(f"{liberty} is missing")
    for pin, timing_type in [(args.input, "setup_rising"), (args.input, "hold_rising"),
                             (args.output, "rising_edge")]:
        if not model_pin_has_arc(liberty, pin, timing_type):
            fail(f"arc missing: {liberty.name} has no {timing_type} arc on {pin}")

    input_bus, output_bus = (re.sub(r"\[\d+\]$", "", name) for name in (args.input, args.output))
    ports = {}
    for line in args.netlist.read_text().splitlines()[:400]:
        match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);", line)
        if match and match.group(3) in (input_bus, output_bus, args.clock):
            ports[match.group(3)] = (match.group(1), match.group(2) or "")
    if len(ports) != len({input_bus, output_bus, args.clock}):
        fail(f"the netlist does not declare {args.clock}, {input_bus} and {output_bus}")
    top = work / "arc_top.v"
    declarations = "\n".join(f"  {direction} {width} {name};" for name, (direction, width) in ports.items())
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    top.write_text(f"module arc_top ({', '.join(ports)});\n{declarations}\n"
                   f"  {args.top} u_block (\n{connections});\nendmodule\n")

    period, setup_uncertainty, hold_uncertainty = clock_limits(limits, args.clock, "func")
    environment = port_limits(limits, args.input, "func")
    output_environment = port_limits(limits, args.output, "func")
    cell_libraries = [path for path in signoff_libraries(args.signoff, corner)
                      if "fakeram" not in path]
    reads = "\n".join(f"read_liberty {{{library}}}" for library in cell_libraries)
    early, late = 1 - args.derate, 1 + args.derate
    text = f"""{reads}
read_liberty {{{liberty}}}
read_verilog {{{top}}}
link_design arc_top
{REPORT_PROC}
create_clock -name {args.clock} -period {period} [get_ports {args.clock}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup {setup_uncertainty} [all_clocks]
set_clock_uncertainty -hold {hold_uncertainty} [all_clocks]
set_driving_cell -lib_cell {environment["driver"]} -pin Y [all_inputs]
set_load {output_environment["load_ff"]} [all_outputs]
set_timing_derate -early {early} -cell_delay
set_timing_derate -late {late} -cell_delay
set_timing_derate -early {early} -net_delay
set_timing_derate -late {late} -net_delay
set_input_delay {delays["input_max"]:.4f} -max -clock {args.clock} [get_ports {{{args.input}}}]
set_input_delay {delays["input_min"]:.4f} -min -clock {args.clock} [get_ports {{{args.input}}}]
set_output_delay {delays["output_max"]:.4f} -max -clock {args.clock} [get_ports {{{args.output}}}]
set_output_delay {delays["output_min"]:.4f} -min -clock {args.clock} [get_ports {{{args.output}}}]
report_arc input max -from [get_ports {{{args.input}}}]
report_arc input min -from [get_ports {{{args.input}}}]
report_arc output max -to [get_ports {{{args.output}}}]
report_arc output min -to [get_ports {{{args.output}}}]
puts "SESSION DONE"
"""
    return run_sta(args.sta, work / f"model_{corner}.tcl", text, work / f"model_{corner}.log")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="output folder of the sign-off's slack check")
    parser.add_argument("--views", type=Path, required=True, help="folder of the Liberty models")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="functional mode constraints")
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--top", default="dwc_engine")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--outside-variable", default="core_outside",
                        help="constraint variable holding the clock and reference pin of the port delays")
    parser.add_argument("--input", default="s_axis_tdata[0]")
    parser.add_argument("--output", default="m_axis_tdata[0]")
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--tolerance", type=float, default=15.0, help="largest difference in ps")
    parser.add_argument("--derate", type=float, default=0.05,
                        help="on-chip variation that the top applies to the model's delay arcs")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    limits = tomllib.loads(args.limits.read_text())
    args.work.mkdir(parents=True, exist_ok=True)
    corners = args.corner or ["SS", "FF"]
    input_entry = port_limits(limits, args.input, "func")
    output_entry = port_limits(limits, args.output, "func")
    budgets = ([value * 1000 for value in input_entry["input_ns"]],
               [value * 1000 for value in output_entry["output_ns"]])

    figures = [("input", "max", f"{args.input} setup slack"),
               ("input", "min", f"{args.input} hold slack"),
               ("output", "max", f"{args.output} late clock to output"),
               ("output", "min", f"{args.output} early clock to output")]
    rows = []
    worst = 0.0
    for corner in corners:
        signoff_arcs, values = signoff_session(args, corner, budgets, args.work)
        for name in ("setup_worst", "hold_worst", "insertion_mean", "input_max", "input_min",
                     "output_max", "output_min"):
            if name not in values:
                fail(f"the sign-off session at {corner} did not report {name}")
        print(f"{corner}: sign-off session worst setup {values['setup_worst']:.3f} ps, "
              f"worst hold {values['hold_worst']:.3f} ps, mean {args.clock} insertion "
              f"{values['insertion_mean']:.1f} ps")
        model_arcs, _ = model_session(args, corner, values, limits, args.work)
        for kind, side, label in figures:
            reference = signoff_arcs.get((kind, side))
            model = model_arcs.get((kind, side))
            if reference is None or model is None:
                fail(f"arc missing at {corner}: {label} "
                     f"({'sign-off' if reference is None else 'model'} side)")
            index = 0 if kind == "input" else 1
            difference = model[index] - reference[index]
            worst = max(worst, abs(difference))
            rows.append((corner, label, reference[index], model[index], difference))

    print(f"{'Corner':<7} {'Figure':<40} {'Sign-off':>10} {'Model':>10} {'Difference':>11}")
    for corner, label, reference, model, difference in rows:
        print(f"{corner:<7} {label:<40} {reference:>10.1f} {model:>10.1f} {difference:>+11.1f}")
    if worst > args.tolerance:
        fail(f"a model figure lies {worst:.1f} ps from sign-off, more than {args.tolerance} ps")
    print(f"PASS: every model figure lies within {worst:.1f} ps of sign-off (limit {args.tolerance} ps)")


if __name__ == "__main__":
    main()
