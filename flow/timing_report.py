#!/usr/bin/env python3
import argparse
import json
import re
import sys

SEGMENT = re.compile(r"^Info:\s+(clk-to-q|source|logic|routing|setup|hold|clk-skew)\s+(-?[\d.]+)\s+(-?[\d.]+)\s")


def clock_name(raw):
    name = raw.split(" ", 1)[1] if raw.startswith(("posedge ", "negedge ")) else raw
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[: -len("$TRELLIS_IO_IN")]
    return name


def lpf_clocks(path):
    clocks = {}
    pattern = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)
    with open(path) as lpf:
        for line in lpf:
            match = pattern.match(line)
            if match:
                clocks[match.group(2)] = float(match.group(3))
    if not clocks:
        raise ValueError(f"{path}: no FREQUENCY constraint found")
    return clocks


def read_log(path):
    # nextpnr 0.11.1 prints no hold slack. It lists up to 10 hold violations, each as a
    # nonfatal error, and the count line only when there is at least one, so silence is
    # read as zero only after the error tally of a finished run accounts for every error
    with open(path) as log:
        lines = log.read().splitlines()
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        raise ValueError(f"{path}: the run did not finish")
    routed = [index for index, line in enumerate(lines) if line == "Info: Routing complete."]
    if not routed:
        raise ValueError(f"{path}: no post-route timing section")
    post = lines[routed[-1]:]
    if not any(line.startswith("Info: Critical path report for clock") for line in post) or \
            not any("Max frequency for clock" in line for line in post):
        raise ValueError(f"{path}: no post-route timing section")

    errors = [line for line in lines if line.startswith("ERROR: ")]
    tally = [re.fullmatch(r"(\d+) warnings?, (\d+) errors?", line) for line in lines]
    tally = [match for match in tally if match]
    counted = int(tally[-1].group(2)) if tally else 0
    if counted != len(errors):
        raise ValueError(f"{path}: {len(errors)} error lines against a tally of {counted}")

    holds = {}
    total = None
    others = []
    for index, line in enumerate(post):
        match = re.search(r"(\d+) Hold/min time violations", line)
        if match:
            total = int(match.group(1))
            continue
        match = re.search(r"Hold/min time violation for (clock|path) '([^']+)'(?: -> '([^']+)')?", line)
        if match:
            name = clock_name(match.group(3) or match.group(2))
            path_total = None
            for following in post[index + 1:]:
                segment = SEGMENT.match(following)
                if segment:
                    path_total = float(segment.group(3))
                elif not following.startswith("Info:"):
                    break
            if path_total is None:
                raise ValueError(f"{path}: unparsed hold violation report for {name}")
            count, worst = holds.get(name, (0, path_total))
            holds[name] = (count + 1, min(worst, path_total))
            continue
    for line in errors:
        if "Max frequency for clock" not in line and "Hold/min time violation for" not in line:
            others.append(line[len("ERROR: "):])
    listed = sum(count for count, _ in holds.values())
    if listed != (min(total, 10) if total is not None else 0):
        raise ValueError(f"{path}: {listed} hold violations listed against a count of {total}")
    no_paths = {clock_name(m.group(1)) for line in post for m in [re.search(r"Clock '([^']+)' has no interior paths", line)] if m}
    return {"holds": holds, "hold_total": total or 0, "no_paths": no_paths, "errors": others}


