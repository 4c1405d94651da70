#!/usr/bin/env python3
"""Copy the spare level's files with the Y output of a spare INVx2 on the signal net of a cell beside it.

The net is the one on the A input of the nearest cell that is no spare, on no scan chain and no clock net.
The INVx2 then drives a net that has a driver already, so the spare check must report its output as connected.

Usage: output_wired.py --def DEF --netlist V --dont-touch LIST --places TSV --out DIR [--group NAME]
"""

import sys

from edits import DefCopy, NetlistCopy, arguments, check_spares, copy_list, copy_places, output_path, read_all


def main():
    parser = arguments(__doc__.splitlines()[0])
    parser.add_argument("--group", default="x05y03")
    options = parser.parse_args()
    lefs, view, places, netlist, _ = read_all(options)
    spare = "spare_%s_INVx2_0" % options.group
    if spare not in view.masters or spare not in netlist.masters:
        sys.exit("no %s in the DEF and the netlist" % spare)

    # the nearest plain signal net on an A input
    spares, _ = check_spares.spare_cells(view)
    chain_of, _, _ = check_spares.scan_nets(view, spares)
    x, y, _ = places[spare]
    candidates = []
    for (inst, pin), net in view.net_of.items():
        if pin != "A" or inst in spares or net in chain_of or net in view.clock_nets:
            continue
        if (inst, pin) not in netlist.net_of or netlist.net_of[(inst, pin)] != net:
            continue
        candidates.append((abs(places[inst][0] - x) + abs(places[inst][1] - y), inst, net))
    if not candidates:
        sys.exit("no signal net on an A input in the DEF")
    distance, inst, net = min(candidates)

    copy = DefCopy(options.def_file)
    copy.connect(net, spare, "Y")
    copy.write(output_path(options, options.def_file))
    edits = NetlistCopy(options.netlist)
    edits.set_pin(spare, "Y", edits.pin(inst, "A"))
    edits.write(output_path(options, options.netlist))
    copy_list(options.dont_touch, output_path(options, options.dont_touch))
    copy_places(options.places, output_path(options, options.places))
    print("%s Y wired to net %s, the A input of %s %.1f um away" % (spare, net, inst, distance))


if __name__ == "__main__":
    main()
