#!/usr/bin/env python3
import argparse
import collections
import json
import sys

parser = argparse.ArgumentParser(description="Flip-flop enables and resets per net of a synthesized netlist.")
parser.add_argument("netlist", help="synthesized JSON, flattened")
parser.add_argument("--clock", default="eng_clk")
parser.add_argument("--most", type=int, required=True, help="limit for any net")
parser.add_argument("--most-registered", type=int, required=True, help="limit for a net driven by a flip-flop")
parser.add_argument("--top", type=int, default=12)
args = parser.parse_args()

try:
    with open(args.netlist) as f:
        modules = json.load(f)["modules"]
    top = [m for m in modules.values() if int(str(m.get("attributes", {}).get("top", "0")), 2) == 1][0]
except (OSError, json.JSONDecodeError, KeyError, IndexError, ValueError) as e:
    sys.exit(f"fanout_report: cannot read the netlist: {e}")

# a bit takes the shortest public name that holds it
names = {}
for name, net in top["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if not isinstance(bit, int):
            continue
        label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        rank = (net.get("hide_name", 0), len(label))
        if bit not in names or rank < names[bit][0]:
            names[bit] = (rank, label)

controls = collections.Counter()
registered = set()
for cell in top["cells"].values():
    if cell["type"] != "TRELLIS_FF":
        continue
    for port in ("CE", "LSR"):
        for bit in cell["connections"].get(port, []):
            if isinstance(bit, int):
                controls[bit] += 1
    registered.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

clock = {bit for bit in top["ports"][args.clock]["bits"]}
rows = sorted(((count, bit) for bit, count in controls.items() if bit not in clock), reverse=True)

print(f"  {'flip-flops':>10s}  {'driver':10s}  net")
for count, bit in rows[:args.top]:
    driver = "flip-flop" if bit in registered else "logic"
    print(f"  {count:10d}  {driver:10s}  {names.get(bit, ((0, 0), str(bit)))[1]}")

over = [(count, bit) for count, bit in rows
        if count > args.most or (bit in registered and count > args.most_registered)]
if over:
    sys.exit("fanout_report: over the limit: " +
             ", ".join(f"{names.get(bit, ((0, 0), str(bit)))[1]} ({count})" for count, bit in over))
