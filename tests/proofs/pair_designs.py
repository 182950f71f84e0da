#!/usr/bin/env python3
# ============================================================================
# pair_designs.py
# Flat design and its mutant joined into one proof model
# ============================================================================

import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"pair_designs: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Join a flat design and its mutant into one model with shared inputs.")
    parser.add_argument("--gold", required=True, help="flat design as Yosys JSON")
    parser.add_argument("--mutant", help="the same design with the mutant applied")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="the clock input that every flop must take")
    parser.add_argument("--gate", action="append", required=True,
                        help="clock gate cell type with pins CLK, ENA, SE and GCLK")
    parser.add_argument("--cut", action="append", default=[], help="cell type whose outputs become shared inputs")
    parser.add_argument("--memory", action="append", default=[], help="cell type whose pins become ports of each copy")
    parser.add_argument("--probe", action="append", default=[], help="internal net shown as an output of each copy")
    parser.add_argument("--different", action="append", default=[],
                        help="start of the names of flops left out of registers_equal")
    parser.add_argument("--zero", action="append", default=[],
                        help="start of the names of flops that power up at zero instead of the shared state")
    parser.add_argument("--tie", action="append", default=[], help="INPUT=VALUE held in both copies")
    parser.add_argument("--reset", required=True, help="active-low reset input held low at power-up")
    parser.add_argument("--out", required=True, help="joined model as Yosys JSON")
    parser.add_argument("--wrapper", required=True, help="Verilog top that drives every input freely")
    parser.add_argument("--checks", required=True, help="file of checks included into the wrapper")
    return parser.parse_args()


def load_module(path, top):
    design = json.load(open(path))
    if top not in design["modules"]:
        fail(f"{path} holds no module {top}")
    return design["modules"][top]


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def is_bit(bit):
    return isinstance(bit, int)


def width_parameter(width):
    return format(width, "032b")


def highest_bit(module):
    bits = [bit for cell in module["cells"].values() for pin in cell["connections"].values() for bit in pin]
    bits += [bit for net in module["netnames"].values() for bit in net["bits"]]
    return max(bit for bit in bits if is_bit(bit))


def bit_names(module):
    """Public name and index of each bit, where one exists."""
    names = {}
    for name, net in module["netnames"].items():
        public = not name.startswith("$")
        for index, bit in enumerate(net["bits"]):
            if not is_bit(bit):
                continue
            if bit not in names or (public and names[bit][0].startswith("$")):
                names[bit] = (name, index)
    return names


# ----------------------------------------------------------------------------
# Clock gates to enables
# ----------------------------------------------------------------------------

# Word cells that Yosys leaves after proc, all without state
COMBINATIONAL = {
    "$add", "$and", "$bmux", "$eq", "$ge", "$gt", "$le", "$logic_and", "$logic_not", "$logic_or", "$lt", "$mul",
    "$mux", "$ne", "$not", "$or", "$pmux", "$reduce_and", "$reduce_bool", "$reduce_or", "$reduce_xor", "$shl",
    "$shr", "$shiftx", "$sshr", "$sub", "$xor", "$xnor", "$neg", "$pos", "$demux", "$reduce_xnor", "$shift",
}


