#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess

import result
import scan_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any partition's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="the simulator's command and options")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    def body(results):
        chains, copies = scan_chains.prepare(args.netlist, args.top, args.liberty, args.macro_models,
                                             args.clocks, str(folder))
        sources = [str(folder / "cells.v")] + [str(pathlib.Path(model).resolve()) for model in args.macro_models]
        sources += [str(pathlib.Path(copy).resolve()) for copy in copies] + [str(pathlib.Path(args.bench).resolve())]
        command = shlex.split(args.simulator) + ["--top", "scan_tb", f"+incdir+{folder}"] + sources
        command += shlex.split(args.plusargs)
        with open(folder / "sim.log", "w") as log:
            run = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        text = (folder / "sim.log").read_text()
        reported = {int(match.group(1)): int(match.group(2))
                    for match in re.finditer(r"SCAN chain (\d+): .*, (\d+) mismatches", text)}
        for chain in chains:
            index = chain["chain"]
            summary = (f"{chain['flops']} flops on {chain['clock']}, {chain['inversions']} inversions "
                       f"(from {chain['first']} to {chain['last']})")
            if index not in reported:
                results.item(False, args.key, f"chain{index}", f"{summary}, not reported by the testbench")
            else:
                results.item(reported[index] == 0, args.key, f"chain{index}",
                             f"{summary}, {reported[index]} mismatches over two patterns")
        held = "scan_en changed" not in text
        results.item(held, args.key, "enable_held",
                     "scan_en held for two gpu_clk cycles around each change" if held else
                     "scan_en changed within two gpu_clk cycles of its previous change")
        passed = run.returncode == 0 and "SCAN PASS" in text
        results.item(passed, args.key, "simulation",
                     f"exit {run.returncode}, {'SCAN PASS' if 'SCAN PASS' in text else 'no pass line'} ({folder / 'sim.log'})")

    result.run(args.key, str(folder / "result.txt"), body)


if __name__ == "__main__":
    main()
