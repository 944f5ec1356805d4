#!/usr/bin/env python3
"""Lists register-to-register paths of a flattened netlist that cross more than one unit boundary.

A unit is the instance path down to --depth levels (ports[2], engines[5], dictionary and so on). A
path that leaves a register in one unit, passes through logic of a second and ends in a register of
a third (or of the first again) crosses the die twice in one cycle, which is what the placement of
the full image cannot absorb. Every such path class is printed with one example and the check
fails unless every class is listed in --allow.
"""

import argparse
import collections
import json
import re
import sys

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "IDDRX1F", "ODDRX1F", "DELAYG", "EHXPLLL", "USRMCLK", "DCCA",
              "TRELLIS_IO"}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_", "MULT18X18D"}
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLKI", "SCLK", "ECLK", "CLK0", "CLK1", "CLK2", "CLK3"}
# the read port of a LUT RAM is combinational, its write port is clocked
LUTRAM_READ = {"RAD"}


def unit_of(name, depth, split):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "top"
    keep = depth
    if parts[0] in split:
        keep = depth + 1
    return ".".join(parts[:min(keep, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened Yosys JSON netlist")
    parser.add_argument("--top", default="montero_top")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--split", default="", help="comma-separated units counted one level deeper")
    parser.add_argument("--allow", default=None,
                        help="file of path classes, each line 'allow CLASS' or 'miss CLASS'")
    parser.add_argument("--examples", type=int, default=1)
    args = parser.parse_args()

    split = set(filter(None, args.split.split(",")))
    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]
    cells = module["cells"]

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or name.count(".") < names[bit].count(".")):
                names[bit] = name

    # driver of every bit and the inputs each combinational output depends on
    driver = {}
    inputs_of = {}
    unit = {}
    unknown = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        if kind not in SEQUENTIAL and kind not in COMBINATIONAL and kind != "TRELLIS_DPR16X4":
            unknown[kind] += 1
        unit[name] = unit_of(name, args.depth, split)
        directions = cell["port_directions"]
        ins = []
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input" and port not in CLOCK_PINS:
                if kind == "TRELLIS_DPR16X4" and port not in LUTRAM_READ:
                    continue
                ins.extend(b for b in bits if isinstance(b, int))
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for b in bits:
                    if isinstance(b, int):
                        driver[b] = name
                        if kind in COMBINATIONAL or kind == "TRELLIS_DPR16X4":
                            inputs_of[b] = ins
    if unknown:
        sys.exit(f"check_boundaries: cell types not classified: {dict(unknown)}")

    # every sequence of units that a path from a register takes to each combinational bit, kept
    # only once it has left its first unit, with one example per sequence
    chains = {}
    sys.setrecursionlimit(1000000)

    def extend(chain, name):
        return chain if chain[-1] == unit[name] else chain + (unit[name],)

    def visit(root):
        stack = [(root, False)]
        while stack:
            bit, done = stack.pop()
            if bit in chains:
                continue
            cell = driver.get(bit)
            if cell is None:
                chains[bit] = {}
                continue
            if bit not in inputs_of:
                chains[bit] = {(unit[cell],): (cell,)}
                continue
            if not done:
                stack.append((bit, True))
                for b in inputs_of[bit]:
                    if b not in chains:
                        stack.append((b, False))
                continue
            found = {}
            for b in inputs_of[bit]:
                for chain, example in chains[b].items():
                    longer = extend(chain, cell)
                    if longer not in found:
                        found[longer] = example + (cell,)
            # a chain still in its first unit is only worth keeping as a start
            chains[bit] = {c: e for c, e in found.items() if len(c) > 1 or c == (unit[cell],)}

    classes = collections.defaultdict(list)
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in SEQUENTIAL and kind != "TRELLIS_DPR16X4":
            continue
        directions = cell["port_directions"]
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input" or port in CLOCK_PINS:
                continue
            if kind == "TRELLIS_DPR16X4" and port in LUTRAM_READ:
                continue
            for b in bits:
                if not isinstance(b, int) or b not in driver or b not in inputs_of:
                    continue
                visit(b)
                for chain, example in chains[b].items():
                    full = extend(chain, name)
                    if len(full) >= 3:
                        classes[" -> ".join(full)].append((len(example) - 1, example + (name,),
                                                           names.get(b, str(b)), port))

    allowed, misses = set(), set()
    if args.allow:
        with open(args.allow) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#")[0].strip()
                if not line:
                    continue
                kind, _, chain = line.partition(" ")
                if kind not in ("allow", "miss") or not chain.strip():
                    sys.exit(f"check_boundaries: {args.allow}:{number}: not 'allow CLASS' or 'miss CLASS'")
                (allowed if kind == "allow" else misses).add(chain.strip())

    failed = False
    for chain in sorted(classes, key=lambda c: (-len(classes[c]), c)):
        entries = sorted(classes[chain], key=lambda e: -e[0])
        status = "allowed" if chain in allowed else "listed miss" if chain in misses else "FAIL"
        failed |= status == "FAIL"
        print(f"{status}: {chain}: {len(entries)} endpoints, up to {entries[0][0]} logic cells")
        for levels, path, net, port in entries[:args.examples]:
            print(f"    endpoint {path[-1]} ({port}), net {net}")
            for c in path:
                print(f"      {c}")
    # a listed class that no longer occurs must leave the list, so that the list stays true
    for chain in sorted((allowed | misses) - set(classes)):
        print(f"FAIL: {chain}: listed but not found")
        failed = True
    print(f"{len(classes)} path classes cross two or more unit boundaries in one cycle")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
