#!/usr/bin/env python3
"""LUT levels into flip-flops of a synthesized netlist"""
import argparse
import collections
import json
import sys

# A LUT4 or slice mux (PFUMX, L6MUX21) counts one level and a carry chain one level, entered
# from any of its inputs. Flip-flops, RAMs and I/O cells start a path.
MUXES = ("PFUMX", "L6MUX21")
CARRY_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--deep", type=int, default=8, help="levels counted as deep")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    # index the drivers
    print(f"depth: reading {args.netlist}", file=sys.stderr)
    design = json.load(open(args.netlist))
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    # walk back from each net without recursion
    depth = {}

    def level(bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in depth:
                stack.pop()
                continue
            cell = cells[driver[top]] if top in driver else None
            kind = cell["type"] if cell else None
            if kind == "LUT4" or kind in MUXES:
                inputs = [b for p, d in cell["port_directions"].items() if d == "input"
                          for b in cell["connections"][p] if isinstance(b, int)]
                chained = []
            elif kind == "CCU2C":
                inputs = [b for p in CARRY_INPUTS for b in cell["connections"][p] if isinstance(b, int)]
                chained = [b for b in cell["connections"]["CIN"] if isinstance(b, int)]
            else:
                depth[top] = 0
                stack.pop()
                continue
            missing = [b for b in inputs + chained if b not in depth]
            if missing:
                stack.extend(missing)
                continue
            depth[top] = max([1 + depth[b] for b in inputs] + [depth[b] for b in chained] + [1])
            stack.pop()
        return depth[bit]

    # histogram over flip-flop data, enable and reset pins
    histogram = collections.Counter()
    deepest = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for port in ("DI", "M", "CE", "LSR"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    levels = level(bit)
                    histogram[levels] += 1
                    deepest.append((levels, name, port))
    deepest.sort(reverse=True)
    print("| levels | flip-flop inputs |")
    print("|---|---|")
    for levels in sorted(histogram):
        print(f"| {levels} | {histogram[levels]} |")
    for levels, name, port in deepest[:args.top]:
        print(f"{levels:3d}  {name}.{port}")
    deep = sum(n for levels, n in histogram.items() if levels >= args.deep)
    print(f"depth: {deep} flip-flop inputs at {args.deep} or more levels, deepest {deepest[0][0] if deepest else 0}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
