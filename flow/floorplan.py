#!/usr/bin/env python3
"""Floorplan of catmint_fru: outline, SRAM columns and pins, from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Outline, fixed at RTL freeze: the frozen netlist's cell and macro area (35,970.6 um2) at 53%
# starting utilization in a 4:1 outline gives a die of 132.84 x 531.36 um.
FROZEN_DIE_WIDTH = 132.84

TARGET_UTILIZATION = 0.53
ASPECT = 4.0
CORE_MARGIN = 2.16
HALO = 2.0

# Column B is split between its second and third bank pair. Traffic that crosses the column
# then has all layers in the gap, not only M6 over the banks, and in three placements each the
# global-route overflow fell by about a quarter and the placed WNS improved.
BANK_GAP = 10.8

# Stacked SRAMs are kept apart. Abutted, the wire into the lowest read-data pin, 48 nm above a
# macro's bottom edge, ran into the obstruction of the macro below and left a short and a spacing
# violation at every stacked pair after detailed routing.
STACK_GAP = 0.96

# Share of the free width that goes to the centre channel. The east strip takes the rest.
CHANNEL_SHARE = 0.53

SITE_WIDTH = 0.054
DIE_STEP = 0.27

# The SRAM pins sit on the M4 tracks when a macro's y is a multiple of the M4 pitch.
MACRO_Y_STEP = 0.048

TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
PIN_LENGTH = 0.3

# Pins keep this far from the wide supply straps of the same layer.
STRAP_CLEARANCE = 0.12
CORNER_CLEARANCE = 3.0

SCAN_TWIN = [
    (re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFHx\1_\2"),
    (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFLx\1_\2"),
    (re.compile(r"^DFFHQx4_(ASAP7_75t_\w+)$"), r"SDFHx4_\1"),
]

MACRO_ROLES = {
    "fakeram7_64x256": [("timer_wheel", r"wheel|timer"), ("signature", r"signature")],
    "fakeram7_256x256": [("hole_list", r"hole"), ("address_pair", r"address")],
    "fakeram_256x128": [("context_record", r"record")]
    + [(f"bank_{index}", rf"bank_?\[?{index}(?!\d)") for index in range(8)],
}

COLUMN_A = ["timer_wheel", "signature", "address_pair", "hole_list", "context_record"]
BANK_PAIRS = [(f"bank_{2 * pair}", f"bank_{2 * pair + 1}") for pair in range(4)]

# Pin groups, in order along each run of the edge.
WEST_NORTH = [
    "in_desc_valid", "in_desc_ready", "in_desc_port", "in_desc_ipv6", "in_desc_more",
    "in_desc_offset", "in_desc_length", "in_desc_proto", "in_desc_ident", "in_desc_time",
    "in_desc_src", "in_desc_dst", "in_desc_",
]
WEST_SOUTH = ["core_rst_n", "in_pay_valid", "in_pay_ready", "in_pay_last", "in_pay_data", "in_pay_"]
EAST_NORTH = [
    "out_meta_dst", "out_meta_src", "out_meta_time", "out_meta_ident", "out_meta_length",
    "out_meta_proto", "out_meta_port", "out_meta_ipv6", "out_meta_reason", "out_meta_",
]
EAST_SOUTH = ["out_valid", "out_ready", "out_first", "out_last", "out_drop", "out_empty", "out_data", "out_"]
SOUTH_WEST = ["scan_en", "scan_chain", "scan_"]
SOUTH_EAST = ["ring_rst_n", "ring_clk", "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data", "ring_"]


def snap(value, step):
    return round(round(value / step) * step, 4)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_netlist(path, top, masters):
    """Ports of the top and every leaf instance, with hierarchical names."""
    modules = {}
    current = None
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        start = re.match(r"^\s*module\s+(\\\S+|\w+)", line)
        if start:
            current = {"ports": [], "instances": []}
            modules[start.group(1).lstrip("\\")] = current
            continue
        if current is None:
            continue
        if re.match(r"^\s*endmodule", line):
            current = None
            continue
        found = declaration.match(line)
        if found:
            msb = int(found.group(3)) if found.group(2) else None
            lsb = int(found.group(4)) if found.group(2) else None
            for name in found.group(5).split(","):
                current["ports"].append((name.strip(), found.group(1), msb, lsb))
            continue
        found = instance.match(line)
        if found and found.group(1) not in ("module", "assign", "input", "output", "wire"):
            current["instances"].append((found.group(1), found.group(2).lstrip("\\")))
    if top not in modules:
        sys.exit(f"floorplan: module {top} not found in {path}")

    leaves = []

    def walk(module, prefix):
        for master, name in modules[module]["instances"]:
            if master in masters:
                leaves.append((master, prefix + name))
            elif master in modules:
                walk(master, prefix + name + "/")
            else:
                sys.exit(f"floorplan: {master} ({prefix + name}) has no LEF and no module")

    walk(top, "")
    return modules[top]["ports"], leaves


def assign_macro_roles(macros):
    """Roles by name where the name says it, then the rest in natural order."""
    roles = {}
    for master, rules in MACRO_ROLES.items():
        names = sorted((name for kind, name in macros if kind == master), key=natural_key)
        if len(names) != len(rules):
            sys.exit(f"floorplan: expected {len(rules)} instances of {master}, found {len(names)}")
        free = list(names)
        open_roles = []
        for role, pattern in rules:
            matches = [name for name in free if re.search(pattern, name)]
            if len(matches) == 1:
                roles[role] = (matches[0], master)
                free.remove(matches[0])
            else:
                open_roles.append(role)
        for role, name in zip(open_roles, free):
            roles[role] = (name, master)
    return roles


def outline(total_area, die_width):
    if die_width is None:
        core_area = total_area / TARGET_UTILIZATION
        margin = CORE_MARGIN
        # core width w with die 4:1: w * (ASPECT * (w + 2m) - 2m) = core_area
        a = ASPECT
        b = 2 * margin * (ASPECT - 1)
        core_width = (-b + math.sqrt(b * b + 4 * a * core_area)) / (2 * a)
        die_width = snap(core_width + 2 * margin, DIE_STEP)
    die_height = round(die_width * ASPECT, 4)
    core = (CORE_MARGIN, CORE_MARGIN, round(die_width - CORE_MARGIN, 4), round(die_height - CORE_MARGIN, 4))
    return (die_width, die_height), core


def place_macros(roles, sizes, core):
    core_x0, core_y0, core_x1, core_y1 = core
    placements = []

    column_height = sum(sizes[roles[role][1]][1] for role in COLUMN_A) + (len(COLUMN_A) - 1) * STACK_GAP
    y = snap(core_y0 + (core_y1 - core_y0 + column_height) / 2, MACRO_Y_STEP)
    for index, role in enumerate(COLUMN_A):
        name, master = roles[role]
        width, height = sizes[master]
        if index > 0:
            y = round(y - STACK_GAP, 4)
        y = round(y - height, 4)
        placements.append({"role": role, "name": name, "master": master, "x": core_x0, "y": y,
                           "width": width, "height": height, "orient": "MY", "pins": "east"})

    column_a_width = sizes[roles["timer_wheel"][1]][0]
    bank_width, bank_height = sizes[roles["bank_0"][1]]
    free_width = core_x1 - core_x0 - column_a_width - 2 * bank_width
    if free_width < 4 * HALO + 20.0:
        sys.exit(f"floorplan: core is {core_x1 - core_x0:.2f} um wide, too narrow for two columns and channels")
    x_west = snap(core_x0 + column_a_width + CHANNEL_SHARE * free_width, SITE_WIDTH)
    x_east = round(x_west + bank_width, 4)

    column_height = len(BANK_PAIRS) * bank_height + BANK_GAP + (len(BANK_PAIRS) - 2) * STACK_GAP
    y = snap(core_y0 + (core_y1 - core_y0 + column_height) / 2, MACRO_Y_STEP)
    for index, (west_role, east_role) in enumerate(BANK_PAIRS):
        if index == len(BANK_PAIRS) // 2:
            y = round(y - BANK_GAP, 4)
        elif index > 0:
            y = round(y - STACK_GAP, 4)
        y = round(y - bank_height, 4)
        for role, x, orient, pins in ((west_role, x_west, "R0", "west"), (east_role, x_east, "MY", "east")):
            name, master = roles[role]
            placements.append({"role": role, "name": name, "master": master, "x": x, "y": y,
                               "width": bank_width, "height": bank_height, "orient": orient, "pins": pins})
    return placements


def strap_bands(pdn_path, core):
    """Keep-out intervals of the core grid's M5 and M6 straps, in die coordinates."""
    bands = {"M5": [], "M6": []}
    stripe = re.compile(r"add_pdn_stripe\s+-grid\s+core\s+-layer\s+(M5|M6)\s+(.*)")
    core_x0, core_y0, core_x1, core_y1 = core
    for line in Path(pdn_path).read_text().splitlines():
        found = stripe.match(line.strip())
        if not found:
            continue
        layer = found.group(1)
        options = dict(re.findall(r"-(\w+)\s+([\d.]+)", found.group(2)))
        width = float(options["width"])
        spacing = float(options["spacing"])
        pitch = float(options["pitch"])
        start, end = (core_x0, core_x1) if layer == "M5" else (core_y0, core_y1)
        centre = start + float(options.get("offset", 0.0))
        while centre < end:
            for strap in (centre, centre + width + spacing):
                bands[layer].append((strap - width / 2 - STRAP_CLEARANCE, strap + width / 2 + STRAP_CLEARANCE))
            centre += pitch
    return bands


