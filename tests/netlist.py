import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}      # name: (direction, msb, lsb), msb and lsb None for a scalar
        self.ranges = {}     # every declared name: (msb, lsb)
        self.instances = {}  # name: (master, {pin: [net bits, most significant first]})
        self.assigns = []    # (left bit, right bit)

    def bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped:
            yield escaped[1:]
        elif word:
            yield word
        elif number:
            yield number
        elif other:
            yield other


def constant_bits(literal):
    match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", literal)
    if not match:
        return [f"1'b{int(literal) & 1}"]
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError(f"{self.source}: the file ends early")
        if expected is not None and item != expected:
            raise NetlistError(f"{self.source}: '{expected}' expected, '{item}' found near token {self.position}")
        self.position += 1
        return item

    def number(self):
        item = self.take()
        if not item.isdigit():
            raise NetlistError(f"{self.source}: a number expected, '{item}' found")
        return int(item)

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Net bits of a connection, most significant first."""
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        item = self.take()
        if re.match(r"\d", item):
            return constant_bits(item)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{item}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        return module.bits(item)

    def modules(self):
        found = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise NetlistError(f"{self.source}: 'module' expected, '{keyword}' found")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.port_order.append(name)
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire"):
                msb, lsb = self.range()
                while True:
                    name = self.take()
                    module.ranges[name] = (msb, lsb)
                    if item != "wire":
                        module.ports[name] = (item, msb, lsb)
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, item)

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameters on an instance of {master} are not expected in a netlist")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.source}: instance {name} appears twice in {module.name}")
        module.instances[name] = (master, pins)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, str(path)).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules
