#!/usr/bin/env python3
"""Summary of a clock_arrivals.tcl table: arrival windows by kind and a map.

Kinds: ungated registers, registers behind a clock gate, clock gates, memories.
The map gives, for each tile of the die, the number of ungated registers and
their earliest and latest arrival. Exit status 1 on an empty or malformed table.
"""
import argparse
import sys


def window(name, values):
    if not values:
        return f"{name:10s} none"
    values = sorted(values)
    n = len(values)
    return (f"{name:10s} {n:5d} pins  min {values[0]:7.1f}  p5 {values[n // 20]:7.1f}  "
            f"median {values[n // 2]:7.1f}  p95 {values[n * 19 // 20]:7.1f}  max {values[-1]:7.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--tile", type=float, nargs=2, default=(40.0, 60.0), metavar=("X", "Y"))
    args = parser.parse_args()
    rows = []
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"clock_arrivals: line {number} has {len(fields)} fields, not 7")
            name, master, arrival, x, y, depth, chain = fields
            rows.append((name, master, float(arrival), float(x), float(y), chain.split(",")))
    if not rows:
        sys.exit("clock_arrivals: empty table")
    gates = {row[0] for row in rows if row[1].startswith("ICG")}
    kinds = {"ungated": [], "gated": [], "gates": [], "memories": []}
    tiles = {}
    for name, master, arrival, x, y, chain in rows:
        if master.startswith("ICG"):
            kinds["gates"].append(arrival)
        elif not master.startswith(("SDF", "DFF")):
            kinds["memories"].append(arrival)
        elif gates.intersection(chain):
            kinds["gated"].append(arrival)
        else:
            kinds["ungated"].append(arrival)
            tiles.setdefault((int(y // args.tile[1]), int(x // args.tile[0])), []).append(arrival)
    for kind, values in kinds.items():
        print(window(kind, values))
    registers = kinds["ungated"] + kinds["gated"] + kinds["memories"]
    print(f"registers and memories: {max(registers) - min(registers):.1f} ps from earliest to latest")
    columns = sorted({column for _, column in tiles})
    print(f"ungated registers by tile of {args.tile[0]:g} x {args.tile[1]:g} um: count:earliest-latest ps")
    print("y \\ x  " + " ".join(f"{column * args.tile[0]:>12g}" for column in columns))
    for row in sorted({row for row, _ in tiles}, reverse=True):
        cells = []
        for column in columns:
            values = tiles.get((row, column))
            cells.append(f"{len(values):4d}:{min(values):3.0f}-{max(values):3.0f}" if values else " " * 12)
        print(f"{row * args.tile[1]:5g}  " + " ".join(cells))


if __name__ == "__main__":
    main()
