#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "clock_pin_w", "total_w"]

# Rows of the breakdown: label, instance group, and the part of its power.
# "clock" is the clock pin's internal power, "rest" the other internal and
# switching power, "leakage" and "all" what they say, "specification" the
# specification's figure per SRAM on top of Liberty.
ROWS = [
    ("SRAM clock pins", "sram", "clock"),
    ("SRAM accesses", "sram", "rest"),
    ("SRAM leakage", "sram", "leakage"),
    ("SRAM, specification's figure", "sram", "specification"),
    ("clock buffers", "clock_buffer", "all"),
    ("clock inverters", "clock_inverter", "all"),
    ("clock gates", "clock_gate", "all"),
    ("register clock pins", "register", "clock"),
    ("register data", "register", "rest_leakage"),
    ("logic, lane look-ahead", "logic_lookahead", "all"),
    ("logic, lane loop", "logic_loop", "all"),
    ("logic, lane input/output", "logic_lane_io", "all"),
    ("logic, coder", "logic_coder", "all"),
    ("logic, packer", "logic_packer", "all"),
    ("logic, beat FIFO", "logic_fifo", "all"),
    ("logic, merge", "logic_merge", "all"),
    ("logic, register file and configuration", "logic_regfile", "all"),
    ("logic, reset tree", "logic_reset", "all"),
    ("logic, other", "logic_other", "all"),
    ("hold buffers", "hold_buffer", "all"),
    ("fanout copies", "fanout_copy", "all"),
    ("port buffers", "port_buffer", "all"),
    ("spares", "spare", "all"),
    ("fillers and taps", "physical", "all"),
]


class InputError(Exception):
    pass


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no instance table: {path}")
    groups = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: expected the header '{' '.join(COLUMNS)}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                internal, switching, leakage, clock, total = (float(field) for field in fields[3:])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: parts do not add up to the total")
            entry = groups.setdefault(fields[2], {"count": 0, "internal": 0.0, "switching": 0.0,
                                                  "leakage": 0.0, "clock": 0.0, "masters": {}})
            entry["count"] += 1
            entry["internal"] += internal
            entry["switching"] += switching
            entry["leakage"] += leakage
            entry["clock"] += clock
            entry["masters"][fields[1]] = entry["masters"].get(fields[1], 0) + 1
    known = {group for _, group, _ in ROWS}
    unknown = sorted(set(groups) - known)
    if unknown:
        raise InputError(f"{path}: groups without a row: {', '.join(unknown)}")
    return groups


def macro_figures(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no limits file: {path}")
    with path.open("rb") as handle:
        limits = tomllib.load(handle)
    return limits.get("power", {}).get("macro_mw", {})


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).rjust(width) if index else str(cell).ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="per-instance table of scripts/power_breakdown.tcl")
    parser.add_argument("--signoff-mw", type=float, required=True, help="sign-off's power_mw")
    parser.add_argument("--limits", required=True, help="sign-off limits with [power] macro_mw")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference, in percent")
    parser.add_argument("--warn-only", action="store_true", help="report a larger difference, exit 0")
    parser.add_argument("--out", help="reStructuredText file, else standard output")
    args = parser.parse_args()

    try:
        groups = read_table(args.table)
        figures = macro_figures(args.limits)
        srams = groups.get("sram", {"masters": {}})["masters"]
        missing = sorted(set(srams) - set(figures))
        if missing:
            raise InputError(f"{args.limits}: no [power] macro_mw for {', '.join(missing)}")
    except (InputError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1

    # rows
    empty = {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "clock": 0.0, "masters": {}}
    values = []
    for label, group, part in ROWS:
        entry = groups.get(group, empty)
        rest = entry["internal"] - entry["clock"] + entry["switching"]
        if part == "specification":
            added = sum(count * figures[master] for master, count in entry["masters"].items())
            dynamic, leakage = added * 1e-3, 0.0
        else:
            dynamic, leakage = {
                "all": (entry["internal"] + entry["switching"], entry["leakage"]),
                "clock": (entry["clock"], 0.0),
                "rest": (rest, 0.0),
                "rest_leakage": (rest, entry["leakage"]),
                "leakage": (0.0, entry["leakage"]),
            }[part]
        values.append((label, entry["count"], dynamic * 1e3, leakage * 1e3))

    total = sum(dynamic + leakage for _, _, dynamic, leakage in values)
    rows = [[label, f"{count:,}", f"{dynamic:.3f}", f"{leakage:.3f}", f"{dynamic + leakage:.3f}",
             f"{100 * (dynamic + leakage) / total:.1f}%"] for label, count, dynamic, leakage in values]
    rows.append(["total", f"{sum(entry['count'] for entry in groups.values()):,}",
                 f"{sum(value[2] for value in values):.3f}", f"{sum(value[3] for value in values):.3f}",
                 f"{total:.3f}", "100.0%"])
    lines = [
        f".. Generated by scripts/power_breakdown.py (make power-breakdown) from {Path(args.table).name}; do not edit.",
        "",
        f"Power by group in mW, from ``{Path(args.table).name}``. Leakage has a column of its own and",
        "is in no dynamic figure; the SRAM rows split one set of instances, as do the register rows,",
        "whose clock pin row holds internal power only. The SRAM figure of the specification",
        f"(``[power] macro_mw`` in ``{Path(args.limits).name}``) is counted as dynamic.",
        "",
    ]
    lines += table(["group", "instances", "dynamic", "leakage", "total", "share"], rows)
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    else:
        print(text)

    # against sign-off
    difference = 100 * (total - args.signoff_mw) / args.signoff_mw
    print(f"power_breakdown: total {total:.3f} mW, sign-off {args.signoff_mw:.3f} mW, difference {difference:+.2f}%")
    if abs(difference) > args.tolerance and not args.warn_only:
        print(f"power_breakdown: FAIL: more than {args.tolerance:g}% from sign-off", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
