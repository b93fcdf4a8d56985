"""Readers of a flat gate netlist and of the kit's cell views, for the checks."""
import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},.;:=])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: its ports, nets, instances and assigns, by bit.

    A bit is a net name with its index ('scan_out[3]') or a constant ('1'b0').
    """

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        with open(path) as text:
            source = text.read()
        source = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), source, flags=re.S)
        source = re.sub(r"//[^\n]*", "", source)
        self._tokens = []
        line = 1
        for match in TOKEN.finditer(source):
            kind = match.lastgroup
            value = match.group()
            if kind == "space":
                line += value.count("\n")
                continue
            if kind == "other":
                raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
            if kind == "escaped":
                value = value[1:]
            self._tokens.append((kind, value, line))
        self._at = 0
        self._parse()
        del self._tokens

    # Tokens
    def _peek(self):
        if self._at >= len(self._tokens):
            raise NetlistError(f"{self.path}: ends inside a statement")
        return self._tokens[self._at]

    def _next(self):
        token = self._peek()
        self._at += 1
        return token

    def _expect(self, value):
        kind, got, line = self._next()
        if got != value:
            raise NetlistError(f"{self.path}:{line}: expected '{value}', found '{got}'")

    def _identifier(self):
        kind, value, line = self._next()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found '{value}'")
        return value

    def _integer(self):
        kind, value, line = self._next()
        if kind != "number":
            raise NetlistError(f"{self.path}:{line}: expected a number, found '{value}'")
        return int(value)

    def _separator(self, closing):
        """A comma before the next item, or the closing token, which is left in place."""
        kind, value, line = self._peek()
        if value == ",":
            self._next()
            if self._peek()[1] == closing:
                raise NetlistError(f"{self.path}:{line}: '{closing}' after a comma")
        elif value != closing:
            raise NetlistError(f"{self.path}:{line}: expected ',' or '{closing}', found '{value}'")

    # Statements
    def _parse(self):
        self._expect("module")
        self.module = self._identifier()
        self._expect("(")
        header = []
        while self._peek()[1] != ")":
            header.append(self._identifier())
            self._separator(")")
        self._next()
        self._expect(";")
        while True:
            kind, value, line = self._peek()
            if value == "endmodule":
                self._next()
                break
            if value in DECLARATIONS:
                self._declaration()
            elif value == "assign":
                self._assign()
            elif kind in ("name", "escaped"):
                self._instance()
            else:
                raise NetlistError(f"{self.path}:{line}: unexpected '{value}'")
        if self._at != len(self._tokens):
            raise NetlistError(f"{self.path}:{self._tokens[self._at][2]}: text after endmodule")
        missing = [name for name in header if name not in self.ports]
        if missing:
            raise NetlistError(f"{self.path}: ports without a direction: {' '.join(missing[:5])}")

    def _declaration(self):
        kind, direction, line = self._next()
        width = None
        if self._peek()[1] == "[":
            self._next()
            msb = self._integer()
            self._expect(":")
            lsb = self._integer()
            self._expect("]")
            width = (msb, lsb)
        while True:
            name = self._identifier()
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            if width or name not in self.widths:
                self.widths[name] = width
            separator = self._next()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}:{line}: bad declaration of {name}")

    def _assign(self):
        line = self._next()[2]
        left = self._expression()
        self._expect("=")
        right = self._expression()
        self._expect(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
        self.assigns.extend(zip(left, right))

    def _instance(self):
        master = self._identifier()
        line = self._peek()[2]
        name = self._identifier()
        self._expect("(")
        pins = {}
        while self._peek()[1] != ")":
            self._expect(".")
            pin = self._identifier()
            self._expect("(")
            bits = [] if self._peek()[1] == ")" else self._expression()
            self._expect(")")
            pins[pin] = bits
            self._separator(")")
        self._next()
        self._expect(";")
        self.instances.append((master, name, pins, line))

    def _expression(self):
        """The bits of a net, a select, a constant or a concatenation, most significant first."""
        kind, value, line = self._next()
        if value == "{":
            bits = []
            while True:
                bits.extend(self._expression())
                separator = self._next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}:{line}: bad concatenation")
        if kind == "constant":
            return constant_bits(value, self.path, line)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: unexpected '{value}' in a connection")
        if self._peek()[1] != "[":
            width = self.widths.get(value)
            if width is None:
                return [value]
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        self._next()
        msb = self._integer()
        lsb = msb
        if self._peek()[1] == ":":
            self._next()
            lsb = self._integer()
        self._expect("]")
        step = -1 if msb >= lsb else 1
        return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]

    # Views
    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def masters(self):
        counts = {}
        for master, _, _, _ in self.instances:
            counts[master] = counts.get(master, 0) + 1
        return counts


def constant_bits(text, path, line):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if any(c in "xz?" for c in digits):
        raise NetlistError(f"{path}:{line}: unknown constant {text}")
    value = int(digits, base)
    width = int(size) if size else max(1, value.bit_length())
    return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


def lef_classes(paths):
    """CLASS of every MACRO in the LEF files, such as 'CORE', 'CORE SPACER' or 'BLOCK'."""
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["CLASS"] and name and name not in classes:
                    classes[name] = " ".join(w for w in words[1:] if w != ";")
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return classes


CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
STATE = re.compile(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(")
NEXT_STATE = re.compile(r"^\s*next_state\s*:\s*\"([^\"]*)\"")


class Cell:
    """What the checks need of a Liberty cell: its kind, pin directions and output functions.

    kind is 'gate' for an integrated clock gate, 'scan' for a flop whose next
    state takes SE and SI, 'sequential' for any other flop or latch, 'buffer',
    'inverter', or 'logic'.
    """

    def __init__(self):
        self.gate = False
        self.state = False
        self.next_state = ""
        self.pins = {}
        self.functions = {}
        self.kind = None

    def settle(self):
        names = set(re.findall(r"[A-Za-z_]\w*", self.next_state))
        inputs = [p for p, d in self.pins.items() if d == "input"]
        outputs = [p for p, d in self.pins.items() if d == "output"]
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], "")) if len(outputs) == 1 else ""
        if self.gate:
            self.kind = "gate"
        elif self.state and {"SE", "SI"} <= names:
            self.kind = "scan"
        elif self.state:
            self.kind = "sequential"
        elif len(inputs) == 1 and function == inputs[0]:
            self.kind = "buffer"
        elif len(inputs) == 1 and function == "!" + inputs[0]:
            self.kind = "inverter"
        else:
            self.kind = "logic"

    def input_pin(self):
        return [p for p, d in self.pins.items() if d == "input"][0]

    def output_pins(self):
        return [p for p, d in self.pins.items() if d == "output"]


def liberty_cells(paths, wanted):
    """The cells of 'wanted' that the Liberty files hold, by name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = CELL.match(line)
                if match:
                    name = match.group(1)
                    cell = None
                    if name in wanted and name not in cells:
                        cell = cells[name] = Cell()
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if "clock_gating_integrated_cell" in line:
                    cell.gate = True
                elif STATE.match(line):
                    cell.state = True
                    pin = None
                elif (match := NEXT_STATE.match(line)):
                    cell.next_state += " " + match.group(1)
                elif pin and (match := DIRECTION.match(line)):
                    cell.pins[pin] = match.group(1)
                elif pin and (match := FUNCTION.match(line)):
                    cell.functions[pin] = match.group(1)
    for cell in cells.values():
        cell.settle()
    return cells
