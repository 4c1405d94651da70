#!/usr/bin/env python3
"""Copy the wiring of some nets from a routed DEF into another DEF of the same design.

Usage: splice_nets.py TARGET.def ROUTED.def --nets PATTERN --out SPLICED.def
"""

import argparse
import fnmatch
import re
import sys


def net_statements(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.S | re.M)
    if not match:
        sys.exit("splice nets: no NETS section in %s" % path)
    statements = []
    current = []
    for line in match.group(2).splitlines(keepends=True):
        if not current and not re.match(r"\s*- \S+", line):
            sys.exit("splice nets: cannot read %s: %s" % (path, line.strip()[:80]))
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("".join(current))
            current = []
    if current or len(statements) != int(match.group(1)):
        sys.exit("splice nets: read %d of %s nets in %s" % (len(statements), match.group(1), path))
    return match, statements


def name_of(statement):
    return statement.split()[1]


def connections(statement):
    head = statement.split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    target_text = open(arguments.target).read()
    routed_text = open(arguments.routed).read()
    target_match, target_nets = net_statements(target_text, arguments.target)
    _, routed_nets = net_statements(routed_text, arguments.routed)
    routed = {name_of(statement): statement for statement in routed_nets}

    spliced = 0
    out_nets = []
    for statement in target_nets:
        name = name_of(statement)
        if not fnmatch.fnmatchcase(name, arguments.nets):
            out_nets.append(statement)
            continue
        if "+ ROUTED" in statement:
            sys.exit("splice nets: %s has wiring in %s already" % (name, arguments.target))
        wired = routed.get(name)
        if wired is None or "+ ROUTED" not in wired:
            sys.exit("splice nets: %s is not routed in %s" % (name, arguments.routed))
        if connections(wired) != connections(statement):
            sys.exit("splice nets: %s connects other pins in %s" % (name, arguments.routed))
        out_nets.append(wired)
        spliced += 1
    if spliced == 0:
        sys.exit("splice nets: no net matches %s" % arguments.nets)

    section = "NETS %d ;\n%sEND NETS" % (len(out_nets), "".join(out_nets))
    with open(arguments.out, "w") as out:
        out.write(target_text[:target_match.start()] + section + target_text[target_match.end():])
    print("splice nets: %d nets wired from %s" % (spliced, arguments.routed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
