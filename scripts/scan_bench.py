#!/usr/bin/env python3
# ============================================================================
# scan_bench.py
# Scan chain trace and shift testbench generator
# ============================================================================

import argparse
import json
import os
import re
import sys

from gate_netlist import CELL_NAME, CellModels, Netlist, NetlistError, cell_kind, model_files

SHIFT_PERIOD_NS = 10.0

# Latches open while the clock is low, and those open while it is high
LOW_LATCH = re.compile(r"^DLLx\d+$")
HIGH_LATCH = re.compile(r"^DHLx\d+$")


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
def is_scan_flop(netlist, models, instance):
    directions = models.directions(netlist.cell(instance))
    return directions is not None and "SI" in directions and "QN" in directions


def latch_phase(cell):
    match = CELL_NAME.match(cell)
    base = match.group("base") if match else cell
    if LOW_LATCH.match(base):
        return "low"
    if HIGH_LATCH.match(base):
        return "high"
    return None


def clock_root(netlist, instance, cache):
    """The port that a flop's clock pin traces back to."""
    net = netlist.net(instance, "CLK")
    path = []
    while True:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise NetlistError(f"clock net {net} of {instance} has no driver")
        source, pin = driver
        if source == "PORT":
            root = pin
            break
        if source == "ASSIGN":
            net = pin
            continue
        kind = cell_kind(netlist.cell(source))
        if kind in ("buffer", "inverter"):
            net = netlist.net(source, "A")
        elif kind == "clock_gate":
            net = netlist.net(source, "CLK")
        else:
            raise NetlistError(f"clock of {instance} passes through {source} ({netlist.cell(source)})")
        if len(path) > 256:
            raise NetlistError(f"clock of {instance} does not reach a port")
    for step in path:
        cache[step] = root
    return root


def trace_chain(netlist, models, index, scan_in, scan_out):
    """Walks back from scan_out[index] to scan_in[index] over buffers,
    inverters, lockup latches and the QN to SI arcs of scan flops."""
    net = f"{scan_out}[{index}]"
    flops = []
    latches = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return None, f"chain {index} loops at net {net}"
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None and not flops:
            return None, f"chain {index} is missing: {scan_out}[{index}] is fed by {net} and no flop"
        if driver is None:
            return None, (f"chain {index} is broken {len(flops)} flops before {scan_out}[{index}], "
                          f"net {net} has no driver")
        source, pin = driver
        if source == "PORT":
            if pin != f"{scan_in}[{index}]":
                return None, f"chain {index} reaches port {pin} instead of {scan_in}[{index}]"
            break
        if source == "ASSIGN":
            net = pin
            continue
        cell = netlist.cell(source)
        kind = cell_kind(cell)
        if kind == "tie" and not flops:
            return None, f"chain {index} is missing: {scan_out}[{index}] is tied by {source} ({cell})"
        if kind == "buffer":
            net = netlist.net(source, "A")
        elif kind == "inverter":
            inversions += 1
            net = netlist.net(source, "A")
        elif pin == "QN" and is_scan_flop(netlist, models, source):
            flops.append(source)
            inversions += 1
            net = netlist.net(source, "SI")
        elif pin == "Q" and latch_phase(cell):
            # Counted from the chain's end, turned around below
            latches.append((source, len(flops)))
            net = netlist.net(source, "D")
        else:
            return None, (f"chain {index} passes through {source} ({cell}), "
                          f"{len(flops)} flops before {scan_out}[{index}]")
        if net is None:
            return None, f"chain {index} is open at an input of {source} ({cell})"
    flops.reverse()
    # Each latch by the number of flops ahead of it
    latches = [(name, len(flops) - after) for name, after in reversed(latches)]
    return {"flops": flops, "latches": latches, "inverting": inversions % 2 == 1}, None


def check_crossings(netlist, index, chain, roots, clock_cache):
    """Domains of a chain in shift order, and the faults of its crossings:
    every change of clock passes through exactly one latch that the
    launching clock opens on its low phase, and no latch stands elsewhere."""
    problems = []
    flops = chain["flops"]
    latch_at = {}
    for name, ahead in chain["latches"]:
        latch_at.setdefault(ahead, []).append(name)
    domains = [roots[0]]
    for position in range(1, len(flops)):
        launch, capture = roots[position - 1], roots[position]
        latches = latch_at.pop(position, [])
        if launch != capture:
            domains.append(capture)
            if not latches:
                problems.append(f"chain {index} passes from {launch} to {capture} after {flops[position - 1]} "
                                f"without a lockup latch")
        elif latches:
            problems.append(f"chain {index} has lockup latch {latches[0]} between two {launch} flops")
        if len(latches) > 1:
            problems.append(f"chain {index} has {len(latches)} latches in a row after {flops[position - 1]}")
        for latch in latches[:1]:
            phase = latch_phase(netlist.cell(latch))
            if phase != "low":
                problems.append(f"lockup latch {latch} of chain {index} is open while its clock is {phase}")
            latch_root = clock_root(netlist, latch, clock_cache)
            if latch_root != launch:
                problems.append(f"lockup latch {latch} of chain {index} is clocked by {latch_root}, "
                                f"not by the launching {launch}")
    for ahead, names in sorted(latch_at.items()):
        place = "ahead of the first flop" if ahead == 0 else "after the last flop"
        problems.append(f"chain {index} has lockup latch {names[0]} {place}")
    return domains, problems