def expand_ports(ports):
    bits = []
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits.append((name, name, direction))
        else:
            step = 1 if lsb <= msb else -1
            for index in range(lsb, msb + step, step):
                bits.append((f"{name}[{index}]", name, direction))
    return bits


def take_group(bits, order):
    """Pins of the ports named or prefixed in order, in that order; removed from bits."""
    chosen = []
    for key in order:
        if key == "scan_chain":
            chains = sorted({int(m.group(1)) for bit, _, _ in bits
                             for m in [re.match(r"scan_(?:in|out)\[(\d+)\]$", bit)] if m})
            for chain in chains:
                for bit in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                    if any(entry[0] == bit for entry in bits):
                        chosen.append(bit)
                        bits[:] = [entry for entry in bits if entry[0] != bit]
            continue
        exact = [entry for entry in bits if entry[1] == key]
        matched = exact if exact else [entry for entry in bits if key.endswith("_") and entry[1].startswith(key)]
        chosen.extend(entry[0] for entry in matched)
        bits[:] = [entry for entry in bits if entry not in matched]
    return chosen


class Edge:
    """Pin slots along one die edge, on track and clear of straps and of each other."""

    def __init__(self, name, coordinate, layers, bands):
        self.name = name
        self.coordinate = coordinate
        self.layers = layers
        self.bands = bands
        self.used = {layer: set() for layer in layers}

    def slot(self, position, layer):
        offset, pitch = TRACKS[layer]
        base = round((position - offset) / pitch)
        for step in range(0, 400):
            for track in (base + step, base - step):
                centre = offset + track * pitch
                if any(low <= centre <= high for low, high in self.bands.get(layer, [])):
                    continue
                if self.used[layer] & {track - 1, track, track + 1}:
                    continue
                self.used[layer].add(track)
                return round(centre, 4)
        sys.exit(f"floorplan: no free {layer} track near {position:.3f} on the {self.name} edge")


