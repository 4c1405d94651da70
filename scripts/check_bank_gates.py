#!/usr/bin/env python3
"""Check that every regfile clock pin of a DEF is driven by a clock gate of its own."""

import argparse
import re
import sys
from pathlib import Path

REGFILE = "fakeregfile_128x64"
CLOCK_PINS = ("rclk", "wclk")
REGFILES = 16
GATE_MASTER = re.compile(r"^ICG")
GATE_OUTPUT = "GCLK"


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines, section):
    # statements of one section, each as its line number and list of words, ended by ';'
    words = []
    for number, line in lines:
        if line.startswith(f"END {section}"):
            if words:
                raise Unreadable(f"line {number}: statement in {section} not ended by ';'")
            return
        for word in line.split():
            if word == ";":
                yield number, words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield number, words
                words = []
            else:
                words.append(word)
    raise Unreadable(f"no END {section}")


def connections_of(words, number):
    # '( component pin [+ SYNTHESIZED] )' groups up to the first property
    net = unescape(words[0])
    connections = []
    index = 1
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise Unreadable(f"line {number}: unexpected '{words[index]}' among the connections of net {net}")
        try:
            end = words.index(")", index)
        except ValueError:
            raise Unreadable(f"line {number}: unclosed connection in net {net}")
        group = words[index + 1:end]
        if len(group) not in (2, 4) or (len(group) == 4 and group[2] != "+"):
            raise Unreadable(f"line {number}: unreadable connection ( {' '.join(group)} ) in net {net}")
        connections.append((unescape(group[0]), unescape(group[1])))
        index = end + 1
    return connections


def read_def(def_path):
    components = {}
    nets = {}
    declared = {}
    with open(def_path, errors="replace") as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0] not in ("COMPONENTS", "NETS"):
                continue
            section = words[0]
            if section in declared:
                raise Unreadable(f"line {number}: a second {section} section")
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                raise Unreadable(f"line {number}: unreadable section header '{line.strip()}'")
            declared[section] = int(words[1])
            counted = 0
            for number, statement in statements(lines, section):
                if len(statement) < 2 or statement[0] != "-":
                    raise Unreadable(f"line {number}: unreadable {section} statement '{' '.join(statement[:6])}'")
                counted += 1
                name = unescape(statement[1])
                if section == "COMPONENTS":
                    if len(statement) < 3 or statement[2] in ("+", "("):
                        raise Unreadable(f"line {number}: component {name} has no master")
                    components[name] = statement[2]
                else:
                    if name in nets:
                        raise Unreadable(f"line {number}: net {name} is listed twice")
                    nets[name] = connections_of(statement[1:], number)
            if counted != declared[section]:
                raise Unreadable(f"{section} declares {declared[section]} statements, {counted} were read")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise Unreadable(f"no {section} section")
    return components, nets


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def describe(connection, components):
    component, pin = connection
    if component == "PIN":
        return f"port {pin}"
    return f"{component}/{pin} ({components.get(component, 'no component')})"


def check(components, nets):
    faults = []
    faulty = set()
    rows = []
    regfiles = sorted((name for name, master in components.items() if master == REGFILE), key=natural)
    if len(regfiles) != REGFILES:
        faults.append(f"{len(regfiles)} components of {REGFILE}, expected {REGFILES}")

    # net of each regfile clock pin
    wanted = {(regfile, pin) for regfile in regfiles for pin in CLOCK_PINS}
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            if connection in wanted:
                if connection in net_of:
                    faults.append(f"{connection[0]}/{connection[1]} is on two nets, {net_of[connection]} and {net}")
                    faulty.add(connection)
                net_of[connection] = net

    driven = {}
    for regfile in regfiles:
        for pin in CLOCK_PINS:
            name = f"{regfile}/{pin}"
            net = net_of.get((regfile, pin))
            if net is None:
                faults.append(f"{name} is on no net")
                faulty.add((regfile, pin))
                rows.append((name, "none", "none"))
                continue
            others = [connection for connection in nets[net] if connection != (regfile, pin)]
            gates = [connection for connection in others
                     if connection[1] == GATE_OUTPUT and GATE_MASTER.match(components.get(connection[0], ""))]
            sinks = [connection for connection in others if connection not in gates]
            if not gates:
                faulty.add((regfile, pin))
                listed = ", ".join(describe(connection, components) for connection in others) or "nothing"
                faults.append(f"{name} is on net {net} with no clock gate output, only {listed}")
                drivers = [connection[0] for connection in others if connection not in wanted] or ["none"]
                rows.append((name, drivers[0], components.get(drivers[0], "none")))
                continue
            gate = gates[0][0]
            rows.append((name, gate, components[gate]))
            driven.setdefault(gate, []).append((regfile, pin))
            if len(gates) > 1:
                faulty.add((regfile, pin))
                faults.append(f"{name} is on net {net} with {len(gates)} clock gate outputs: "
                              + ", ".join(describe(connection, components) for connection in gates))
            if sinks:
                faulty.add((regfile, pin))
                faults.append(f"{name} is on net {net}, whose gate {gate} has a second sink: "
                              + ", ".join(describe(connection, components) for connection in sinks))

    for gate, pins in sorted(driven.items()):
        if len(pins) > 1:
            faulty.update(pins)
            faults.append(f"clock gate {gate} drives {len(pins)} regfile clock pins: "
                          + ", ".join(f"{regfile}/{pin}" for regfile, pin in pins))
    return regfiles, rows, len(rows) - len(faulty), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        components, nets = read_def(arguments.def_file)
    except (Unreadable, OSError) as error:
        print(f"bank gates: {arguments.def_file}: {error}", file=sys.stderr)
        return 2
    regfiles, rows, gated, faults = check(components, nets)

    pin_width = max(len(row[0]) for row in rows + [("pin",)])
    driver_width = max(len(row[1]) for row in rows + [("", "driver")])
    print(f"{'pin':<{pin_width}}  {'driver':<{driver_width}}  master")
    for pin, gate, master in rows:
        print(f"{pin:<{pin_width}}  {gate:<{driver_width}}  {master}")
    for fault in faults:
        print(f"bank gates: {fault}")
    print(f"bank gates: {len(regfiles)} regfiles, {len(rows)} clock pins, {gated} on a gate of their own, "
          f"{len(faults)} fault{'' if len(faults) == 1 else 's'}")
    print("bank gates: " + ("fail" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
