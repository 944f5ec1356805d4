import argparse
import json
import re
import sys
from collections import defaultdict

# Net lengths and wire demand of a placement written by flow/place_dump.py: the longest nets, the
# half-perimeter by pair of units, the long nets by signal, the nets that one copy of a unit drives
# into another copy (equal registers that synthesis merged), and the tiles where the nets' bounding
# boxes pile up most wire (each net spreads its half-perimeter evenly over its box).
parser = argparse.ArgumentParser()
parser.add_argument("placement")
parser.add_argument("--top", type=int, default=30)
parser.add_argument("--skip", default=r"clk|\$PACKER_(GND|VCC)_NET|rst$|reset$")
parser.add_argument("--long", type=int, default=40, help="tiles from which a net counts as long")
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


# a net's signal: its name without bit indices and the suffixes that nextpnr and synthesis add
def signal(name):
    name = re.sub(r"_(TRELLIS|LUT4|DPR|CCU2|PFUMX|L6MUX).*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


# one copy of a replicated unit
def copy(name):
    match = re.match(r"(dictionary\.g_pair\[\d+\]|dictionary\.g_slice\[\d+\]|engines\[\d+\]|ports\[\d+\])", name)
    return match.group(1) if match else None


skip = re.compile(args.skip)
lengths = []
pairs = defaultdict(int)
long_signals = defaultdict(lambda: [0, 0])
shared = defaultdict(lambda: [0, 0])
demand = defaultdict(float)
for name, (driver, users) in dump["nets"].items():
    if driver not in site:
        continue
    points = [site[driver]] + [site[user] for user in users if user in site]
    if len(points) < 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    span = (max(xs) - min(xs)) + (max(ys) - min(ys))
    source = copy(driver)
    if source and any(copy(user) not in (None, source) and
                      re.sub(r"\d+", "", copy(user)) == re.sub(r"\d+", "", source) for user in users):
        shared[signal(driver)][0] += 1
        shared[signal(driver)][1] += span
    if skip.search(name):
        continue
    if span >= args.long:
        long_signals[signal(name)][0] += 1
        long_signals[signal(name)][1] += span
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

print(f"\nnets of {args.long} tiles or more by signal, top {args.top} (nets, tiles)")
for name, (count, total) in sorted(long_signals.items(), key=lambda item: -item[1][1])[:args.top]:
    print(f"  {count:5d} {total:8d}  {name}")

print("\nnets that one copy of a unit drives into another copy, by driver (nets, tiles)")
for name, (count, total) in sorted(shared.items(), key=lambda item: -item[1][1])[:args.top]:
    print(f"  {count:5d} {total:8d}  {name}")
if not shared:
    print("  none")

print("\nwire demand of nets with boxes up to 400 tiles, hottest 8 x 8 windows")
windows = defaultdict(float)
for (x, y), value in demand.items():
    windows[(x // 8, y // 8)] += value
for (wx, wy), value in sorted(windows.items(), key=lambda item: -item[1])[:12]:
    print(f"  x {8 * wx:3d}-{8 * wx + 7:3d} y {8 * wy:3d}-{8 * wy + 7:3d}  {value:8.0f}")
