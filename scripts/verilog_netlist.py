# =============================================================================
# verilog_netlist.py
# Reader of flat structural Verilog netlists
# =============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    """A netlist that cannot be read completely."""


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def tokens(text):
    """Tokens with their line numbers; an unknown character is an error."""
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"line {line}: unexpected character '{text[position]}'")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "space":
            line += value.count("\n")
        else:
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        position = match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            raise NetlistError(f"signal {name} is not declared")
        bounds = self.ranges[name]
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(strip_comments(text)))
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return (None, None, self.items[-1][2] if self.items else 0)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"line {item[2]}: expected '{expected}', found '{item[1]}'")
        self.index += 1
        return item

    def name(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "number":
            raise NetlistError(f"line {line}: expected a number, found '{value}'")
        return int(value)

    # -------------------------------------------------------------------------
    # Module level
    # -------------------------------------------------------------------------

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise NetlistError("no module found")
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"line {line}: unparsed statement starting '{value}'")

    def declaration(self, module):
        direction = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.name()
            module.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                module.ports[name] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        module.aliases.extend(zip(left, right))

    def instance(self, module):
        master = self.name()
        line = self.peek()[2]
        name = self.name()
        if name in module.instances:
            raise NetlistError(f"line {line}: instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    # -------------------------------------------------------------------------
    # Connections, as lists of bit names
    # -------------------------------------------------------------------------

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(value, line)
        name = self.name()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def constant_bits(text, line):
    width, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if "x" in digits or "z" in digits:
            raise NetlistError(f"line {line}: unknown digits in {text}")
        digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


def read_netlist(path, top=None):
    """The top module of a netlist file, with every statement parsed."""
    try:
        text = path.read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = Parser(text).parse()
    if top is None:
        if len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules and no top named")
        return next(iter(modules.values()))
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    return modules[top]


class Connectivity:
    """Each bit's instance pins and ports, with assigned bits merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.pins = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    self.pins.setdefault(self.find(bit), []).append((name, label))
        self.port_bits = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_bits[bit] = self.find(bit)
                self.pins.setdefault(self.find(bit), []).append(("PORT", bit))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net_of(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError(f"pin {instance}/{pin} is a bus")
        return self.find(bits[0])

    def on_net(self, net):
        return self.pins.get(net, [])
