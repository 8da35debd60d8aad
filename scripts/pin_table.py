#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ["west", "east", "south", "north"]


class InputError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# The pins come early in a DEF, so the file is read only up to END PINS.
def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no DEF: {path}")
    units = die = None
    statements = []
    inside = False
    with path.open(errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                inside = True
                expected = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                if words[0] == "-":
                    statements.append([])
                if not statements:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                statements[-1].extend(words)
        else:
            raise InputError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA before the pins")
    if len(statements) != expected:
        raise InputError(f"{path}: PINS announces {expected} pins, {len(statements)} found")
    return units, die, [parse_pin(path, words) for words in statements]


def parse_pin(path, words):
    text = " ".join(words)
    name = words[1]
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not direction or not place or not layers or not text.endswith(";"):
        raise InputError(f"{path}: cannot read pin {name}")
    if place.group(4) != "N" or text.count("+ PORT") > 1:
        raise InputError(f"{path}: pin {name} has an orientation or ports this table does not handle")
    x, y = int(place.group(2)), int(place.group(3))
    shapes = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for layer, x1, y1, x2, y2 in layers]
    return {"name": name, "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes}


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not args.run.strip() or not args.commit.strip():
            raise InputError("the run and the commit must be named (RUN= and COMMIT=)")
        units, (die_x1, die_y1, die_x2, die_y2), pins = read_def(args.def_file)
    except InputError as error:
        print(f"pin_table: FAIL: {error}", file=sys.stderr)
        return 1

    def um(value):
        return value / units

    signals = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["shapes"]) != 1:
            print(f"pin_table: FAIL: signal pin {pin['name']} has {len(pin['shapes'])} shapes", file=sys.stderr)
            return 1
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        touching = [edge for edge, hit in zip(EDGES, [x1 == die_x1, x2 == die_x2, y1 == die_y1, y2 == die_y2]) if hit]
        if len(touching) != 1:
            print(f"pin_table: FAIL: pin {pin['name']} is not on exactly one die edge", file=sys.stderr)
            return 1
        edge = touching[0]
        along = (y1 + y2) / 2 - die_y1 if edge in ("west", "east") else (x1 + x2) / 2 - die_x1
        width = (y2 - y1) if edge in ("west", "east") else (x2 - x1)
        depth = (x2 - x1) if edge in ("west", "east") else (y2 - y1)
        signals.append({"name": pin["name"], "direction": pin["direction"].lower(), "edge": edge, "layer": layer,
                        "offset": um(along), "width": um(width), "depth": um(depth)})
    if not signals or not supplies:
        print(f"pin_table: FAIL: {args.def_file} has no signal pins or no supply pins", file=sys.stderr)
        return 1

    lines = [
        f"Generated by ``scripts/pin_table.py`` (``make {args.out}``) from the final DEF of run",
        f"{args.run} at commit {args.commit}. The die is {um(die_x2 - die_x1):.3f} x {um(die_y2 - die_y1):.3f} um.",
        "Offsets are taken to the pin's centre, from the die's south edge on the west and east",
        "edges and from its west edge on the south and north edges. Width runs along the edge and",
        "depth into the die.",
        "",
    ]
    rows = []
    for edge in EDGES:
        for layer in sorted({signal["layer"] for signal in signals if signal["edge"] == edge}):
            group = [signal for signal in signals if signal["edge"] == edge and signal["layer"] == layer]
            sizes = sorted({(signal["width"], signal["depth"]) for signal in group})
            rows.append([edge, layer, len(group),
                         f"{min(signal['offset'] for signal in group):.3f} to {max(signal['offset'] for signal in group):.3f}",
                         ", ".join(f"{width:.3f} x {depth:.3f}" for width, depth in sizes)])
    lines += table(["edge", "layer", "pins", "offsets (um)", "width x depth (um)"], rows)
    lines += ["", f"{len(signals)} signal pins in all.", ""]

    rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 - die_x1 for shape in pin["shapes"])
        widths = sorted({shape[3] - shape[1] for shape in pin["shapes"]})
        low = min(shape[2] for shape in pin["shapes"]) - die_y1
        high = max(shape[4] for shape in pin["shapes"]) - die_y1
        rows.append([pin["name"], "/".join(layers), len(pin["shapes"]),
                     ", ".join(f"{um(width):.3f}" for width in widths), f"{um(low):.3f} to {um(high):.3f}",
                     ", ".join(f"{um(centre):.2f}" for centre in centres)])
    lines += table(["supply", "layer", "straps", "width (um)", "y (um)", "x of the strap centres (um)"], rows)
    lines += [""]

    rows = [[signal["edge"], f"{signal['offset']:.3f}", signal["layer"], f"``{signal['name']}``", signal["direction"]]
            for signal in sorted(signals, key=lambda signal: (EDGES.index(signal["edge"]), signal["offset"],
                                                              natural(signal["name"])))]
    lines += table(["edge", "offset (um)", "layer", "pin", "direction"], rows)

    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge} {sum(1 for signal in signals if signal['edge'] == edge)}" for edge in EDGES)
    print(f"pin_table: {len(signals)} signal pins ({counts}), {len(supplies)} supply pins; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
