import json
import re

from timing_report import clock_name

# cells that pass a value on within the cycle
COMBINATIONAL = ("TRELLIS_COMB", "CCU2C", "LUT4", "PFUMX", "L6MUX21", "TRELLIS_RAMW")
REGISTERS = ("TRELLIS_FF", "DP16KD", "MULT18X18D", "IOLOGIC", "SIOLOGIC")
# a TRELLIS_COMB in this mode is a LUT RAM, written on WCK and read through its LUT inputs
RAM_MODE = "DPRAM"


def list_table(path, marker, header):
    # rows of the reStructuredText list-table that follows marker
    with open(path) as doc:
        text = doc.read()
    section = text.split(marker, 1)
    if len(section) != 2:
        raise ValueError(f"{path}: no {marker.strip()!r}")
    rows = []
    for line in section[1].splitlines():
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif (line.startswith("     - ") or line.rstrip() == "     -") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   :"):
            break
    if len(rows) < 2 or rows[0] != header:
        raise ValueError(f"{path}: unexpected header {rows[0] if rows else None} after {marker.strip()!r}")
    for row in rows[1:]:
        if len(row) != len(header):
            raise ValueError(f"{path}: row with {len(row)} cells after {marker.strip()!r}: {row[:2]}")
    return rows[1:]


class Routed:
    """The routed netlist of nextpnr --write and the detailed net timings of its --report."""

    def __init__(self, report_path, routed_path, clocks=()):
        with open(report_path) as report_file:
            report = json.load(report_file)
        if "detailed_net_timings" not in report:
            raise ValueError(f"{report_path}: no detailed_net_timings, written without --detailed-timing-report")
        self.timings = report["detailed_net_timings"]
        self.critical_paths = report.get("critical_paths", [])
        with open(routed_path) as routed_file:
            modules = json.load(routed_file)["modules"]
        design = next((module for module in modules.values()
                       if str(module.get("attributes", {}).get("top", "0")).strip("0")), next(iter(modules.values())))
        self.netnames, self.cells = design["netnames"], design["cells"]

        # bit ids to names, a bit of a wider net as name[index], drivers and sinks
        self.clocks = set(clocks)
        self.bit_names = {}
        for name, entry in self.netnames.items():
            bits = entry["bits"]
            offset = int(entry.get("offset", 0))
            for index, bit in enumerate(bits):
                if len(bits) == 1:
                    self.bit_names.setdefault(bit, []).append(name)
                else:
                    position = offset + (len(bits) - 1 - index if entry.get("upto") else index)
                    self.bit_names.setdefault(bit, []).append(f"{name}[{position}]")
        self.drivers, self.sinks = {}, {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (cell_name, port)
                    elif direction == "input":
                        self.sinks.setdefault(bit, []).append((cell_name, port))
        self.report_nets = {net["net"] for net in self.timings}

        # arrival ranges by sink, and by net and sink for the net that the report names
        self.arrivals = {}
        self.net_arrivals = {}
        for net in self.timings:
            for endpoint in net["endpoints"]:
                delay = endpoint["delay"]
                values = [float(value) for value in delay] if isinstance(delay, list) else [float(delay)]
                arrival = (min(values), max(values))
                self.arrivals.setdefault((endpoint["cell"], endpoint["port"]), []).append(
                    (clock_name(endpoint["event"]), arrival))
                self.net_arrivals[(net["net"], endpoint["cell"], endpoint["port"])] = arrival

    def net_name(self, bit):
        return sorted(self.bit_names.get(bit, [str(bit)]), key=len)[0]

    def report_net(self, bit):
        return next((name for name in self.bit_names.get(bit, []) if name in self.report_nets), None)

    def clock_of(self, cell_name, port="CLK"):
        # the constrained clock among the names of the clock net, or its shortest name
        bits = self.cells[cell_name]["connections"].get(port, [])
        if len(bits) != 1 or bits[0] not in self.bit_names:
            return None
        names = [clock_name(name) for name in self.bit_names[bits[0]]]
        return next((name for name in names if name in self.clocks), clock_name(self.net_name(bits[0])))

    def source_file(self, cell_name):
        # the RTL file that the cell came from, by its first src entry outside the Yosys library
        for source in self.cells[cell_name].get("attributes", {}).get("src", "").split("|"):
            path = source.rsplit(":", 1)[0]
            if path and "/share/yosys/" not in path:
                return path.rsplit("/", 1)[-1]
        return ""

    def is_ram(self, cell_name):
        cell = self.cells[cell_name]
        return cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == RAM_MODE
