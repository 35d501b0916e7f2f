"""Reader for structural Verilog netlists (Yosys and OpenROAD write_verilog)"""
import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};,.:=#]")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict  # pin name -> list of bits, most significant first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)  # name -> (msb, lsb) for vectors
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (left bits, right bits)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.bits(name))


def read(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"`timescale[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        rest = re.sub(TOKEN, " ", text).strip()
        if rest:
            raise NetlistError(f"{path}: characters outside any token: {rest[:40]!r}")
        parser = _Parser(tokens, path)
        while not parser.done():
            module = parser.module()
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def _name(token):
    return token[1:] if token.startswith("\\") else token


class _Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def done(self):
        return self.position >= len(self.tokens)

    def peek(self):
        if self.done():
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} near: {context}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found {token!r}")
        return int(token)

    def module(self):
        self.take("module")
        module = Module(_name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(_name(self.take()))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            self.statement(module)
        self.take("endmodule")
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def statement(self, module):
        token = self.peek()
        if token in ("input", "output", "inout", "wire"):
            self.take()
            if self.peek() == "wire":
                self.take()
            span = None
            if self.peek() == "[":
                self.take("[")
                msb = self.number()
                self.take(":")
                lsb = self.number()
                self.take("]")
                span = (msb, lsb)
            while True:
                name = _name(self.take())
                if span:
                    module.ranges[name] = span
                if token != "wire":
                    module.directions[name] = token
                if self.take() == ";":
                    break
        elif token == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.append((left, right))
        else:
            master = _name(self.take())
            if self.peek() == "#":
                raise NetlistError(f"{self.path}: parameterised instance of {master} in {module.name}")
            name = _name(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = _name(self.take())
                self.take("(")
                pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append(Instance(master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            size, value = token.split("'")
            value = value[1:].replace("_", "").lower().rjust(int(size), "0")
            return [f"1'b{bit}" for bit in value[-int(size):]]
        if token[0].isdigit():
            raise NetlistError(f"{self.path}: constant {token} is not binary in {module.name}")
        name = _name(token)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]
