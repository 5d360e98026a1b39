"""Structural Verilog as written by synthesis and layout: modules, ports, instances and their connections by bit."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a whole net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            yield kind, value


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(31, -1, -1)]
    width, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(width) if width else 32
    if base == 10:
        value = int(digits)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1)]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit.lower() in "xz?":
            bits += ["1'bx"] * per_digit
        else:
            value = int(digit, base)
            bits += ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(per_digit - 1, -1, -1)]
    bits = bits[-width:] if len(bits) >= width else ["1'b0"] * (width - len(bits)) + bits
    return bits


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.stream[index] if index < len(self.stream) else (None, None)

    def take(self, value=None):
        if self.position >= len(self.stream):
            raise NetlistError("unexpected end of file")
        kind, text = self.stream[self.position]
        if value is not None and text != value:
            raise NetlistError(f"expected {value!r}, found {text!r} in token {self.position}")
        self.position += 1
        return text

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[" and self.peek(2)[1] == "]":
            self.take("[")
            index = self.number()
            self.take("]")
            return [f"{name}[{index}]"]
        if self.peek()[1] == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)

    def declaration(self, module, kind):
        bounds = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            raise NetlistError(f"parameterized instance of {master} in a netlist")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                text = self.take()
                if text != ",":
                    module.ports.append(text)
            self.take(")")
        self.take(";")
        # declarations come before instances, so buses are known where they are used
        while True:
            text = self.take()
            if text == "endmodule":
                return module
            if text in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                self.declaration(module, text)
            elif text == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                self.instance(module, text)


def read(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(text)
    modules = {}
    try:
        while parser.position < len(parser.stream):
            word = parser.take()
            if word != "module":
                raise NetlistError(f"expected a module, found {word!r}")
            module = parser.module()
            modules[module.name] = module
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}") from None
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules
