#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

# SRAM pins lie on the west edge in R0 (DEF N) and on the east edge when mirrored (FN)
SRAM_WIDTH = 8.36
SRAM_HEIGHT = 42.0
SRAM_PIN_HEIGHT = 21.0
LOOP_REGISTER = re.compile(r"g_lane\[(\d+)\]\..*loop[./](stage[1-8]_|g_west)")


def edge_distance(point, edge):
    x, y = point
    edge_x, bottom = edge
    return abs(x - edge_x) + max(bottom - y, 0, y - bottom - SRAM_HEIGHT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-pins", type=int, default=6)
    parser.add_argument("--loop", action="store_true")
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
    edges = collections.defaultdict(list)
    loop_registers = collections.defaultdict(list)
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
            edges[lanes[name]].append((x, y))
            y += SRAM_PIN_HEIGHT
        elif match.group(2).startswith(("SDF", "DFF")):
            loop = LOOP_REGISTER.search(name)
            if loop:
                loop_registers[int(loop.group(1))].append((x, y))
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

    # each loop stage register: the distance to the nearer pin edge of its lane's SRAM pair
    if args.loop:
        print()
        print("lane  registers  mean_um  worst_um  centres_um")
        for lane in sorted(edges):
            points = loop_registers.get(lane)
            if not points:
                print(f"sram_nets: FAIL: no loop stage register in lane {lane}")
                return 1
            values = [min(edge_distance(point, edge) for edge in edges[lane]) for point in points]
            loop_x = sum(x for x, _ in points) / len(points)
            loop_y = sum(y for _, y in points) / len(points)
            pair_x = sum(x for x, _ in edges[lane]) / len(edges[lane])
            pair_y = sum(y for _, y in edges[lane]) / len(edges[lane]) + SRAM_HEIGHT / 2
            centres = abs(loop_x - pair_x) + abs(loop_y - pair_y)
            print(f"{lane:<5} {len(values):>9}  {sum(values) / len(values):7.1f}  {max(values):8.1f}  {centres:10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
