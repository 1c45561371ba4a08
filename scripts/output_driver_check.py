#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# output_driver_check.py : output ports driven by a register
# -----------------------------------------------------------------------------
"""Trace output ports of a gate-level netlist back through buffers and
inverters. A port passes only when the trace ends at a flip-flop output, so
that it cannot glitch. Exit 0 on pass, 1 on fail, 2 on unreadable input."""

import argparse
import gzip
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


class CheckFail(Exception):
    pass


def read_text(path):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if data[:2] == b"\x1f\x8b":
        try:
            data = gzip.decompress(data)
        except (OSError, EOFError) as error:
            raise InputError(f"cannot read {path}: {error}")
    return data.decode("latin-1")


# =============================================================================
# LEF
# =============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = ""
        self.pins = {}
        self.buses = {}

    def is_block(self):
        return self.macro_class.startswith("BLOCK") or self.macro_class.startswith("PAD")

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def index_buses(self):
        for name in self.pins:
            match = BIT_NAME.fullmatch(name)
            if match:
                self.buses.setdefault(match.group(1), []).append(int(match.group(2)))
        for indices in self.buses.values():
            indices.sort(reverse=True)


BIT_NAME = re.compile(r"(.+)\[(\d+)\]")


def read_lef(paths):
    macros = {}
    for path in paths:
        lines = read_text(path).splitlines()
        macro = None
        pin = None
        block_end = None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]

            # Skip nested blocks
            if block_end is not None:
                if words[:len(block_end)] == block_end:
                    block_end = None
                continue
            if keyword == "PROPERTYDEFINITIONS":
                block_end = ["END", "PROPERTYDEFINITIONS"]
                continue

            if macro is None:
                if keyword == "MACRO":
                    if len(words) < 2:
                        raise InputError(f"{path} line {number}: MACRO without a name")
                    macro = Macro(words[1])
                continue

            if pin is None:
                if keyword == "PIN" and len(words) >= 2:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif keyword == "CLASS" and len(words) >= 2:
                    macro.macro_class = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "OBS":
                    block_end = ["END"]
                elif keyword == "END" and len(words) >= 2 and words[1] == macro.name:
                    macro.index_buses()
                    macros.setdefault(macro.name, macro)
                    macro = None
                continue

            if keyword == "DIRECTION" and len(words) >= 2:
                pin["direction"] = words[1].rstrip(";")
            elif keyword == "USE" and len(words) >= 2:
                pin["use"] = words[1].rstrip(";")
            elif keyword == "PORT":
                block_end = ["END"]
            elif keyword == "END" and len(words) >= 2 and words[1] == pin["name"]:
                macro.pins[pin["name"]] = pin
                pin = None
        if macro is not None:
            raise InputError(f"{path}: MACRO {macro.name} has no END")
    return macros


# =============================================================================
# Liberty
# =============================================================================

CELL_HEADER = re.compile(r'cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\r?\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


class LibertyCell:
    def __init__(self, group):
        self.name = group.names[0]
        self.pins = {}
        self.state_names = set()
        self.storage = []
        self.is_macro = group.attributes.get("is_macro_cell", "").lower() == "true"
        if "clock_gating_integrated_cell" in group.attributes:
            self.storage.append("clock gate")
        for member in group.groups:
            if member.kind == "pin":
                for name in member.names:
                    self.pins[name] = member.attributes
            elif member.kind in ("bus", "bundle"):
                for pin in member.groups:
                    if pin.kind == "pin":
                        for name in pin.names:
                            self.pins[name] = pin.attributes
            elif member.kind in ("ff", "ff_bank"):
                self.state_names.update(member.names[:2])
            elif member.kind in ("latch", "latch_bank", "statetable"):
                self.storage.append(member.kind)

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "input"]


