#!/usr/bin/env python3
"""Compare two clock reports line by line: the same lines, and every figure within a tolerance.

Usage: clock_report_diff.py RELEASE.txt LEVEL.txt [--tolerance PS]
"""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+|-?\d+")


def read(path):
    with open(path) as report:
        lines = [line.rstrip() for line in report if line.strip()]
    if not any(line.startswith("clk:") for line in lines):
        sys.exit("clock report diff: %s holds no clk section" % path)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("level")
    parser.add_argument("--tolerance", type=float, default=0.1)
    arguments = parser.parse_args()

    release = read(arguments.release)
    level = read(arguments.level)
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
            if difference > arguments.tolerance:
                misses.append("%s moved by %.1f: '%s'" % (old, difference, after.strip()[:100]))
    print("clock report diff: %d lines, largest change %.2f%s" % (
        len(level), worst[0], " in '%s'" % worst[1] if worst[1] else ""))
    for miss in misses[:20]:
        print("MISS " + miss)
    print("clock report diff: %s" % ("fail" if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
