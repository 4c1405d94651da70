"""Shared parts of the spare bad cases: reading the level's files, and edits to text copies of a DEF and a netlist."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import check_spares  # noqa: E402
from check_spares import plain  # noqa: E402

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
INSTANCE = re.compile(r"^[ \t]*(\S+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.S | re.M)


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dont-touch", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--used", help="the list of used spares, copied beside the others")
    return parser


def read_all(options):
    try:
        lefs = check_spares.read_lefs(options.platform)
        view, places = check_spares.read_def(options.def_file, lefs)
        netlist = check_spares.read_netlist(options.netlist, lefs)
        planned = check_spares.read_places(options.places)
        if options.used:
            options.used_cells = check_spares.read_used(options.used)
    except check_spares.CannotCheck as error:
        sys.exit(str(error))
    return lefs, view, places, netlist, planned


def output_path(options, source):
    os.makedirs(options.out, exist_ok=True)
    return os.path.join(options.out, os.path.basename(source))


class DefCopy:
    """A DEF as text, with its COMPONENTS and NETS split into statements that can be dropped, added or edited."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.parts = {}
        for name in ("COMPONENTS", "NETS"):
            match = re.search(r"^%s (\d+) ;(.*?)(?=^END %s$)" % (name, name), self.text, re.S | re.M)
            if not match:
                sys.exit("no %s section in %s" % (name, path))
            chunks = match.group(2).split(";")
            self.parts[name] = [match.span(), chunks]

    def index(self, section, name):
        chunks = self.parts[section][1]
        for number, chunk in enumerate(chunks[:-1]):
            words = chunk.split(None, 2)
            if len(words) > 1 and plain(words[1]) == name:
                return number
        sys.exit("no %s statement %s in the DEF" % (section.lower(), name))

    def drop(self, section, names):
        chunks = self.parts[section][1]
        names = set(names)
        kept = [chunk for chunk in chunks[:-1] if plain((chunk.split(None, 2) + ["", ""])[1]) not in names]
        if len(chunks) - 1 - len(kept) != len(names):
            sys.exit("%d of %d %s statements found in the DEF" % (len(chunks) - 1 - len(kept), len(names), section))
        self.parts[section][1] = kept + chunks[-1:]

    def drop_connections(self, instances):
        # every pin of the instances, off every net
        instances = set(instances)
        chunks = self.parts["NETS"][1]
        for number, chunk in enumerate(chunks[:-1]):
            head, plus, tail = chunk.partition("+")
            if any(plain(inst) in instances for inst, _ in CONNECTION.findall(head)):
                head = CONNECTION.sub(lambda item: "" if plain(item.group(1)) in instances else item.group(0), head)
                chunks[number] = head + plus + tail

    def net_of(self, inst, pin):
        for chunk in self.parts["NETS"][1][:-1]:
            head = chunk.partition("+")[0]
            for found, found_pin in CONNECTION.findall(head):
                if plain(found) == inst and found_pin == pin:
                    return plain(head.split()[1])
        return None

    def disconnect(self, net, inst, pin):
        chunks = self.parts["NETS"][1]
        number = self.index("NETS", net)
        head, plus, tail = chunks[number].partition("+")
        items = [item for item in CONNECTION.finditer(head) if plain(item.group(1)) == inst and item.group(2) == pin]
        if len(items) != 1:
            sys.exit("net %s does not hold ( %s %s ) once" % (net, inst, pin))
        head = head[:items[0].start()] + head[items[0].end():]
        chunks[number] = head + plus + tail
        return items[0].group(1)

    def connect(self, net, inst, pin):
        chunks = self.parts["NETS"][1]
        number = self.index("NETS", net)
        chunk = chunks[number]
        name = re.search(r"-\s+\S+", chunk)
        chunks[number] = chunk[:name.end()] + " ( %s %s )" % (inst, pin) + chunk[name.end():]

    def add_net(self, net, connections):
        chunks = self.parts["NETS"][1]
        items = " ".join("( %s %s )" % connection for connection in connections)
        chunks.insert(len(chunks) - 1, "\n    - %s %s + USE SIGNAL " % (net, items))

    def write(self, path):
        text = self.text
        for name in sorted(self.parts, key=lambda section: -self.parts[section][0][0]):
            (start, end), chunks = self.parts[name]
            body = ";".join(chunks)
            text = text[:start] + "%s %d ;" % (name, len(chunks) - 1) + body + text[end:]
        Path(path).write_text(text)


class NetlistCopy:
    """A flat netlist as text, with instances dropped, pins moved and wires declared or dropped."""

    def __init__(self, path):
        self.text = Path(path).read_text()

    def span(self, inst):
        for match in INSTANCE.finditer(self.text):
            if plain(match.group(2)) == inst:
                return match
        sys.exit("no instance %s in the netlist" % inst)

    def spans(self, instances):
        return [match for match in INSTANCE.finditer(self.text) if plain(match.group(2)) in instances]

    def drop(self, instances):
        instances = set(instances)
        found = self.spans(instances)
        if len(found) != len(instances):
            sys.exit("%d of %d instances found in the netlist" % (len(found), len(instances)))
        for match in reversed(found):
            self.text = self.text[:match.start()] + self.text[match.end():]

    def pin(self, inst, pin):
        match = self.span(inst)
        found = re.search(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin, match.group(3))
        return found.group(1) if found and found.group(1).strip() else None

    def set_pin(self, inst, pin, net):
        # an escaped name must end in a space
        match = self.span(inst)
        body = match.group(3)
        value = "" if net is None else net
        pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin)
        if pattern.search(body):
            body = pattern.sub(lambda _: ".%s(%s)" % (pin, value), body, count=1)
        else:
            body = body.rstrip() + ",\n    .%s(%s)" % (pin, value)
        statement = self.text[match.start():match.start(3)] + body + ");\n"
        self.text = self.text[:match.start()] + statement + self.text[match.end():]

    def add_wire(self, net):
        last = list(re.finditer(r"^[ \t]*wire\b[^;]*;[ \t]*\n", self.text, re.M))
        if not last:
            sys.exit("no wire declarations in the netlist")
        self.text = self.text[:last[-1].end()] + " wire %s;\n" % net + self.text[last[-1].end():]

    def drop_wires(self, nets):
        for net in nets:
            self.text = re.sub(r"^[ \t]*wire\s+%s\s*;[ \t]*\n" % re.escape(net), "", self.text, flags=re.M)

    def write(self, path):
        Path(path).write_text(self.text)


def copy_list(source, path, dropped=()):
    dropped = set(dropped)
    with open(source) as handle:
        lines = [line for line in handle if line.strip() and plain(line) not in dropped]
    Path(path).write_text("".join(lines))


def copy_places(source, path, dropped=()):
    dropped = set(dropped)
    with open(source) as handle:
        lines = handle.read().splitlines(True)
    Path(path).write_text("".join(lines[:1] + [line for line in lines[1:] if line.split("\t")[0] not in dropped]))
