#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--roots", required=True)
parser.add_argument("--card-only", default="", help="clocks whose asynchronous resets may come from card_rst alone")
parser.add_argument("--report", help="full report, with the passing resets and the synchronous resets")
args = parser.parse_args()
started = time.monotonic()

# cell types: clock inputs (not traced), reset pins and the mode that makes them asynchronous
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "DELAYG", "DELAYF", "DCCA", "TRELLIS_IO", "$_TBUF_"}
SEQUENTIAL = {
    "TRELLIS_FF": {"clocks": {"CLK"}, "resets": {"LSR": "CLK"}},
    "IDDRX1F": {"clocks": {"SCLK"}, "resets": {"RST": "SCLK"}, "always_async": True},
    "ODDRX1F": {"clocks": {"SCLK"}, "resets": {"RST": "SCLK"}, "always_async": True},
    "TRELLIS_DPR16X4": {"clocks": {"WCK"}, "resets": {}},
    "DP16KD": {"clocks": {"CLKA", "CLKB"}, "resets": {"RSTA": "CLKA", "RSTB": "CLKB"}},
    "PDPW16KD": {"clocks": {"CLKW", "CLKR"}, "resets": {"RST": "CLKR"}},
    "MULT18X18D": {"clocks": {f"CLK{n}" for n in range(4)}, "resets": {f"RST{n}": "CLK0" for n in range(4)}},
    "ALU54B": {"clocks": {f"CLK{n}" for n in range(4)}, "resets": {f"RST{n}": "CLK0" for n in range(4)}},
}
# the PLL's outputs are roots, and its own reset is held to the same rule as a register's
PLL = "EHXPLLL"
SINKS = {"USRMCLK", "$scopeinfo"}
STAGE_CONE_LIMIT = 64
sys.setrecursionlimit(20000)


def fail(message):
    print(f"check_resets: {message}")
    sys.exit(1)


def parameter(cell, name, default=""):
    return str(cell["parameters"].get(name, default)).rstrip()


try:
    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read {args.top} from {args.netlist}: {error}")
cells = module["cells"]
loaded = time.monotonic() - started

# names: the shallowest visible name of each bit, ahead of the names that autoname makes up
made_up = re.compile(r"_(TRELLIS_FF|TRELLIS_IO|TRELLIS_DPR16X4|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|DCCA|IDDRX1F|ODDRX1F)_[A-Z]")
rank = {}
for name, net in module["netnames"].items():
    bits = net["bits"]
    offset = net.get("offset", 0)
    for index, bit in enumerate(bits):
        if isinstance(bit, str):
            continue
        number = offset + (len(bits) - 1 - index if net.get("upto") else index)
        label = name if len(bits) == 1 else f"{name}[{number}]"
        key = (net["hide_name"], bool(made_up.search(label)), label.count("."), len(label), label)
        if bit not in rank or key < rank[bit]:
            rank[bit] = key


def label(bit):
    if isinstance(bit, str):
        return f"constant {bit}"
    return rank[bit][-1] if bit in rank else f"net {bit}"


