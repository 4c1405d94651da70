#!/usr/bin/env python3
"""Remove from routed nets the wiring that only led to pins they have lost."""

import argparse
import re
import sys
from collections import defaultdict

from splice_nets import name_of, net_statements


# database units, 0.1 um: M4 and M5 wires of 24 nm then pass the 0.002 um2 minimum area
MIN_STUB = 100
PATCH = {"M2": "-50 -9 50 9", "M3": "-9 -50 9 50", "M4": "-50 -12 50 12", "M5": "-12 -50 12 50"}


class Unreadable(Exception):
    pass


def via_layers(text):
    layers = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*- (\S+)", statement)
            if match:
                metals = sorted(set(re.findall(r"\bM(\d)\b", statement)), key=int)
                if len(metals) != 2:
                    raise Unreadable("via %s joins layers %s" % (match.group(1), metals))
                layers[match.group(1)] = ("M" + metals[0], "M" + metals[1])
    return layers


def layers_of(via, defined):
    if via in defined:
        return defined[via]
    match = re.fullmatch(r"VIA(\d)(\d)", via)
    if not match:
        raise Unreadable("unknown via %s" % via)
    return "M" + match.group(1), "M" + match.group(2)


def parse_items(statement, defined):
    """Each wiring item of a net: (kind, layer, data, text)."""
    if "+ ROUTED" not in statement:
        return statement.rstrip().rstrip(";").rstrip() + "\n      ", []
    head, routing = statement.split("+ ROUTED", 1)
    routing = routing.rstrip().rstrip(";")
    items = []
    for chunk in re.split(r"\s+NEW\s+", " " + routing.strip()):
        text = chunk.strip()
        if not text:
            continue
        tokens = text.split()
        layer = tokens.pop(0)
        taper = tokens and tokens[0] == "TAPER"
        if taper:
            tokens.pop(0)
        if len(tokens) < 4 or tokens[0] != "(" or tokens[3] != ")":
            raise Unreadable("wiring item '%s'" % text)
        x, y = int(tokens[1]), int(tokens[2])
        rest = tokens[4:]
        if len(rest) == 4 and rest[0] == "(" and rest[3] == ")":
            x2 = x if rest[1] == "*" else int(rest[1])
            y2 = y if rest[2] == "*" else int(rest[2])
            if x2 != x and y2 != y:
                raise Unreadable("diagonal wire '%s'" % text)
            items.append(("wire", layer, (x, y, x2, y2), text, taper))
        elif len(rest) == 1:
            items.append(("via", layer, (x, y, rest[0], layers_of(rest[0], defined)), text, taper))
        elif len(rest) == 7 and rest[0] == "RECT" and rest[1] == "(" and rest[6] == ")":
            items.append(("rect", layer, (x, y), text, taper))
        else:
            raise Unreadable("wiring item '%s'" % text)
    return head, items


