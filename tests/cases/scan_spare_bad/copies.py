"""Shared parts of the scan spare-mark bad cases: names in both views, and pin moves in a DEF and a netlist copy.

A DEF writes an instance or net u_a.b[3]$_DFF_P_ as u_a.b\\[3\\]$_DFF_P_ and the netlist as the escaped
identifier \\u_a.b[3]$_DFF_P_ followed by a space; plain names are the same in both.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_floorplan import read_def  # noqa: E402,F401
from scan_chains import PIN, Netlist  # noqa: E402,F401

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")


def def_name(verilog):
    name = verilog[1:] if verilog.startswith("\\") else verilog
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(def_name):
    name = def_name.replace("\\[", "[").replace("\\]", "]")
    return name if PLAIN.match(name) else "\\" + name


def connection(net):
    # an escaped name ends at white space
    return f"{net} " if net.startswith("\\") else net


class DefCopy:
    """The text of a DEF, with connections moved between the entries of its NETS section."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", self.text, re.S | re.M)
        if not section:
            sys.exit(f"no NETS section in {path}")
        self.start, self.end = section.span(1)

    def entry(self, net):
        match = re.compile(r"^    - %s " % re.escape(net), re.M).search(self.text, self.start, self.end)
        if not match:
            sys.exit(f"no net {net} in the DEF")
        return match.start(), self.text.index(";", match.end())

    def remove(self, net, inst, pin):
        start, end = self.entry(net)
        body = self.text[start:end]
        item = f" ( {inst} {pin} )"
        if body.count(item) != 1:
            sys.exit(f"net {net} does not hold ( {inst} {pin} ) once")
        self.text = self.text[:start] + body.replace(item, "", 1) + self.text[end:]
        self.end -= len(item)

    def add(self, net, inst, pin):
        start, _ = self.entry(net)
        head = start + len(f"    - {net}")
        item = f" ( {inst} {pin} )"
        self.text = self.text[:head] + item + self.text[head:]
        self.end += len(item)

    def move(self, inst, pin, old, new):
        self.remove(old, inst, pin)
        if new is not None:
            self.add(new, inst, pin)

    def write(self, path):
        Path(path).write_text(self.text)


class NetlistCopy:
    """The text of a netlist, with pins of instances set to other nets (or left open with None)."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.changes = {}

    def set(self, inst, pin, net):
        self.changes.setdefault(inst, {})[pin] = "" if net is None else connection(net)

    def write(self, path):
        text = self.netlist.text
        pieces, last = [], 0
        for inst in sorted(self.changes, key=lambda name: self.netlist.spans[name][0]):
            start, end = self.netlist.spans[inst]
            new = self.changes[inst]
            body = PIN.sub(lambda pin: f".{pin[1]}({new[pin[1]]})" if pin[1] in new else pin[0], text[start:end])
            missing = set(new) - {pin for pin, _ in PIN.findall(text[start:end])}
            if missing:
                sys.exit(f"{inst} has no pin {', '.join(sorted(missing))} in the netlist")
            pieces += [text[last:start], body]
            last = end
        Path(path).write_text("".join(pieces) + text[last:])


def def_loads(nets, components):
    """The net on each (instance, pin) of the DEF's components (routing points left out)."""
    load_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in components:
                load_of.setdefault((inst, pin), net)
    return load_of


def def_reaches(net, target, nets, components, load_of):
    """Whether a DEF net reaches the SI pin of target through buffers and inverters alone."""
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            for inst, pin in nets.get(current, []):
                if inst == target and pin == "SI":
                    return True
                master = components.get(inst, ("",))[0]
                if pin == "A" and master.startswith(BUFFERS + INVERTERS) and (inst, "Y") in load_of:
                    following.append(load_of[(inst, "Y")])
        frontier = following
    return False
