"""Structural Verilog netlist reader."""

import pathlib
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<mark>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


class Module:
    """One module: its ports in order, their directions and its instances."""

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, pins, line):
        self.master = master
        self.name = name
        self.pins = pins
        self.line = line


def tokens(text):
    """Tokens with their line numbers, comments and blanks left out."""
    line = 1
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            found.append((kind, value, line))
        line += value.count("\n")
    return found


def plain(name):
    """An escaped identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


class Reader:
    def __init__(self, path):
        self.path = str(path)
        self.items = tokens(pathlib.Path(path).read_text())
        self.at = 0

    def fail(self, message):
        line = self.items[min(self.at, len(self.items) - 1)][2] if self.items else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            self.fail("unexpected end of file")
        kind, value, _ = self.items[self.at]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.at += 1
        return value

    def name(self):
        kind, value, _ = self.items[self.at] if self.at < len(self.items) else (None, None, 0)
        if kind not in ("word", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        self.at += 1
        return plain(value)

    def skip_to(self, mark):
        """Take tokens up to and including the mark, at bracket depth zero."""
        depth = 0
        taken = []
        while True:
            value = self.take()
            if value == mark and depth == 0:
                return taken
            if value in ("(", "[", "{"):
                depth += 1
            elif value in (")", "]", "}"):
                depth -= 1
            taken.append(value)

    def expression(self):
        """A net expression inside a pin's parentheses, as text."""
        depth = 0
        parts = []
        while True:
            value = self.peek()
            if value is None:
                self.fail("unexpected end of file in a connection")
            if value == ")" and depth == 0:
                return "".join(parts)
            if value in ("(", "{", "["):
                depth += 1
            elif value in (")", "}", "]"):
                depth -= 1
            parts.append(plain(self.take()) if value.startswith("\\") else self.take())

    def connections(self):
        pins = {}
        ordered = []
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = self.expression()
                self.take(")")
            else:
                ordered.append(self.expression())
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail(f"unexpected '{self.peek()}' in a connection list")
        self.take(")")
        if ordered and pins:
            self.fail("connections mix names and order")
        return pins if pins else {index: net for index, net in enumerate(ordered)}

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            for value in self.skip_to(")"):
                if value in ("input", "output", "inout"):
                    self.fail(f"module {module.name} declares its ports in its header, which is not supported")
                if value != ",":
                    module.ports.append(plain(value))
        self.take(";")
        while True:
            value = self.peek()
            if value is None:
                self.fail(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                direction = self.take()
                words = self.skip_to(";")
                width = None
                if words[:1] == ["["]:
                    if len(words) < 5 or words[2] != ":" or words[4] != "]":
                        self.fail(f"unparsed range in a {direction} declaration")
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                if direction in ("input", "output", "inout"):
                    for word in words:
                        if word != ",":
                            module.directions[plain(word)] = direction
                            module.ranges[plain(word)] = width
                continue
            if value == "assign":
                self.take()
                module.assigns.append([plain(word) for word in self.skip_to(";")])
                continue
            line = self.items[self.at][2]
            kind = self.items[self.at][0]
            if kind not in ("word", "escaped"):
                self.fail(f"unparsed statement starting with '{value}'")
            master = self.name()
            if self.peek() == "#":
                self.take("#")
                self.take("(")
                self.skip_to(")")
            name = self.name()
            if self.peek() == "[":
                self.fail(f"instance array {name} is not supported")
            pins = self.connections()
            self.take(";")
            module.instances.append(Instance(master, name, pins, line))

    def read(self):
        modules = {}
        while self.at < len(self.items):
            if self.peek() != "module":
                self.fail(f"unparsed text '{self.peek()}' outside a module")
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise NetlistError(f"{self.path}: no module")
        return modules


def read(path):
    """Modules of a structural Verilog file, by name."""
    return Reader(path).read()


def bits(expression, width=None):
    """The single-bit nets of a connection, most significant first."""
    if expression.startswith("{") and expression.endswith("}"):
        found = []
        for part in split_top(expression[1:-1]):
            found.extend(bits(part))
        return found
    selected = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", expression)
    if selected:
        name, msb, lsb = selected.group(1), int(selected.group(2)), int(selected.group(3))
    elif width and not re.fullmatch(r".+\[\d+\]", expression):
        name, (msb, lsb) = expression, width
    else:
        return [expression]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def split_top(text):
    """Comma-separated parts of a concatenation, at bracket depth zero."""
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "{[(":
            depth += 1
        elif char in "}])":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts
