#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# keep the source folder free of bytecode
sys.dont_write_bytecode = True
from routed import Routed, list_table
from timing_report import clock_name, lpf_clocks

KINDS = ("register to pin", "pin to register", "I/O register", "I/O cell", "clock")
PAD = "TRELLIS_IO"
IOLOGIC = ("IOLOGIC", "SIOLOGIC")
# cells that pass an input pin on to a register within the same cycle
COMBINATIONAL = ("TRELLIS_COMB", "CCU2C", "LUT4", "PFUMX", "L6MUX21")
CONSTANT_NETS = ("$PACKER_VCC_NET", "$PACKER_GND_NET")
# the flash clock leaves on the MCLK pin through USRMCLK, whose own delay nextpnr does not model
MCLK = "MCLK"


def bound_table(path):
    rows = list_table(path, ".. list-table:: Pin path bounds\n", ["Pins", "Path", "Clock", "Least (ns)", "Greatest (ns)"])
    bounds = []
    for row in rows:
        pins, kind, clock, least, greatest = row
        patterns = re.findall(r"``([^`]+)``", pins)
        if not patterns or kind not in KINDS:
            raise ValueError(f"{path}: pin path row without pins or with path {kind!r}: {pins}")
        clock = clock.strip("`")
        timed = kind in ("register to pin", "pin to register")
        try:
            least = float(least) if timed else None
            greatest = greatest if not timed or greatest in ("one period", "spread of one period") else float(greatest)
        except ValueError:
            raise ValueError(f"{path}: pin path row with bounds {least!r} and {greatest!r}: {pins}")
        if timed and clock in ("", "-"):
            raise ValueError(f"{path}: timed pin path row without a clock: {pins}")
        bounds.append({"patterns": patterns, "kind": kind, "clock": clock, "least": least, "greatest": greatest})
    return bounds


