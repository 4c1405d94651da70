#!/usr/bin/env python3
"""Copy the level's files with one used spare left out of the dont_touch list, as if its mark was not set again."""

import shutil
import sys

from edits import arguments, copy_list, copy_places, output_path, plain, read_all


def main():
    parser = arguments(__doc__.splitlines()[0])
    parser.add_argument("--cell")
    options = parser.parse_args()
    if not options.used:
        sys.exit("--used is needed")
    read_all(options)
    flops = sorted(name for name, (_, kind, _, _) in options.used_cells.items() if kind == "SDFHx1")
    name = options.cell or (flops + [None])[0]
    if name not in options.used_cells:
        sys.exit("%s is no used spare of the list" % name)
    with open(options.dont_touch) as handle:
        if name not in {plain(line) for line in handle if line.strip()}:
            sys.exit("%s is not dont_touch in %s already" % (name, options.dont_touch))

    shutil.copyfile(options.def_file, output_path(options, options.def_file))
    shutil.copyfile(options.netlist, output_path(options, options.netlist))
    copy_list(options.dont_touch, output_path(options, options.dont_touch), [name])
    copy_places(options.places, output_path(options, options.places))
    shutil.copyfile(options.used, output_path(options, options.used))
    print("%s left out of the dont_touch list" % name)


if __name__ == "__main__":
    main()
