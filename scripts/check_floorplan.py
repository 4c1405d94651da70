#!/usr/bin/env python3
"""Hold a placed render engine to its floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO = 1.08
CHANNEL = 10.3
CHANNEL_TOLERANCE = 0.5
TOP_SIGNAL_LAYER = 7
CHAINS = 16
TIE_LOW = "TIELO"
TIE_MARK_PINS = ("CLK", "SE", "SI")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
TABLE = "fakeram_256x128"
BANK = "fakeregfile_128x64"
SIDES = [
    ("edge_", "west"),
    ("tile_", "east"),
    ("ring_", "south"),
    ("scan_", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
]


def lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    parts = sections(text)

    components = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    for entry in parts["PINS"].split(";"):
        name = re.search(r"- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place:
            pins[name.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)

    nets = {}
    for entry in parts["NETS"].split(";"):
        match = re.search(r"- (\S+)", entry)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return die, rows, components, pins, nets


def netlist_area(path, sizes):
    area = 0.0
    pattern = re.compile(r"^\s*(\w+)\s+\S+\s*\(\s*$")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                area += width * height
    return area


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def oriented_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


def check(arguments):
    misses = []
    sizes = lef_sizes(arguments.platform)
    die, rows, components, pins, nets = read_def(arguments.def_file)
    if not rows or not components or not pins:
        return ["the DEF holds no rows, components or pins"]

    # outline
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = netlist_area(arguments.netlist, sizes) / core_area
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append("starting utilization %.1f%%, not %.0f%%" % (100 * start, 100 * UTILIZATION))
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        misses.append("die aspect %.3f, not %.1f" % (aspect, ASPECT))
    # fill and decap cells of a final DEF are left out, as on a placed one
    placed = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                 if c[0] in sizes and not c[0].startswith(("FILLER", "DECAP")))
    print("die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.1f%%, placed %.1f%%"
          % (die[2] - die[0], die[3] - die[1], core[2] - core[0], core[3] - core[1], 100 * start, 100 * placed / core_area))

    # pins
    for name, (layer, x, y) in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if int(re.sub(r"\D", "", layer) or 0) > TOP_SIGNAL_LAYER:
            misses.append("pin %s on %s" % (name, layer))
        wanted = next((side for prefix, side in SIDES if name.startswith(prefix)), None)
        side = side_of(x, y, die)
        if wanted and side != wanted:
            misses.append("pin %s on the %s edge, not the %s" % (name, side, wanted))
        if wanted == "south" and x > (die[0] + die[2]) / 2:
            misses.append("pin %s in the east half of the south edge" % name)

    # macros
    macros = {name: entry for name, entry in components.items() if entry[0] in (TABLE, BANK)}
    table = [entry for entry in macros.values() if entry[0] == TABLE]
    if len(table) != 1 or table[0][3] != "FN" or table[0][1] > die[0] + 0.25 * (die[2] - die[0]):
        misses.append("the table SRAM is not one MY instance in the west quarter")
    banks = sorted((entry for entry in macros.values() if entry[0] == BANK), key=lambda entry: (entry[2], entry[1]))
    if len(banks) != 16:
        misses.append("%d tile banks, not 16" % len(banks))
    else:
        width, height = sizes[BANK]
        for row, edge in ((banks[:8], core[1]), (banks[8:], core[3] - height)):
            if any(abs(bank[2] - edge) > 0.05 for bank in row):
                misses.append("a bank row is not against the %s edge" % ("south" if edge == core[1] else "north"))
            if sum(bank[1] + width / 2 for bank in row) / len(row) < (die[0] + die[2]) / 2:
                misses.append("a bank row lies in the west half")
            for left, right in zip(row[0::2], row[1::2]):
                channel = right[1] - (left[1] + width)
                if left[3] != "FN" or right[3] != "N" or abs(channel - CHANNEL) > CHANNEL_TOLERANCE:
                    misses.append("banks at x %.1f and %.1f are no MY and R0 pair around a %.1f um channel"
                                  % (left[1], right[1], CHANNEL))

    # keep-outs
    boxes = []
    for master, x, y, orient in macros.values():
        width, height = oriented_size(sizes[master], orient)
        boxes.append((x - HALO + 0.01, y - HALO + 0.01, x + width + HALO - 0.01, y + height + HALO - 0.01))
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if master in (TABLE, BANK) or master not in sizes:
            continue
        width, height = sizes[master]
        if any(x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1] for box in boxes):
            intruders += 1
    if intruders:
        misses.append("%d cells inside the %.2f um keep-out of a macro" % (intruders, HALO))

    # scan chains
    if arguments.chains:
        found, chains = check_chains(components, nets)
        misses += found
        if arguments.used:
            misses += check_used(arguments, chains)
    return misses


def read_used_flops(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["group", "cell", "type"]:
        raise ValueError("%s has no header group, cell, type" % path)
    rows = [line.split("\t") for line in lines[1:]]
    if any(len(fields) < 3 for fields in rows):
        raise ValueError("%s holds a line of fewer than three fields" % path)
    return [fields[1] for fields in rows if fields[2].startswith("SDFH")]


def check_used(arguments, chains):
    misses = []
    flops = read_used_flops(arguments.used)
    if not flops:
        misses.append("no used flop in %s" % arguments.used)
    position = {name: (index, number) for index, (members, _) in enumerate(chains) for number, name in enumerate(members)}
    for name in flops:
        if name not in position:
            misses.append("used flop %s is on no chain" % name)
            continue
        index, number = position[name]
        print("scan: used flop %s on chain %d, flop %d of %d" % (name, index, number + 1, len(chains[index][0])))
    print("scan: chain lengths %s" % " ".join(str(len(members)) for members, _ in chains))
    print("scan: chain parities %s" % " ".join(str(parity) for _, parity in chains))
    if not arguments.reference:
        return misses

    _, _, components, _, nets = read_def(arguments.reference)
    found, before = check_chains(components, nets, quiet=True)
    if found:
        misses.append("the reference DEF's chains are not whole: %s" % found[0])
    used = set(flops)
    for index, ((members, parity), (old_members, old_parity)) in enumerate(zip(chains, before)):
        added = sum(name in used for name in members)
        if [name for name in members if name not in used] != old_members:
            misses.append("chain %d does not hold the reference chain's %d flops in their order beside the used flops"
                          % (index, len(old_members)))
        if len(members) != len(old_members) + added or parity != old_parity ^ (added % 2):
            misses.append("chain %d has %d flops and parity %d, not %d and %d"
                          % (index, len(members), parity, len(old_members) + added, old_parity ^ (added % 2)))
        if added or len(members) != len(old_members):
            print("scan: chain %d has %d flops against %d in the reference, parity %d against %d"
                  % (index, len(members), len(old_members), parity, old_parity))
    return misses


def check_chains(components, nets, quiet=False):
    misses = []
    load_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            load_of.setdefault((inst, pin), net)

    # the next SI pin or scan output, behind the buffers and inverters that repair puts in, and the inversion on the way
    def next_stage(net):
        frontier = [(net, 0)]
        for depth in range(16):
            following = []
            for current, inverted in frontier:
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" and pin.replace("\\", "").startswith("scan_out"):
                        return ("end", pin.replace("\\", ""), inverted)
                    if pin == "SI":
                        return ("flop", inst, inverted)
                    master = components.get(inst, ("",))[0]
                    if pin == "A" and master.startswith(("BUF", "INV", "HB")) and (inst, "Y") in load_of:
                        following.append((load_of[(inst, "Y")], inverted ^ master.startswith("INV")))
            frontier = following
        return None

    # a flop on no chain is let off only by the spare mark, whatever its name: CLK, SE and SI on one net whose one
    # driver is the L pin of a TIELO cell, the tie cell of its spare group
    def tie_marked(name):
        tied = {load_of.get((name, pin)) for pin in TIE_MARK_PINS}
        if len(tied) != 1 or None in tied:
            return False
        drivers = [(inst, pin) for inst, pin in nets[tied.pop()]
                   if inst == "PIN" or (inst in components and pin in OUTPUT_PINS)]
        return (len(drivers) == 1 and drivers[0][1] == "L"
                and components.get(drivers[0][0], ("",))[0].startswith(TIE_LOW))

    scan_flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    stitched = set()
    chains = []
    for chain in range(CHAINS):
        start = "scan_in[%d]" % chain
        net = next((n for n, c in nets.items() if ("PIN", start) in [(i, p.replace("\\", "")) for i, p in c]), None)
        members = []
        parity = 0
        while net is not None:
            found = next_stage(net)
            if found is None:
                misses.append("chain %d breaks after %d flops" % (chain, len(members)))
                break
            kind, name, inverted = found
            parity ^= inverted
            if kind == "end":
                if name != "scan_out[%d]" % chain:
                    misses.append("chain %d ends at %s" % (chain, name))
                break
            if name in stitched:
                misses.append("chain %d loops at %s" % (chain, name))
                break
            stitched.add(name)
            members.append(name)
            parity ^= 1
            net = load_of.get((name, "QN"))
        if not members:
            misses.append("chain %d is empty" % chain)
        chains.append((members, parity))
    spares = {name for name in scan_flops - stitched if tie_marked(name)}
    if scan_flops - stitched - spares:
        misses.append("%d scan flops are on no chain" % len(scan_flops - stitched - spares))
    if not quiet:
        print("scan: %d flops on %d chains" % (len(stitched), CHAINS))
        if spares:
            print("scan: %d spare flops skipped by the tie mark" % len(spares))
    return misses, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--flow-layer", help="the flow's top routing layer, such as M7")
    parser.add_argument("--chains", action="store_true", help="also trace the scan chains")
    parser.add_argument("--used", help="list of the spares that a metal-only change connected")
    parser.add_argument("--reference", help="DEF before the change, whose chains must be kept")
    arguments = parser.parse_args()
    if (arguments.used and not arguments.chains) or (arguments.reference and not arguments.used):
        parser.error("--used needs --chains, and --reference needs --used")

    try:
        misses = check(arguments)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        misses = ["cannot check: %s" % error]
    if arguments.flow_layer is not None:
        level = re.sub(r"\D", "", arguments.flow_layer)
        if not level or int(level) > TOP_SIGNAL_LAYER:
            misses.append("the flow routes signals up to '%s'" % arguments.flow_layer)
    for miss in misses:
        print("MISS " + miss)
    print("floorplan check: %s" % ("fail" if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
