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


def router_items(text):
    items = []
    for block in text.split("violation type:")[1:]:
        kind = block.splitlines()[0].strip()
        layer = re.search(r"on Layer (\S+)", block)
        if not kind or not layer:
            raise Unread("a router violation without its type or layer")
        where = re.search(r"bbox = (\([^)]*\) - \([^)]*\))", block)
        items.append((f"routing:rules/{kind.replace(' ', '')}/{layer.group(1)}", where.group(1) if where else ""))
    return items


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
    parser.add_argument("--dir", required=True, type=Path, help="folder of the final stage's reports")
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    parser.add_argument("--name", default="render_engine")
    parser.add_argument("--allow", action="append", default=[], metavar="KIND",
                        help="a kind of router item that the level accepts, such as the dead ends of kept stubs")
    args = parser.parse_args()

    try:
        items = router_items(read(args.dir / "drc.rpt"))
        for mode in MODES:
            items += timing_items(mode, read(args.dir / f"timing_{mode}.txt"), read(args.dir / f"timing_{mode}.log"))
        keys = pending_keys(args.pending, args.name)
    except Unread as error:
        print(f"check route: FAIL, report not read: {error}")
        return 1

    failed = 0
    allowed = 0
    for item, detail in items:
        if any(item.startswith(f"routing:rules/{kind}/") for kind in args.allow):
            allowed += 1
            continue
        listed = any(fnmatch.fnmatchcase(item, key) for key in keys)
        print(f"{'pending' if listed else 'FAIL'}  {args.name}:{item}  {detail}")
        failed += not listed
    if args.allow:
        print(f"check route: {allowed} router items of the kinds allowed ({', '.join(args.allow)})")
    print(f"check route: {len(items) - allowed} items, {failed} failing, {len(items) - allowed - failed} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
