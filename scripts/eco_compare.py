#!/usr/bin/env python3
"""Functional patch of a routed netlist: which registers and pins a resynthesised netlist changes, the
cones that drive them, and the cells of the routed netlist that the change leaves dead."""
import argparse
import fnmatch
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "checks"))
import cell_models  # noqa: E402
import netlist  # noqa: E402
import scan_chains  # noqa: E402

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
SKIPPED_PINS = {"CLK", "SI", "SE"}


def liberty_cells(paths, netlists):
    wanted = set()
    for modules in netlists:
        for module in modules.values():
            wanted.update(cell for cell, _, _ in module.instances)
    return cell_models.read_cells(paths, wanted)


def directions_of(cells):
    return {name: {pin["name"]: pin["direction"] for pin in cell["pins"]} for name, cell in cells.items()}


class Design(scan_chains.Design):
    """A level whose blocks' bus pins are taken bit by bit."""

    def direction(self, cell, pin):
        return super().direction(cell, re.sub(r"\[\d+\]$", "", pin))


def block_directions(path):
    """Port directions of each module of a Verilog model, parameters allowed."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\);", text, re.S):
        found[match.group(1)] = {name: kind for kind, name in re.findall(
            r"\b(input|output)\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))}
    return found


def split_bus_pins(modules, blocks):
    for module in modules.values():
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell not in blocks:
                continue
            split = {}
            for pin, expression in pins.items():
                bits = netlist.expression_bits(module, expression)
                if len(bits) == 1:
                    split[pin] = expression
                    continue
                for bit_index, bit in enumerate(reversed(bits)):
                    split[f"{pin}[{bit_index}]"] = bit if bit.startswith("1'b") else "\\" + bit + " "
            module.instances[index] = (cell, name, split)


def python_function(expression):
    return compile(cell_models.verilog(expression), "<liberty>", "eval")


class Evaluator:
    """Bit-parallel values of every net, from random register states, ports and macro outputs."""

    def __init__(self, design, cells, seed, held):
        self.design = design
        self.cells = cells
        self.seed = seed
        self.held = held
        self.values = {}
        self.functions = {}

    def random(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            entry = next((p for p in self.cells[cell]["pins"] if p["name"] == pin), None)
            text = entry["function"] if entry else None
            self.functions[key] = python_function(text) if text else None
        return self.functions[key]

    def is_state_cell(self, cell):
        info = self.cells.get(cell)
        return info is None or bool(info["ff"]) or info.get("latch") or info["gate"]

    def value(self, net):
        net = self.design.find(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "":
                self.values[current] = self.held.get(pin, None)
                if self.values[current] is None:
                    self.values[current] = self.random(f"port:{pin}")
                stack.pop()
                continue
            _, cell, pins = self.design.cells[name]
            if self.is_state_cell(cell):
                self.values[current] = self.state_output(name, cell, pin)
                stack.pop()
                continue
            function = self.function(cell, pin)
            inputs = {p: self.design.find(n) for p, n in pins.items() if self.design.direction(cell, p) != "output"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = (eval(function, {}, scope) & MASK) if function else self.random(f"{name}/{pin}")
            stack.pop()
        return self.values[net]

    def state_output(self, name, cell, pin):
        info = self.cells.get(cell)
        if info is None or not info["ff"]:
            return self.random(f"{name}/{pin}")
        state = self.random(f"state:{register_name(name)}")
        function = next((p["function"] for p in info["pins"] if p["name"] == pin), None)
        names = info["ff"][0]["states"]
        scope = {names[0]: state, names[1]: MASK ^ state}
        return eval(python_function(function), {}, scope) & MASK


def register_name(name):
    return name


def compare_points(design, evaluator):
    """{point: net} over register and gate inputs, macro and partition inputs, and output ports."""
    points = {}
    for name, cell, pins in design.cells.values():
        info = evaluator.cells.get(cell)
        if info is not None and not (info["ff"] or info.get("latch") or info["gate"]):
            continue
        for pin, net in pins.items():
            if design.direction(cell, pin) == "output" or pin in SKIPPED_PINS:
                continue
            points[f"{name}/{pin}"] = design.find(net)
    for port, kind in design.top.directions.items():
        if kind == "output":
            for bit in design.top.bits(port):
                points[bit] = design.find(bit)
    return points


def popcount(value):
    return bin(value).count("1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the routed netlist")
    parser.add_argument("--new", required=True, help="the netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", required=True, help="Verilog models of the macros and partitions")
    parser.add_argument("--scan-flops", nargs="+", required=True, help="pairs of plain and scan flop masters")
    parser.add_argument("--held", nargs="*", default=[], help="PORT=VALUE inputs held in functional mode")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="patterns of pins and ports that the layout added or rewired, not compared")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-ones", type=int, default=8,
                        help="a net whose value has fewer ones or zeros over the runs is never taken as equal")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    old_modules = netlist.parse([args.old])
    new_modules = netlist.parse([args.new])
    blocks = {}
    for path in args.blocks:
        blocks.update(block_directions(path))
    for modules in (old_modules, new_modules):
        split_bus_pins(modules, blocks)
    cells = liberty_cells(args.liberty, [old_modules, new_modules])
    for block in blocks:
        cells.pop(block, None)
    missing = sorted({cell for modules in (old_modules, new_modules) for module in modules.values()
                      for cell, _, _ in module.instances if cell not in cells and cell not in modules
                      and cell not in blocks and not scan_chains.PHYSICAL.match(cell)})
    if missing:
        sys.exit(f"no Liberty for {', '.join(missing)}")
    directions = directions_of(cells)
    directions.update(blocks)
    old = Design(old_modules, args.top, directions)
    new = Design(new_modules, args.top, directions)
    held = {}
    for entry in args.held:
        port, value = entry.split("=")
        held[port] = MASK if value == "1" else 0
    old_values = Evaluator(old, cells, args.seed, held)
    new_values = Evaluator(new, cells, args.seed, held)
    scan_pairs = dict(zip(args.scan_flops[0::2], args.scan_flops[1::2]))

    old_points = compare_points(old, old_values)
    new_points = compare_points(new, new_values)
    changed, added = [], []
    for point, net in sorted(new_points.items()):
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in args.inserted):
            continue
        instance = point.rsplit("/", 1)[0] if "/" in point else ""
        if instance and instance not in old.cells:
            added.append(point)
        elif point not in old_points:
            sys.exit(f"{point}: no such pin in the routed netlist")
        elif new_values.value(net) != old_values.value(old_points[point]):
            changed.append(point)
    dropped = sorted(p for p in old_points if p.rsplit("/", 1)[0] not in new.cells and "/" in p
                     and p.rsplit("/", 1)[0] in {n for n, c, _ in old.cells.values()
                                                 if cells.get(c) and cells[c]["ff"]})
    if dropped:
        sys.exit(f"registers of the routed netlist missing from the new one: {', '.join(dropped[:10])}")

    # nets of the routed netlist that the patch may read, by value
    kept, equals = {}, {}
    for net, driver in old.driver.items():
        if driver[0] and old.cells[driver[0]][1].startswith(("TIEHI", "TIELO")):
            continue
        value = old_values.value(net)
        ones = popcount(value)
        if ones < args.min_ones or WIDTH - ones < args.min_ones:
            continue
        through_buffer = driver[0] != "" and scan_chains.BUFFER.match(old.cells[driver[0]][1]) is not None
        clock = driver[0] != "" and old.cells[driver[0]][1].startswith(("ICG", "CKINV"))
        if clock:
            continue
        rank = (through_buffer, net)
        if value not in kept or rank < kept[value][0]:
            kept[value] = (rank, net)
        equals.setdefault(value, []).append(net)

    # the cones of the new netlist up to nets that the routed netlist has
    new_registers = {point.rsplit("/", 1)[0] for point in added}
    patch_cells, mapped, new_nets = [], {}, []

    def resolve(net):
        net = new.find(net)
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            sys.exit(f"a constant reaches the patch at {net}")
        driver = new.driver.get(net)
        if driver is not None and driver[0] in new_registers:
            mapped[net] = f"eco_net_{len(new_nets)}"
            new_nets.append(mapped[net])
            return mapped[net]
        value = new_values.value(net)
        if value in kept:
            mapped[net] = kept[value][1]
            return mapped[net]
        if driver is None or driver[0] == "":
            sys.exit(f"net {net} of the new netlist has no equal in the routed one")
        name, pin = driver
        _, cell, pins = new.cells[name]
        if new_values.is_state_cell(cell):
            sys.exit(f"register output {net} ({name}) has no equal in the routed netlist")
        mapped[net] = f"eco_net_{len(new_nets)}"
        new_nets.append(mapped[net])
        connections = {}
        for input_pin, input_net in pins.items():
            if new.direction(cell, input_pin) == "output":
                if new.find(input_net) != net:
                    sys.exit(f"cell {name} of the patch has a second output")
                connections[input_pin] = mapped[net]
            else:
                connections[input_pin] = resolve(input_net)
        patch_cells.append((f"eco_cell_{len(patch_cells)}", cell, connections, name))
        return mapped[net]

    reconnections = []
    for point in changed:
        instance, pin = point.rsplit("/", 1) if "/" in point else ("", point)
        target = resolve(new_points[point])
        reconnections.append((instance, pin, target))
    flops = []
    for register in sorted(new_registers):
        _, cell, pins = new.cells[register]
        if cell not in scan_pairs:
            sys.exit(f"new register {register} is a {cell}, which has no scan twin")
        connections = {}
        neighbours = set()
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            if new.direction(cell, pin) == "output":
                connections[pin] = mapped.get(new.find(net)) or resolve(net)
            else:
                connections[pin] = resolve(net)
        flops.append((register, scan_pairs[cell], connections))

    read_nets = {net for net in mapped.values() if not net.startswith("eco_net_")}

    # cells of the routed netlist that only the changed pins read
    cut = {(p.rsplit("/", 1)[0], p.rsplit("/", 1)[1]) if "/" in p else ("", p) for p in changed}
    loads = {net: [load for load in entries if load not in cut] for net, entries in old.loads.items()}
    for net in read_nets:
        loads.setdefault(net, []).append(("patch", net))
    removed = set()
    work = [old_points[p] for p in changed]
    while work:
        net = work.pop()
        if loads.get(net):
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "" or driver[0] in removed:
            continue
        name, _ = driver
        _, cell, pins = old.cells[name]
        if old_values.is_state_cell(cell):
            continue
        outputs = [old.find(n) for p, n in pins.items() if old.direction(cell, p) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.add(name)
        for pin, input_net in pins.items():
            if old.direction(cell, pin) != "output":
                input_net = old.find(input_net)
                loads[input_net] = [load for load in loads.get(input_net, []) if load != (name, pin)]
                work.append(input_net)

    # registers beside each new flop: those of its cone's inputs and of the pins it feeds
    def neighbours_of(register):
        found = set()
        stack, seen = [new.output(register)], {register}
        while stack:
            net = stack.pop()
            for name, pin in new.loads.get(net, []):
                if name == "" or name in seen:
                    continue
                seen.add(name)
                cell = new.cells[name][1]
                if name in new_registers:
                    stack.append(new.output(name))
                elif new_values.is_state_cell(cell):
                    if name in old.cells and cell in scan_pairs:
                        found.add(name)
                else:
                    stack.append(new.output(name))
        return sorted(found)

    with open(args.edits, "w") as out:
        out.write("# written by scripts/eco_compare.py from the routed and the resynthesised netlist\n")
        for name in sorted(removed):
            out.write(f"remove\t{name}\t{old.cells[name][1]}\n")
        for net in new_nets:
            out.write(f"net\t{net}\n")
        for name, cell, connections, source in patch_cells:
            out.write(f"cell\t{name}\t{cell}\t{source}\n")
            for pin, net in sorted(connections.items()):
                out.write(f"pin\t{name}\t{pin}\t{net}\n")
        for register, master, connections in flops:
            out.write(f"flop\t{register}\t{master}\n")
            for pin, net in sorted(connections.items()):
                out.write(f"pin\t{register}\t{pin}\t{net}\n")
            for neighbour in neighbours_of(register):
                out.write(f"neighbour\t{register}\t{neighbour}\n")
        for instance, pin, net in reconnections:
            out.write(f"reconnect\t{instance}\t{pin}\t{net}\n")
        for net in sorted(read_nets):
            others = sorted(set(equals[old_values.value(net)]) - {net})
            if others:
                out.write(f"equal\t{net}\t{' '.join(others)}\n")

    with open(args.report, "w") as out:
        out.write(f"compare points: {len(new_points)} in the new netlist, {len(old_points)} in the routed one\n")
        out.write(f"changed points: {len(changed)}\n")
        for point in changed:
            out.write(f"  {point}\n")
        out.write(f"new registers: {len(new_registers)}\n")
        for register in sorted(new_registers):
            out.write(f"  {register}\n")
        out.write(f"cells removed: {len(removed)}\n")
        for name in sorted(removed):
            out.write(f"  {name} {old.cells[name][1]}\n")
        out.write(f"cells added: {len(patch_cells) + len(flops)} ({len(flops)} flops)\n")
        for name, cell, _, source in patch_cells:
            out.write(f"  {name} {cell} (from {source})\n")
        out.write(f"nets read from the routed netlist: {len(set(n for n in mapped.values() if not n.startswith('eco_net_')))}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
