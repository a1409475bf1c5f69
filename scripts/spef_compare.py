#!/usr/bin/env python3
"""Compare two SPEF extractions of one layout net by net.

For each net found in both files: total capacitance (the *D_NET figure, coupling included), the sum of
its resistors, and the number of resistors. Prints totals, the spread of the per-net ratios, and the
nets that differ most. Exits 1 on a file without nets or with no net in common.
"""
import argparse
import gzip
import statistics
import sys


def read_spef(path):
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    r_scale = 1.0
    c_scale = 1.0
    section = None
    current = None
    with opener(path, "rt") as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                name = names.get(name, name)
                current = [float(cap) * c_scale, 0.0, 0]
                nets[name] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                else:
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    current[1] += float(fields[3]) * r_scale
                    current[2] += 1
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="SPEF taken as the reference")
    parser.add_argument("second", help="SPEF compared with it")
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    parser.add_argument("--top", type=int, default=10, help="nets listed by largest resistance difference")
    args = parser.parse_args()
    first = read_spef(args.first)
    second = read_spef(args.second)
    if not first or not second:
        print("FAIL: a file holds no net")
        return 1
    common = sorted(set(first) & set(second))
    if not common:
        print("FAIL: no net in common")
        return 1
    a, b = args.labels
    print(f"nets: {a} {len(first)}, {b} {len(second)}, common {len(common)}")
    for index, what, unit in ((0, "capacitance", "fF"), (1, "resistance", "ohm")):
        total_a = sum(first[n][index] for n in common)
        total_b = sum(second[n][index] for n in common)
        ratios = [second[n][index] / first[n][index] for n in common if first[n][index] > 0]
        quart = statistics.quantiles(ratios, n=4) if len(ratios) > 3 else [0, 0, 0]
        print(f"{what}: {a} {total_a:.1f} {unit}, {b} {total_b:.1f} {unit}, {b}/{a} {total_b / total_a:.4f}; "
              f"per net ratio quartiles {quart[0]:.3f} {quart[1]:.3f} {quart[2]:.3f}")
    resistors_a = sum(first[n][2] for n in common)
    resistors_b = sum(second[n][2] for n in common)
    print(f"resistors: {a} {resistors_a}, {b} {resistors_b}")
    print(f"largest resistance differences ({b} - {a}):")
    for name in sorted(common, key=lambda n: abs(second[n][1] - first[n][1]), reverse=True)[:args.top]:
        print(f"  {name}: R {first[name][1]:.1f} -> {second[name][1]:.1f} ohm, "
              f"C {first[name][0]:.2f} -> {second[name][0]:.2f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
