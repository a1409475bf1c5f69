#!/usr/bin/env python3
import argparse
import re

import result


def lef_shapes(path):
    """Size, pin shapes and obstructions of the one macro in an abstract, in microns."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "shapes": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if in_obstruction:
                    obstructions.append((layer, box, number))
                elif pin:
                    pins[pin]["shapes"].append((layer, box, number))
                else:
                    raise ValueError(f"{path}:{number}: a RECT outside any pin or obstruction")
            elif words[0] in ("POLYGON", "PATH"):
                raise ValueError(f"{path}:{number}: {words[0]} shapes are not read by this check")
    if size is None:
        raise ValueError(f"{path} has no SIZE")
    return size, pins, obstructions


def def_tracks(path):
    """Database units, die size and track grids from the head of a DEF."""
    unit = die = None
    tracks = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[6]) / unit, int(words[7]) / unit)
            elif words[0] == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks[(layer, axis)] = (start / unit, count, step / unit)
            elif words[0] in ("COMPONENTS", "ROW") and tracks:
                break
    if unit is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA ahead of its rows")
    return die, tracks


def layer_rules(path):
    """Direction and width of every routing layer in a technology LEF."""
    rules = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                rules.setdefault(layer, {})
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "DIRECTION":
                rules[layer]["direction"] = words[1]
            elif layer and words[0] == "WIDTH" and "width" not in rules[layer]:
                rules[layer]["width"] = float(words[1])
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die's tracks")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reserved", nargs="+", required=True, help="LAYER EVERY pairs, e.g. M6 5 M7 4")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body(results):
        size, pins, obstructions = lef_shapes(args.lef)
        die, tracks = def_tracks(args.def_file)
        rules = layer_rules(args.tech_lef)
        results.item(all(abs(a - b) < 0.0005 for a, b in zip(size, die)), args.key, "size",
                     f"{size[0]:g} by {size[1]:g} um, die {die[0]:g} by {die[1]:g} um")

        pairs = args.reserved
        if len(pairs) % 2:
            raise ValueError("--reserved takes LAYER EVERY pairs")
        for layer, every in zip(pairs[0::2], map(int, pairs[1::2])):
            direction = rules[layer]["direction"]
            axis = "Y" if direction == "HORIZONTAL" else "X"
            if (layer, axis) not in tracks:
                raise ValueError(f"the DEF has no {axis} tracks on {layer}")
            start, count, step = tracks[(layer, axis)]
            half = rules[layer]["width"] / 2
            shapes = [(f"obstruction at line {number}", box) for shape_layer, box, number in obstructions
                      if shape_layer == layer]
            shapes += [(f"pin {name} at line {number}", box) for name, pin in pins.items()
                       for shape_layer, box, number in pin["shapes"] if shape_layer == layer]
            covered = []
            for what, (x0, y0, x1, y1) in shapes:
                low, high = (y0, y1) if axis == "Y" else (x0, x1)
                first = max(0, int((low - half - start) // (step * every)))
                index = first * every
                while index < count and start + index * step - half < high:
                    centre = start + index * step
                    if centre + half > low + 1e-6 and centre - half < high - 1e-6:
                        covered.append(f"track {index} at {centre:.3f} um under the {what}")
                    index += every
            reserved = (count + every - 1) // every
            results.item(not covered, args.key, f"reserved/{layer}",
                         f"{len(covered)} of {reserved} reserved tracks covered by {len(shapes)} shapes"
                         + (f" ({'; '.join(covered[:3])})" if covered else ""))

        for supply in args.supplies:
            pin = pins.get(supply)
            if pin is None or pin["use"] not in ("POWER", "GROUND"):
                results.item(False, args.key, f"supply/{supply}", "no supply pin of that name")
                continue
            layers = sorted({layer for layer, _, _ in pin["shapes"]})
            results.item(layers == [args.supply_layer], args.key, f"supply/{supply}",
                         f"{len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}"
                         f" (all on {args.supply_layer} wanted)")

    result.run(args.key, args.out, body)


if __name__ == "__main__":
    main()
