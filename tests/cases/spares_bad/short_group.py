#!/usr/bin/env python3
"""Copy the spare level's files with one spare cell of a group taken out.

The cell (the last NAND2x1 of the group by default) leaves the DEF's components and every net, the netlist
and the dont_touch list, so the group is short of one cell of that type and its numbering still runs from 0.

Usage: short_group.py --def DEF --netlist V --dont-touch LIST --places TSV --out DIR [--group NAME] [--type TYPE]
"""

import sys

from edits import DefCopy, NetlistCopy, arguments, check_spares, copy_list, copy_places, output_path, read_all


def main():
    parser = arguments(__doc__.splitlines()[0])
    parser.add_argument("--group", default="x05y03")
    parser.add_argument("--type", default="NAND2x1", choices=sorted(check_spares.MIX))
    options = parser.parse_args()
    _, view, _, netlist, _ = read_all(options)
    spare = "spare_%s_%s_%d" % (options.group, options.type, check_spares.MIX[options.type] - 1)
    if spare not in view.masters or spare not in netlist.masters:
        sys.exit("no %s in the DEF and the netlist" % spare)
    pins = sorted(pin for inst, pin in view.net_of if inst == spare)

    copy = DefCopy(options.def_file)
    copy.drop("COMPONENTS", [spare])
    copy.drop_connections([spare])
    copy.write(output_path(options, options.def_file))
    edits = NetlistCopy(options.netlist)
    edits.drop([spare])
    edits.write(output_path(options, options.netlist))
    copy_list(options.dont_touch, output_path(options, options.dont_touch), [spare])
    copy_places(options.places, output_path(options, options.places))
    print("%s taken out, with its pins %s" % (spare, ", ".join(pins) or "none"))


if __name__ == "__main__":
    main()
