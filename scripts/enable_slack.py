#!/usr/bin/env python3
"""Compare the enable pins' slack before and after a change (the ECO, or the bank clock gates with their
enables), and fail on a negative slack after it.

Usage: enable_slack.py RELEASE_SLOW.tsv ECO_SLOW.tsv RELEASE_FAST.tsv ECO_FAST.tsv
"""

import sys

PINS = 33


def read(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["pin", "setup_ps", "hold_ps", "setup_start"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            rows[fields[0]] = fields[1:]
    return rows


def value(text):
    return None if text == "-" else float(text)


def main(paths):
    if len(paths) != 4:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    release_slow, eco_slow, release_fast, eco_fast = (read(path) for path in paths)
    pins = sorted(name for name in release_slow if not name.startswith("through"))
    if len(pins) != PINS:
        print(f"enable slack: {len(pins)} enable pins before the ECO, expected {PINS}")
        return 1
    for name, table in (("after the ECO at SS", eco_slow), ("before the ECO at FF", release_fast),
                        ("after the ECO at FF", eco_fast)):
        missing = [pin for pin in pins if pin not in table]
        if missing:
            print(f"enable slack: {len(missing)} pins missing {name}, first {missing[0]}")
            return 1

    failed = 0
    print(f"{'pin':52} {'setup SS':>17} {'hold FF':>17}")
    added = sorted(name for name in eco_slow if name not in release_slow and not name.startswith("through"))
    missing = [pin for pin in added if pin not in eco_fast]
    if missing:
        print(f"enable slack: {len(missing)} pins missing after the change at FF, first {missing[0]}")
        return 1
    rows = pins + added + sorted(name for name in eco_slow if name.startswith("through"))
    for pin in rows:
        setup_before = release_slow.get(pin, ["-"])[0]
        hold_before = release_fast.get(pin, ["-", "-"])[1]
        setup_after = eco_slow[pin][0]
        hold_after = eco_fast[pin][1] if pin in eco_fast else "-"
        late = [text for text in (setup_after, hold_after) if value(text) is not None and value(text) < 0]
        failed += bool(late)
        print(f"{pin:52} {setup_before:>8}{setup_after:>9} {hold_before:>8}{hold_after:>9}"
              + ("  FAIL" if late else ""))
    for group, names in (("", pins), (" of the gate enables", added)):
        if not names:
            continue
        worst_setup = min(float(eco_slow[pin][0]) for pin in names)
        worst_hold = min(float(eco_fast[pin][1]) for pin in names)
        print(f"enable slack after the change{group}: worst setup {worst_setup:.1f} ps at SS, worst hold {worst_hold:.1f} ps at FF")
    if failed:
        print(f"enable slack: {failed} pins or paths with negative slack")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError, IndexError) as error:
        print(f"enable slack: {error}", file=sys.stderr)
        sys.exit(1)
