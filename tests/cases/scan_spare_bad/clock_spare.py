#!/usr/bin/env python3
"""Copy a render engine DEF and netlist with one spare flop clocked from a clock leaf, on no chain.

The spare flop is the first, by name, whose CLK, SE and SI pins are on one net driven by the L pin of a
TIELO cell (the spare mark). Its CLK pin is moved from that tie net to the clock leaf of the nearest
scan flop that is no spare, a net that drives register clock pins; SE, SI and D stay on the tie net. The
flop is then clocked, on no chain and no longer a spare by the mark, so both chain checks must fail.

With --pin SI the spare's SI pin alone is moved instead, to the scan enable net of that nearest flop, to show that
the mark needs all three pins on the tie net (a demonstration, not one of the bad cases).

Usage: clock_spare.py DEF NETLIST OUT_DEF OUT_NETLIST [--pin CLK|SI] [--flop NAME]
"""

import argparse
import sys

from copies import DefCopy, Netlist, NetlistCopy, def_loads, def_name, read_def, verilog_name
from scan_chains import OUTPUT_PINS

SCAN_FLOP = "SDFH"
TIE_LOW = "TIELO"
TARGET = {"CLK": "CLK", "SI": "SE"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("out_def")
    parser.add_argument("out_netlist")
    parser.add_argument("--pin", choices=sorted(TARGET), default="CLK")
    parser.add_argument("--flop", help="the spare flop, by its DEF name")
    arguments = parser.parse_args()

    # the spare flops of the netlist, by the mark
    netlist = Netlist(arguments.netlist)
    spares = sorted(name for name, (master, _) in netlist.cells.items()
                    if master.startswith(SCAN_FLOP) and netlist.tie_marked(name))
    if not spares:
        sys.exit(f"no scan flop of {arguments.netlist} bears the spare mark")
    spare = verilog_name(arguments.flop) if arguments.flop else spares[0]
    if spare not in spares:
        sys.exit(f"{spare} bears no spare mark in {arguments.netlist}")

    # the nearest scan flop that is no spare, in the DEF, and its net on the pin that replaces the tie
    _, _, components, _, nets = read_def(arguments.def_file)
    load_of = def_loads(nets, components)
    spare_def = def_name(spare)
    tie_def = load_of.get((spare_def, arguments.pin))
    driver = [(inst, pin) for inst, pin in nets.get(tie_def, []) if inst in components and pin == "L"]
    if spare_def not in components or not driver or not components[driver[0][0]][0].startswith(TIE_LOW):
        sys.exit(f"{spare_def} is not on a TIELO cell's net in the DEF")
    x, y = components[spare_def][1:3]
    spare_defs = {def_name(name) for name in spares}
    others = [(abs(entry[1] - x) + abs(entry[2] - y), name) for name, entry in components.items()
              if entry[0].startswith(SCAN_FLOP) and name not in spare_defs]
    if not others:
        sys.exit(f"no scan flop off the tie nets in {arguments.def_file}")
    distance, register = min(others)
    pin = TARGET[arguments.pin]
    net_def = load_of.get((register, pin))
    net = netlist.pin(verilog_name(register), pin)
    if net_def is None or net is None:
        sys.exit(f"{register} has no {pin} net in the DEF or the netlist")
    source = [f"{inst} {load}" for inst, load in nets[net_def] if inst in components and load in OUTPUT_PINS]
    if pin == "CLK":
        sinks = [inst for inst, load in nets[net_def] if load == "CLK" and inst in components]
        if len(sinks) < 2 or len(source) != 1:
            sys.exit(f"{net_def} drives {len(sinks)} register clock pins from {len(source)} drivers, not a clock leaf")

    copy = DefCopy(arguments.def_file)
    copy.move(spare_def, arguments.pin, tie_def, net_def)
    copy.write(arguments.out_def)
    edits = NetlistCopy(netlist)
    edits.set(spare, arguments.pin, net)
    edits.write(arguments.out_netlist)
    print(f"{spare_def}: {arguments.pin} moved from {tie_def} to {net_def} (driven by {', '.join(source) or 'a port'}), "
          f"the {pin} net of {register} {distance:.1f} um away; "
          f"{', '.join(p for p in ('CLK', 'SE', 'SI') if p != arguments.pin)} stay tied")


if __name__ == "__main__":
    main()
