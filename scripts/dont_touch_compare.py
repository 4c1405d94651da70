#!/usr/bin/env python3
"""Hold the dont_touch instances of a changed database to those of its release and the spares the change used."""

import argparse
import sys


def plain(name):
    return name.strip().replace("\\", "")


def read_list(path):
    with open(path) as handle:
        names = [plain(line) for line in handle if line.strip()]
    if not names:
        raise ValueError("%s lists no instance" % path)
    return set(names)


def read_used(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["group", "cell", "type"]:
        raise ValueError("%s has no header group, cell, type" % path)
    rows = [line.split("\t") for line in lines[1:]]
    if not rows or any(len(fields) < 3 for fields in rows):
        raise ValueError("%s holds no used spares, or a line of fewer than three fields" % path)
    return {fields[1] for fields in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("level")
    parser.add_argument("--used", required=True)
    arguments = parser.parse_args()

    try:
        release = read_list(arguments.release)
        level = read_list(arguments.level)
        used = read_used(arguments.used)
    except (OSError, ValueError) as error:
        print("MISS cannot compare: %s" % error)
        print("dont_touch comparison: fail")
        return 1

    wanted = release | used
    misses = [("used spare %s is not dont_touch in the level" if name in used else
               "%s is dont_touch in the release but not in the level") % name for name in sorted(wanted - level)]
    misses += ["%s is dont_touch in the level but neither in the release nor a used spare" % name
               for name in sorted(level - wanted)]
    print("dont_touch: %d instances in the release, %d in the level, %d used spares (%d of them marked in the "
          "release already), %d in both" % (len(release), len(level), len(used), len(used & release),
                                            len(release & level)))
    for miss in misses:
        print("MISS " + miss)
    print("dont_touch comparison: %s" % ("fail, %d misses" % len(misses) if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