class Liberty:
    def __init__(self, paths):
        self.texts = []
        self.index = {}
        self.cells = {}
        for path in paths:
            text = read_text(path)
            if not re.search(r"\blibrary\s*\(", text[:100000]):
                raise InputError(f"{path}: no library group")
            self.texts.append((path, text))
            for match in CELL_HEADER.finditer(text):
                start = match.start()
                if start and (text[start - 1].isalnum() or text[start - 1] == "_"):
                    continue
                self.index.setdefault(match.group(1), (len(self.texts) - 1, match.end()))

    def __contains__(self, name):
        return name in self.index

    def cell(self, name):
        if name not in self.cells:
            if name not in self.index:
                raise InputError(f"no Liberty cell {name}")
            number, start = self.index[name]
            path, text = self.texts[number]
            self.cells[name] = LibertyCell(self.parse_cell(path, text, start, name))
        return self.cells[name]

    def parse_cell(self, path, text, start, name):
        tokens = []
        depth = 1
        for match in LIBERTY_TOKEN.finditer(text, start):
            token = match.group()
            if token.startswith("/*") or token.startswith("\\"):
                continue
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
                if depth == 0:
                    break
            tokens.append(token)
        if depth:
            raise InputError(f"{path}: cell {name} has no closing brace")

        cell = Group("cell", [name])
        stack = [cell]
        position = 0
        count = len(tokens)
        try:
            while position < count:
                token = tokens[position]
                if token == "}":
                    stack.pop()
                    position += 1
                    continue
                follower = tokens[position + 1]
                if follower == ":":
                    position += 2
                    values = []
                    while tokens[position] not in (";", "}"):
                        if values and position + 1 < count and tokens[position + 1] in (":", "("):
                            break
                        values.append(tokens[position].strip('"'))
                        position += 1
                    if tokens[position] == ";":
                        position += 1
                    stack[-1].attributes[token] = " ".join(values)
                elif follower == "(":
                    position += 2
                    names = []
                    while tokens[position] != ")":
                        if tokens[position] != ",":
                            names.append(tokens[position].strip('"'))
                        position += 1
                    position += 1
                    if position < count and tokens[position] == "{":
                        group = Group(token, names)
                        stack[-1].groups.append(group)
                        stack.append(group)
                        position += 1
                    elif position < count and tokens[position] == ";":
                        position += 1
                else:
                    raise InputError(f"{path}: cell {name}: unexpected '{token}'")
        except IndexError:
            raise InputError(f"{path}: cell {name} ends inside a statement")
        return cell


# Liberty operators by precedence: ! and ' (not), ^ (xor), * & or a space
# (and), + | (or)
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(text)
        token = match.group(1)
        if tokens and (token[0].isalnum() or token[0] in "_(!") and \
                (tokens[-1][0].isalnum() or tokens[-1][0] in "_)'"):
            tokens.append("*")
        tokens.append(token)
        position = match.end()
    tokens.append("")

    def parse_or(index):
        node, index = parse_and(index)
        while tokens[index] in ("+", "|"):
            right, index = parse_and(index + 1)
            node = ("or", node, right)
        return node, index

    def parse_and(index):
        node, index = parse_xor(index)
        while tokens[index] in ("*", "&"):
            right, index = parse_xor(index + 1)
            node = ("and", node, right)
        return node, index

    def parse_xor(index):
        node, index = parse_unary(index)
        while tokens[index] == "^":
            right, index = parse_unary(index + 1)
            node = ("xor", node, right)
        return node, index

    def parse_unary(index):
        token = tokens[index]
        if token == "!":
            node, index = parse_unary(index + 1)
            return ("not", node), index
        if token == "(":
            node, index = parse_or(index + 1)
            if tokens[index] != ")":
                raise ValueError(text)
            index += 1
        elif token in ("0", "1"):
            node, index = ("const", int(token)), index + 1
        elif token and (token[0].isalpha() or token[0] == "_"):
            node, index = ("var", token), index + 1
        else:
            raise ValueError(text)
        while tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    node, index = parse_or(0)
    if tokens[index] != "":
        raise ValueError(text)
    return node


