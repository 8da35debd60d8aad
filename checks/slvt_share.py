#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import verilog_netlist

LIMIT_PERCENT = 25.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def cells_from_def(path):
    counts = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise verilog_netlist.NetlistError("unparsed component line: " + line.strip())
                counts[fields[2]] += 1
    raise verilog_netlist.NetlistError("no complete COMPONENTS section in " + path)


def cells_from_verilog(path, top):
    module = verilog_netlist.top_module(verilog_netlist.parse(path), top)
    return Counter(cell for cell, _ in module.instances.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--top")
    parser.add_argument("--worst", type=int, default=8)
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            counts = cells_from_def(args.design)
        else:
            counts = cells_from_verilog(args.design, args.top)
    except (OSError, verilog_netlist.NetlistError) as error:
        print("slvt_share FAIL: cannot read %s (%s)" % (args.design, error))
        return 1

    # Fill, tap and decap cells carry no logic, and the router's fill also
    # comes in SLVT, so they are left out. Macros are not standard cells.
    standard = Counter()
    physical = Counter()
    other = Counter()
    for cell, count in counts.items():
        if not STANDARD_CELL.search(cell):
            other[cell] += count
        elif PHYSICAL_ONLY.match(cell):
            physical[cell] += count
        else:
            standard[cell] += count
    unknown = [cell for cell in other if not cell.startswith("fakeram")]
    if unknown:
        print("slvt_share FAIL: %s holds cells of no known library: %s" % (args.design, ", ".join(sorted(unknown)[:8])))
        return 1
    total = sum(standard.values())
    if total == 0:
        print("slvt_share FAIL: no standard cells in " + args.design)
        return 1

    # seen to fail on tests/cases/checks/slvt_heavy.v (40%)
    slvt = Counter({cell: count for cell, count in standard.items() if cell.endswith("_SL")})
    share = 100.0 * sum(slvt.values()) / total
    print("slvt_share: %d standard cells, %d SLVT, %d fill, tap and decap cells left out, %d macros"
          % (total, sum(slvt.values()), sum(physical.values()), sum(other.values())))
    if slvt:
        print("slvt_share: most used SLVT cells " + ", ".join("%s %d" % item for item in slvt.most_common(args.worst)))
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print("slvt_share %s: %.2f%% SLVT cells in %s, limit %.0f%%" % (verdict, share, args.design, LIMIT_PERCENT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