def trace(netlist, models, scan_in, scan_out):
    inputs = netlist.bits_of(scan_in) if scan_in in netlist.ports else []
    outputs = netlist.bits_of(scan_out) if scan_out in netlist.ports else []
    if not inputs or len(inputs) != len(outputs):
        raise NetlistError(f"ports {scan_in} and {scan_out} are missing or differ in width")
    chains = []
    problems = []
    clock_cache = {}
    on_chain = {}
    for index in range(len(outputs)):
        chain, problem = trace_chain(netlist, models, index, scan_in, scan_out)
        entry = {"index": index, "length": 0, "inverting": False, "domain": None, "domains": [],
                 "flops_by_domain": {}, "latches": [], "first": None, "last": None}
        if problem:
            problems.append(problem)
        elif not chain["flops"]:
            problems.append(f"chain {index} holds no flop")
        else:
            flops = chain["flops"]
            roots = [clock_root(netlist, flop, clock_cache) for flop in flops]
            domains, crossing_problems = check_crossings(netlist, index, chain, roots, clock_cache)
            problems += crossing_problems
            for flop in flops:
                if flop in on_chain:
                    problems.append(f"{flop} is on chains {on_chain[flop]} and {index}")
                on_chain[flop] = index
            by_domain = {}
            for root in roots:
                by_domain[root] = by_domain.get(root, 0) + 1
            entry.update(length=len(flops), inverting=chain["inverting"], domain="+".join(domains),
                         domains=domains, flops_by_domain=by_domain,
                         latches=[name for name, _ in chain["latches"]], first=flops[0], last=flops[-1])
        chains.append(entry)
    scan_flops = [name for name in netlist.instances if is_scan_flop(netlist, models, name)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing and not problems:
        problems.append(f"{len(missing)} scan flops are on no chain, {missing[0]} among them")
    return chains, problems, len(scan_flops)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def write_bench(path, netlist, chains, clocks, holds, scan_in, scan_out, bench_top):
    count = len(chains)
    longest = max([chain["length"] for chain in chains] + [1])
    for chain in chains:
        for domain in chain["domains"]:
            if domain not in clocks:
                raise NetlistError(f"chain {chain['index']} is clocked by {domain}, which is no shift clock")

    lines = []
    add = lines.append
    add("// Generated scan shift testbench")
    add("")
    add(f"module {bench_top};")
    add("")
    add("  timeunit 1ns;")
    add("  timeprecision 1ps;")
    add("")
    add(f"  localparam int CHAINS   = {count};")
    add(f"  localparam int LONGEST  = {longest};")
    add("  localparam int WALK     = 2 * LONGEST + CHAINS;")
    add("  localparam int SEGMENT  = 2 * LONGEST;")
    add("  localparam int EDGES    = WALK + 2 * SEGMENT;")
    add("")
    add(f"  localparam int TRACED_LENGTH [CHAINS] = {sv_list(str(chain['length']) for chain in chains)};")
    add(f"  localparam bit INVERTING [CHAINS]     = {sv_list(str(int(chain['inverting'])) for chain in chains)};")
    add("")

    # Every clock port follows one test clock, as on the tester
    add("  // Test clock")
    add("  logic test_clock = 1'b0;")
    add("  initial begin")
    add(f"    forever #{SHIFT_PERIOD_NS / 2:.1f}ns test_clock = ~test_clock;")
    add("  end")
    add("")

    add("  // Ports")
    for port in netlist.port_order:
        direction = netlist.ports[port]
        width = ""
        if port in netlist.vectors:
            high, low = netlist.vectors[port]
            width = f"[{high}:{low}] "
        if direction == "output":
            add(f"  wire  {width}{port};")
        elif port in clocks:
            add(f"  wire  {width}{port} = test_clock;")
        elif port == scan_in:
            add(f"  logic {width}{port} = '0;")
        else:
            value = holds.get(port, "'0")
            add(f"  logic {width}{port} = {value};")
    add("")
    connections = [f"    .{port} ({port})" for port in netlist.port_order]
    add(f"  {netlist.name} dut (")
    add(",\n".join(connections))
    add("  );")
    add("")

    add(BENCH_BODY.replace("SCAN_IN", scan_in).replace("SCAN_OUT", scan_out))
    add("  always @(negedge test_clock) shift_step();")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


BENCH_BODY = """\
  // Patterns
  function automatic logic random_bit(int chain, int position);
    int unsigned mixed;
    mixed = position * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  // A single one in zeros, placed one edge later on each chain so that two
  // chains swapped at their ports show the wrong length, then alternating
  // bits, then bits drawn per chain
  function automatic logic pattern(int chain, int position);
    if (position < WALK) begin
      return position == LONGEST + chain;
    end
    if (position < WALK + SEGMENT) begin
      return 1'((position + chain) % 2);
    end
    return random_bit(chain, position);
  endfunction

  // Shift and compare
  int  edges_done    = 0;
  int  wrong_bits    [CHAINS];
  int  unknown_bits  [CHAINS];
  int  measured      [CHAINS];
  logic background   [CHAINS];
  int  reported      = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      SCAN_IN[chain] = pattern(chain, 0);
      measured[chain] = -1;
      background[chain] = 1'bx;
    end
  end

  // Called on the falling edge after rising edge number shifted: the output
  // then shows the bit driven before edge (shifted - length + 1)
  bit finished = 1'b0;

  task automatic shift_step();
    int shifted;
    shifted = edges_done;
    if (shifted >= EDGES) begin
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic observed;
      logic expected;
      int   length;
      int   inject;
      observed = SCAN_OUT[chain];
      length = TRACED_LENGTH[chain];
      inject = LONGEST + chain;

      // Length and inversion seen by the walking one
      if (shifted == inject - 1) begin
        background[chain] = observed;
      end
      if (shifted >= inject && shifted < WALK && measured[chain] < 0 && observed !== background[chain]) begin
        measured[chain] = shifted - inject + 1;
      end

      // Every bit against the traced length and inversion
      if (length > 0 && shifted >= length - 1) begin
        expected = pattern(chain, shifted - length + 1) ^ INVERTING[chain];
        if (observed !== expected) begin
          if ($isunknown(observed)) begin
            unknown_bits[chain]++;
          end else begin
            wrong_bits[chain]++;
          end
          if (reported < 20) begin
            reported++;
            $display("SCAN BIT chain %0d edge %0d observed %b expected %b", chain, shifted, observed, expected);
          end
        end
      end

      SCAN_IN[chain] = pattern(chain, shifted + 1);
    end
    edges_done = shifted + 1;
    finished = edges_done >= EDGES;
  endtask

  // Results
  initial begin
    wait (finished);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d traced %0d measured %0d background %b wrong %0d unknown %0d edges %0d",
               chain, TRACED_LENGTH[chain], measured[chain], background[chain],
               wrong_bits[chain], unknown_bits[chain], EDGES);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end
"""


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes their shift testbench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--clock", action="append", required=True, help="clock port, every one driven by the test clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--bench-top", default="scan_shift_tb")
    parser.add_argument("--out", required=True, help="folder for chains.json and the testbench")
    args = parser.parse_args()

    holds = {}
    for hold in args.hold:
        port, _, value = hold.partition("=")
        if not value:
            parser.error(f"--hold {hold} gives no value")
        holds[port] = value if "'" in value else f"1'b{value}"

    try:
        models = CellModels(model_files(args.models))
        netlist = Netlist(args.netlist, args.top)
        netlist.connect(models)
        for port in list(holds) + args.clock:
            if port not in netlist.ports:
                raise NetlistError(f"{args.top} has no port {port}")
        chains, problems, scan_flops = trace(netlist, models, args.scan_in, args.scan_out)
        os.makedirs(args.out, exist_ok=True)
        write_bench(os.path.join(args.out, f"{args.bench_top}.sv"), netlist, chains,
                    args.clock, holds, args.scan_in, args.scan_out, args.bench_top)
    except (NetlistError, OSError) as error:
        print(f"scan_bench: {error}", file=sys.stderr)
        return 1

    record = {"netlist": args.netlist, "scan_flops": scan_flops, "chains": chains, "problems": problems}
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    for problem in problems:
        print(f"scan_bench: {problem}")
    print(f"scan_bench: {len(chains)} chains, {scan_flops} scan flops in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
