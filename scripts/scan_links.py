#!/usr/bin/env python3
"""Scan links between flops behind different clock gates, and the scan wire length of each chain."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")
# Cells that pass a clock or a scan bit on from A to Y
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPEATER_DEPTH = 16


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    """{master: (width, height)} in microns."""
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
            elif master and words[:2] == ["END", master]:
                master = None
    return sizes


def def_statements(path):
    """Yields (section, text) for each statement of COMPONENTS, PINS and NETS.

    Routed wiring is dropped as it is read, since only a net's connections are needed and a
    routed DEF is too large to hold whole."""
    section = None
    parts = []
    wiring = False
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    yield "UNITS", line
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[0] == "-":
                parts = []
                wiring = False
            if not wiring:
                text = line
                if section == "NETS" and "+" in line.split(";")[0]:
                    text = line[:line.index("+")]
                    wiring = True
                parts.append(text)
            if line.rstrip().endswith(";"):
                yield section, " ".join(" ".join(parts).split())
                parts = []
                wiring = False


def orient_offset(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def(path):
    units = None
    components = {}
    pins = {}
    nets = {}
    for section, text in def_statements(path):
        if section == "UNITS":
            units = float(text.split()[3])
        elif section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+)(?: .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", text)
            if not found:
                sys.exit(f"scan_links: unreadable component in the DEF: {text[:100]}")
            name, master, x, y, orient = found.groups()
            place = None if x is None else (int(x), int(y), orient)
            components[unescape(name)] = (master, place)
        elif section == "PINS":
            name = unescape(text.split()[1])
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            shape = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if place and shape:
                x0, y0, x1, y1 = (int(value) for value in shape.groups())
                dx, dy = orient_offset((x0 + x1) / 2, (y0 + y1) / 2, place.group(3))
                pins[name] = (int(place.group(1)) + dx, int(place.group(2)) + dy)
            else:
                pins[name] = None
        elif section == "NETS":
            name = unescape(text.split()[1])
            nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
    if units is None:
        sys.exit("scan_links: the DEF has no UNITS line")
    return units, components, pins, nets


class Netlist:
    def __init__(self, components, nets):
        self.components = components
        self.nets = nets
        self.net_of = defaultdict(dict)
        self.port_net = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[inst][pin] = net

    def master(self, inst):
        return self.components[inst][0]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if inst == "PIN" or pin not in OUTPUT_PINS]

    def is_repeater(self, inst, pin):
        return inst != "PIN" and pin == "A" and REPEATER.match(self.master(inst)) is not None


def gate_groups(netlist, clocks):
    """Clock and gate group of every flop clock pin reached from the clock ports.

    A flop's group is the innermost clock gate whose GCLK reaches it through buffers and
    inverters, or the clock port for an ungated flop."""
    group = {}
    domain = {}
    repeaters = Counter()
    other_loads = []
    problems = []
    for clock in clocks:
        start = netlist.port_net.get(clock)
        if start is None:
            problems.append(f"the DEF has no net on the clock port {clock}")
            continue
        pending = [(start, clock)]
        seen = {start}
        while pending:
            net, gate = pending.pop()
            for inst, pin in netlist.loads(net):
                if inst == "PIN":
                    continue
                master = netlist.master(inst)
                if SCAN_FLOP.match(master) and pin == "CLK":
                    if inst in group and group[inst] != gate:
                        problems.append(f"{inst} is clocked both from {group[inst]} and from {gate}")
                    group[inst] = gate
                    domain[inst] = clock
                    continue
                if CLOCK_GATE.match(master) and pin == "CLK":
                    following = (netlist.net_of[inst].get("GCLK"), inst)
                    repeaters["gate" if gate == clock else "gate behind a gate"] += 1
                elif netlist.is_repeater(inst, pin):
                    following = (netlist.net_of[inst].get("Y"), gate)
                    repeaters["behind a gate" if gate != clock else "ahead of the gates"] += 1
                else:
                    other_loads.append(f"{inst}/{pin} ({master})")
                    continue
                if following[0] is not None and following[0] not in seen:
                    seen.add(following[0])
                    pending.append(following)
    return group, domain, repeaters, other_loads, problems


def next_stops(netlist, net):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    stops = []
    frontier = [net]
    reached = {net}
    for _ in range(REPEATER_DEPTH):
        following = []
        for current in frontier:
            for inst, pin in netlist.loads(current):
                if inst == "PIN" or pin == "SI":
                    stops.append((inst, pin))
                elif netlist.is_repeater(inst, pin):
                    output = netlist.net_of[inst].get("Y")
                    if output and output not in reached:
                        reached.add(output)
                        following.append(output)
        frontier = following
    return stops


def read_chains(path, problems):
    chains = defaultdict(list)
    clocks = {}
    finished = set()
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            problems.append(f"line {number} of the chain list is not 'chain, clock, position, flop': {line!r}")
            continue
        chain, clock, position, flop = int(fields[0]), fields[1], int(fields[2]), fields[3]
        if chain != current:
            if chain in finished:
                problems.append(f"line {number}: chain {chain} resumes after other chains")
            if current is not None:
                finished.add(current)
            current = chain
        if position != len(chains[chain]):
            problems.append(f"line {number}: chain {chain} has position {position} where {len(chains[chain])} is due")
        if clocks.setdefault(chain, clock) != clock:
            problems.append(f"line {number}: chain {chain} changes clock from {clocks[chain]} to {clock}")
        chains[chain].append(flop)
    if not chains:
        problems.append("the chain list names no flops")
    return chains, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed design")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes, once a file")
    args = parser.parse_args()

    problems = []
    chains, chain_clocks = read_chains(args.chains, problems)
    sizes = lef_sizes(args.lef)
    units, components, pins, nets = read_def(args.def_file)
    netlist = Netlist(components, nets)
    clocks = sorted(set(chain_clocks.values()))
    group, domain, repeaters, other_loads, clock_problems = gate_groups(netlist, clocks)
    problems += clock_problems

    def centre(inst):
        master, place = components[inst]
        if place is None:
            problems.append(f"{inst} is not placed")
            return None
        if master not in sizes:
            problems.append(f"no LEF gives the size of {master}")
            return None
        x, y, orient = place
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / units + width / 2, y / units + height / 2)

    def port_centre(port):
        if pins.get(port) is None:
            problems.append(f"the DEF has no placed port {port}")
            return None
        return (pins[port][0] / units, pins[port][1] / units)

    rows = []
    listed = set()
    for chain in sorted(chains):
        flops = chains[chain]
        clock = chain_clocks[chain]
        missing = [flop for flop in flops if flop not in components]
        if missing:
            problems.append(f"chain {chain}: {len(missing)} of its flops are missing from the DEF, such as {missing[0]}")
            continue
        listed.update(flops)

        # the chain as the DEF wires it, port to port
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        names = [scan_in] + flops + [scan_out]
        stops = [("PIN", scan_in)] + [(flop, "SI") for flop in flops] + [("PIN", scan_out)]
        broken = None
        for index in range(len(stops) - 1):
            inst = stops[index][0]
            net = netlist.port_net.get(scan_in) if inst == "PIN" else netlist.net_of[inst].get("QN")
            if stops[index + 1] not in (next_stops(netlist, net) if net else []):
                broken = f"{names[index]} does not drive {names[index + 1]}"
                break
        if broken:
            problems.append(f"chain {chain} is out of order with the DEF: {broken}")
            continue

        wrong_clock = [flop for flop in flops if domain.get(flop) != clock]
        if wrong_clock:
            problems.append(f"chain {chain}: {len(wrong_clock)} flops are not clocked by {clock}, such as {wrong_clock[0]}")
            continue

        points = [port_centre(scan_in)] + [centre(flop) for flop in flops] + [port_centre(scan_out)]
        if None in points:
            continue
        steps = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
        across = sum(1 for a, b in zip(flops, flops[1:]) if group[a] != group[b])
        groups = len({group[flop] for flop in flops})
        rows.append((chain, clock, len(flops), groups, across, sum(steps), steps[0] + steps[-1]))

    scan_flops = {name for name, (master, _) in components.items() if SCAN_FLOP.match(master)}
    if scan_flops - listed and not problems:
        problems.append(f"{len(scan_flops - listed)} scan flops are on no chain, such as {sorted(scan_flops - listed)[0]}")

    if problems:
        problems = list(dict.fromkeys(problems))
        for problem in problems[:20]:
            print(f"scan_links: {problem}")
        print(f"scan_links: FAIL, {len(problems)} problems")
        return 1

    # A chain cannot have fewer links across gates than the gate groups among its flops, less one.
    print(f"{'chain':>5}  {'clock':9}  {'flops':>5}  {'gate groups':>11}  {'links across gates':>18}  "
          f"{'wire (um)':>10}  {'port links (um)':>15}")
    for chain, clock, count, groups, across, wire, ends in rows:
        print(f"{chain:>5}  {clock:9}  {count:>5}  {groups:>11}  {across:>18}  {wire:>10.1f}  {ends:>15.1f}")
    print()
    print(f"{'clock':9}  {'chains':>6}  {'flops':>6}  {'links':>6}  {'across gates':>12}  {'lower bound':>11}  {'wire (um)':>10}")
    for clock in clocks + ["all"]:
        mine = [row for row in rows if clock in ("all", row[1])]
        flops = sum(row[2] for row in mine)
        print(f"{clock:9}  {len(mine):>6}  {flops:>6}  {flops - len(mine):>6}  {sum(row[4] for row in mine):>12}  "
              f"{sum(row[3] - 1 for row in mine):>11}  {sum(row[5] for row in mine):>10.1f}")
    gates = {inst for inst, (master, _) in components.items() if CLOCK_GATE.match(master)}
    print()
    print(f"clock tree: {len(gates)} clock gates, {len(set(group.values()) - set(clocks))} of them with scan flops; "
          f"buffers and inverters {repeaters['ahead of the gates']} ahead of the gates, "
          f"{repeaters['behind a gate']} behind a gate; {repeaters['gate behind a gate']} gates behind a gate")
    if other_loads:
        print(f"clock tree: {len(other_loads)} other clock loads, such as {other_loads[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