# index of drivers and traced inputs
pins = {}
inout = set()
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        if port["direction"] in ("input", "inout") and not isinstance(bit, str):
            pins[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            if port["direction"] == "inout":
                inout.add(bit)

driver = {}
traced = {}
unknown = Counter()
problems = []
for name, cell in cells.items():
    kind = cell["type"]
    if kind in SINKS:
        continue
    directions = cell.get("port_directions")
    if directions is None:
        problems.append(f"cell {name} ({kind}) has no port directions")
        continue
    clocks = SEQUENTIAL[kind]["clocks"] if kind in SEQUENTIAL else set()
    inputs = []
    for port, bits in cell["connections"].items():
        direction = directions.get(port)
        if direction == "output":
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if bit in driver:
                    problems.append(f"{label(bit)} has two drivers, {driver[bit][0]} and {name}")
                driver[bit] = (name, port)
        elif direction in ("input", "inout") and port not in clocks:
            inputs.extend(bits)
        elif direction not in ("input", "inout"):
            problems.append(f"cell {name} ({kind}) port {port} has direction {direction}")
    if kind not in COMBINATIONAL and kind not in SEQUENTIAL and kind != PLL:
        unknown[kind] += 1
    traced[name] = inputs
for kind, count in sorted(unknown.items()):
    problems.append(f"cell type {kind} ({count} cells) is not known to this check")


def kind_of(bit):
    return cells[driver[bit][0]]["type"] if bit in driver else None


def clock_of(name, port):
    cell = cells[name]
    bits = cell["connections"].get(port, ["0"])
    edge = " falling" if cell["type"] == "TRELLIS_FF" and parameter(cell, "CLKMUX") == "INV" else ""
    return bits[0], label(bits[0]) + edge


# allowed roots
roots = {}
entries = []
try:
    with open(args.roots) as handle:
        lines = [line.split(None, 5) for line in handle if line.strip() and not line.startswith("#")]
except OSError as error:
    fail(f"cannot read {args.roots}: {error}")
domains = {}
for fields in lines:
    if len(fields) != 6 or fields[0] not in ("card", "clock") or fields[1] not in ("constant", "pin", "pll-lock", "register") \
            or (fields[0] == "card") != (fields[4] == "any"):
        fail(f"{args.roots}: cannot parse {' '.join(fields)}")
    reset, source, pattern, count, domain, reason = fields
    # only * is a wildcard, because brackets are part of the names
    matcher = re.compile(re.escape(pattern).replace(r"\*", ".*"))
    matched = set()
    if source == "constant":
        matched = {value for value in pattern.split(",") if value in ("0", "1")}
        if len(matched) != len(pattern.split(",")):
            fail(f"{args.roots}: constants are 0 and 1, not {pattern}")
    elif source == "pin":
        matched = {bit for bit, port in pins.items() if matcher.fullmatch(port)}
    elif source == "pll-lock":
        for name, cell in cells.items():
            if cell["type"] == PLL and matcher.fullmatch(name):
                matched.update(bit for bit in cell["connections"].get("LOCK", []) if not isinstance(bit, str))
    else:
        for name, net in module["netnames"].items():
            if matcher.fullmatch(name):
                matched.update(bit for bit in net["bits"] if not isinstance(bit, str))
        for bit in matched:
            if kind_of(bit) != "TRELLIS_FF":
                problems.append(f"root {pattern} matches {label(bit)}, which no flip-flop drives")
    if count != "-" and len(matched) != int(count):
        problems.append(f"root {source} {pattern} matches {len(matched)} bits, the list says {count}")
    entries.append((reset, source, pattern, len(matched), domain, reason.strip()))
    for bit in matched:
        roots[bit] = reset
        if reset == "clock":
            domains[bit] = domain

# terminals: where a trace ends on something that is not an allowed root
def terminal(bit):
    if isinstance(bit, str):
        return None if roots.get(bit) else f"constant {bit}"
    if bit in roots:
        return None
    # the outside drives a bidirectional pin too, so it ends the trace whatever drives it inside
    if bit in pins and (bit not in driver or bit in inout):
        return f"pin {pins[bit]}"
    if bit not in driver:
        return f"undriven {label(bit)}"
    name, port = driver[bit]
    kind = cells[name]["type"]
    if kind == PLL:
        return f"PLL output {name}.{port}"
    if kind not in COMBINATIONAL and kind not in SEQUENTIAL:
        return f"{kind} output {name}.{port}"
    return None


fanout = defaultdict(list)
for name, inputs in traced.items():
    for bit in inputs:
        fanout[bit].append(name)
outputs = defaultdict(list)
for bit, (name, port) in driver.items():
    if bit not in roots:
        outputs[name].append(bit)


# every bit that some failing terminal reaches, forwards through every cell
def reached(seeds):
    seen = set(seeds)
    work = list(seeds)
    while work:
        bit = work.pop()
        for name in fanout.get(bit, ()):
            for out in outputs[name]:
                if out not in seen:
                    seen.add(out)
                    work.append(out)
    return seen


every_bit = set(driver) | set(pins) | set(fanout) | {"x", "z"}
seeds = {bit for bit in every_bit if terminal(bit)}
bad = reached(seeds)
# a clock-loss root may reach only its own receive domain
clock_reach = {}
for domain in sorted(set(domains.values())):
    clock_reach[domain] = reached({bit for bit, own in domains.items() if own == domain})


# a synchronizer stage: a flip-flop whose D and CE come only from constants, flip-flops of other
# clocks and other stages of its own clock, so that it only passes a value on
stages = {}


def stage(name):
    if name in stages:
        return stages[name]
    stages[name] = False
    cell = cells[name]
    clock = cell["connections"].get("CLK", ["0"])[0]
    work = [bit for port in ("DI", "CE", "M") for bit in cell["connections"].get(port, [])]
    seen = set()
    result = True
    while work and result:
        bit = work.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        if bit not in driver or len(seen) > STAGE_CONE_LIMIT:
            result = False
            break
        source, _ = driver[bit]
        kind = cells[source]["type"]
        if kind in COMBINATIONAL and kind != "TRELLIS_IO":
            work.extend(traced[source])
        elif kind == "TRELLIS_FF":
            if source == name:
                result = False
            elif cells[source]["connections"].get("CLK", ["0"])[0] == clock:
                result = stage(source)
        else:
            result = False
    stages[name] = result
    return result


# the nearest sources of a failing reset net that are neither gates nor synchronizer stages
def sources(start, offending):
    failing = bad.union(*(clock_reach[domain] for domain in offending))
    found = set()
    seen = set()
    work = [start]
    while work:
        bit = work.pop()
        if bit in seen:
            continue
        seen.add(bit)
        reason = terminal(bit)
        if reason:
            found.add(reason)
            continue
        if domains.get(bit) in offending:
            found.add(f"clock-loss root {label(bit)} ({domains[bit]})")
            continue
        if isinstance(bit, str) or bit in roots or bit not in failing:
            continue
        name, port = driver[bit]
        kind = cells[name]["type"]
        if kind in COMBINATIONAL or (kind == "TRELLIS_FF" and stage(name)):
            work.extend(traced[name])
        else:
            _, clock = clock_of(name, min(SEQUENTIAL[kind]["clocks"]))
            source = cells[name]["attributes"].get("src", "").split("|")[0].rsplit(".", 1)[0]
            found.add(f"{'register' if kind == 'TRELLIS_FF' else kind} {label(bit)} ({clock}, {source or 'no source line'})")
    return sorted(found)


# asynchronous and synchronous reset pins
card_only = {name for name in args.card_only.split(",") if name}
asynchronous = defaultdict(list)
synchronous = defaultdict(Counter)
clocks_seen = set()
for name, cell in cells.items():
    kind = cell["type"]
    if kind == PLL:
        bit = cell["connections"].get("RST", ["0"])[0]
        if not isinstance(bit, str) or bit != "0":
            asynchronous[bit].append((name, "PLL reset", "PLL reset"))
        continue
    if kind not in SEQUENTIAL:
        continue
    spec = SEQUENTIAL[kind]
    if kind == "TRELLIS_FF":
        mode = parameter(cell, "SRMODE", "LSR_OVER_CE")
    elif spec.get("always_async"):
        mode = "ASYNC"
    else:
        mode = parameter(cell, "RESETMODE", "SYNC")
    if mode not in ("ASYNC", "SYNC", "LSR_OVER_CE"):
        problems.append(f"cell {name} ({kind}) has reset mode {mode}")
        mode = "ASYNC"
    for port, clock_port in spec["resets"].items():
        bits = cell["connections"].get(port)
        if not bits:
            continue
        bit = bits[0]
        clock_bit, clock = clock_of(name, clock_port)
        clocks_seen.add(label(clock_bit))
        if bit in ("0", "1"):
            continue
        if mode == "ASYNC":
            if kind != "TRELLIS_FF":
                kind_clock = f"{clock} {kind}"
            else:
                kind_clock = f"{clock} I/O" if "syn_useioff" in cell["attributes"] else clock
            asynchronous[bit].append((name, kind_clock, label(clock_bit)))
        else:
            synchronous[clock][label(bit)] += 1
for name in sorted(card_only - clocks_seen):
    problems.append(f"--card-only clock {name} clocks no register in the netlist")
for domain in sorted(set(domains.values())):
    if domain not in clocks_seen or domain in card_only:
        problems.append(f"clock-loss domain {domain} is not a clock of the netlist outside the --card-only clocks")

# verdict per asynchronous reset net
report = []
failures = []
passes = 0
for bit in sorted(asynchronous, key=lambda bit: label(bit)):
    users = asynchronous[bit]
    by_clock = Counter(clock for _, clock, _ in users)
    reach = ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items()))
    clocks = {clock for _, _, clock in users}
    offending = {domain for domain, reached_bits in clock_reach.items() if bit in reached_bits and clocks - {domain}}
    if isinstance(bit, str) or bit in bad or offending:
        found = sources(bit, offending)
        if isinstance(bit, str) or bit in bad:
            rule = "not an allowed root"
        elif clocks & card_only:
            rule = "only card_rst may reach these clocks"
        else:
            rule = "a clock-loss root reaches another clock"
        failures.append(f"FAIL {label(bit)}: {len(users)} registers ({reach}); {rule}: {'; '.join(found)}")
    else:
        passes += 1
        report.append(f"ok   {label(bit)}: {len(users)} registers ({reach})")

