#!/usr/bin/env python3
"""Copy a render engine netlist of release 1.5 with one channel's OR of scan_en and gates_open left out, its bank gates' SE pins back on the OR's scan_en input, so that those gates no longer follow the control bit."""

import re
import sys
from pathlib import Path

DEFAULT_GATE = "u_buffers.g_bank[0].u_bank.u_read_gate.u_icg"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "Z"}
PASSING = ("BUF", "HB", "INV")


def fail(message):
    sys.exit(f"drop_or: {message}")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.splitlines()[-1].strip())
    source, out = sys.argv[1:3]
    gate_name = sys.argv[3] if len(sys.argv) == 4 else DEFAULT_GATE
    text = Path(source).read_text()

    cells = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        name = match[2].lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match[3])}
        cells[name] = (match[1], pins, match)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers.setdefault(net, []).append(name)
            else:
                loads.setdefault(net, []).append((name, pin))

    def reaches_scan_en(net):
        # back through buffers and inverters to the port
        seen = set()
        while net not in seen:
            if net == "scan_en":
                return True
            seen.add(net)
            driver = drivers.get(net, [])
            if len(driver) != 1:
                return False
            cell, pins, _ = cells[driver[0]]
            if not cell.startswith(PASSING) or "A" not in pins:
                return False
            net = pins["A"]
        return False

    if gate_name not in cells:
        fail(f"{source}: no instance {gate_name}")
    select = cells[gate_name][1].get("SE", "")
    ors = [name for name in drivers.get(select, []) if cells[name][0].startswith("OR2")]
    if len(ors) != 1 or len(drivers[select]) != 1:
        fail(f"{source}: SE of {gate_name} is on net {select or 'none'}, which no single OR2 drives")
    or_name = ors[0]
    or_pins = cells[or_name][1]
    inputs = [or_pins.get(pin, "") for pin in ("A", "B")]
    scan = [net for net in inputs if reaches_scan_en(net)]
    if len(scan) != 1:
        fail(f"{source}: {len(scan)} inputs of {or_name} ({', '.join(inputs)}) come from scan_en, expected one")
    scan_net = scan[0]

    gates = loads.get(select, [])
    if len(gates) != 4 or any(pin != "SE" or not cells[name][0].startswith("ICG") for name, pin in gates):
        reached = ", ".join(f"{name}/{pin}" for name, pin in gates)
        fail(f"{source}: net {select} reaches {reached or 'nothing'}, expected the SE pins of four gates")

    # the regfile pin behind each gate
    opened = []
    for name, _ in gates:
        output = cells[name][1].get("GCLK", "")
        pins = [(load, pin) for load, pin in loads.get(output, [])
                if cells[load][0].startswith("fakeregfile") and pin in ("rclk", "wclk")]
        if len(pins) != 1:
            fail(f"{source}: the output of {name} reaches {len(pins)} regfile clock pins, expected one")
        opened.append(f"{pins[0][0]}/{pins[0][1]}")

    # the OR goes and each gate's SE moves, edited from the end so that the spans stay valid
    start, end = cells[or_name][2].span()
    edits = [(start, end, "")]
    for name, _ in gates:
        match = cells[name][2]
        changed, count = re.subn(r"\.SE\s*\(\s*" + re.escape(select) + r"\s*\)", f".SE({scan_net})", match[3])
        if count != 1:
            fail(f"{source}: {name} has {count} SE connections to {select}")
        edits.append((*match.span(3), changed))
    result = text
    for start, end, replacement in sorted(edits, reverse=True):
        result = result[:start] + replacement + result[end:]
    Path(out).write_text(result)
    print(f"{or_name} left out, SE of {len(gates)} gates back on {scan_net}, drops {' '.join(sorted(opened))}")


if __name__ == "__main__":
    main()
