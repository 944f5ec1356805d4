#!/usr/bin/env python3
"""Per-unit figures of an out-of-context dict_top run against the budgets."""

import argparse
import json
import re
import sys

# unit name, module prefixes, LUT budget per instance, EBR budget for the unit
BUDGETS = [
    ("store slices", ("dict_slice",), "dict_slice", None, 64),
    ("index copies", ("dict_index",), "dict_index", None, 16),
    ("store and index copies", ("dict_slice", "dict_index"), None, 1500, 80),
    ("transform verifier", ("verifier",), "verifier", 1500, 0),
    ("verify list tables", ("dict_config",), None, None, 0),
    ("arbiter and crossbar", ("dict_crossbar", "dict_arbiter", "dict_queue"), None, 2000, 0),
]

CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "TRELLIS_FF", "MULT18X18D")


def fail(message):
    print(f"ooc_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read_stat(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    current = None
    for line in text.splitlines():
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            current = header.group(1)
            if " " in current:
                current = None
            else:
                modules[current] = {}
            continue
        cell = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if cell and current and cell.group(2) in CELLS:
            modules[current][cell.group(2)] = int(cell.group(1))
    if not any(name.startswith("verifier") for name in modules):
        fail(f"{path} lists no verifier module; was the hierarchy kept?")
    return modules


# logic sites as nextpnr counts them: a CCU2C takes two and a DPR16X4 four,
# and the DPR16X4 write port takes a further RAMW cell
def sites(cells):
    return cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--freq", type=float, required=True)
    args = parser.parse_args()

    modules = read_stat(args.stat)
    instances = {name: cells for name, cells in modules.items() if name != "dict_top"}

    print(f"dict_top ENGINES={args.engines}, out of context at {args.freq:g} MHz, seed {args.seed}")
    print(f"{'unit':24} {'count':>5} {'LUT each':>9} {'LUT total':>10} {'budget':>8} "
          f"{'EBR':>4} {'EBR budget':>10} {'DPR16X4':>8} {'FF':>7}")
    for unit, prefixes, per, lut_budget, ebr_budget in BUDGETS:
        members = [cells for name, cells in instances.items() if name.startswith(prefixes)]
        if not members and unit != "verify list tables":
            fail(f"no module of {unit} in {args.stat}")
        total = sum(sites(cells) for cells in members)
        ebr = sum(cells.get("DP16KD", 0) for cells in members)
        dpr = sum(cells.get("TRELLIS_DPR16X4", 0) for cells in members)
        ff = sum(cells.get("TRELLIS_FF", 0) for cells in members)
        count = len([name for name in instances if per and name.startswith(per)]) or 1
        each = total // count if per else total
        budget = "" if lut_budget is None else str(lut_budget * (count if per else 1))
        print(f"{unit:24} {count if per else '':>5} {each:>9} {total:>10} {budget:>8} "
              f"{ebr:>4} {ebr_budget:>10} {dpr:>8} {ff:>7}")
        if lut_budget is not None and total > lut_budget * (count if per else 1):
            print(f"  over budget: {unit} uses {total} LUTs against {budget}")
        if ebr > ebr_budget:
            print(f"  over budget: {unit} uses {ebr} EBR against {ebr_budget}")
    if "dict_top" in modules:
        top = modules["dict_top"]
        print(f"{'dict_top glue':24} {'':>5} {'':>9} {sites(top):>10}")

    # placed and routed figures
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    utilization = report.get("utilization")
    fmax = report.get("fmax")
    if not utilization or not fmax:
        fail(f"{args.report} has no utilization or fmax section")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        if cell not in utilization:
            fail(f"{args.report} does not report {cell}")
        used = utilization[cell]["used"]
        available = utilization[cell]["available"]
        print(f"placed {cell:13} {used:>7} of {available}")
    for clock, figures in fmax.items():
        achieved = figures.get("achieved")
        constraint = figures.get("constraint")
        if achieved is None or constraint is None:
            fail(f"clock {clock} has no achieved or constrained frequency")
        verdict = "met" if achieved >= constraint else "MISSED"
        print(f"clock {clock}: {achieved:.1f} MHz achieved, {constraint:.1f} MHz constrained, {verdict}")

    # worst path from the log
    try:
        log = open(args.log).read()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    worst = re.findall(r"Info: Critical path report for clock '([^']+)' \(posedge -> posedge\):\n"
                       r"(?:.*\n)*?Info: (\d+\.\d+) ns logic, (\d+\.\d+) ns routing", log)
    if not worst:
        fail(f"{args.log} has no critical path report")
    clock, logic, routing = worst[-1]
    print(f"worst path on {clock}: {logic} ns logic, {routing} ns routing")


if __name__ == "__main__":
    main()