def spread(pins, start, end):
    """Even positions over [start, end], the first pin at start's end of the run."""
    step = (end - start) / max(len(pins), 1)
    return [(pin, start + (index + 0.5) * step) for index, pin in enumerate(pins)]


def place_pins(bits, die, core, placements, bands):
    die_width, die_height = die
    core_x0, core_y0, core_x1, core_y1 = core
    low_y = core_y0 + CORNER_CLEARANCE
    high_y = core_y1 - CORNER_CLEARANCE
    middle_y = snap((core_y0 + core_y1) / 2, TRACKS["M6"][1])

    column_a = [p for p in placements if p["role"] in COLUMN_A]
    column_a_low = min(p["y"] for p in column_a) - HALO - 1.0
    column_a_high = max(p["y"] + p["height"] for p in column_a) + HALO + 1.0

    remaining = list(bits)
    west_north = take_group(remaining, WEST_NORTH)
    west_south = take_group(remaining, WEST_SOUTH)
    clock = take_group(remaining, ["core_clk"])
    east_north = take_group(remaining, EAST_NORTH)
    east_south = take_group(remaining, EAST_SOUTH)
    south_west = take_group(remaining, SOUTH_WEST)
    south_east = take_group(remaining, SOUTH_EAST)
    if remaining:
        sys.exit("floorplan: no edge for " + ", ".join(entry[0] for entry in remaining[:10]))

    placed = []
    west = Edge("west", 0.0, ("M4", "M6"), bands)
    east = Edge("east", die_width, ("M4", "M6"), bands)
    south = Edge("south", 0.0, ("M5",), bands)

    for pin in clock:
        placed.append(("west", pin, "M6", 0.0, west.slot(middle_y, "M6")))

    # West: descriptor from the middle northwards, payload from the middle southwards.
    # M4 is blocked behind column A, so M4 pins are used only beyond its ends.
    runs = [(west_north, middle_y + 1.0, high_y), (west_south, middle_y - 1.0, low_y)]
    for pins, start, end in runs:
        for index, (pin, position) in enumerate(spread(pins, start, end)):
            layer = "M6"
            if not column_a_low <= position <= column_a_high and index % 2 == 0:
                layer = "M4"
            placed.append(("west", pin, layer, 0.0, west.slot(position, layer)))

    # East: metadata in the north half, control and data in the south half.
    for pins, start, end in [(east_north, middle_y, high_y), (east_south, middle_y, low_y)]:
        for index, (pin, position) in enumerate(spread(pins, start, end)):
            layer = "M4" if index % 2 == 0 else "M6"
            placed.append(("east", pin, layer, die_width, east.slot(position, layer)))

    # South: scan in the west half, ring in the east half.
    middle_x = (core_x0 + core_x1) / 2
    for pins, start, end in [(south_west, core_x0 + CORNER_CLEARANCE, middle_x - 1.0),
                             (south_east, middle_x + 1.0, core_x1 - CORNER_CLEARANCE)]:
        for pin, position in spread(pins, start, end):
            placed.append(("south", pin, "M5", south.slot(position, "M5"), 0.0))
    return placed


