#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_models
import verilog_netlist

CHAINS = {"clk": 15, "hclk": 1}
EXTRA_CYCLES = 200


def fail(message):
    print("scan_shift FAIL: " + message)
    sys.exit(1)


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("0", "1"):
                fail("%s line %d not understood: %s" % (path, number, line.strip()))
            chain, position, name, clock, inverted = int(fields[0]), int(fields[1]), fields[2], fields[3], int(fields[4])
            if position != len(chains[chain]):
                fail("%s line %d: chain %d position %d out of order" % (path, number, chain, position))
            chains[chain].append((name, clock, inverted))
    return chains


def repeater_sinks(module, kinds):
    sinks = defaultdict(list)
    for name, (cell, pins) in module.instances.items():
        if kinds.get(cell) in ("buffer", "inverter"):
            sinks[pins.get("A")].append((pins.get("Y"), kinds[cell] == "inverter"))
    for left, right in module.aliases:
        sinks[right].append((left, False))
    return sinks


def trace_to_port(sinks, net, port, inverted=0, depth=0):
    # inversions on the way from the last flop to scan_out, through buffers and inverters
    if net == port:
        return [inverted]
    if depth > 32:
        return []
    found = []
    for output, inverting in sinks.get(net, []):
        found += trace_to_port(sinks, output, port, inverted ^ inverting, depth + 1)
    return found


def bypass_first_flop(netlist_text, names, chain, path):
    # The second flop's scan input is moved to the chain's input net, so that the
    # first flop drops out of the chain. The shift was seen to fail on chain 3
    # with this fault (90 of 201 bits wrong).
    second = names[1]
    escaped = "\\" + second + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", second) else second + " "
    start = netlist_text.find(" " + escaped)
    if start < 0:
        fail("fault: %s not found in the netlist text" % second)
    pin = netlist_text.find(".SI(", start)
    end = netlist_text.find(")", pin)
    with open(path, "w") as handle:
        handle.write(netlist_text[:pin] + ".SI(scan_in[%d]" % chain + netlist_text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="eukelade")
    parser.add_argument("--fault", choices=["bypass"], help="shift through a copy with the first flop of chain 3 bypassed")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_shift_tb.sv", "files.f"):
        (out / stale).unlink(missing_ok=True)

    try:
        netlist_text = Path(args.netlist).read_text()
        module = verilog_netlist.top_module(verilog_netlist.parse(args.netlist), args.top)
    except (OSError, verilog_netlist.NetlistError) as error:
        fail("cannot read the netlist %s (%s)" % (args.netlist, error))
    if not Path(args.chains).is_file():
        fail("no chain list " + args.chains)
    chains = read_chains(args.chains)

    # chain count and clocks
    expected = [clock for clock, count in CHAINS.items() for _ in range(count)]
    if sorted(chains) != list(range(len(expected))):
        fail("%d chains in %s, %d expected" % (len(chains), args.chains, len(expected)))
    for chain, clock in enumerate(expected):
        clocks = {entry[1] for entry in chains[chain]}
        if clocks != {clock}:
            fail("chain %d holds flops of %s, expected %s only" % (chain, " ".join(sorted(clocks)), clock))

    # cell models from the Liberty functions
    used = sorted({cell for cell, _ in module.instances.values()})
    standard = [cell for cell in used if re.search(r"_ASAP7_75t_(L|SL|R)$", cell)]
    macros = [cell for cell in used if cell not in standard]
    if macros != ["fakeram7_256x32"]:
        fail("unexpected macros or unknown cells: " + ", ".join(macros))
    try:
        cells = liberty_models.read_cells(args.liberty, set(standard))
        physical = [cell for cell in standard if cell not in cells and re.match(r"(FILLER|TAPCELL|DECAP)", cell)]
        missing = [cell for cell in standard if cell not in cells and cell not in physical]
        if missing:
            fail("no Liberty model for " + ", ".join(missing))
        models = "".join(liberty_models.verilog_model(cells[cell]) for cell in standard if cell in cells)
        models += "".join("module %s ();\nendmodule\n" % cell for cell in physical)
    except liberty_models.LibertyError as error:
        fail("cell models: %s" % error)
    (out / "cells.v").write_text("`timescale 1ns / 1ps\n\n" + models)
    kinds = {cell: liberty_models.repeater_kind(cells[cell]) for cell in standard if cell in cells}

    # scan flops: every one on exactly one chain
    listed = {entry[0] for entries in chains.values() for entry in entries}
    scan_flops = {name for name, (cell, pins) in module.instances.items() if "SI" in pins}
    total = sum(len(entries) for entries in chains.values())
    if len(listed) != total:
        fail("a flop is listed twice in " + args.chains)
    if listed != scan_flops:
        fail("%d scan flops of the netlist are on no chain, %d listed flops are not in the netlist"
             % (len(scan_flops - listed), len(listed - scan_flops)))

    # expected polarity: QN of every flop, listed inverters, and the tail to scan_out
    sinks = repeater_sinks(module, kinds)
    lengths = []
    inversions = []
    for chain in range(len(expected)):
        entries = chains[chain]
        _, last_pins = module.instances[entries[-1][0]]
        tail = trace_to_port(sinks, last_pins.get("QN"), "scan_out[%d]" % chain)
        if len(tail) != 1:
            fail("chain %d: the QN of its last flop does not reach scan_out[%d] through buffers and inverters" % (chain, chain))
        lengths.append(len(entries))
        inversions.append((len(entries) + sum(entry[2] for entry in entries) + tail[0]) % 2)

    netlist = Path(args.netlist).resolve()
    if args.fault == "bypass":
        netlist = (out / "bypass.v").resolve()
        bypass_first_flop(netlist_text, [entry[0] for entry in chains[3]], 3, netlist)

    # ports of the testbench
    declarations = []
    for port in module.ports:
        direction, width = module.directions[port]
        declarations.append("  logic %s%s;" % ("[%d:0] " % (width - 1) if width > 1 else "", port))
    cycles = max(lengths) + EXTRA_CYCLES
    clk_chains = [chain for chain, clock in enumerate(expected) if clock == "clk"]
    hclk_chains = [chain for chain, clock in enumerate(expected) if clock == "hclk"]
    template = Path(__file__).with_name("scan_shift_tb.sv").read_text()
    testbench = (template
                 .replace("__PORTS__", "\n".join(declarations))
                 .replace("__TOP__", args.top)
                 .replace("__CHAINS__", str(len(expected)))
                 .replace("__CYCLES__", str(cycles))
                 .replace("__LENGTHS__", ", ".join(map(str, lengths)))
                 .replace("__INVERTED__", ", ".join(map(str, inversions)))
                 .replace("__DOMAINS__", ", ".join("1" if clock == "hclk" else "0" for clock in expected))
                 .replace("__NETLIST__", str(args.netlist) + (" with chain 3 bypassing its first flop" if args.fault else "")))
    (out / "scan_shift_tb.sv").write_text(testbench)
    sram_model = Path(__file__).resolve().parent.parent / "rtl_models" / "fakeram7_256x32.sv"
    (out / "files.f").write_text("\n".join([str((out / "cells.v").resolve()), str(sram_model), str(netlist),
                                            str((out / "scan_shift_tb.sv").resolve())]) + "\n")
    print("scan_shift: %d chains (%d clk, %d hclk), %d flops, %d to %d a chain, %d cell models, %d shift cycles"
          % (len(expected), len(clk_chains), len(hclk_chains), total, min(lengths), max(lengths), len(standard), cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