def trim(items, lost_boxes, top_layer):
    """Edges of the net's graph, with the branches to lost pins removed up to layer M<top>; returns kept items,
    removed length, the boxes of patched stubs, each stub kept as its wires and vias, and a node of each piece
    of wiring that leads to no pin and stays at or below the limit, which is no stub."""
    points = defaultdict(set)
    for kind, layer, data, _, _ in items:
        if kind == "wire":
            points[layer].add(data[:2])
            points[layer].add(data[2:])
        elif kind == "via":
            bottom, top = data[3]
            points[bottom].add(data[:2])
            points[top].add(data[:2])
        else:
            points[layer].add(data)

    # wires split at every point of their layer that lies on them
    edges = {}
    for index, (kind, layer, data, _, _) in enumerate(items):
        if kind == "wire":
            x1, y1, x2, y2 = data
            on = sorted(p for p in points[layer]
                        if min(x1, x2) <= p[0] <= max(x1, x2) and min(y1, y2) <= p[1] <= max(y1, y2))
            for a, b in zip(on, on[1:]):
                edges[(index, a, b)] = ((layer,) + a, (layer,) + b)
        elif kind == "via":
            bottom, top = data[3]
            edges[(index,)] = ((bottom,) + data[:2], (top,) + data[:2])
    adjacent = defaultdict(set)
    for key, (a, b) in edges.items():
        adjacent[a].add(key)
        adjacent[b].add(key)

    # a pin is a list of (layer, x0, y0, x1, y1) shapes
    def inside(node, pin):
        return any(layer == node[0] and x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for layer, x0, y0, x1, y1 in pin)

    def crosses(key, pin):
        a, b = edges[key]
        return any(layer == a[0] == b[0] and min(a[1], b[1]) <= x1 and max(a[1], b[1]) >= x0
                   and min(a[2], b[2]) <= y1 and max(a[2], b[2]) >= y0 for layer, x0, y0, x1, y1 in pin)

    removed = set()
    above = []
    patches = []
    for box in lost_boxes:
        starts = [node for node, keys in adjacent.items() if len(keys) == 1 and inside(node, box)]
        if not starts:
            raise Unreadable("no wire ends at the lost pin %s" % (box,))
        for node in starts:
            path = []
            while len(adjacent[node]) == 1:
                key = next(iter(adjacent[node]))
                a, b = edges[key]
                if max(int(a[0][1:]), int(b[0][1:])) > top_layer:
                    # A cut at a via leaves its enclosure alone, under the minimum area, so the stub that stays
                    # on the net keeps the last wire below the via, at least MIN_STUB long. Where the branch
                    # has no such wire below the limit, it is cut higher up, after a via.
                    kept = stub(path, edges)
                    if kept is not None:
                        for back in path[kept:]:
                            removed.discard(back)
                            adjacent[edges[back][0]].add(back)
                            adjacent[edges[back][1]].add(back)
                        break
                    # no such wire: the enclosure left under the via is widened along its layer to the minimum
                    # area by a patch, so that no layer above the limit changes
                    patches.append((node, "%s ( %d %d ) RECT ( %s )" % (node[0], node[1], node[2], PATCH[node[0]])))
                    above.append(box)
                    break
                other = b if a == node else a
                adjacent[a].discard(key)
                adjacent[b].discard(key)
                removed.add(key)
                path.append(key)
                node = other
                # a pin contact of another pin ends the branch too
                if len(adjacent[node]) != 1 or (node[0] == "M1" and not inside(node, box)):
                    break
        left = [node for node, keys in adjacent.items() if keys and inside(node, box)]
        left += [edges[key][0] for key in edges if key not in removed and crosses(key, box)]
        if left:
            raise Unreadable("wire still reaches the lost pin %s at %s" % (box, left[0]))

    # kept items: whole items, or the kept stretches of split wires
    kept = []
    length = defaultdict(int)
    live = {node for node, keys in adjacent.items() if keys}
    for index, (kind, layer, data, text, taper) in enumerate(items):
        if kind == "via":
            if (index,) in removed:
                length[layer + "-" + data[3][1] + " via"] += 1
            else:
                kept.append(text)
        elif kind == "rect":
            if (layer,) + data in live:
                kept.append(text)
        else:
            pieces = sorted((key for key in edges if key[0] == index), key=lambda key: key[1])
            stretch = []
            for key in pieces:
                if key in removed:
                    length[layer] += abs(key[2][0] - key[1][0]) + abs(key[2][1] - key[1][1])
                    if stretch:
                        kept.append(wire_text(layer, taper, stretch))
                        stretch = []
                else:
                    stretch.append(key)
            if stretch:
                if len(stretch) == len(pieces):
                    kept.append(text)
                else:
                    kept.append(wire_text(layer, taper, stretch))
            if not pieces:
                kept.append(text)
    kept += [text for node, text in patches]

    # The stubs: the wiring left on the net that leads to no pin, found from the points where trimming cut
    # the net, through nodes with a single way on; a pin contact on M1 ends the search. A stub must rise
    # above the limit, which is why it was kept.
    dead = set()
    stack = sorted({node for key in removed for node in edges[key] if adjacent[node] and node[0] != "M1"})
    while stack:
        node = stack.pop()
        onward = adjacent[node] - dead
        if len(onward) != 1:
            continue
        key = onward.pop()
        dead.add(key)
        a, b = edges[key]
        other = b if a == node else a
        if other[0] != "M1":
            stack.append(other)
    # stubs that meet are one: joined by the nodes they share
    group = {}
    def find(key):
        while group.get(key, key) != key:
            key = group[key]
        return key
    at = defaultdict(list)
    for key in dead:
        for node in edges[key]:
            at[node].append(key)
    for keys in at.values():
        for key in keys[1:]:
            group[find(key)] = find(keys[0])
    parts = defaultdict(list)
    for key in sorted(dead, key=lambda key: edges[key]):
        parts[find(key)].append(edges[key])
    stubs = []
    low = []
    patched = {node for node, _ in patches}
    for chain in sorted(parts.values()):
        nodes = {node for pair in chain for node in pair}
        if any(int(node[0][1:]) > top_layer for node in nodes):
            stubs.append(("patch" if nodes & patched else "wire", chain))
        else:
            low.append(chain[0][0])
    return kept, length, above, stubs, low


