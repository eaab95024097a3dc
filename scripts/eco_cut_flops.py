#!/usr/bin/env python3
"""Copy of a flat netlist with the listed flops taken out and their outputs tied to a constant.

Used for one form of the equivalence job against the frozen RTL (run release-1.2)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flops", required=True, help="instance names, one a line, as new_flops.txt")
    parser.add_argument("--value", choices=["0", "1"], default="0", help="constant on each output net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip().replace("\\[", "[").replace("\\]", "]") for line in open(args.flops) if line.strip()]
    text = open(args.netlist).read()
    outputs = []
    for name in names:
        match = re.search(r"\n\s*\S+\s+\\" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"eco_cut_flops: no instance {name}")
        pin = re.search(r"\.QN?\(([^)]*)\)", match.group(1))
        if not pin:
            sys.exit(f"eco_cut_flops: {name} has no output pin")
        outputs.append(pin.group(1).strip())
        text = text[:match.start()] + text[match.end():]

    end = text.rindex("endmodule")
    ties = "".join(f"  assign {net} = 1'b{args.value};\n" for net in outputs)
    open(args.out, "w").write(text[:end] + ties + text[end:])
    print(f"eco_cut_flops: {len(outputs)} flops taken out, outputs tied to {args.value}")


if __name__ == "__main__":
    main()
