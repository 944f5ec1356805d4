#!/usr/bin/env python3
import argparse
import json
import re
import sys

# keep the source folder free of bytecode
sys.dont_write_bytecode = True
from check_skew import crossing_table, expand
from routed import COMBINATIONAL, REGISTERS, Routed, list_table
from timing_report import clock_name, lpf_clocks

BOUND_HEADER = ["Crossing", "Source", "Destination", "Bound"]
SYNCHRONIZERS = ("sync_bit.sv", "ctl_sync.sv")
RESET_SYNCHRONIZER = "reset_sync.sv"
# the bound of a path whose destination never takes the value, with the reason in the table's text
NEVER = "never written"
# LUT RAM write ports, timed by nextpnr in the write clock
RAM_WRITE_PORTS = re.compile(r"WCK|WRE|WAD\d|WD\d?$")


def bound_table(path, replaced):
    # each row: a name, the source and destination as ``module.register`` (``module`` alone for any
    # register of it, ``any`` for any register), and the bound in clock periods or in ns
    rows = list_table(path, ".. list-table:: Held-value bounds\n", BOUND_HEADER)
    for name in replaced:
        if name not in [row[0] for row in rows]:
            raise ValueError(f"{path}: no held-value bound named {name!r} to replace")
    classes = []
    for name, source, destination, bound in rows:
        bound = replaced.get(name, bound)
        sources = re.findall(r"``([^`]+)``", source)
        destinations = re.findall(r"``([^`]+)``", destination) or ([] if destination.strip() != "any" else ["any"])
        match = re.fullmatch(r"(?:(\d+) source)?(?: \+ )?(?:(\d+) destination)?(?: \+ )?(?:([\d.]+) ns)?", bound.strip())
        never = bound.strip() == NEVER
        if not sources or not destinations or not (never or match and any(match.groups())):
            raise ValueError(f"{path}: held-value bound row not understood: {name}, {source}, {destination}, {bound}")
        classes.append({"name": name, "sources": sources, "destinations": destinations, "bound": bound.strip(),
                        "never": never, "source_periods": 0 if never else int(match.group(1) or 0),
                        "destination_periods": 0 if never else int(match.group(2) or 0),
                        "fixed": 0.0 if never else float(match.group(3) or 0.0)})
    return classes


def speed_grade(path):
    # setup of every flip-flop input and the LUT RAM's write-to-read delay, in ns, from the timing
    # database that nextpnr's own delays come from (the greatest of each triple)
    with open(path) as db_file:
        cells = json.load(db_file)
    setup = {}
    clock_to_out = ram_read = None
    for entry in cells["SLOGICB"]:
        if entry["type"] == "SetupHold":
            setup[entry["pin"]] = max(setup.get(entry["pin"], 0.0), max(entry["setup"]) / 1000.0)
        elif entry["type"] == "IOPath" and (entry["from_pin"], entry["to_pin"]) == ("CLK", "Q0"):
            clock_to_out = max(entry["rising"] + entry["falling"]) / 1000.0
    for entry in cells["SDPRAME"]:
        if entry["type"] == "IOPath" and (entry["from_pin"], entry["to_pin"]) == ("WCK", "F0"):
            ram_read = max(entry["rising"] + entry["falling"]) / 1000.0
    ports = {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}
    if clock_to_out is None or ram_read is None or any(pin not in setup for pin in ports.values()):
        raise ValueError(f"{path}: no flip-flop or LUT RAM timing")
    return {port: setup[pin] for port, pin in ports.items()}, clock_to_out, ram_read


def instance(cell_name):
    # the module instance of a flat cell name: a.b.reg_TRELLIS_FF_Q_3, a.b.memory.0.1$DPRAM_COMB0 and
    # a.b.g_lane[1].reg_TRELLIS_FF_Q are in a.b
    name = cell_name.split("$", 1)[0]
    while re.search(r"\.\d+$", name):
        name = name.rsplit(".", 1)[0]
    name = name.rsplit(".", 1)[0] if "." in name else ""
    while re.search(r"\.g_\w+(\[\d+\])?$", name):
        name = name.rsplit(".", 1)[0]
    return name


