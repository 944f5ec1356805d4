#!/usr/bin/env python3
"""Check that every output of the mapped port_core leaves a flop, tok_ready passes at most one LUT, and no
block RAM output reaches a block RAM read enable in the same cycle."""
import argparse
import json
import sys
from collections import defaultdict

# the slice multiplexers count as a logic level each, like a LUT
LOGIC = {"LUT4": ("A", "B", "C", "D"), "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
         "PFUMX": ("ALUT", "BLUT", "C0"), "L6MUX21": ("D0", "D1", "SD")}
STORAGE = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "ODDRX1F"}
IGNORED = {"$scopeinfo", "$specify2", "$specify3"}
READY_LEVELS = 1
READ_ENABLES = ("CEB", "OCEB")
# the read data of a LUT RAM follows its read address alone
LUT_RAM_READ = ("RAD0", "RAD1", "RAD2", "RAD3")


def load(path, top):
    with open(path) as netlist:
        modules = json.load(netlist)["modules"]
    if top not in modules:
        raise ValueError(f"no module {top}")
    module = modules[top]
    unknown = {cell["type"] for cell in module["cells"].values()} - set(LOGIC) - STORAGE - IGNORED
    if unknown:
        raise ValueError(f"{top} is not flat and mapped, it holds {', '.join(sorted(unknown))}")
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="port_core")
    args = parser.parse_args()
    try:
        module = load(args.netlist, args.top)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_boundary: {error}", file=sys.stderr)
        return 2

    drivers = {}
    loads = defaultdict(list)
    for name, cell in module["cells"].items():
        if cell["type"] in IGNORED:
            continue
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][pin] == "output":
                    drivers[bit] = (name, cell["type"], pin)
                else:
                    loads[bit].append((name, cell["type"], pin))

    problems = []

    # outputs leave a flip-flop
    outputs = 0
    for port, entry in module["ports"].items():
        if entry["direction"] != "output":
            continue
        for index, bit in enumerate(entry["bits"]):
            if not isinstance(bit, int):
                continue
            outputs += 1
            driver = drivers.get(bit)
            if driver is None or driver[1] != "TRELLIS_FF":
                problems.append(f"output {port}[{index}] is driven by {driver[1] if driver else 'no cell'}")

    # tok_ready: LUT levels up to the first register input
    ready_bits = module["ports"].get("tok_ready", {}).get("bits", [])
    if not ready_bits:
        problems.append("no tok_ready port")
    depths = {}
    for lane, start in enumerate(ready_bits):
        frontier = {start: 0}
        seen = {}
        while frontier:
            bit, depth = frontier.popitem()
            if seen.get(bit, -1) >= depth:
                continue
            seen[bit] = depth
            for name, cell_type, pin in loads[bit]:
                cell = module["cells"][name]
                if cell_type in STORAGE:
                    key = (lane, cell_type, name, pin)
                    depths[key] = max(depths.get(key, 0), depth)
                    continue
                if cell_type == "CCU2C":
                    problems.append(f"tok_ready[{lane}] enters the carry chain of {name}")
                for out_pin, bits in cell["connections"].items():
                    if cell["port_directions"][out_pin] == "output":
                        for out_bit in bits:
                            if isinstance(out_bit, int):
                                frontier[out_bit] = max(frontier.get(out_bit, 0), depth + 1)
        for port, entry in module["ports"].items():
            if entry["direction"] == "output" and set(entry["bits"]) & set(seen):
                problems.append(f"tok_ready[{lane}] reaches output {port} without a register")
    if ready_bits and not depths:
        problems.append("tok_ready reaches no register")
    for (lane, cell_type, name, pin), depth in sorted(depths.items()):
        if pin == "CLK":
            problems.append(f"tok_ready[{lane}] reaches the clock of {name}")
        elif depth > READY_LEVELS:
            problems.append(f"tok_ready[{lane}] reaches {cell_type} {name} pin {pin} after {depth} LUTs")
    deepest = max(depths.values(), default=0)
    endpoints = len(depths)

    # block RAM read enables: the logic in front of each enable, back to registers, holds no block RAM output
    enables = 0
    for name, cell in module["cells"].items():
        if cell["type"] != "DP16KD":
            continue
        for pin in READ_ENABLES:
            enables += 1
            stack = [bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in seen or bit not in drivers:
                    continue
                seen.add(bit)
                source, source_type, source_pin = drivers[bit]
                if source_type == "DP16KD":
                    problems.append(f"{name} pin {pin} follows the output {source_pin} of {source} in the same cycle")
                    continue
                source_cell = module["cells"][source]
                if source_type in LOGIC:
                    inputs = LOGIC[source_type]
                elif source_type == "TRELLIS_DPR16X4":
                    inputs = LUT_RAM_READ
                else:
                    continue
                for input_pin in inputs:
                    stack += [b for b in source_cell["connections"].get(input_pin, []) if isinstance(b, int)]

    # control sets
    control_sets = set()
    flops = 0
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        pins = cell["connections"]
        parameters = cell["parameters"]
        control_sets.add((tuple(pins["CLK"]), tuple(pins.get("CE", [])), tuple(pins.get("LSR", [])),
                          parameters.get("CEMUX"), parameters.get("LSRMUX"), parameters.get("SRMODE")))

    print(f"outputs checked        {outputs}")
    print(f"tok_ready endpoints    {endpoints}, at most {deepest} LUT levels (limit {READY_LEVELS})")
    print(f"block RAM read enables {enables}")
    print(f"flip-flops             {flops}")
    print(f"control sets           {len(control_sets)}")
    for problem in problems[:40]:
        print(problem)
    if problems:
        print(f"{len(problems)} problems")
        return 1
    print("every output leaves a flip-flop, tok_ready is within its limit, and no block RAM output reaches a read enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
