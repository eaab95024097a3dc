#!/usr/bin/env python3
"""Checks the hand-off views of a block against each other and against its layout."""

import argparse
import bisect
import csv
import hashlib
import re
import struct
import sys
from collections import defaultdict
from pathlib import Path

VIEWS = {
    "gds": "{top}.gds",
    "lef": "{top}.lef",
    "lib_ss": "{top}_ss.lib",
    "lib_ff": "{top}_ff.lib",
    "netlist": "{top}.v",
    "spef_ss": "{top}_ss.spef",
    "spef_ff": "{top}_ff.spef",
    "sdc": "{top}.sdc",
    "pin_order": "{top}.pin_order",
    "manifest": "manifest.tsv",
}

SIGNAL_PIN_LAYERS = {"M4", "M5", "M6"}
SUPPLY_PIN_LAYERS = {"M9"}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

# FF and SS delays are compared at one point of each table: 20 ps of clock or input slew and the
# 4 fF that the constraints put on every output.
SAMPLE_POINT = {"slew": 20.0, "load": 4.0}
DELAY_TABLES = ("cell_rise", "cell_fall")


class Findings:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL {message}")
        return condition


def split_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def bus_widths(bits):
    """Width of each bus from its bit names, and the buses whose bits do not run from 0 up."""
    indices = defaultdict(set)
    for bit in bits:
        base, index = split_bit(bit)
        if index is not None:
            indices[base].add(index)
    widths = {base: len(found) for base, found in indices.items()}
    gaps = sorted(base for base, found in indices.items() if found != set(range(len(found))))
    return widths, gaps


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Readers

def read_lef(path):
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
    pin = None
    layer = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and pin is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and pin is not None and not in_obstruction:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    return macro


def read_def_die(path):
    """The die box in um, from the header only, since a routed DEF is large."""
    units = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "DIEAREA":
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs = [x / units for x, _ in points]
                ys = [y / units for _, y in points]
                return min(xs), min(ys), max(xs), max(ys)
            elif words and words[0] in ("COMPONENTS", "PINS"):
                break
    return None


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_arguments():
        nonlocal position
        position += 1
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = parse_arguments()
                if tokens[position] == "{":
                    position += 1
                    group.children.append(parse_group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        position += 1
        return group

    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path}: no library group")
    position = 1
    name = parse_arguments()
    if tokens[position] != "{":
        raise ValueError(f"{path}: no library group")
    position += 1
    return parse_group("library", name)


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(number) for number in value.split(",") if number.strip()]


def table_value(table, templates, point):
    """The table's value at point, interpolated linearly along each index and held at its ends."""
    template = templates.get(table.args[0]) if table.args else None
    axes = {}
    for axis in (1, 2):
        index = table.attributes.get(f"index_{axis}")
        if index is None and template is not None:
            index = template.attributes.get(f"index_{axis}")
        if index is not None:
            variable = template.attributes.get(f"variable_{axis}", "") if template is not None else ""
            axes[axis] = ("load" if "capacitance" in variable else "slew", numbers(index))
    rows = [numbers(row) for row in table.attributes["values"]]
    if len(rows) == 1 and len(rows[0]) > 1 and 2 not in axes:
        rows = [[value] for value in rows[0]]

    def position_on(axis):
        if axis not in axes:
            return 0, 0, 0.0
        quantity, index = axes[axis]
        target = point[quantity]
        if len(index) == 1 or target <= index[0]:
            return 0, 0, 0.0
        if target >= index[-1]:
            return len(index) - 1, len(index) - 1, 0.0
        upper = bisect.bisect_right(index, target)
        lower = upper - 1
        return lower, upper, (target - index[lower]) / (index[upper] - index[lower])

    row_low, row_high, row_share = position_on(1)
    column_low, column_high, column_share = position_on(2)

    def along_row(row):
        return rows[row][column_low] + (rows[row][column_high] - rows[row][column_low]) * column_share

    return along_row(row_low) + (along_row(row_high) - along_row(row_low)) * row_share


