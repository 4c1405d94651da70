#!/usr/bin/env python3
"""Check the spare groups of the render engine against their planned places."""

import argparse
import glob
import os
import re
import sys
from collections import Counter

MIX = {
    "INVx2": 2, "BUFx4f": 2, "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 1, "OR2x2": 1,
    "AOI22x1": 1, "OAI22x1": 1, "XOR2x1": 1, "SDFHx1": 2, "TIELOx1": 1,
}
MASTER_SUFFIX = "_ASAP7_75t_L"
TIE_CELL = "TIELOx1"
TIE_PIN = "L"
SPARE_FLOP = "SDFHx1"
TIE_MARK_PINS = ("CLK", "SE", "SI")
SCAN_FLOPS = ("SDFH",)
BUFFERS = ("BUF", "HB", "INV", "CKINV")
SCAN_IN = "scan_in["
SCAN_OUT = "scan_out["
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
REACH = 20.0
KINDS = ("square", "channel")
USED_HEADER = ["group", "cell", "type", "term", "pins"]
SPARE_NAME = re.compile(r"^spare_([^_]+)_([^_]+)_(\d+)$")


class CannotCheck(Exception):
    pass


class Cell:
    def __init__(self, width, height, kind):
        self.width = width
        self.height = height
        self.kind = kind
        self.inputs = []
        self.outputs = []


