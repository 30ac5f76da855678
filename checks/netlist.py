"""Structural Verilog netlists: modules, ports, instances and their nets, bit by bit."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unexpected text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def constant_bits(text):
    """Bits of a sized binary constant, least significant first."""
    match = re.fullmatch(r"(\d+)\s*'\s*[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{(value >> bit) & 1}" for bit in range(32)]
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.lower().replace("?", "z").rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in reversed(bits)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net, least significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, least significant first."""
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression(module)]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression(module))
            self.take("}")
            return [bit for part in reversed(parts) for bit in part]
        kind, value = self.items[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = 1 if high >= low else -1
                return [f"{value}[{index}]" for index in range(low, high + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value in DIRECTIONS or value in ("wire", "reg"):
                    continue
                if value == "[":
                    self.index -= 1
                    self.range()
                    continue
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        pending = []
        while self.peek() != "endmodule":
            word = self.take()
            if word in DIRECTIONS or word in ("wire", "reg", "supply0", "supply1", "tri"):
                declared = None
                while self.peek() in ("wire", "reg", "signed"):
                    self.take()
                if self.peek() == "[":
                    declared = self.range()
                while True:
                    name = self.take()
                    if declared is not None:
                        module.ranges[name] = declared
                    if word in DIRECTIONS:
                        module.directions[name] = word
                        if name not in module.ports:
                            module.ports.append(name)
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif word == "assign":
                pending.append(self.assign_statement())
            elif word in ("parameter", "localparam", "defparam"):
                while self.take() != ";":
                    pass
            else:
                self.instance(module, word)
        self.take("endmodule")

        for left, right in pending:
            module.assigns.append((left(module), right(module)))
        return module

    def assign_statement(self):
        start = self.index
        while self.take() != "=":
            pass
        middle = self.index
        while self.take() != ";":
            pass
        end = self.index

        def part(first, last):
            def evaluate(module):
                saved = self.index
                self.index = first
                bits = self.expression(module)
                if self.index != last:
                    raise ValueError("assign with an operator is not a plain connection")
                self.index = saved
                return bits
            return evaluate
        return part(start, middle - 1), part(middle, end - 1)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()
        self.take("(")
        connections = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                connections[position] = self.expression(module)
                position += 1
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, connections)


def read(paths):
    """Modules of the given files by name; a later file's module wins."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read())
        while parser.peek() is not None:
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules
