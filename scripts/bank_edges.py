#!/usr/bin/env python3
"""Edges at the regfile clock pins against the accesses of their ports, from runs of the sustained workload."""

import argparse
import re
import sys
from pathlib import Path

REGFILES = 16
PINS = ("rclk", "wclk")
KINDS = ("missed", "stray", "unknown", "blocked")
FAULT_WORDS = {"missed": "accesses without an edge", "stray": "edges without an access", "unknown": "unknown edges",
               "blocked": "root gate edges without an edge"}
STATES = {"clear": 0, "set": 1}
WHOLE = re.compile(r"^bank edges: (?P<pin>\S+): (?P<accesses>\d+) accesses, (?P<edges>\d+) edges, (?P<held>\d+) held, "
                   r"(?P<missed>\d+) missed, (?P<stray>\d+) stray, (?P<unknown>\d+) unknown, (?P<cycles>\d+) cycles, "
                   r"(?P<hold>\d+) on hold$")
WINDOW = re.compile(r"^bank edges window: (?P<pin>\S+): (?P<cycles>\d+) cycles, (?P<accesses>\d+) accesses, "
                    r"(?P<edges>\d+) edges, (?P<hold>\d+) on hold, from (?P<from>\d+) ps to (?P<to>\d+) ps$")
BIT = re.compile(r"^bank edges bit: (?P<pin>\S+): cycles (?P<set>\d+) set, (?P<clear>\d+) clear, (?P<changing>\d+) "
                 r"changing, (?P<closed_set>\d+) closed set, (?P<closed_clear>\d+) closed clear, (?P<root>\d+) root "
                 r"edges, (?P<passed>\d+) passed, (?P<blocked>\d+) blocked, window (?P<window_set>\d+) set, "
                 r"(?P<window_clear>\d+) clear$")
CONTROL = re.compile(r"^control bit: (?P<own>\d+) own writes, (?P<bench>\d+) by the bench, (?P<aborted>\d+) aborted, "
                     r"bit (?P<bit>[01xz]) since (?P<since>\d+) ps$")
CHECKER_ERROR = re.compile(r"^ERROR: .*: bank edges: ")
PIN_NAME = re.compile(r"^[^.]+\.[^.]+\.(?P<macro>.*g_bank\[(?P<bank>\d+)\].*)\.(?P<pin>rclk|wclk)$")


class Unreadable(Exception):
    pass


def instances(text):
    # cell, name and pin text of every instance of a flat netlist
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(text):
        yield match[1], match[2].lstrip("\\"), match[3]


