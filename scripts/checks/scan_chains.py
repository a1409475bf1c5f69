import json
import re

import cell_models
import netlist

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class Design:
    """The level flattened into leaf cells over nets joined across the hierarchy."""

    def __init__(self, modules, top, directions):
        self.modules = modules
        self.directions = directions
        self.parent = {}
        self.cells = {}
        self.loads = {}
        self.driver = {}
        self.top = modules[top]
        self.flatten(self.top, "", {})
        for name, cell, pins in self.cells.values():
            for pin, net in pins.items():
                net = self.find(net)
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.top.directions.items():
            for bit in self.top.bits(port):
                net = self.find(bit)
                if kind == "input":
                    self.driver[net] = ("", bit)
                else:
                    self.loads.setdefault(net, []).append(("", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, prefix, outside):
        def local(bit):
            return bit if bit.startswith("1'b") else outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            for first, second in zip(netlist.expression_bits(module, left), netlist.expression_bits(module, right)):
                self.join(local(first), local(second))
        for cell, name, pins in module.instances:
            if PHYSICAL.match(cell):
                continue
            if cell in self.modules:
                child = self.modules[cell]
                inside = {}
                for pin, expression in pins.items():
                    bits = netlist.expression_bits(module, expression)
                    for inner, bit in zip(child.bits(pin), bits):
                        inside[inner] = local(bit)
                self.flatten(child, f"{prefix}{name}/", inside)
            else:
                connections = {}
                for pin, expression in pins.items():
                    bits = netlist.expression_bits(module, expression)
                    if len(bits) == 1:
                        connections[pin] = local(bits[0])
                self.cells[prefix + name] = (prefix + name, cell, connections)

    def direction(self, cell, pin):
        if cell not in self.directions:
            raise KeyError(f"no Liberty for cell {cell}")
        return self.directions[cell].get(pin, "input")

    def output(self, name):
        _, cell, pins = self.cells[name]
        outputs = [pin for pin in pins if self.direction(cell, pin) == "output"]
        return self.find(pins[outputs[0]]) if outputs else None

    def next_stage(self, net, scan_out):
        """The chain's next scan input or scan output reached through buffers and inverters, with the inversions."""
        found = []
        stack = [(self.find(net), 0, ())]
        while stack:
            net, inversions, through = stack.pop()
            for name, pin in self.loads.get(net, []):
                if name == "":
                    if pin.startswith(f"{scan_out}["):
                        found.append(((name, pin), inversions, through))
                    continue
                cell = self.cells[name][1]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(((name, pin), inversions, through))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and name not in through and len(through) < 64:
                    step = 1 if INVERTER.match(cell) else 0
                    stack.append((self.output(name), inversions + step, through + (name,)))
        return found

    def clock_root(self, net):
        """The port that a clock pin's net comes from, through buffers, inverters and clock gates."""
        for _ in range(256):
            name, pin = self.driver.get(self.find(net), (None, None))
            if name is None:
                return None
            if name == "":
                return pin
            _, cell, pins = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                return None
        return None


def trace(design, scan_in, scan_out):
    chains = []
    index = 0
    while True:
        start, end = f"{scan_in}[{index}]", f"{scan_out}[{index}]"
        if start not in design.top.bits(scan_in):
            break
        flops, inversions, clocks = [], 0, set()
        net = start
        seen = set()
        while True:
            found = design.next_stage(net, scan_out)
            if len(found) != 1:
                where = flops[-1] if flops else start
                what = "reaches no scan input or output" if not found else \
                    f"reaches {len(found)} scan inputs ({', '.join(item[0][0] or item[0][1] for item in found[:3])})"
                raise ChainError(f"chain {index}: the net after {where} {what}")
            (name, pin), step, _ = found[0]
            inversions += step
            if name == "":
                if pin != end:
                    raise ChainError(f"chain {index} ends at {pin}, not at {end}")
                break
            if name in seen:
                raise ChainError(f"chain {index} passes {name} twice")
            seen.add(name)
            flops.append(name)
            _, cell, pins = design.cells[name]
            clocks.add(design.clock_root(pins.get("CLK", "")))
            inversions += 1
            net = design.output(name)
        if len(clocks) != 1 or None in clocks:
            raise ChainError(f"chain {index} is clocked by {sorted(str(clock) for clock in clocks)}")
        chains.append({"chain": index, "flops": len(flops), "inversions": inversions, "clock": clocks.pop(),
                       "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})
        index += 1
    return chains


class ChainError(Exception):
    pass


def chain_parameters(chains):
    lines = [f"localparam int CHAINS = {len(chains)};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["flops"]) for chain in chains) + "};",
             "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(chain["inversions"] % 2) for chain in chains) + "};",
             f"localparam int LONGEST = {max(chain['flops'] for chain in chains)};"]
    return "\n".join(lines) + "\n"


def instance(design, clocks):
    top = design.top
    lines = []
    connections = []
    known = {"scan_en": "scan_en", "test_mode": "test_mode", "scan_in": "scan_in", "scan_out": "scan_out"}
    known.update({clock: clock for clock in clocks})
    for port in top.port_order:
        kind = top.directions.get(port)
        if port in known:
            connections.append(f".{port}({known[port]})")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"{top.name} u_dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def prepare(netlists, top, liberty_files, macro_models, clocks, out):
    """Trace the chains and write the testbench's inputs into out, with copies of the netlists."""
    modules = netlist.parse(netlists)
    if top not in modules:
        raise ChainError(f"no module {top} in {' '.join(netlists)}")
    macro_ports = {}
    for path in macro_models:
        macro_ports.update(macro_directions(path))
    wanted = {cell for module in modules.values() for cell, _, _ in module.instances
              if cell not in modules and cell not in macro_ports and not PHYSICAL.match(cell)}
    liberty = cell_models.read_cells(liberty_files, wanted)
    missing = sorted(wanted - liberty.keys())
    if missing:
        raise ChainError(f"no Liberty for {', '.join(missing[:10])}")
    directions = {name: {pin["name"]: pin["direction"] for pin in cell["pins"]} for name, cell in liberty.items()}
    directions.update(macro_ports)

    design = Design(modules, top, directions)
    chains = trace(design, "scan_in", "scan_out")
    if not chains:
        raise ChainError(f"{top} has no scan_in[0]")
    with open(f"{out}/chains.json", "w") as stream:
        json.dump(chains, stream, indent=1)
    with open(f"{out}/chains.svh", "w") as stream:
        stream.write(chain_parameters(chains))
    with open(f"{out}/dut.svh", "w") as stream:
        stream.write(instance(design, clocks))
    with open(f"{out}/cells.v", "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        for name in sorted(liberty):
            stream.write(cell_models.model(name, liberty[name]))
    copies = []
    for index, path in enumerate(netlists):
        copy = f"{out}/netlist{index}.v"
        with open(copy, "w") as target:
            target.write("`timescale 1ns/1ps\n")
        netlist.strip_physical(path, copy, append=True)
        copies.append(copy)
    return chains, copies


def macro_directions(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
        found[match.group(1)] = {name: kind for kind, name in
                                 re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))}
    return found

