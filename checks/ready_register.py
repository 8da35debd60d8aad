#!/usr/bin/env python3
import argparse
import re
import sys

import verilog_netlist

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^BUF")
REPEATER = re.compile(r"^(BUF|INV)")


def fail(message):
    print("ready FAIL: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="smp_ready of every lane comes from a register through its port buffer, "
                                     "and between the two through buffers and inverters alone")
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
        # back from the port buffer through repeaters, which a register with
        # only an inverted output and the repair put there, to the register;
        # the polarity is the equivalence proofs' to judge
        chain = []
        source = drivers.get(inputs[buffer][0], [])
        while len(source) == 1 and REPEATER.match(source[0][1]) and len(inputs[source[0][0]]) == 1 \
                and len(chain) < 16:
            chain.append(source[0])
            source = drivers.get(inputs[source[0][0]][0], [])
        if len(source) != 1 or not REGISTER.match(source[0][1]):
            names = ", ".join("%s (%s)" % (name, cell) for name, cell, _ in source) or "nothing"
            faults.append("%s: its buffer %s is driven by %s, not by a register%s"
                          % (port, buffer, names, " or repeaters from one" if chain else ""))
            continue
        register, cell, pin = source[0]
        between = "".join(" <- %s (%s)" % (name, kind) for name, kind, _ in chain)
        print("ready: %s <- %s (%s)%s <- %s/%s (%s)" % (port, buffer, driven[0][1], between, register, pin, cell))
    if faults:
        fail("; ".join(faults))
    print("ready PASS: each of the %d bits of %s comes from a register through its port buffer, "
          "with only buffers and inverters between the two, %s" % (width, args.port, args.netlist))


if __name__ == "__main__":
    main()
