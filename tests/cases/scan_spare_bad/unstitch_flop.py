#!/usr/bin/env python3
"""Copy a render engine DEF and netlist with one chain flop taken off its chain, and no spare mark.

The flop is the middle one of chain K. The first stage on the chain behind its QN (the next flop's SI,
or the buffer or inverter that leads to it) is moved to the flop's SI net, so the chain stays whole
without the flop, and the flop's SI pin is left open. The flop keeps its clock leaf, scan enable and
functional loads: it is on no chain and bears no tie mark, so both chain checks must fail on the copy.

Usage: unstitch_flop.py DEF NETLIST OUT_DEF OUT_NETLIST [--chain K]
"""

import argparse
import sys

from copies import (BUFFERS, INVERTERS, DefCopy, Netlist, NetlistCopy, def_loads, def_name, def_reaches,
                    read_def)
from scan_chains import trace


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("out_def")
    parser.add_argument("out_netlist")
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()

    # the flop and its successor on the chain, in the netlist
    netlist = Netlist(arguments.netlist)
    chain = trace(netlist, arguments.chain)
    if chain.problems or len(chain.flops) < 3:
        sys.exit(f"chain {arguments.chain} is not whole in {arguments.netlist}: {'; '.join(chain.problems)}")
    position = len(chain.flops) // 2
    flop, following = chain.flops[position], chain.flops[position + 1]
    scan_data, output = netlist.pin(flop, "SI"), netlist.pin(flop, "QN")
    stage = []
    for inst, pin in netlist.loads.get(output, []):
        master = netlist.master(inst)
        if pin == "SI" and inst == following:
            stage.append((inst, pin))
        elif pin == "A" and master.startswith(BUFFERS + INVERTERS) and netlist.pin(inst, "Y"):
            if any(end[1] == following for end in netlist.ends(netlist.pin(inst, "Y"))):
                stage.append((inst, pin))
    if len(stage) != 1:
        sys.exit(f"{flop}: {len(stage)} loads of its QN lead to {following}, not one")
    (inst, pin), = stage

    # the same flop and stage in the DEF
    _, _, components, _, nets = read_def(arguments.def_file)
    load_of = def_loads(nets, components)
    flop_def, following_def, inst_def = def_name(flop), def_name(following), def_name(inst)
    scan_data_def, output_def = load_of.get((flop_def, "SI")), load_of.get((flop_def, "QN"))
    if scan_data_def is None or output_def is None or (inst_def, pin) not in nets[output_def]:
        sys.exit(f"{flop_def} or its stage {inst_def} {pin} is not in the DEF as in the netlist")
    if inst_def != following_def and not def_reaches(load_of[(inst_def, "Y")], following_def, nets, components, load_of):
        sys.exit(f"{inst_def} does not lead to {following_def} in the DEF")

    copy = DefCopy(arguments.def_file)
    copy.move(flop_def, "SI", scan_data_def, None)
    copy.move(inst_def, pin, output_def, scan_data_def)
    copy.write(arguments.out_def)
    edits = NetlistCopy(netlist)
    edits.set(flop, "SI", None)
    edits.set(inst, pin, scan_data)
    edits.write(arguments.out_netlist)

    # the copy's chain is whole without the flop
    changed = trace(Netlist(arguments.out_netlist), arguments.chain)
    if changed.problems or flop in changed.flops or changed.length != chain.length - 1:
        sys.exit(f"chain {arguments.chain} of the copy is not whole without {flop}: {'; '.join(changed.problems)}")
    print(f"chain {arguments.chain}: {flop} taken off, flop {position + 1} of {len(chain.flops)}; "
          f"{inst} {pin} moved from its QN to its SI net {scan_data.strip()}, its SI left open")


if __name__ == "__main__":
    main()
