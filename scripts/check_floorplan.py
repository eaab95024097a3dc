#!/usr/bin/env python3
"""Holds the placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

UTILIZATION_TARGET = 0.53
UTILIZATION_TOLERANCE = 0.02
MIDDLE_TOLERANCE = 0.02
KEEP_OUT_SHARE = 0.02
ROW_HEIGHT = 0.27
CHAINS = {chain: "core_clk" for chain in range(16)} | {16: "ring_clk"}

PIN_RULES = [
    (r"^(in_|core_clk$|core_rst_n$)", "west", {"M4", "M6"}),
    (r"^out_", "east", {"M4", "M6"}),
    (r"^(ring_|scan_)", "south", {"M5"}),
    (r"^(VDD|VSS)$", "supply", {"M9"}),
]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
POWER_ONLY_LAYERS = {"M8", "M9"}

# DEF orientations: where the west edge of the master ends up
WEST_EDGE_GOES = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def statements(text, section):
    """The ';'-ended statements of one DEF section."""
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return []
    return [" ".join(item.split()) for item in found.group(1).split(";") if item.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {},
              "signal_layers": defaultdict(set), "supply_layers": defaultdict(set)}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    rows = [tuple(int(value) for value in found.groups())
            for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    design["core"] = (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
                      max(row[0] + row[2] * row[3] for row in rows) / units,
                      max(row[1] for row in rows) / units + ROW_HEIGHT)
    design["rows"] = [(row[0] / units, row[1] / units, (row[0] + row[2] * row[3]) / units,
                       row[1] / units + ROW_HEIGHT) for row in rows]

    for item in statements(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        else:
            found = re.match(r"- (\S+) (\S+)", item)
            design["components"][unescape(found.group(1))] = {"master": found.group(2), "status": "UNPLACED"}

    for item in statements(text, "PINS"):
        name = unescape(re.match(r"- (\S+)", item).group(1))
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item)
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            if place:
                px, py = int(place.group(1)), int(place.group(2))
                shapes.append((layer, (px + int(x0)) / units, (py + int(y0)) / units,
                               (px + int(x1)) / units, (py + int(y1)) / units))
        design["pins"][name] = shapes

    for item in statements(text, "NETS"):
        name = unescape(re.match(r"- (\S+)", item).group(1))
        # connections come before the first '+'; a routed net's wiring points follow it
        connections = item.split(" + ", 1)[0]
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", item):
            design["signal_layers"][layer].add(name)

    for item in statements(text, "SPECIALNETS"):
        name = unescape(re.match(r"- (\S+)", item).group(1))
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", item):
            design["supply_layers"][layer].add(name)
    return design


def make_variables(config, flow_build, names):
    rule = "show: ; @" + " ".join(f"echo '{name}='$({name});" for name in names)
    output = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, f"FLOW_BUILD={flow_build}",
                             "--eval", rule, "show"],
                            capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in output.splitlines() if "=" in line)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, misses, figure=""):
        if misses:
            self.failed += 1
            print(f"FAIL {name}: {len(misses)} misses, such as:")
            for miss in misses[:8]:
                print(f"     {miss}")
        else:
            self.passed += 1
            print(f"ok   {name} {figure}".rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan-def", help="the design at the floorplan, for the utilization")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--flow-build", required=True, help="the layout's build folder, as the flow is given it")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch")
    parser.add_argument("--platform", required=True, help="the flow's asap7 platform folder")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_*.lef")) + [
        platform / f"lef/{master}.lef" for master in floorplan.MACRO_ROLES]
    sizes = floorplan.read_lef_sizes(lefs)
    design = read_def(args.def_file)
    settings = make_variables(args.config, Path(args.flow_build).resolve(), ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                                            "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
    report = Report()
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core_x0, core_y0, core_x1, core_y1 = design["core"]
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # utilization at the floorplan
    source = read_def(args.floorplan_def) if args.floorplan_def else design
    used = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
               for item in source["components"].values() if item["master"] in sizes)
    utilization = used / core_area
    misses = []
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        misses.append(f"{100 * utilization:.1f}% against {100 * UTILIZATION_TARGET:.0f}%")
    report.check("utilization", misses, f"{100 * utilization:.1f}%")

    # outline
    misses = []
    ratio = (die_y1 - die_y0) / (die_x1 - die_x0)
    if abs(ratio - floorplan.ASPECT) > 0.01:
        misses.append(f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um is {ratio:.3f}:1")
    report.check("outline", misses, f"{die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um")

    # macros: inside the core, apart, on the M4 track grid, pins facing a channel, as planned
    macros = {name: item for name, item in design["components"].items()
              if item["master"] in floorplan.MACRO_ROLES}
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    boxes = {}
    misses = []
    for name, item in macros.items():
        width, height = sizes[item["master"]]
        box = (item["x"], item["y"], item["x"] + width, item["y"] + height)
        boxes[name] = box
        if item["status"] not in ("FIXED", "COVER"):
            misses.append(f"{name} is {item['status']}")
        if box[0] < core_x0 - 1e-6 or box[1] < core_y0 - 1e-6 or box[2] > core_x1 + 1e-6 or box[3] > core_y1 + 1e-6:
            misses.append(f"{name} leaves the core")
        if round(item["y"] * 1000) % round(floorplan.MACRO_Y_STEP * 1000):
            misses.append(f"{name} at y {item['y']:.3f} puts its pins off the M4 tracks")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                misses.append(f"{first} overlaps {second}")
    report.check("macros legal", misses, f"{len(macros)} macros")

    misses = []
    roles = floorplan.assign_macro_roles([(item["master"], name) for name, item in macros.items()])
    expected = {}
    for role in floorplan.COLUMN_A:
        expected[roles[role][0]] = "MY"
    for west_role, east_role in floorplan.BANK_PAIRS:
        expected[roles[west_role][0]] = "R0"
        expected[roles[east_role][0]] = "MY"
    for name, item in macros.items():
        if item["orient"] != DEF_ORIENT[expected[name]]:
            misses.append(f"{name} is {item['orient']}, planned {DEF_ORIENT[expected[name]]}")
        side = WEST_EDGE_GOES.get(item["orient"])
        x0, y0, x1, y1 = boxes[name]
        edge = x0 if side == "west" else x1
        if side == "west" and edge - core_x0 < halo_x or side == "east" and core_x1 - edge < halo_x:
            misses.append(f"{name} faces the core edge with its pins")
        for other, box in boxes.items():
            if other == name or box[1] >= y1 or box[3] <= y0:
                continue
            gap = edge - box[2] if side == "west" else box[0] - edge
            if 0 - 1e-6 <= gap < halo_x:
                misses.append(f"{name} faces {other} with its pins")
    report.check("macro orientation", misses)

    # Keep-outs: no row and no fixed cell inside a macro or its halo. Global placement is not
    # legal yet, so a small share of cell centres may still lie there. After legalization none may.
    def in_keep_out(x, y):
        return next((macro for macro, box in boxes.items()
                     if box[0] - halo_x < x < box[2] + halo_x and box[1] - halo_y < y < box[3] + halo_y), None)

    misses = []
    for x0, y0, x1, y1 in design["rows"]:
        for macro, box in boxes.items():
            if x0 < box[2] + halo_x - 1e-6 and box[0] - halo_x + 1e-6 < x1 and \
                    y0 < box[3] + halo_y - 1e-6 and box[1] - halo_y + 1e-6 < y1:
                misses.append(f"row at ({x0:.2f}, {y0:.2f}) enters the keep-out of {macro}")
    row_heights = {round(y0, 3) for x0, y0, x1, y1 in design["rows"]}
    placed = 0
    stray = []
    legal = True
    for name, item in design["components"].items():
        if item["master"] in floorplan.MACRO_ROLES or item["master"] not in sizes or "x" not in item:
            continue
        width, height = sizes[item["master"]]
        macro = in_keep_out(item["x"] + width / 2, item["y"] + height / 2)
        if item["status"] == "FIXED" and macro:
            misses.append(f"{name} ({item['master']}) is fixed in the keep-out of {macro}")
        elif item["status"] == "PLACED":
            placed += 1
            legal = legal and round(item["y"], 3) in row_heights
            if macro:
                stray.append(f"{name} ({item['master']}) at {item['x']:.2f} {item['y']:.2f} in the keep-out of {macro}")
    share = len(stray) / max(placed, 1)
    if legal or share > KEEP_OUT_SHARE:
        misses.extend(stray)
    stage = "legalized" if legal else "global"
    report.check("macro keep-outs", misses,
                 f"halo {halo_x} x {halo_y} um, {stage} placement, {100 * share:.2f}% of cells inside")

    # pins on their edge and layer
    misses = []
    west_macros = [box for box in boxes.values() if box[0] - core_x0 < halo_x]
    for name, shapes in design["pins"].items():
        rule = next(((edge, layers) for pattern, edge, layers in PIN_RULES if re.match(pattern, name)), None)
        if rule is None:
            misses.append(f"{name} belongs to no edge")
            continue
        edge, layers = rule
        if not shapes:
            misses.append(f"{name} is not placed")
            continue
        for layer, x0, y0, x1, y1 in shapes:
            if layer not in layers:
                misses.append(f"{name} on {layer}, allowed {sorted(layers)}")
            touches = {"west": x0 <= die_x0 + 1e-6, "east": x1 >= die_x1 - 1e-6,
                       "south": y0 <= die_y0 + 1e-6, "supply": True}
            if not touches[edge]:
                misses.append(f"{name} at ({x0:.2f}, {y0:.2f}) is not on the {edge} edge")
            if edge == "west" and layer == "M4" and any(box[1] - halo_y < (y0 + y1) / 2 < box[3] + halo_y
                                                        for box in west_macros):
                misses.append(f"{name} on M4 behind a macro at y {(y0 + y1) / 2:.2f}")
    clock = design["pins"].get("core_clk", [])
    if clock:
        middle = (clock[0][2] + clock[0][4]) / 2
        if abs(middle - (die_y0 + die_y1) / 2) > MIDDLE_TOLERANCE * (die_y1 - die_y0):
            misses.append(f"core_clk at y {middle:.2f}, not at mid-height")
    report.check("pins", misses, f"{len(design['pins'])} pins")

    # layers
    misses = []
    if settings["MAX_ROUTING_LAYER"] != "M7":
        misses.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, planned M7")
    if settings["MIN_ROUTING_LAYER"] not in SIGNAL_LAYERS:
        misses.append(f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}")
    for layer, nets in design["signal_layers"].items():
        if layer not in SIGNAL_LAYERS:
            misses.append(f"signal nets on {layer}, such as {sorted(nets)[0]}")
    for layer in POWER_ONLY_LAYERS:
        nets = design["supply_layers"].get(layer, set())
        if not nets:
            misses.append(f"the grid has no straps on {layer}")
        if nets - {"VDD", "VSS"}:
            misses.append(f"{sorted(nets - {'VDD', 'VSS'})[0]} on {layer}")
    report.check("routing layers", misses, f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")

    # scan chains, traced in the DEF and compared with the chain list
    listed = defaultdict(list)
    clocks = {}
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, clock, position, flop = line.split("\t")
        listed[int(chain)].append(flop)
        clocks.setdefault(int(chain), set()).add(clock)

    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net

    def loads(net):
        return [(inst, pin) for inst, pin in design["nets"].get(net, [])
                if inst != "PIN" and pin not in OUTPUT_PINS]

    domain = {}
    for clock in set(CHAINS.values()):
        pending = [port_net.get(clock)]
        while pending:
            net = pending.pop()
            for inst, pin in loads(net):
                master = design["components"][inst]["master"]
                if re.match(r"SDF[HL]x", master) and pin == "CLK":
                    domain[inst] = clock
                elif re.match(r"ICG", master) and pin == "CLK":
                    pending.append(pins_of[inst].get("GCLK"))
                elif re.match(r"(BUF|HB|INV|CKINV)", master):
                    pending.append(pins_of[inst].get("Y"))

    misses = []
    scan_flops = {name for name, item in design["components"].items() if re.match(r"SDF[HL]x", item["master"])}
    on_chains = set()
    for chain, clock in CHAINS.items():
        traced = []
        net = port_net.get(f"scan_in[{chain}]")
        scan_out = ("PIN", f"scan_out[{chain}]")
        for _ in range(len(scan_flops) + 2):
            # timing repair may put buffers or inverter pairs between two links of a chain
            reached = {net}
            frontier = [net]
            shift = []
            for _depth in range(16):
                following = []
                for current in frontier:
                    for inst, pin in loads(current):
                        if pin == "SI":
                            shift.append(inst)
                        elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", design["components"][inst]["master"]):
                            output = pins_of[inst].get("Y")
                            if output and output not in reached:
                                reached.add(output)
                                following.append(output)
                frontier = following
            ending = [candidate for candidate in reached if scan_out in design["nets"].get(candidate, [])]
            if ending:
                net = ending[0]
                break
            if len(shift) != 1:
                break
            traced.append(shift[0])
            net = pins_of[shift[0]].get("QN")
        ends = scan_out in design["nets"].get(net, [])
        if not traced or not ends:
            misses.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        if traced != listed.get(chain):
            misses.append(f"chain {chain} differs from the chain list")
        domains = {domain.get(flop, "none") for flop in traced}
        if domains != {clock} or clocks.get(chain) != {clock}:
            misses.append(f"chain {chain} is clocked by {sorted(domains)}, planned {clock}")
        for end in (traced[0], traced[-1]):
            if re.search(r"(^|[./])stage1([^0-9A-Za-z]|$)", end):
                misses.append(f"chain {chain} starts or ends on the synchronizer stage {end}")
        on_chains.update(traced)
    if scan_flops - on_chains:
        misses.append(f"{len(scan_flops - on_chains)} scan flops on no chain, such as {sorted(scan_flops - on_chains)[0]}")
    if len(listed) != len(CHAINS):
        misses.append(f"the chain list has {len(listed)} chains")
    lengths = [len(listed[chain]) for chain in sorted(listed)]
    figure = f"{len(CHAINS)} chains, {len(on_chains)} flops, {min(lengths, default=0)} to {max(lengths, default=0)} a chain"
    report.check("scan chains", misses, figure)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