def ungate(module, gate_types, clock_bit, next_bit, memory_types):
    """Turn every flop behind a clock gate into an enable flop on the clock.

    A gate latches ENA or SE while its clock is low and passes the rising
    edge when the latched value is high, so its flops load exactly when an
    enable flop with ENA | SE loads. A memory behind a gate takes the clock
    and the gate's enable joins its chip enable, since it acts only at an
    edge with ce_in high."""
    cells = module["cells"]
    enables = {}
    for name, cell in list(cells.items()):
        if cell["type"] not in gate_types:
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock_bit]:
            fail(f"gate {name} is not driven by the clock")
        bit = next_bit()
        cells[f"$ungate${name}"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": width_parameter(0), "B_SIGNED": width_parameter(0), "A_WIDTH": width_parameter(1),
                           "B_WIDTH": width_parameter(1), "Y_WIDTH": width_parameter(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [bit]},
        }
        enables[pins["GCLK"][0]] = bit
        del cells[name]

    converted = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        if cell["type"] in memory_types and pins.get("clk", [None])[0] in enables:
            bit = next_bit()
            cells[f"$ungate${name}"] = {
                "hide_name": 1,
                "type": "$and",
                "parameters": {"A_SIGNED": width_parameter(0), "B_SIGNED": width_parameter(0),
                               "A_WIDTH": width_parameter(1), "B_WIDTH": width_parameter(1),
                               "Y_WIDTH": width_parameter(1)},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": pins["ce_in"], "B": [enables[pins["clk"][0]]], "Y": [bit]},
            }
            pins["ce_in"] = [bit]
            pins["clk"] = [clock_bit]
            converted += 1
            continue
        if cell["type"] in ("$dff", "$dffe"):
            clock = pins["CLK"][0]
            if cell["parameters"]["CLK_POLARITY"] != width_parameter(1):
                fail(f"flop {name} takes the falling edge")
            if clock in enables:
                if cell["type"] != "$dff":
                    fail(f"gated flop {name} has an enable of its own")
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = width_parameter(1)
                cell["port_directions"]["EN"] = "input"
                pins["EN"] = [enables[clock]]
                pins["CLK"] = [clock_bit]
                converted += 1
            elif clock != clock_bit:
                fail(f"flop {name} takes a clock other than the clock input")
            continue
        if cell["type"].startswith("$") and cell["type"] not in COMBINATIONAL:
            fail(f"cell {name} of type {cell['type']} is not supported")
        for pin, bits in pins.items():
            if any(bit in enables for bit in bits):
                fail(f"gated clock reaches pin {pin} of {name}")
    for port in module["ports"].values():
        if any(bit in enables for bit in port["bits"]):
            fail("a gated clock reaches a port")
    return len(enables), converted


# ----------------------------------------------------------------------------
# Joined model
# ----------------------------------------------------------------------------

class Pair:

    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.cells = {}
        self.netnames = {}
        self.bit_count = 2

    def new_bit(self):
        self.bit_count += 1
        return self.bit_count

    def new_bits(self, width):
        return [self.new_bit() for _ in range(width)]

    def add_port(self, name, direction, bits):
        if name in self.ports:
            fail(f"port name {name} is used twice")
        self.ports[name] = {"direction": direction, "bits": bits}

    def add_cell(self, name, kind, parameters, directions, connections):
        if name in self.cells:
            fail(f"cell name {name} is used twice")
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def add_gate(self, name, kind, inputs, width=1):
        """Two-input or one-input word gate; returns the output bits."""
        output = self.new_bits(width)
        if kind == "$mux":
            select, low, high = inputs
            self.add_cell(name, kind, {"WIDTH": width_parameter(width)},
                          {"A": "input", "B": "input", "S": "input", "Y": "output"},
                          {"A": low, "B": high, "S": select, "Y": output})
        elif kind == "$not":
            self.add_cell(name, kind, {"A_SIGNED": width_parameter(0), "A_WIDTH": width_parameter(width),
                                       "Y_WIDTH": width_parameter(width)},
                          {"A": "input", "Y": "output"}, {"A": inputs[0], "Y": output})
        else:
            self.add_cell(name, kind, {"A_SIGNED": width_parameter(0), "B_SIGNED": width_parameter(0),
                                       "A_WIDTH": width_parameter(width), "B_WIDTH": width_parameter(width),
                                       "Y_WIDTH": width_parameter(width)},
                          {"A": "input", "B": "input", "Y": "output"}, {"A": inputs[0], "B": inputs[1], "Y": output})
        return output

    def replace_bits(self, replacements, keep=()):
        """Readers of the given bits take the replacement bits instead."""
        for name, cell in self.cells.items():
            if name in keep:
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    cell["connections"][pin] = [replacements.get(bit, bit) for bit in bits]
        for port in self.ports.values():
            if port["direction"] == "output":
                port["bits"] = [replacements.get(bit, bit) for bit in port["bits"]]


