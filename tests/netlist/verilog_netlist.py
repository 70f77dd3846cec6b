import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(kind)))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return [str(int(bit)) for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if base == 0:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * base
            else:
                bits += list(format(int(digit, 16), "0%db" % base))
    width = int(size) if size else len(bits)
    bits = bits[-width:]
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    return [pad] * (width - len(bits)) + bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) with msb None for a scalar
        self.vectors = {}      # declared ranges of ports and wires
        self.instances = []    # (master, name, {pin bit: net bit})
        self.assigns = []      # (left bit, right bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def direction(self, pin_bit):
        return self.ports[pin_bit.split("[")[0]][0]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError("expected %r, found %r" % (expected, token[1]))
        self.position += 1
        return token

    def skip_statement(self):
        depth = 0
        while True:
            kind, value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def skip_block(self, opening, closing):
        depth = 0
        while True:
            kind, value = self.take()
            if kind == "name" and value == opening:
                depth += 1
            elif kind == "name" and value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self, bodies=True):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if kind == "name" and value == "module":
                module = self.module(bodies)
                found[module.name] = module
        return found

    def module(self, bodies):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parenthesis()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    self.declaration(module, ansi=True)
                    continue
                self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS:
                self.declaration(module, ansi=False)
            elif value in ("wire", "reg", "logic", "tri", "supply0", "supply1") and bodies:
                self.declaration(module, ansi=False)
            elif value == "assign" and bodies:
                self.assign(module)
            elif value in ("specify", "generate", "function", "task", "begin", "case", "fork"):
                closing = {"specify": "endspecify", "generate": "endgenerate", "function": "endfunction",
                           "task": "endtask", "begin": "end", "case": "endcase", "fork": "join"}[value]
                self.skip_block(value, closing)
            elif value in ("always", "always_ff", "always_comb", "always_latch", "initial"):
                self.take()
                self.skip_process()
            elif kind in ("name", "escaped") and bodies and self.is_instance():
                self.instance(module)
            else:
                self.skip_statement()

    def skip_parenthesis(self):
        depth = 0
        while True:
            kind, value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def skip_process(self):
        # A process is one statement, possibly a begin-end block, after its event control.
        while self.peek()[1] in ("@", "#"):
            self.take()
            if self.peek()[1] == "(":
                self.skip_parenthesis()
            else:
                self.take()
        kind, value = self.peek()
        if value == "begin":
            self.skip_block("begin", "end")
        elif value == "if":
            self.take()
            self.skip_parenthesis()
            self.skip_process()
            if self.peek()[1] == "else":
                self.take()
                self.skip_process()
        elif value == "case":
            self.skip_block("case", "endcase")
        else:
            self.skip_statement()

    def is_instance(self):
        offset = 1
        if self.peek(offset)[1] == "#":
            return True
        kind, value = self.peek(offset)
        return kind in ("name", "escaped") and self.peek(offset + 1)[1] == "("

    def declaration(self, module, ansi):
        kind, value = self.take()
        direction = value if value in DIRECTIONS else None
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        msb, lsb = self.range()
        while True:
            name = self.take()[1]
            while self.peek()[1] == "[":
                self.range()
            if self.peek()[1] == "=":
                self.take("=")
                while self.peek()[1] not in (",", ";", ")"):
                    self.take()
            if direction:
                module.ports[name] = (direction, msb, lsb)
            if msb is not None:
                module.vectors[name] = (msb, lsb)
            separator = self.peek()[1]
            if separator == "," and not (ansi and self.peek(1)[1] in DIRECTIONS):
                self.take(",")
                continue
            if separator in (",", ";"):
                self.take()
            return

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return ["const:" + bit for bit in constant_bits(value)]
        if kind == "escaped":
            return [value]
        if kind != "name":
            raise NetlistError("unexpected %r in a connection" % value)
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, index) for index in range(msb, lsb + step, step)]
        if value in module.vectors:
            msb, lsb = module.vectors[value]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, index) for index in range(msb, lsb + step, step)]
        return [value]

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError("assign of %d bits from %d" % (len(left), len(right)))
            module.assigns += list(zip(left, right))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parenthesis()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_modules(paths, bodies=True):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        try:
            modules.update(Parser(tokenize(text)).modules(bodies))
        except NetlistError as error:
            raise NetlistError("%s: %s" % (path, error))
    return modules


# Drivers and loads of every net bit of one module, from its masters' ports.
class Connectivity:
    def __init__(self, module, masters):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.pins = {}
        self.masters = {}
        for port in module.ports:
            if module.ports[port][0] == "input":
                for bit in module.port_bits(port):
                    self.add_driver(bit, ("port", bit))
        for left, right in module.assigns:
            self.add_driver(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))
        for master_name, name, pins in module.instances:
            master = masters.get(master_name)
            if master is None:
                raise NetlistError("%s: no model for %s (%s)" % (module.name, master_name, name))
            self.masters[name] = master_name
            bits = {}
            for pin, nets in pins.items():
                if pin not in master.ports:
                    raise NetlistError("%s: %s has no pin %s" % (name, master_name, pin))
                pin_bits = master.port_bits(pin)
                if len(pin_bits) != len(nets):
                    raise NetlistError("%s.%s: %d bits connected to %d" % (name, pin, len(nets), len(pin_bits)))
                for pin_bit, net in zip(pin_bits, nets):
                    bits[pin_bit] = net
                    if master.direction(pin_bit) == "output":
                        self.add_driver(net, ("pin", name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append(("pin", name, pin_bit))
            self.pins[name] = bits

    def add_driver(self, net, driver):
        if net.startswith("const:"):
            return
        if net in self.driver:
            raise NetlistError("%s: net %s has two drivers" % (self.module.name, net))
        self.driver[net] = driver
