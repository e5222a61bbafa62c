"""Flat gate-level Verilog netlists, as the layout flow writes them"""

import re

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S",
    re.S,
)
KEYWORDS_DECLARED = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first"""
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.direction.get(port) == direction:
                bits.extend(self.bits(port))
        return bits


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass


def read_range(reader):
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return msb, lsb


def read_expression(reader, module):
    """One connection or assign side, as a list of bits, most significant first"""
    token = reader.peek()
    if token == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            if reader.take() == "}":
                return bits
    if token in (")", ","):
        return []
    token = reader.take()
    if "'" in token:
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        width = int(size) if size else 32
        if base == "b" and len(digits) == width:
            return [f"1'b{digit}" for digit in digits]
        if base in "hd" and set(digits) <= set("0123456789abcdefABCDEF"):
            number = int(digits, 16 if base == "h" else 10)
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        raise NetlistError(f"constant '{token}' not understood")
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
            reader.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        reader.take("]")
        return [f"{token}[{msb}]"]
    return module.bits(token)


def read_netlist(path):
    """Every module of a netlist file, by name"""
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        token = reader.take()
        if token != "module":
            raise NetlistError(f"{path}: expected a module, found '{token}'")
        module = Module(reader.take())
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    module.ports.append(token)
            reader.take(")")
        reader.take(";")
        while True:
            token = reader.take()
            if token == "endmodule":
                break
            if token in KEYWORDS_DECLARED:
                width = read_range(reader) if reader.peek() == "[" else None
                while True:
                    name = reader.take()
                    if width is not None:
                        module.width[name] = width
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
                    if reader.take() == ";":
                        break
            elif token == "assign":
                left = read_expression(reader, module)
                reader.take("=")
                right = read_expression(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                master = token
                if reader.peek() == "#":
                    raise NetlistError(f"{path}: parameters on {master} not handled")
                name = reader.take()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = read_expression(reader, module)
                    reader.take(")")
                reader.take(")")
                reader.take(";")
                module.instances.append(Instance(master, name, pins))
        modules[module.name] = module
    return modules


def cell_directions(paths):
    """Pin directions of the cell and macro models, by module"""
    directions = {}
    header = re.compile(r"^\s*module\s+(\S+)\s*\(([^)]*)\)\s*;", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            body = text[match.end():text.find("endmodule", match.end())]
            pins = {}
            direction = None
            for item in match.group(2).split(","):
                words = re.sub(r"\[[^]]*\]", " ", item).split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if direction is not None and words:
                    pins[words[-1]] = direction
            for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
                names = re.sub(r"\[[^]]*\]", "", declaration.group(2))
                names = re.sub(r"\b(reg|wire|logic)\b", "", names)
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = declaration.group(1)
            directions[match.group(1)] = {
                "ports": [re.sub(r"\[[^]]*\]", " ", port).split()[-1] for port in match.group(2).split(",")
                          if port.strip()],
                "pins": pins,
            }
    return directions
