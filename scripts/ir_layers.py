#!/usr/bin/env python3
"""Split a static drop by layer and via level along the path of the current.

Reads the per-segment files of one rail that the drop analysis writes (NET.voltage.csv with the
voltage at each instance pin, NET.current.csv with the current in each resistor of the grid). A
resistor's drop is its current times a resistance rebuilt from its ends: a wire piece takes the layer's
sheet resistance over the layer's supply width, a via piece one cut. The drop of a node is then the
least sum of drops over any path from a source node (Dijkstra), which is exact for a grid that is fed
only at its sources and loaded only by sinks. The path that gives it is the path of the current into
the node, and its drops are summed by layer.

A partition's pins are reached from M6 to M9 only, so the resistors below M6 are left out. The solver
ties a partition's pin to the grid node nearest the middle of each pin shape through a piece of the pin
that the current file does not list, so its share ("tap") is what the voltage file's drop leaves over.
The sources are the M9 supply pins, which the analysis holds at the supply. The M8 to M9 arrays are
taken as ideal, since the solver splits an array into pieces of unequal size, and their share is
estimated apart as the current into the array at the end of the path over the array's CUTS cuts. The
M8 straps are M8_WIDTH wide.

usage: ir_layers.py FOLDER NET SUPPLY CUTS M8_WIDTH INSTANCE [INSTANCE ...]
"""

import collections
import csv
import heapq
import math
import sys

SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38, "M7": 0.401, "M8": 0.401,
         "M9": 0.401}
CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}
WIDTH = {"M6": 0.032, "M7": 0.032, "M8": 1.6, "M9": 1.6}
TAP_REACH = 1.0


def level(layer_a, layer_b):
    low = min(int(layer_a[1:]), int(layer_b[1:]))
    return "V%d" % low


def read_instances(path, names):
    found = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["Instance"] in names:
                found[row["Instance"]] = (float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
    missing = set(names) - set(found)
    if missing:
        sys.exit("no voltage for %s in %s" % (" ".join(sorted(missing)), path))
    return found


def read_grid(path):
    index = {}
    keys = []
    edges = []
    with open(path) as file:
        header = file.readline()
        if not header.startswith("Node0 Layer"):
            sys.exit("unexpected header in %s: %s" % (path, header.strip()))
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                sys.exit("%s:%d: cannot read %r" % (path, number, line))
            ends = []
            for layer, x, y in (fields[0:3], fields[3:6]):
                key = (layer, x, y)
                if key not in index:
                    index[key] = len(keys)
                    keys.append(key)
                ends.append(index[key])
            edges.append((ends[0], ends[1], float(fields[6])))
    return keys, edges


def resistance(a, b):
    if a[0] == b[0]:
        if a[0] not in WIDTH:
            sys.exit("no supply width for %s" % a[0])
        length = abs(float(a[1]) - float(b[1])) + abs(float(a[2]) - float(b[2]))
        return SHEET[a[0]] * length / WIDTH[a[0]], a[0]
    via = level(a[0], b[0])
    if via not in CUT:
        sys.exit("no cut resistance for %s" % via)
    return CUT[via], via


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    folder, net, names = sys.argv[1], sys.argv[2], sys.argv[6:]
    supply, cuts = float(sys.argv[3]), int(sys.argv[4])
    WIDTH["M8"] = float(sys.argv[5])
    instances = read_instances("%s/%s.voltage.csv" % (folder, net), set(names))
    keys, edges = read_grid("%s/%s.current.csv" % (folder, net))

    neighbours = collections.defaultdict(list)
    array_current = collections.defaultdict(float)
    sources = set()
    below = 0
    for a, b, current in edges:
        if keys[a][0] not in WIDTH or keys[b][0] not in WIDTH:
            below += 1
            continue
        if keys[a][0] == "M9" and keys[b][0] == "M9":
            sources.update((a, b))
            continue
        if {keys[a][0], keys[b][0]} == {"M8", "M9"}:
            m8 = a if keys[a][0] == "M8" else b
            sources.add(m8)
            array_current[m8] += current
            continue
        ohms, part = resistance(keys[a], keys[b])
        neighbours[a].append((b, current * ohms, part))
        neighbours[b].append((a, current * ohms, part))

    drop = {node: 0.0 for node in sources}
    parent = {}
    queue = [(0.0, node) for node in sources]
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop.get(node, math.inf):
            continue
        for other, step, part in neighbours[node]:
            if value + step < drop.get(other, math.inf):
                drop[other] = value + step
                parent[other] = (node, step, part)
                heapq.heappush(queue, (value + step, other))

    # the solver ties a block's pin to the node nearest the middle of each pin shape
    nearest = {}
    for node, key in enumerate(keys):
        if key[0] != "M6":
            continue
        for name, (x, y, voltage) in instances.items():
            distance = abs(float(key[1]) - x)
            if distance <= TAP_REACH and distance < nearest.get((name, key[2]), (math.inf, None))[0]:
                nearest[(name, key[2])] = (distance, node)
    taps = collections.defaultdict(list)
    for (name, row), (distance, node) in nearest.items():
        taps[name].append(node)

    parts = ["M6", "V6", "M7", "V7", "M8"]
    print("%s, %d resistors, %d of them below M6 and left out" % (net, len(edges), below))
    print("%s, drop in mV along the path of the current into the worst tap of each instance" % net)
    print("%-10s %8s %8s %6s %8s" % ("instance", "solver", "path", "tap", "arrays")
          + "".join(" %6s" % part for part in parts))
    for name in names:
        x, y, voltage = instances[name]
        solver = (supply - voltage if net == "VDD" else voltage) * 1000
        if not taps[name]:
            sys.exit("no M6 node at the middle of %s" % name)
        worst = max(taps[name], key=lambda node: drop.get(node, -1.0))
        shares = collections.defaultdict(float)
        node = worst
        while node in parent:
            node, step, part = parent[node]
            shares[part] += step * 1000
        array = 0.0
        if keys[node][0] == "M8":
            ax, ay = float(keys[node][1]), float(keys[node][2])
            for near, current in array_current.items():
                if abs(float(keys[near][1]) - ax) <= WIDTH["M9"] and abs(float(keys[near][2]) - ay) <= WIDTH["M8"]:
                    array += current * CUT["V8"] / cuts * 1000
        other = set(shares) - set(parts)
        if other:
            sys.exit("%s: the path also runs on %s" % (name, " ".join(sorted(other))))
        tap = solver - drop[worst] * 1000 - array
        print("%-10s %8.2f %8.2f %6.2f %8.2f" % (name, solver, drop[worst] * 1000, tap, array)
              + "".join(" %6.2f" % shares[part] for part in parts))
        print("%-10s worst tap %s %s, path from M8 at %s %s" % ("", keys[worst][1], keys[worst][2], keys[node][1],
                                                              keys[node][2]))


if __name__ == "__main__":
    main()
