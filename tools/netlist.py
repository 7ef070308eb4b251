import glob
import os
import re

FLAVOURS = ("R", "L", "SL", "SRAM")
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind            # logic, physical or macro
        self.pins = {}              # pin -> direction
        self.widths = {}            # pin -> bits, for bus pins of macros

    @property
    def flavour(self):
        match = FLAVOUR_SUFFIX.search(self.name)
        return match.group(1) if match else None


class Instance:
    def __init__(self, cell, name, position):
        self.cell = cell
        self.name = name
        self.position = position
        self.pins = {}              # pin -> list of net bits, most significant first


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}             # port -> direction
        self.ranges = {}            # vector name -> (msb, lsb)
        self.instances = []
        self.assigns = []           # (left bits, right bits)
        self.text = ""

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


# KIT CELLS
def read_kit(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise NetlistError(f"no LEF files in {lef_dir}")
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    cell = Cell(fields[1], "logic")
                    cells[cell.name] = cell
                elif cell is None:
                    continue
                elif fields[0] == "CLASS" and pin is None:
                    if fields[1] == "BLOCK":
                        cell.kind = "macro"
                    elif len(fields) > 2 and fields[2] in ("SPACER", "WELLTAP"):
                        cell.kind = "physical"
                elif fields[0] == "PIN" and len(fields) > 1:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin is not None:
                    direction = fields[1].lower()
                    base, width = pin, 1
                    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                    if match:
                        base = match.group(1)
                        width = max(cell.widths.get(base, 0), int(match.group(2)) + 1)
                    cell.pins[base] = direction
                    cell.widths[base] = width
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == cell.name:
                        cell = None
    return cells


def default_lef_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the ASAP7 LEF files cannot be found")
    return os.path.join(flow_home, "platforms", "asap7", "lef")


# NETLIST
def tokenize(netlist):
    tokens = []
    for match in TOKEN.finditer(netlist.text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "other":
            raise NetlistError(f"{netlist.path}:{netlist.line_of(match.start())}: "
                               f"unexpected character {match.group()!r}")
        value = match.group()
        # An escaped name such as \addr[7] becomes the same net as bit 7 of a vector addr, as
        # the flow's own tools treat it.
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start()))
    tokens.append(("end", "", len(netlist.text)))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise ValueError(text)
        bits = format(int(digits), "b")
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * size
            else:
                bits += format(int(digit, 16), "b").zfill(size)
    bits = bits[-width:].rjust(width, "x" if bits[:1] == "x" else "0")
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, netlist, tokens):
        self.netlist = netlist
        self.tokens = tokens
        self.index = 0

    def fail(self, message, position=None):
        if position is None:
            position = self.tokens[self.index][2]
        raise NetlistError(f"{self.netlist.path}:{self.netlist.line_of(position)}: {message}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1] or 'end of file'!r}")
        self.index += 1
        return token

    def number(self):
        return int(self.take("number")[1])

    def range(self):
        self.take("symbol", "[")
        msb = self.number()
        self.take("symbol", ":")
        lsb = self.number()
        self.take("symbol", "]")
        return msb, lsb

    def expression(self):
        kind, value, position = self.peek()
        if kind == "symbol" and value == "{":
            self.take()
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("symbol", "}")
                return inner * count
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression()
            self.take("symbol", "}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                self.fail(f"unsized constant {value} in a connection", position)
            try:
                return constant_bits(value)
            except ValueError:
                self.fail(f"constant {value} has digits that do not fit its base", position)
        if kind == "name":
            self.take()
            if self.peek()[1] != "[":
                return self.netlist.bits(value)
            self.take()
            msb = self.number()
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
                self.take("symbol", "]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("symbol", "]")
            return [f"{value}[{msb}]"]
        self.fail(f"cannot read {value or 'end of file'!r} as a connection")

    def header(self):
        self.take("name", "module")
        self.netlist.module = self.take("name")[1]
        self.take("symbol", "(")
        names = []
        while self.peek()[1] != ")":
            kind, value, _ = self.take()
            if kind == "name":
                names.append(value)
            elif value != ",":
                self.fail(f"cannot read {value!r} in the port list of a non-ANSI module header")
        self.take("symbol", ")")
        self.take("symbol", ";")
        return names

    def declaration(self):
        keyword = self.take()[1]
        if keyword != "wire" and self.peek()[1] == "wire":
            self.take()
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take("name")[1]
            if width is not None:
                self.netlist.ranges[name] = width
            if keyword != "wire":
                self.netlist.ports[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take()
        self.take("symbol", ";")

    def assign(self):
        self.take("name", "assign")
        while True:
            left = self.expression()
            self.take("symbol", "=")
            right = self.expression()
            if len(left) != len(right):
                self.fail(f"assign of {len(right)} bits to {len(left)} bits")
            self.netlist.assigns.append((left, right))
            if self.peek()[1] != ",":
                break
            self.take()
        self.take("symbol", ";")

    def instance(self, cells):
        cell_name, position = self.take("name")[1:]
        if cell_name not in cells:
            self.fail(f"{cell_name} is not a cell of the kit", position)
        cell = cells[cell_name]
        instance = Instance(cell, self.take("name")[1], position)
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")[1]
            if pin not in cell.pins:
                self.fail(f"{cell_name} has no pin {pin}")
            self.take("symbol", "(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take("symbol", ")")
            if bits and len(bits) != cell.widths[pin]:
                self.fail(f"{len(bits)} bits on pin {pin} of {cell_name}, which has {cell.widths[pin]}")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        self.netlist.instances.append(instance)

    def module(self, cells):
        names = self.header()
        while True:
            kind, value, _ = self.peek()
            if kind == "name" and value in DECLARATIONS:
                self.declaration()
            elif kind == "name" and value == "assign":
                self.assign()
            elif kind == "name" and value == "endmodule":
                self.take()
                break
            elif kind == "name":
                self.instance(cells)
            else:
                self.fail(f"cannot read {value or 'end of file'!r} as a declaration, assign or cell instance")
        if self.peek()[0] != "end":
            self.fail("more than one module, but the netlist must be flat")
        missing = [name for name in names if name not in self.netlist.ports]
        if missing:
            self.fail(f"ports without a direction: {' '.join(missing[:5])}")


def read_netlist(path, cells):
    netlist = Netlist(path)
    try:
        with open(path) as stream:
            netlist.text = stream.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    Parser(netlist, tokenize(netlist)).module(cells)
    return netlist