def liberty_view(path, top):
    """Pins with their direction, declared bus widths and timing arcs of the block's cell."""
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == top]
    if not cells:
        raise ValueError(f"{path}: no cell {top}")
    bus_types = {group.args[0]: int(group.attributes.get("bit_width", 0)) for group in library.find("type")}
    view = {
        "pins": {},
        "declared_widths": {},
        "arcs": {},
        "templates": {group.args[0]: group for group in library.find("lu_table_template")},
    }

    # The early arcs are the timing groups with an sdf_cond, the late ones those without.
    def add_pin(pin, direction):
        name = pin.args[0]
        view["pins"][name] = pin.attributes.get("direction", direction)
        for number, timing in enumerate(pin.find("timing")):
            key = (name, timing.attributes.get("related_pin", ""),
                   timing.attributes.get("timing_type", "combinational"), timing.attributes.get("timing_sense", ""),
                   "early" if "sdf_cond" in timing.attributes else "late")
            if key in view["arcs"]:
                key = key + (number,)
            view["arcs"][key] = {table.kind: table for table in timing.children}

    for pin in cells[0].find("pin"):
        add_pin(pin, None)
    for bus in cells[0].find("bus"):
        view["declared_widths"][bus.args[0]] = bus_types.get(bus.attributes.get("bus_type"))
        for pin in bus.find("pin"):
            add_pin(pin, bus.attributes.get("direction"))
    return view


def netlist_view(path, top):
    """Ports of the top module bit by bit, with their direction, and instance counts by master."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"{path}: no module {top}")
    body = found.group(1)
    ports = {}
    widths = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        for name in (name.strip() for name in names.split(",")):
            if not msb:
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            widths[name] = high - low + 1
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction
    masters = defaultdict(int)
    instances = set()
    for master, instance in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        masters[master] += 1
        instances.add(instance.lstrip("\\"))
    return {"ports": ports, "widths": widths, "masters": masters, "instances": instances}


def sdc_queries(path):
    """The patterns given to get_ports, get_clocks and get_pins, and the clocks created."""
    text = path.read_text()
    text = re.sub(r"(?m)^\s*#.*$", "", text)
    text = text.replace("\\\n", " ")
    queries = defaultdict(list)
    for command, argument in re.findall(r"\[\s*(get_ports|get_clocks|get_pins)\s+((?:\{[^}]*\}|[^\]])*)\]", text):
        argument = re.sub(r'-filter\s+("[^"]*"|\{[^}]*\}|\S+)', " ", argument)
        for word in argument.replace("{", " ").replace("}", " ").split():
            if not word.startswith(("-", "$")):
                queries[command].append(word)
    clocks = set(re.findall(r"create_clock\s+[^\n]*?-name\s+(\S+)", text))
    return queries, clocks


def sdc_pattern(pattern):
    """An SDC name pattern as a regular expression: * and ? are wild, and brackets are bus indices."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def gds_top_cells(path):
    """The structures that no other structure references."""
    defined = set()
    referenced = set()
    with path.open("rb") as handle:
        while True:
            header = handle.read(4)
            if len(header) < 4:
                break
            length, record = struct.unpack(">HH", header)
            if length < 4:
                break
            record_type = record >> 8
            if record_type in (0x06, 0x12):
                name = handle.read(length - 4).rstrip(b"\0").decode()
                (defined if record_type == 0x06 else referenced).add(name)
            elif record_type == 0x04:
                break
            else:
                handle.seek(length - 4, 1)
    return sorted(defined - referenced)


def read_pin_order(path):
    order = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        edge, rank, layer, x, y, name = line.split()
        order[name] = (edge, int(rank), layer, float(x), float(y))
    return order


def read_committed_pins(path):
    """The committed pin order table: edge, order, pin, layer, position along the edge."""
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    needed = {"edge", "order", "pin", "layer", "position_um"}
    if not needed <= set(reader.fieldnames or []):
        raise ValueError(f"{path}: columns {reader.fieldnames} lack {sorted(needed - set(reader.fieldnames or []))}")
    return {row["pin"]: (row["edge"], int(row["order"]), row["layer"], float(row["position_um"])) for row in reader}


