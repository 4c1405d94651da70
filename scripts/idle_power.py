#!/usr/bin/env python3
"""Standard-cell power of the render engine when idle, against the sustained workload."""

import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
STATES = {"clear": "0", "set": "1"}
CONTROL = re.compile(r"^control bit: (\d+) own writes, (\d+) by the bench, (\d+) aborted, bit ([01xz]) since (\d+) ps$")


class Unreadable(Exception):
    pass


def cell_instances(netlist_path):
    # cells with pin connections, so that taps and fill are left out
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.", re.MULTILINE)
    for match in pattern.finditer(Path(netlist_path).read_text()):
        instances[match[2].lstrip("\\")] = match[1]
    if not instances:
        raise Unreadable(f"{netlist_path}: no cells")
    return instances


def same_cells(first_path, second_path):
    first = cell_instances(first_path)
    second = cell_instances(second_path)
    differ = sorted(name for name in first.keys() | second.keys() if first.get(name) != second.get(name))
    if differ:
        examples = ", ".join(f"{name} ({first.get(name, 'none')} against {second.get(name, 'none')})"
                             for name in differ[:3])
        raise Unreadable(f"{first_path} and {second_path} differ in {len(differ)} cells, such as {examples}")
    print(f"{len(first)} cells alike")


def bench_windows(log_path):
    lines = [line.strip() for line in Path(log_path).read_text(errors="replace").splitlines() if line.strip()]
    # the simulator may add its own warnings behind the bench's last line
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"] or any(re.search(r"\bERROR\b", line) for line in lines):
        raise Unreadable(f"{log_path}: the workload run did not end with BENCH PASS alone")
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] in FIGURES:
            figures[words[1]] = round(float(words[2]) * 1000.0)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise Unreadable(f"{log_path}: no FIGURE {', '.join(missing)}")
    times = [figures[name] for name in FIGURES]
    if not (times[0] < times[1] <= times[2] < times[3]):
        raise Unreadable(f"{log_path}: windows out of order: {times}")
    return times


def activity_duration(saif_path):
    header = {}
    with open(saif_path) as handle:
        for line in handle:
            if line.startswith("(INSTANCE"):
                break
            match = re.match(r"\((TIMESCALE|DURATION)\s+([^)]*)\)", line.strip())
            if match:
                header[match[1]] = match[2].split()
    timescale = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", " ".join(header.get("TIMESCALE", [])))
    duration = header.get("DURATION", [])
    if not timescale or len(duration) != 1 or not re.fullmatch(r"\d+(\.\d*)?", duration[0]):
        raise Unreadable(f"{saif_path}: no TIMESCALE and DURATION in the header")
    return float(duration[0]) * float(timescale[1]) * TIME_UNITS[timescale[2]]


def annotation_share(report_path):
    counts = {}
    for line in Path(report_path).read_text().splitlines():
        match = re.fullmatch(r"\s*([a-z_]+)\s+(\d+)\s*", line)
        if match:
            counts[match[1]] = int(match[2])
        elif line.strip():
            raise Unreadable(f"{report_path}: unread line '{line.strip()}'")
    total = sum(counts.values())
    if "unannotated" not in counts or total == 0:
        raise Unreadable(f"{report_path}: no pin counts by source")
    return total - counts["unannotated"], total


def cell_power(report_path):
    try:
        groups = json.loads(Path(report_path).read_text())
        power = {group: float(groups[group]["total"]) for group in GROUPS}
    except (OSError, ValueError, KeyError, TypeError):
        raise Unreadable(f"{report_path}: not a power report with the groups {', '.join(GROUPS)}")
    if sorted(groups) != sorted(GROUPS):
        raise Unreadable(f"{report_path}: groups {', '.join(groups)}, expected {', '.join(GROUPS)}")
    parts = sum(power[group] for group in GROUPS[:-1])
    if abs(parts - power["Total"]) > 1e-3 * max(power["Total"], 1e-12):
        raise Unreadable(f"{report_path}: the groups add up to {parts:.4e} W, not the total {power['Total']:.4e} W")
    power["cells"] = power["Total"] - power["Macro"] - power["Pad"]
    return power


def control_bit(log_path, state, load_start):
    # the bit must hold the run's state from before the load window to the end of the run
    found = [match for match in map(CONTROL.match, Path(log_path).read_text(errors="replace").splitlines()) if match]
    if len(found) != 1:
        raise Unreadable(f"{log_path}: {len(found)} final counts of the control bit, expected one")
    bit, since = found[0][4], int(found[0][5])
    line = (f"control bit {bit} from {since / 1000:.3f} ns, CONTROL written {found[0][2]} times by the bench and "
            f"{found[0][1]} by the check")
    if bit != STATES[state]:
        return line, [f"the control bit ends the run at {bit}, the run needs it {state}"]
    if since > load_start:
        return line, [f"the control bit is {state} only from {since} ps, after the load window's start"]
    return line, []


