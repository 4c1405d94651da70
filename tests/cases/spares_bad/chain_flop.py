#!/usr/bin/env python3
"""Copy the spare level's files with a spare flop spliced into a scan chain between two chain flops.

The link is the nearest one to the spare flop where a chain flop's QN net drives the SI pin of the next chain
flop directly. The spare's SI moves from its tie net to that QN net, and the next flop's SI moves to a new net
(chain_splice) driven by the spare's QN, so the chain runs through the spare and stays whole.

Usage: chain_flop.py --def DEF --netlist V --dont-touch LIST --places TSV --out DIR [--group NAME]
"""

import sys

from edits import DefCopy, NetlistCopy, arguments, check_spares, copy_list, copy_places, output_path, read_all

SPLICE = "chain_splice"


def main():
    parser = arguments(__doc__.splitlines()[0])
    parser.add_argument("--group", default="x05y03")
    options = parser.parse_args()
    _, view, places, netlist, _ = read_all(options)
    spare = "spare_%s_SDFHx1_0" % options.group
    tie = "spare_%s_tie" % options.group
    if spare not in view.masters or spare not in netlist.masters:
        sys.exit("no %s in the DEF and the netlist" % spare)

    # the nearest direct link of a chain, the same in both views
    spares, _ = check_spares.spare_cells(view)
    chain_of, _, _ = check_spares.scan_nets(view, spares)
    x, y, _ = places[spare]
    links = []
    for (flop, pin), net in view.net_of.items():
        if pin != "QN" or flop in spares or not chain_of.get(net, "").startswith("the scan chain"):
            continue
        following = [inst for inst, load in view.connections[net]
                     if load == "SI" and inst not in spares and view.masters.get(inst, "").startswith("SDFH")]
        if len(following) != 1 or netlist.net_of.get((flop, "QN")) != net:
            continue
        if netlist.net_of.get((following[0], "SI")) != net:
            continue
        links.append((abs(places[flop][0] - x) + abs(places[flop][1] - y), flop, following[0], net))
    if not links:
        sys.exit("no direct chain link in the DEF")
    distance, flop, following, net = min(links)

    copy = DefCopy(options.def_file)
    copy.disconnect(tie, spare, "SI")
    copy.connect(net, spare, "SI")
    following_def = copy.disconnect(net, following, "SI")
    copy.add_net(SPLICE, [(spare, "QN"), (following_def, "SI")])
    copy.write(output_path(options, options.def_file))
    edits = NetlistCopy(options.netlist)
    edits.set_pin(spare, "SI", edits.pin(flop, "QN"))
    edits.set_pin(spare, "QN", SPLICE)
    edits.set_pin(following, "SI", SPLICE)
    edits.add_wire(SPLICE)
    edits.write(output_path(options, options.netlist))
    copy_list(options.dont_touch, output_path(options, options.dont_touch))
    copy_places(options.places, output_path(options, options.places))
    print("%s spliced into %s between %s and %s (%.1f um away): its SI on %s, its QN on %s"
          % (spare, chain_of[net], flop, following, distance, net, SPLICE))


if __name__ == "__main__":
    main()
