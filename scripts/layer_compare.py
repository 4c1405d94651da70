#!/usr/bin/env python3
"""Signal wiring of two DEFs of one design compared layer by layer."""

import argparse
import re
import sys
from collections import defaultdict

from splice_nets import name_of, net_statements
from trim_nets import Unreadable, parse_items, via_layers


def shapes(path):
    """Each layer's wire segments and each cut layer's vias, as sets of (net, geometry)."""
    text = open(path).read()
    defined = via_layers(text)
    _, statements = net_statements(text, path)
    wires = defaultdict(set)
    vias = defaultdict(set)
    for statement in statements:
        name = name_of(statement)
        try:
            _, items = parse_items(statement, defined)
        except Unreadable as problem:
            sys.exit("layer compare: %s: %s: %s" % (path, name, problem))
        for kind, layer, data, text_, _ in items:
            if kind == "wire":
                x1, y1, x2, y2 = data
                wires[layer].add((name, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif kind == "via":
                bottom, top = data[3]
                vias["V%s" % bottom[1:]].add((name, data[0], data[1], data[2]))
            else:
                wires[layer].add((name, "rect") + data + (text_,))
    return wires, vias


def length(segments):
    return sum(s[3] - s[1] + s[4] - s[2] for s in segments if s[1] != "rect") / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--hold", default="", help="layers that must not change, such as 'V5 M6 V6 M7'")
    arguments = parser.parse_args()

    start_wires, start_vias = shapes(arguments.start)
    final_wires, final_vias = shapes(arguments.final)
    held = arguments.hold.split()
    for layer in held:
        if not re.fullmatch(r"[MV][1-9]", layer):
            sys.exit("layer compare: %s is no metal or cut layer" % layer)
    # a held layer that carries no signal wiring in either DEF is listed as empty
    layers = sorted(set(start_wires) | set(final_wires) | set(start_vias) | set(final_vias) | set(held),
                    key=lambda layer: (int(layer[1:]), layer[0] == "M"))

    print("layer\tstart\tfinal\tremoved\tadded\tnets")
    changed = []
    for layer in layers:
        if layer.startswith("V"):
            start, final = start_vias[layer], final_vias[layer]
            removed, added = start - final, final - start
            row = (layer, "%d vias" % len(start), "%d vias" % len(final), "%d" % len(removed), "%d" % len(added))
        else:
            start, final = start_wires[layer], final_wires[layer]
            removed, added = start - final, final - start
            row = (layer, "%.3f um" % length(start), "%.3f um" % length(final), "%.3f um" % length(removed),
                   "%.3f um" % length(added))
        nets = sorted({shape[0] for shape in removed | added})
        print("\t".join(row + ("%d" % len(nets),)))
        if layer in held and (removed or added):
            changed.append((layer, nets))
    for layer, nets in changed:
        print("MISS %s changed on %d nets: %s" % (layer, len(nets), " ".join(nets[:8]) + (" ..." if len(nets) > 8 else "")))
    if changed:
        return 1
    if held:
        print("held layers unchanged: %s" % " ".join(held))
    return 0


if __name__ == "__main__":
    sys.exit(main())
