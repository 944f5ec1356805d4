#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

# keep the source folder free of bytecode
sys.dont_write_bytecode = True
from routed import Routed, list_table
from timing_report import lpf_clocks


def crossing_table(path):
    # rows of the Clock crossings list-table; a Gray row names its source registers in the last column
    rows = list_table(path, "Clock crossings\n---------------\n\n.. list-table::\n", ["From", "To", "Signals", "Method",
                                                                                  "Gray-coded source registers"])
    buses = []
    for row in rows:
        patterns = re.findall(r"``([^`]+)``", row[4])
        if "Gray" in row[3] and not patterns:
            raise ValueError(f"{path}: Gray crossing without buses: {row[2]}")
        buses += patterns
    if not buses:
        raise ValueError(f"{path}: no Gray-coded bus in the crossing table")
    return buses


def expand(pattern):
    # a[0-3].b expands to a[0].b .. a[3].b
    parts = re.split(r"\[(\d+)-(\d+)\]", pattern)
    fixed, ranges = parts[0::3], list(zip(parts[1::3], parts[2::3]))
    names = []
    for picks in itertools.product(*[range(int(low), int(high) + 1) for low, high in ranges]):
        name = fixed[0]
        for pick, tail in zip(picks, fixed[1:]):
            name += f"[{pick}]{tail}"
        names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--routed", required=True, help="nextpnr --write JSON of the same run")
    parser.add_argument("--doc", required=True, help="doc/clocks.rst with the crossing table")
    parser.add_argument("--lpf", required=True)
    args = parser.parse_args()

    try:
        periods = {name: 1000.0 / mhz for name, mhz in lpf_clocks(args.lpf).items()}
        patterns = crossing_table(args.doc)
        routed = Routed(args.report, args.routed)
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"check_skew: {error}", file=sys.stderr)
        return 2
    netnames, cells, drivers, sinks = routed.netnames, routed.cells, routed.drivers, routed.sinks
    clock_of = routed.clock_of

    # nextpnr writes one net per bit, named bus[index]
    indexed = {}
    for name, entry in netnames.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and len(entry["bits"]) == 1:
            indexed.setdefault(match.group(1), {})[int(match.group(2))] = entry["bits"][0]

    def bus_bits(bus):
        if bus in netnames and len(netnames[bus]["bits"]) > 1:
            return list(netnames[bus]["bits"])
        found = indexed.get(bus, {})
        if sorted(found) != list(range(len(found))):
            return []
        return [found[index] for index in range(len(found))]

    failures, rows = [], []
    for pattern in patterns:
        for bus in expand(pattern):
            bits = bus_bits(bus)
            if not bits:
                failures.append(f"{bus}: no such bus in the routed design")
                continue
            arrivals, clocks = [], set()
            for index, bit in enumerate(bits):
                driver = drivers.get(bit)
                if driver is None or cells[driver[0]]["type"] != "TRELLIS_FF":
                    failures.append(f"{bus}[{index}]: not driven by a register")
                    continue
                source = clock_of(driver[0])
                crossing = [(cell, port) for cell, port in sinks.get(bit, [])
                            if cells[cell]["type"] == "TRELLIS_FF" and port != "CLK" and clock_of(cell) not in (None, source)]
                if len(crossing) != 1:
                    failures.append(f"{bus}[{index}]: {len(crossing)} registers in another clock domain")
                    continue
                key = (routed.report_net(bit), crossing[0][0], crossing[0][1])
                if key not in routed.net_arrivals:
                    failures.append(f"{bus}[{index}]: no routed delay to {crossing[0][0]}.{crossing[0][1]} in the report")
                    continue
                arrivals.append(routed.net_arrivals[key])
                clocks.add((source, clock_of(crossing[0][0])))
            if len(arrivals) != len(bits):
                continue
            if len(clocks) != 1:
                failures.append(f"{bus}: bits cross between different clocks {sorted(clocks)}")
                continue
            source, destination = clocks.pop()
            if source not in periods or destination not in periods:
                failures.append(f"{bus}: {source} -> {destination} has no FREQUENCY constraint")
                continue
            bound = min(periods[source], periods[destination])
            low = min(early for early, _ in arrivals)
            high = max(late for _, late in arrivals)
            skew = high - low
            rows.append((bus, source, destination, len(arrivals), low, high, skew, bound))
            if skew > bound:
                failures.append(f"{bus}: skew {skew:.3f} ns over {bound:.3f} ns")

    print(f"{'bus':<56} {'crossing':<20} {'bits':>4} {'min ns':>7} {'max ns':>7} {'skew ns':>8} {'bound ns':>8}")
    for bus, source, destination, bits, low, high, skew, bound in rows:
        flag = "  OVER" if skew > bound else ""
        print(f"{bus:<56} {source + '->' + destination:<20} {bits:4d} {low:7.3f} {high:7.3f} {skew:8.3f} {bound:8.3f}{flag}")
    if rows:
        worst = max(rows, key=lambda row: row[6] / row[7])
        print(f"{len(rows)} buses checked, worst skew {worst[6]:.3f} ns against {worst[7]:.3f} ns ({worst[0]})")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
