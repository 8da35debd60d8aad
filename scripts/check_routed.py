#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

# GDS layer numbers of the platform's layer map
GDS_LAYERS = {"M7": 70, "M8": 80, "M9": 90}
HIGH_LAYERS = ("M8", "M9")
SUPPLY_NETS = ("VDD", "VSS")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Check a routed DEF and its GDS for signals above M7 and for shapes on the reserved M7 tracks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--abstract", help="abstract LEF of the block")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="flow settings with the reserved track values")
    return parser.parse_args()


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    try:
        return (values["reserved_layer"], float(values["reserved_offset"]),
                float(values["reserved_pitch"]), float(values["reserved_width"]))
    except KeyError as missing:
        sys.exit(f"check_routed: {path} does not set {missing}")


def lef_via_layers(lef_file):
    layers = {}
    name = None
    with open(lef_file) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].add(words[1])
    return layers


def def_statements(def_file, sections):
    # (section, statement) for each '- NAME ... ;' statement of the sections asked for
    section = None
    statement = []
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) >= 2 and words[-1] == ";":
                    section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def high_signals(def_file, vias):
    # supplies are special nets and supply pins, every other net is a signal
    found = {}
    for section, words in def_statements(def_file, ("VIAS", "PINS", "NETS")):
        name = words[1]
        if section == "VIAS":
            layers = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[index + 1:index + 4])
                elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                    layers.add(words[index + 1])
            vias[name] = layers
        elif section == "PINS":
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            layers = {words[index + 1] for index, word in enumerate(words) if word == "LAYER"}
            if use not in ("POWER", "GROUND") and layers & set(HIGH_LAYERS):
                found[f"pin {name}"] = sorted(layers & set(HIGH_LAYERS))[0]
        else:
            for index, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words) \
                        and words[index + 1] in HIGH_LAYERS:
                    found[name] = words[index + 1]
                elif word in vias and vias[word] & set(HIGH_LAYERS):
                    found[name] = word
    return found


def reserved_region(die, dbu, offset, pitch, width):
    region = kdb.Region()
    x = die.left * dbu + offset
    while x < die.right * dbu:
        region.insert(kdb.Box(round((x - width / 2) / dbu), die.bottom, round((x + width / 2) / dbu), die.top))
        x += pitch
    return region


def layer_region(layout, cell, number):
    region = kdb.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            region.insert(cell.begin_shapes_rec(index))
    return region


def supply_region(layout, cell, number):
    region = kdb.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        for shape in cell.shapes(index).each():
            properties = dict(layout.properties(shape.prop_id)) if shape.prop_id else {}
            if properties.get(1) in SUPPLY_NETS:
                region.insert(shape.polygon)
    return region


def describe(region, dbu, limit=5):
    boxes = [f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})"
             for box in (polygon.bbox() for polygon in list(region.each_merged())[:limit])]
    return ", ".join(boxes)


def main():
    args = parse_arguments()
    layer, offset, pitch, width = read_settings(args.settings)
    failures = []

    vias = lef_via_layers(args.lef[0])
    high = high_signals(args.def_file, vias)
    print(f"check_routed: {len(high)} signal nets with wire, via or pin on M8 or M9 in the DEF")
    if high:
        failures.append(f"signals on M8 or M9: {', '.join(sorted(high)[:5])}")

    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    routed = kdb.Layout()
    routed.read(args.def_file, options)
    top = routed.top_cell()
    die = top.bbox()
    dbu = routed.dbu
    stripes = reserved_region(die, dbu, offset, pitch, width)
    print(f"check_routed: {stripes.count()} reserved {layer} tracks over the die")

    hits = layer_region(routed, top, GDS_LAYERS[layer]) & stripes
    print(f"check_routed: {hits.count()} shapes on reserved {layer} tracks in the DEF")
    if not hits.is_empty():
        failures.append(f"DEF shapes on reserved {layer} tracks: {describe(hits, dbu)}")

    if args.gds:
        stream = kdb.Layout()
        stream.read(args.gds)
        stream_top = stream.top_cell()
        scale = kdb.ICplxTrans(stream.dbu / dbu)
        stream_hits = layer_region(stream, stream_top, GDS_LAYERS[layer]).transformed(scale) & stripes
        print(f"check_routed: {stream_hits.count()} shapes on reserved {layer} tracks in the GDS")
        if not stream_hits.is_empty():
            failures.append(f"GDS shapes on reserved {layer} tracks: {describe(stream_hits, dbu)}")
        for name in HIGH_LAYERS:
            supplies = supply_region(routed, top, GDS_LAYERS[name])
            extra = layer_region(stream, stream_top, GDS_LAYERS[name]).transformed(scale) - supplies
            print(f"check_routed: {extra.count()} {name} shapes in the GDS outside the supply straps")
            if not extra.is_empty():
                failures.append(f"GDS {name} shapes outside the supply straps: {describe(extra, dbu)}")

    if args.abstract:
        shapes = kdb.Region()
        current = None
        with open(args.abstract) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    current = words[1]
                elif words[0] == "RECT" and current == layer:
                    x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
                    shapes.insert(kdb.Box(x1 + die.left, y1 + die.bottom, x2 + die.left, y2 + die.bottom))
        lef_hits = shapes & stripes
        print(f"check_routed: {lef_hits.count()} pin or obstruction shapes on reserved {layer} tracks in the abstract")
        if not lef_hits.is_empty():
            failures.append(f"abstract shapes on reserved {layer} tracks: {describe(lef_hits, dbu)}")
        uncovered = layer_region(routed, top, GDS_LAYERS[layer]) - shapes
        print(f"check_routed: {uncovered.count()} {layer} shapes of the layout that the abstract does not cover")
        if not uncovered.is_empty():
            failures.append(f"{layer} shapes outside the abstract: {describe(uncovered, dbu)}")

    for failure in failures:
        print(f"check_routed: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_routed: PASS")


if __name__ == "__main__":
    main()
