#!/usr/bin/env python3
"""Copy a netlist of the render engine with one AND gate turned into an OR.

The gate is the AND2 that drives the D pin of the lowest bit of the ring node's output data register
(u_node.ring_out_data) that has one, so the change reaches ring_out_data one clock later.

Usage: change_gate.py NETLIST OUT
"""

import re
import sys

REGISTER = "u_node.ring_out_data["
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("\n\n")[-1].strip())
    source, target = sys.argv[1:]
    text = open(source).read()

    # drivers of nets and the data pins of the register
    drivers = {}
    data_pins = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if cell.startswith("AND2x") and "Y" in pins:
            drivers[pins["Y"]] = match
        if cell.startswith(("DFF", "SDF")) and REGISTER in name and "D" in pins:
            bit = int(re.search(r"ring_out_data\[(\d+)\]", name).group(1))
            data_pins.append((bit, pins["D"]))
    if not data_pins:
        sys.exit(f"no flip-flop of {REGISTER}..] in {source}")

    # lowest bit behind an AND2
    for bit, net in sorted(data_pins):
        gate = drivers.get(net)
        if gate:
            break
    else:
        sys.exit(f"no bit of {REGISTER}..] is driven by an AND2 in {source}")

    cell = gate.group(1)
    changed = "OR2x" + cell[len("AND2x"):]
    start = gate.start(1)
    text = text[:start] + changed + text[start + len(cell):]
    open(target, "w").write(text)
    print(f"{gate.group(2)}: {cell} -> {changed}, D of ring_out_data[{bit}]")


if __name__ == "__main__":
    main()
