#!/usr/bin/env python3
"""Trace every register copy of a netlist to its register and to the RTL.

Each copy in the clone list must be named after its register instance, have the register's cell
function, D source and clock source (through the same clock gates), and drive logic; the register
must be a signal assigned in a clocked block of the RTL; and every copy in the netlist must be listed.
"""

import argparse
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_GATE = "ICG"
FLOPS = ("SDFH", "DFF", "ASYNC_DFF")
HEADER = ["clone", "register", "instance", "loads"]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", re.M)
CLONE = re.compile(r"^(.+)_clone\d+$")
FAMILY = re.compile(r"^(.+?)x\d+(?:p\d+)?_ASAP7_75t_(?:L|R|SL)$")
REGISTER = re.compile(r"^((?:[A-Za-z_]\w*\.)+)([A-Za-z_]\w*)(?:\[(\d+)\])?$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.inputs = set()
        for direction, high, low, name in PORT.findall(text):
            if direction != "input":
                continue
            if high:
                self.inputs.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            else:
                self.inputs.add(plain(name))

        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
            self.cells[plain(name)] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (plain(name), pin)
                else:
                    self.loads.setdefault(net, []).append((plain(name), pin))
        if not self.cells:
            raise ValueError(f"{path} holds no cells")

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    # the net behind the buffers and inverters that drive a net, marked if they invert it
    def source(self, net):
        inverted = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                break
            master = self.cells[driver[0]][0]
            if not master.startswith(BUFFERS + INVERTERS):
                break
            inverted += master.startswith(INVERTERS)
            net = self.pin(driver[0], "A")
        return f"{net} inverted" if inverted % 2 else net

    # the clock port of a flop through the tree, with the clock gates passed, marked if the tree inverts it
    def clock(self, name):
        net = self.pin(name, "CLK")
        inverted = 0
        gates = []
        for _ in range(64):
            if net is None:
                return None
            if net in self.inputs:
                source = f"{net} inverted" if inverted % 2 else net
                return f"{source} through {', '.join(gates)}" if gates else source
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master = self.cells[driver[0]][0]
            if master.startswith(CLOCK_GATE):
                gates.append(driver[0])
                net = self.pin(driver[0], "CLK")
            elif master.startswith(BUFFERS + INVERTERS):
                inverted += master.startswith(INVERTERS)
                net = self.pin(driver[0], "A")
            else:
                return None
        return None


# registers of the RTL: the module behind each instance path and the signals it assigns in clocked blocks
class Design:
    def __init__(self, path):
        # file names count from the project's root, where the description may not lie
        description = json.loads(Path(path).read_text())
        root = Path(__file__).resolve().parent.parent
        self.top = description["top"]
        self.modules = {}
        for file in description["files"]:
            text = re.sub(r"//.*", "", (root / file).read_text())
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                self.modules[match.group(1)] = match.group(2)

    def module_of(self, path):
        module = self.top
        for instance in path:
            body = self.modules.get(module)
            if body is None:
                return None
            found = re.search(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+" + re.escape(instance) + r"\s*\(", body)
            if found is None:
                return None
            module = found.group(1)
        return module if module in self.modules else None

    def register(self, name):
        match = REGISTER.match(name)
        if not match:
            return f"{name} is no register name"
        path, signal, index = match.group(1).rstrip(".").split("."), match.group(2), match.group(3)
        module = self.module_of(path)
        if module is None:
            return f"no module behind {'.'.join(path)}"
        body = self.modules[module]
        if not re.search(r"\b" + signal + r"\b(?:\s*\[[^\]]*\])*\s*<=", body):
            return f"{signal} is assigned in no clocked block of {module}"
        # a range given by parameters is taken as it stands
        if index is not None:
            width = re.search(r"\[\s*([^\]:]+?)\s*:\s*([^\]]+?)\s*\]\s*" + signal + r"\b", body)
            if width is None:
                return f"{signal} of {module} is no vector"
            if all(bound.isdigit() for bound in width.groups()):
                if not min(map(int, width.groups())) <= int(index) <= max(map(int, width.groups())):
                    return f"{signal} of {module} has no bit {index}"
        return None


def read_list(path):
    lines = [line.rstrip("\n").split("\t") for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or lines[0] != HEADER:
        raise ValueError(f"{path} does not start with the header {' '.join(HEADER)}")
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(HEADER) or not fields[3].isdigit():
            raise ValueError(f"{path}:{number}: unreadable line")
    return lines[1:]


def check(netlist, design, rows):
    faults = []
    listed = set()
    for clone, register, instance, loads in rows:
        if clone in listed:
            faults.append(f"{clone}: listed twice")
            continue
        listed.add(clone)

        # name
        match = CLONE.match(clone)
        if not match or match.group(1) != instance:
            faults.append(f"{clone}: name does not follow the register instance {instance}")
        if instance != register and not instance.startswith(register + "$"):
            faults.append(f"{clone}: instance {instance} is not named after the register {register}")
        problem = design.register(register)
        if problem:
            faults.append(f"{clone}: register {register} not in the RTL ({problem})")
        if int(loads) == 0:
            faults.append(f"{clone}: listed without loads")

        if clone not in netlist.cells:
            faults.append(f"{clone}: not in the netlist")
            continue
        if instance not in netlist.cells:
            faults.append(f"{clone}: register instance {instance} not in the netlist")
            continue

        # function and connections
        clone_master = netlist.cells[clone][0]
        original_master = netlist.cells[instance][0]
        if family(clone_master) != family(original_master):
            faults.append(f"{clone}: cell {clone_master} does not match {original_master}")
        data = netlist.pin(clone, "D")
        if data is None or data != netlist.pin(instance, "D"):
            if data is None or netlist.source(data) != netlist.source(netlist.pin(instance, "D")):
                faults.append(f"{clone}: D from {data and netlist.source(data)}, register D from "
                              f"{netlist.source(netlist.pin(instance, 'D'))}")
        clock = netlist.pin(clone, "CLK")
        if clock is None or clock != netlist.pin(instance, "CLK"):
            source = netlist.clock(clone)
            if source is None or source != netlist.clock(instance):
                faults.append(f"{clone}: clock from {source}, register clock from {netlist.clock(instance)}")
        output = netlist.pin(clone, "QN") or netlist.pin(clone, "Q")
        if not any(pin != "SI" for _, pin in netlist.loads.get(output, [])):
            faults.append(f"{clone}: drives no logic")

    for name, (master, _) in netlist.cells.items():
        if CLONE.match(name) and master.startswith(FLOPS) and name not in listed:
            faults.append(f"{name}: copy of a register that the list does not hold")
    return faults


def main():
    parser = argparse.ArgumentParser(description="trace every register copy of a netlist to its register and RTL")
    parser.add_argument("clones", help="clone list written by the placement")
    parser.add_argument("netlist", help="Verilog netlist written from the database")
    parser.add_argument("--design", default="design.json", help="design description with the top and the RTL files")
    arguments = parser.parse_args()

    try:
        rows = read_list(arguments.clones)
        netlist = Netlist(arguments.netlist)
        design = Design(arguments.design)
    except (OSError, ValueError, KeyError) as error:
        print(f"clone check: {error}", file=sys.stderr)
        return 1

    faults = check(netlist, design, rows)
    for fault in faults:
        print(f"clone check: {fault}", file=sys.stderr)
    registers = len({row[1] for row in rows})
    print(f"clones: {len(rows)} copies of {registers} registers, {len(faults)} faults")
    if faults:
        return 1
    print("clone check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
