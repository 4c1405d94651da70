#!/usr/bin/env python3
"""Prove that every register copy of a netlist holds its register's value.

Usage: clone_proof.py NETLIST --out DIR [--bad SCRIPT]
"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_clones import CLOCK_GATE, CLONE, FLOPS, OUTPUT_PINS, Netlist  # noqa: E402

CONSTANT = re.compile(r"^1'b[01]$")
# held low, since in shift a copy loads its own scan input
HELD_LOW = ("scan_en",)
VERDICTS = {
    "Networks are equivalent": "proved",
    "Networks are not equivalent": "differ",
    "Networks are NOT EQUIVALENT": "differ",
}


class Stop(Exception):
    pass


def pairs_of(netlist):
    pairs = []
    for name, (master, _) in sorted(netlist.cells.items()):
        match = CLONE.match(name)
        if not match or not master.startswith(FLOPS):
            continue
        register = match.group(1)
        if register not in netlist.cells or not netlist.cells[register][0].startswith(FLOPS):
            raise Stop(f"{name} has no register {register} in the netlist")
        pairs.append((name, register))
    if not pairs:
        raise Stop("the netlist holds no register copy")
    return pairs


def output_pin(netlist, name):
    pins = netlist.cells[name][1]
    for pin in ("QN", "Q"):
        if pins.get(pin):
            return pin
    raise Stop(f"{name} has no output pin")


# the copies, their registers and the logic behind their pins back to other registers and ports
def cone(netlist, pairs):
    kept = {flop for pair in pairs for flop in pair}
    queue = [net for flop in kept for pin, net in netlist.cells[flop][1].items() if pin not in OUTPUT_PINS]
    seen = set()
    cut = set()
    while queue:
        net = queue.pop()
        if net in seen or CONSTANT.match(net):
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            cut.add(net)
            continue
        name = driver[0]
        master = netlist.cells[name][0]
        if name in kept:
            continue
        if master.startswith(FLOPS) or not master.endswith(("_L", "_R", "_SL")):
            cut.add(net)
            continue
        kept.add(name)
        queue.extend(net for pin, net in netlist.cells[name][1].items() if pin not in OUTPUT_PINS)
    return kept, cut


def write_model(netlist, pairs, kept, cut, path):
    names = {}

    def wire(net):
        if CONSTANT.match(net):
            return net
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    held = sorted(net for net in cut if net in HELD_LOW)
    inputs = sorted(net for net in cut if net not in HELD_LOW)
    lines = ["module clone_model ("]
    lines += [f"    input {wire(net)}," for net in inputs]
    lines += [f"    output [{len(pairs) - 1}:0] differ", ");"]
    for net in held:
        lines.append(f"  wire {wire(net)} = 1'b0;")
    body = []
    for index, name in enumerate(sorted(kept)):
        master, pins = netlist.cells[name]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} c{index} ({connections});")
    for index, (copy, register) in enumerate(pairs):
        copy_pin, register_pin = output_pin(netlist, copy), output_pin(netlist, register)
        invert = " ^ 1'b1" if copy_pin != register_pin else ""
        copy_net = wire(netlist.pin(copy, copy_pin))
        register_net = wire(netlist.pin(register, register_pin))
        for flop, side in ((copy, "copy"), (register, "register")):
            body.append(f"  reg {side}_clocked{index} = 1'b0;")
            body.append(f"  always @(posedge {wire(netlist.pin(flop, 'CLK'))}) {side}_clocked{index} <= 1'b1;")
        body.append(f"  assign differ[{index}] = copy_clocked{index} & register_clocked{index} & "
                    f"({copy_net} ^ {register_net}{invert});")
    declared = set(inputs) | set(held)
    lines += [f"  wire {names[net]};" for net in names if net not in declared]
    lines += body
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def clock_gate_models(netlist, path):
    masters = sorted({master for master, _ in netlist.cells.values() if master.startswith(CLOCK_GATE)})
    lines = []
    for master in masters:
        lines += [
            f"module {master} (output GCLK, input ENA, input SE, input CLK);",
            "  reg enabled;",
            "  always @* if (!CLK) enabled = ENA | SE;",
            "  assign GCLK = CLK & enabled;",
            "endmodule",
        ]
    path.write_text("\n".join(lines) + "\n")


def synthesis_script(libraries, work):
    lines = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    lines += [
        f"read_verilog {work / 'clock_gates.v'}",
        f"read_verilog {work / 'model.v'}",
        "hierarchy -check -top clone_model",
        "proc",
        "flatten",
        "clk2fflogic",
        "opt_clean",
        "techmap",
        "opt_clean",
        "aigmap",
        "setundef -zero",
        "select -assert-none t:* t:$_AND_ %d t:$_NOT_ %d t:$_FF_ %d t:$scopeinfo %d",
        f"write_aiger -zinit {work / 'model.aig'}",
    ]
    return lines


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Stop(f"{command[0]} ran out of its {timeout} s")
    except OSError as error:
        raise Stop(f"{command[0]} did not start: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Stop(f"{command[0]} exited with {result.returncode} (see {log})")
    return result.stdout


def prove(arguments):
    work = Path(arguments.out)
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        raise Stop(f"no netlist {netlist_path}")
    if arguments.bad:
        changed = work / "bad.v"
        run([sys.executable, arguments.bad, str(netlist_path), str(changed)], work / "bad.log", 600)
        netlist_path = changed

    netlist = Netlist(netlist_path)
    pairs = pairs_of(netlist)
    kept, cut = cone(netlist, pairs)
    write_model(netlist, pairs, kept, cut, work / "model.v")
    clock_gate_models(netlist, work / "clock_gates.v")
    print(f"clone proof: {len(pairs)} copies of {len({pair[1] for pair in pairs})} registers, "
          f"{len(kept)} cells in their cones, {len(cut)} cut nets")

    libraries = arguments.libraries.split()
    if not libraries:
        raise Stop("no cell library given")
    script = synthesis_script(libraries, work)
    (work / "model.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", str(work / "model.log"), "-s", str(work / "model.ys")], work / "yosys.log", 1800)

    # the outputs are or-ed into one, which must stay 0 on every cycle from any start
    commands = (f"read_aiger {work / 'model.aig'}; strash; orpos; print_stats; "
                f"dprove -v -T {arguments.timeout}")
    started = time.monotonic()
    output = run(["yosys-abc", "-c", commands], work / "abc.log", 3 * arguments.timeout + 600)
    seconds = time.monotonic() - started
    found = [verdict for text, verdict in VERDICTS.items() if text in output]
    if len(found) != 1:
        raise Stop(f"no verdict in {work / 'abc.log'} after {seconds:.0f} s")
    return found[0], seconds, len(pairs)


def main():
    parser = argparse.ArgumentParser(description="prove every register copy equal to its register")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="working folder")
    parser.add_argument("--libraries", default=os.environ.get("CELL_LIBRARIES", ""),
                        help="Liberty files of the cells, separated by spaces")
    parser.add_argument("--bad", metavar="SCRIPT", help="change the netlist by SCRIPT IN OUT and expect a difference")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the proof engine")
    arguments = parser.parse_args()

    try:
        verdict, seconds, copies = prove(arguments)
    except (Stop, ValueError, KeyError) as error:
        print(f"clone proof: {error}", file=sys.stderr)
        return 1
    if arguments.bad:
        if verdict == "differ":
            print(f"clone proof: the changed netlist fails as it must ({seconds:.0f} s)")
            return 0
        print(f"clone proof: the changed netlist was {verdict}", file=sys.stderr)
        return 1
    if verdict != "proved":
        print(f"clone proof: a copy can differ from its register ({seconds:.0f} s)", file=sys.stderr)
        return 1
    print(f"clone proof: all {copies} copies hold their registers' values once both have been clocked, "
          f"from any start ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
