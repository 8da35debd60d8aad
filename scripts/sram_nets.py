#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

# SRAM pins lie on the west edge in R0 (DEF N) and on the east edge when mirrored (FN)
SRAM_WIDTH = 8.36
SRAM_PIN_HEIGHT = 21.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-pins", type=int, default=6)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        print(f"sram_nets: FAIL: {args.def_file} has no COMPONENTS or NETS section")
        return 1

    places = {}
    lanes = {}
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)"
    for match in re.finditer(pattern, components):
        name = match.group(1).replace("\\", "")
        x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
        if match.group(2).startswith("fakeram"):
            lane = re.search(r"g_lane\[(\d+)\]", name)
            if not lane:
                print(f"sram_nets: FAIL: no lane in the SRAM name {name}")
                return 1
            lanes[name] = int(lane.group(1))
            x += 0 if match.group(5) == "N" else SRAM_WIDTH
            y += SRAM_PIN_HEIGHT
        places[name] = (x, y)
    if not lanes:
        print(f"sram_nets: FAIL: no SRAM in {args.def_file}")
        return 1

    # each short net on an SRAM pin: the distance to its farthest other pin
    lengths = collections.defaultdict(list)
    for net in nets.split(";"):
        pins = [pin.replace("\\", "") for pin, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)]
        if len(pins) > args.max_pins:
            continue
        srams = [pin for pin in pins if pin in lanes]
        others = [places[pin] for pin in pins if pin in places and pin not in lanes]
        if not srams or not others:
            continue
        x, y = places[srams[0]]
        lengths[lanes[srams[0]]].append(max(abs(ox - x) + abs(oy - y) for ox, oy in others))

    print("lane  nets  mean_um  median_um  longest_um")
    for lane in sorted(lengths):
        values = sorted(lengths[lane])
        print(f"{lane:<5} {len(values):>4}  {sum(values) / len(values):7.1f}  {values[len(values) // 2]:9.1f}  {values[-1]:10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
