#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS and merge the cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells without a layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def used_vias(def_file):
    # names that follow a point on the nets' routing are vias, signal and supply
    keywords = {"NEW", "RECT", "MASK", "DO", "VIRTUAL", "STYLE", "SHAPE"}
    used = set()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                inside = True
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                inside = False
            elif inside:
                used.update(name for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", line) if name not in keywords)
    return used


def main():
    args = parse_arguments()

    # The technology file's LEF paths count from the DEF's folder, and a DEF read
    # from elsewhere silently loses its vias, so the LEFs are given here in full.
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # Via cells stay from the DEF. Every other cell is emptied and takes its
    # shapes from the cell libraries, so the GDS holds the kit's own layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # only the top cell and what it instantiates
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if allow and allow.match(cell.name):
                print(f"gds_merge: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"gds_merge: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds_merge: orphan cell {cell.name}")
            errors += 1

    # Every via that the DEF places must come through as a drawn via cell. A
    # via that KLayout cannot resolve is dropped with a warning only.
    vias = used_vias(args.def_file)
    missing = sorted(name for name in vias
                     if merged.cell(f"VIA_{name}") is None or merged.cell(f"VIA_{name}").is_empty())
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"gds_merge: {instances} instances in {args.top}, {len(vias)} via kinds placed in the DEF")
    if missing:
        print(f"gds_merge: {len(missing)} via kinds have no layout in the stream: {', '.join(missing[:5])}")
        errors += 1

    merged.write(args.out)
    print(f"gds_merge: wrote {args.out}")
    if errors:
        sys.exit(f"gds_merge: {errors} errors")


if __name__ == "__main__":
    main()