def connections(pins):
    return {match[1]: match[2].strip() for match in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", pins)}


def reference(net):
    return f"render_engine.{net} " if net.startswith("\\") else f"render_engine.{net}"


def find_root(netlist_path):
    # the root clock gate's output, against which the pins count while the control bit is set
    text = Path(netlist_path).read_text()
    gates = [(cell, connections(pins)) for cell, name, pins in instances(text) if name == "u_root_gate.u_icg"]
    if len(gates) != 1:
        raise Unreadable(f"{netlist_path}: {len(gates)} instances u_root_gate.u_icg")
    cell, pins = gates[0]
    net = pins.get("GCLK", "")
    if not net or net.startswith("1'b"):
        raise Unreadable(f"{netlist_path}: u_root_gate.u_icg ({cell}) has no net on GCLK")
    return reference(net), f"{cell} u_root_gate.u_icg, GCLK on net {net}"


def find_hold(netlist_path):
    # The hold is scan_en or the core reset, which is the reset synchronizer's output low. The design's own hold
    # net is taken only where neither the reset net nor the synchronizer's flop is found, as it is under test.
    text = Path(netlist_path).read_text()
    module = re.search(r"^module\s+render_engine\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise Unreadable(f"{netlist_path}: no module render_engine")
    body = module[1]
    if not re.search(r"^\s*input\s+scan_en\s*;", body, re.MULTILINE):
        raise Unreadable(f"{netlist_path}: render_engine has no input scan_en")
    scan_en = reference("scan_en")

    if re.search(r"^\s*wire\s+core_reset_n\s*;", body, re.MULTILINE):
        return f"{scan_en} || !{reference('core_reset_n')}", "net core_reset_n"

    flops = []
    for cell, name, pins in instances(body):
        if re.fullmatch(r"u_core_reset\.reset_stage2(\$\S*|_reg)?", name):
            outputs = {pin: net for pin, net in connections(pins).items() if pin in ("Q", "QN")}
            if outputs:
                flops.append((cell, name, outputs))
    if len(flops) > 1:
        raise Unreadable(f"{netlist_path}: {len(flops)} flops of the core reset synchronizer's output")
    if flops:
        cell, name, outputs = flops[0]
        pin, net = sorted(outputs.items())[0]
        if not net:
            raise Unreadable(f"{netlist_path}: {name} has its {pin} unconnected")
        low = f"!{reference(net)}" if pin == "Q" else reference(net)
        return f"{scan_en} || {low}", f"flop {name} ({cell}), {pin} on net {net}"

    if re.search(r"^\s*wire\s+memory_hold\s*;", body, re.MULTILINE):
        return reference("memory_hold"), "net memory_hold"
    raise Unreadable(f"{netlist_path}: neither core_reset_n, the flop u_core_reset.reset_stage2 nor memory_hold")


def log_lines(log_path):
    return [line.rstrip() for line in Path(log_path).read_text(errors="replace").splitlines()]


def load_window(lines, log_path):
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] in ("load_start_ns", "load_end_ns"):
            if words[1] in figures:
                raise Unreadable(f"{log_path}: FIGURE {words[1]} twice")
            figures[words[1]] = round(float(words[2]) * 1000.0)
    if len(figures) != 2:
        raise Unreadable(f"{log_path}: no load window (FIGURE load_start_ns and load_end_ns)")
    start, end = figures["load_start_ns"], figures["load_end_ns"]
    if not start < end:
        raise Unreadable(f"{log_path}: load window from {start} ps to {end} ps")
    return start, end


def run_problems(lines, log_path, status_path):
    # a run counts only if it finished, the bench passed and the simulator reported no error but the checker's
    problems = []
    status = Path(status_path).read_text().splitlines() if Path(status_path).is_file() else []
    if len(status) < 2 or not status[1].startswith("finish "):
        problems.append(f"{log_path}: the run did not finish (status {' / '.join(status) or 'missing'})")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        problems.append(f"{log_path}: bench verdict {', '.join(verdicts) or 'missing'}")
    others = [line for line in lines if re.match(r"^(ERROR|FATAL)", line) and not CHECKER_ERROR.match(line)]
    if others:
        problems.append(f"{log_path}: {len(others)} errors besides the edge check, first: {others[0]}")
    return problems


def pin_counts(lines, log_path):
    # the checker's lines of the whole run, of the load window and of the control bit, by pin
    counts = ({}, {}, {})
    for line in lines:
        if not line.startswith("bank edges"):
            continue
        matches = [pattern.match(line) for pattern in (WHOLE, WINDOW, BIT)]
        if not any(matches):
            raise Unreadable(f"{log_path}: unread line '{line}'")
        index = [bool(match) for match in matches].index(True)
        match = matches[index]
        name = PIN_NAME.match(match["pin"])
        if not name:
            raise Unreadable(f"{log_path}: no bank and pin in '{match['pin']}'")
        key = f"{name['macro']}/{name['pin']}"
        if key in counts[index]:
            raise Unreadable(f"{log_path}: two lines of {key}")
        row = {field: int(value) for field, value in match.groupdict().items() if field != "pin"}
        row["bank"] = int(name["bank"])
        row["port"] = name["pin"]
        counts[index][key] = row
    return counts


def control_line(lines, log_path):
    found = [match for match in map(CONTROL.match, lines) if match]
    if len(found) != 1:
        raise Unreadable(f"{log_path}: {len(found)} final counts of the control bit, expected one")
    return found[0]


def whole_run(bits):
    return {pin: {field: value for field, value in row.items() if not field.startswith("window_")}
            for pin, row in bits.items()}


def bit_problems(bits, whole, window, span, state, control):
    # every pin counted in the run's state through the load window and into the idle cycles behind it
    name = "set" if state else "clear"
    problems = []
    if sorted(bits) != sorted(whole):
        problems.append(f"{len(bits)} pins with counts of the control bit, {len(whole)} in the whole run")
    if control["bit"] != str(state):
        problems.append(f"the control bit ends the run at {control['bit']}, the run needs it {name}")
    elif int(control["since"]) > span[0]:
        problems.append(f"the control bit is {name} only from {control['since']} ps, after the load window's start "
                        f"at {span[0]} ps")
    for pin, row in sorted(bits.items(), key=bank_order):
        cycles = window.get(pin, {}).get("cycles", 0)
        if row[f"window_{name}"] != cycles or not cycles:
            problems.append(f"{pin}: {row[f'window_{name}']} of {cycles} load window cycles with the bit {name}")
        if not row[f"closed_{name}"]:
            problems.append(f"{pin}: no cycle with the root gate closed and the bit {name}")
        if state and not row["root"]:
            problems.append(f"{pin}: no edge of the root gate with the bit set")
    return problems


def bit_table(bits, control):
    lines = [f"control bit: CONTROL written {control['bench']} times by the bench and {control['own']} by the check, "
             f"{control['aborted']} answered aborted, bit {control['bit']} from {int(control['since']) / 1000:.3f} ns",
             f"{'pin':<44}{'set':>8}{'clear':>8}{'changing':>10}{'closed set':>12}{'closed clear':>14}"
             f"{'root edges':>12}{'passed':>8}{'blocked':>9}"]
    for pin, row in sorted(bits.items(), key=bank_order):
        lines.append(f"{pin:<44}{row['set']:>8}{row['clear']:>8}{row['changing']:>10}{row['closed_set']:>12}"
                     f"{row['closed_clear']:>14}{row['root']:>12}{row['passed']:>8}{row['blocked']:>9}")
    return "\n".join(lines)


def bank_order(item):
    return item[1]["bank"], item[1]["port"]


def windows(arguments):
    lines = log_lines(arguments.log)
    problems = run_problems(lines, arguments.log, arguments.status)
    if problems:
        raise Unreadable("; ".join(problems))
    start, end = load_window(lines, arguments.log)
    print(start, end)
    return 0


def count_problems(whole, window, span, windowed):
    problems = []
    macros = {row["bank"] for row in whole.values()}
    if len(macros) < REGFILES or len(whole) != REGFILES * len(PINS):
        problems.append(f"{len(macros)} regfiles and {len(whole)} clock pins seen, expected {REGFILES} and "
                        f"{REGFILES * len(PINS)}")

    # the hold is active in the reset at the start of the workload and never under load
    if whole and min(row["hold"] for row in whole.values()) == 0:
        problems.append("the hold was never active, though the workload starts in reset")
    accesses = sum(row["accesses"] for row in whole.values())
    if accesses == 0:
        problems.append("no accesses seen in the run")
    if not windowed:
        return problems

    if sorted(window) != sorted(whole):
        problems.append(f"{len(window)} pins counted in the load window, {len(whole)} in the whole run")
    spans = {(row["from"], row["to"]) for row in window.values()}
    if spans and spans != {span}:
        problems.append(f"the checker's windows {sorted(spans)} are not the bench's load window {span}")
    cycles = {row["cycles"] for row in window.values()}
    if len(cycles) != 1 or 0 in cycles:
        problems.append(f"cycles in the load window: {sorted(cycles)}")
    if any(row["hold"] for row in window.values()):
        problems.append("the hold was active in the load window")
    if accesses and not sum(row["accesses"] for row in window.values()):
        problems.append("no accesses seen in the load window")
    return problems


def tables(whole, window, span):
    cycles = max((row["cycles"] for row in window.values()), default=0)
    lines = []
    if window:
        lines += [f"load window from {span[0] / 1000:.3f} ns to {span[1] / 1000:.3f} ns, {cycles} cycles", "",
                  f"{'bank':>4}{'reads':>8}{'writes':>8}{'read edges':>12}{'write edges':>13}"]
        by_bank = {}
        for row in window.values():
            by_bank.setdefault(row["bank"], {})[row["port"]] = row
        totals = [0, 0, 0, 0]
        for bank, ports in sorted(by_bank.items()):
            read = ports.get("rclk", {"accesses": 0, "edges": 0})
            write = ports.get("wclk", {"accesses": 0, "edges": 0})
            figures = [read["accesses"], write["accesses"], read["edges"], write["edges"]]
            totals = [total + figure for total, figure in zip(totals, figures)]
            lines.append(f"{bank:>4}{figures[0]:>8}{figures[1]:>8}{figures[2]:>12}{figures[3]:>13}")
        lines.append(f"{'all':>4}{totals[0]:>8}{totals[1]:>8}{totals[2]:>12}{totals[3]:>13}")
        if cycles:
            lines.append(f"regfile clock pins with an edge: {(totals[2] + totals[3]) / cycles:.2f} of "
                         f"{REGFILES * len(PINS)} a cycle, accesses {(totals[0] + totals[1]) / cycles:.2f} a cycle")
        lines.append("")
    lines += ["whole run:", f"{'pin':<44}{'accesses':>10}{'edges':>8}{'held':>7}{'missed':>8}{'stray':>8}"
                            f"{'unknown':>9}"]
    for pin, row in sorted(whole.items(), key=bank_order):
        lines.append(f"{pin:<44}{row['accesses']:>10}{row['edges']:>8}{row['held']:>7}{row['missed']:>8}"
                     f"{row['stray']:>8}{row['unknown']:>9}")
    return "\n".join(lines)


def judge(arguments):
    failures = []
    first = log_lines(arguments.workload)
    failures += run_problems(first, arguments.workload, arguments.workload_status)
    whole, _, _ = pin_counts(first, arguments.workload)
    span = (0, 0)
    window = {}
    bits = {}
    control = None
    try:
        span = load_window(first, arguments.workload)
    except Unreadable as error:
        failures.append(str(error))

    # Without the second run, as after a bench failure, the faults of the first are still reported.
    if arguments.window:
        second = log_lines(arguments.window)
        failures += run_problems(second, arguments.window, arguments.window_status)
        try:
            if load_window(second, arguments.window) != span:
                failures.append("the window's run has another load window than the workload run")
        except Unreadable as error:
            failures.append(str(error))
        counted, window, bits = pin_counts(second, arguments.window)
        if counted != whole:
            failures.append("the two runs of the workload counted differently")
        if arguments.state is not None and whole_run(pin_counts(first, arguments.workload)[2]) != whole_run(bits):
            failures.append("the two runs counted the control bit differently")
    else:
        failures.append("the load window was not run")
    failures += count_problems(whole, window, span, bool(arguments.window))
    if arguments.state is not None:
        try:
            control = control_line(second if arguments.window else first, arguments.window or arguments.workload)
            failures += bit_problems(bits, whole, window, span, STATES[arguments.state], control)
        except Unreadable as error:
            failures.append(str(error))

    faulty = {}
    for pin, row in sorted(whole.items(), key=bank_order):
        for kind in KINDS:
            count = bits.get(pin, {}).get(kind, 0) if kind == "blocked" else row[kind]
            if count:
                faulty.setdefault(pin, []).append(f"{count} {FAULT_WORDS[kind]}")
    reported = sum(1 for line in first if CHECKER_ERROR.match(line))
    if bool(reported) != bool(faulty):
        failures.append(f"{reported} fault messages of the checker against {len(faulty)} pins with faults")

    text = tables(whole, window, span)
    if control:
        text += "\n\n" + bit_table(bits, control)
    print(text)
    if arguments.summary:
        Path(arguments.summary).write_text(text + "\n")
    for pin, faults in faulty.items():
        print(f"bank edges: {pin}: {', '.join(faults)}")
    for failure in failures:
        print(f"bank edges: {failure}")

    if arguments.expect_pin:
        # the bad case passes only on one kind of fault at the expected pins and on nothing else
        expected = sorted(arguments.expect_pin)
        words = FAULT_WORDS[arguments.expect_kind]
        shown = ", ".join(expected)
        if failures:
            print("bank edges: the bad copy's run failed for another reason, so the check is not shown to catch it")
            return 2
        if sorted(faulty) == expected and all(len(faulty[pin]) == 1 and faulty[pin][0].endswith(words)
                                              for pin in expected):
            print(f"bank edges: the bad copy is caught at {shown}, on {words} alone, as it must")
            return 0
        print(f"bank edges: the bad copy was not caught at {shown} alone on {words}")
        return 1
    verdict = "fail" if failures or faulty else "pass"
    print(f"bank edges: {verdict}")
    return 1 if verdict == "fail" else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold = commands.add_parser("hold", help="print the hold as an expression over the nets of a netlist")
    hold.add_argument("netlist")
    root = commands.add_parser("root", help="print the root clock gate's output net of a netlist")
    root.add_argument("netlist")
    load = commands.add_parser("windows", help="check a workload run and print its load window in ps")
    load.add_argument("log")
    load.add_argument("status")
    checks = commands.add_parser("judge", help="check the counts of a workload run and of its load window")
    checks.add_argument("--workload", required=True, help="log of the run without a window")
    checks.add_argument("--workload-status", required=True)
    checks.add_argument("--window", help="log of the run with the load window")
    checks.add_argument("--window-status")
    checks.add_argument("--summary")
    checks.add_argument("--expect-pin", action="append", help="a pin that must fail, given once for each")
    checks.add_argument("--expect-kind", choices=KINDS, default="stray", help="the one fault the pins must show")
    checks.add_argument("--state", choices=sorted(STATES), help="the control bit's state that the run must hold")
    arguments = parser.parse_args()

    try:
        if arguments.command == "hold":
            expression, source = find_hold(arguments.netlist)
            print(f"bank edges: hold from {source}", file=sys.stderr)
            print(expression)
            return 0
        if arguments.command == "root":
            expression, source = find_root(arguments.netlist)
            print(f"bank edges: root gate {source}", file=sys.stderr)
            print(expression)
            return 0
        if arguments.command == "windows":
            return windows(arguments)
        return judge(arguments)
    except (Unreadable, OSError, ValueError) as error:
        print(f"bank edges: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
