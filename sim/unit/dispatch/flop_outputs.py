#!/usr/bin/env python3
import argparse
import json
import sys

FLOP_TYPES = {"TRELLIS_FF"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="*", help="output ports to check, every output if omitted")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist_file:
            module = json.load(netlist_file)["modules"][args.top]
        ports = module["ports"]
        cells = module["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"flop_outputs: {error}", file=sys.stderr)
        return 2

    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    wanted = args.ports if args.ports else outputs
    missing = [name for name in wanted if name not in outputs]
    if missing:
        print(f"flop_outputs: no output {missing} in {args.top}", file=sys.stderr)
        return 2

    # the cell output that drives each net
    drivers = {}
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"][pin]:
                drivers[bit] = (cell["type"], pin, name)
    inputs = {bit for port in ports.values() if port["direction"] == "input" for bit in port["bits"]}

    failed = 0
    checked = 0
    for name in wanted:
        bad = []
        for index, bit in enumerate(ports[name]["bits"]):
            checked += 1
            if bit in ("0", "1", "x"):
                continue
            if bit in inputs:
                bad.append(f"[{index}] input")
                continue
            driver = drivers.get(bit)
            if driver is None:
                bad.append(f"[{index}] undriven")
            elif driver[0] not in FLOP_TYPES or driver[1] != "Q":
                bad.append(f"[{index}] {driver[0]}.{driver[1]}")
        if bad:
            failed += 1
            shown = ", ".join(bad[:4]) + (f" and {len(bad) - 4} more bits" if len(bad) > 4 else "")
            print(f"{name}: {len(bad)} of {len(ports[name]['bits'])} bits not from a flop ({shown})")
    if checked == 0:
        print("flop_outputs: no output bits checked", file=sys.stderr)
        return 2
    print(f"flop_outputs: {len(wanted) - failed} of {len(wanted)} outputs of {args.top} leave a flop")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
