#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re

import netlist
import result


def level_drops(report_path):
    """{net: (share in percent, drop in mV)} from the sign-off tool's ir check of one level."""
    with open(report_path) as stream:
        report = json.load(stream)
    check = report["checks"].get("ir")
    if check is None:
        raise ValueError(f"{report_path} has no ir check")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        share = re.match(r"\s*([-\d.eE+]+)\s*%", item["text"])
        volts = re.search(r"([-\d.eE+]+)\s*mV", item["text"])
        if not share or not volts:
            raise ValueError(f"cannot read the ir item {item['name']}: {item['text']}")
        drops[match.group(1)] = (float(share.group(1)), float(volts.group(1)))
    if not drops:
        raise ValueError(f"the ir check of {report_path} gave no drop ({check['status']})")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--top-run", required=True, help="the top's sign-off folder")
    parser.add_argument("--partition-run", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--netlist", required=True, help="the top's final netlist, to find the partitions")
    parser.add_argument("--limit", type=float, required=True, help="the rail's whole limit in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body(results):
        top_drops = level_drops(pathlib.Path(args.top_run) / "report.json")
        partition_drops = level_drops(pathlib.Path(args.partition_run) / "report.json")
        modules = netlist.parse([args.netlist])
        instances = sorted(name for cell, name, _ in modules[args.top].instances if cell == args.partition)
        if not instances:
            raise ValueError(f"{args.netlist} places no {args.partition}")
        for net, (top_share, top_mv) in sorted(top_drops.items()):
            if net not in partition_drops:
                raise ValueError(f"the partition's run has no drop on {net}")
            supply = top_mv / top_share * 100 if top_share else None
            path = pathlib.Path(args.top_run) / "ir" / f"{net}.voltage.csv"
            with open(path) as stream:
                rows = list(csv.DictReader(stream))
            if supply is None:
                raise ValueError(f"the top's drop on {net} is zero, so its supply cannot be read")
            nominal = supply / 1000 if max(float(row["Voltage"]) for row in rows) > supply / 2000 else 0.0
            for instance in instances:
                volts = [float(row["Voltage"]) for row in rows if row["Instance"].replace("\\", "") == instance]
                if not volts:
                    raise ValueError(f"{path} has no voltage at {instance}")
                at_partition = 1000 * max(abs(value - nominal) for value in volts)
                partition_share, partition_mv = partition_drops[net]
                stacked = 100 * (at_partition + partition_mv) / supply
                results.item(stacked <= args.limit, args.key, f"{net}/{instance}",
                             f"{stacked:.2f}% (at most {args.limit:g}%): {at_partition:.2f} mV at the top "
                             f"and {partition_mv:.2f} mV inside, of {supply:.0f} mV")

    result.run(args.key, args.out, body)


if __name__ == "__main__":
    main()
