import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

# Output pins of the kit's cells and macros. Every other cell pin is an input.
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            # \abc is the same net as abc; other escaped names keep their mark
            yield ("name", escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []    # (cell, name, {pin: [bits]})
        self.aliases = []      # (left bits, right bits)

    def bits_of(self, name):
        """The bit names of a declared net or port, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name} [{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}' but found '{value}' at token {self.position}")
        self.position += 1
        return value

    def declared_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """A connection or assignment side, as a list of bit names, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            literal = self.take()
            if "'" not in literal:
                raise NetlistError(f"unsized constant {literal}")
            width, digits = literal.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if base == 2:
                binary = digits
            else:
                binary = format(int(digits, base), "b")
            binary = binary.rjust(int(width), "0")[-int(width):]
            return [f"1'b{bit}" for bit in binary]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name} [{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name} [{first}]"]
        return module.bits_of(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                width = self.declared_range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if width is not None:
                        module.widths[name] = width
                    if value != "wire":
                        module.directions[name] = value
                    if self.take() == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.append((left, right))
            elif kind == "name":
                cell = self.take()
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                raise NetlistError(f"unexpected '{value}' in module {module.name}")


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            parser = Parser(stream.read())
        while parser.peek()[0] != "end":
            module = parser.module()
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice")
            modules[module.name] = module
    return modules


class Connectivity:
    """Drivers and loads of every net of one module, with assigned nets merged."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.union(a, b)
        self.driver = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    direction = child.directions.get(pin)
                    if direction is None:
                        raise NetlistError(f"{cell} has no port {pin}")
                    output = direction == "output"
                    pin_bits = child.bits_of(pin)
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{name}.{pin} joins {len(bits)} bits to a {len(pin_bits)}-bit port")
                else:
                    output = pin in CELL_OUTPUTS
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin} [{len(bits) - 1 - i}]" for i in range(len(bits))]
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    if output:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.cells = {name: (cell, pins) for cell, name, pins in module.instances}
        self.ports_on = {}
        for port in module.directions:
            for bit in module.bits_of(port):
                self.ports_on.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net_of(self, bit):
        return self.find(bit)

    def pin_net(self, instance, pin):
        bits = self.cells[instance][1].get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError(f"{instance}/{pin} is not a one-bit connection")
        return self.find(bits[0])
