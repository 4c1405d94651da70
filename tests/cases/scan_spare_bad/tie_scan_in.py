#!/usr/bin/env python3
"""Copy the changed level's DEF and netlist with the used spare flop's SI left on its group's tie net."""

import argparse
import sys

from copies import DefCopy, Netlist, NetlistCopy, def_loads, read_def, verilog_name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("out_def")
    parser.add_argument("out_netlist")
    parser.add_argument("--used", required=True)
    arguments = parser.parse_args()

    with open(arguments.used) as handle:
        rows = [line.split("\t") for line in handle.read().splitlines()[1:]]
    flops = sorted((fields[1], fields[0]) for fields in rows if len(fields) > 2 and fields[2] == "SDFHx1")
    if not flops:
        sys.exit(f"no used SDFHx1 in {arguments.used}")
    flop, group = flops[0]
    tie = f"spare_{group}_tie"

    _, _, components, _, nets = read_def(arguments.def_file)
    load_of = def_loads(nets, components)
    scan_data = load_of.get((flop, "SI"))
    if flop not in components or scan_data is None or tie not in nets or scan_data == tie:
        sys.exit(f"{flop} has no SI off {tie} in the DEF")
    netlist = Netlist(arguments.netlist)
    name = verilog_name(flop)
    if name not in netlist.cells or netlist.pin(name, "SI") is None:
        sys.exit(f"{flop} has no SI in the netlist")

    copy = DefCopy(arguments.def_file)
    copy.move(flop, "SI", scan_data, tie)
    copy.write(arguments.out_def)
    edits = NetlistCopy(netlist)
    edits.set(name, "SI", tie)
    edits.write(arguments.out_netlist)
    print(f"{flop}: SI moved from {scan_data} back to {tie}; CLK, SE, D and QN kept")


if __name__ == "__main__":
    main()