def read_lefs(platform):
    cells = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    for path in paths:
        master = pin = None
        direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    cells[master] = Cell(0.0, 0.0, "")
                elif master is None:
                    continue
                elif pin is None and words[0] == "SIZE":
                    cells[master].width, cells[master].height = float(words[1]), float(words[3])
                elif pin is None and words[0] == "CLASS":
                    cells[master].kind = " ".join(words[1:])
                elif pin is None and words[0] == "PIN":
                    pin, direction, use = words[1], None, None
                elif pin is not None and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin is not None and words[0] == "USE":
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            cells[master].inputs.append(pin)
                        elif direction == "OUTPUT":
                            cells[master].outputs.append(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not cells:
        raise CannotCheck("no LEF cells under %s" % os.path.join(platform, "lef"))
    return cells


def plain(name):
    # DEF escapes brackets and the netlist writes escaped identifiers, so both go to the bare name
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def oriented(cell, orient):
    if orient in ("E", "W", "FE", "FW"):
        return cell.height, cell.width
    return cell.width, cell.height


class View:
    """Cells, their pins' nets and each net's connections, from a DEF or a netlist."""

    def __init__(self, label):
        self.label = label
        self.masters = {}
        self.net_of = {}
        self.connections = {}
        self.clock_nets = set()
        self.doubles = []

    def connect(self, net, inst, pin):
        self.connections.setdefault(net, []).append((inst, pin))
        if inst == "PIN":
            return
        if self.net_of.get((inst, pin), net) != net:
            self.doubles.append((inst, pin, self.net_of[(inst, pin)], net))
        self.net_of[(inst, pin)] = net


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;\s*$(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not match:
        raise CannotCheck("no %s section in %s" % (name, path))
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        raise CannotCheck("%s holds %d statements in %s, not the %s it declares"
                          % (name, len(statements), path, match.group(1)))
    return statements


def read_def(path, lefs):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CannotCheck("no UNITS in %s" % path)
    units = int(units.group(1))

    # components
    view = View("DEF")
    places = {}
    component = re.compile(r"- (\S+) (\S+)(?: .*)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)$", re.S)
    for statement in section(text, "COMPONENTS", path):
        match = component.match(statement)
        if not match:
            raise CannotCheck("cannot read component in %s: %s" % (path, statement[:120]))
        name, master, x, y, orient = match.groups()
        if master not in lefs or not lefs[master].width:
            raise CannotCheck("no LEF macro with a size for %s (%s)" % (name, master))
        name = plain(name)
        view.masters[name] = master
        places[name] = (int(x) / units, int(y) / units, orient)

    # nets and special nets, by their connections alone
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for kind in ("NETS", "SPECIALNETS"):
        for statement in section(text, kind, path):
            head, _, tail = statement.partition("+")
            match = re.match(r"- (\S+)(.*)$", head, re.S)
            if not match or connection.sub("", match.group(2)).strip():
                raise CannotCheck("cannot read net in %s: %s" % (path, statement[:120]))
            net = plain(match.group(1))
            for inst, pin in connection.findall(match.group(2)):
                if inst == "*":
                    continue
                inst = plain(inst)
                if inst != "PIN" and inst not in view.masters:
                    raise CannotCheck("net %s holds an unknown component %s" % (net, inst))
                view.connect(net, inst, plain(pin))
            if kind == "NETS":
                view.connections.setdefault(net, [])
            if re.search(r"\+ USE CLOCK\b", "+" + tail):
                view.clock_nets.add(net)
    return view, places


def read_netlist(path, lefs):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule\b", text, re.S | re.M)
    if len(modules) != 1:
        raise CannotCheck("%s holds %d modules, not one flat module" % (path, len(modules)))
    _, _, body = modules[0]

    view = View("netlist")
    ports = set()
    assigns = []
    declaration = re.compile(r"^(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = declaration.match(statement)
        if match:
            kind, high, low, names = match.groups()
            if kind != "wire":
                for name in re.split(r"\s*,\s*", names.strip()):
                    if high is None:
                        ports.add(plain(name))
                    else:
                        low, high = sorted((int(low), int(high)))
                        ports.update("%s[%d]" % (plain(name), bit) for bit in range(low, high + 1))
            continue
        match = re.match(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement + " ")
        if match:
            assigns.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = instance.match(statement)
        if not match:
            raise CannotCheck("cannot read netlist statement in %s: %s" % (path, statement[:120]))
        master, name, pins = match.groups()
        if master not in lefs:
            raise CannotCheck("no LEF macro %s for %s" % (master, name))
        if pin.sub("", pins).replace(",", "").strip():
            raise CannotCheck("cannot read the pins of %s in %s" % (name, path))
        name = plain(name)
        view.masters[name] = master
        for pin_name, net in pin.findall(pins):
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = re.split(r"\s*,\s*", net[1:-1].strip())
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        view.connect(plain(bit), name, "%s[%d]" % (pin_name, index))
            elif net.strip():
                view.connect(plain(net), name, pin_name)

    # ports and assigns join a net like a pin would
    for net in list(view.connections):
        if net in ports:
            view.connect(net, "PIN", net)
    for left, right in assigns:
        view.connect(left, "ASSIGN", right)
        view.connect(right, "ASSIGN", left)
    return view


def read_places(path):
    groups = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["group", "kind", "x_um", "y_um"]:
        raise CannotCheck("%s has no header group, kind, x_um, y_um" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in KINDS or "_" in fields[0] or fields[0] in groups:
            raise CannotCheck("cannot read line %d of %s: %s" % (number, path, line))
        try:
            groups[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
        except ValueError:
            raise CannotCheck("cannot read line %d of %s: %s" % (number, path, line))
    if not groups:
        raise CannotCheck("no planned groups in %s" % path)
    return groups


def read_used(path):
    used = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != USED_HEADER:
        raise CannotCheck("%s has no header %s" % (path, ", ".join(USED_HEADER)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        match = SPARE_NAME.match(fields[1]) if len(fields) == 5 else None
        pins = [item.partition("=") for item in fields[4].split()] if match else []
        if not match or match.group(1) != fields[0] or match.group(2) != fields[2] or fields[1] in used \
                or not pins or any(not pin or not net or not equals for pin, equals, net in pins):
            raise CannotCheck("cannot read line %d of %s: %s" % (number, path, line))
        connected = {}
        for pin, _, net in pins:
            if pin in connected:
                raise CannotCheck("line %d of %s lists pin %s twice" % (number, path, pin))
            connected[pin] = plain(net)
        used[fields[1]] = (fields[0], fields[2], fields[3], connected)
    if not used:
        raise CannotCheck("no used spares in %s" % path)
    return used


def spare_cells(view):
    spares = {}
    misses = []
    for name, master in view.masters.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            misses.append("mix: %s in the %s is named like a spare but not spare_<group>_<type>_<n>" % (name, view.label))
            continue
        spares[name] = match.groups()
    return spares, misses


def check_mix(spares, view, planned):
    misses = []
    groups = {}
    for name, (group, kind, number) in spares.items():
        groups.setdefault(group, {}).setdefault(kind, []).append(number)
        if kind in MIX and view.masters[name] != kind + MASTER_SUFFIX:
            misses.append("mix: %s is %s, not %s%s" % (name, view.masters[name], kind, MASTER_SUFFIX))
    for group in sorted(set(planned) - set(groups)):
        misses.append("mix: planned group %s is not in the %s" % (group, view.label))
    for group in sorted(set(groups) - set(planned)):
        misses.append("mix: group %s in the %s is not planned" % (group, view.label))
    for group, kinds in sorted(groups.items()):
        for kind in sorted(set(MIX) | set(kinds)):
            numbers = kinds.get(kind, [])
            wanted = MIX.get(kind, 0)
            if len(numbers) != wanted:
                misses.append("mix: group %s has %d %s, not %d" % (group, len(numbers), kind, wanted))
            elif sorted(numbers, key=int) != [str(n) for n in range(wanted)]:
                misses.append("mix: group %s numbers its %s %s, not 0 to %d"
                              % (group, kind, ", ".join(sorted(numbers, key=int)), wanted - 1))
    return groups, misses


def check_ties(spares, view, lefs, used=()):
    misses = []
    members = {}
    for name, (group, _, _) in spares.items():
        members.setdefault(group, []).append(name)
    for group, names in sorted(members.items()):
        tie_net = "spare_%s_tie" % group
        tie_cell = "spare_%s_%s_0" % (group, TIE_CELL)
        wanted = set()
        if tie_cell in names:
            wanted.add((tie_cell, TIE_PIN))
            if view.net_of.get((tie_cell, TIE_PIN)) != tie_net:
                misses.append("tie: %s %s is on %s, not %s (%s)"
                              % (tie_cell, TIE_PIN, view.net_of.get((tie_cell, TIE_PIN), "no net"), tie_net, view.label))
        for name in sorted(names):
            if name == tie_cell:
                continue
            for pin in lefs[view.masters[name]].inputs:
                wanted.add((name, pin))
                net = view.net_of.get((name, pin))
                if net != tie_net:
                    misses.append("tie: %s %s is %s, not on %s (%s)"
                                  % (name, pin, "on " + net if net else "open", tie_net, view.label))
        if tie_net not in view.connections:
            misses.append("tie: no net %s in the %s" % (tie_net, view.label))
            continue
        for inst, pin in sorted(set(view.connections[tie_net]) - wanted):
            if inst in used:
                misses.append("tie: used spare %s %s is still on %s (%s)" % (inst, pin, tie_net, view.label))
            elif inst in ("PIN", "ASSIGN"):
                misses.append("tie: %s reaches %s %s outside its group (%s)" % (tie_net, inst.lower(), pin, view.label))
            elif pin in lefs[view.masters[inst]].outputs:
                misses.append("tie: %s is also driven by %s %s (%s)" % (tie_net, inst, pin, view.label))
            else:
                misses.append("tie: %s reaches %s %s outside its group (%s)" % (tie_net, inst, pin, view.label))
    return misses


def check_open(spares, view, lefs):
    misses = ["tie: %s %s is on two nets, %s and %s (%s)" % (inst, pin, first, second, view.label)
              for inst, pin, first, second in view.doubles if inst in spares]
    for name in sorted(spares):
        for pin in lefs[view.masters[name]].outputs:
            if spares[name][1] == TIE_CELL and pin == TIE_PIN:
                continue
            net = view.net_of.get((name, pin))
            if net is not None:
                misses.append("open: %s %s drives net %s (%s)" % (name, pin, net, view.label))
    return misses


def check_used(used, spares, view, lefs):
    misses = ["used: %s %s is on two nets, %s and %s (%s)" % (inst, pin, first, second, view.label)
              for inst, pin, first, second in view.doubles if inst in used]
    pins_of = {}
    for (inst, pin), net in view.net_of.items():
        if inst in used:
            pins_of.setdefault(inst, {})[pin] = net
    for name, (_, _, _, listed) in sorted(used.items()):
        if name not in spares:
            misses.append("used: %s of the list is no spare in the %s" % (name, view.label))
            continue
        cell = lefs[view.masters[name]]
        if view.label == "DEF":
            for pin in sorted(set(listed) - set(cell.inputs) - set(cell.outputs)):
                misses.append("used: %s has no pin %s, which the list connects" % (name, pin))
            for pin in sorted(set(cell.inputs) - set(listed)):
                misses.append("used: %s input %s is not in the list" % (name, pin))
        connected = pins_of.get(name, {})
        for pin in sorted(set(connected) | set(listed)):
            if connected.get(pin) != listed.get(pin):
                misses.append("used: %s %s is %s, not %s as listed (%s)" % (
                    name, pin, "on " + connected[pin] if pin in connected else "open",
                    "on " + listed[pin] if pin in listed else "open", view.label))
    return misses


def is_buffer(view, inst):
    return inst in view.masters and view.masters[inst].startswith(BUFFERS)


def scan_nets(view, spares):
    """Nets of the scan chains: traced from each scan input, and every net that leads to a scan port or to the
    scan input of a flop that is no spare through buffers and inverters."""
    ports = {pin: net for net, connections in view.connections.items() for inst, pin in connections if inst == "PIN"}
    chain_of = {}
    starts = sorted(name for name in ports if name.startswith(SCAN_IN))
    unfinished = []
    for port in starts:
        frontier = [ports[port]]
        finished = False
        while frontier:
            net = frontier.pop()
            if net in chain_of:
                continue
            chain_of[net] = "the scan chain from %s" % port
            for inst, pin in view.connections.get(net, []):
                if inst == "PIN" and pin.startswith(SCAN_OUT):
                    finished = True
                following = None
                if pin == "SI" and view.masters.get(inst, "").startswith(SCAN_FLOPS):
                    following = view.net_of.get((inst, "QN")) or view.net_of.get((inst, "Q"))
                elif pin == "A" and is_buffer(view, inst):
                    following = view.net_of.get((inst, "Y"))
                if following:
                    frontier.append(following)
        if not finished:
            unfinished.append(port)

    # backwards from the scan ports and the scan inputs of flops that are no spare
    frontier = []
    for net, connections in view.connections.items():
        for inst, pin in connections:
            if (inst == "PIN" and pin.startswith((SCAN_IN, SCAN_OUT))) or (
                    pin == "SI" and inst not in spares and view.masters.get(inst, "").startswith(SCAN_FLOPS)):
                frontier.append((net, "a scan path to %s" % (pin if inst == "PIN" else inst + " SI")))
                break
    driver_input = {}
    for (inst, pin), net in view.net_of.items():
        if pin == "Y" and is_buffer(view, inst) and (inst, "A") in view.net_of:
            driver_input[net] = view.net_of[(inst, "A")]
    while frontier:
        net, end = frontier.pop()
        if net in chain_of:
            continue
        chain_of[net] = end
        if net in driver_input:
            frontier.append((driver_input[net], end))
    return chain_of, len(starts), unfinished


def check_scan_and_clock(spares, view, def_clock_nets):
    misses = []
    chain_of, chains, unfinished = scan_nets(view, spares)
    if not chains:
        misses.append("chain: no scan input port in the %s" % view.label)
    for port in unfinished:
        misses.append("chain: %s reaches no scan output in the %s, so its chain is not known" % (port, view.label))
    if view.label == "DEF" and not def_clock_nets:
        misses.append("clock: no net of USE CLOCK in the DEF")
    clock_nets = set(def_clock_nets)
    for net, connections in view.connections.items():
        if any(pin == "CLK" and inst not in spares for inst, pin in connections):
            clock_nets.add(net)
    spare_pins = sorted((inst, pin, net) for (inst, pin), net in view.net_of.items() if inst in spares)
    for inst, pin, net in spare_pins:
        if net in chain_of:
            misses.append("chain: %s %s is on net %s, on %s (%s)"
                          % (inst, pin, net, chain_of[net], view.label))
        if net in clock_nets:
            misses.append("clock: %s %s is on clock net %s (%s)" % (inst, pin, net, view.label))
    for name, (group, kind, _) in sorted(spares.items()):
        if kind != SPARE_FLOP:
            continue
        tie_net = "spare_%s_tie" % group
        loose = [pin for pin in TIE_MARK_PINS if view.net_of.get((name, pin)) != tie_net]
        if loose:
            misses.append("mark: spare flop %s has %s off %s (%s)" % (name, ", ".join(loose), tie_net, view.label))
    line = "scan and clock: %d chains over %d nets, %d clock nets (%s)" % (
        chains, len(chain_of), len(clock_nets), view.label)
    return misses, line


def check_dont_touch(spares, path, used=()):
    with open(path) as handle:
        marked = {plain(line) for line in handle if line.strip()}
    misses = ["dont_touch: %s%s is not dont_touch" % ("used spare " if name in used else "", name)
              for name in sorted(set(spares) - marked)]
    return misses, len(set(spares) & marked)


def standard_cells(view, places, lefs):
    cells = []
    for name, master in view.masters.items():
        if master.startswith(PHYSICAL) or lefs[master].kind.startswith("BLOCK"):
            continue
        x, y, orient = places[name]
        width, height = oriented(lefs[master], orient)
        cells.append((name, x + width / 2, y + height / 2))
    return cells


def group_centres(spares, view, places, lefs):
    points = {}
    for name, (group, _, _) in spares.items():
        x, y, orient = places[name]
        width, height = oriented(lefs[view.masters[name]], orient)
        points.setdefault(group, []).append((x + width / 2, y + height / 2))
    return {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
            for group, cells in points.items()}


def check_reach(cells, centres):
    misses = []
    if not centres:
        return ["reach: no group centres"], "reach: %d standard cells, no groups" % len(cells), 0.0
    worst = (-1.0, "", "")
    beyond = []
    points = sorted(centres.items())
    for name, x, y in cells:
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in points)
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > REACH:
            beyond.append((distance, name, x, y, group))
    for distance, name, x, y, group in sorted(beyond, reverse=True):
        misses.append("reach: %s at (%.2f, %.2f) is %.2f um from the nearest group %s, beyond %.0f um"
                      % (name, x, y, distance, group, REACH))
    summary = "reach: %d standard cells, %d groups, farthest %s at %.2f um from group %s, %d beyond %.0f um" % (
        len(cells), len(points), worst[1] or "-", max(worst[0], 0.0), worst[2] or "-", len(beyond), REACH)
    return misses, summary, max(worst[0], 0.0)


def check_final(arguments, lefs):
    misses = []
    scan_lines = []
    planned = read_places(arguments.places)
    used = read_used(arguments.used) if arguments.used else {}
    view, places = read_def(arguments.def_file, lefs)
    netlist = read_netlist(arguments.netlist, lefs)

    # count and mix
    spares, found = spare_cells(view)
    misses += found
    groups, found = check_mix(spares, view, planned)
    misses += found
    netlist_spares, found = spare_cells(netlist)
    misses += found
    for name in sorted(set(spares) - set(netlist_spares)):
        misses.append("mix: %s is in the DEF, not in the netlist" % name)
    for name in sorted(set(netlist_spares) - set(spares)):
        misses.append("mix: %s is in the netlist, not in the DEF" % name)
    for name in sorted(set(spares) & set(netlist_spares)):
        if netlist.masters[name] != view.masters[name]:
            misses.append("mix: %s is %s in the netlist, %s in the DEF" % (name, netlist.masters[name], view.masters[name]))

    # used spares as listed, the others tied with open outputs, off scan and clock
    for current, cells in ((view, spares), (netlist, netlist_spares)):
        unused = {name: cell for name, cell in cells.items() if name not in used}
        if used:
            misses += check_used(used, cells, current, lefs)
        misses += check_ties(unused, current, lefs, used)
        misses += check_open(unused, current, lefs)
    for current, cells, clock_nets in ((view, spares, view.clock_nets),
                                       (netlist, netlist_spares, view.clock_nets & set(netlist.connections))):
        unused = {name: cell for name, cell in cells.items() if name not in used}
        found, line = check_scan_and_clock(unused, current, clock_nets)
        misses += found
        scan_lines.append(line)

    # dont_touch
    found, marked = check_dont_touch(spares, arguments.dont_touch, used)
    misses += found

    # reach from the mean of each group's cell centres
    centres = group_centres(spares, view, places, lefs)
    area = sum(lefs[view.masters[name]].width * lefs[view.masters[name]].height for name in spares)
    found, summary, farthest = check_reach(standard_cells(view, places, lefs), centres)
    misses += found

    offsets = [(abs(x - planned[group][1]) + abs(y - planned[group][2]), group)
               for group, (x, y) in centres.items() if group in planned]
    lines = ["groups: %d in the DEF, %d planned (%d squares, %d channels)" % (
        len(groups), len(planned), sum(kind == "square" for kind, _, _ in planned.values()),
        sum(kind == "channel" for kind, _, _ in planned.values()))]
    lines.append("spare cells: %d, area %.3f um2, %d dont_touch" % (len(spares), area, marked))
    if used:
        lines.append("used spares: %d in %d groups (%s), %d pins as listed"
                     % (len(used), len({group for group, _, _, _ in used.values()}),
                        ", ".join("%d %s" % (count, kind) for kind, count in sorted(
                            Counter(kind for _, kind, _, _ in used.values()).items())),
                        sum(len(pins) for _, _, _, pins in used.values())))
    if offsets:
        lines.append("centres: farthest %.2f um from its planned place (group %s)" % max(offsets))
    lines += scan_lines + [summary]
    totals = "%d groups, %d spare cells, %.3f um2, farthest cell %.2f um from a group" % (
        len(groups), len(spares), area, farthest)
    return misses, lines, totals


def check_planned(arguments, lefs):
    planned = read_places(arguments.places)
    view, places = read_def(arguments.def_file, lefs)
    centres = {group: (x, y) for group, (_, x, y) in planned.items()}
    misses, summary, farthest = check_reach(standard_cells(view, places, lefs), centres)
    totals = "%d planned groups, farthest cell %.2f um from a group" % (len(planned), farthest)
    return misses, ["groups: %d planned" % len(planned), summary], totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--dont-touch", help="names of the dont_touch instances, one a line")
    parser.add_argument("--planned", action="store_true", help="reach from the planned places alone")
    parser.add_argument("--used", help="the spares that a metal-only change connected, with their pins and nets")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    if not arguments.planned and not (arguments.netlist and arguments.dont_touch):
        parser.error("--netlist and --dont-touch are needed unless --planned")
    if arguments.planned and arguments.used:
        parser.error("--used needs the final files, not --planned")

    try:
        lefs = read_lefs(arguments.platform)
        misses, lines, totals = (check_planned if arguments.planned else check_final)(arguments, lefs)
    except (CannotCheck, OSError, KeyError, ValueError, IndexError) as error:
        misses, lines, totals = ["cannot check: %s" % (error or type(error).__name__)], [], "nothing checked"
    for miss in misses:
        print("MISS " + miss)
    for line in lines:
        print(line)
    print("spare check%s: %s (%s)" % (" of the planned places" if arguments.planned else "",
                                      "fail, %d misses" % len(misses) if misses else "pass", totals))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
