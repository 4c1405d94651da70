#!/usr/bin/env python3
"""Plan the spare groups of a routed render engine and report the reach of every standard cell."""

import argparse
import re
import sys

from check_floorplan import lef_sizes

COLUMNS = 12
ROWS = 8
FREE_SHARE = 0.5
REACH = 20.0
BANK = "fakeregfile_128x64"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    rows = []
    for x, y, orient, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y = int(x) / units, int(y) / units
        rows.append((x, y, x + int(count) * int(step) / units))
    if not rows:
        sys.exit("spare places: no rows in %s" % path)

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("spare places: no COMPONENTS in %s" % path)
    cells = []
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)$", statement, re.S)
        if not match:
            sys.exit("spare places: cannot read component: %s" % statement[:120])
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit("spare places: no size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, int(x) / units, int(y) / units, width, height))
    if len(cells) != int(section.group(1)):
        sys.exit("spare places: read %d of %s components" % (len(cells), section.group(1)))
    return rows, cells


def row_share(rows, row_height, left, bottom, right, top):
    covered = 0.0
    for x0, y0, x1 in rows:
        width = min(x1, right) - max(x0, left)
        height = min(y0 + row_height, top) - max(y0, bottom)
        if width > 0 and height > 0:
            covered += width * height
    return covered / ((right - left) * (top - bottom))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.platform)
    if not sizes:
        sys.exit("spare places: no cell sizes under %s" % arguments.platform)
    rows, cells = read_def(arguments.def_file, sizes)
    row_height = sizes[next(master for _, master, *_ in cells if master.startswith("TAPCELL"))][1]

    # core from the rows
    core_left = min(x0 for x0, _, _ in rows)
    core_bottom = min(y0 for _, y0, _ in rows)
    core_right = max(x1 for _, _, x1 in rows)
    core_top = max(y0 for _, y0, _ in rows) + row_height
    width = (core_right - core_left) / COLUMNS
    height = (core_top - core_bottom) / ROWS

    # one group in each square whose rows are at least half free of macros and halos
    groups = []
    skipped = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            left = core_left + column * width
            bottom = core_bottom + row * height
            share = row_share(rows, row_height, left, bottom, left + width, bottom + height)
            name = "x%02dy%02d" % (column, row)
            if share >= FREE_SHARE:
                groups.append((name, "square", left + width / 2, bottom + height / 2, share))
            else:
                skipped.append((name, share))

    # one group in each pair channel, between a bank with its pins east and one with its pins west
    banks = [(x, y, master) for name, master, x, y, _, _ in cells if master == BANK]
    bank_width, bank_height = sizes[BANK]
    middle = (core_bottom + core_top) / 2
    channels = []
    for side in ("south", "north"):
        placed = sorted((x, y) for x, y, _ in banks if (y < middle) == (side == "south"))
        for (x0, y0), (x1, y1) in zip(placed, placed[1:]):
            gap = x1 - (x0 + bank_width)
            if gap > 1.0:
                channels.append((side, x0 + bank_width, x1, y0))
    if len(channels) != 8:
        sys.exit("spare places: found %d pair channels, expected 8" % len(channels))
    # A channel group stands at the centre of the channel cells that no square group reaches, since a
    # group at the channel's middle leaves the cells at its mouth on the core edge over the reach.
    logic = [cell for cell in cells if not cell[1].startswith(PHYSICAL) and cell[4] < 5]
    squares = list(groups)
    for index, (side, left, right, y) in enumerate(channels):
        name = "c%s%d" % (side[0], index % 4)
        inside = [(x + w / 2, b + h / 2) for _, _, x, b, w, h in logic
                  if left <= x + w / 2 < right and y <= b + h / 2 < y + bank_height]
        alone = [(x, b) for x, b in inside
                 if min(abs(x - gx) + abs(b - gy) for _, _, gx, gy, _ in squares) > REACH]
        if alone:
            centre_y = (min(b for _, b in alone) + max(b for _, b in alone)) / 2
        else:
            centre_y = y + bank_height / 2
        groups.append((name, "channel", (left + right) / 2, centre_y, len(alone)))

    # reach of every standard cell
    worst = (0.0, None, None)
    beyond = []
    for name, master, x, y, cell_width, cell_height in logic:
        centre_x, centre_y = x + cell_width / 2, y + cell_height / 2
        distance, group = min((abs(centre_x - gx) + abs(centre_y - gy), group) for group, _, gx, gy, _ in groups)
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > REACH:
            beyond.append((distance, name, group))

    with open(arguments.out, "w") as out:
        out.write("group\tkind\tx_um\ty_um\tshare_or_cells\n")
        for name, kind, x, y, share in groups:
            out.write("%s\t%s\t%.3f\t%.3f\t%s\n" % (name, kind, x, y, "%.2f" % share if kind == "square" else share))

    lines = [
        "core: %.3f x %.3f um, squares of %.3f x %.3f um" % (core_right - core_left, core_top - core_bottom, width, height),
        "groups: %d (%d squares, %d channels), %d squares left out" % (
            len(groups), sum(g[1] == "square" for g in groups), len(channels), len(skipped)),
        "left out: " + " ".join("%s (%.2f)" % entry for entry in skipped),
        "reach: %d standard cells, farthest %.2f um (%s from group %s), %d beyond %.0f um" % (
            len(logic), worst[0], worst[1], worst[2], len(beyond), REACH),
    ]
    for distance, name, group in sorted(beyond, reverse=True)[:20]:
        lines.append("  beyond: %s %.2f um from %s" % (name, distance, group))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    return 1 if beyond else 0


if __name__ == "__main__":
    sys.exit(main())
