#!/usr/bin/env python3
"""Generates a copy of a kit's sequential Liberty for timing the clock gates in both modes.

The kit's clock gates (ICG*) pass the falling clock edge from CLK to GCLK only under the
condition 'when : "(ENA) + (!ENA * SE)"'. With that condition the timer gives the flops behind
a gate no clock in the shift mode, so most scan inputs get no hold check there, while the
sign-off timing check times them. The copy drops the condition from those arcs and from
nothing else. Every flow session that repairs or reports timing reads the copy.
"""

import argparse
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read().splitlines(keepends=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = read(args.source)
    cell = None
    gates = set()
    dropped = {}
    kept = []
    previous = ""
    for line in lines:
        match = CELL.match(line)
        if match:
            cell = match.group(1)
            if cell.startswith("ICG"):
                gates.add(cell)
        if CONDITION.match(line) and "combinational_fall" in previous:
            if cell is None or not cell.startswith("ICG"):
                sys.exit(f"clock_gate_liberty: {args.source}: the condition stands in {cell}, not a clock gate")
            dropped[cell] = dropped.get(cell, 0) + 1
            previous = line
            continue
        previous = line
        kept.append(line)

    missing = sorted(gates - set(dropped))
    if not gates or missing:
        sys.exit(f"clock_gate_liberty: {args.source}: {len(gates)} clock gates, "
                 f"no conditioned falling arc in {missing[:4] or 'any'}")

    with open(args.target, "w") as target:
        target.write("".join(kept))
    print(f"clock_gate_liberty: {args.target}: condition dropped from "
          f"{sum(dropped.values())} arcs of {len(gates)} clock gates")


if __name__ == "__main__":
    main()