def function_names(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_names(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def classify(cell, pin):
    """Kind of an output pin: register, buffer, inverter, constant, latch or gate.
    Also returns the input to follow and the pin's function."""
    if pin not in cell.pins:
        raise InputError(f"Liberty cell {cell.name} has no pin {pin}")
    attributes = cell.pins[pin]
    function = attributes.get("function")
    if function is None:
        return "no function", None, ""
    try:
        tree = parse_function(function)
    except ValueError:
        raise InputError(f"Liberty cell {cell.name} pin {pin}: cannot parse function \"{function}\"")
    names = function_names(tree)

    if cell.state_names:
        if len(names) == 1 and names <= cell.state_names:
            return "register", None, function
        return "gate", None, function
    if cell.storage:
        return cell.storage[0], None, function
    if "three_state" in attributes:
        return "tri-state", None, function
    if not names:
        return "constant", None, function

    inputs = cell.inputs()
    if len(inputs) == 1 and names == set(inputs):
        table = tuple(evaluate(tree, {inputs[0]: value}) for value in (0, 1))
        if table == (0, 1):
            return "buffer", inputs[0], function
        if table == (1, 0):
            return "inverter", inputs[0], function
        return "constant", None, function
    return "gate", None, function


# =============================================================================
# Verilog netlist
# =============================================================================

VERILOG_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\(\*.*?\*\)"
    r"|\S", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
DIRECTIONS = ("input", "output", "inout")


def is_name(token):
    return token[0] == "\\" or (PLAIN_NAME.fullmatch(token) is not None and token not in KEYWORDS)


def plain(token):
    """Escaped names that need no escape are the same net as the plain name."""
    if token[0] == "\\":
        body = token[1:]
        if PLAIN_NAME.fullmatch(body) and body not in KEYWORDS:
            return body
    return token


def constant_bits(token):
    size, value = re.sub(r"\s", "", token).split("'")
    width = int(size)
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise ValueError(token)
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * step
            else:
                bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{step}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["1'b" + bit for bit in bits]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        text = read_text(path)
        self.text = text
        tokens = VERILOG_TOKEN.findall(text)
        if "//" in text or "/*" in text or "(*" in text:
            tokens = [token for token in tokens if token[:2] not in ("//", "/*", "(*")]
        self.tokens = tokens + [""]
        self.position = 0
        self.parse()

    # Errors name the line of the offending token
    def error(self, message):
        kept = -1
        line = 1
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.group()[:2] in ("//", "/*", "(*"):
                continue
            kept += 1
            if kept == self.position:
                line = self.text.count("\n", 0, match.start()) + 1
                break
        else:
            line = self.text.count("\n") + 1
        return InputError(f"{self.path} line {line}: {message}")

    def peek(self, offset=0):
        return self.tokens[self.position + offset]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            shown = token if token else "end of file"
            raise self.error(f"expected '{expected}', found '{shown}'")
        self.position += 1
        return token

    def take_name(self):
        token = self.peek()
        if not token or not is_name(token):
            shown = token if token else "end of file"
            raise self.error(f"expected a name, found '{shown}'")
        self.position += 1
        return plain(token)

    def take_number(self):
        token = self.peek()
        if not token.isdigit():
            raise self.error(f"expected a number, found '{token}'")
        self.position += 1
        return int(token)

    def parse(self):
        found = False
        while self.peek():
            if self.take() != "module":
                continue
            name = self.take_name()
            if name != self.top:
                while self.peek() and self.peek() != "endmodule":
                    self.position += 1
                self.take("endmodule")
                continue
            if found:
                raise self.error(f"module {self.top} defined twice")
            found = True
            self.parse_module()
        if not found:
            raise InputError(f"{self.path}: no module {self.top}")

    def parse_module(self):
        if self.peek() == "(":
            self.take()
            if self.peek() in DIRECTIONS:
                self.parse_ansi_ports()
            elif self.peek() != ")":
                self.take_name()
                while self.peek() == ",":
                    self.take()
                    self.take_name()
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return
            if token in DIRECTIONS:
                self.take()
                self.parse_declaration(token)
            elif token == "wire":
                self.take()
                self.parse_declaration(None)
            elif token == "assign":
                self.take()
                self.parse_assign()
            elif token and is_name(token) and (self.peek(1) == "#" or (self.peek(1) and is_name(self.peek(1)))):
                self.parse_instance()
            else:
                raise self.error(f"cannot parse '{token if token else 'end of file'}'")

    def parse_ansi_ports(self):
        while True:
            direction = self.take()
            if direction not in DIRECTIONS:
                raise self.error(f"expected a port direction, found '{direction}'")
            if self.peek() == "wire":
                self.take()
            width = self.parse_range()
            self.declare(self.take_name(), direction, width)
            while self.peek() == "," and self.peek(1) not in DIRECTIONS:
                self.take()
                self.declare(self.take_name(), direction, width)
            if self.peek() != ",":
                return
            self.take()

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = self.take_number()
        self.take(":")
        lsb = self.take_number()
        self.take("]")
        return msb, lsb

    def declare(self, name, direction, width):
        if name in self.ranges and width is not None and self.ranges[name] not in (None, width):
            raise self.error(f"{name} declared with two ranges")
        if width is not None or name not in self.ranges:
            self.ranges[name] = width
        if direction:
            if name in self.directions:
                raise self.error(f"port {name} declared twice")
            self.directions[name] = direction

    def parse_declaration(self, direction):
        if direction and self.peek() == "wire":
            self.take()
        width = self.parse_range()
        self.declare(self.take_name(), direction, width)
        while self.peek() == ",":
            self.take()
            self.declare(self.take_name(), direction, width)
        self.take(";")

    def bits_of(self, name):
        width = self.ranges.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = self.parse_expression()
            while self.peek() == ",":
                self.take()
                bits = bits + self.parse_expression()
            self.take("}")
            return bits
        if token and token[0].isdigit():
            if "'" not in token:
                raise self.error(f"constant {token} has no size")
            self.take()
            try:
                return constant_bits(token)
            except (ValueError, KeyError, IndexError):
                raise self.error(f"cannot read constant {token}")
        name = self.take_name()
        if self.peek() != "[":
            return self.bits_of(name)
        width = self.ranges.get(name)
        if name in self.ranges and width is None:
            raise self.error(f"{name} is a scalar and has no bits")
        self.take()
        high = self.take_number()
        low = high
        if self.peek() == ":":
            self.take()
            low = self.take_number()
        self.take("]")
        if width is not None:
            bounds = sorted(width)
            if not (bounds[0] <= high <= bounds[1] and bounds[0] <= low <= bounds[1]):
                raise self.error(f"{name}[{high}:{low}] outside the declared range")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_assign(self):
        while True:
            target = self.parse_expression()
            self.take("=")
            source = self.parse_expression()
            if len(target) != len(source):
                raise self.error(f"assign of {len(source)} bits to {len(target)} bits")
            if any(bit.startswith("1'b") for bit in target):
                raise self.error("assign to a constant")
            self.assigns.extend(zip(target, source))
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def parse_instance(self):
        cell = self.take_name()
        if self.peek() == "#":
            raise self.error(f"parameters on an instance of {cell}")
        name = self.take_name()
        if self.peek() != "(":
            raise self.error(f"cannot parse '{self.peek()}' after {cell} {name}")
        self.take("(")
        connections = {}
        if self.peek() != ")":
            while True:
                if self.peek() != ".":
                    raise self.error(f"{name}: connections must be named")
                self.take()
                pin = self.take_name()
                self.take("(")
                bits = [] if self.peek() == ")" else self.parse_expression()
                self.take(")")
                if pin in connections:
                    raise self.error(f"{name}: pin {pin} connected twice")
                connections[pin] = bits
                if self.peek() != ",":
                    break
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise self.error(f"instance {name} defined twice")
        self.instances[name] = (cell, connections)


# =============================================================================
# Connectivity
# =============================================================================

class Design:
    def __init__(self, netlist, macros, liberty):
        self.netlist = netlist
        self.macros = macros
        self.liberty = liberty
        self.parent = {}
        self.drivers = {}

        for target, source in netlist.assigns:
            self.join(target, source)
        for bit in {bit for pair in netlist.assigns for bit in pair if bit.startswith("1'b")}:
            self.drivers.setdefault(self.find(bit), []).append(("constant", bit))

        for name, direction in netlist.directions.items():
            if direction != "output":
                for bit in netlist.bits_of(name):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit))

        self.pin_bits = {}
        for instance, (cell, connections) in netlist.instances.items():
            macro = macros.get(cell)
            if macro is None:
                raise InputError(f"unknown cell {cell} (instance {instance}): no LEF macro")
            signals = macro.signal_pins()
            if not macro.is_block() and any(pin["direction"] in ("OUTPUT", "INOUT") for pin in signals.values()) \
                    and cell not in liberty:
                raise InputError(f"unknown cell {cell} (instance {instance}): no Liberty cell")
            for pin, bits in connections.items():
                if not bits:
                    continue
                names = self.lef_pin_bits(macro, pin, bits, instance)
                direction = macro.pins[names[0]]["direction"]
                if direction is None:
                    raise InputError(f"LEF pin {cell} {names[0]} has no direction")
                if direction.startswith("OUTPUT") or direction == "INOUT":
                    for lef_pin, bit in zip(names, bits):
                        self.drivers.setdefault(self.find(bit), []).append(("pin", instance, lef_pin, bit))

    def find(self, bit):
        parent = self.parent
        root = bit
        while root in parent:
            root = parent[root]
        while bit != root:
            parent[bit], bit = root, parent[bit]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            # Keep a constant as the root so that its name shows in messages
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def lef_pin_bits(self, macro, pin, bits, instance):
        if pin in macro.pins:
            if len(bits) != 1:
                raise InputError(f"{instance}: {len(bits)} bits on the scalar pin {macro.name} {pin}")
            return [pin]
        indices = macro.buses.get(pin)
        if indices is None:
            raise InputError(f"{instance}: cell {macro.name} has no pin {pin}")
        if len(indices) != len(bits):
            raise InputError(f"{instance}: {len(bits)} bits on the {len(indices)}-bit pin {macro.name} {pin}")
        return [f"{pin}[{index}]" for index in indices]


