#!/usr/bin/env python3
"""Write a mode's constraints as one file without set_driving_cell, for the block's timing models.

write_timing_model can count an input's driving cell into every arc of that input, the clock ports
included, and the level above would then count it twice. Files that the constraints source from the
repository are inlined, and files from elsewhere stay as source commands."""
import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def commands(text):
    """Yield each command with its continuation lines joined."""
    pending = []
    for line in text.splitlines():
        pending.append(line)
        if line.endswith("\\"):
            continue
        yield "\n".join(pending)
        pending = []
    if pending:
        yield "\n".join(pending)


def expand(path, root, seen, removed):
    if path in seen:
        sys.exit(f"model sdc: {path} sources itself")
    seen = seen | {path}
    try:
        text = path.read_text()
    except OSError as error:
        sys.exit(f"model sdc: {path}: {error.strerror}")
    lines = []
    for command in commands(text):
        if command.lstrip().startswith("set_driving_cell"):
            removed.append(f"{path.relative_to(root)}: {command.strip()}")
            continue
        match = SOURCE.match(command)
        if match and not Path(match.group(1)).is_absolute():
            lines.append(f"# from {match.group(1)}")
            lines.extend(expand((root / match.group(1)).resolve(), root, seen, removed))
            continue
        lines.append(command)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", help="constraints of the mode, such as constraints/func.sdc")
    parser.add_argument("output")
    parser.add_argument("--root", default=".", help="folder that the constraints' source paths start from")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    removed = []
    lines = expand(Path(args.sdc).resolve(), root, frozenset(), removed)
    text = "\n".join(lines) + "\n"
    if re.search(r"^\s*set_driving_cell", text, re.M):
        sys.exit("model sdc: a set_driving_cell is left")
    Path(args.output).write_text(text)
    for entry in removed:
        print(f"model sdc: left out {entry}")


if __name__ == "__main__":
    main()