def matches(row, pin):
    return any(fnmatch.fnmatchcase(pin, pattern.replace("[", "[[]")) for pattern in row["patterns"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--routed", required=True, help="nextpnr --write JSON of the same run")
    parser.add_argument("--doc", required=True, help="doc/timing.rst with the pin path bound table")
    parser.add_argument("--lpf", required=True)
    args = parser.parse_args()

    try:
        periods = {name: 1000.0 / mhz for name, mhz in lpf_clocks(args.lpf).items()}
        bounds = bound_table(args.doc)
        routed = Routed(args.report, args.routed)
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"pin_paths: {error}", file=sys.stderr)
        return 2
    timings, netnames, cells = routed.timings, routed.netnames, routed.cells

    # pins: pad cells by port name, and MCLK by its USRMCLK
    pads = {name[: -len("$tr_io")]: name for name, cell in cells.items() if cell["type"] == PAD and name.endswith("$tr_io")}
    pin_of_cell = {cell: pin for pin, cell in pads.items()}
    for name, cell in cells.items():
        if cell["type"] == "USRMCLK":
            pin_of_cell[name] = MCLK
    pins = sorted(set(pin_of_cell.values()))
    if not pins:
        print("pin_paths: no pad cell in the routed netlist", file=sys.stderr)
        return 2

    drivers = routed.drivers
    bit_name = {bit: names[0] for bit, names in routed.bit_names.items()}
    iologic = {}
    for name, cell in cells.items():
        if cell["type"] in IOLOGIC and name.endswith("$IOL") and name[: -len("$IOL")] in pin_of_cell:
            iologic[pin_of_cell[name[: -len("$IOL")]]] = (name, cell)

    def source_pins(cell_name, seen):
        # input pins whose value reaches this cell's output within the cycle
        if cell_name in seen:
            return set()
        seen.add(cell_name)
        cell = cells[cell_name]
        if cell["type"] == PAD:
            return {pin_of_cell[cell_name]}
        if cell["type"] not in COMBINATIONAL:
            return set()
        found = set()
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input":
                continue
            for bit in bits:
                if bit in drivers:
                    found |= source_pins(drivers[bit][0], seen)
        return found

    # every routed path that starts or ends at a pin
    paths = []
    for net in timings:
        launch = net.get("event", "")
        for endpoint in net["endpoints"]:
            low, high = endpoint["delay"] if isinstance(endpoint["delay"], list) else (endpoint["delay"],) * 2
            target = endpoint["cell"]
            if target in pin_of_cell and (cells[target]["type"] == "USRMCLK" or endpoint["port"] in ("I", "T")):
                if launch == "<async>":
                    sources = sorted(source_pins(net["driver"], set()))
                    for pin in sources:
                        paths.append({"pin": pin, "kind": "pin to pin", "clock": pin_of_cell[target],
                                      "port": endpoint["port"], "least": low, "greatest": high, "via": net["driver"]})
                    if not sources:
                        paths.append({"pin": pin_of_cell[target], "kind": "unclocked to pin", "clock": "<async>",
                                      "port": endpoint["port"], "least": low, "greatest": high, "via": net["driver"]})
                else:
                    paths.append({"pin": pin_of_cell[target], "kind": "register to pin", "clock": clock_name(launch),
                                  "port": endpoint["port"], "least": low, "greatest": high, "via": net["driver"]})
            elif launch == "<async>" and endpoint["event"] != "<async>":
                for pin in sorted(source_pins(net["driver"], set())):
                    paths.append({"pin": pin, "kind": "pin to register", "clock": clock_name(endpoint["event"]),
                                  "port": f"{target}.{endpoint['port']}", "least": low, "greatest": high,
                                  "via": net["driver"]})

    failures = []
    print(f"{'pin':<16} {'path':<16} {'clock':<10} {'least':>7} {'greatest':>9} {'bound':>14}  result")

    # each routed path against the rows of its pin and kind
    worst = {}
    for path in paths:
        rows = [row for row in bounds if row["kind"] == path["kind"] and matches(row, path["pin"])]
        key = (path["pin"], path["kind"], path["clock"])
        if not rows:
            failures.append(f"{path['pin']}: {path['kind']} path on {path['clock']} to {path['port']} has no bound")
            continue
        row = rows[0]
        clock_ok = row["clock"] == "each" or row["clock"] == path["clock"]
        spread = row["greatest"] == "spread of one period"
        greatest = periods.get(path["clock"]) if row["greatest"] in ("one period", "spread of one period") else row["greatest"]
        if greatest is None:
            failures.append(f"{path['pin']}: no period known for {path['clock']}")
            continue
        verdict = "ok"
        if not clock_ok:
            verdict = f"clock is not {row['clock']}"
        elif not spread and path["greatest"] > greatest:
            verdict = f"MISSED by {path['greatest'] - greatest:.3f} ns"
        elif path["least"] < row["least"]:
            verdict = f"MISSED, {row['least'] - path['least']:.3f} ns early"
        entry = worst.setdefault(key, {"least": path["least"], "greatest": path["greatest"], "bound": (row["least"], greatest),
                                       "verdicts": set(), "spread": spread})
        entry["least"] = min(entry["least"], path["least"])
        entry["greatest"] = max(entry["greatest"], path["greatest"])
        entry["verdicts"].add(verdict)
        if verdict != "ok":
            failures.append(f"{path['pin']}: {path['kind']} on {path['clock']} to {path['port']}, "
                            f"{path['least']:.3f} to {path['greatest']:.3f} ns against {row['least']:g} to "
                            f"{greatest:.3f} ns: {verdict}")
    # a spread row holds the latest arrival of one pin on one clock to within a period of its earliest
    for (pin, kind, clock), entry in sorted(worst.items()):
        if entry["spread"] and entry["greatest"] - entry["least"] > entry["bound"][1]:
            entry["verdicts"].add("spread")
            failures.append(f"{pin}: {kind} on {clock} arrives from {entry['least']:.3f} to {entry['greatest']:.3f} ns, "
                            f"a spread of {entry['greatest'] - entry['least']:.3f} ns against {entry['bound'][1]:.3f} ns: "
                            f"MISSED by {entry['greatest'] - entry['least'] - entry['bound'][1]:.3f} ns")
    for (pin, kind, clock), entry in sorted(worst.items()):
        bound = f"{entry['bound'][0]:g} to {entry['bound'][1]:.3f}"
        if entry["spread"]:
            bound = f"spread {entry['bound'][1]:.3f}"
        result = "ok" if entry["verdicts"] == {"ok"} else "MISSED"
        print(f"{pin:<16} {kind:<16} {clock:<10} {entry['least']:7.3f} {entry['greatest']:9.3f} {bound:>14}  {result}")

    # pins that a row names but the report shows no path for, and pins in their I/O cells
    for pin in pins:
        rows = [row for row in bounds if matches(row, pin)]
        if not rows:
            failures.append(f"{pin}: no row of the pin path table names it")
            continue
        found = {path["kind"] for path in paths if path["pin"] == pin}
        for row in rows:
            kind = row["kind"]
            if kind == "register to pin" and kind not in found:
                pad = cells.get(pads.get(pin, ""), {})
                inputs = [bit for port in ("I", "T") for bit in pad.get("connections", {}).get(port, [])]
                if inputs and all(bit_name.get(bit) in CONSTANT_NETS or isinstance(bit, str) for bit in inputs):
                    print(f"{pin:<16} {kind:<16} {'-':<10} {'':>7} {'':>9} {'':>14}  constant, no path")
                else:
                    failures.append(f"{pin}: the report has no register to pin path for it")
            elif kind == "pin to register" and kind not in found:
                failures.append(f"{pin}: the report has no pin to register path for it")
            elif kind in ("I/O register", "I/O cell"):
                if "pin to register" in found or "pin to pin" in found:
                    failures.append(f"{pin}: routed from its pad into the fabric, not only into its I/O cell")
                if pin not in iologic:
                    failures.append(f"{pin}: no IOLOGIC at its pad")
                    continue
                name, cell = iologic[pin]
                bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "unplaced")
                mode = cell.get("parameters", {}).get("MODE", "")
                if kind == "I/O register":
                    clock_bits = cell["connections"].get("CLK", [])
                    clock = clock_name(bit_name.get(clock_bits[0], "")) if clock_bits else ""
                    if cell["parameters"].get("FF.INREGMODE") != "FF" or mode != "IREG_OREG":
                        failures.append(f"{pin}: IOLOGIC {bel} holds no input register (mode {mode or 'unset'})")
                    elif clock != row["clock"]:
                        failures.append(f"{pin}: input register at {bel} is clocked by {clock or 'nothing'}, not {row['clock']}")
                    else:
                        regset = cell["parameters"].get("FF.REGSET", "")
                        print(f"{pin:<16} {kind:<16} {clock:<10} {'':>7} {'':>9} {'':>14}  at {bel}, {regset.lower()}")
                else:
                    print(f"{pin:<16} {kind:<16} {'-':<10} {'':>7} {'':>9} {'':>14}  at {bel}, {mode}")

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"pin_paths: PASS, {len(paths)} routed pin paths of {len(pins)} pins within their bounds")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
