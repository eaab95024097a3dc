#!/usr/bin/env python3
"""Derive the approved ASAP7 cell list and its dont-use complement from the installed Liberty files."""

import argparse
import collections
import concurrent.futures
import gzip
import os
import re
import sys
from pathlib import Path

VT_TAGS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
VT_OF_SUFFIX = {suffix: vt for vt, suffix in VT_TAGS.items()}

# One pass over a Liberty text picks out the groups and attributes that classify a cell.
TOKEN = re.compile(r'^[ \t]*(?:(cell|pin|bus)[ \t]*\([ \t]*"?([\w$]+)"?[ \t]*\)'
                   r'|(ff|latch|ff_bank|latch_bank)[ \t]*\('
                   r'|(direction|clock_gating_integrated_cell)[ \t]*:[ \t]*"?([^";\n]*))', re.M)

# Inverting AND-OR and OR-AND families of the kit, simple and compound.
AOI_OAI = re.compile(r"^(AOI|OAI|A2O1A1I|A2O1A1O1I|O2A1O1I)\d*")

# Liberty marks no buffer as a clock buffer, so we go by the kit's naming. The kit draws its
# clock-tree buffers as the balanced BUFx<n>f cells and its clock inverters as CKINVDC*.
CLOCK_BUFFER = re.compile(r"^(BUFx\d+f|CKINV\w*?)_ASAP7_")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def cells_of(path):
    """Return {name: (inputs, outputs, flop, latch, clock_gate)} for the cells of one Liberty file."""
    cells = {}
    name, pin = None, None
    for match in TOKEN.finditer(read_text(path)):
        group, label, storage, attribute, value = match.groups()
        if group == "cell":
            name, pin = label, None
            cells[name] = {"inputs": 0, "outputs": 0, "flop": False, "latch": False, "clock_gate": False}
        elif name is None:
            continue
        elif group:
            pin = label
        elif storage:
            cells[name]["flop" if storage.startswith("ff") else "latch"] = True
        elif attribute == "clock_gating_integrated_cell":
            cells[name]["clock_gate"] = True
        elif attribute == "direction" and pin is not None:
            direction = value.strip()
            if direction in ("input", "output"):
                cells[name][direction + "s"] += 1
            pin = None
    return path, {cell: tuple(fields.values()) for cell, fields in cells.items()}


def vt_of_file(path):
    match = re.search(r"_(RVT|LVT|SLVT|SRAM)_", path.name)
    return match.group(1) if match else None


def vt_of_cell(name):
    match = re.search(r"_ASAP7_75t_(\w+)$", name)
    return VT_OF_SUFFIX.get(match.group(1)) if match else None


def removal_reason(name, vt, shape):
    inputs, _, flop, latch, clock_gate = shape
    if "xp33" in name:
        return "xp33 drive"
    if AOI_OAI.match(name) and inputs > 6:
        return f"AOI/OAI with {inputs} inputs"
    if latch and not clock_gate:
        return "latch"
    if vt == "SLVT" and flop:
        return "SLVT flop"
    if vt == "SLVT" and clock_gate:
        return "SLVT clock gate"
    if vt == "SLVT" and CLOCK_BUFFER.match(name):
        return "SLVT clock buffer"
    return None


def main():
    default_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", type=Path, default=default_dir, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--out-dir", type=Path, default=Path("build/cells"))
    args = parser.parse_args()

    if not args.lib_dir.is_dir():
        sys.exit(f"approved_cells: no Liberty folder at {args.lib_dir}")
    files = sorted(path for path in args.lib_dir.iterdir()
                   if path.name.startswith("asap7sc7p5t_") and re.search(r"\.lib(\.gz)?$", path.name))
    tagged = collections.defaultdict(list)
    for path in files:
        tagged[vt_of_file(path)].append(path)
    missing = [vt for vt in VT_TAGS if not tagged[vt]]
    if missing:
        sys.exit(f"approved_cells: no {', '.join(missing)} Liberty in {args.lib_dir}")

    # Read every corner and insist that a cell looks the same in all of them
    shapes, vt_of = {}, {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=4) as pool:
        for path, cells in pool.map(cells_of, files):
            if not cells:
                sys.exit(f"approved_cells: no cell in {path.name}")
            file_vt = vt_of_file(path)
            for name, shape in cells.items():
                if file_vt in VT_TAGS and vt_of_cell(name) != file_vt:
                    sys.exit(f"approved_cells: {name} in {path.name} does not carry the {file_vt} suffix")
                if shapes.setdefault(name, shape) != shape:
                    sys.exit(f"approved_cells: {name} differs between corners ({path.name})")
                vt_of[name] = file_vt

    approved, removed = [], []
    for name in sorted(shapes):
        vt = vt_of[name]
        if vt not in VT_TAGS:
            removed.append((name, vt or "-", "not an RVT, LVT or SLVT library"))
            continue
        if CLOCK_BUFFER.match(name) and shapes[name][:2] != (1, 1):
            sys.exit(f"approved_cells: {name} is named as a clock buffer but is no single-input cell")
        reason = removal_reason(name, vt, shapes[name])
        if reason:
            removed.append((name, vt, reason))
        else:
            approved.append((name, vt))

    # Files are rewritten only when they change, so that make rebuilds nothing after an unchanged run.
    args.out_dir.mkdir(parents=True, exist_ok=True)
    outputs = {
        "approved.txt": "".join(f"{name}\n" for name, _ in approved),
        "dont_use.txt": "".join(f"{name}\n" for name, _, _ in removed),
        "removed.tsv": "cell\tvt\treason\n" + "".join(f"{name}\t{vt}\t{reason}\n" for name, vt, reason in removed),
    }
    for name, text in outputs.items():
        path = args.out_dir / name
        if not path.is_file() or path.read_text() != text:
            path.write_text(text)

    by_vt = collections.Counter(vt for _, vt in approved)
    by_reason = collections.Counter(reason for _, _, reason in removed)
    print(f"approved_cells: {len(files)} Liberty files, {len(shapes)} cells")
    print(f"approved {len(approved)}: " + ", ".join(f"{vt} {by_vt[vt]}" for vt in VT_TAGS))
    print(f"dont_use {len(removed)}:")
    for reason, count in sorted(by_reason.items(), key=lambda item: -item[1]):
        print(f"  {count:5d}  {reason}")


if __name__ == "__main__":
    main()
