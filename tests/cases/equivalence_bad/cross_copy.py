#!/usr/bin/env python3
"""Copy a netlist of the render engine with one register copy named after the wrong register.

The first copy in the netlist (a flip-flop named REGISTER_cloneN) is renamed as a copy of the next
bit of REGISTER's vector, whose D net differs. Merged with the register that its name gives, the copy
hands its loads that bit's value, which the RTL never gives them, so the proof must find a
difference; the clone check fails on the same netlist, since the copy's D is not the D of the
register that it names.

Usage: cross_copy.py NETLIST OUT
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
COPY = re.compile(r"^(.+?)\[(\d+)\](.*)_clone\d+$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("\n\n")[-1].strip())
    source, target = sys.argv[1:]
    text = open(source).read()

    cells = {}
    copies = []
    for match in INSTANCE.finditer(text):
        if not match.group(1).startswith(("DFF", "SDF")):
            continue
        name = match.group(2).lstrip("\\")
        cells[name] = match
        if COPY.match(name):
            copies.append(name)
    if not copies:
        sys.exit(f"no register copy in {source}")

    for copy in copies:
        vector, bit, suffix = COPY.match(copy).groups()
        own = dict(PIN.findall(cells[copy].group(3)))["D"]
        for other in (int(bit) + 1, int(bit) - 1):
            register = f"{vector}[{other}]{suffix}"
            if register not in cells or dict(PIN.findall(cells[register].group(3)))["D"] == own:
                continue
            renamed = f"{register}_clone9"
            if renamed in cells:
                continue
            match = cells[copy]
            text = text[:match.start(2)] + f"\\{renamed}" + text[match.end(2):]
            open(target, "w").write(text)
            print(f"{copy} renamed {renamed}, a copy of bit {other}, whose D differs")
            return
    sys.exit(f"no copy in {source} has a neighbouring bit with another D net")


if __name__ == "__main__":
    main()
