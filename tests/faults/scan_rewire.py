#!/usr/bin/env python3
# ============================================================================
# scan_rewire.py
# Deliberate test bugs: scan chains rewired in a netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+_ASAP7_75t_(?:R|L|SL))[ \t]+(\\\S+[ \t]|\S+)[ \t]*\((.*?)\);[ \t]*$",
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q"}


class RewireError(Exception):
    pass


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.spans = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            name = match.group(2).strip()
            self.cells[name] = match.group(1)
            self.spans[name] = match.span(3)
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.edits = {}

    def chain(self, index):
        """Cells from scan_in[index] to scan_out[index], each with the pin
        that the chain enters by."""
        net = f"scan_out[{index}]"
        path = []
        while net != f"scan_in[{index}]":
            if net not in self.driver or len(path) > 100000:
                raise RewireError(f"chain {index} cannot be traced back past net {net}")
            name, pin = self.driver[net]
            cell = self.cells[name]
            if re.match(r"(BUF|HB|INV)", cell):
                entry = "A"
            elif cell.startswith("SDFH") and pin == "QN":
                entry = "SI"
            else:
                raise RewireError(f"chain {index} passes through {name} ({cell})")
            path.append((name, entry))
            net = self.pins[name][entry]
        path.reverse()
        return path

    def flops(self, path):
        return [name for name, entry in path if entry == "SI"]

    def connect(self, name, pin, net):
        self.edits.setdefault(name, {})[pin] = net

    def written(self):
        pieces = []
        position = 0
        for name in sorted(self.edits, key=lambda name: self.spans[name][0]):
            start, end = self.spans[name]
            body = self.text[start:end]
            for pin, net in self.edits[name].items():
                body, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}({net})", body)
                if count != 1:
                    raise RewireError(f"{name} has {count} connections of pin {pin}")
            pieces += [self.text[position:start], body]
            position = end
        pieces.append(self.text[position:])
        return "".join(pieces)


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def tie_enable(netlist, args):
    flops = netlist.flops(netlist.chain(args.chain))
    if args.position >= len(flops):
        raise RewireError(f"chain {args.chain} has only {len(flops)} flops")
    flop = flops[args.position]
    netlist.connect(flop, "SE", "1'b0")
    return f"scan enable of {flop}, flop {args.position} of chain {args.chain}, tied low"


def splice(netlist, args):
    """Moves the tail of one chain to the head of another. The first chain
    keeps its first flops and the second grows by the rest, so every flop
    stays on exactly one chain and only the lengths change."""
    short_path = netlist.chain(args.chain)
    long_path = netlist.chain(args.onto)
    short_flops = netlist.flops(short_path)
    if not 0 < args.keep < len(short_flops):
        raise RewireError(f"chain {args.chain} has {len(short_flops)} flops, cannot keep {args.keep}")

    cut_flop = short_flops[args.keep]
    cut_net = netlist.pins[cut_flop]["SI"]
    last_position = max(position for position, (_, entry) in enumerate(short_path) if entry == "SI")
    if last_position + 1 >= len(short_path):
        raise RewireError(f"the last flop of chain {args.chain} drives scan_out directly")
    exit_cell, exit_pin = short_path[last_position + 1]
    tail_net = netlist.pins[exit_cell][exit_pin]
    head_flop = netlist.flops(long_path)[0]
    head_net = netlist.pins[head_flop]["SI"]

    netlist.connect(cut_flop, "SI", head_net)
    netlist.connect(head_flop, "SI", tail_net)
    netlist.connect(exit_cell, exit_pin, cut_net)
    moved = len(short_flops) - args.keep
    return (f"chain {args.chain} cut to {args.keep} flops, its last {moved} put ahead of chain "
            f"{args.onto}, which grows to {len(netlist.flops(long_path)) + moved}")


def main():
    parser = argparse.ArgumentParser(description="Rewires the scan chains of a flat netlist in place.")
    parser.add_argument("netlist")
    faults = parser.add_subparsers(dest="fault", required=True)
    enable = faults.add_parser("tie-enable", help="ties the scan enable of one chain flop low")
    enable.add_argument("--chain", type=int, default=5)
    enable.add_argument("--position", type=int, default=150, help="flop count from scan_in")
    moved = faults.add_parser("splice", help="moves the tail of a chain ahead of another chain")
    moved.add_argument("--chain", type=int, default=0)
    moved.add_argument("--onto", type=int, default=1)
    moved.add_argument("--keep", type=int, default=200, help="flops left on the first chain")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = Netlist(handle.read())
        if not netlist.cells:
            raise RewireError(f"no kit cell in {args.netlist}")
        summary = {"tie-enable": tie_enable, "splice": splice}[args.fault](netlist, args)
        text = netlist.written()
    except (OSError, RewireError) as error:
        print(f"scan_rewire: {error}")
        return 1

    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"scan_rewire: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