# Checks

def check_manifest(findings, files):
    listed = {}
    for line in files["manifest"].read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 3 or fields[0] == "file":
            continue
        listed[fields[0]] = fields
    for key, path in files.items():
        if key == "manifest":
            continue
        entry = listed.get(path.name)
        if findings.check(entry is not None, f"manifest lacks {path.name}"):
            findings.check(entry[1] == str(path.stat().st_size) and entry[2] == sha256(path),
                           f"manifest's size or sha256 of {path.name} is not the file's")


def check_outline(findings, lef, die, top):
    findings.check(lef["name"] == top, f"LEF macro is {lef['name']}, not {top}")
    if not findings.check(die is not None and lef["size"] is not None, "no DEF die or no LEF size"):
        return
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"die {die_size[0]:.3f} x {die_size[1]:.3f} um, LEF macro {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um")
    findings.check(all(abs(a - b) < 0.0005 for a, b in zip(die_size, lef["size"])),
                   f"LEF size {lef['size']} differs from the DEF die {die_size}")
    findings.check(lef["origin"] == (0.0, 0.0) and die[:2] == (0.0, 0.0), "LEF or DEF origin is not 0 0")


def check_pins(findings, netlist, lef, liberty):
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    findings.check({pin["use"] for pin in supplies.values()} == {"POWER", "GROUND"},
                   f"LEF supply pins are {sorted(supplies)}")
    for name, pin in lef["pins"].items():
        allowed = SUPPLY_PIN_LAYERS if name in supplies else SIGNAL_PIN_LAYERS
        layers = {layer for layer, _ in pin["shapes"]}
        findings.check(layers and layers <= allowed, f"LEF pin {name} is on {sorted(layers)}")

    reference = netlist["ports"]
    widths, gaps = bus_widths(reference)
    findings.check(not gaps, f"netlist buses with gaps: {gaps}")
    findings.check(widths == netlist["widths"], "netlist bus widths differ from their bits")
    directions = defaultdict(int)
    for direction in reference.values():
        directions[direction] += 1
    print(f"netlist: {len(reference)} port bits in {len(widths)} buses and "
          f"{len(reference) - sum(widths.values())} scalars, " + ", ".join(f"{count} {kind}s" for kind, count in sorted(directions.items())))

    views = {"lef": {name: pin["direction"] for name, pin in lef["pins"].items() if name not in supplies}}
    views.update({f"lib_{corner}": view["pins"] for corner, view in liberty.items()})
    for name, pins in views.items():
        missing = sorted(set(reference) - set(pins))
        extra = sorted(set(pins) - set(reference))
        turned = sorted(pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin])
        findings.check(not missing, f"{name} lacks {len(missing)} ports, such as {missing[:5]}")
        findings.check(not extra, f"{name} has {len(extra)} pins that the netlist lacks, such as {extra[:5]}")
        findings.check(not turned, f"{name} gives {len(turned)} pins another direction, such as "
                       f"{[(pin, pins[pin], reference[pin]) for pin in turned[:5]]}")
        view_widths, view_gaps = bus_widths(pins)
        differ = sorted(base for base in set(widths) | set(view_widths) if widths.get(base) != view_widths.get(base))
        findings.check(not view_gaps, f"{name} buses with gaps: {view_gaps}")
        findings.check(not differ, f"{name} bus widths differ for {differ[:5]}")
        print(f"{name}: {len(pins)} pins in {len(view_widths)} buses")
    for corner, view in liberty.items():
        wrong = sorted(base for base, width in view["declared_widths"].items() if width != widths.get(base))
        findings.check(not wrong, f"lib_{corner} bus types disagree with the netlist for {wrong[:5]}")


