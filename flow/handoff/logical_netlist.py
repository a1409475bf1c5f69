#!/usr/bin/env python3
import argparse
import re

PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s")
TIE = re.compile(r"^\s*TIE(HI|LO)\w*\s+\S+\s*\(\s*\.\w+\s*\((.+?)\)\s*\)\s*;\s*$", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist with every cell")
    parser.add_argument("copy", help="netlist without fill, taps, decap and tie cells")
    args = parser.parse_args()

    removed = {"physical": 0, "tie": 0}
    kept = 0
    statement = None
    with open(args.netlist) as reading, open(args.copy, "w") as writing:
        for line in reading:
            if statement is None and (PHYSICAL.match(line) or line.lstrip().startswith("TIE")):
                statement = ""
            if statement is None:
                if re.match(r"^\s*[A-Za-z]\w*_ASAP7_\w+\s", line) or line.lstrip().startswith("fakeram"):
                    kept += 1
                writing.write(line)
                continue
            statement += line
            if ";" not in line:
                continue
            if PHYSICAL.match(statement):
                removed["physical"] += 1
            else:
                tie = TIE.match(statement)
                if not tie:
                    raise SystemExit(f"{args.netlist}: cannot read the tie cell '{statement.strip()[:120]}'")
                # the tie cell's net is driven by a constant, so the netlist stays complete for simulation and STA
                writing.write(f" assign {tie.group(2).strip()} = 1'b{'1' if tie.group(1) == 'HI' else '0'};\n")
                removed["tie"] += 1
            statement = None
    if statement is not None:
        raise SystemExit(f"{args.netlist}: ends inside a cell statement")
    if kept == 0:
        raise SystemExit(f"{args.netlist}: no kit cells left")
    print(f"{args.copy}: {kept} cells kept, {removed['physical']} fill, tap and decap cells and "
          f"{removed['tie']} tie cells left out")


if __name__ == "__main__":
    main()
