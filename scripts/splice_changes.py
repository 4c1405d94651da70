#!/usr/bin/env python3
"""Splice the scratch route of changed nets into the trimmed DEF, keeping every existing wire where it was."""

import argparse
import sys
from collections import defaultdict

from splice_nets import connections, name_of, net_statements
from trim_nets import Unreadable, parse_items, via_layers


def covered(wire, spans):
    layer, (x1, y1, x2, y2) = wire
    if x1 == x2:
        line, low, high = ("x", x1), min(y1, y2), max(y1, y2)
    else:
        line, low, high = ("y", y1), min(x1, x2), max(x1, x2)
    reach = low
    for start, end in sorted(spans.get((layer,) + line, [])):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


def spans_of(items):
    spans = defaultdict(list)
    for kind, layer, data, _, _ in items:
        if kind == "wire":
            x1, y1, x2, y2 = data
            if x1 == x2:
                spans[(layer, "x", x1)].append((min(y1, y2), max(y1, y2)))
            else:
                spans[(layer, "y", y1)].append((min(x1, x2), max(x1, x2)))
    return spans


def layer_lengths(items):
    lengths = defaultdict(int)
    for kind, layer, data, _, _ in items:
        if kind == "wire":
            lengths[layer] += abs(data[2] - data[0]) + abs(data[3] - data[1])
        elif kind == "via":
            lengths["%s-%s via" % data[3]] += 1
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trimmed")
    parser.add_argument("routed", help="DEF of the new nets' route")
    parser.add_argument("branches", help="DEF of the branches' route")
    parser.add_argument("nets")
    parser.add_argument("--anchored", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    kinds = {}
    with open(arguments.nets) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "kind"]:
            sys.exit("splice changes: %s has no net list header" % arguments.nets)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("splice changes: cannot read '%s'" % line.strip())
            if fields[1] in ("new", "gained", "both"):
                kinds[fields[0]] = fields[1]

    with open(arguments.anchored) as file:
        anchored = {line.split()[0] for line in file if line.strip()}

    trimmed_text = open(arguments.trimmed).read()
    routed_text = open(arguments.routed).read()
    defined = via_layers(trimmed_text)
    defined.update(via_layers(routed_text))
    match, statements = net_statements(trimmed_text, arguments.trimmed)
    _, routed_statements = net_statements(routed_text, arguments.routed)
    routed = {name_of(statement): statement for statement in routed_statements}
    branch_text = open(arguments.branches).read()
    defined.update(via_layers(branch_text))
    _, branch_statements = net_statements(branch_text, arguments.branches)
    routed.update((name_of(statement), statement) for statement in branch_statements
                  if name_of(statement).endswith("__branch"))

    out = []
    lines = []
    totals = defaultdict(int)
    for statement in statements:
        name = name_of(statement)
        kind = kinds.pop(name, None)
        if kind is None:
            out.append(statement)
            continue
        wired = routed.get(name + "__branch" if name in anchored else name)
        if wired is None or "+ ROUTED" not in wired:
            sys.exit("splice changes: %s is not routed in %s" % (name, arguments.routed))
        if name in anchored:
            if not set(connections(wired)) <= set(connections(statement)) or len(connections(wired)) != 2:
                sys.exit("splice changes: %s does not join its new pin to an anchor in %s" % (name, arguments.routed))
        elif connections(wired) != connections(statement):
            sys.exit("splice changes: %s connects other pins in %s" % (name, arguments.routed))
        try:
            head, old = parse_items(statement, defined)
            _, new = parse_items(wired, defined)
        except Unreadable as problem:
            sys.exit("splice changes: %s: %s" % (name, problem))
        dropped = []
        if name in anchored:
            # the branch alone, added to the net's wiring as it stands
            texts = {text for _, _, _, text, _ in old}
            added = [item for item in new if item[3] not in texts]
            new = old + added
        elif kind == "new":
            if old:
                sys.exit("splice changes: new net %s has wiring in %s" % (name, arguments.trimmed))
            added = new
        else:
            # The router drops the stubs that trimming leaves where a lost branch rose above the top layer;
            # they are put back, so that every wire, via and patch of the existing net stays where it was.
            spans = spans_of(new)
            vias = {(layer, data) for kind_, layer, data, _, _ in new if kind_ == "via"}
            texts = {text for _, _, _, text, _ in new}
            dropped = [item for item in old
                       if item[0] == "wire" and not covered((item[1], item[2]), spans)
                       or item[0] == "via" and (item[1], item[2]) not in vias
                       or item[0] == "rect" and item[3] not in texts]
            new = new + dropped
            old_spans = spans_of(old)
            old_vias = {(layer, data) for kind_, layer, data, _, _ in old if kind_ == "via"}
            old_texts = {text for _, _, _, text, _ in old}
            added = [item for item in new
                     if item[0] == "wire" and not covered((item[1], item[2]), old_spans)
                     or item[0] == "via" and (item[1], item[2]) not in old_vias
                     or item[0] == "rect" and item[3] not in old_texts]
        if not added:
            sys.exit("splice changes: %s gained no wiring" % name)
        out.append("%s+ ROUTED %s ;\n" % (head, "\n      NEW ".join(text for _, _, _, text, _ in new)))
        lengths = layer_lengths(added)
        for layer, value in lengths.items():
            totals[layer] += value
        lines.append("%s (%s%s): added %s%s" % (name, kind, ", anchored" if name in anchored else "", ", ".join(
            "%s %d" % (layer, value) if layer.endswith("via") else "%s %.3f um" % (layer, value / 1000)
            for layer, value in sorted(lengths.items())),
            "; %d items that the router dropped put back" % len(dropped) if kind != "new" and dropped else ""))
    if kinds:
        sys.exit("splice changes: nets not in %s: %s" % (arguments.trimmed, " ".join(sorted(kinds))))

    section = "NETS %d ;\n%sEND NETS" % (len(out), "".join(out))
    with open(arguments.out, "w") as file:
        file.write(trimmed_text[:match.start()] + section + trimmed_text[match.end():])
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
        file.write("total added: %s\n" % ", ".join(
            "%s %d" % (layer, value) if layer.endswith("via") else "%s %.3f um" % (layer, value / 1000)
            for layer, value in sorted(totals.items())))
    print("splice changes: %d nets wired from %s" % (len(lines), arguments.routed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