def check_arcs(findings, liberty, sample_count):
    slow = liberty["ss"]
    fast = liberty["ff"]
    only_slow = sorted(set(slow["arcs"]) - set(fast["arcs"]))
    only_fast = sorted(set(fast["arcs"]) - set(slow["arcs"]))
    findings.check(not only_slow, f"{len(only_slow)} arcs only in SS, such as {only_slow[:3]}")
    findings.check(not only_fast, f"{len(only_fast)} arcs only in FF, such as {only_fast[:3]}")
    kinds = defaultdict(int)
    for key in slow["arcs"]:
        kinds[key[2]] += 1
    print(f"arcs: {len(slow['arcs'])} in SS, {len(fast['arcs'])} in FF; "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    compared = []
    for key in sorted(set(slow["arcs"]) & set(fast["arcs"])):
        for table in DELAY_TABLES:
            if table in slow["arcs"][key] and table in fast["arcs"][key]:
                compared.append((key, table,
                                 table_value(slow["arcs"][key][table], slow["templates"], SAMPLE_POINT),
                                 table_value(fast["arcs"][key][table], fast["templates"], SAMPLE_POINT)))
    if not findings.check(compared, "no delay arcs to compare"):
        return
    not_faster = [entry for entry in compared if entry[3] >= entry[2]]
    findings.check(not not_faster, f"{len(not_faster)} of {len(compared)} FF delays are not below SS, such as "
                   f"{[(key[1], key[0], table, ss, ff) for key, table, ss, ff in not_faster[:3]]}")
    ratios = sorted(ff / ss for _, _, ss, ff in compared if ss > 0)
    print(f"delays at {SAMPLE_POINT['slew']:g} ps and {SAMPLE_POINT['load']:g} fF: {len(compared)} compared, "
          f"FF/SS from {ratios[0]:.3f} to {ratios[-1]:.3f}, median {ratios[len(ratios) // 2]:.3f}")
    step = max(1, len(compared) // sample_count)
    for key, table, ss, ff in compared[::step][:sample_count]:
        print(f"  {key[1] or '-'} to {key[0]}, {key[2]} {key[4]} {table}: SS {ss:.1f} ps, FF {ff:.1f} ps")


def check_constraints(findings, sdc, netlist):
    queries, clocks = sdc_queries(sdc)
    for pattern in queries["get_ports"]:
        matcher = sdc_pattern(pattern)
        findings.check(any(matcher.fullmatch(port) for port in netlist["ports"]),
                       f"SDC port pattern {pattern} matches no port")
    for pattern in queries["get_clocks"]:
        matcher = sdc_pattern(pattern)
        findings.check(any(matcher.fullmatch(clock) for clock in clocks), f"SDC clock pattern {pattern} matches no clock")
    for pattern in queries["get_pins"]:
        matcher = sdc_pattern(pattern.rsplit("/", 1)[0])
        findings.check(any(matcher.fullmatch(name) for name in netlist["instances"]),
                       f"SDC pin pattern {pattern} matches no instance")
    print(f"SDC: {len(queries['get_ports'])} port patterns, {len(queries['get_pins'])} pin patterns, "
          f"clocks {', '.join(sorted(clocks))}")


def check_pin_order(findings, order, netlist, lef, planned, committed):
    findings.check(set(order) == set(netlist["ports"]), "pin order and netlist name different pins")
    for name, (edge, rank, layer, x, y) in order.items():
        shapes = lef["pins"].get(name, {}).get("shapes", [])
        inside = [box for box_layer, box in shapes
                  if box_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        findings.check(inside, f"pin order puts {name} at {x} {y} on {layer}, off its LEF shape")
    ranks = defaultdict(list)
    for edge, rank, _, _, _ in order.values():
        ranks[edge].append(rank)
    findings.check(all(sorted(found) == list(range(1, len(found) + 1)) for found in ranks.values()),
                   "pin order ranks do not run from 1 to N on each edge")
    print("pin order: " + ", ".join(f"{edge} {len(found)}" for edge, found in sorted(ranks.items())))

    # The committed table, planned by the floorplan code, against the built order
    differ = []
    for name in sorted(set(order) | set(committed)):
        if name not in order or name not in committed:
            differ.append(f"{name} only in the {'committed table' if name in committed else 'built order'}")
            continue
        edge, rank, layer, x, y = order[name]
        position = x if edge in ("south", "north") else y
        planned_edge, planned_rank, planned_layer, planned_position = committed[name]
        if (edge, rank, layer) != (planned_edge, planned_rank, planned_layer) or abs(position - planned_position) > 0.0005:
            differ.append(f"{name} built {edge} {rank} {layer} {position:.3f}, "
                          f"committed {planned_edge} {planned_rank} {planned_layer} {planned_position:.3f}")
    findings.check(not differ, f"{len(differ)} pins differ from the committed pin order")
    print(f"pin order against the committed table: {len(committed)} pins, {len(differ)} differ")
    for line in differ[:10]:
        print(f"  {line}")

    # Informative only: the floorplan's plan against where the pins ended up
    if planned is None:
        return
    moved = []
    for name, (edge, _, layer, _, _) in read_pin_order(planned).items():
        placed = order.get(name, (None, None, None))
        if (placed[0], placed[2]) != (edge, layer):
            moved.append(f"{name} planned {edge} {layer}, placed {placed[0]} {placed[2]}")
    print(f"pins away from the floorplan's edge or layer: {len(moved)}")
    for line in moved[:10]:
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the block's final DEF")
    parser.add_argument("--top", default="catmint_fru")
    parser.add_argument("--planned-pins", type=Path, help="the floorplan's pin order, to list pins that moved")
    parser.add_argument("--committed-pins", required=True, type=Path, help="the committed pin order table")
    parser.add_argument("--arcs", type=int, default=8, help="number of compared delays to print")
    args = parser.parse_args()
    findings = Findings()

    files = {key: args.dir / pattern.format(top=args.top) for key, pattern in VIEWS.items()}
    for path in [*files.values(), args.def_file]:
        if findings.check(path.is_file() and path.stat().st_size > 0, f"{path} is missing or empty"):
            print(f"{path}: {path.stat().st_size} bytes")
    if findings.failures:
        print(f"handoff: {len(findings.failures)} failures")
        return 1

    check_manifest(findings, files)
    lef = read_lef(files["lef"])
    check_outline(findings, lef, read_def_die(args.def_file), args.top)
    netlist = netlist_view(files["netlist"], args.top)
    liberty = {corner: liberty_view(files[f"lib_{corner}"], args.top) for corner in ("ss", "ff")}
    check_pins(findings, netlist, lef, liberty)
    check_arcs(findings, liberty, args.arcs)
    check_constraints(findings, files["sdc"], netlist)

    physical = {master: count for master, count in netlist["masters"].items() if PHYSICAL_CELLS.match(master)}
    findings.check(not physical, f"netlist holds physical-only cells {physical}")
    print(f"netlist: {sum(netlist['masters'].values())} instances of {len(netlist['masters'])} masters")

    planned = args.planned_pins if args.planned_pins and args.planned_pins.is_file() else None
    committed = {}
    if findings.check(args.committed_pins.is_file(), f"{args.committed_pins} is missing"):
        committed = read_committed_pins(args.committed_pins)
    check_pin_order(findings, read_pin_order(files["pin_order"]), netlist, lef, planned, committed)

    for corner in ("ss", "ff"):
        with files[f"spef_{corner}"].open() as handle:
            design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', handle.read(4096), re.M)
        name = design.group(1) if design else None
        findings.check(name == args.top, f"{corner.upper()} SPEF names design {name}")
        print(f"{corner.upper()} SPEF design {name}")
    tops = gds_top_cells(files["gds"])
    findings.check(tops == [args.top], f"GDS top cells are {tops}")
    print(f"GDS top cells {', '.join(tops)}")

    if findings.failures:
        print(f"handoff: {len(findings.failures)} failures")
        return 1
    print("handoff: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