def read_run(report_path, log_path, lpf_path, no_paths):
    with open(report_path) as report_file:
        report = json.load(report_file)
    fmax = report["fmax"]
    paths = report["critical_paths"]
    expected = lpf_clocks(lpf_path)
    log = read_log(log_path)

    achieved = {}
    for raw, entry in fmax.items():
        try:
            achieved[clock_name(raw)] = (float(entry["achieved"]), float(entry["constraint"]))
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"unparsed fmax entry {raw!r}")

    clocks, failures = [], []
    for name, target in expected.items():
        hold_count, hold_worst = log["holds"].get(name, (0, None))
        row = {"clock": name, "target": target, "achieved": None, "slack": None,
               "hold": hold_count, "hold_path": hold_worst, "met": False, "note": ""}
        if name not in achieved:
            if name in no_paths:
                row["note"] = "no timed paths (" + ("logged" if name in log["no_paths"] else "declared") + ")"
                row["met"] = hold_count == 0
            else:
                row["note"] = "missing"
                failures.append(f"{name}: not in the report")
            clocks.append(row)
            continue
        frequency, constraint = achieved[name]
        if abs(constraint - target) > 0.01:
            failures.append(f"{name}: report constrains {constraint} MHz, LPF {target} MHz")
        row["achieved"] = frequency
        row["slack"] = 1000.0 / target - 1000.0 / frequency
        row["met"] = frequency >= target and hold_count == 0
        clocks.append(row)
    for name in sorted(set(achieved) - set(expected)):
        failures.append(f"{name}: timed clock without a FREQUENCY constraint")
    for name in sorted(set(log["holds"]) - set(expected)):
        failures.append(f"{name}: hold violation on a clock without a FREQUENCY constraint")
    for error in log["errors"]:
        failures.append(f"nextpnr error: {error}")

    crossings, pins = [], []
    for path in paths:
        start, end = path.get("from", ""), path.get("to", "")
        try:
            delay = sum(float(step["delay"]) for step in path["path"])
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"unparsed path {start} -> {end}")
        if "<async>" in (start, end):
            pins.append((clock_name(start), clock_name(end), delay))
        elif clock_name(start) != clock_name(end):
            crossings.append((clock_name(start), clock_name(end), delay))
    return {"clocks": clocks, "failures": failures, "hold_total": log["hold_total"],
            "pins": sorted(pins), "crossings": sorted(crossings)}


def print_run(run):
    print(f"{'clock':<12} {'target':>8} {'achieved':>9} {'setup':>8} {'hold':>5}")
    print(f"{'':<12} {'MHz':>8} {'MHz':>9} {'ns':>8} {'viol.':>5}")
    for row in run["clocks"]:
        achieved = f"{row['achieved']:9.2f}" if row["achieved"] is not None else f"{'-':>9}"
        slack = f"{row['slack']:8.3f}" if row["slack"] is not None else f"{'-':>8}"
        note = f"  {row['note']}" if row["note"] else ""
        if row["hold"]:
            note += f"  worst hold path {row['hold_path']:.2f} ns"
        missed = "" if row["met"] or row["note"] == "missing" else "  MISSED"
        print(f"{row['clock']:<12} {row['target']:8.2f} {achieved} {slack} {row['hold']:5d}{note}{missed}")
    print("hold: nextpnr prints no hold slack, so the column counts the hold violations it lists"
          f" ({run['hold_total']} in all), checked against its error tally")
    if run["pins"]:
        print()
        print(f"{'pin path':<28} {'delay ns':>9}")
        for start, end, delay in run["pins"]:
            print(f"{start + ' -> ' + end:<28} {delay:9.3f}")
    if run["crossings"]:
        print()
        print("Every pair of clocks is asynchronous, so no period bounds a path between two of them. The worst")
        print("path of each pair below is for reference; flow/check_crossings.py holds every such path to the")
        print("bound of its crossing in doc/clocks.rst.")
        print(f"{'crossing':<28} {'delay ns':>9}")
        for start, end, delay in run["crossings"]:
            print(f"{start + ' -> ' + end:<28} {delay:9.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--lpf", required=True, help="constraints naming every expected clock")
    parser.add_argument("--no-paths", default="", help="comma-separated clocks that drive no timed path")
    parser.add_argument("--require-met", action="store_true")
    args = parser.parse_args()

    no_paths = {name for name in args.no_paths.split(",") if name}
    try:
        run = read_run(args.report, args.log, args.lpf, no_paths)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"timing_report: cannot read the run: {error}", file=sys.stderr)
        return 2
    print_run(run)

    failures = list(run["failures"])
    if args.require_met:
        for row in run["clocks"]:
            if not row["met"] and row["note"] != "missing":
                achieved = f"{row['achieved']:.2f} MHz" if row["achieved"] is not None else "no paths"
                failures.append(f"{row['clock']}: {achieved} against {row['target']:.2f} MHz, "
                                f"{row['hold']} hold violations")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
