#!/usr/bin/env python3
import argparse
import itertools
import json
import re
import sys

# keep the source folder free of bytecode
sys.dont_write_bytecode = True
from timing_report import clock_name, lpf_clocks


def crossing_table(path):
    # rows of the Clock crossings list-table; a Gray row names its source registers in the last column
    with open(path) as doc:
        text = doc.read()
    section = text.split("Clock crossings\n---------------", 1)
    if len(section) != 2 or ".. list-table::" not in section[1]:
        raise ValueError(f"{path}: no clock crossing table")
    table = section[1].split(".. list-table::", 1)[1]
    rows = []
    for line in table.splitlines()[1:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif (line.startswith("     - ") or line.rstrip() == "     -") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   :"):
            break
    if len(rows) < 2 or rows[0][:4] != ["From", "To", "Signals", "Method"] or len(rows[0]) != 5:
        raise ValueError(f"{path}: unexpected crossing table header {rows[0] if rows else None}")
    buses = []
    for row in rows[1:]:
        if len(row) != 5:
            raise ValueError(f"{path}: crossing table row with {len(row)} cells: {row[:3]}")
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
        with open(args.report) as report_file:
            timings = json.load(report_file)["detailed_net_timings"]
        with open(args.routed) as routed_file:
            modules = json.load(routed_file)["modules"]
        design = next((module for module in modules.values() if str(module.get("attributes", {}).get("top", "0")).strip("0")),
                      next(iter(modules.values())))
        netnames, cells = design["netnames"], design["cells"]
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"check_skew: {error}", file=sys.stderr)
        return 2

    # bit ids to names, drivers and sinks
    bit_names = {}
    for name, entry in netnames.items():
        for bit in entry["bits"]:
            bit_names.setdefault(bit, []).append(name)
    drivers, sinks = {}, {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (cell_name, port)
                elif direction == "input":
                    sinks.setdefault(bit, []).append((cell_name, port))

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

    def clock_of(cell_name):
        bits = cells[cell_name]["connections"].get("CLK", [])
        if len(bits) != 1 or bits[0] not in bit_names:
            return None
        return clock_name(sorted(bit_names[bits[0]], key=len)[0])

    delays = {}
    for net in timings:
        for endpoint in net["endpoints"]:
            # nextpnr gives the least and the greatest routed delay of each arc
            delay = endpoint["delay"]
            values = [float(value) for value in delay] if isinstance(delay, list) else [float(delay)]
            delays[(net["net"], endpoint["cell"], endpoint["port"])] = (min(values), max(values))
    report_nets = {net["net"] for net in timings}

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
                net = next((name for name in bit_names[bit] if name in report_nets), None)
                key = (net, crossing[0][0], crossing[0][1])
                if key not in delays:
                    failures.append(f"{bus}[{index}]: no routed delay to {crossing[0][0]}.{crossing[0][1]} in the report")
                    continue
                arrivals.append(delays[key])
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