lines = ["allowed roots"]
lines += [f"  {reset:<5} {source:<8} {pattern:<34} {count:>3} {domain:<9} {reason}"
          for reset, source, pattern, count, domain, reason in entries]
lines += [f"FAIL {problem}" for problem in problems]
lines += ["asynchronous resets"] + failures
summary = (f"check_resets: {len(asynchronous)} asynchronous reset nets on "
           f"{sum(len(users) for users in asynchronous.values())} cells, {len(failures)} failing, "
           f"{len(problems)} other problems; {len(cells)} cells read in {loaded:.1f} s, "
           f"checked in {time.monotonic() - started:.1f} s")
sync_summary = ", ".join(f"{clock} {sum(nets.values())} cells on {len(nets)} nets" for clock, nets in sorted(synchronous.items()))
print("\n".join(lines + [f"synchronous resets, not judged: {sync_summary or 'none'}", summary]))
if args.report:
    sync_lines = ["synchronous resets"]
    for clock in sorted(synchronous):
        nets = synchronous[clock]
        sync_lines.append(f"  {clock}: {sum(nets.values())} cells on {len(nets)} nets")
        sync_lines += [f"    {net} {count}" for net, count in sorted(nets.items(), key=lambda item: (-item[1], item[0]))]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + report + sync_lines + [summary]) + "\n")
sys.exit(1 if failures or problems else 0)
