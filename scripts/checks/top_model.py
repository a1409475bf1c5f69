#!/usr/bin/env python3
import argparse
import csv
import math
import pathlib

import result


def read_table(path):
    with open(path) as stream:
        rows = {row["port"]: row for row in csv.DictReader(stream, delimiter="\t")}
    if not rows:
        raise ValueError(f"{path} is empty")
    return rows


def number(text):
    return math.inf if text == "inf" else float(text)


def show(value):
    return "unconstrained" if math.isinf(value) else f"{value:.1f} ps"


def figure(optimism):
    return "no arc in the view" if math.isinf(optimism) else f"view {optimism:+.1f} ps optimistic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps by which the view may be optimistic")
    parser.add_argument("--run", required=True, help="the run whose views, netlists and parasitics were read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    def body(results):
        compared = 0
        rows = [["corner", "check", "port", "direction", "view_ps", "flat_ps", "flat_signoff_ps", "optimism_ps"]]
        for corner in args.corners:
            flat = read_table(folder / f"flat_{corner}.tsv")
            model = read_table(folder / f"model_{corner}.tsv")
            if set(flat) != set(model):
                only = sorted(set(flat) ^ set(model))
                raise ValueError(f"{corner}: the view and the routed top have different ports "
                                 f"({', '.join(only[:4])})")

            # Outputs carry no reference register in the harness, so their required times must agree
            # exactly, or the budgets were not carried over as the flat design resolved them.
            worst_gap = max((abs(number(model[port][column]) - number(flat[port][column])), port)
                            for port in flat if flat[port]["direction"] == "output"
                            for column in ("required_max_ps", "required_min_ps")
                            if not math.isinf(number(flat[port][column])))
            results.item(worst_gap[0] <= 0.05, args.key, f"{corner}/budgets",
                         f"output required times of view and flat agree within {worst_gap[0]:.2f} ps "
                         f"(at {worst_gap[1]})")

            for check in ("setup", "hold"):
                worst = None
                count = 0
                misses = 0
                for port in sorted(flat):
                    view_slack = number(model[port][f"{check}_ps"])
                    flat_slack = number(flat[port][f"{check}_ps"])
                    if math.isinf(view_slack) and math.isinf(flat_slack):
                        continue
                    count += 1
                    optimism = view_slack - flat_slack
                    direction = flat[port]["direction"]
                    rows.append([corner, check, port, direction, model[port][f"{check}_ps"],
                                 flat[port][f"{check}_ps"], flat[port][f"{check}_signoff_ps"], f"{optimism:.2f}"])
                    if worst is None or optimism > worst[0]:
                        worst = (optimism, port)
                    if optimism > args.tolerance:
                        misses += 1
                        bounded = check == "setup" and flat[port]["bound"] == "1"
                        bound = ", bounded without clock latency" if bounded else ""
                        results.item(False, args.key, f"{corner}/{check}/{port}",
                                     f"{figure(optimism)} ({direction}{bound}, view {show(view_slack)}, "
                                     f"flat {show(flat_slack)})")
                compared += count
                results.item(worst is not None and worst[0] <= args.tolerance, args.key, f"{corner}/{check}",
                             "no port constrained" if worst is None else
                             f"{count} ports of run {args.run}, {misses} with the view more than "
                             f"{args.tolerance:g} ps optimistic, worst {figure(worst[0])} at {worst[1]}")

        with open(folder / "compare.tsv", "w", newline="") as stream:
            csv.writer(stream, delimiter="\t", lineterminator="\n").writerows(rows)
        results.item(compared > 0, args.key, "ports",
                     f"{compared} port checks compared at {' and '.join(args.corners)}")

    result.run(args.key, args.out, body)


if __name__ == "__main__":
    main()
