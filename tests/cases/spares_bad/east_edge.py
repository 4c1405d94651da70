#!/usr/bin/env python3
"""Copy the spare level's files without the groups of the east edge, to show the reach failing.

Every group planned in the east column of the core's 12 columns goes, and if every standard cell is still within
reach, so do the channel groups nearest the east edge (one in each bank row). The groups leave the DEF (cells and
tie nets), the netlist, the dont_touch list and the planned places, and the cells then beyond reach are listed.

Usage: east_edge.py --def DEF --netlist V --dont-touch LIST --places TSV --out DIR
"""

import re
import sys

from edits import DefCopy, NetlistCopy, arguments, check_spares, copy_list, copy_places, output_path, read_all

COLUMNS = 12
ROW_HEIGHT = 0.27


def beyond(view, places, lefs, spares, removed):
    kept = {name: entry for name, entry in spares.items() if entry[0] not in removed}
    centres = check_spares.group_centres(kept, view, places, lefs)
    cells = [cell for cell in check_spares.standard_cells(view, places, lefs) if cell[0] not in spares or cell[0] in kept]
    misses, summary, _ = check_spares.check_reach(cells, centres)
    return misses, summary


def main():
    options = arguments(__doc__.splitlines()[0]).parse_args()
    lefs, view, places, netlist, planned = read_all(options)
    copy = DefCopy(options.def_file)

    # core and its east column, from the rows
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", copy.text, re.M).group(1))
    rows = [(int(x) / units, int(y) / units, int(x) / units + int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", copy.text, re.M)]
    if not rows:
        sys.exit("no rows in %s" % options.def_file)
    left, right = min(row[0] for row in rows), max(row[2] for row in rows)
    middle = (min(row[1] for row in rows) + max(row[1] for row in rows) + ROW_HEIGHT) / 2
    east = left + (COLUMNS - 1) * (right - left) / COLUMNS
    removed = {group for group, (kind, x, _) in planned.items() if kind == "square" and x >= east}
    if not removed:
        sys.exit("no square group planned east of x %.3f um" % east)

    spares, _ = check_spares.spare_cells(view)
    misses, summary = beyond(view, places, lefs, spares, removed)
    if not misses:
        for south in (True, False):
            channels = [(x, group) for group, (kind, x, y) in planned.items() if kind == "channel" and (y < middle) == south]
            if channels:
                removed.add(max(channels)[1])
        misses, summary = beyond(view, places, lefs, spares, removed)

    names = sorted(name for name, entry in spares.items() if entry[0] in removed)
    ties = ["spare_%s_tie" % group for group in sorted(removed)]
    copy.drop("COMPONENTS", names)
    copy.drop_connections(names)
    copy.drop("NETS", [net for net in ties if net in view.connections])
    copy.write(output_path(options, options.def_file))
    edits = NetlistCopy(options.netlist)
    edits.drop([name for name in names if name in netlist.masters])
    edits.drop_wires(ties)
    edits.write(output_path(options, options.netlist))
    copy_list(options.dont_touch, output_path(options, options.dont_touch), names)
    copy_places(options.places, output_path(options, options.places), removed)

    print("east column from x %.3f um: groups %s taken out (%d cells)" % (east, " ".join(sorted(removed)), len(names)))
    print(summary)
    for miss in misses:
        print("  " + miss)


if __name__ == "__main__":
    main()
