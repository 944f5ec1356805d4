import argparse
import csv
import json
import re
import sys
from collections import defaultdict

# Overused wires of a router2 heat map (--router2-heatmap PREFIX writes
# PREFIX_congestion_by_coordinate_N.csv, one row per column of tiles) shared out to the units whose
# cells sit in each tile, in proportion to their cell count there, with the placement that
# flow/place_dump.py writes.
parser = argparse.ArgumentParser()
parser.add_argument("placement")
parser.add_argument("heatmap")
args = parser.parse_args()

with open(args.heatmap) as handle:
    heat = [[int(value) for value in row if value != ""] for row in csv.reader(handle) if row]
if not heat or not any(heat):
    sys.exit("heat_units: the heat map is empty")

with open(args.placement) as handle:
    dump = json.load(handle)


def unit(name):
    parts = name.split(".")
    if parts[0] == "dictionary" and len(parts) > 2:
        part = re.sub(r"_TRELLIS.*|\$.*", "", parts[1])
        if part.startswith("g_pair"):
            return "verifiers"
        if part.startswith(("g_slice", "g_index")):
            return "dictionary store and index"
        return "dictionary." + re.sub(r"\[\d+\]", "", part)
    return re.sub(r"_TRELLIS.*|\$.*|\[\d+\]", "", parts[0]) or "(cells without a unit name)"


tiles = defaultdict(lambda: defaultdict(int))
cells = defaultdict(int)
for name, cell in dump["modules"]["top"]["cells"].items():
    match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
    if match:
        tiles[(int(match.group(1)), int(match.group(2)))][unit(name)] += 1
        cells[unit(name)] += 1
if not cells:
    sys.exit("heat_units: no placed cell in the placement")

share = defaultdict(float)
total = 0
for x, column in enumerate(heat):
    for y, value in enumerate(column):
        total += value
        here = tiles.get((x, y))
        if not here:
            share["(tiles without cells)"] += value
            continue
        count = sum(here.values())
        for name, number in here.items():
            share[name] += value * number / count

print(f"{total} overused wire-tiles in the map")
print(f"{'unit':32s} {'overuse':>8s} {'share':>6s} {'cells':>7s} {'per 1000 cells':>15s}")
for name, value in sorted(share.items(), key=lambda item: -item[1]):
    if value < 0.005 * total:
        continue
    per_cell = f"{1000 * value / cells[name]:15.0f}" if cells.get(name) else f"{'':15s}"
    print(f"{name:32s} {value:8.0f} {100 * value / total:5.1f}% {cells.get(name, 0):7d} {per_cell}")
