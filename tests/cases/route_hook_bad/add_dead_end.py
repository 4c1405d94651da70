#!/usr/bin/env python3
"""Deliberate test bug: one dangling wire added to a trimmed net of the final DEF, away from its stubs.

A wire of the given layer on the first net of the stub list that has one is lengthened by 0.2 um past an end
that lies on no stub, so that its new end reaches nothing. The route check must fail on that dead end."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_route import on_stub, read_stubs  # noqa: E402
from splice_nets import name_of, net_statements  # noqa: E402
from trim_nets import parse_items, via_layers  # noqa: E402

LENGTH = 200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--layer", required=True, choices=["M2", "M3", "M4", "M5"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--where", required=True, help="file that names the net, the layer and the added wire's ends in um")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    stubs = read_stubs(Path(arguments.stubs))
    defined = via_layers(text)
    match, statements = net_statements(text, arguments.def_file)

    def on(layer, x, y, wires):
        return any(wire[0] == layer and min(wire[1], wire[3]) <= x <= max(wire[1], wire[3])
                   and min(wire[2], wire[4]) <= y <= max(wire[2], wire[4]) for wire in wires)

    for number, statement in enumerate(statements):
        net = name_of(statement)
        if net not in stubs:
            continue
        _, items = parse_items(statement, defined)
        wires = [(layer,) + data for kind, layer, data, _, _ in items if kind == "wire"]
        for layer, x1, y1, x2, y2 in wires:
            if layer != arguments.layer or (x1, y1) == (x2, y2):
                continue
            step_x = LENGTH * ((x2 > x1) - (x2 < x1))
            step_y = LENGTH * ((y2 > y1) - (y2 < y1))
            tip = (x2 + step_x, y2 + step_y)
            end = (x2 / scale, y2 / scale) * 2
            if on_stub(layer, end, stubs[net]) or on(layer, *tip, wires):
                continue
            added = "\n      NEW %s ( %d %d ) ( %d %d ) ;\n" % (layer, x2, y2, tip[0], tip[1])
            statements[number] = statement.rstrip().rstrip(";").rstrip() + added
            section = "NETS %d ;\n%sEND NETS" % (len(statements), "".join(statements))
            with open(arguments.out, "w") as out:
                out.write(text[:match.start()] + section + text[match.end():])
            with open(arguments.where, "w") as out:
                out.write("%s %s %.4f %.4f %.4f %.4f\n" % (net, layer, x2 / scale, y2 / scale, tip[0] / scale, tip[1] / scale))
            print("dead end added on %s %s at (%.4f, %.4f)" % (net, layer, tip[0] / scale, tip[1] / scale))
            return 0
    sys.exit("add dead end: no wire on %s of a stubbed net ends away from its stubs" % arguments.layer)


if __name__ == "__main__":
    sys.exit(main())
