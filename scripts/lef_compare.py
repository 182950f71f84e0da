#!/usr/bin/env python3
# ============================================================================
# lef_compare.py
# Outline and pins of a built LEF against a released one
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')
POWER_USES = {"POWER", "GROUND"}
PIN_JUDGED = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN")
SHOWN_LIMIT = 12


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def canonical(token):
    """Numbers compare by value, so 0 and 0.000 are the same coordinate."""
    try:
        value = Decimal(token)
    except InvalidOperation:
        return token
    if not value.is_finite():
        return token
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


class Pin:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.ports = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.pins = {}
        self.pin_order = []
        self.obstructions = []


class Reader:
    def __init__(self, path):
        with open(path, errors="replace") as handle:
            text = "\n".join(line.split("#", 1)[0] for line in handle)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.macros = {}
        self.units = None

    def peek(self):
        if self.position >= len(self.tokens):
            raise LefError("file ends inside a statement")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise LefError(f"expected {expected}, found {token} at token {self.position}")
        self.position += 1
        return token

    def statement(self):
        """The words of one statement up to its semicolon."""
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def skip_block(self, name):
        while not (self.peek() == "END" and self.position + 1 < len(self.tokens)
                   and self.tokens[self.position + 1] == name):
            self.take()
        self.take("END")
        self.take(name)

    # Library level
    def read(self):
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword == "END":
                if self.take() != "LIBRARY":
                    raise LefError("END at library level other than END LIBRARY")
                return self
            if keyword == "MACRO":
                macro = self.read_macro(self.take())
                self.macros[macro.name] = macro
            elif keyword == "UNITS":
                while self.peek() != "END":
                    words = self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.units = canonical(words[2])
                self.take("END")
                self.take("UNITS")
            elif keyword in ("PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE",
                             "NONDEFAULTRULE", "SPACING"):
                self.skip_block(keyword if keyword in ("PROPERTYDEFINITIONS", "SPACING")
                                else self.take())
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                             "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING",
                             "FIXEDMASK"):
                self.statement()
            else:
                raise LefError(f"unknown statement {keyword} at library level")
        return self

    def read_macro(self, name):
        macro = Macro(name)
        while True:
            keyword = self.take()
            if keyword == "END":
                if self.take() != name:
                    raise LefError(f"MACRO {name} ends with another name")
                return macro
            if keyword == "PIN":
                pin = self.read_pin(self.take())
                if pin.name in macro.pins:
                    raise LefError(f"pin {pin.name} given twice")
                macro.pins[pin.name] = pin
                macro.pin_order.append(pin.name)
            elif keyword == "OBS":
                macro.obstructions = self.read_geometry()
            elif keyword == "DENSITY":
                while self.peek() != "END":
                    self.statement()
                self.take("END")
            else:
                macro.statements.setdefault(keyword, []).append(
                    tuple(canonical(word) for word in self.statement()))

    def read_pin(self, name):
        pin = Pin(name)
        while True:
            keyword = self.take()
            if keyword == "END":
                if self.take() != name:
                    raise LefError(f"PIN {name} ends with another name")
                return pin
            if keyword == "PORT":
                pin.ports.append(self.read_geometry())
            else:
                pin.statements.setdefault(keyword, []).append(
                    tuple(canonical(word) for word in self.statement()))

    def read_geometry(self):
        """Shapes of a PORT or OBS block, each tagged with its layer."""
        shapes = []
        layer = None
        while True:
            keyword = self.take()
            if keyword == "END":
                return sorted(shapes)
            words = tuple(canonical(word) for word in self.statement())
            if keyword == "LAYER":
                layer = words[0]
            elif keyword == "CLASS":
                shapes.append(("", "CLASS") + words)
            elif keyword in ("RECT", "POLYGON", "VIA", "WIDTH"):
                if layer is None and keyword != "VIA":
                    raise LefError(f"{keyword} before any LAYER")
                shapes.append((layer or "", keyword) + words)
            else:
                raise LefError(f"unknown geometry statement {keyword}")


def read_lef(path):
    try:
        return Reader(path).read()
    except OSError as error:
        raise LefError(str(error)) from error


# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
def outline(macro):
    if "SIZE" not in macro.statements:
        raise LefError(f"MACRO {macro.name} has no SIZE")
    size = macro.statements["SIZE"][0]
    if len(size) != 3 or size[1] != "BY":
        raise LefError(f"MACRO {macro.name} has SIZE {' '.join(size)}")
    origin = macro.statements.get("ORIGIN", [("0", "0")])[0]
    left, bottom = -Decimal(origin[0]), -Decimal(origin[1])
    return left, bottom, left + Decimal(size[0]), bottom + Decimal(size[2])


def rectangles(pin):
    for port in pin.ports:
        for shape in port:
            if shape[1] == "RECT":
                values = shape[2:]
                if values and values[0] == "MASK":
                    values = values[2:]
                yield tuple(Decimal(value) for value in values)


def edge_positions(macro):
    """Signal pins on each edge, west and east by height, north and south by x."""
    left, bottom, right, top = outline(macro)
    edges = {"west": [], "east": [], "north": [], "south": [], "inside": []}
    for name in macro.pin_order:
        pin = macro.pins[name]
        uses = {values[0] for values in pin.statements.get("USE", []) if values}
        if uses & POWER_USES:
            continue
        touched = set()
        centres = []
        for x1, y1, x2, y2 in rectangles(pin):
            centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
            if min(x1, x2) <= left:
                touched.add("west")
            if max(x1, x2) >= right:
                touched.add("east")
            if min(y1, y2) <= bottom:
                touched.add("south")
            if max(y1, y2) >= top:
                touched.add("north")
        if not centres:
            continue
        x = min(centre[0] for centre in centres)
        y = min(centre[1] for centre in centres)
        for edge in touched or {"inside"}:
            key = (y, x) if edge in ("west", "east") else (x, y)
            edges[edge].append((key, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def shape_text(shape):
    layer, kind = shape[0], shape[1]
    return " ".join(part for part in (layer, kind) + shape[2:] if part)


def statement_text(statements, keyword):
    return "; ".join(" ".join((keyword,) + values) for values in statements.get(keyword, [])) \
        or f"no {keyword}"


class Comparison:
    def __init__(self):
        self.items = []

    def add(self, name, summary, differences):
        self.items.append((name, summary, differences))

    def failed(self):
        return [item for item in self.items if item[2]]


def compare_outline(built, reference, comparison):
    keywords = sorted(set(built.statements) | set(reference.statements) | {"ORIGIN"})
    differences = []
    for keyword in keywords:
        default = [("0", "0")] if keyword == "ORIGIN" else []
        seen = built.statements.get(keyword, default)
        want = reference.statements.get(keyword, default)
        if seen != want:
            differences.append(f"{statement_text({keyword: seen}, keyword)}, reference "
                               f"{statement_text({keyword: want}, keyword)}")
    origin = reference.statements.get("ORIGIN", [("0", "0")])[0]
    summary = (f"{statement_text(reference.statements, 'CLASS')}, "
               f"{statement_text(reference.statements, 'SIZE')}, ORIGIN {' '.join(origin)}")
    comparison.add("outline", summary, differences)


def compare_pin_names(built, reference, comparison):
    missing = [name for name in reference.pin_order if name not in built.pins]
    extra = [name for name in built.pin_order if name not in reference.pins]
    differences = [f"missing {name}" for name in missing] + [f"extra {name}" for name in extra]
    comparison.add("pin names", f"{len(reference.pins)} pins", differences)


def compare_pin_statements(built, reference, comparison, notes):
    differences = []
    unjudged = set()
    for name in reference.pin_order:
        if name not in built.pins:
            continue
        seen, want = built.pins[name].statements, reference.pins[name].statements
        for keyword in PIN_JUDGED:
            if seen.get(keyword) != want.get(keyword):
                differences.append(f"{name}: {statement_text(seen, keyword)}, reference "
                                   f"{statement_text(want, keyword)}")
        unjudged |= (set(seen) | set(want)) - set(PIN_JUDGED)
    if unjudged:
        notes.append(f"pin statements not compared: {', '.join(sorted(unjudged))}")
    uses = Counter(values[0] for pin in reference.pins.values()
                   for values in pin.statements.get("USE", []) if values)
    summary = ", ".join(f"{count} {use}" for use, count in sorted(uses.items()))
    comparison.add("pin directions and uses", summary or "no USE given", differences)


def compare_pin_shapes(built, reference, comparison):
    differences = []
    layers = Counter()
    for name in reference.pin_order:
        if name not in built.pins:
            continue
        seen = sorted(built.pins[name].ports)
        want = sorted(reference.pins[name].ports)
        for port in want:
            layers.update({shape[0] for shape in port if shape[0]})
        if seen == want:
            continue
        seen_shapes = Counter(shape for port in seen for shape in port)
        want_shapes = Counter(shape for port in want for shape in port)
        added = sorted((seen_shapes - want_shapes).elements())
        removed = sorted((want_shapes - seen_shapes).elements())
        if not added and not removed:
            differences.append(f"{name}: same shapes, grouped into {len(seen)} ports, "
                               f"reference {len(want)}")
            continue
        text = f"{name}: "
        text += "; ".join(shape_text(shape) for shape in added) or "nothing"
        text += ", reference " + ("; ".join(shape_text(shape) for shape in removed) or "nothing")
        differences.append(text)
    summary = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    comparison.add("pin shapes", f"pins by layer {summary}", differences)


def compare_order(built, reference, comparison):
    seen = edge_positions(built)
    want = edge_positions(reference)
    differences = []
    for edge in ("west", "north", "east", "south", "inside"):
        if seen[edge] == want[edge]:
            continue
        for index in range(max(len(seen[edge]), len(want[edge]))):
            here = seen[edge][index] if index < len(seen[edge]) else "nothing"
            there = want[edge][index] if index < len(want[edge]) else "nothing"
            if here != there:
                differences.append(f"{edge} edge, place {index + 1}: {here}, reference {there} "
                                   f"({len(seen[edge])} pins on this edge, reference "
                                   f"{len(want[edge])})")
                break
    summary = ", ".join(f"{edge} {len(want[edge])}" for edge in
                        ("west", "north", "east", "south", "inside") if want[edge])
    comparison.add("pin order", f"signal pins {summary}", differences)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="Compares the outline and pins of a LEF with a released LEF.")
    parser.add_argument("built", help="LEF to judge")
    parser.add_argument("reference", help="released LEF")
    parser.add_argument("--macro", help="macro to compare, by default the reference's only one")
    args = parser.parse_args()

    try:
        reference_lef = read_lef(args.reference)
    except LefError as error:
        print(f"lef_compare: FAIL, cannot read {args.reference}: {error}")
        return 1
    try:
        built_lef = read_lef(args.built)
    except LefError as error:
        print(f"lef_compare: FAIL, cannot read {args.built}: {error}")
        return 1

    name = args.macro
    if name is None:
        if len(reference_lef.macros) != 1:
            print(f"lef_compare: FAIL, {args.reference} holds {len(reference_lef.macros)} "
                  f"macros, give --macro")
            return 1
        name = next(iter(reference_lef.macros))
    for path, lef in ((args.reference, reference_lef), (args.built, built_lef)):
        if name not in lef.macros:
            print(f"lef_compare: FAIL, no MACRO {name} in {path}")
            return 1
    built, reference = built_lef.macros[name], reference_lef.macros[name]

    print(f"lef_compare: {args.built} against {args.reference}, MACRO {name}")
    comparison = Comparison()
    notes = []
    try:
        compare_outline(built, reference, comparison)
        compare_pin_names(built, reference, comparison)
        compare_pin_statements(built, reference, comparison, notes)
        compare_pin_shapes(built, reference, comparison)
        compare_order(built, reference, comparison)
    except (LefError, InvalidOperation, IndexError) as error:
        print(f"lef_compare: FAIL, cannot compare: {error}")
        return 1
    if built_lef.units != reference_lef.units:
        notes.append(f"database units {built_lef.units}, reference {reference_lef.units}")
    notes.append("obstructions " + ("equal the reference's" if built.obstructions
                                    == reference.obstructions
                                    else "differ from the reference's, which is allowed"))

    for item, summary, differences in comparison.items:
        if not differences:
            print(f"PASS {item}: {summary}")
            continue
        count = len(differences)
        print(f"FAIL {item}: {count} difference{'s' if count != 1 else ''}")
        for difference in differences[:SHOWN_LIMIT]:
            print(f"     {difference}")
        if len(differences) > SHOWN_LIMIT:
            print(f"     and {len(differences) - SHOWN_LIMIT} more")
    for note in notes:
        print(f"note: {note}")

    failed = comparison.failed()
    if failed:
        print(f"lef_compare: FAIL, {len(failed)} of {len(comparison.items)} items differ")
        return 1
    print(f"lef_compare: PASS, outline and {len(reference.pins)} pins equal the reference's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
