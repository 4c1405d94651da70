#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count_flavours(def_path):
    counts = {"SL": 0, "L": 0, "R": 0}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("-"):
                continue
            words = line.split()
            if len(words) < 3:
                raise ValueError(f"unreadable component line: {line.strip()}")
            master = words[2]
            if PHYSICAL.match(master) or master.startswith("fake"):
                continue
            match = FLAVOUR.search(master)
            if not match:
                raise ValueError(f"cell {master} has no threshold flavour")
            counts[match.group(1)] += 1
    if not in_components:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return counts


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells in a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--max-pct", type=float, default=35.0)
    arguments = parser.parse_args()

    counts = count_flavours(arguments.def_file)
    total = sum(counts.values())
    if total == 0:
        print("vt check: no standard cells found", file=sys.stderr)
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"vt: {total} cells, SLVT {counts['SL']} ({share:.1f}%), LVT {counts['L']}, RVT {counts['R']}")
    if share > arguments.max_pct:
        print(f"vt check: SLVT share {share:.1f}% exceeds {arguments.max_pct}%", file=sys.stderr)
        return 1
    print("vt check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
