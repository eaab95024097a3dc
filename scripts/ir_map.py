#!/usr/bin/env python3
"""Drop map of a supply net from a voltage CSV: the worst drop in each bin, north at the top."""

import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin", type=float, nargs=2, default=[11.0, 22.0], metavar=("X", "Y"))
    args = parser.parse_args()

    bins = collections.defaultdict(float)
    rows = 0
    with open(args.voltage_csv) as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drop = args.supply - volts if args.net == "VDD" else volts
            key = (int(float(row["X location"]) // args.bin[0]), int(float(row["Y location"]) // args.bin[1]))
            bins[key] = max(bins[key], drop)
            rows += 1
    if not rows:
        sys.exit(f"ir_map: no pins in {args.voltage_csv}")

    columns = max(x for x, _ in bins) + 1
    worst = max(bins.values())
    print(f"{args.net}: worst drop {worst * 1000:.1f} mV ({100 * worst / args.supply:.2f}%) over {rows} pins; "
          f"mV in bins of {args.bin[0]:g} x {args.bin[1]:g} um, '-' where no cell pin lies (SRAMs)")
    for row in range(max(y for _, y in bins), -1, -1):
        cells = [f"{1000 * bins[(column, row)]:4.1f}" if (column, row) in bins else "   -" for column in range(columns)]
        print(f"{row * args.bin[1]:5.0f} " + " ".join(cells))


if __name__ == "__main__":
    main()
