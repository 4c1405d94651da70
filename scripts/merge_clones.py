#!/usr/bin/env python3
"""Write a netlist in which every register copy is replaced by a buffer from its register.

A copy is a flip-flop named REGISTER_cloneN, where REGISTER is the flip-flop that it copies. Each
becomes a buffer (an inverter where the two flops give opposite outputs) from the output of
REGISTER to the copy's output net, named REGISTER_cloneN_merged. The result is the netlist as it
would be if each copy always held its register's value, which clone_proof.py proves from the first
clock edge that loads both.

Usage: merge_clones.py NETLIST OUT
"""

import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
COPY = re.compile(r"^(.+)_clone\d+$")
FLOPS = ("SDFH", "DFF")
BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# an escaped name ends at white space
def net(name):
    return f"{name} " if name.startswith("\\") else name


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("\n\n")[-1].strip())
    source, target = sys.argv[1:]
    text = open(source).read()

    cells = {}
    copies = []
    for match in INSTANCE.finditer(text):
        if not match.group(2).startswith(FLOPS):
            continue
        name = match.group(3).lstrip("\\")
        cells[name] = match
        if COPY.match(name):
            copies.append(name)

    def output(name):
        pins = dict(PIN.findall(cells[name].group(4)))
        for pin in ("QN", "Q"):
            if pin in pins:
                return pin, pins[pin]
        sys.exit(f"{name} has no output pin in {source}")

    edits = []
    for copy in copies:
        register = COPY.match(copy).group(1)
        if register not in cells:
            sys.exit(f"register {register} of the copy {copy} is no flip-flop of {source}")
        copy_pin, copy_net = output(copy)
        register_pin, register_net = output(register)
        master = BUFFER if copy_pin == register_pin else INVERTER
        match = cells[copy]
        replacement = (f"{match.group(1)}{master} {escaped(copy + '_merged')}(.A({net(register_net)}), "
                       f".Y({net(copy_net)}));")
        edits.append((match.start(), match.end(), replacement))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    open(target, "w").write(text)
    print(f"merge clones: {len(edits)} register copies replaced by buffers from their registers")


if __name__ == "__main__":
    main()
