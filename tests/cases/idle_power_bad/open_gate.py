#!/usr/bin/env python3
"""Copy a render engine netlist with the root clock gate's enable tied high, so the datapath clock
runs while the engine is idle.

Usage: open_gate.py NETLIST OUT
"""

import re
import sys
from pathlib import Path

GATE = re.compile(r"\\u_root_gate\.u_icg\s*\((?P<pins>[^;]*)\);")
ENABLE = re.compile(r"\.ENA\s*\((?P<net>[^()]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.splitlines()[-1].strip())
    source, out = sys.argv[1:]
    text = Path(source).read_text()

    gates = list(GATE.finditer(text))
    if len(gates) != 1:
        sys.exit(f"{source}: {len(gates)} instances of u_root_gate.u_icg, expected one")
    gate = gates[0]
    pins, count = ENABLE.subn(".ENA(1'b1)", gate["pins"])
    if count != 1:
        sys.exit(f"{source}: the root clock gate has {count} ENA connections")

    start, end = gate.span("pins")
    Path(out).write_text(text[:start] + pins + text[end:])
    print(f"root clock gate: ENA {ENABLE.search(gate['pins'])['net'].strip()} tied high")


if __name__ == "__main__":
    main()
