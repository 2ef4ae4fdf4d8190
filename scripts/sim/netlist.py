# Structural Verilog and Liberty readers for the gate-level scan and reset checks
import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Instance:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def expand_constant(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d.lower() * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + b for b in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # One connection expression, as a list of bit names, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return expand_constant(token)
        name = token[1:] if token.startswith("\\") else token
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.widths and not token.startswith("\\"):
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def read_verilog(path):
    """Modules of a flat or shallow structural netlist, keyed by name."""
    tokens = TOKEN.findall(strip_comments(read_text(path)))
    parser = Parser(tokens)
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        modules[module.name] = module
        while parser.take() != ";":
            pass
        while True:
            keyword = parser.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
                width = parser.range() if parser.peek() == "[" else None
                while True:
                    name = parser.take()
                    name = name[1:] if name.startswith("\\") else name
                    if width:
                        module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                parser.take(";")
                module.assigns += list(zip(left, right))
            else:
                name = parser.take()
                if name == "#":
                    raise ValueError(f"{path}: parameterized instance of {keyword} is not supported")
                name = name[1:] if name.startswith("\\") else name
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    if parser.peek() == ",":
                        parser.take()
                        continue
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = list(reversed(parser.expression(module)))
                    parser.take(")")
                parser.take(")")
                parser.take(";")
                module.instances.append(Instance(keyword, name, pins))
    return modules


def port_bits(module, name):
    if name not in module.widths:
        return {0: name}
    high, low = module.widths[name]
    return {i: f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)}


# Liberty: pin directions, output functions and flip-flop groups of the cells asked for
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.clock_gate = None


def read_liberty(paths, wanted):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name) if name in wanted else None
                    if cell:
                        cells[name] = cell
                elif cell and kind == "pin" and len(stack) == 3:
                    pin = name
                elif cell and kind in ("ff", "latch") and len(stack) == 3:
                    cell.state = [n.strip() for n in name.split(",")]
            elif cell and len(stack) == 2:
                found = attribute.match(line)
                if found and found.group(1) == "clock_gating_integrated_cell":
                    cell.clock_gate = found.group(2).strip()
            elif cell and len(stack) == 3:
                found = attribute.match(line)
                if found:
                    key, value = found.group(1), found.group(2).strip()
                    if stack[-1] == "pin" and key == "direction":
                        if value == "input":
                            cell.inputs.append(pin)
                        else:
                            cell.outputs.setdefault(pin, None)
                    elif stack[-1] == "pin" and key == "function":
                        cell.outputs[pin] = value
                    elif stack[-1] in ("ff", "latch") and key in ("next_state", "data_in"):
                        cell.next_state = value
                    elif stack[-1] in ("ff", "latch") and key in ("clocked_on", "enable"):
                        cell.clocked_on = value
            stack += ["?"] * (line.count("{") - (1 if opened else 0))
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    return cells


def evaluate(function, values):
    """Boolean value of a Liberty function for a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    python = []
    previous = None
    for token in tokens:
        operand_start = token not in ("*", "&", "+", "|", "^", ")", "'")
        if operand_start and previous is not None and previous not in ("!", "*", "&", "+", "|", "^", "("):
            python.append(" and ")
        if token == "!":
            python.append(" not ")
        elif token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token == "^":
            python.append(" != ")
        elif token == "'":
            raise ValueError(f"postfix negation in {function!r} is not supported")
        elif token in "()":
            python.append(token)
        elif token in ("0", "1"):
            python.append(f" {token == '1'} ")
        else:
            python.append(f" values[{token!r}] ")
        previous = token
    return bool(eval("".join(python), {"values": values}))
