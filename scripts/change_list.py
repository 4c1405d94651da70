#!/usr/bin/env python3
"""Write the change list of a metal-only change: each used spare with its RTL term, place and nets, then each changed net with the pins it gained and lost, all read back from the final DEF."""

import argparse
import os
import sys

from check_spares import CannotCheck, plain, read_def, read_lefs, read_used

KINDS = ("new", "gained", "lost", "both")
NETS_HEADER = ["net", "kind", "gained", "lost"]


def read_nets(path):
    nets = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:4] != NETS_HEADER:
        raise CannotCheck("%s has no header %s" % (path, ", ".join(NETS_HEADER)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 4 or fields[1] not in KINDS or plain(fields[0]) in nets:
            raise CannotCheck("cannot read line %d of %s: %s" % (number, path, line))
        pins = []
        for column in fields[2:4]:
            items = [item.split("@")[0] for item in column.split()]
            if any("/" not in item for item in items):
                raise CannotCheck("cannot read the pins on line %d of %s" % (number, path))
            pins.append([tuple(plain(item).rsplit("/", 1)) for item in items])
        gained, lost = pins
        if (fields[1] in ("new", "gained") and (not gained or lost)) or (fields[1] == "lost" and (gained or not lost)) \
                or (fields[1] == "both" and not (gained and lost)):
            raise CannotCheck("line %d of %s is of kind %s with %d pins gained and %d lost"
                              % (number, path, fields[1], len(gained), len(lost)))
        nets[plain(fields[0])] = (fields[1], gained, lost)
    if not nets:
        raise CannotCheck("no changed nets in %s" % path)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--used", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lefs = read_lefs(arguments.platform)
        used = read_used(arguments.used)
        nets = read_nets(arguments.nets)
        view, places = read_def(arguments.def_file, lefs)
    except (CannotCheck, OSError) as error:
        sys.exit("change list: %s" % error)

    misses = []
    rows = []
    pins_of = {}
    for (inst, pin), net in view.net_of.items():
        if inst in used:
            pins_of.setdefault(inst, {})[pin] = net

    # used spares
    for name, (group, kind, term, listed) in sorted(used.items()):
        if name not in view.masters:
            misses.append("%s is not in the DEF" % name)
            continue
        connected = pins_of.get(name, {})
        if connected != listed:
            pins = sorted(set(connected) | set(listed))
            misses += ["%s %s is on %s in the DEF, on %s in the list" % (
                name, pin, connected.get(pin, "no net"), listed.get(pin, "no net"))
                for pin in pins if connected.get(pin) != listed.get(pin)]
        x, y, orient = places[name]
        width, height = lefs[view.masters[name]].width, lefs[view.masters[name]].height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        rows.append(["cell", name, view.masters[name], term, "%.3f" % (x + width / 2), "%.3f" % (y + height / 2),
                     " ".join("%s=%s" % item for item in sorted(connected.items())), "-", "-"])

    # changed nets
    for net, (kind, gained, lost) in sorted(nets.items()):
        if net not in view.connections:
            misses.append("net %s is not in the DEF" % net)
            continue
        holds = set(view.connections[net])
        misses += ["net %s does not hold %s %s, which it gained" % (net, inst, pin)
                   for inst, pin in gained if (inst, pin) not in holds]
        misses += ["net %s still holds %s %s, which it lost" % (net, inst, pin)
                   for inst, pin in lost if (inst, pin) in holds]
        rows.append(["net", net, kind, "-", "-", "-", str(len(holds)),
                     " ".join("%s/%s" % pin for pin in gained) or "-", " ".join("%s/%s" % pin for pin in lost) or "-"])

    if misses:
        for miss in misses:
            print("MISS " + miss)
        sys.exit("change list: %d misses against %s, no list written" % (len(misses), arguments.def_file))
    with open(arguments.out, "w") as out:
        out.write("item\tname\tkind\tterm\tx_um\ty_um\tpins\tgained\tlost\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print("change list: %d used spares, %d changed nets (%s)" % (
        len(used), len(nets), ", ".join("%d %s" % (sum(kind == name for kind, _, _ in nets.values()), name)
                                        for name in KINDS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
