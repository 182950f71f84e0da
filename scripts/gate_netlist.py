#!/usr/bin/env python3
# ============================================================================
# gate_netlist.py
# Flat netlist reader and threshold flavour cell models
# ============================================================================

import argparse
import glob
import os
import re
import sys

CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>SL|L|R)$")
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE")

TOKEN = re.compile(r"""
    \\\S+                              # escaped identifier
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+  # sized constant
  | [A-Za-z_][A-Za-z0-9_$]*            # identifier
  | \d+                                # number
  | [()\[\]{},;.:=#]                   # punctuation
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    text = strip_comments(text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"cannot read '{skipped.strip()[:40]}'")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"cannot read '{text[position:].strip()[:40]}'")
    return tokens


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
class CellModels:
    """Port directions of the kit's RVT models, which every flavour uses."""

    def __init__(self, model_files):
        self.ports = {}
        for path in model_files:
            with open(path) as handle:
                text = strip_comments(handle.read())
            for match in re.finditer(r"\bmodule\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)\bendmodule",
                                     text, flags=re.S):
                name, header, body = match.group(1), match.group(2) or "()", match.group(3)
                order = [port.strip() for port in header.strip("()").split(",") if port.strip()]
                direction = {}
                for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                    for port in declaration.group(2).split(","):
                        port = port.strip()
                        if port:
                            direction[port] = declaration.group(1)
                self.ports[name] = [(port, direction.get(port, "")) for port in order]
        if not self.ports:
            raise NetlistError("no cell model found")

    def rvt_name(self, cell):
        match = CELL_NAME.match(cell)
        if match:
            return f"{match.group('base')}_ASAP7_75t_R"
        return cell

    def directions(self, cell):
        name = self.rvt_name(cell)
        if name not in self.ports:
            return None
        return dict(self.ports[name])


def write_flavour_wrappers(models, path):
    """Each LVT and SLVT cell becomes a shell around its RVT model."""
    lines = ["// Generated: LVT and SLVT cell names mapped onto the RVT models", ""]
    for name in sorted(models.ports):
        match = CELL_NAME.match(name)
        if not match or match.group("flavour") != "R":
            continue
        ports = models.ports[name]
        if any(not direction for _, direction in ports):
            raise NetlistError(f"model {name} declares no direction for a port")
        for flavour in ("L", "SL"):
            wrapper = f"{match.group('base')}_ASAP7_75t_{flavour}"
            if wrapper in models.ports:
                continue
            names = ", ".join(port for port, _ in ports)
            lines.append(f"module {wrapper} ({names});")
            for port, direction in ports:
                lines.append(f"  {direction} {port};")
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            lines.append(f"  {name} rvt ({connections});")
            lines.append("endmodule")
            lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    """One flat module: ports, instances and the nets on their pins."""

    def __init__(self, path, top=None):
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.name = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.aliases = []
        self.read_module(top)

    # Token stream
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' in module {self.name}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    # Module
    def read_module(self, top):
        while self.peek() is not None:
            if self.take() != "module":
                continue
            name = plain(self.take())
            if top is not None and name != top:
                self.skip_to("endmodule")
                continue
            self.name = name
            self.read_body()
            return
        raise NetlistError(f"no module {top}" if top else "no module")

    def read_body(self):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    raise NetlistError("ANSI port declarations are not read")
                if token != ",":
                    self.port_order.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.read_declaration(token)
            elif token == "assign":
                self.read_assign()
            elif token == ";":
                continue
            else:
                self.read_instance(plain(token))

    def read_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def read_declaration(self, kind):
        bits = None
        if self.peek() == "[":
            bits = self.read_range()
        while True:
            name = plain(self.take())
            if bits is not None:
                self.vectors[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"unexpected '{token}' in the declaration of {name}")

    def bits_of(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read_expression(self):
        """A connection as a list of scalar nets, most significant first."""
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets += self.read_expression()
                token = self.take()
                if token == "}":
                    return nets
                if token != ",":
                    raise NetlistError(f"unexpected '{token}' in a concatenation")
        if "'" in token:
            width, value = token.split("'", 1)
            value = value.lstrip("sS")
            radix, digits = value[0].lower(), value[1:].replace("_", "")
            if radix != "b":
                digits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[radix]))[2:]
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def read_assign(self):
        target = self.read_expression()
        self.take("=")
        source = self.read_expression()
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
        self.aliases += list(zip(target, source))

    def read_instance(self, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameters on an instance of {cell} are not read")
        name = plain(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"instance {name} is connected by order")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.read_expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    # Connectivity
    def port_bits(self, direction):
        bits = []
        for port in self.port_order:
            if self.ports.get(port) == direction:
                bits += self.bits_of(port)
        return bits

    def connect(self, models):
        """Maps each scalar net to its driver and its loads."""
        self.driver = {}
        self.loads = {}
        for bit in self.port_bits("input"):
            self.driver[bit] = ("PORT", bit)
        for bit in self.port_bits("output"):
            self.loads.setdefault(bit, []).append(("PORT", bit))
        for name, (cell, pins) in self.instances.items():
            directions = models.directions(cell)
            if directions is None:
                continue
            for pin, nets in pins.items():
                if len(nets) > 1:
                    continue
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name} ({cell}) has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.aliases:
            if target in self.driver:
                raise NetlistError(f"net {target} has two drivers")
            self.driver[target] = ("ASSIGN", source)
            self.loads.setdefault(source, []).append(("ASSIGN", target))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets:
            return None
        if len(nets) != 1:
            raise NetlistError(f"pin {instance}/{pin} holds {len(nets)} bits")
        return nets[0]

    def cell(self, instance):
        return self.instances[instance][0]


def cell_kind(cell):
    base = CELL_NAME.match(cell)
    base = base.group("base") if base else cell
    if BUFFER_CELL.match(base):
        return "buffer"
    if INVERTER_CELL.match(base):
        return "inverter"
    if CLOCK_GATE_CELL.match(base):
        return "clock_gate"
    if TIE_CELL.match(base):
        return "tie"
    return "other"


def model_files(directory):
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no cell models in {directory}")
    return files


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Writes the LVT and SLVT cell wrappers.")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="wrapper file to write")
    args = parser.parse_args()
    try:
        models = CellModels(model_files(args.models))
        write_flavour_wrappers(models, args.out)
    except (NetlistError, OSError) as error:
        print(f"gate_netlist: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
