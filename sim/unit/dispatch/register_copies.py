#!/usr/bin/env python3
import argparse
import json
import sys

FLOP_TYPES = {"TRELLIS_FF"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--copies", nargs=2, action="append", metavar=("NET", "COUNT"), default=[],
                        help="a register whose every bit must feed the D input of COUNT flip-flops")
    parser.add_argument("--ends", nargs=3, action="append", metavar=("NET", "PIN", "COUNT"), default=[],
                        help="a net whose every bit must reach pin PIN of COUNT flip-flops (PIN LUT: COUNT LUT "
                             "inputs); the ends given for one net must be all that it reaches")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist_file:
            module = json.load(netlist_file)["modules"][args.top]
        nets = {name: net["bits"] for name, net in module["netnames"].items()}
        cells = module["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"register_copies: {error}", file=sys.stderr)
        return 2

    drivers = {}
    loads = {}
    sinks = {}
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"][pin]:
                if direction == "output":
                    drivers[bit] = (cell["type"], pin)
                    continue
                sinks.setdefault(bit, []).append((cell["type"], pin))
                if cell["type"] in FLOP_TYPES and pin == "DI":
                    loads.setdefault(bit, set()).add(name)
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                sinks.setdefault(bit, []).append(("port", "out"))

    # Yosys merges flip-flops with one D input, so each copy must still be a flip-flop of its own
    failed = 0
    for net, count in args.copies:
        wanted = int(count)
        if net not in nets:
            print(f"{net}: not in the netlist")
            failed += 1
            continue
        problems = []
        for position, bit in enumerate(nets[net]):
            driver = drivers.get(bit)
            if driver is None or driver[0] not in FLOP_TYPES or driver[1] != "Q":
                problems.append(f"bit {position} not from a flop")
                continue
            copies = len(loads.get(bit, ()))
            if copies != wanted:
                problems.append(f"bit {position} feeds {copies} flip-flops")
        if problems:
            failed += 1
            shown = ", ".join(problems[:4]) + (f" and {len(problems) - 4} more bits" if len(problems) > 4 else "")
            print(f"{net}: {shown}, {wanted} expected")
        else:
            print(f"{net}: {len(nets[net])} bits, each into {wanted} flip-flops of their own")

    # a net registered where it arrives, or a reset that reaches its copies alone
    def kind(end):
        cell_type, pin = end
        if cell_type == "LUT4":
            return "LUT"
        return pin if cell_type == "TRELLIS_FF" else f"{cell_type}.{pin}"

    wanted_ends = {}
    for net, pin, count in args.ends:
        wanted_ends.setdefault(net, {})[pin] = wanted_ends.get(net, {}).get(pin, 0) + int(count)
    for net, wanted in wanted_ends.items():
        expected = ", ".join(f"{count} {pin}" for pin, count in sorted(wanted.items()))
        if net not in nets:
            print(f"{net}: not in the netlist")
            failed += 1
            continue
        problems = []
        for position, bit in enumerate(nets[net]):
            found = {}
            for end in sinks.get(bit, []):
                found[kind(end)] = found.get(kind(end), 0) + 1
            if found != wanted:
                reached = ", ".join(f"{count} {pin}" for pin, count in sorted(found.items())) or "nothing"
                problems.append(f"bit {position} reaches {reached}")
        if problems:
            failed += 1
            shown = ", ".join(problems[:4]) + (f" and {len(problems) - 4} more bits" if len(problems) > 4 else "")
            print(f"{net}: {shown}, {expected} expected")
        else:
            print(f"{net}: {len(nets[net])} bits, each into {expected} and nothing else")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
