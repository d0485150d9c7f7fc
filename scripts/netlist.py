"""Structural Verilog netlists, as the layout tools write them, at bit level."""

import re

TOKEN = re.compile(r'''
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
''', re.VERBOSE | re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"cannot parse line {line}: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value
        result.append((kind, value))
    return result


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """The bit nets of a declared name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        return [bit for name in self.port_order
                if direction is None or self.directions[name] == direction
                for bit in self.bits(name)]


class Parser:
    def __init__(self, text):
        self.tokens = tokens(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ValueError("unexpected end of netlist")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        result = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.port_order.append(self.take())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise ValueError(f"assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                module.instances.append(self.instance(module))
        self.take("endmodule")
        return module

    def declaration(self, module):
        keyword = self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if keyword != "wire":
                module.directions[name] = keyword
            if width is not None:
                module.ranges[name] = width
            if self.take() == ";":
                break

    def instance(self, module):
        instance = Instance(self.take(), None)
        if self.peek() == "#":
            raise ValueError(f"parameters on {instance.master} are not supported")
        instance.name = self.take()
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        return instance

    def expression(self, module):
        """Bit nets of an expression, most significant first; constants as 0 and 1."""
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.position]
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])(.+)", value)
            if not match:
                raise ValueError(f"unsized constant {value}")
            width = int(match.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            number = int(match.group(3).replace("_", ""), base)
            return [str((number >> index) & 1) for index in range(width - 1, -1, -1)]
        name = self.take()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = self.number()
        if self.peek() == ":":
            self.take()
            second = self.number()
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]


def read(paths):
    """Modules by name from one or more netlist files."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read()).modules()
        for name in found:
            if name in modules:
                raise ValueError(f"module {name} is defined twice")
        modules.update(found)
    return modules
