#!/usr/bin/env python3
"""Check that the block's hand-off views agree: the abstract's pins with the netlist's ports, and the
slow and fast timing models with each other, the netlist and the block's clocks."""
import argparse
import fnmatch
import re
import sys
from bisect import bisect_right
from pathlib import Path

CLOCKS = ("clk", "ring_clk")
CHECKED_INPUTS = ("edge_*", "tile_*")

# figures are read at this clock or data transition and output load
FIGURE_SLEW = 20.0
FIGURE_LOAD = 5.0


class Unread(Exception):
    pass


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# abstract

def read_lef(path, design):
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise Unread(f"{path}: no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Unread(f"{path}: no SIZE")
    pins = {}
    supplies = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        layers = set(re.findall(r"LAYER (\S+) ;", pin))
        shapes = len(re.findall(r"^\s*(RECT|POLYGON)\b", pin, re.M))
        entry = {
            "direction": direction.group(1).lower() if direction else "",
            "layers": layers,
            "shapes": shapes,
        }
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = entry
        else:
            pins[name] = entry
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "pins": pins,
        "supplies": supplies,
        "obstructed": obstructed,
        "bytes": path.stat().st_size,
    }


# netlist

def read_netlist(path, design):
    text = re.sub(r"//.*", "", read(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(design)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unread(f"{path}: no module {design}")
    body = module.group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if msb is None:
                ports[name] = direction
            else:
                for bit in bits(name, int(msb), int(lsb)):
                    ports[bit] = direction
    if not ports:
        raise Unread(f"{path}: module {design} has no ports")

    # an input that no cell pin names is unused, as the reserved bits of the edge record are
    named = set()
    for connection in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", body):
        for part in re.split(r"[{},]", connection):
            part = part.strip().lstrip("\\")
            if part:
                named.add(part)
    for match in re.finditer(r"^\s*assign\s+(.*?);", body, re.M | re.S):
        named.update(re.findall(r"[\w\\$.]+(?:\[\d+\])?", match.group(1)))
    used = {port for port in ports if port in named or port.split("[")[0] in named}
    return {"ports": ports, "used": used}


# timing models

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text, path):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Unread(f"{path}: ends inside a group")
        token = stream[position]
        position += 1
        if expected and token != expected:
            raise Unread(f"{path}: '{expected}' expected, '{token}' found")
        return token

    def arguments():
        values = []
        take("(")
        while stream[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        take("{")
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                value = []
                while stream[position] not in (";", "}"):
                    value.append(take().strip('"'))
                if stream[position] == ";":
                    take(";")
                group.attributes[name] = " ".join(value)
            elif stream[position] == "(":
                values = arguments()
                if stream[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, values)
            else:
                raise Unread(f"{path}: '{stream[position]}' after '{name}'")
        take("}")

    name = take()
    root = Group(name, arguments())
    body(root)
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0] if group.names else "", {})
        values = [numbers([row]) for row in group.attributes.get("values", [])]
        self.index_1 = numbers(group.attributes.get("index_1", template.get("index_1", [])))
        self.index_2 = numbers(group.attributes.get("index_2", template.get("index_2", [])))
        self.variables = (template.get("variable_1", ""), template.get("variable_2", ""))
        if self.index_2 and len(values) > 1:
            self.values = values
        elif self.index_2:
            self.values = [values[0][i:i + len(self.index_2)] for i in range(0, len(values[0]), len(self.index_2))]
        else:
            self.values = [[value] for value in values[0]] if values else []
        if not self.values:
            raise Unread(f"table {group.kind} has no values")

    def at(self, x, y=None):
        """Value at a point, linear between the index points and held at the ends."""
        def weights(index, value):
            if len(index) < 2:
                return 0, 0, 0.0
            value = min(max(value, index[0]), index[-1])
            upper = min(max(bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        i0, i1, fx = weights(self.index_1, x)
        if not self.index_2:
            column = [row[0] for row in self.values]
            return column[i0] + fx * (column[i1] - column[i0])
        j0, j1, fy = weights(self.index_2, y)
        row0 = self.values[i0][j0] + fy * (self.values[i0][j1] - self.values[i0][j0])
        row1 = self.values[i1][j0] + fy * (self.values[i1][j1] - self.values[i1][j0])
        return row0 + fx * (row1 - row0)

    def points(self):
        return [(x, y) for x in self.index_1 for y in (self.index_2 or [None])]


def read_liberty(path, design):
    library = parse_liberty(read(path), path)
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.names[0]] = dict(template.attributes)
    cells = [cell for cell in library.find("cell") if cell.names == [design]]
    if not cells:
        raise Unread(f"{path}: no cell {design}")
    cell = cells[0]
    pins = {}
    for group in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        for name in group.names:
            arcs = {}
            for timing in group.find("timing"):
                related = timing.attributes.get("related_pin", "")
                # The writer keeps the early delays in the arc that carries an sdf_cond.
                side = "early" if "sdf_cond" in timing.attributes else "late"
                key = (related, timing.attributes.get("timing_type", "combinational"), side)
                tables = {}
                for table in timing.groups:
                    tables[table.kind] = Table(table, templates)
                arcs[key] = tables
            pins[name] = {
                "direction": group.attributes.get("direction", ""),
                "capacitance": float(group.attributes.get("capacitance", 0) or 0),
                "clock": group.attributes.get("clock", "false") == "true",
                "arcs": arcs,
            }
    if not pins:
        raise Unread(f"{path}: cell {design} has no pins")
    return pins


# checks

def compare_ports(faults, first, second, first_label, second_label, key):
    for name in sorted(set(first) - set(second)):
        faults.append((f"{key}/missing", f"{name} is in the {first_label} and not in the {second_label}"))
    for name in sorted(set(second) - set(first)):
        faults.append((f"{key}/extra", f"{name} is in the {second_label} and not in the {first_label}"))
    for name in sorted(set(first) & set(second)):
        if first[name] != second[name]:
            faults.append((f"{key}/direction", f"{name} is {first[name]} in the {first_label}, {second[name]} in the {second_label}"))


def check_lef(faults, lef, netlist):
    for name, pin in sorted(lef["pins"].items()):
        if not pin["layers"] or not pin["shapes"]:
            faults.append(("lef/shape", f"{name} has no shape on a layer"))
    if not lef["supplies"]:
        faults.append(("lef/supply", "no power or ground pin"))
    if not lef["obstructed"]:
        faults.append(("lef/obstruction", "no obstruction"))
    directions = {name: pin["direction"] for name, pin in lef["pins"].items()}
    compare_ports(faults, netlist["ports"], directions, "netlist", "abstract", "lef")


def clock_to_output(pin):
    return {key: tables for key, tables in pin["arcs"].items() if key[1] in ("rising_edge", "falling_edge")}


def check_model(faults, label, pins, netlist):
    directions = {name: pin["direction"] for name, pin in pins.items()}
    compare_ports(faults, netlist["ports"], directions, "netlist", f"{label} model", f"lib/{label}/pins")
    for clock in CLOCKS:
        if clock not in pins or not pins[clock]["clock"]:
            faults.append((f"lib/{label}/clock", f"{clock} is not a clock pin"))
    for name, pin in sorted(pins.items()):
        types = {key[1] for key in pin["arcs"]}
        if pin["direction"] == "input" and any(fnmatch.fnmatchcase(name, pattern) for pattern in CHECKED_INPUTS):
            if name not in netlist["used"]:
                continue
            for check in ("setup", "hold"):
                if not types & {f"{check}_rising", f"{check}_falling"}:
                    faults.append((f"lib/{label}/{check}", f"{name} has no {check} arc"))
        if pin["direction"] == "output":
            related = {key[0] for key in clock_to_output(pin)}
            if not related & set(CLOCKS):
                faults.append((f"lib/{label}/clock_to_output", f"{name} has no arc from {' or '.join(CLOCKS)}"))


def check_corners(faults, slow, fast):
    for name in sorted(set(slow) & set(fast)):
        if slow[name]["direction"] != "output":
            continue
        slow_arcs = clock_to_output(slow[name])
        fast_arcs = clock_to_output(fast[name])
        for key in sorted(set(slow_arcs) ^ set(fast_arcs)):
            faults.append(("lib/arcs", f"{name} from {key[0]} ({key[1]}, {key[2]}) is in one model only"))
        for key in sorted(set(slow_arcs) & set(fast_arcs)):
            for kind in ("cell_rise", "cell_fall"):
                if kind not in slow_arcs[key] or kind not in fast_arcs[key]:
                    faults.append(("lib/arcs", f"{name} from {key[0]} ({key[2]}) lacks {kind} in a model"))
                    continue
                slow_table = slow_arcs[key][kind]
                fast_table = fast_arcs[key][kind]
                worst = None
                for x, y in slow_table.points():
                    margin = slow_table.at(x, y) - fast_table.at(x, y)
                    if worst is None or margin < worst[0]:
                        worst = (margin, x, y)
                if worst[0] <= 0:
                    margin, x, y = worst
                    faults.append(("lib/fast_not_faster",
                                   f"{name} from {key[0]} {kind} ({key[2]}): fast {fast_table.at(x, y):.1f} ps, "
                                   f"slow {slow_table.at(x, y):.1f} ps at {x:g} ps and {y:g} fF"))


# figures

def arc_value(pin, related, types, side):
    # The load axis is the whole net, so the port's own capacitance comes on top of the load.
    found = []
    for (arc_related, kind, arc_side), tables in pin["arcs"].items():
        if arc_related != related or kind not in types or arc_side != side:
            continue
        for name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            if name in tables:
                table = tables[name]
                loaded = "capacitance" in table.variables[1]
                found.append(table.at(FIGURE_SLEW, FIGURE_LOAD + pin["capacitance"] if loaded else FIGURE_SLEW))
    return max(found) if found else None


def figures(lef, models):
    rows = [
        f"abstract: {lef['size'][0]:g} x {lef['size'][1]:g} um, {len(lef['pins'])} signal pins and "
        f"{len(lef['supplies'])} supply pins, {lef['bytes']} bytes",
        f"figures at a transition of {FIGURE_SLEW:g} ps and {FIGURE_LOAD:g} fF on the port, worse of rise and fall (ps):",
        f"  {'model':6} {'clk to tile_tvalid':>22} {'ring_clk to ring_out_valid':>28} {'edge_tvalid setup':>18} {'hold':>8}",
    ]
    for label, pins in models:
        def value(pin, related, types, side):
            if pin not in pins:
                return "none"
            found = arc_value(pins[pin], related, types, side)
            return "none" if found is None else f"{found:.1f}"
        edge = ("rising_edge",)
        tile = f"{value('tile_tvalid', 'clk', edge, 'late')} ({value('tile_tvalid', 'clk', edge, 'early')})"
        ring = f"{value('ring_out_valid', 'ring_clk', edge, 'late')} ({value('ring_out_valid', 'ring_clk', edge, 'early')})"
        setup = value("edge_tvalid", "clk", ("setup_rising",), "late")
        hold = value("edge_tvalid", "clk", ("hold_rising",), "late")
        rows.append(f"  {label:6} {tile:>22} {ring:>28} {setup:>18} {hold:>8}")
    rows.append("  clock-to-output delays are late (early), from the clock port")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, type=Path, help="folder of the views")
    parser.add_argument("--design", default="render_engine")
    args = parser.parse_args()

    design = args.design
    try:
        lef = read_lef(args.dir / f"{design}.lef", design)
        netlist = read_netlist(args.dir / f"{design}.v", design)
        slow = read_liberty(args.dir / f"{design}_ss.lib", design)
        fast = read_liberty(args.dir / f"{design}_ff.lib", design)
    except Unread as error:
        print(f"views: cannot check, {error}")
        return 2

    faults = []
    check_lef(faults, lef, netlist)
    check_model(faults, "ss", slow, netlist)
    check_model(faults, "ff", fast, netlist)
    compare_ports(faults, {name: pin["direction"] for name, pin in slow.items()},
                  {name: pin["direction"] for name, pin in fast.items()}, "ss model", "ff model", "lib/corners")
    check_corners(faults, slow, fast)

    for row in figures(lef, [("ss", slow), ("ff", fast)]):
        print(row)
    for key, detail in faults:
        print(f"FAIL  {design}:{key}  {detail}")
    if faults:
        print(f"views: {len(faults)} faults")
        return 1
    ports = len(netlist["ports"])
    print(f"views: pass, {ports} ports agree in the abstract, the netlist and both models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
