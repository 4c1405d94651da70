#!/usr/bin/env python3
"""Copy the level's files with two input pins of a used spare swapped, so it is connected otherwise than listed."""

import shutil
import sys

from edits import DefCopy, NetlistCopy, arguments, copy_list, copy_places, output_path, read_all


def main():
    parser = arguments(__doc__.splitlines()[0])
    parser.add_argument("--cell")
    options = parser.parse_args()
    if not options.used:
        sys.exit("--used is needed")
    lefs, view, _, netlist, _ = read_all(options)

    # two inputs of one used spare on different nets
    candidates = []
    for name, (_, _, _, pins) in sorted(options.used_cells.items()):
        if name not in view.masters or (options.cell and name != options.cell):
            continue
        inputs = [pin for pin in lefs[view.masters[name]].inputs if pin in pins]
        pairs = [(first, second) for first in inputs for second in inputs
                 if first < second and pins[first] != pins[second]]
        if pairs:
            candidates.append((name, pairs[0]))
    if not candidates:
        sys.exit("no used spare with two inputs on different nets")
    name, (first, second) = candidates[0]
    first_net, second_net = view.net_of.get((name, first)), view.net_of.get((name, second))
    if first_net is None or second_net is None or first_net == second_net:
        sys.exit("%s %s and %s are not on two nets in the DEF" % (name, first, second))

    copy = DefCopy(options.def_file)
    written = copy.disconnect(first_net, name, first)
    copy.disconnect(second_net, name, second)
    copy.connect(first_net, written, second)
    copy.connect(second_net, written, first)
    copy.write(output_path(options, options.def_file))
    edits = NetlistCopy(options.netlist)
    first_verilog, second_verilog = edits.pin(name, first), edits.pin(name, second)
    edits.set_pin(name, first, second_verilog)
    edits.set_pin(name, second, first_verilog)
    edits.write(output_path(options, options.netlist))
    copy_list(options.dont_touch, output_path(options, options.dont_touch))
    copy_places(options.places, output_path(options, options.places))
    shutil.copyfile(options.used, output_path(options, options.used))
    print("%s: %s moved to %s and %s to %s, against the list" % (name, first, second_net, second, first_net))


if __name__ == "__main__":
    main()
