#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_macro_ports.py : SRAM inputs free of asynchronous resets
# -----------------------------------------------------------------------------
"""Usage: check_macro_ports.py --liberty LIB... --macro CELL... NETLIST...

Every input pin of every instance of a CELL in a flat gate-level NETLIST,
clock pins aside, is traced back through combinational cells to registers,
latches, macros and ports. A pin fails where its cone holds a register or
latch whose asynchronous clear or preset is not tied inactive, or a net that
drives such a pin somewhere in the design (a reset net). Cells, pin
directions and the clear and preset functions are read from the Liberty
files. A netlist or library that cannot be read, a net without a driver and
a netlist without a CELL fail as well.
"""

import argparse
import re
import sys

PREFIX = "macro_ports:"
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class InputError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


LIBERTY_NAME = re.compile(r"[A-Za-z_][\w.]*")
LIBERTY_SPACE = re.compile(r"(?:\s+|/\*.*?\*/|\\\n)*", re.S)
LIBERTY_VALUE = re.compile(r'"((?:[^"\\]|\\.)*)"|([^;\n{}]*)', re.S)


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error}") from None
    position = 0

    def skip():
        nonlocal position
        position = LIBERTY_SPACE.match(text, position).end()

    def where():
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def body(group, closing):
        nonlocal position
        while True:
            skip()
            if position >= len(text):
                if closing:
                    raise InputError(f"{where()}: group {group.kind} is not closed")
                return
            if text[position] == "}":
                if not closing:
                    raise InputError(f"{where()}: unexpected closing brace")
                position += 1
                return
            name = LIBERTY_NAME.match(text, position)
            if not name:
                raise InputError(f"{where()}: cannot read '{text[position:position + 20].strip()}'")
            position = name.end()
            skip()
            if text.startswith(":", position):
                position += 1
                skip()
                value = LIBERTY_VALUE.match(text, position)
                position = value.end()
                group.attributes[name.group()] = (value.group(1) if value.group(1) is not None
                                                  else value.group(2)).strip()
                skip()
                if text.startswith(";", position):
                    position += 1
            elif text.startswith("(", position):
                end = text.find(")", position)
                if end < 0:
                    raise InputError(f"{where()}: arguments of {name.group()} are not closed")
                arguments = [part.strip().strip('"') for part in text[position + 1:end].split(",")]
                position = end + 1
                skip()
                if text.startswith("{", position):
                    position += 1
                    child = Group(name.group(), arguments)
                    body(child, True)
                    group.groups.append(child)
                elif text.startswith(";", position):
                    position += 1
                    group.attributes.setdefault(name.group(), ",".join(arguments))
            else:
                raise InputError(f"{where()}: '{name.group()}' is neither an attribute nor a group")

    top = Group("file", [])
    body(top, False)
    libraries = [group for group in top.groups if group.kind == "library"]
    if not libraries:
        raise InputError(f"{path}: no library group")
    return libraries


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.clocks = set()
        self.asynchronous = []
        self.sequential = False
        self.constant = None


def bus_width(group, types):
    kind = types.get(group.attributes.get("bus_type", ""))
    if kind is None:
        raise InputError(f"bus {group.arguments[0]} has no known bus_type")
    return kind


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path):
            types = {}
            for group in library.groups:
                if group.kind == "type":
                    first = int(group.attributes["bit_from"])
                    last = int(group.attributes["bit_to"])
                    types[group.arguments[0]] = (first, last)
            for group in library.groups:
                if group.kind != "cell":
                    continue
                cell = Cell(group.arguments[0])
                local = dict(types)
                for child in group.groups:
                    if child.kind == "type":
                        local[child.arguments[0]] = (int(child.attributes["bit_from"]),
                                                     int(child.attributes["bit_to"]))
                for child in group.groups:
                    if child.kind in ("pin", "bus"):
                        width = bus_width(child, local) if child.kind == "bus" else None
                        direction = child.attributes.get("direction")
                        table = cell.inputs if direction == "input" else cell.outputs
                        if direction in ("input", "output", "inout"):
                            table[child.arguments[0]] = width
                        if direction == "inout":
                            cell.inputs[child.arguments[0]] = width
                        if child.attributes.get("clock") == "true":
                            cell.clocks.add(child.arguments[0])
                        if child.kind == "pin" and direction == "output" and \
                                child.attributes.get("function") in ("0", "1") and \
                                not any(g.kind == "pin" and g.attributes.get("direction") == "input"
                                        for g in group.groups):
                            cell.constant = child.attributes["function"]
                    elif child.kind in SEQUENTIAL_GROUPS:
                        cell.sequential = True
                        for key in ("clear", "preset"):
                            if key in child.attributes:
                                cell.asynchronous.append(child.attributes[key])
                if cell.clocks or "clock_gating_integrated_cell" in group.attributes:
                    cell.sequential = True
                cells[cell.name] = cell
    return cells


# Liberty functions: ' and ! invert, * & and juxtaposition are and, + | or,
# ^ exclusive or
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def function_names(expression):
    return sorted({token for token in FUNCTION_TOKEN.findall(expression)
                   if re.match(r"[A-Za-z_]", token)})


def evaluate(expression, values):
    tokens = FUNCTION_TOKEN.findall(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise InputError(f"function '{expression}' is not balanced")
            result = value
        elif token in ("0", "1"):
            result = token == "1"
        else:
            result = values[token]
        while peek() == "'":
            take()
            result = not result
        return result

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
                value = primary() and value
            elif peek() == "^":
                take()
                value = primary() != value
            else:
                value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    result = either()
    if position != len(tokens):
        raise InputError(f"function '{expression}' is not read to its end")
    return result


# =============================================================================
# Netlist
# =============================================================================

VERILOG_TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X | re.S)


def tokenize(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error}") from None
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")
        if match.lastgroup:
            tokens.append((match.lastgroup, match.group(match.lastgroup), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def constant_bits(text):
    size, _, value = text.replace(" ", "").partition("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower() if value[0] not in "sS" else value[1].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise InputError(f"constant {text} holds unknown bits")
    number = int(digits, base)
    width = int(size) if size else max(1, number.bit_length())
    return [("'1" if number >> bit & 1 else "'0", None) for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.inputs = set()
        self.instances = []
        self.aliases = {}
        self.tokens = tokenize(path)
        self.position = 0
        self.read()

    # token stream

    def error(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 1
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("the netlist ends early")
        kind, text, _ = self.tokens[self.position]
        if expected is not None and text != expected:
            self.error(f"'{expected}' expected, '{text}' found")
        self.position += 1
        return kind, text

    def identifier(self):
        kind, text = self.take()
        if kind == "escaped":
            return text[1:]
        if kind != "name":
            self.error(f"a name expected, '{text}' found")
        return text

    # statements

    def read(self):
        modules = 0
        while self.position < len(self.tokens):
            self.take("module")
            modules += 1
            if modules > 1:
                self.error("only a flat netlist of one module is read")
            self.identifier()
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    self.identifier()
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            self.error("no module")

    def statement(self):
        word = self.peek()
        if word in ("input", "output", "inout", "wire"):
            self.take()
            bits = self.range() if self.peek() == "[" else None
            while True:
                name = self.identifier()
                self.ranges[name] = bits
                if word in ("input", "inout"):
                    self.inputs.update(self.expand(name))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                self.error("the sides of an assignment differ in width")
            for target, source in zip(left, right):
                self.aliases[target] = source
        else:
            cell = self.identifier()
            if self.peek() == "#":
                self.error("parameters of instances are not read")
            name = self.identifier()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.instances.append((cell, name, pins))

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expand(self, name, selection=None):
        bits = self.ranges.get(name)
        if bits is None:
            if selection is not None:
                self.error(f"{name} is selected but is not a bus")
            return [(name, None)]
        high, low = selection if selection is not None else bits
        step = -1 if high >= low else 1
        return [(name, bit) for bit in range(high, low + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind = self.tokens[self.position][0] if self.position < len(self.tokens) else None
        if kind in ("constant", "number"):
            text = self.take()[1]
            return constant_bits(text if kind == "constant" else f"32'd{text}")
        name = self.identifier()
        if name not in self.ranges:
            self.error(f"{name} is not declared")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            return self.expand(name, (high, low))
        return self.expand(name)


def show(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# =============================================================================
# Cones
# =============================================================================

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.unresolved = {}
        self.reset_nets = set()
        self.leaf_findings = {}
        for cell_name, instance, pins in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                for bits in pins.values():
                    for bit in bits:
                        self.unresolved.setdefault(bit, f"{instance} ({cell_name})")
                continue
            for pin, bits in pins.items():
                if pin in cell.outputs:
                    for bit in bits:
                        if bit in self.drivers:
                            raise InputError(f"{netlist.path}: {show(bit)} has several drivers")
                        self.drivers[bit] = (instance, cell, pins)
        for target in netlist.aliases:
            if target in self.drivers:
                raise InputError(f"{netlist.path}: {show(target)} has several drivers")

    def value(self, bit):
        seen = set()
        while bit in self.netlist.aliases and bit not in seen:
            seen.add(bit)
            bit = self.netlist.aliases[bit]
        if bit[0] in ("'0", "'1"):
            return bit[0][1]
        driver = self.drivers.get(bit)
        if driver is not None and driver[1].constant is not None:
            return driver[1].constant
        return None

    def classify(self):
        """Reset nets, and the registers whose clear or preset can act."""
        for cell_name, instance, pins in self.netlist.instances:
            cell = self.cells.get(cell_name)
            if cell is None or not cell.asynchronous:
                continue
            findings = []
            for expression in cell.asynchronous:
                values = {}
                live = []
                for pin in function_names(expression):
                    bits = pins.get(pin)
                    if not bits:
                        findings.append(f"{pin} is unconnected")
                        continue
                    constant = self.value(bits[0])
                    if constant is None:
                        live.append(f"{pin} is on {show(bits[0])}")
                        self.reset_nets.add(bits[0])
                    else:
                        values[pin] = constant == "1"
                if live:
                    findings += live
                elif len(values) == len(function_names(expression)) and evaluate(expression, values):
                    findings.append(f"{expression} is held active")
            if findings:
                self.leaf_findings[instance] = f"{instance} ({cell_name}): " + ", ".join(findings)

    def cone(self, start):
        """Findings of the combinational fan-in of a net bit."""
        findings = set()
        stack = [start]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.reset_nets:
                findings.add(f"reset net {show(bit)}")
            if bit in self.netlist.aliases:
                stack.append(self.netlist.aliases[bit])
                continue
            if bit[0] in ("'0", "'1"):
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                if bit in self.netlist.inputs:
                    continue
                if bit in self.unresolved:
                    findings.add(f"{show(bit)} comes from {self.unresolved[bit]}, which is not in the libraries")
                else:
                    findings.add(f"{show(bit)} has no driver")
                continue
            instance, cell, pins = driver
            if cell.constant is not None:
                continue
            if cell.sequential:
                if instance in self.leaf_findings:
                    findings.add(self.leaf_findings[instance])
                continue
            for pin in cell.inputs:
                stack.extend(pins.get(pin, []))
        return findings


def check(path, cells, macros):
    netlist = Netlist(path)
    design = Design(netlist, cells)
    design.classify()
    failed_pins = 0
    total_pins = 0
    macro_count = 0
    for cell_name, instance, pins in netlist.instances:
        if cell_name not in macros:
            continue
        macro_count += 1
        cell = cells[cell_name]
        for pin, width in sorted(cell.inputs.items()):
            if pin in cell.clocks:
                continue
            bits = pins.get(pin)
            expected = 1 if width is None else abs(width[0] - width[1]) + 1
            if not bits or len(bits) != expected:
                raise InputError(f"{path}: {instance} pin {pin} is not connected in full")
            for offset, bit in enumerate(bits):
                label = pin if width is None else f"{pin}[{width[0] - offset if width[0] >= width[1] else width[0] + offset}]"
                total_pins += 1
                findings = sorted(design.cone(bit))
                if findings:
                    failed_pins += 1
                    shown = "; ".join(findings[:3])
                    more = f"; and {len(findings) - 3} more" if len(findings) > 3 else ""
                    print(f"{PREFIX} {instance} {label}: {shown}{more}")
    if macro_count == 0:
        raise InputError(f"{path}: no instance of {', '.join(sorted(macros))}")
    print(f"{PREFIX} {path}: {macro_count} SRAMs, {total_pins} input pins, "
          f"{failed_pins} reach an asynchronous reset")
    return failed_pins == 0


def main(argv):
    parser = argparse.ArgumentParser(description="SRAM inputs free of asynchronous resets")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args(argv)
    try:
        cells = read_cells(options.liberty)
        for macro in options.macro:
            if macro not in cells:
                raise InputError(f"{macro} is in none of the libraries")
        passed = True
        for path in options.netlists:
            passed = check(path, cells, set(options.macro)) and passed
    except InputError as error:
        print(f"{PREFIX} ERROR {error}")
        print(f"{PREFIX} FAIL")
        return 1
    print(f"{PREFIX} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
