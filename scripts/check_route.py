#!/usr/bin/env python3
"""Hold the routed render engine to its router and timing reports, less what tb/pending lists."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] (.* not found\.|.* does nothing.*)")
SLACK = re.compile(r"^slack (setup|hold) (\w+): worst (-?[\d.]+) tns (-?[\d.]+)$", re.M)
COUNT = re.compile(r"^(unrouted nets|illegal macros|unconnected supplies|unconstrained endpoints|unused inputs): (\d+)$", re.M)


class Unread(Exception):
    pass


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")


BOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)")


def router_violations(text):
    """Each violation of the router's report: kind, layer, the nets among its sources and its box in um."""
    violations = []
    for block in text.split("violation type:")[1:]:
        kind = block.splitlines()[0].strip()
        layer = re.search(r"on Layer (\S+)", block)
        if not kind or not layer:
            raise Unread("a router violation without its type or layer")
        box = BOX.search(block)
        nets = re.findall(r"\bnet:(\S+)", block)
        violations.append((kind.replace(" ", ""), layer.group(1), nets, tuple(float(v) for v in box.groups()) if box else None))
    return violations


def read_stubs(path):
    """The wires of the stubs that trimming kept, by net: each wire as (layer, x1, y1, x2, y2) in um, a via as a
    point on each of its layers."""
    stubs = {}
    lines = read(path).splitlines()
    header = ["net", "stub", "end", "layer", "x1_um", "y1_um", "x2_um", "y2_um"]
    if not lines or lines[0].split("\t") != header:
        raise Unread(f"{path} has no stub list header")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != len(header) or not re.fullmatch(r"M\d", fields[3]):
                raise ValueError
            stubs.setdefault(fields[0], []).append((fields[3],) + tuple(float(value) for value in fields[4:]))
        except ValueError:
            raise Unread(f"{path}: cannot read '{line}'")
    if not stubs:
        raise Unread(f"{path} lists no stub")
    return stubs


# half of the smallest database unit, in um, for a point on a box's edge
GRAIN = 0.00005


def on_stub(layer, box, wires):
    """Whether the box touches one of the stub wires on its layer."""
    return any(wire_layer == layer and min(x1, x2) - GRAIN <= box[2] and box[0] <= max(x1, x2) + GRAIN
               and min(y1, y2) - GRAIN <= box[3] and box[1] <= max(y1, y2) + GRAIN
               for wire_layer, x1, y1, x2, y2 in wires)


def router_items(text, stub_kind=None, stubs=None, stub_count=None):
    """Items of the router's report; a violation of stub_kind counts as a kept stub's dead end, and is dropped,
    only where its box lies on a stub of its one net, on the stub's layer, and only up to stub_count."""
    items = []
    at_stubs = []
    for kind, layer, nets, box in router_violations(text):
        where = "(%.4f, %.4f) - (%.4f, %.4f)" % box if box else ""
        detail = f"{' '.join('net:' + net for net in nets)} {where}".strip()
        if kind == stub_kind and stubs is not None and box and len(nets) == 1 and on_stub(layer, box, stubs.get(nets[0], [])):
            at_stubs.append((f"routing:rules/{kind}/{layer}", detail))
            continue
        items.append((f"routing:rules/{kind}/{layer}", detail))
    if stub_count is not None and len(at_stubs) > stub_count:
        items += [(item, f"{detail}, one of {len(at_stubs)} dead ends at stubs against the {stub_count} recorded")
                  for item, detail in at_stubs]
        at_stubs = []
    return items, len(at_stubs)


def timing_items(mode, text, log):
    items = []
    slacks = SLACK.findall(text)
    if len(slacks) != 4:
        raise Unread(f"timing of {mode}: {len(slacks)} of 4 slack lines")
    for side, corner, worst, total in slacks:
        if float(worst) < 0:
            items.append((f"slack:{side}/{mode}/{corner}", f"worst {worst} ps, total {total} ps"))
    counts = dict(COUNT.findall(text))
    if len(counts) != 5:
        raise Unread(f"timing of {mode}: {len(counts)} of 5 counts")
    details = {
        "unrouted nets": ("routing:opens", r"^  unrouted (\S+)"),
        "illegal macros": ("macros:{}", r"^  illegal macro (\S+): (.*)$"),
        "unconnected supplies": ("grid:{}", r"^  (unconnected supply \S+|supply grid \S+: .*)$"),
        "unconstrained endpoints": (f"constrained:{mode}/unconstrained", r"^  unconstrained (\S+)"),
    }
    for label, (key, pattern) in details.items():
        if int(counts[label]) == 0:
            continue
        found = re.findall(pattern, text, re.M)
        if not found:
            items.append((key.format("*"), f"{counts[label]} {label}"))
        for entry in found:
            name = entry[0] if isinstance(entry, tuple) else entry
            items.append((key.format(name.replace("\\", "")), " ".join(entry) if isinstance(entry, tuple) else name))
    for match in UNMATCHED.finditer(log):
        items.append((f"sdc:{mode}/unmatched", match.group(1)))
    if "read " not in log or "Error" in log:
        raise Unread(f"timing log of {mode} shows no finished session")
    return items


def pending_keys(path, name):
    keys = []
    if not path.exists():
        return keys
    for line in read(path).splitlines():
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        if ":" in key and fnmatch.fnmatchcase(name, key.split(":", 1)[0]):
            keys.append(key.split(":", 1)[1])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, help="folder of the final stage's reports")
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    parser.add_argument("--name", default="render_engine")
    parser.add_argument("--drc", type=Path, help="judge this router report alone, with no timing reports")
    parser.add_argument("--stubs", type=Path, help="the stubs kept on trimmed nets, from the trim's list")
    parser.add_argument("--stub-kind", help="the router's kind for a wire end that reaches no pin")
    parser.add_argument("--stub-count", type=int, help="the dead ends at stubs that the level records")
    args = parser.parse_args()
    if (args.drc is None) == (args.dir is None):
        parser.error("give --dir or --drc")
    if (args.stubs is None) != (args.stub_kind is None) or (args.stubs is None) != (args.stub_count is None):
        parser.error("--stubs, --stub-kind and --stub-count go together")

    try:
        stubs = read_stubs(args.stubs) if args.stubs else None
        items, at_stubs = router_items(read(args.drc or args.dir / "drc.rpt"), args.stub_kind, stubs, args.stub_count)
        if args.dir:
            for mode in MODES:
                items += timing_items(mode, read(args.dir / f"timing_{mode}.txt"), read(args.dir / f"timing_{mode}.log"))
        keys = pending_keys(args.pending, args.name)
    except Unread as error:
        print(f"check route: FAIL, report not read: {error}")
        return 1

    failed = 0
    for item, detail in items:
        listed = any(fnmatch.fnmatchcase(item, key) for key in keys)
        print(f"{'pending' if listed else 'FAIL'}  {args.name}:{item}  {detail}")
        failed += not listed
    if stubs is not None:
        print(f"check route: {at_stubs} {args.stub_kind} items on the stubs of {len(stubs)} trimmed nets, "
              f"{args.stub_count} recorded")
    print(f"check route: {len(items)} items, {failed} failing, {len(items) - failed} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
