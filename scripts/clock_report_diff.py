#!/usr/bin/env python3
"""Compare two clock reports line by line: the same lines, and every figure within a tolerance."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+|-?\d+")
FIELD = re.compile(r"(?<![\w\[.$/])-?\d+(?:\.\d+)?(?![\w\].$])")
CLOCK = re.compile(r"^(\S+): (\d+) register clock pins, ")
SINK = re.compile(r"^  sink (\S+) (\S+) slow (\S+) fast (\S+)$")
RANKED = re.compile(r"^  (earliest|latest): (.*)$")
ENTRY = re.compile(r"\{([^}]*)\}\s+(\S+)")
MACRO = re.compile(r"^  macro (\S+) ")
FARTHEST = re.compile(r"^  (\d+) port registers, farthest (\S+) ps from the mean: (\S+) \((\w+)\)$")
LEAST = re.compile(r"^  regfile clock pins lead by at least (\S+) ps at (\S+), floor (\S+) ps$")
REGFILES = "u_buffers"


def read(path):
    with open(path) as report:
        lines = [line.rstrip() for line in report if line.strip()]
    if not any(line.startswith("clk:") for line in lines):
        sys.exit("clock report diff: %s holds no clk section" % path)
    return lines


def compare_in_order(release, level, tolerance):
    misses = []
    if len(release) != len(level):
        misses.append("%d lines against %d" % (len(level), len(release)))
    worst = (0.0, "")
    for before, after in zip(release, level):
        if NUMBER.sub("#", before) != NUMBER.sub("#", after):
            misses.append("line differs: '%s' against '%s'" % (after[:100], before[:100]))
            continue
        for old, new in zip(NUMBER.findall(before), NUMBER.findall(after)):
            difference = abs(float(new) - float(old))
            if difference > worst[0]:
                worst = (difference, after.strip()[:100])
            if difference > tolerance:
                misses.append("%s moved by %.1f: '%s'" % (old, difference, after.strip()[:100]))
    print("clock report diff: %d lines, largest change %.2f%s" % (
        len(level), worst[0], " in '%s'" % worst[1] if worst[1] else ""))
    return misses[:20]


def keyed(lines):
    """Each line by its clock section and what it reports, with the figures it gives."""
    entries = {}
    clock = None
    for line in lines:
        match = CLOCK.match(line)
        if match:
            clock = match.group(1)
        match = RANKED.match(line)
        farthest = FARTHEST.match(line)
        if match:
            key = (clock, match.group(1))
            values = [(name, float(time)) for name, time in ENTRY.findall(match.group(2))]
        elif farthest:
            key = (clock, "port registers")
            values = [float(farthest.group(1)), float(farthest.group(2))]
        else:
            key = (clock, FIELD.sub("#", line))
            values = [float(value) for value in FIELD.findall(line)]
        if key in entries:
            sys.exit("clock report diff: two lines read as '%s' in section %s" % (key[1], clock))
        entries[key] = (line, values)
    return entries


def compare_keyed(release, level, arguments):
    misses = []
    moved = []
    tolerance = arguments.tolerance
    leaves = set(arguments.leaf)
    floors = {}
    if arguments.floor:
        words = arguments.floor.split()
        if len(words) % 2 or not words:
            sys.exit("clock report diff: --floor takes corner and ps pairs, not '%s'" % arguments.floor)
        floors = {corner: float(value) for corner, value in zip(words[::2], words[1::2])}
    used = read_used(arguments.used)

    before = keyed(release)
    after = keyed(level)
    sinks = {}
    for entries in (before, after):
        for (clock, _), (line, _) in entries.items():
            match = SINK.match(line)
            if match:
                sinks[match.group(2)] = match.group(1)
    unknown = sorted({net for net in sinks.values()} - leaves)
    for net in unknown:
        misses.append("sink lines of %s, which is no leaf named" % net)
    for net in sorted(leaves - set(sinks.values())):
        misses.append("no sink line of the leaf %s in either report" % net)

    # sinks of the level alone, each a used spare that adds one register clock pin to its clock
    added = {}
    for key in sorted(set(after) - set(before)):
        line = after[key][0]
        match = SINK.match(line)
        if match and match.group(2).split("/")[0] in used:
            added[key[0]] = added.get(key[0], 0) + 1
            moved.append("new: '%s'" % line.strip())
        else:
            misses.append("line of the level alone: '%s'" % line.strip()[:120])
    for key in sorted(set(before) - set(after)):
        misses.append("line of the release alone: '%s'" % before[key][0].strip()[:120])

    for key in [key for key in before if key in after]:
        (old_line, old_values), (new_line, new_values) = before[key], after[key]
        label = new_line.strip()[:120]
        if key[1] in ("earliest", "latest"):
            if len(old_values) != len(new_values):
                misses.append("%s %s pins: %d against %d" % (key[0], key[1], len(new_values), len(old_values)))
            for rank, ((old_name, old_time), (new_name, new_time)) in enumerate(zip(old_values, new_values), 1):
                exempt = old_name in sinks or new_name in sinks
                if old_name != new_name and not exempt:
                    misses.append("%s %s pin %d is %s, not %s" % (key[0], key[1], rank, new_name, old_name))
                elif abs(new_time - old_time) > tolerance:
                    moved.append("%s %s pin %d %s: %.1f to %.1f ps (%+.1f)%s" % (
                        key[0], key[1], rank, new_name, old_time, new_time, new_time - old_time,
                        ", a leaf sink" if exempt else ""))
                    if not exempt:
                        misses.append("%s %s pin %d %s moved by %.1f ps" % (
                            key[0], key[1], rank, new_name, abs(new_time - old_time)))
            continue
        if key[1] == "port registers":
            old_name, new_name = FARTHEST.match(old_line).group(3, 4), FARTHEST.match(new_line).group(3, 4)
            in_leaf = any(pin.startswith(name + "/") for name in (old_name[0], new_name[0]) for pin in sinks)
            if old_name != new_name and not in_leaf:
                misses.append("%s farthest port register is %s (%s), not %s (%s)" % ((key[0],) + new_name + old_name))
        elif len(old_values) != len(new_values):
            misses.append("line differs: '%s' against '%s'" % (label, old_line.strip()[:120]))
            continue

        pairs = list(zip(old_values, new_values))
        sink = SINK.match(new_line)
        macro = MACRO.match(new_line)
        least = LEAST.match(new_line)
        if CLOCK.match(new_line):
            # the register pin count grows by the used flops on the clock alone
            (count_old, count_new), pairs = pairs[0], pairs[1:]
            if count_new - count_old != added.get(key[0], 0):
                misses.append("%s has %d register clock pins, not %d and the %d used flops on it" % (
                    key[0], count_new, count_old, added.get(key[0], 0)))
            if count_new != count_old:
                moved.append("'%s': %d to %d register clock pins" % (label, count_old, count_new))
        changes = [(old, new) for old, new in pairs if abs(new - old) > tolerance]
        if not changes:
            continue
        change = ", ".join("%s to %s (%+.1f)" % (trim(old), trim(new), new - old) for old, new in changes)
        if sink:
            moved.append("'%s': %s, a leaf sink" % (label, change))
        elif floors and macro and REGFILES in macro.group(1):
            moved.append("'%s': %s, held to the floor" % (label, change))
        elif floors and least:
            moved.append("'%s': %s, held to the floor" % (label, change))
        else:
            moved.append("'%s': %s" % (label, change))
            misses.append("'%s' moved by more than %.1f ps: %s" % (label, tolerance, change))

    # regfile clock pins against their floors
    if floors:
        seen = set()
        for (clock, _), (line, values) in after.items():
            macro = MACRO.match(line)
            least = LEAST.match(line)
            if macro and REGFILES in macro.group(1):
                for corner, lead in zip(re.findall(r" (\w+) -?\d+\.\d+ ahead", line), values):
                    if corner in floors and lead < floors[corner]:
                        misses.append("%s leads by %.1f ps at %s, under the floor of %.1f ps" % (
                            macro.group(1), lead, corner, floors[corner]))
            elif least:
                lead, corner, floor = float(least.group(1)), least.group(2), float(least.group(3))
                seen.add(corner)
                if corner not in floors or floor != floors[corner]:
                    misses.append("the report's floor at %s is %.1f ps, not %s" % (
                        corner, floor, "%.1f ps" % floors[corner] if corner in floors else "one of --floor"))
                elif lead < floor:
                    misses.append("regfile clock pins lead by %.1f ps at %s, under the floor of %.1f ps" % (
                        lead, corner, floor))
        for corner in sorted(set(floors) - seen):
            misses.append("no regfile lead at %s in the level's report" % corner)

    print("clock report diff: %d lines against %d, %d leaf sinks, %d moved by more than %.1f ps" % (
        len(level), len(release), len(sinks), len(moved), tolerance))
    for line in moved:
        print("MOVED " + line)
    return misses


def trim(value):
    return ("%.1f" % value) if value != int(value) else "%d" % value


def read_used(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["group", "cell", "type"]:
        sys.exit("clock report diff: %s has no header group, cell, type" % path)
    cells = {line.split("\t")[1] for line in lines[1:] if len(line.split("\t")) > 2}
    if not cells:
        sys.exit("clock report diff: no used spares in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("level")
    parser.add_argument("--tolerance", type=float, default=0.1)
    parser.add_argument("--leaf", action="append", default=[], help="a clock leaf whose sinks are listed, not held")
    parser.add_argument("--used", help="the spares that a metal-only change connected")
    parser.add_argument("--floor", help="regfile clock pins' floors, such as 'slow 54 fast 14'")
    arguments = parser.parse_args()
    if bool(arguments.leaf) != bool(arguments.used) or (arguments.floor and not arguments.leaf):
        parser.error("--leaf and --used go together, and --floor needs them")

    release = read(arguments.release)
    level = read(arguments.level)
    if arguments.leaf:
        misses = compare_keyed(release, level, arguments)
    else:
        misses = compare_in_order(release, level, arguments.tolerance)
    for miss in misses:
        print("MISS " + miss)
    print("clock report diff: %s" % ("fail" if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