def judge(arguments):
    windows = {"load": arguments.windows[0:2], "idle": arguments.windows[2:4]}
    rows = {}
    failures = []
    bit_line = None
    if arguments.state:
        if not arguments.control_log:
            raise Unreadable("--state needs --control-log")
        bit_line, problems = control_bit(arguments.control_log, arguments.state, windows["load"][0])
        failures += problems
    for index, name in enumerate(("load", "idle")):
        start, end = windows[name]
        duration = activity_duration(arguments.activity[index])
        if abs(duration - (end - start)) > 1.0:
            raise Unreadable(f"{arguments.activity[index]}: activity over {duration:.0f} ps, the {name} window is "
                             f"{end - start} ps")
        annotated, pins = annotation_share(arguments.annotation[index])
        power = cell_power(arguments.power[index])
        rows[name] = (start, end, power, annotated, pins)
        if annotated < arguments.annotated / 100.0 * pins:
            failures.append(f"the {name} activity gives {annotated} of {pins} pins, under {arguments.annotated:g}%")

    if rows["load"][2]["cells"] <= 0.0:
        raise Unreadable(f"{arguments.power[0]}: no standard-cell power in the load window")
    ratio = 100.0 * rows["idle"][2]["cells"] / rows["load"][2]["cells"]
    over = ratio > arguments.limit

    lines = [f"{'window':<7}{'from ns':>12}{'to ns':>12}{'sequential':>12}{'combinational':>15}{'clock':>9}"
             f"{'cells mW':>10}{'macros mW':>11}{'annotated':>21}"]
    for name, (start, end, power, annotated, pins) in rows.items():
        lines.append(f"{name:<7}{start / 1000:>12.3f}{end / 1000:>12.3f}{power['Sequential'] * 1e3:>12.3f}"
                     f"{power['Combinational'] * 1e3:>15.3f}{power['Clock'] * 1e3:>9.3f}{power['cells'] * 1e3:>10.3f}"
                     f"{power['Macro'] * 1e3:>11.3f}{f'{annotated}/{pins} {100.0 * annotated / pins:.1f}%':>21}")
    if bit_line:
        lines.append(bit_line)
    lines.append(f"idle over load: {ratio:.2f}% of standard-cell power, limit {arguments.limit:g}%")
    if over:
        failures.append(f"idle power is {ratio:.2f}% of load power, over {arguments.limit:g}%")
    text = "\n".join(lines)
    print(text)
    if arguments.summary:
        Path(arguments.summary).write_text(text + "\n")

    for failure in failures:
        print(f"idle power: {failure}")
    if arguments.expect_over:
        # the bad case must fail on the ratio alone
        if over and len(failures) == 1:
            print("idle power: the open clock gate is caught as it must")
            return 0
        print("idle power: the open clock gate was not caught")
        return 1
    print("idle power: " + ("fail" if failures else "pass"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("cells", help="check that two netlists hold the same cells")
    compare.add_argument("netlists", nargs=2)
    windows = commands.add_parser("windows", help="check a workload run and print its windows in ps")
    windows.add_argument("log")
    checks = commands.add_parser("judge", help="check each window's activity and power, and their ratio")
    checks.add_argument("--windows", type=int, nargs=4, required=True, metavar="PS")
    checks.add_argument("--activity", nargs=2, required=True, metavar=("LOAD", "IDLE"))
    checks.add_argument("--annotation", nargs=2, required=True, metavar=("LOAD", "IDLE"))
    checks.add_argument("--power", nargs=2, required=True, metavar=("LOAD", "IDLE"))
    checks.add_argument("--limit", type=float, default=15.0, help="percent of load power")
    checks.add_argument("--annotated", type=float, default=90.0, help="least percent of pins with activity")
    checks.add_argument("--summary")
    checks.add_argument("--expect-over", action="store_true")
    checks.add_argument("--control-log", help="log of a run with the control bit's final count")
    checks.add_argument("--state", choices=sorted(STATES), help="the control bit's state that the run must hold")
    arguments = parser.parse_args()

    try:
        if arguments.command == "cells":
            same_cells(*arguments.netlists)
            return 0
        if arguments.command == "windows":
            print(" ".join(str(time) for time in bench_windows(arguments.log)))
            return 0
        return judge(arguments)
    except (Unreadable, OSError) as error:
        print(f"idle power: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
