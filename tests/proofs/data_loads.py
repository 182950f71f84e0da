#!/usr/bin/env python3
# ============================================================================
# data_loads.py
# Registers and ports that a net's value can reach
# ============================================================================

import argparse
import json
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$dlatch"}


def fail(message):
    sys.exit(f"data_loads: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Follow a net forward through logic and registers, and fail "
                                                 "if it reaches a register or port outside the allowed ones.")
    parser.add_argument("--design", required=True, help="flat design as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--net", required=True, help="net whose value is followed")
    parser.add_argument("--allow", action="append", default=[], help="start of the names of registers it may reach")
    parser.add_argument("--stop", action="append", default=[],
                        help="start of the names of allowed registers whose loads are not followed")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    module = json.load(open(arguments.design))["modules"].get(arguments.top)
    if module is None:
        fail(f"{arguments.design} holds no module {arguments.top}")
    if arguments.net not in module["netnames"]:
        fail(f"no net {arguments.net}")

    # Public name of each bit, as the proofs name flops
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name

    readers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append(name)

    outputs = {bit: name for name, port in module["ports"].items() if port["direction"] == "output"
               for bit in port["bits"] if isinstance(bit, int)}

    frontier = [bit for bit in module["netnames"][arguments.net]["bits"] if isinstance(bit, int)]
    seen_bits = set(frontier)
    seen_cells = set()
    registers = set()
    problems = set()

    while frontier:
        bit = frontier.pop()
        if bit in outputs:
            problems.add(f"output {outputs[bit]}")
        for name in readers.get(bit, []):
            if name in seen_cells:
                continue
            seen_cells.add(name)
            cell = module["cells"][name]
            kind = cell["type"]
            if not kind.startswith("$"):
                problems.add(f"cell {name} of type {kind}")
                continue
            follow = True
            if kind in FLOPS:
                register = names.get(cell["connections"]["Q"][0], name)
                registers.add(register)
                if not any(register.startswith(prefix) for prefix in arguments.allow + arguments.stop):
                    problems.add(f"register {register}")
                follow = not any(register.startswith(prefix) for prefix in arguments.stop)
            if not follow:
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for out in bits:
                        if isinstance(out, int) and out not in seen_bits:
                            seen_bits.add(out)
                            frontier.append(out)

    for register in sorted(registers):
        print(f"data_loads: {arguments.net} reaches {register}")
    for problem in sorted(problems):
        print(f"data_loads: {arguments.net} reaches {problem}, which is not allowed")
    if problems:
        sys.exit(1)
    print(f"data_loads: {arguments.net} reaches {len(registers)} registers, all allowed")


if __name__ == "__main__":
    main()
