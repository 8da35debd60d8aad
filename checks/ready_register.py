#!/usr/bin/env python3
import argparse
import re
import sys

import verilog_netlist

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^BUF")


def fail(message):
    print("ready FAIL: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="smp_ready of every lane comes from a register through its port buffer alone")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="eukelade4")
    parser.add_argument("--port", default="smp_ready")
    args = parser.parse_args()

    try:
        module = verilog_netlist.top_module(verilog_netlist.parse(args.netlist), args.top)
    except (OSError, verilog_netlist.NetlistError) as error:
        fail("cannot read the netlist %s (%s)" % (args.netlist, error))

    if args.port not in module.directions or module.directions[args.port][0] != "output":
        fail("no output %s in %s" % (args.port, args.top))
    width = module.directions[args.port][1]

    # one driver for each net, aliases followed to the port's own name
    alias = {}
    for left, right in module.aliases:
        if isinstance(left, str) and isinstance(right, str):
            alias[right] = left
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and isinstance(net, str):
                drivers.setdefault(alias.get(net, net), []).append((name, cell, pin))
    inputs = {}
    for name, (cell, pins) in module.instances.items():
        inputs[name] = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and isinstance(net, str)]

    faults = []
    for bit in range(width):
        port = "%s[%d]" % (args.port, bit) if width > 1 else args.port
        driven = drivers.get(port, [])
        if len(driven) != 1:
            faults.append("%s has %d drivers" % (port, len(driven)))
            continue
        buffer, cell, _ = driven[0]
        if not BUFFER.match(cell) or len(inputs[buffer]) != 1:
            faults.append("%s is driven by %s (%s), not by a port buffer" % (port, buffer, cell))
            continue
        source = drivers.get(inputs[buffer][0], [])
        if len(source) != 1 or not REGISTER.match(source[0][1]):
            names = ", ".join("%s (%s)" % (name, cell) for name, cell, _ in source) or "nothing"
            faults.append("%s: its buffer %s is driven by %s, not by a register" % (port, buffer, names))
            continue
        register, cell, pin = source[0]
        print("ready: %s <- %s (%s) <- %s/%s (%s)" % (port, buffer, driven[0][1], register, pin, cell))
    if faults:
        fail("; ".join(faults))
    print("ready PASS: each of the %d bits of %s comes from a register through its port buffer alone, %s"
          % (width, args.port, args.netlist))


if __name__ == "__main__":
    main()
