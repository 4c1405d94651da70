#!/usr/bin/env python3
"""Write the spare list of a routed render engine: every spare cell with its group, type and place, and the group's nearest free-running clock leaf of the core registers."""

import argparse
import re
import sys

from check_floorplan import lef_sizes

SPARE = re.compile(r"^spare_([^_]+)_([^_]+)_(\d+)$")
REGISTERS = "u_registers."
SYNTHESIS_GATE = "clockgate$"


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("spare list: no %s in %s" % (name, path))
    statements = [statement.strip() for statement in match.group(2).split(";\n") if statement.strip()]
    if len(statements) != int(match.group(1)):
        sys.exit("spare list: read %d of %s %s in %s" % (len(statements), match.group(1), name, path))
    return statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="the spares that a metal-only change connected")
    arguments = parser.parse_args()
    used = read_used(arguments.used) if arguments.used else None

    sizes = lef_sizes(arguments.platform)
    if not sizes:
        sys.exit("spare list: no cell sizes under %s" % arguments.platform)
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # cell centres
    cells = {}
    for statement in section(text, "COMPONENTS", arguments.def_file):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            sys.exit("spare list: cannot read component: %s" % statement[:100])
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        cells[name.replace("\\", "")] = (master, int(x) / units + width / 2, int(y) / units + height / 2)

    # clock nets: driver and sinks
    driver_of = {}
    sinks_of = {}
    input_net = {}
    for statement in section(text, "NETS", arguments.def_file):
        head = statement.split("+ ROUTED")[0]
        name = head.split()[1].replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        for inst, pin in pins:
            if pin in ("A", "CLK"):
                input_net[(inst, pin)] = name
        if "+ USE CLOCK" not in head:
            continue
        for inst, pin in pins:
            if pin in ("Y", "GCLK") or inst == "PIN":
                driver_of[name] = inst
            elif pin == "CLK":
                sinks_of.setdefault(name, []).append(inst)

    # leaves of the core registers with no gate of synthesis on the way to the clock port
    leaves = {}
    for name, sinks in sinks_of.items():
        if not any(sink.startswith(REGISTERS) and cells.get(sink, ("",))[0].startswith("SDFH") for sink in sinks):
            continue
        gates = []
        net = name
        for depth in range(64):
            driver = driver_of.get(net)
            if driver is None or driver == "PIN":
                break
            if cells[driver][0].startswith("ICG"):
                gates.append(driver)
                net = input_net.get((driver, "CLK"))
            else:
                net = input_net.get((driver, "A"))
            if net is None:
                sys.exit("spare list: cannot trace clock net %s back to its port" % name)
        else:
            sys.exit("spare list: clock net %s is deeper than 64 stages" % name)
        if not any(gate.startswith(SYNTHESIS_GATE) for gate in gates):
            points = [cells[driver_of[name]][1:]] + [cells[sink][1:] for sink in sinks if sink in cells]
            leaves[name] = (points, gates)
    if not leaves:
        sys.exit("spare list: no free-running clock leaf of the core registers")

    # groups and their cells
    groups = {}
    for name, (master, x, y) in cells.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), []).append((name, match.group(2), master, x, y))
    if not groups:
        sys.exit("spare list: no spare cells in %s" % arguments.def_file)

    if used is not None:
        spares = {member[0]: member[2] for members in groups.values() for member in members}
        for name, (kind, _) in sorted(used.items()):
            if name not in spares or not spares[name].startswith(kind):
                sys.exit("spare list: used spare %s (%s) is not a spare of that type in %s"
                         % (name, kind, arguments.def_file))

    with open(arguments.out, "w") as out:
        out.write("group\tcell\ttype\tx_um\ty_um\tleaf_net\tleaf_um\tleaf_gates%s\n"
                  % ("\tused" if used is not None else ""))
        for group in sorted(groups):
            members = sorted(groups[group])
            centre_x = sum(member[3] for member in members) / len(members)
            centre_y = sum(member[4] for member in members) / len(members)
            distance, leaf = min((min(abs(px - centre_x) + abs(py - centre_y) for px, py in points), net)
                                 for net, (points, _) in leaves.items())
            gates = " ".join(leaves[leaf][1]) or "-"
            for name, kind, master, x, y in members:
                mark = "" if used is None else "\t" + used.get(name, (None, "-"))[1]
                out.write("%s\t%s\t%s\t%.3f\t%.3f\t%s\t%.1f\t%s%s\n"
                          % (group, name, master, x, y, leaf, distance, gates, mark))
    print("spare list: %d groups, %d cells, %d free-running leaves of the core registers%s" % (
        len(groups), sum(len(members) for members in groups.values()), len(leaves),
        ", %d used" % len(used) if used is not None else ""))
    return 0


def read_used(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["group", "cell", "type", "term"]:
        sys.exit("spare list: %s has no header group, cell, type, term" % path)
    used = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 4 or not fields[3].strip() or fields[1] in used:
            sys.exit("spare list: cannot read %s: %s" % (path, line))
        used[fields[1]] = (fields[2], fields[3])
    if not used:
        sys.exit("spare list: no used spares in %s" % path)
    return used


if __name__ == "__main__":
    sys.exit(main())
