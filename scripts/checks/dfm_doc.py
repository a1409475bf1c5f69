#!/usr/bin/env python3
import argparse
import pathlib
import re

from dfm_report import read_level

RULES = {
    "reserved_tracks": (
        "Reserved tracks",
        "No wire, via, pin or fill shape of either level may lie on a reserved track, which is every fifth M6 "
        "track and every fourth M7 track of the die, counted from the die's first track. The chip's L2 routing "
        "uses these tracks over the block.",
        "``dfm.tcl`` takes the M6 and M7 track grids from the top's database and fails unless each is evenly "
        "spaced. It then reads every shape of every net (routed wires, the metal of each via, special wires and "
        "their vias), every pin and every fill shape of each level. The partition's shapes are mapped into the "
        "die through each of its {placements} placements. A shape is a violation when it overlaps the width of "
        "a reserved track ({m6_width} um on M6, {m7_width} um on M7).",
        [
            "The spacing to a reserved track is not checked, only its width. The floorplan's routing blockages "
            "cover the same width, and a minimum-width wire on the next track keeps the minimum spacing.",
            "Shapes inside the kit's cells and the SRAM macros are not read. The cells end on M2 and the macros' "
            "abstracts on M4.",
            "The streams are not read. The check holds the databases that were streamed.",
        ],
    ),
    "clock_trunk": (
        "Clock trunk layers",
        "The trunk of each clock, from the clock port down to the nets that reach the registers, must run on "
        "M5 and M6 inside a partition and on M6 and M7 at the top.",
        "``dfm.tcl`` traces each clock port ({clocks_partition} in the partition, {clocks_top} at the top) "
        "through buffers and inverters. A net that drives any flop, macro or clock gate is a leaf, and the trunk "
        "stops there. At the top a net into a partition's clock pin is still trunk. Every wire segment of a "
        "trunk net on another layer is a violation, unless it lies inside {window} um of a pin of its own net. "
        "The check found {trunk_partition} trunk nets in the partition and {trunk_top} at the top.",
        [
            "Segments inside the pin-access window of {window} um. The buffers' pins are on M1, so every trunk "
            "net must leave its layers to reach them, and the router does that with short stubs on M2 to M4. "
            "The window passes a segment that lies wholly within {window} um of a pin of the net. A longer stub "
            "beside a pin counts in full.",
            "Vias are not counted, since a via between the trunk's layers and a pin is pin access in every case.",
            "Leaf nets, and the nets behind clock gates, are left to the router's choice of layers.",
        ],
    ),
    "padding": (
        "Padding of cells with five or more signal pins",
        "Every placed cell with five or more signal pins must have one free site ({site} um) on each side in "
        "its row.",
        "``dfm.tcl`` sorts the placed standard cells of each row and checks the neighbours of every cell with "
        "{pins} or more signal pins (supply pins aside). Fill cells count as free, taps and every other cell do "
        "not. The check found {padded_partition} such cells in the partition and {padded_top} at the top.",
        [
            "A cell at the end of its row, or against a macro or a partition, is not checked on that side, "
            "since macros and blocks stand in no row.",
            "The free site is checked in the row only. Cells in the rows above and below are not neighbours.",
        ],
    ),
}


def count_text(count):
    return "none" if count == 0 else str(count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the DFM check's output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--runs", nargs=2, required=True, metavar=("PARTITION", "TOP"))
    parser.add_argument("--window", required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--clocks-partition", required=True)
    parser.add_argument("--clocks-top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    results = (folder / "result.txt").read_text().splitlines()
    if not results or any(" run: " in line for line in results):
        raise SystemExit(f"{folder}/result.txt: the check did not run through")
    top_counts, top_records = read_level(folder, args.top)
    part_counts, part_records = read_level(folder, args.partition)
    placements = part_counts["placements"]
    die = (folder / "die.tcl").read_text()
    unit = int(re.search(r"set die_unit (\d+)", die).group(1))
    grids = {layer: [int(value) / unit for value in values.split()[1:]]
             for layer, values in re.findall(r"(M\d) \{(\w+(?: \d+){5})\}", die)}
    if set(grids) != {"M6", "M7"}:
        raise SystemExit(f"{folder}/die.tcl: no M6 and M7 track grids")
    facts = {
        "placements": placements, "m6_width": f"{2 * grids['M6'][4]:.3f}", "m7_width": f"{2 * grids['M7'][4]:.3f}",
        "window": args.window, "site": args.site, "pins": args.pins,
        "clocks_partition": ", ".join(f"``{clock}``" for clock in args.clocks_partition.split()),
        "clocks_top": ", ".join(f"``{clock}``" for clock in args.clocks_top.split()),
        "trunk_partition": part_counts["trunk_nets"], "trunk_top": top_counts["trunk_nets"],
        "padded_partition": f"{part_counts['padded_cells']:,}", "padded_top": f"{top_counts['padded_cells']:,}",
    }

    lines = [
        "DFM compliance", "==============", "",
        f"This file is generated by ``scripts/checks/dfm_doc.py`` (``make dfm-doc``) from the output of "
        f"``make check-dfm``. Do not edit it.", "",
        f"The block follows three DFM rules of the product. ``make check-dfm`` holds the routed databases of "
        f"``{args.partition}`` (run {args.runs[0]}) and ``{args.top}`` (run {args.runs[1]}) to them, and the die "
        f"that the top builds from {placements} placements of the partition. A violation inside the partition "
        f"counts once at the partition's level and once for each placement on the die. Places are in die "
        f"coordinates (um), at the longest off-layer segment for a clock net and at the lower left corner for a "
        f"cell.", "",
        ".. list-table:: Violations", "   :header-rows: 1", "   :widths: 46 18 18 18", "",
        "   * - Rule", f"     - ``{args.partition}`` ({args.runs[0]})", f"     - ``{args.top}`` ({args.runs[1]})",
        "     - Die",
    ]
    for rule, (title, _, _, _) in RULES.items():
        partition = max((sum(1 for placement, _ in part_records[rule] if placement == name)
                         for name in {placement for placement, _ in part_records[rule]}), default=0)
        die = top_counts[rule] + part_counts[rule]
        lines += [f"   * - {title}", f"     - {partition}", f"     - {top_counts[rule]}", f"     - {die}"]

    for rule, (title, requirement, method, omissions) in RULES.items():
        lines += ["", title, "-" * len(title), "", requirement.format(**facts), "", method.format(**facts), ""]
        found = [(args.top, placement, text) for placement, text in top_records[rule]]
        found += [(args.partition, placement, text) for placement, text in part_records[rule]]
        if found:
            lines += [".. list-table:: Violations left", "   :header-rows: 1", "   :widths: 16 14 70", "",
                      "   * - Level", "     - Placement", "     - Net or cell, and place"]
            for level, placement, text in found:
                where = "die" if placement == "die" else f"``{placement}``"
                text = re.sub(r"^(\S+?):", r"``\1``:", text.replace("\\", ""))
                lines += [f"   * - ``{level}``", f"     - {where}", f"     - {text}"]
        else:
            lines.append("No violation is left at either level or on the die.")
        lines += ["", "The check leaves out:", ""]
        lines += [f"- {item.format(**facts)}" for item in omissions]

    lines += ["", "Check results", "-------------", "", "::", ""] + [f"   {line}" for line in results]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: written from {folder}")


if __name__ == "__main__":
    main()
