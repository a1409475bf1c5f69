import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT_KEYWORDS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for part in text.split(";"):
        part = " ".join(part.split())
        if part:
            yield part


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for statement in statements(text):
            head = statement.split(" ", 1)[0]
            if head == "module":
                match = re.match(rf"module ({IDENTIFIER})\s*\((.*)\)$", statement)
                if not match:
                    match = re.match(rf"module ({IDENTIFIER})", statement)
                module = Module(clean(match.group(1)))
                modules[module.name] = module
                if match.lastindex == 2:
                    module.port_order = [clean(port) for port in match.group(2).split(",") if port.strip()]
            elif head == "endmodule":
                module = None
            elif head in STATEMENT_KEYWORDS:
                match = re.match(rf"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
                kind, high, low, names = match.groups()
                for name in names.split(","):
                    name = clean(name)
                    if not name:
                        continue
                    if high is not None:
                        module.ranges[name] = (int(high), int(low))
                    if kind in ("input", "output", "inout"):
                        module.directions[name] = kind
            elif head == "assign":
                left, right = statement[len("assign "):].split("=", 1)
                module.assigns.append((left.strip(), right.strip()))
            else:
                match = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement)
                if not match:
                    raise ValueError(f"{path}: cannot read '{statement[:120]}'")
                cell, name, body = match.groups()
                pins = {}
                for pin, expression in re.findall(rf"\.({IDENTIFIER})\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                    pins[clean(pin)] = expression.strip()
                module.instances.append((clean(cell), clean(name), pins))
    return modules


def expression_bits(module, expression):
    """Bit names of a connection, most significant first; constants are 1'b0 and 1'b1."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits += expression_bits(module, part)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = bin(int(digits, 16))[2:] if base == "h" else digits
        value = value.zfill(width)[-width:]
        return [f"1'b{digit}" for digit in value]
    if expression.startswith("\\"):
        return [clean(expression)]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), match.group(3)
        if low is None:
            return [f"{name}[{high}]"]
        low = int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return module.bits(expression)


def split_concatenation(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    if current.strip():
        parts.append(current)
    return parts


PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)")


def strip_physical(source, target, append=False):
    """Copy a netlist without its fill, tap and decap cells, which have no timing or function."""
    with open(source) as reading, open(target, "a" if append else "w") as writing:
        skipping = False
        for line in reading:
            if not skipping and PHYSICAL.match(line):
                skipping = True
            if not skipping:
                writing.write(line)
            elif ";" in line:
                skipping = False


if __name__ == "__main__":
    import sys

    if len(sys.argv) != 3:
        sys.exit("usage: netlist.py NETLIST COPY (a copy without physical cells)")
    strip_physical(sys.argv[1], sys.argv[2])
