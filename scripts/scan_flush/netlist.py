# ============================================================================
# netlist.py : flat gate-level Verilog reader for chain tracing
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "start", "end", "line")

    def __init__(self, kind, text, start, end, line):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.line = line


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
            tokens.append(Token(kind, value, match.start(), match.end(), line))
        line += value.count("\n") if kind in ("space", "comment") else 0
    return tokens


class Instance:
    __slots__ = ("name", "cell", "pins", "spans")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.spans = {}


class Netlist:
    """One flat module: ports, nets, assignments and cell instances."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        self._parse(tokenize(self.text))
        self._index()

    # ------------------------------------------------------------------------
    # Parsing
    # ------------------------------------------------------------------------

    def _parse(self, tokens):
        self.tokens = tokens
        self.position = 0
        if self._peek() != "module":
            raise NetlistError(f"{self.path}: no module at the start")
        self._next()
        self.module = self._next().text
        self._skip_to(";")
        while True:
            token = self._peek()
            if token is None:
                raise NetlistError(f"{self.path}: missing endmodule")
            if token == "endmodule":
                self._next()
                break
            if token == "module":
                raise NetlistError(f"{self.path}: more than one module, the netlist must be flat")
            if token in DECLARATIONS:
                self._declaration()
            elif token == "assign":
                self._assign()
            else:
                self._instance()
        if self._peek() is not None:
            raise NetlistError(f"{self.path}: text after endmodule")

    def _peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position].text
        return None

    def _next(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _expect(self, text):
        token = self._next()
        if token.text != text:
            raise NetlistError(f"{self.path} line {token.line}: expected {text!r}, found {token.text!r}")
        return token

    def _skip_to(self, text):
        while self._next().text != text:
            pass

    def _range(self):
        self._expect("[")
        msb = int(self._next().text)
        self._expect(":")
        lsb = int(self._next().text)
        self._expect("]")
        return msb, lsb

    def _declaration(self):
        direction = self._next().text
        bits = None
        if self._peek() == "[":
            bits = self._range()
        while True:
            name = self._next().text
            self.widths[name] = bits
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            separator = self._next().text
            if separator == ";":
                break
            if separator != ",":
                raise NetlistError(f"{self.path}: unexpected {separator!r} in a declaration of {name}")

    def _assign(self):
        self._next()
        target = self._expression()
        self._expect("=")
        source = self._expression()
        self._expect(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}: assignment of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            self._union(left, right)

    def _instance(self):
        cell = self._next().text
        if self._peek() == "#":
            raise NetlistError(f"{self.path}: parameters on {cell} are not expected in a netlist")
        name = self._next().text
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        instance = Instance(name, cell)
        self._expect("(")
        if self._peek() != ")":
            while True:
                self._expect(".")
                pin = self._next().text
                self._expect("(")
                start = self.tokens[self.position].start
                bits = [] if self._peek() == ")" else self._expression()
                end = self.tokens[self.position].start
                self._expect(")")
                instance.pins[pin] = bits
                instance.spans[pin] = (start, end)
                if self._peek() != ",":
                    break
                self._next()
        self._expect(")")
        self._expect(";")
        self.instances[name] = instance

    def _expression(self):
        token = self._next()
        if token.text == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._next().text
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path} line {token.line}: bad concatenation")
        if token.kind == "number":
            return self._constant(token)
        if token.kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path} line {token.line}: unexpected {token.text!r}")
        name = token.text
        if self._peek() == "[":
            self._next()
            high = int(self._next().text)
            low = high
            if self._peek() == ":":
                self._next()
                low = int(self._next().text)
            self._expect("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        bits = self.widths.get(name)
        if bits is None:
            return [(name, None)]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def _constant(self, token):
        text = token.text.replace(" ", "").replace("_", "")
        if "'" not in text:
            raise NetlistError(f"{self.path} line {token.line}: unsized constant {text}")
        size, value = text.split("'")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
        digits = value.lstrip("sS")[1:]
        if re.search(r"[xXzZ?]", digits):
            raise NetlistError(f"{self.path} line {token.line}: unknown constant {text}")
        number = int(digits, base)
        width = int(size)
        return [("1'b1" if (number >> bit) & 1 else "1'b0", None) for bit in range(width - 1, -1, -1)]

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def _union(self, left, right):
        left = self.net(left)
        right = self.net(right)
        if left != right:
            # Constants stay the representative of their class
            if right[0].startswith("1'b"):
                self.parent[left] = right
            else:
                self.parent[right] = left

    def net(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            following = self.parent[bit]
            self.parent[bit] = root
            bit = following
        return root

    def _index(self):
        self.connections = {}
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    self.connections.setdefault(self.net(bit), []).append((instance, pin, offset))

    def port_net(self, name, index=None):
        if name not in self.ports:
            raise NetlistError(f"{self.path}: no port {name}")
        return self.net((name, index) if self.widths.get(name) else (name, None))

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError(f"{self.path}: pin {instance.name}/{pin} has {len(bits)} bits")
        return self.net(bits[0])

    def loads(self, net):
        return self.connections.get(net, [])


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"