# =============================================================================
# Trace
# =============================================================================

def describe(driver, design):
    if driver[0] == "pin":
        cell = design.netlist.instances[driver[1]][0]
        return f"{driver[1]} ({cell} {driver[2]})"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"constant {driver[1]}"


def trace(design, port_bit):
    steps = []
    net = port_bit
    visited = set()
    buffers = 0
    while True:
        if net.startswith("1'b"):
            raise CheckFail(steps, f"{steps[-1][0]} follows the constant {net}")
        root = design.find(net)
        if root in visited:
            raise CheckFail(steps, f"combinational loop through {net}")
        visited.add(root)
        drivers = design.drivers.get(root, [])
        if not drivers:
            raise CheckFail(steps, f"{net} is undriven")
        if len(drivers) > 1:
            names = ", ".join(describe(driver, design) for driver in drivers)
            raise CheckFail(steps, f"{net} has {len(drivers)} drivers: {names}")

        driver = drivers[0]
        if driver[0] == "constant":
            raise CheckFail(steps, f"{net} is tied to {driver[1]}")
        if driver[0] == "port":
            raise CheckFail(steps, f"{net} comes straight from the {design.netlist.directions[driver[1].split('[')[0]]} "
                                   f"port {driver[1]}")

        instance, pin = driver[1], driver[2]
        cell, connections = design.netlist.instances[instance]
        macro = design.macros[cell]
        if macro.is_block() or (cell in design.liberty and design.liberty.cell(cell).is_macro):
            steps.append((instance, cell, pin, driver[3], "macro pin"))
            raise CheckFail(steps, f"{net} is driven by pin {pin} of the macro {instance} ({cell})")

        kind, follow, function = classify(design.liberty.cell(cell), pin)
        shown = f"{kind} {pin} = {function}" if function else kind
        steps.append((instance, cell, pin, driver[3], shown))
        if kind == "register":
            return steps, instance, buffers
        if kind not in ("buffer", "inverter"):
            text = f"{pin} = \"{function}\"" if function else "no function"
            raise CheckFail(steps, f"{net} is driven by the {kind} {instance} ({cell}, {text})")

        buffers += 1
        bits = connections.get(follow)
        if not bits:
            raise CheckFail(steps, f"input {follow} of {instance} ({cell}) is open")
        net = bits[0]


