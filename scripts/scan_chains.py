#!/usr/bin/env python3
"""Trace the scan chains of a render engine netlist from scan_in[k] through SI and QN to scan_out[k]."""

import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = "SDFH"
FLOPS = ("SDFH", "DFF", "ASYNC_DFF")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_GATE = "ICG"
TIE_LOW = "TIELO"
TIE_MARK_PINS = ("CLK", "SE", "SI")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.text = text
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(text):
            ports = self.inputs if direction == "input" else self.outputs
            if high:
                ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            else:
                ports.add(name)

        self.cells = {}
        self.spans = {}
        self.loads = {}
        self.drivers = {}
        self.all_drivers = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net for pin, net in PIN.findall(body) if net}
            self.cells[name] = (master, pins)
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                    self.all_drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    # scan inputs and scan outputs behind a net, through buffers and inverters
    def ends(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for name, pin in self.loads.get(current, []):
                master = self.master(name)
                if pin == "SI" and master.startswith(SCAN_FLOP):
                    found.append(("flop", name, inverted))
                elif pin == "A" and master.startswith(BUFFERS) and self.pin(name, "Y"):
                    stack.append((self.pin(name, "Y"), inverted))
                elif pin == "A" and master.startswith(INVERTERS) and self.pin(name, "Y"):
                    stack.append((self.pin(name, "Y"), inverted ^ 1))
        return found

    # the scan flop or input port that drives a net, through buffers and inverters
    def source(self, net):
        inverted = 0
        for _ in range(64):
            if net in self.inputs:
                return ("port", net, inverted)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            master = self.master(name)
            if pin == "QN" and master.startswith(SCAN_FLOP):
                return ("flop", name, inverted)
            if master.startswith(BUFFERS):
                net = self.pin(name, "A")
            elif master.startswith(INVERTERS):
                net = self.pin(name, "A")
                inverted ^= 1
            else:
                return None
        return None

    # the input port that drives a net through buffers and an even number of inverters
    def port_behind(self, net):
        inverted = 0
        for _ in range(64):
            if net in self.inputs:
                return None if inverted else net
            driver = self.drivers.get(net)
            if driver is None or not self.master(driver[0]).startswith(BUFFERS + INVERTERS):
                return None
            inverted ^= self.master(driver[0]).startswith(INVERTERS)
            net = self.pin(driver[0], "A")
        return None

    # whether a scan flop bears the spare mark: CLK, SE and SI on one net whose one driver is a TIELO cell's L
    def tie_marked(self, name):
        nets = {self.pin(name, pin) for pin in TIE_MARK_PINS}
        if len(nets) != 1 or None in nets:
            return False
        net = nets.pop()
        if net in self.inputs:
            return False
        drivers = self.all_drivers.get(net, [])
        return len(drivers) == 1 and drivers[0][1] == "L" and self.master(drivers[0][0]).startswith(TIE_LOW)

    # the clock port of a flop, through the clock tree and its gates
    def clock(self, name):
        net = self.pin(name, "CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in self.inputs:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master = self.master(driver[0])
            if master.startswith(CLOCK_GATE):
                net = self.pin(driver[0], "CLK")
            elif master.startswith(BUFFERS + INVERTERS):
                net = self.pin(driver[0], "A")
            else:
                return None
        return None

    # whether a flop takes data from a flop of another clock within three levels of logic
    def crossing(self, name, clock):
        nets = [self.pin(name, "D")]
        for _ in range(3):
            following = []
            for net in nets:
                driver = self.drivers.get(net)
                if driver is None:
                    continue
                master = self.master(driver[0])
                if master.startswith(FLOPS):
                    if self.clock(driver[0]) != clock:
                        return True
                elif not master.startswith(CLOCK_GATE):
                    following += [net for pin, net in self.cells[driver[0]][1].items() if pin not in OUTPUT_PINS]
            nets = following
        return False


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.tail = []
        self.parity = 0
        self.problems = []

    @property
    def length(self):
        return len(self.flops) + len(self.tail)


def trace(netlist, index):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    on_chain = set()
    while True:
        found = netlist.ends(net)
        if len(found) != 1:
            where = chain.flops[-1] if chain.flops else net
            if found:
                chain.problems.append(f"branches after {where} to {', '.join(end[1] for end in found)}")
            else:
                chain.problems.append(f"breaks after {where} ({len(chain.flops)} flops)")
            break
        kind, name, inverted = found[0]
        chain.parity ^= inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                chain.problems.append(f"ends at {name}")
            return chain
        if name in on_chain:
            chain.problems.append(f"loops at {name}")
            return chain
        on_chain.add(name)
        chain.flops.append(name)
        chain.parity ^= 1
        net = netlist.pin(name, "QN")

    # the rest of a broken chain, from its output back to the break
    net = f"scan_out[{index}]"
    while True:
        found = netlist.source(net)
        if found is None or found[0] == "port" or found[1] in on_chain:
            break
        kind, name, inverted = found
        on_chain.add(name)
        chain.tail.insert(0, name)
        chain.parity ^= inverted ^ 1
        net = netlist.pin(name, "SI")
    return chain


def check(netlist, chains):
    problems = []
    notes = []
    for chain in chains:
        problems += [f"chain {chain.index} {problem}" for problem in chain.problems]
        members = chain.flops + chain.tail
        clocks = sorted({str(netlist.clock(name)) for name in members})
        chain.clock = "/".join(clocks)
        if len(clocks) > 1:
            problems.append(f"chain {chain.index} mixes clocks {', '.join(clocks)} with no lockup latch")
        if members and netlist.crossing(members[-1], clocks[0]):
            notes.append(f"chain {chain.index} ends on {members[-1]}, which takes data from another clock")

    scan_flops = {name for name, (master, _) in netlist.cells.items() if master.startswith(SCAN_FLOP)}
    stitched = [name for chain in chains for name in chain.flops + chain.tail]
    if len(stitched) != len(set(stitched)):
        problems.append(f"{len(stitched) - len(set(stitched))} scan flops are on two chains")
    unstitched = scan_flops - set(stitched)
    spares = {name for name in unstitched if netlist.tie_marked(name)}
    missing = unstitched - spares
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return problems, notes, len(scan_flops), len(spares)


def read_used_flops(path, netlist):
    flops = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["group", "cell", "type"]:
        raise ValueError(f"{path} has no header group, cell, type")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 3:
            raise ValueError(f"cannot read {path}: {line}")
        if fields[2].startswith(SCAN_FLOP):
            name = fields[1] if fields[1] in netlist.cells else "\\" + fields[1]
            flops.append(name)
    return flops


def check_used(netlist, chains, flops):
    problems = []
    lines = []
    position = {name: (chain, number) for chain in chains for number, name in enumerate(chain.flops)}
    for name in flops:
        if name not in netlist.cells:
            problems.append(f"used flop {name} is not in the netlist")
            continue
        enable = netlist.port_behind(netlist.pin(name, "SE"))
        if enable != "scan_en":
            problems.append(f"used flop {name} has SE on {netlist.pin(name, 'SE')}, not driven from scan_en "
                            "through buffers and inverter pairs")
        if name not in position:
            problems.append(f"used flop {name} is on no chain traced from its scan input")
            continue
        chain, number = position[name]
        following = chain.flops[number + 1] if number + 1 < len(chain.flops) else f"scan_out[{chain.index}]"
        lines.append(f"used flop {name} on chain {chain.index}, flop {number + 1} of {chain.length}, "
                     f"ahead of {following}, SE from {enable}")
    return problems, lines


def compare(chains, reference, flops):
    problems = []
    lines = []
    used = set(flops)
    for chain, before in zip(chains, reference):
        added = [name for name in chain.flops + chain.tail if name in used]
        kept = [name for name in chain.flops + chain.tail if name not in used]
        parity = before.parity ^ (len(added) % 2)
        if kept != before.flops + before.tail:
            problems.append(f"chain {chain.index} does not hold the reference chain's {before.length} flops "
                            f"in their order beside the used flops")
        if chain.length != before.length + len(added) or chain.parity != parity:
            problems.append(f"chain {chain.index} has {chain.length} flops and parity {chain.parity}, "
                            f"not {before.length + len(added)} and {parity}")
        if added or chain.length != before.length:
            lines.append(f"chain {chain.index}: {chain.length} flops against {before.length} in the reference, "
                         f"parity {chain.parity} against {before.parity}, {len(added)} used flops")
    unchanged = sum(chain.length == before.length for chain, before in zip(chains, reference))
    lines.append(f"reference: {unchanged} of {CHAINS} chains as long as before")
    return problems, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths and parities")
    parser.add_argument("--used", help="list of the spares that a metal-only change connected")
    parser.add_argument("--reference", help="netlist before the change, whose chains must be kept")
    arguments = parser.parse_args()
    if arguments.reference and not arguments.used:
        parser.error("--reference needs --used")

    netlist = Netlist(arguments.netlist)
    chains = [trace(netlist, index) for index in range(CHAINS)]
    problems, notes, scan_flops, spares = check(netlist, chains)
    used_lines = []
    if arguments.used:
        try:
            flops = read_used_flops(arguments.used, netlist)
        except (OSError, ValueError) as error:
            flops = []
            problems.append(f"cannot read the used spares: {error}")
        if not flops:
            problems.append("no used flop in the list")
        found, used_lines = check_used(netlist, chains, flops)
        problems += found
        if arguments.reference:
            before = Netlist(arguments.reference)
            reference = [trace(before, index) for index in range(CHAINS)]
            broken = [chain.index for chain in reference if chain.problems]
            if broken:
                problems.append(f"the reference chains {', '.join(map(str, broken))} are not whole")
            found, lines = compare(chains, reference, flops)
            problems += found
            used_lines += lines

    print("chain  clock     length  parity  last flop")
    for chain in chains:
        last = (chain.flops + chain.tail or ["-"])[-1]
        print(f"{chain.index:5}  {chain.clock:8}  {chain.length:6}  {chain.parity:6}  {last}")
    print(f"scan flops: {scan_flops} in the netlist, {sum(chain.length for chain in chains)} on chains")
    if spares:
        print(f"scan: {spares} spare flops skipped by the tie mark")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as plusargs:
            for chain in chains:
                plusargs.write(f"+chain_length_{chain.index}={chain.length}\n")
                plusargs.write(f"+chain_parity_{chain.index}={chain.parity}\n")
    for line in used_lines:
        print(line)
    for note in notes:
        print("NOTE " + note)
    for problem in problems:
        print("MISS " + problem)
    print("chain trace: %s" % ("fail" if problems else "pass"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
