#!/usr/bin/env python3
"""Deliberate test bugs written into a copy of a built DEF or netlist."""
import argparse
import re
import sys
from pathlib import Path


def pin_to_north(path, pin):
    # the pin keeps its layer and shape, and its centre moves to the middle of the north edge
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = text.find("- %s + NET " % pin, text.find("\nPINS "))
    if not die or start < 0:
        sys.exit("fault: no DIEAREA or no pin %s in %s" % (pin, path))
    end = text.find(";", start)
    statement = text[start:end + 1]
    half_height = max(abs(int(value)) for value in re.search(r"\+ LAYER \S+ \( \S+ (\S+) \) \( \S+ (\S+) \)", statement).groups())
    x = (int(die.group(1)) + int(die.group(3))) // 2
    y = int(die.group(4)) - half_height
    moved = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", "+ PLACED ( %d %d ) N" % (x, y), statement)
    Path(path).write_text(text[:start] + moved + text[end + 1:])
    print("fault: %s placed at (%d, %d) on the north edge" % (pin, x, y))


def lvt_to_slvt(path, every):
    # every n-th LVT logic cell becomes its SLVT twin; fill, taps and decaps stay
    lines = Path(path).read_text().split("\n")
    inside = False
    count = swapped = 0
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and fields[2].endswith("_ASAP7_75t_L") \
                    and not re.match(r"(FILLER|TAPCELL|DECAP)", fields[2]):
                count += 1
                if count % every == 0:
                    lines[number] = line.replace(" %s " % fields[2], " %s " % (fields[2][:-1] + "SL"), 1)
                    swapped += 1
    Path(path).write_text("\n".join(lines))
    print("fault: %d of %d LVT logic cells swapped to SLVT" % (swapped, count))


def invert_output(path, port):
    # the buffer that drives the port becomes an inverter of the same strength
    text = Path(path).read_text()
    match = re.search(r"\bBUFx(\d+\w*)_ASAP7_75t_(L|SL)\s+(\S+)\s*\(\s*\.A\(\S+\),\s*\.Y\(%s\)\);" % re.escape(port), text)
    if not match:
        sys.exit("fault: no buffer drives %s in %s" % (port, path))
    Path(path).write_text(text[:match.start()] + "INVx" + text[match.start() + 4:])
    print("fault: %s drives %s as an inverter" % (match.group(3), port))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["pin_to_north", "lvt_to_slvt", "invert_output"])
    parser.add_argument("path")
    parser.add_argument("--pin", default="smp_data[0]")
    parser.add_argument("--port", default="cmp_valid")
    parser.add_argument("--every", type=int, default=2)
    args = parser.parse_args()
    if args.kind == "pin_to_north":
        pin_to_north(args.path, args.pin)
    elif args.kind == "lvt_to_slvt":
        lvt_to_slvt(args.path, args.every)
    else:
        invert_output(args.path, args.port)


if __name__ == "__main__":
    main()