def register_name(cell_name):
    name = cell_name.split("$", 1)[0]
    while re.search(r"\.\d+$", name):
        name = name.rsplit(".", 1)[0]
    return name.rsplit(".", 1)[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--routed", required=True, help="nextpnr --write JSON of the same run")
    parser.add_argument("--doc", required=True, help="doc/clocks.rst with the crossing and held-value bound tables")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--speed-db", required=True, help="cells.json of the speed grade in the Trellis database")
    parser.add_argument("--replace", action="append", default=[], metavar="CROSSING=BOUND",
                        help="a bound in place of the table's, to see the check fail")
    args = parser.parse_args()

    try:
        periods = {name: 1000.0 / mhz for name, mhz in lpf_clocks(args.lpf).items()}
        gray_patterns = crossing_table(args.doc)
        replaced = dict(item.split("=", 1) for item in args.replace)
        classes = bound_table(args.doc, replaced)
        setup, clock_to_out, ram_read = speed_grade(args.speed_db)
        routed = Routed(args.report, args.routed, periods)
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"check_crossings: {error}", file=sys.stderr)
        return 2
    cells, drivers = routed.cells, routed.drivers

    failures = []

    # source registers of the Gray-coded buses
    gray_cells = set()
    for pattern in gray_patterns:
        for bus in expand(pattern):
            bits = [bit for name, entry in routed.netnames.items()
                    if name == bus or re.fullmatch(re.escape(bus) + r"\[\d+\]", name) for bit in entry["bits"]]
            gray_cells |= {drivers[bit][0] for bit in bits if bit in drivers}

    def capture_clock(cell_name, port):
        cell = cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and port in ("DI", "M", "CE", "LSR"):
            return routed.clock_of(cell_name)
        if kind == "TRELLIS_COMB" and routed.is_ram(cell_name) and RAM_WRITE_PORTS.fullmatch(port) and port != "WCK":
            return routed.clock_of(cell_name, "WCK")
        if kind == "DP16KD" and not port.startswith("CLK"):
            letter = port.rstrip("0123456789")[-1]
            pdp = str(cell.get("parameters", {}).get("DATA_WIDTH_A", "")).strip("0") in ("36", "100100")
            if pdp:
                letter = "B" if re.fullmatch(r"OCEB|CEB|ADB([5-9]|1[0-3])", port) else "A"
            return routed.clock_of(cell_name, "CLK" + letter)
        if kind in ("IOLOGIC", "SIOLOGIC") and port not in ("CLK", "ECLK"):
            return routed.clock_of(cell_name) if "CLK" in cell["connections"] else None
        if kind == "MULT18X18D" and not port.startswith("CLK"):
            return routed.clock_of(cell_name, "CLK0") if "CLK0" in cell["connections"] else None
        return None

    def launch_clock(name, port):
        # the clock of a register output, None for a combinational or unclocked one
        cell = cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return routed.clock_of(name)
        if kind == "DP16KD":
            return routed.clock_of(name, "CLK" + port[2])
        if kind in ("IOLOGIC", "SIOLOGIC") and "CLK" in cell["connections"]:
            return routed.clock_of(name)
        if kind == "MULT18X18D" and "CLK0" in cell["connections"]:
            return routed.clock_of(name, "CLK0")
        return None

    def inputs(name):
        cell = cells[name]
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input" and not RAM_WRITE_PORTS.fullmatch(port):
                yield from (bit for bit in bits if not isinstance(bit, str))

    def combinational(name):
        return cells[name]["type"] in COMBINATIONAL or (cells[name]["type"] == "MULT18X18D" and
                                                         "CLK0" not in cells[name]["connections"])

    # the clocks whose registers reach a net within the cycle
    memo = {}

    def launches(bit):
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        found = set()
        if bit in drivers:
            name, port = drivers[bit]
            clock = launch_clock(name, port)
            if clock is not None:
                found.add(clock)
            elif combinational(name):
                if routed.is_ram(name):
                    found.add(routed.clock_of(name, "WCK"))
                for input_bit in inputs(name):
                    found |= launches(input_bit)
        memo[bit] = frozenset(found - {None})
        return memo[bit]

    def starts(bit, clock, through, seen):
        # registers of clock behind a net, with the number of combinational cells passed on the way
        if bit in seen or bit not in drivers or clock not in launches(bit):
            return []
        seen.add(bit)
        name, port = drivers[bit]
        if launch_clock(name, port) == clock:
            return [(name, "register", through)]
        found = []
        if routed.is_ram(name) and routed.clock_of(name, "WCK") == clock:
            found.append((name, "ram", through))
        for input_bit in inputs(name):
            found += starts(input_bit, clock, through + 1, seen)
        return found

    # every register input reached from a register of another clock
    pairs = []
    for name, cell in cells.items():
        if cell["type"] not in REGISTERS and not routed.is_ram(name):
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input":
                continue
            capture = capture_clock(name, port)
            if capture is None:
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                for launch in sorted(launches(bit) - {capture}):
                    for start, kind, through in starts(bit, launch, 0, set()):
                        pairs.append({"start": start, "kind": kind, "through": through, "end": name, "port": port,
                                      "bit": bit, "launch": launch, "capture": capture})

    # instances of each module: a flip-flop takes the name of a net it drives, which may be a net of the
    # parent or of a child, so each instance path goes to the module that most of its flip-flops come from
    votes = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF" and routed.source_file(name):
            path = votes.setdefault(instance(name), {})
            path[routed.source_file(name)] = path.get(routed.source_file(name), 0) + 1
    owners = {path: max(files, key=lambda file: (files[file], file)) for path, files in votes.items()}
    # a synchronizer instance is never a held-value instance, whatever its neighbours are named after
    synchronizers = {instance(name) for name in cells
                     if routed.source_file(name) in SYNCHRONIZERS + (RESET_SYNCHRONIZER,)}

    instances = {}
    for path, owner in owners.items():
        if path and path not in synchronizers:
            instances.setdefault(owner[: -len(".sv")], set()).add(path)

    def module_instances(module):
        return instances.get(module, set())

    # every instance path that holds a cell from the module's file, for cells that keep no RTL src
    paths = {}
    for name in cells:
        if routed.source_file(name):
            paths.setdefault(routed.source_file(name)[: -len(".sv")], set()).add(instance(name))

    def module_match(cell_name, wanted):
        # wanted is module, module.register or any
        if wanted == "any":
            return True
        module, _, register = wanted.partition(".")
        # a LUT RAM keeps only the src of the Yosys map, so its instance name places it
        if routed.source_file(cell_name):
            if routed.source_file(cell_name) != module + ".sv":
                return False
        elif instance(cell_name) not in paths.get(module, set()):
            return False
        return not register or register_name(cell_name).startswith(register)

    foreign_starts = {}
    for pair in pairs:
        foreign_starts.setdefault((pair["end"], pair["port"]), set()).add(pair["start"])

    # each pair to its crossing
    buses = {}
    counts = {"Gray": 0, "synchronizer": 0, "reset synchronizer": 0}
    for pair in pairs:
        start, end = pair["start"], pair["end"]
        end_file = routed.source_file(end)
        if start in gray_cells and end_file in SYNCHRONIZERS:
            counts["Gray"] += 1
            continue
        if end_file == RESET_SYNCHRONIZER:
            counts["reset synchronizer"] += 1
            continue
        if end_file in SYNCHRONIZERS and pair["kind"] == "register":
            # logic that only gates the bit with signals of its own clock cannot glitch it, and
            # logic that merges two bits of other clocks can
            foreign = foreign_starts[(end, pair["port"])]
            if len(foreign) > 1:
                failures.append(f"{start} -> {end}.{pair['port']}: a synchronizer takes {len(foreign)} registers "
                                f"of other clocks through logic")
            else:
                counts["synchronizer"] += 1
            continue
        held = next((row for row in classes
                     if any(module_match(start, source) for source in row["sources"])
                     and any(module_match(end, destination) for destination in row["destinations"])), None)
        if held is None:
            failures.append(f"{start} ({routed.source_file(start) or 'no source'}, {pair['launch']}) -> "
                            f"{end}.{pair['port']} ({end_file or 'no source'}, {pair['capture']}): "
                            f"a crossing of no listed class")
            continue
        # a bus is named by the instance it lies in, by the destination instance when the destination
        # is another module, and by the source instance when it is any register
        source_module = held["sources"][0].split(".")[0]
        destination_module = held["destinations"][0].split(".")[0]

        def inside(module, cell_name):
            return max((name for name in module_instances(module) if cell_name.startswith(name + ".")), key=len,
                       default=None)

        if destination_module == source_module:
            bus = inside(source_module, start) or inside(source_module, end) or instance(start)
        elif destination_module != "any":
            bus = inside(destination_module, end) or instance(end)
        else:
            bus = inside(source_module, start) or instance(start)
        entry = buses.setdefault((held["name"], bus or "top", pair["launch"], pair["capture"]), {"class": held, "paths": []})
        entry["paths"].append(pair)

    # the worst path of each pair of clocks, setup included
    pair_worst = {}
    for path in routed.critical_paths:
        start, end = clock_name(path.get("from", "")), clock_name(path.get("to", ""))
        if start != end and "<async>" not in (start, end):
            try:
                delay = sum(float(step["delay"]) for step in path["path"])
            except (KeyError, TypeError, ValueError):
                failures.append(f"unparsed critical path {start} -> {end} in the report")
                continue
            pair_worst[(start, end)] = max(pair_worst.get((start, end), 0.0), delay)

    # each bus against its bound
    rows = []
    for (class_name, bus, launch, capture), entry in sorted(buses.items()):
        held = entry["class"]
        if launch not in periods or capture not in periods:
            failures.append(f"{bus}: {launch} -> {capture} has no FREQUENCY constraint")
            continue
        bound = held["source_periods"] * periods[launch] + held["destination_periods"] * periods[capture] + \
            held["fixed"]
        count = len({(pair["end"], pair["port"]) for pair in entry["paths"]})
        if held["never"]:
            rows.append((class_name, bus, launch, capture, count, None, None, None))
            continue
        worst, worst_path = None, None
        for pair in entry["paths"]:
            arrivals = [arrival for clock, arrival in routed.arrivals.get((pair["end"], pair["port"]), [])
                        if clock == capture]
            if not arrivals:
                failures.append(f"{bus}: no routed arrival at {pair['end']}.{pair['port']} in the report")
                continue
            if pair["end"] not in cells or cells[pair["end"]]["type"] != "TRELLIS_FF":
                failures.append(f"{bus}: ends at a {cells[pair['end']]['type']}, whose setup is not known here")
                continue
            # The report gives one arrival per launching clock and names the launch of only the first,
            # so the worst arrival at the input stands for the crossing, and no crossing path of the
            # clock pair is longer than the pair's worst path that nextpnr reports. nextpnr does not
            # time the LUT RAM from its write clock, so a RAM read is the reported read path with the
            # RAM's own write-to-read delay in place of the address register's clock-to-out.
            arrival = max(late for _, late in arrivals)
            if pair["kind"] == "ram":
                total = arrival + ram_read - clock_to_out + setup[pair["port"]]
            else:
                total = min(arrival + setup[pair["port"]], pair_worst.get((launch, capture), float("inf")))
            if worst is None or total > worst:
                worst, worst_path = total, pair
        if worst is None:
            continue
        rows.append((class_name, bus, launch, capture, count, worst, bound, worst_path))
        if worst > bound:
            failures.append(f"{bus}: {worst:.3f} ns from {worst_path['start']} to {worst_path['end']}."
                            f"{worst_path['port']} against {bound:.3f} ns ({held['bound']})")

    # every listed class is found, and every instance of a module that is both source and destination
    for held in classes:
        if not any(class_name == held["name"] for class_name, *_ in rows):
            failures.append(f"{held['name']}: listed, but no such crossing in the routed design")
        module = held["sources"][0].split(".")[0]
        if held["destinations"] == [module]:
            for name in sorted(module_instances(module)):
                if not any(class_name == held["name"] and bus == name for class_name, bus, *_ in rows):
                    failures.append(f"{name}: a {module} with no crossing in the routed design")

    print(f"{'crossing':<24} {'bus':<58} {'clocks':<20} {'inputs':>6} {'worst ns':>9} {'bound ns':>9}")
    for class_name, bus, launch, capture, count, worst, bound, _ in rows:
        if worst is None:
            print(f"{class_name:<24} {bus:<58} {launch + '->' + capture:<20} {count:6d} {'-':>9} {'-':>9}  {NEVER}")
            continue
        flag = "  MISSED" if worst > bound else ""
        print(f"{class_name:<24} {bus:<58} {launch + '->' + capture:<20} {count:6d} {worst:9.3f} {bound:9.3f}{flag}")
    print(f"{counts['Gray']} Gray-coded bits, {counts['synchronizer']} synchronizer inputs and "
          f"{counts['reset synchronizer']} reset synchronizer inputs between clocks, which need no bound")
    for failure in failures:
        print(f"FAIL {failure}")
    timed = [row for row in rows if row[5] is not None]
    if timed and not failures:
        worst = min(timed, key=lambda row: row[6] - row[5])
        print(f"check_crossings: PASS, {len(timed)} held-value buses within their bounds, least margin "
              f"{worst[6] - worst[5]:.3f} ns ({worst[1]})")
    return 1 if failures or not timed else 0


if __name__ == "__main__":
    sys.exit(main())
