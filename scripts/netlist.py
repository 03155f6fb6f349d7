# ----------------------------------------------------------------------------
# netlist.py
# Reader for flat structural Verilog netlists
# ----------------------------------------------------------------------------
import re

TOKEN = re.compile(r"\\\S+|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\[\s*-?\d+\s*(?::\s*-?\d+\s*)?\]|[(){}.,=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        high, low = self.range[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def clean(name):
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_expression(tokens, position, module):
    """Bits of a net expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = read_expression(tokens, position, module)
            bits.extend(more)
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))], position + 1
    name = clean(token)
    position += 1
    if position < len(tokens) and tokens[position].startswith("["):
        index = tokens[position][1:-1].replace(" ", "")
        position += 1
        if ":" in index:
            high, low = (int(part) for part in index.split(":"))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position
        return ["%s[%s]" % (name, index)], position
    return module.bits(name), position


def read(paths):
    """Modules of the given files by name."""
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        module = None
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head == "endmodule":
                module = None
                tokens = tokens[1:]
                if not tokens:
                    continue
                head = tokens[0]
            if head == "module":
                module = Module(tokens[1])
                modules[module.name] = module
                module.ports = [clean(t) for t in tokens[2:] if t not in "(),"]
                continue
            if module is None:
                continue
            if head in ("input", "output", "inout", "wire"):
                span = None
                names = []
                for token in tokens[1:]:
                    if token.startswith("["):
                        high, low = (int(part) for part in token[1:-1].split(":"))
                        span = (high, low)
                    elif token != ",":
                        names.append(clean(token))
                for name in names:
                    if span:
                        module.range[name] = span
                    if head != "wire":
                        module.direction[name] = head
                continue
            if head == "assign":
                left, position = read_expression(tokens, 1, module)
                right, position = read_expression(tokens, position + 1, module)
                module.assigns.extend(zip(left, right))
                continue
            master, name = head, clean(tokens[1])
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] == ".":
                pin = clean(tokens[position + 1])
                if tokens[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                else:
                    bits, position = read_expression(tokens, position + 3, module)
                    pins[pin] = bits
                    position += 1
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
            module.instances.append((master, name, pins))
    return modules