def print_steps(port_bit, steps):
    rows = [("instance", "cell", "pin", "net", "kind")] + steps
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    print(f"port {port_bit}")
    for row in rows:
        print("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[4])


# =============================================================================
# Main
# =============================================================================

def port_bits(netlist, names):
    bits = []
    for name in names:
        base = plain(name.split("[", 1)[0])
        direction = netlist.directions.get(base)
        if direction is None:
            raise InputError(f"module {netlist.top} has no port {base}")
        if direction != "output":
            raise InputError(f"{base} is an {direction} port, not an output")
        if "[" in name:
            if name not in netlist.bits_of(base):
                raise InputError(f"port {base} has no bit {name}")
            bits.append(name)
        else:
            bits.extend(netlist.bits_of(base))
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--liberty", nargs="+", action="extend", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        bits = port_bits(netlist, args.port)
        macros = read_lef(args.lef)
        liberty = Liberty(args.liberty)
        design = Design(netlist, macros, liberty)

        failures = 0
        for bit in bits:
            try:
                steps, register, buffers = trace(design, bit)
            except CheckFail as failure:
                steps, reason = failure.args
                print_steps(bit, steps)
                print(f"OUTPUT DRIVER FAIL {bit}: {reason}")
                failures += 1
                continue
            print_steps(bit, steps)
            print(f"OUTPUT DRIVER PASS {bit}: register {register} through {buffers} buffers/inverters")
    except InputError as error:
        print(f"OUTPUT DRIVER FAIL {','.join(args.port)}: unreadable input, {error}")
        return 2

    if len(bits) > 1:
        verdict = "FAIL" if failures else "PASS"
        print(f"OUTPUT DRIVER {verdict}: {len(bits) - failures} of {len(bits)} ports pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
