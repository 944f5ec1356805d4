#!/usr/bin/env python3
"""Summarize an out-of-context nextpnr run of the match engine and check it against its budget."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
from synth_stats import LUTS  # noqa: E402


def fail(message):
    print(f"ooc_report: {message}", file=sys.stderr)
    sys.exit(1)


def table(reports, clock, mhz):
    """One line per seed run, failing unless every run meets the clock."""
    print(f"  {'run':34s} {'logic cells':>12s} {clock + ' (MHz)':>14s}")
    missed = []
    for path in reports:
        run = "/".join(path.split("/")[-3:-1])
        try:
            with open(path) as f:
                report = json.load(f)
            achieved = report["fmax"][clock]["achieved"]
            cells = report["utilization"]["TRELLIS_COMB"]["used"]
        except (OSError, json.JSONDecodeError, KeyError, TypeError) as e:
            fail(f"cannot read {path}: {e}")
        print(f"  {run:34s} {cells:12d} {achieved:14.2f}")
        if achieved < mhz:
            missed.append(run)
    if not reports:
        fail("no runs given")
    if missed:
        fail(f"below {mhz} MHz: " + ", ".join(missed))


def area(path):
    try:
        with open(path) as f:
            by_type = json.load(f)["design"]["num_cells_by_type"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as e:
        fail(f"cannot read the area figures {path}: {e}")
    if "LUT4" not in by_type:
        fail(f"no LUT4 count in {path}")
    return {
        "LUT4": sum(count * LUTS[cell] for cell, count in by_type.items() if cell in LUTS),
        "flip-flops": by_type.get("TRELLIS_FF", 0),
        "EBR": by_type.get("DP16KD", 0),
        "multipliers": by_type.get("MULT18X18D", 0),
    }


def growth(args):
    """Growth of one engine from depth 1 to depth 2, both from the same sources and run."""
    before = area(args.depth1)
    after = area(args.depth2)
    print(f"  {'figure':12s} {'depth 1':>8s} {'depth 2':>8s} {'growth':>8s}")
    for name in before:
        change = after[name] - before[name]
        print(f"  {name:12s} {before[name]:8d} {after[name]:8d} {change:+8d}")
    ratio = after["LUT4"] / before["LUT4"]
    print(f"  LUT4 ratio {ratio:.4f}, limit {args.limit:.2f}")
    missed = []
    if ratio > args.limit:
        missed.append(f"LUT4 grows by {ratio - 1:.2%}")
    if args.engines * (after["EBR"] - before["EBR"]) > args.ebr_left:
        missed.append(f"{args.engines} engines need more than the {args.ebr_left} EBR left")
    if args.engines * (after["multipliers"] - before["multipliers"]) > args.multipliers_left:
        missed.append(f"{args.engines} engines need more than the {args.multipliers_left} multipliers left")
    if missed:
        fail("growth: " + ", ".join(missed))


def main():
    if "--growth" in sys.argv:
        parser = argparse.ArgumentParser(description=growth.__doc__)
        parser.add_argument("--growth", action="store_true")
        parser.add_argument("depth1", help="stat -json at depth 1, hierarchy kept")
        parser.add_argument("depth2", help="stat -json at depth 2, hierarchy kept")
        parser.add_argument("--limit", type=float, required=True)
        parser.add_argument("--engines", type=int, required=True)
        parser.add_argument("--ebr-left", type=int, required=True)
        parser.add_argument("--multipliers-left", type=int, required=True)
        growth(parser.parse_args())
        return

    if "--table" in sys.argv:
        parser = argparse.ArgumentParser(description=table.__doc__)
        parser.add_argument("--table", action="store_true")
        parser.add_argument("--clock", default="eng_clk")
        parser.add_argument("--mhz", type=float, required=True)
        parser.add_argument("reports", nargs="*")
        args = parser.parse_args()
        table(args.reports, args.clock, args.mhz)
        return

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log")
    parser.add_argument("--label", required=True)
    parser.add_argument("--clock", default="eng_clk")
    parser.add_argument("--mhz", type=float, required=True)
    parser.add_argument("--luts", type=int, required=True)
    parser.add_argument("--ebr", type=int, required=True)
    parser.add_argument("--multipliers", type=int, required=True)
    parser.add_argument("--netlist", required=True, help="synthesized JSON")
    parser.add_argument("--area", required=True, help="stat -json of the synthesis with the hierarchy kept")
    args = parser.parse_args()

    try:
        with open(args.report) as f:
            report = json.load(f)
        with open(args.log) as f:
            log = f.read()
    except (OSError, json.JSONDecodeError) as e:
        fail(f"cannot read the run: {e}")

    try:
        used = {cell: figures["used"] for cell, figures in report["utilization"].items()}
        achieved = report["fmax"][args.clock]["achieved"]
        paths = report["critical_paths"]
    except (KeyError, TypeError) as e:
        fail(f"report section missing: {e}")

    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        if cell not in used:
            fail(f"no utilisation figure for {cell}")

    # the budget is in LUT4 equivalents with the hierarchy kept, as in the whole-design table
    try:
        with open(args.area) as f:
            by_type = json.load(f)["design"]["num_cells_by_type"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as e:
        fail(f"cannot read the area figures: {e}")
    if "LUT4" not in by_type:
        fail("no LUT4 count in the area figures")
    area_luts = sum(count * LUTS[cell] for cell, count in by_type.items() if cell in LUTS)

    worst = next((p for p in paths if args.clock in p.get("from", "") and args.clock in p.get("to", "")), None)
    if worst is None or not worst.get("path"):
        fail(f"no critical path for {args.clock}")
    steps = worst["path"]
    total = sum(step["delay"] for step in steps)
    logic = sum(step["delay"] for step in steps if step["type"] in ("clk-to-q", "logic", "setup"))
    start = steps[0]["from"]["cell"]
    end = steps[-1]["to"]["cell"]

    # the head table needs the old entry from the port that writes the new one
    try:
        with open(args.netlist) as f:
            modules = json.load(f)["modules"]
        top = [m for m in modules.values() if int(str(m.get("attributes", {}).get("top", "0")), 2) == 1]
        cells = top[0]["cells"]
    except (OSError, json.JSONDecodeError, KeyError, IndexError, ValueError) as e:
        fail(f"cannot read the netlist: {e}")
    banks = [c for name, c in cells.items() if c["type"] == "DP16KD" and name.startswith("head[")]
    if len(banks) != 2:
        fail(f"expected two head-table banks, found {len(banks)}")
    for bank in banks:
        if bank["parameters"].get("WRITEMODE_A") != "READBEFOREWRITE":
            fail(f"head-table port a is {bank['parameters'].get('WRITEMODE_A')}, not READBEFOREWRITE")

    # every output leaves a flip-flop, so no path runs on through the next unit
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell["type"]
    unregistered = []
    registered = 0
    for name, port in top[0]["ports"].items():
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            if bit in ("0", "1", "x"):
                continue
            if drivers.get(bit) != "TRELLIS_FF":
                unregistered.append(f"{name}[{index}] ({drivers.get(bit, 'no driver')})")
            else:
                registered += 1
    if unregistered:
        fail("outputs not driven by a flip-flop: " + ", ".join(unregistered[:8]) +
             (f" and {len(unregistered) - 8} more" if len(unregistered) > 8 else ""))

    # the router's own line is the final word on the frequency
    routed = re.findall(rf"Max frequency for clock '{args.clock}': ([0-9.]+) MHz", log)
    if not routed:
        fail("no maximum frequency in the log")
    if abs(float(routed[-1]) - achieved) > 0.5:
        fail(f"log ({routed[-1]} MHz) and report ({achieved:.2f} MHz) disagree")

    rows = [
        ("LUT4, hierarchy kept", area_luts, args.luts),
        ("logic cells (TRELLIS_COMB)", used["TRELLIS_COMB"], None),
        ("flip-flops", used["TRELLIS_FF"], None),
        ("LUT RAM write cells", used.get("TRELLIS_RAMW", 0), None),
        ("block RAMs (DP16KD)", used["DP16KD"], args.ebr),
        ("multipliers (MULT18X18D)", used["MULT18X18D"], args.multipliers),
    ]
    print(f"{args.label}")
    print(f"  {'figure':30s} {'used':>8s} {'budget':>8s}")
    for name, value, budget in rows:
        print(f"  {name:30s} {value:8d} {budget if budget is not None else '':>8}")
    print(f"  {'eng_clk achieved (MHz)':30s} {achieved:8.2f} {args.mhz:8.1f}")
    print(f"  worst path {total:.2f} ns ({logic:.2f} ns logic) from {start} to {end}")
    print(f"  output bits driven by a flip-flop: {registered} of {registered + len(unregistered)}")

    missed = [name for name, value, budget in rows if budget is not None and value > budget]
    if achieved < args.mhz:
        missed.append(f"{args.clock} at {args.mhz} MHz")
    if missed:
        fail("over budget: " + ", ".join(missed))


if __name__ == "__main__":
    main()
