#!/usr/bin/env python3
"""Print the sign-off file's feed points: the crossings of each net's M8 and M9 straps under its bumps."""
import argparse
import re
import sys


def read_def(path):
    units = None
    core = None
    stripes = {}
    net = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"feed points: no units in {path}")
    units = int(match.group(1))
    body = text.split("SPECIALNETS", 1)[1].split("END SPECIALNETS", 1)[0]
    for line in body.splitlines():
        start = re.match(r"- (\S+)", line.strip())
        if start:
            net = start.group(1)
            continue
        shape = re.search(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
        if not shape or net is None:
            continue
        layer, width, x0, y0, x1, y1 = shape.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        stripes.setdefault((net, layer), []).append((x0 / units, y0 / units, x1 / units, y1 / units))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)
    if not rows:
        sys.exit(f"feed points: no rows in {path}")
    core = (min(int(x) for x, _ in rows) / units, min(int(y) for _, y in rows) / units)
    return core, stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=20.0)
    parser.add_argument("--vdd-offset", type=float, default=20.0)
    parser.add_argument("--vss-offset", type=float, default=0.0)
    args = parser.parse_args()

    core, stripes = read_def(args.def_file)
    half = args.pad / 2.0
    for net, offset in (("VDD", args.vdd_offset), ("VSS", args.vss_offset)):
        verticals = stripes.get((net, "M9"), [])
        horizontals = stripes.get((net, "M8"), [])
        if not verticals or not horizontals:
            sys.exit(f"feed points: no M8 or M9 straps of {net}")
        top = max(max(y0, y1) for _, y0, _, y1 in verticals)
        right = max(max(x0, x1) for x0, _, x1, _ in horizontals)
        points = []
        column = 0
        while core[0] + offset + column * args.pitch - half <= right:
            bump_x = core[0] + offset + column * args.pitch
            row = 0
            while core[1] + offset + row * args.pitch - half <= top:
                bump_y = core[1] + offset + row * args.pitch
                for x0, y0, x1, y1 in verticals:
                    if abs(x0 - bump_x) > half:
                        continue
                    for hx0, hy0, hx1, hy1 in horizontals:
                        if abs(hy0 - bump_y) > half:
                            continue
                        if min(y0, y1) <= hy0 <= max(y0, y1) and min(hx0, hx1) <= x0 <= max(hx0, hx1):
                            points.append((x0, hy0))
                row += 1
            column += 1
        if not points:
            sys.exit(f"feed points: no bump of {net} meets its straps")
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(set(points)))
        print(f"sources.{net} = [{body}]")


if __name__ == "__main__":
    main()