def write_tcl(path, source, die, core, utilization, placements, pins):
    lines = [
        f"# Generated by flow/floorplan.py from {source}",
        f"# die {die[0]:.3f} x {die[1]:.3f} um, core {core}, utilization {100 * utilization:.1f}%",
        "",
        "# column A, pins east",
    ]
    for item in placements:
        if item["role"] == "bank_0":
            lines += ["", "# column B, bank pairs back to back"]
        lines.append(f"place_macro -macro_name {{{item['name']}}} -location {{{item['x']:.3f} {item['y']:.3f}}}"
                     f" -orientation {item['orient']}")
    lines += ["", "# pins"]
    for edge, pin, layer, x, y in pins:
        width = PIN_WIDTH[layer]
        if edge == "south":
            size = f"{width} {PIN_LENGTH}"
            location = f"{x:.4f} {PIN_LENGTH / 2}"
        else:
            size = f"{PIN_LENGTH} {width}"
            centre = PIN_LENGTH / 2 if edge == "west" else x - PIN_LENGTH / 2
            location = f"{centre:.4f} {y:.4f}"
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{location}}}"
                     f" -pin_size {{{size}}} -force_to_die_boundary")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="catmint_fru")
    parser.add_argument("--platform", required=True, help="the flow's asap7 platform folder")
    parser.add_argument("--pdn", required=True, help="power grid script, for the strap positions")
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl, floorplan.mk and pin_order.txt")
    parser.add_argument("--die-width", type=float, default=FROZEN_DIE_WIDTH, help="die width in um")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_*.lef")) + [
        platform / f"lef/{master}.lef" for master in MACRO_ROLES]
    sizes = read_lef_sizes(lefs)
    ports, leaves = read_netlist(args.netlist, args.top, sizes)

    total_area = 0.0
    flops = 0
    macros = []
    for master, name in leaves:
        if master in MACRO_ROLES:
            macros.append((master, name))
        for pattern, twin in SCAN_TWIN:
            if pattern.match(master):
                master = pattern.sub(twin, master)
                flops += 1
                break
        width, height = sizes[master]
        total_area += width * height
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in macros)

    die, core = outline(total_area, args.die_width)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = total_area / core_area

    roles = assign_macro_roles(macros)
    placements = place_macros(roles, sizes, core)
    bands = strap_bands(args.pdn, core)
    pins = place_pins(expand_ports(ports), die, core, placements, bands)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(out / "floorplan.tcl", args.netlist, die, core, utilization, placements, pins)
    (out / "floorplan.mk").write_text(
        "# Generated by flow/floorplan.py\n"
        f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
        f"export MACRO_ROWS_HALO_X = {HALO}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO}\n")
    with open(out / "pin_order.txt", "w") as handle:
        handle.write("# Generated by flow/floorplan.py: edge, order along the edge, layer, x and y of the centre in um, pin\n")
        counters = {}
        for edge, pin, layer, x, y in pins:
            counters[edge] = counters.get(edge, 0) + 1
            handle.write(f"{edge}\t{counters[edge]}\t{layer}\t{x:.3f}\t{y:.3f}\t{pin}\n")
    summary = {
        "die_um": die, "core_um": core, "utilization": round(utilization, 4),
        "total_area_um2": round(total_area, 1), "macro_area_um2": round(macro_area, 1), "flops": flops,
        "halo_um": HALO, "macros": placements,
        "pins": {edge: sum(1 for item in pins if item[0] == edge) for edge in ("west", "east", "south")},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")

    print(f"floorplan: die {die[0]:.2f} x {die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    print(f"floorplan: {len(leaves)} instances, {flops} flops, cells and macros {total_area:.0f} um2"
          f" (macros {macro_area:.0f}), utilization {100 * utilization:.1f}%")
    for item in placements:
        print(f"floorplan: {item['role']:15s} {item['name']:34s} {item['orient']:3s}"
              f" x {item['x']:8.3f} y {item['y']:8.3f}")
    print("floorplan: pins " + ", ".join(f"{edge} {count}" for edge, count in summary["pins"].items()))


if __name__ == "__main__":
    main()
