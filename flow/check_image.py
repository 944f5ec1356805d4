import argparse
import json
import sys
from collections import Counter

# The flat image lets Yosys merge equal flip-flops of different modules, which undoes a per-unit
# synchronizer or register copy. Each source file named here must keep in the flat image every
# flip-flop that it has in the hierarchical netlist.
parser = argparse.ArgumentParser()
parser.add_argument("hierarchical")
parser.add_argument("image")
parser.add_argument("--top", required=True)
parser.add_argument("--files", nargs="+", required=True)
args = parser.parse_args()


def flops(path):
    try:
        with open(path) as handle:
            cells = json.load(handle)["modules"][args.top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_image: cannot read {path}: {error}")
    count = Counter()
    for cell in cells.values():
        if cell["type"] != "TRELLIS_FF":
            continue
        source = cell["attributes"].get("src", "").split("|")[0].split(":")[0]
        count[source] += 1
    return count


hierarchical = flops(args.hierarchical)
image = flops(args.image)
failed = False
for name in args.files:
    if hierarchical[name] == 0:
        print(f"FAIL {name}: no flip-flop in the hierarchical netlist")
        failed = True
    elif image[name] != hierarchical[name]:
        print(f"FAIL {name}: {image[name]} flip-flops in the image, {hierarchical[name]} in the hierarchical netlist")
        failed = True
    else:
        print(f"ok   {name}: {image[name]} flip-flops in both")
sys.exit(1 if failed else 0)
