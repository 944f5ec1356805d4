import argparse
import json
import re
import sys
from collections import defaultdict

# Net lengths and wire demand of a placement written by flow/place_dump.py: the longest nets, the
# half-perimeter by pair of units, and the tiles where the nets' bounding boxes pile up most wire
# (each net spreads its half-perimeter evenly over its box).
parser = argparse.ArgumentParser()
parser.add_argument("placement")
parser.add_argument("--top", type=int, default=30)
parser.add_argument("--skip", default=r"clk|\$PACKER_(GND|VCC)_NET|rst$|reset$")
args = parser.parse_args()

with open(args.placement) as handle:
    dump = json.load(handle)
if "nets" not in dump:
    sys.exit("long_nets: the placement has no nets; it was written by an older place_dump.py")

site = {}
for name, cell in dump["modules"]["top"]["cells"].items():
    match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
    if match:
        site[name] = (int(match.group(1)), int(match.group(2)))


def unit(name):
    parts = name.split(".")
    if parts[0] in ("dictionary", "dispatch", "control") and len(parts) > 2:
        return parts[0] + "." + re.sub(r"_TRELLIS.*|\$.*", "", parts[1])
    return re.sub(r"_TRELLIS.*|\$.*", "", parts[0])


skip = re.compile(args.skip)
lengths = []
pairs = defaultdict(int)
demand = defaultdict(float)
for name, (driver, users) in dump["nets"].items():
    if skip.search(name) or driver not in site:
        continue
    points = [site[driver]] + [site[user] for user in users if user in site]
    if len(points) < 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    span = (max(xs) - min(xs)) + (max(ys) - min(ys))
    lengths.append((span, len(points) - 1, name, unit(driver)))
    for user in set(unit(user) for user in users if user in site):
        pairs[(unit(driver), user)] += span
    area = (max(xs) - min(xs) + 1) * (max(ys) - min(ys) + 1)
    if area <= 400:
        for x in range(min(xs), max(xs) + 1):
            for y in range(min(ys), max(ys) + 1):
                demand[(x, y)] += span / area

lengths.sort(reverse=True)
print(f"{len(lengths)} nets, total half-perimeter {sum(l[0] for l in lengths)} tiles")
print(f"\nlongest {args.top} nets (tiles, users, net, driver unit)")
for span, fanout, name, source in lengths[:args.top]:
    print(f"  {span:4d} {fanout:5d}  {name}  [{source}]")

print(f"\nhalf-perimeter by driver unit and user unit, top {args.top}")
for (source, user), total in sorted(pairs.items(), key=lambda item: -item[1])[:args.top]:
    print(f"  {total:8d}  {source} -> {user}")

print("\nwire demand of nets with boxes up to 400 tiles, hottest 8 x 8 windows")
windows = defaultdict(float)
for (x, y), value in demand.items():
    windows[(x // 8, y // 8)] += value
for (wx, wy), value in sorted(windows.items(), key=lambda item: -item[1])[:12]:
    print(f"  x {8 * wx:3d}-{8 * wx + 7:3d} y {8 * wy:3d}-{8 * wy + 7:3d}  {value:8.0f}")
