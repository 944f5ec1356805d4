#!/usr/bin/env python3
"""Set the out-of-context runs of the port, one per seed, against their clock targets."""
import argparse
import json
import re
import sys
from pathlib import Path

TARGETS = {"rx_clk": 167.0, "tx_clk": 167.0, "eng_clk": 120.0}


def seed_figures(folder):
    report = json.loads((folder / "report.json").read_text())
    log = (folder / "pnr.log").read_text()
    status = int((folder / "status").read_text().strip())
    achieved = {}
    for clock in TARGETS:
        if clock not in report.get("fmax", {}):
            raise ValueError(f"no fmax for {clock}")
        achieved[clock] = report["fmax"][clock]["achieved"]
        routed = re.findall(rf"Max frequency for clock +'{clock}': ([0-9.]+) MHz", log)
        if not routed:
            raise ValueError(f"no routed frequency for {clock} in the log")
        if abs(float(routed[-1]) - achieved[clock]) > 0.5:
            raise ValueError(f"log and report disagree on {clock}")
    used = {cell: figures["used"] for cell, figures in report["utilization"].items()}
    return status, achieved, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder holding seed<n>/ of each run")
    parser.add_argument("seeds", nargs="+", type=int)
    args = parser.parse_args()

    print(f"{'seed':>4} " + " ".join(f"{clock + ' MHz':>12}" for clock in TARGETS) + f" {'comb':>7} {'ff':>6} {'ebr':>4}")
    print(f"{'goal':>4} " + " ".join(f"{TARGETS[clock]:12.1f}" for clock in TARGETS))
    missed = []
    for seed in args.seeds:
        folder = Path(args.folder) / f"seed{seed}"
        try:
            status, achieved, used = seed_figures(folder)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"{seed:>4} run unreadable: {error}")
            missed.append(f"seed {seed} unreadable")
            continue
        print(f"{seed:>4} " + " ".join(f"{achieved[clock]:12.2f}" for clock in TARGETS)
              + f" {used.get('TRELLIS_COMB', 0):7d} {used.get('TRELLIS_FF', 0):6d} {used.get('DP16KD', 0):4d}")
        for clock, goal in TARGETS.items():
            if achieved[clock] < goal:
                missed.append(f"seed {seed} {clock} {achieved[clock]:.2f} MHz")
        if status != 0:
            missed.append(f"seed {seed} nextpnr exit status {status}")
    if missed:
        print("missed: " + ", ".join(missed))
        sys.exit(1)
    print("every seed meets every clock")


if __name__ == "__main__":
    main()
