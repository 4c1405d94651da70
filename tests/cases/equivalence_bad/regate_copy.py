#!/usr/bin/env python3
"""Copy a netlist of the render engine with one register copy clocked through the wrong clock gate.

The first copy whose register sits behind a clock gate is moved to the gated clock of another gate
with another enable net. The copy keeps its register's D, so only the clock differs, and the copy
holds a stale value whenever one gate is open and the other closed.

Usage: regate_copy.py NETLIST OUT
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
COPY = re.compile(r"^(.+)_clone\d+$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("\n\n")[-1].strip())
    source, target = sys.argv[1:]
    text = open(source).read()

    cells = {}
    drivers = {}
    gates = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        name = match.group(2).lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        cells[name] = (match, pins)
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
        if match.group(1).startswith("ICG"):
            gates.append(name)

    # the clock gate behind a flop's clock pin, through the tree's buffers
    def gate_of(name):
        net = cells[name][1]["CLK"]
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            match, pins = cells[driver]
            if match.group(1).startswith("ICG"):
                return driver
            net = pins.get("A")
        return None

    for name, (match, pins) in cells.items():
        copy = COPY.match(name)
        if not copy or not match.group(1).startswith(("SDF", "DFF")) or copy.group(1) not in cells:
            continue
        own = gate_of(copy.group(1))
        if own is None:
            continue
        enable = cells[own][1]["ENA"]
        other = next((gate for gate in gates if cells[gate][1]["ENA"] != enable), None)
        if other is None:
            continue
        clock = pins["CLK"]
        gated = cells[other][1]["GCLK"]
        body = match.group(3)
        changed = re.sub(r"\.CLK\s*\(\s*" + re.escape(clock) + r"\s*\)", f".CLK({gated})", body, count=1)
        text = text[:match.start(3)] + changed + text[match.end(3):]
        open(target, "w").write(text)
        replaced = cells[other][1]["ENA"].strip()
        print(f"{name} clocked by {other} (enable {enable.strip()} of {own} replaced by {replaced})")
        return
    sys.exit(f"no copy in {source} sits behind a clock gate")


if __name__ == "__main__":
    main()
