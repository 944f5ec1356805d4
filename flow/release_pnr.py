#!/usr/bin/env python3
import argparse
import os
import sys

# keep the source folder free of bytecode
sys.dont_write_bytecode = True
from timing_report import lpf_clocks, read_run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder holding seed<n>/report.json and seed<n>/pnr.log")
    parser.add_argument("--seeds", required=True, help="comma-separated seeds that were routed")
    parser.add_argument("--committed", required=True, help="the seed the release is built from")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--no-paths", default="")
    args = parser.parse_args()

    seeds = [seed for seed in args.seeds.split(",") if seed]
    no_paths = {name for name in args.no_paths.split(",") if name}
    if args.committed not in seeds or len(seeds) < 2:
        print(f"release_pnr: committed seed {args.committed} must be one of at least two seeds {seeds}")
        return 2

    runs, failures = {}, []
    for seed in seeds:
        folder = os.path.join(args.folder, f"seed{seed}")
        try:
            run = read_run(os.path.join(folder, "report.json"), os.path.join(folder, "pnr.log"), args.lpf, no_paths)
        except (OSError, ValueError, KeyError, TypeError) as error:
            try:
                with open(os.path.join(folder, "pnr.status")) as handle:
                    status = handle.read().strip()
            except OSError:
                status = "not written"
            stopped = " (stopped by the time limit)" if status == "124" else ""
            failures.append(f"seed {seed}: cannot read the run, nextpnr status {status}{stopped}: {error}")
            continue
        failures += [f"seed {seed}: {failure}" for failure in run["failures"]]
        runs[seed] = run

    try:
        targets = lpf_clocks(args.lpf)
    except (OSError, ValueError) as error:
        print(f"release_pnr: {error}")
        return 2
    print("achieved MHz by seed, hold violations in brackets")
    print(f"{'clock':<12} {'target':>7} " + " ".join(f"{'seed ' + seed:>13}" for seed in seeds))
    for name, target in targets.items():
        cells = []
        for seed in seeds:
            row = next((row for row in runs[seed]["clocks"] if row["clock"] == name), None) if seed in runs else None
            if row is None:
                cells.append(f"{'unread':>13}")
                continue
            value = f"{row['achieved']:.2f}" if row["achieved"] is not None else "-"
            mark = "" if row["met"] else "*"
            cells.append(f"{value + mark + ' (' + str(row['hold']) + ')':>13}")
        print(f"{name:<12} {target:7.2f} " + " ".join(cells))
    print("* missed")

    met = {seed: seed in runs and not runs[seed]["failures"] and all(row["met"] for row in runs[seed]["clocks"])
           for seed in seeds}
    print()
    for seed in seeds:
        role = "committed" if seed == args.committed else "other"
        print(f"seed {seed} ({role}): {'meets every clock' if met[seed] else 'misses'}")
    if not met[args.committed]:
        failures.append(f"committed seed {args.committed} misses timing")
    if not any(met[seed] for seed in seeds if seed != args.committed):
        failures.append("no other seed meets every clock")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        others = [seed for seed in seeds if seed != args.committed]
        print(f"release-pnr: PASS, the committed seed {args.committed} and "
              f"{sum(met[seed] for seed in others)} of the {len(others)} other seeds meet every clock")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
