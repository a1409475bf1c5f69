import gzip
import re


def liberty_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            yield line


def read_cells(paths, wanted):
    """{cell: {"pins": [(name, direction, function)], "ff": [...], "gate": bool}} for the wanted cells."""
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = group = None
        for line in liberty_lines(path):
            text = re.sub(r'"[^"]*"', '""', line)
            stripped = line.strip()
            opening = re.match(r"(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", stripped)
            if opening:
                kind, name = opening.group(1), opening.group(2).strip().strip('"')
                if kind == "cell" and depth == 1:
                    cell = cells.setdefault(name, {"pins": [], "ff": [], "gate": False}) if name in wanted else None
                elif cell is not None and depth == 2 and kind == "pin":
                    pin = {"name": name, "direction": None, "function": None}
                    cell["pins"].append(pin)
                elif cell is not None and depth == 2 and kind == "ff":
                    group = {"states": [part.strip() for part in name.split(",")]}
                    cell["ff"].append(group)
                elif cell is not None and depth == 2 and kind == "latch":
                    cell["latch"] = True
            elif cell is not None:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if depth == 3 and pin is not None and key in ("direction", "function"):
                        pin[key] = value
                    elif depth == 3 and group is not None and key in ("clocked_on", "next_state", "clear", "preset"):
                        group[key] = value
                    elif depth == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = True
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = group = None
            if depth <= 1:
                cell = None
    return cells


def verilog(expression):
    if not re.fullmatch(r"[\w\s()!*+^|&']*", expression):
        raise ValueError(f"unexpected Liberty function: {expression}")
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(clocked_on):
    clocked_on = clocked_on.strip()
    if re.fullmatch(r"\w+", clocked_on):
        return f"posedge {clocked_on}"
    inverted = re.fullmatch(r"!\s*(\w+)", clocked_on)
    if inverted:
        return f"negedge {inverted.group(1)}"
    raise ValueError(f"unexpected clock: {clocked_on}")


def model(name, cell):
    inputs = [pin["name"] for pin in cell["pins"] if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"] if pin["direction"] == "output"]
    lines = [f"module {name} ({', '.join([pin['name'] for pin in outputs] + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin['name']};" for pin in outputs]

    # The kit's clock gate keeps its enable in a latch that is open while the clock is low.
    if cell["gate"]:
        lines += ["  reg enable;", "  always @(CLK or ENA or SE)", "    if (!CLK)", "      enable = ENA | SE;",
                  "  assign GCLK = CLK & enable;", "endmodule", ""]
        return "\n".join(lines)
    if cell.get("latch"):
        raise ValueError(f"{name}: latches are not modelled")

    for group in cell["ff"]:
        state, inverse = group["states"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        sensitivity = [edge(group["clocked_on"])]
        body = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in group:
                lines.append(f"  wire {state}_{kind} = {verilog(group[kind])};")
                sensitivity.append(f"posedge {state}_{kind}")
                body.append(f"if ({state}_{kind}) {state} <= {value};")
        body.append(f"{state} <= {verilog(group['next_state'])};")
        lines.append(f"  always @({' or '.join(sensitivity)})")
        lines.append("    " + " else ".join(body))
    for pin in outputs:
        if pin["function"] is None:
            raise ValueError(f"{name}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {verilog(pin['function'])};")
    lines += ["endmodule", ""]
    return "\n".join(lines)
