#!/usr/bin/env python3
"""Copy a render engine netlist with the enable of one bank clock gate tied high, so that its regfile clock pin
gets an edge in every cycle.

Usage: open_gate.py NETLIST OUT [GATE]
"""

import re
import sys
from pathlib import Path

DEFAULT_GATE = "u_buffers.g_bank[0].u_bank.u_read_gate.u_icg"
ENABLE = re.compile(r"\.ENA\s*\((?P<net>[^()]*)\)")
OUTPUT = re.compile(r"\.GCLK\s*\((?P<net>[^()]*)\)")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.splitlines()[-1].strip())
    source, out = sys.argv[1:3]
    gate_name = sys.argv[3] if len(sys.argv) == 4 else DEFAULT_GATE
    text = Path(source).read_text()

    gate_pattern = re.compile(r"\\" + re.escape(gate_name) + r"\s+\((?P<pins>[^;]*)\);")
    gates = list(gate_pattern.finditer(text))
    if len(gates) != 1:
        sys.exit(f"{source}: {len(gates)} instances of {gate_name}, expected one")
    gate = gates[0]
    pins, count = ENABLE.subn(".ENA(1'b1)", gate["pins"])
    output = OUTPUT.search(gate["pins"])
    if count != 1 or not output or not output["net"].strip():
        sys.exit(f"{source}: {gate_name} has {count} ENA connections and no single GCLK net")

    # the regfile pin on the gate's output
    net = re.escape(output["net"].strip())
    loads = re.findall(r"^\s*fakeregfile_128x64\s+\\(\S+)\s+\((?:[^;]*?)\.(rclk|wclk)\s*\(\s*" + net + r"\s*\)",
                       text, re.MULTILINE)
    if len(loads) != 1:
        sys.exit(f"{source}: the output of {gate_name} reaches {len(loads)} regfile clock pins, expected one")

    start, end = gate.span("pins")
    Path(out).write_text(text[:start] + pins + text[end:])
    print(f"{gate_name}: ENA {ENABLE.search(gate['pins'])['net'].strip()} tied high, opens {'/'.join(loads[0])}")


if __name__ == "__main__":
    main()
