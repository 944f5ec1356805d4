#!/usr/bin/env python3
import argparse
import json
import re
import sys

TARGETS = {"ctl_clk": 67.0, "eng_clk": 120.0, "tx_clk": 167.0, "rx_clk[0]": 167.0, "rx_clk[1]": 167.0,
           "rx_clk[2]": 167.0, "rx_clk[3]": 167.0}


def seed_figures(run):
    with open(f"{run}/report.json") as report_file:
        report = json.load(report_file)
    with open(f"{run}/pnr.log") as log_file:
        log = log_file.read()
    figures = {}
    for clock, target in TARGETS.items():
        entry = report["fmax"].get(clock)
        if entry is None:
            raise ValueError(f"{run}: no figure for {clock}")
        routed = re.findall(rf"Max frequency for clock +'{re.escape(clock)}': ([0-9.]+) MHz", log)
        if not routed:
            raise ValueError(f"{run}: no routed frequency for {clock} in the log")
        if abs(float(routed[-1]) - entry["achieved"]) > 0.5:
            raise ValueError(f"{run}: log ({routed[-1]} MHz) and report ({entry['achieved']:.2f} MHz) disagree "
                             f"on {clock}")
        figures[clock] = entry["achieved"]
    used = report["utilization"]
    return figures, used["TRELLIS_COMB"]["used"], used["TRELLIS_FF"]["used"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="seed folders, each with report.json, pnr.log and status")
    args = parser.parse_args()

    missed = 0
    print(f"{'seed':<8}" + "".join(f"{clock:>11}" for clock in TARGETS) + "  cells  flip-flops  nextpnr")
    print(f"{'target':<8}" + "".join(f"{target:>11.1f}" for target in TARGETS.values()))
    for run in args.runs:
        try:
            with open(f"{run}/status") as status_file:
                status = int(status_file.read().strip())
            figures, cells, flops = seed_figures(run)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"ooc_check: {error}", file=sys.stderr)
            return 2
        short = [clock for clock, mhz in figures.items() if mhz < TARGETS[clock]]
        missed += bool(short) or status != 0
        row = "".join(f"{figures[clock]:>10.1f}{'*' if clock in short else ' '}" for clock in TARGETS)
        print(f"{run.rstrip('/').split('/')[-1]:<8}{row}  {cells:>5}  {flops:>10}  exit {status}")
    print("* below its target" if missed else "every seed meets every clock")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
