#!/usr/bin/env python3
"""Standard cells of a flat catmint_fru netlist by RTL unit, with the SLVT share of each.

A synthesized netlist names only registers, clock gates and macros. A routed one also has the
layout tool's clock, hold and repair buffers under names of their own; with --routed, every
instance that no unit's prefix matches is placed by what it drives, as the unnamed gates are.
Physical-only cells (fill, decap, taps) are left out.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")

# Unit of a named instance, by the longest matching prefix of its hierarchical name
UNITS = [
    ("u_context.u_hash.", "hash"),
    ("u_context.u_holes.", "hole list"),
    ("u_context.", "context"),
    ("u_buffer.u_pages.", "buffer manager, page table"),
    ("u_buffer.", "buffer manager, other"),
    ("u_timer.", "timer wheel"),
    ("u_drain.", "drain"),
    ("u_ingress.", "ingress"),
    ("u_ring.", "register ring and registers"),
    ("u_regs.", "register ring and registers"),
    ("u_core_reset_sync.", "reset synchronizers"),
    ("u_ring_reset_sync.", "reset synchronizers"),
]

# Output ports count to the unit that drives them in the RTL
PORT_UNITS = [
    ("out_", "drain"),
    ("in_desc_ready", "ingress"),
    ("in_pay_ready", "ingress"),
    ("ring_out_", "register ring and registers"),
    ("scan_out", "scan"),
]


def unit_of(name, table):
    for prefix, unit in table:
        if name.startswith(prefix):
            return unit
    return None


def output_pins(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_instances(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            for net in nets.replace("{", " ").replace("}", " ").split(","):
                if net.strip():
                    pins.append((pin, net.strip()))
        instances.append((master, name.lstrip("\\"), pins))
    ports = re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M)
    return instances, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true")
    args = parser.parse_args()

    outputs = output_pins(args.lef)
    instances, ports = read_instances(args.netlist)
    instances = [entry for entry in instances if not PHYSICAL.match(entry[0])]
    missing = sorted({master for master, _, _ in instances if master not in outputs})
    if missing:
        sys.exit(f"unit_cells: no LEF for {missing[:5]}")

    driver = {}
    sinks = defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        for pin, net in pins:
            if pin in outputs[master]:
                driver[net] = index
            else:
                sinks[net].append(index)

    # Seeds: named instances (registers, clock gates, macros) and output ports
    owner = {}
    frontier = defaultdict(Counter)
    for index, (master, name, pins) in enumerate(instances):
        if re.fullmatch(r"_\d+_", name):
            continue
        unit = unit_of(name, UNITS)
        if unit is None and args.routed:
            continue
        if unit is None:
            sys.exit(f"unit_cells: no unit for {name}")
        owner[index] = unit
    for msb, lsb, port in ports:
        unit = unit_of(port, PORT_UNITS)
        if unit is None:
            sys.exit(f"unit_cells: no unit for port {port}")
        bits = [port] if not msb else [f"{port}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
        for bit in bits:
            if bit in driver and driver[bit] not in owner:
                frontier[driver[bit]][unit] += 1

    # Every other cell goes to the unit of the nearest seed that it drives, level by level
    for index, unit in owner.items():
        for pin, net in instances[index][2]:
            if pin not in outputs[instances[index][0]] and net in driver and driver[net] not in owner:
                frontier[driver[net]][unit] += 1
    levels = 0
    while frontier:
        levels += 1
        claimed = {}
        for index, votes in frontier.items():
            best = max(votes.values())
            claimed[index] = sorted(unit for unit, count in votes.items() if count == best)[0]
        owner.update(claimed)
        frontier = defaultdict(Counter)
        for index, unit in claimed.items():
            for pin, net in instances[index][2]:
                if pin not in outputs[instances[index][0]] and net in driver and driver[net] not in owner:
                    frontier[driver[net]][unit] += 1

    # Tally, with clock gates and macros apart
    rows = Counter()
    registers = Counter()
    slvt = Counter()
    for index, (master, name, pins) in enumerate(instances):
        unit = owner.get(index, "drives nothing")
        if master.startswith("fakeram"):
            rows["macros"] += 1
            continue
        if master.startswith("ICG"):
            rows["clock gates"] += 1
            continue
        rows[unit] += 1
        if master.endswith("_SL"):
            slvt[unit] += 1
        if master.startswith(("DFF", "SDF")):
            registers[unit] += 1
    cells = sum(count for row, count in rows.items() if row != "macros")
    print(f"instances {len(instances)}, standard cells {cells}, macros {rows['macros']}, levels {levels}")
    print(f"{'unit':32s} {'cells':>7s} {'registers':>9s} {'SLVT':>7s} {'SLVT %':>7s}")
    for row, count in sorted(rows.items(), key=lambda item: -item[1]):
        if row != "macros":
            print(f"{row:32s} {count:7d} {registers[row]:9d} {slvt[row]:7d} {100.0 * slvt[row] / count:7.1f}")
    total_slvt = sum(slvt.values())
    print(f"{'all standard cells':32s} {cells:7d} {sum(registers.values()):9d} {total_slvt:7d} {100.0 * total_slvt / cells:7.1f}")


if __name__ == "__main__":
    main()
