# -----------------------------------------------------------------------------
# netlist.py: reader of flat structural Verilog netlists
# -----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field

TOKEN_PATTERN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    start: int
    end: int
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    module: str = ""
    ports: dict = field(default_factory=dict)
    vectors: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


# -----------------------------------------------------------------------------
# Tokens
# -----------------------------------------------------------------------------

def tokens_of(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN_PATTERN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(kind), match.start(), match.end()))
        position = match.end()
    return tokens


def constant_bits(literal):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        value = int(literal)
        return ["const1" if (value >> bit) & 1 else "const0" for bit in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [c for digit in digits for c in (digit * 4 if digit in "xz?" else format(int(digit, 16), "04b"))]
    elif base == "o":
        bits = [c for digit in digits for c in (digit * 3 if digit in "xz?" else format(int(digit, 8), "03b"))]
    else:
        if any(c in "xz?" for c in digits):
            bits = ["x"] * width
        else:
            bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    names = {"0": "const0", "1": "const1"}
    return [names.get(bit, "constx") for bit in bits]


# -----------------------------------------------------------------------------
# Parser
# -----------------------------------------------------------------------------

class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokens_of(text)
        self.index = 0
        self.netlist = Netlist()

    def peek(self, offset=0):
        position = self.index + offset
        if position >= len(self.tokens):
            return ("end", "", len(self.text), len(self.text))
        return self.tokens[position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"line {line}: expected {expected or 'a token'}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, _, _ = self.take()
        if kind == "escaped":
            return value[1:]
        if kind != "name":
            raise NetlistError(f"expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value, _, _ = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"expected an integer, found {value!r}")
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)

    @staticmethod
    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def expression(self):
        """Bits of an expression, most significant first."""
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                return [f"{name}[{bit}]" for bit in self.span(high, low)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.netlist.vectors:
            msb, lsb = self.netlist.vectors[name]
            return [f"{name}[{bit}]" for bit in self.span(msb, lsb)]
        return [name]

    def declaration(self, keyword):
        bits = self.optional_range()
        while True:
            name = self.identifier()
            if bits is not None:
                self.netlist.vectors[name] = bits
            if keyword in ("input", "output", "inout"):
                self.netlist.ports[name] = (keyword, bits)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, cell, start):
        if self.peek()[1] == "#":
            raise NetlistError(f"parameterized instance of {cell} is not supported")
        name = self.identifier()
        instance = Instance(cell=cell, name=name, start=start, end=start)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        instance.end = self.take(";")[3]
        self.netlist.instances.append(instance)

    def parse(self):
        self.take("module")
        self.netlist.module = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value, start, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if kind == "end":
                raise NetlistError("no endmodule")
            if value in DECLARATIONS:
                self.take()
                self.declaration(value)
            elif value == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    source = self.expression()
                    if len(target) != len(source):
                        raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
                    self.netlist.assigns.extend(zip(target, source))
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif kind in ("name", "escaped"):
                cell = self.identifier()
                self.instance(cell, start)
            else:
                raise NetlistError(f"unexpected {value!r} in module {self.netlist.module}")
        if self.peek()[0] != "end":
            raise NetlistError("more than one module in the netlist")
        return self.netlist


def read_netlist(text):
    return Parser(text).parse()


def port_bits(netlist, name):
    direction, bits = netlist.ports[name]
    if bits is None:
        return [name]
    return [f"{name}[{bit}]" for bit in Parser.span(*bits)]