def add_copy(pair, label, module, arguments, shared):
    """Move one copy into the model and return its flops by bit name."""
    if arguments.clock not in module["ports"]:
        fail(f"{label} has no clock input {arguments.clock}")
    clock_bit = module["ports"][arguments.clock]["bits"][0]

    # Clock gates, in the copy's own bit numbers
    counter = [highest_bit(module)]

    def local_bit():
        counter[0] += 1
        return counter[0]

    gates, converted = ungate(module, arguments.gate, clock_bit, local_bit, arguments.memory)
    print(f"pair_designs: {label}: {gates} clock gates turned into enables of {converted} flops")

    # Bits of this copy move above those already taken, except shared ones
    offset = pair.bit_count
    pair.bit_count += counter[0]
    mapped = {}

    def translate(bit):
        if not is_bit(bit):
            return bit
        return mapped.get(bit, bit + offset)

    def share(key, bit):
        if label == "gold":
            shared[key] = translate(bit)
        elif key in shared:
            mapped[bit] = shared[key]
        else:
            fail(f"{key[0]} {key[1]} of the mutant is missing in the design")

    # Inputs of the top are shared
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                share(("input", name, index), bit)
            if label == "gold":
                pair.add_port(name, "input", [translate(bit) for bit in port["bits"]])

    cut_cells = {name: cell for name, cell in module["cells"].items() if cell["type"] in arguments.cut}
    memory_cells = {name: cell for name, cell in module["cells"].items() if cell["type"] in arguments.memory}

    # Cut cells: outputs shared, inputs shown by each copy
    for name in sorted(cut_cells):
        cell = cut_cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "output":
                continue
            for index, bit in enumerate(bits):
                if not is_bit(bit):
                    fail(f"output {pin} of {name} is tied to a constant")
                share(("cut", f"{name}.{pin}", index), bit)
            if label == "gold":
                pair.add_port(f"cut__{sanitize(name)}__{pin}", "input", [translate(bit) for bit in bits])
    for name in sorted(cut_cells):
        cell = cut_cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "output" and bits != [clock_bit]:
                pair.add_port(f"{label}__cut__{sanitize(name)}__{pin}", "output", [translate(bit) for bit in bits])

    # Memories: each pin but the clock becomes a port of this copy, the
    # memories side by side in the order of their names
    pins = {}
    for index, name in enumerate(sorted(memory_cells)):
        cell = memory_cells[name]
        print(f"pair_designs: {label}: memory {index} is {name}")
        for pin, bits in sorted(cell["connections"].items()):
            if bits == [clock_bit]:
                continue
            direction = "input" if cell["port_directions"][pin] == "output" else "output"
            pins.setdefault(pin, (direction, []))[1].extend(translate(bit) for bit in bits)
    for pin, (direction, bits) in sorted(pins.items()):
        pair.add_port(f"{label}__memories__{pin}", direction, bits)

    # Remaining cells, with every flop named by its output bits
    names = bit_names(module)
    flops = {}
    for name, cell in module["cells"].items():
        if name in cut_cells or name in memory_cells:
            continue
        if not cell["type"].startswith("$"):
            fail(f"cell {name} of type {cell['type']} is neither cut nor modelled")
        copy = dict(cell)
        copy["connections"] = {pin: [translate(bit) for bit in bits] for pin, bits in cell["connections"].items()}
        pair.cells[f"{label}.{name}"] = copy
        if cell["type"] in ("$dff", "$dffe"):
            for index, bit in enumerate(cell["connections"]["Q"]):
                if bit not in names or names[bit][0].startswith("$"):
                    fail(f"flop {name} bit {index} has no public name")
                flops[names[bit]] = (f"{label}.{name}", index)

    for name, net in module["netnames"].items():
        pair.netnames[f"{label}.{name}"] = {"hide_name": 0, "bits": [translate(bit) for bit in net["bits"]],
                                            "attributes": {}}

    for name, port in module["ports"].items():
        if port["direction"] == "output":
            pair.add_port(f"{label}__{name}", "output", [translate(bit) for bit in port["bits"]])

    for probe in arguments.probe:
        if probe not in module["netnames"]:
            fail(f"{label} has no net {probe}")
        pair.add_port(f"{label}__probe__{sanitize(probe)}", "output",
                      [translate(bit) for bit in module["netnames"][probe]["bits"]])
    return flops


# ----------------------------------------------------------------------------
# Power-up
# ----------------------------------------------------------------------------

def tie_input(pair, name, value):
    """Hold an input of both copies at a constant."""
    port = pair.ports.pop(name, None)
    if port is None or port["direction"] != "input":
        fail(f"no input {name} to tie")
    width = len(port["bits"])
    constant = format(int(value, 0), f"0{width}b")[::-1]
    if len(constant) != width:
        fail(f"value {value} does not fit input {name}")
    pair.replace_bits(dict(zip(port["bits"], constant)))


def power_up(pair, flops, reset, zero):
    """Start both copies from one arbitrary state, in reset.

    Cycle 0 is a loading cycle from the all-zero state, in which every flop
    of both copies loads the same bit of the input power_up_state. Cycle 1
    is therefore any power-up state, the same in both copies, and the reset
    is held low in cycles 0 and 1. The output reset_done is high from
    cycle 2 on, after the first reset edge. Flops named by zero load 0
    instead."""
    port = pair.ports.get(reset)
    if port is None or port["direction"] != "input" or len(port["bits"]) != 1:
        fail(f"no one-bit input {reset} to reset with")

    loading = pair.new_bit()
    pair.add_cell("$power_up$loading", "$initstate", {}, {"Y": "output"}, {"Y": [loading]})
    waking = pair.new_bit()
    pair.add_cell("$power_up$waking", "$dff", {"CLK_POLARITY": width_parameter(1), "WIDTH": width_parameter(1)},
                  {"CLK": "input", "D": "input", "Q": "output"},
                  {"CLK": pair.ports["clock"]["bits"], "D": [loading], "Q": [waking]})
    pair.netnames["$power_up$waking_q"] = {"hide_name": 1, "bits": [waking], "attributes": {"init": "0"}}
    early = pair.add_gate("$power_up$early", "$or", ([loading], [waking]))
    done = pair.add_gate("$power_up$done", "$not", (early,))
    pair.add_port("reset_done", "output", done)

    released = pair.add_gate("$power_up$reset", "$not", (early,))
    held = pair.new_bit()
    pair.replace_bits({port["bits"][0]: held})
    pair.add_cell("$power_up$held", "$and",
                  {"A_SIGNED": width_parameter(0), "B_SIGNED": width_parameter(0), "A_WIDTH": width_parameter(1),
                   "B_WIDTH": width_parameter(1), "Y_WIDTH": width_parameter(1)},
                  {"A": "input", "B": "input", "Y": "output"},
                  {"A": port["bits"], "B": released, "Y": [held]})

    # One state bit for each flop bit of the gold copy
    keys = sorted(flops["gold"])
    state = pair.new_bits(len(keys))
    pair.add_port("power_up_state", "input", state)
    position = {key: index for index, key in enumerate(keys)}

    # The zeroed flops leave their state bits unread
    start_state = list(state)
    zeroed = set()
    for prefix in zero:
        matched = {key for key in keys if key[0].startswith(prefix)}
        if not matched:
            fail(f"no flop name starts with {prefix}")
        zeroed |= matched
    for key in zeroed:
        start_state[position[key]] = "0"
    if zero:
        print(f"pair_designs: {len(zeroed)} flop bits power up at zero")

    for label, copy_flops in flops.items():
        if set(copy_flops) != set(keys):
            missing = sorted(set(copy_flops) ^ set(keys))[:4]
            fail(f"the copies have different flops, such as {missing}")
        cells = {}
        for key, (cell_name, index) in copy_flops.items():
            cells.setdefault(cell_name, {})[index] = start_state[position[key]]
        for cell_name, start_bits in cells.items():
            cell = pair.cells[cell_name]
            pins = cell["connections"]
            width = len(pins["Q"])
            start = [start_bits[index] for index in range(width)]
            data = pins["D"]
            if cell["type"] == "$dffe":
                data = pair.add_gate(f"$power_up$hold${cell_name}", "$mux", (pins["EN"], pins["Q"], data), width)
                cell["type"] = "$dff"
                del cell["parameters"]["EN_POLARITY"]
                del cell["port_directions"]["EN"]
                del pins["EN"]
            pins["D"] = pair.add_gate(f"$power_up$load${cell_name}", "$mux", ([loading], data, start), width)
            pair.netnames[f"$power_up$q${cell_name}_q"] = {"hide_name": 1, "bits": pins["Q"],
                                                          "attributes": {"init": "0" * width}}


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

def add_equal(pair, name, first, second):
    width = len(first)
    bit = pair.new_bit()
    pair.add_cell(name, "$eq",
                  {"A_SIGNED": width_parameter(0), "B_SIGNED": width_parameter(0), "A_WIDTH": width_parameter(width),
                   "B_WIDTH": width_parameter(width), "Y_WIDTH": width_parameter(1)},
                  {"A": "input", "B": "input", "Y": "output"},
                  {"A": first, "B": second, "Y": [bit]})
    return bit


def add_all(pair, name, bits):
    bit = pair.new_bit()
    pair.add_cell(name, "$reduce_and",
                  {"A_SIGNED": width_parameter(0), "A_WIDTH": width_parameter(len(bits)), "Y_WIDTH": width_parameter(1)},
                  {"A": "input", "Y": "output"}, {"A": bits, "Y": [bit]})
    return bit


def compare_outputs(pair):
    """High while every output of the two copies is equal."""
    equal = []
    for name, port in sorted(pair.ports.items()):
        if not name.startswith("gold__") or port["direction"] != "output":
            continue
        if "__memories__" in name or "__probe__" in name:
            continue
        other = pair.ports.get("mutant__" + name[len("gold__"):])
        if other is None:
            fail(f"the mutant lacks output {name}")
        equal.append(add_equal(pair, f"$compare${name}", port["bits"], other["bits"]))
    pair.add_port("outputs_equal", "output", [add_all(pair, "$compare$outputs", equal)])
    print(f"pair_designs: {len(equal)} outputs compared")


def compare_registers(pair, flops, different):
    """High while every flop of the mutant holds its gold value."""
    gold_bits = []
    mutant_bits = []
    left_out = set()
    for key in sorted(flops["gold"]):
        if any(key[0].startswith(prefix) for prefix in different):
            left_out.add(key[0])
            continue
        for label, bits in (("gold", gold_bits), ("mutant", mutant_bits)):
            cell, index = flops[label][key]
            bits.append(pair.cells[cell]["connections"]["Q"][index])
    for prefix in different:
        if not any(name.startswith(prefix) for name in left_out):
            fail(f"no flop name starts with {prefix}")
    pair.add_port("registers_equal", "output", [add_equal(pair, "$compare$registers", gold_bits, mutant_bits)])
    print(f"pair_designs: {len(gold_bits)} flop bits compared, left out: {', '.join(sorted(left_out)) or 'none'}")


# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

def write_wrapper(pair, path, checks):
    """Top module for the prover: free inputs, the joined model and the checks."""
    def declaration(name):
        width = len(pair.ports[name]["bits"])
        return f"[{width - 1}:0] {name}" if width > 1 else name

    # Memory read data is driven by the checks, every other input is free
    inputs = [name for name, port in pair.ports.items() if port["direction"] == "input" and "__memories__" not in name]
    outputs = [name for name, port in pair.ports.items() if port["direction"] == "output" or "__memories__" in name]
    lines = ["module proof ("]
    lines.append(",\n".join(f"  input wire {declaration(name)}" for name in inputs))
    lines.append(");")
    for name in outputs:
        lines.append(f"  wire {declaration(name)};")
    lines.append(f"  {pair.top} joined (")
    lines.append(",\n".join(f"    .{name}({name})" for name in inputs + outputs))
    lines.append("  );")
    lines.append(f'`include "{checks}"')
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    arguments = parse_arguments()
    pair = Pair(arguments.top)
    shared = {}
    flops = {"gold": add_copy(pair, "gold", load_module(arguments.gold, arguments.top), arguments, shared)}
    if arguments.mutant:
        flops["mutant"] = add_copy(pair, "mutant", load_module(arguments.mutant, arguments.top), arguments, shared)

    # The clock port keeps its name for the wrapper's checks
    pair.ports["clock"] = pair.ports.pop(arguments.clock)
    for item in arguments.tie:
        tie_input(pair, *item.split("=", 1))
    power_up(pair, flops, arguments.reset, arguments.zero)

    if arguments.mutant:
        compare_outputs(pair)
        compare_registers(pair, flops, arguments.different)

    design = {"creator": "pair_designs.py", "modules": {arguments.top: {
        "attributes": {"top": width_parameter(1)},
        "ports": pair.ports, "cells": pair.cells, "netnames": pair.netnames}}}
    json.dump(design, open(arguments.out, "w"), indent=1)
    write_wrapper(pair, arguments.wrapper, arguments.checks)


if __name__ == "__main__":
    main()