def length_of(key):
    return abs(key[2][0] - key[1][0]) + abs(key[2][1] - key[1][1])


def stub(path, edges):
    """Index in the removed path from which a stub ending in a wire of MIN_STUB or more is kept, or None."""
    stretch = 0
    for index in range(len(path) - 1, -1, -1):
        if len(path[index]) == 3:
            stretch += length_of(path[index])
            if stretch >= MIN_STUB:
                return index
        else:
            stretch = 0
    return None


def wire_text(layer, taper, keys):
    start, end = keys[0][1], keys[-1][2]
    return "%s%s ( %d %d ) ( %d %d )" % (layer, " TAPER" if taper else "", start[0], start[1], end[0], end[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-layer", default="M9")
    parser.add_argument("--stubs", help="list of the stubs kept: each one's wires and vias, by net")
    arguments = parser.parse_args()

    text = open(arguments.patched).read()
    defined = via_layers(text)
    match, statements = net_statements(text, arguments.patched)

    lost = {}
    with open(arguments.nets) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:4] != ["net", "kind", "gained", "lost"]:
            sys.exit("trim nets: %s has no net list header" % arguments.nets)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("trim nets: cannot read '%s'" % line.strip())
            if fields[1] in ("lost", "both"):
                boxes = []
                for pin in fields[3].split():
                    shapes = re.findall(r"(M\d):(-?\d+),(-?\d+),(-?\d+),(-?\d+)", pin.partition("@")[2])
                    if not shapes:
                        sys.exit("trim nets: cannot read lost pin '%s'" % pin)
                    boxes.append([(layer,) + tuple(int(value) for value in rect) for layer, *rect in shapes])
                if not boxes:
                    sys.exit("trim nets: %s loses no pin" % fields[0])
                lost[fields[0]] = boxes
    if not lost:
        sys.exit("trim nets: no net loses a pin in %s" % arguments.nets)

    out = []
    lines = []
    stubs = []
    totals = defaultdict(int)
    for statement in statements:
        name = name_of(statement)
        if name not in lost:
            out.append(statement)
            continue
        try:
            head, items = parse_items(statement, defined)
            if not items:
                raise Unreadable("no wiring")
            kept, length, above, kept_stubs, low = trim(items, lost.pop(name), int(arguments.top_layer[1:]))
        except Unreadable as problem:
            sys.exit("trim nets: %s: %s" % (name, problem))
        if not kept:
            sys.exit("trim nets: %s keeps no wiring" % name)
        out.append("%s+ ROUTED %s ;\n" % (head, "\n      NEW ".join(kept)))
        parts = ", ".join("%s %.3f um" % (layer, value / 1000) if not layer.endswith("via") else "%s %d" % (layer, value)
                          for layer, value in sorted(length.items()))
        lines.append("%s: removed %s%s%s" % (name, parts or "nothing",
                                             "; %d stubs patched to the minimum area" % len(above) if above else "",
                                             "; wiring at %s leads to no pin below %s" % (
                                                 ", ".join(map(str, low)), arguments.top_layer) if low else ""))
        for layer, value in length.items():
            totals[layer] += value
        stubs += [(name, how, chain) for how, chain in kept_stubs]
    if lost:
        sys.exit("trim nets: nets not in %s: %s" % (arguments.patched, " ".join(sorted(lost))))

    section = "NETS %d ;\n%sEND NETS" % (len(out), "".join(out))
    with open(arguments.out, "w") as file:
        file.write(text[:match.start()] + section + text[match.end():])
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
        file.write("total removed: %s\n" % ", ".join(
            "%s %.3f um" % (layer, value / 1000) if not layer.endswith("via") else "%s %d" % (layer, value)
            for layer, value in sorted(totals.items())))
    if arguments.stubs:
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            sys.exit("trim nets: %s gives no distance units" % arguments.patched)
        scale = int(units.group(1))
        with open(arguments.stubs, "w") as file:
            file.write("net\tstub\tend\tlayer\tx1_um\ty1_um\tx2_um\ty2_um\n")
            for number, (net, how, chain) in enumerate(stubs, 1):
                # a wire as its two ends on its layer, a via as its point on each of its two layers
                for a, b in chain:
                    for layer, points in ([(a[0], (a, b))] if a[0] == b[0] else [(a[0], (a, a)), (b[0], (b, b))]):
                        file.write("%s\t%d\t%s\t%s\t%s\n" % (net, number, how, layer, "\t".join(
                            "%.4f" % (value / scale) for value in points[0][1:] + points[1][1:])))
    print("trim nets: %d nets trimmed, %d stubs kept" % (len(lines), len(stubs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
