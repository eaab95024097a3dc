#!/usr/bin/env python3
"""Count disallowed instances and the SLVT share of a netlist or DEF at each stage of the flow.

Usage: cell_report.py --approved build/cells/approved.txt synth=build/synth/catmint_fru.v place=placed.def ...
"""

import argparse
import collections
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 32.0

# Left out of every count: the kit's physical-only cells, which have no Liberty view, and the SRAM macros.
PHYSICAL = re.compile(r"^(FILLER\w*|DECAP\w*|TAPCELL\w*)_ASAP7_75t_\w+$")
MACRO = re.compile(r"^(fakeram\w*|fakeregfile\w*)$")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(", re.S)


def verilog_masters(path, top=None):
    """Leaf cell counts of a structural netlist, with kept modules expanded from the top down."""
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        children = collections.Counter()
        for statement in match.group(2).split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in VERILOG_KEYWORDS:
                children[found.group(1)] += 1
        modules[match.group(1)] = children
    if not modules:
        sys.exit(f"cell_report: no module in {path}")
    if top is None:
        used = {child for children in modules.values() for child in children}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"cell_report: {path} has {len(tops)} top modules, name one with --top")
        top = tops[0]
    if top not in modules:
        sys.exit(f"cell_report: no module {top} in {path}")

    leaves = collections.Counter()

    def expand(name, times):
        for child, count in modules[name].items():
            if child in modules:
                expand(child, times * count)
            else:
                leaves[child] += times * count

    expand(top, 1)
    return leaves


def def_masters(path):
    masters = collections.Counter()
    inside = False
    with path.open(errors="replace") as handle:
        for line in handle:
            if re.match(r"\s*COMPONENTS\s+\d+", line):
                inside = True
            elif re.match(r"\s*END\s+COMPONENTS", line):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    masters[found.group(2)] += 1
    return masters


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(\w+)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(found.group(1), found.group(1)) if found else "-"


def judge(stage, path, approved, top):
    if not path.is_file():
        sys.exit(f"cell_report: {stage}: no file {path}")
    masters = def_masters(path) if path.suffix.lower() == ".def" else verilog_masters(path, top)
    row = collections.Counter()
    disallowed = collections.Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            row["physical"] += count
        elif MACRO.match(master):
            row["macros"] += count
        else:
            row["counted"] += count
            row[vt_of(master)] += count
            if master not in approved:
                disallowed[master] += count
    row["disallowed"] = sum(disallowed.values())
    share = 100.0 * row["SLVT"] / row["counted"] if row["counted"] else 0.0
    passed = row["counted"] > 0 and row["disallowed"] == 0 and share <= SLVT_LIMIT_PCT
    return row, share, disallowed, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--approved", type=Path, default=Path("build/cells/approved.txt"))
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--out", type=Path, help="also write the table to this file")
    parser.add_argument("stages", nargs="+", metavar="STAGE=FILE")
    args = parser.parse_args()

    if not args.approved.is_file():
        sys.exit(f"cell_report: no approved list at {args.approved}")
    approved = set(args.approved.read_text().split())
    if not approved:
        sys.exit(f"cell_report: {args.approved} is empty")

    lines, failed = [], False
    header = f"{'stage':<10} {'counted':>8} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7} {'disallowed':>10} {'fill/tap':>9} {'macros':>7}"
    table = [header, "-" * len(header)]
    for item in args.stages:
        stage, _, file = item.partition("=")
        if not file:
            sys.exit(f"cell_report: give STAGE=FILE, not {item}")
        row, share, disallowed, passed = judge(stage, Path(file), approved, args.top)
        failed |= not passed
        verdict = "PASS" if passed else "FAIL"
        lines.append(f"cells {stage}: {row['disallowed']} disallowed of {row['counted']} instances, "
                     f"SLVT {share:.1f}% (at most {SLVT_LIMIT_PCT:g}%): {verdict}")
        for master, count in disallowed.most_common(10):
            lines.append(f"  disallowed {master}: {count}")
        table.append(f"{stage:<10} {row['counted']:>8} {row['RVT']:>7} {row['LVT']:>7} {row['SLVT']:>7} {share:>7.1f} "
                     f"{row['disallowed']:>10} {row['physical']:>9} {row['macros']:>7}")
    table.append("Fill, tap and decap cells and the SRAM macros are not counted.")

    print("\n".join(lines + [""] + table))
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines + [""] + table) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
