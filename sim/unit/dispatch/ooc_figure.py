#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def figure(directory, seed, clock, mhz):
    log_path = directory / f"seed{seed}.log"
    status_path = directory / f"seed{seed}.status"
    try:
        log = log_path.read_text()
        status = int(status_path.read_text().strip())
    except (OSError, ValueError) as error:
        return None, f"no run ({error})"

    # the last report of the clock is the routed one
    routed = re.findall(rf"Max frequency for clock +'{re.escape(clock)}[^']*': ([0-9.]+) MHz \((PASS|FAIL) at", log)
    if not routed:
        return None, f"no frequency for {clock} in {log_path}"
    achieved = float(routed[-1][0])
    cells = re.findall(r"TRELLIS_COMB: +([0-9]+)/", log)
    if status != 0 and achieved >= mhz:
        return achieved, f"nextpnr returned {status}"
    verdict = "meets" if achieved >= mhz and status == 0 else "misses"
    used = f", {cells[-1]} logic cells" if cells else ""
    return achieved, f"{verdict} {mhz:g} MHz{used}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--clock", default="eng_clk")
    parser.add_argument("--mhz", type=float, required=True)
    args = parser.parse_args()

    directory = pathlib.Path(args.directory)
    met = 0
    for seed in args.seeds:
        achieved, note = figure(directory, seed, args.clock, args.mhz)
        shown = f"{achieved:7.2f} MHz" if achieved is not None else "      -    "
        print(f"seed {seed}: {shown}  {note}")
        met += achieved is not None and note.startswith("meets")
    print(f"dispatch-ooc: {met} of {len(args.seeds)} seeds meet {args.mhz:g} MHz")
    return 0 if met == len(args.seeds) else 1


if __name__ == "__main__":
    sys.exit(main())
