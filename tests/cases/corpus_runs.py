#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

STATS_HEADER = ["file", "bytes", "cmd_dict", "cmd_off", "saving_pct", "req_per_pos", "true_pass", "false_pass",
                "short", "long", "dict", "wire_in", "wire_dict", "wire_off", "bound_fail", "decode_fail"]
COUNTERS = STATS_HEADER[1:4] + STATS_HEADER[6:]
SMALL_LIMIT = 4096
MEDIUM_LIMIT = 65536


class RunError(Exception):
    pass


def read_manifest(corpus):
    path = os.path.join(corpus, "manifest.tsv")
    if not os.path.exists(path):
        raise RunError("%s is missing, run gen_corpus.py first" % path)
    rows = []
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["part", "file", "kind", "class", "bytes", "seed", "site"]:
            raise RunError("%s: unexpected header %r" % (path, header))
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise RunError("%s:%d: %d fields" % (path, number, len(fields)))
            row = dict(zip(header, fields))
            row["bytes"] = int(row["bytes"])
            row["path"] = os.path.join(corpus, row["file"])
            if not os.path.isfile(row["path"]) or os.path.getsize(row["path"]) != row["bytes"]:
                raise RunError("%s is missing or not %d bytes" % (row["path"], row["bytes"]))
            rows.append(row)
    return rows


def parse_stats(text, files):
    lines = text.splitlines()
    if not lines or lines[0].split() != STATS_HEADER:
        raise RunError("mbr-stats printed no header line")
    rows = {}
    total = None
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(STATS_HEADER):
            raise RunError("unparsed mbr-stats line: %r" % line)
        try:
            values = {name: int(v) for name, v in zip(STATS_HEADER[1:], fields[1:]) if name in COUNTERS}
        except ValueError:
            raise RunError("unparsed mbr-stats line: %r" % line)
        if fields[0] == "TOTAL":
            if total is not None:
                raise RunError("two TOTAL lines")
            total = values
        elif fields[0] in rows:
            raise RunError("%s reported twice" % fields[0])
        else:
            rows[fields[0]] = values
    if total is None:
        raise RunError("mbr-stats printed no TOTAL line")
    if sorted(rows) != sorted(files):
        raise RunError("mbr-stats reported %d files, %d were given" % (len(rows), len(files)))
    for name in COUNTERS:
        if sum(r[name] for r in rows.values()) != total[name]:
            raise RunError("TOTAL %s differs from the sum of the files" % name)
    return rows


RULE_OPTIONS = {1: ["--lazy", "1"], 2: ["--lazy", "2"], "full": ["--lazy", "2", "--lazy-full"]}


def run_stats(binary, image, requests, jobs):
    # every request is split into chunks of about equal bytes, and the chunks of all requests share one pool
    tasks = []
    for key, files, rule, loose in requests:
        chunks = [[] for _ in range(jobs)]
        loads = [0] * jobs
        for name in sorted(files, key=lambda n: -os.path.getsize(n)):
            k = loads.index(min(loads))
            chunks[k].append(name)
            loads[k] += os.path.getsize(name) + 4096
        tasks += [(loads[k], key, chunks[k], rule, loose) for k in range(jobs) if chunks[k]]
    tasks.sort(key=lambda task: -task[0])

    def one(task):
        _, key, chunk, rule, loose = task
        command = [binary, "--image", image] + RULE_OPTIONS[rule] + (["--loose-copy-rule"] if loose else []) + chunk
        try:
            done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise RunError("mbr-stats did not run: %s" % error)
        if done.returncode not in (0, 1):
            raise RunError("mbr-stats exited %d: %s" % (done.returncode, done.stderr.decode(errors="replace").strip()))
        rows = parse_stats(done.stdout.decode(), chunk)
        failed = sum(r["bound_fail"] + r["decode_fail"] for r in rows.values())
        if (done.returncode == 1) != (failed > 0):
            raise RunError("mbr-stats exit status %d disagrees with its failure counts" % done.returncode)
        return key, rows

    merged = {key: {} for key, _, _, _ in requests}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for key, rows in pool.map(one, tasks):
            merged[key].update(rows)
    return merged


def add(rows, names):
    total = {name: 0 for name in COUNTERS}
    for name in names:
        for key in COUNTERS:
            total[key] += rows[name][key]
    return total


def saving(total):
    if total["cmd_off"] == 0:
        return 0.0
    return 100.0 * (1.0 - total["cmd_dict"] / total["cmd_off"])


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(fraction * (len(ordered) - 1)))))
    return ordered[index]


def size_class(n):
    return "small" if n < SMALL_LIMIT else "medium" if n < MEDIUM_LIMIT else "large"


def worst_ratio(rows, names, column):
    worst = 0.0
    worst_name = "-"
    for name in names:
        r = rows[name]
        ratio = r[column] / r["wire_in"]
        if ratio > worst:
            worst, worst_name = ratio, name
    return worst, worst_name


GAIN_PARTS = ("eval", "holdout")


class MissList(list):
    def __init__(self, allowed):
        super().__init__()
        self.allowed = allowed
BOUND_PARTS = ("eval", "holdout", "incompressible", "adversarial")


def gain_check(failures, misses, part, value, bar):
    if value >= bar:
        return
    miss = "%s: saving at lazy 2 on responses under 4 KB is %.2f%%, below %.1f%%" % (part, value, bar)
    if part in misses.allowed:
        misses.append(("--allow-miss", miss))
    else:
        failures.append(miss)


def gain_report(say, failures, part, manifest_rows, rows1, rows2, bar, misses):
    kind_of = {row["path"]: row["kind"] for row in manifest_rows}
    responses = [row["path"] for row in manifest_rows]
    small = [row["path"] for row in manifest_rows if row["bytes"] < SMALL_LIMIT]
    if not small:
        raise RunError("the %s part has no response under 4 KB" % part)

    # dictionary gain on small responses, judged at lazy 2
    t1, t2 = add(rows1, small), add(rows2, small)
    say("Responses under 4 KB, %s part (%d responses, %d bytes), bar judged at lazy 2" % (part, len(small), t2["bytes"]))
    say("%-8s %12s %12s %9s" % ("lazy", "cmd_dict", "cmd_off", "saving"))
    say("%-8d %12d %12d %8.2f%%" % (2, t2["cmd_dict"], t2["cmd_off"], saving(t2)))
    say("%-8d %12d %12d %8.2f%%" % (1, t1["cmd_dict"], t1["cmd_off"], saving(t1)))
    gain_check(failures, misses, part, saving(t2), bar)
    say()

    per2 = [saving(rows2[name]) for name in small]
    per1 = [saving(rows1[name]) for name in small]
    say("Per-response saving under 4 KB, %s part, lazy 2 and lazy 1" % part)
    for lazy, per in ((2, per2), (1, per1)):
        say("lazy %d  min %.1f  p10 %.1f  p25 %.1f  median %.1f  p75 %.1f  p90 %.1f  max %.1f" % (
            lazy, min(per), percentile(per, 0.1), percentile(per, 0.25), percentile(per, 0.5),
            percentile(per, 0.75), percentile(per, 0.9), max(per)))
    buckets = [("<= 0", lambda v: v <= 0.0), ("0 to 5", lambda v: 0.0 < v < 5.0),
               ("5 to 10", lambda v: 5.0 <= v < 10.0), ("10 to 15", lambda v: 10.0 <= v < 15.0),
               ("15 to 20", lambda v: 15.0 <= v < 20.0), ("20 to 30", lambda v: 20.0 <= v < 30.0),
               (">= 30", lambda v: v >= 30.0)]
    say("%-12s %9s %9s" % ("saving %", "lazy 2", "lazy 1"))
    for label, test in buckets:
        say("%-12s %9d %9d" % (label, sum(1 for v in per2 if test(v)), sum(1 for v in per1 if test(v))))
    say()

    say("By kind and size, %s part, command bytes at lazy 2, saving at lazy 2 and lazy 1" % part)
    say("%-7s %-7s %6s %10s %11s %11s %8s %8s" % ("kind", "size", "jobs", "bytes", "cmd_dict", "cmd_off",
                                                    "lazy 2", "lazy 1"))
    for klass in ("small", "medium", "large", "all"):
        for kind in ("html", "js", "css", "json", "all"):
            names = [n for n in responses if (kind == "all" or kind_of[n] == kind) and
                     (klass == "all" or size_class(rows2[n]["bytes"]) == klass)]
            if not names:
                continue
            a, b = add(rows2, names), add(rows1, names)
            say("%-7s %-7s %6d %10d %11d %11d %7.2f%% %7.2f%%" % (kind, klass, len(names), a["bytes"], a["cmd_dict"],
                                                                  a["cmd_off"], saving(a), saving(b)))
    say()

    say("Verify requests per position, %s part, lazy 1" % part)
    say("%-18s %10s %9s %9s %9s %9s" % ("set", "positions", "requests", "true", "false", "dict copies"))
    for label, names in (("under 4 KB", small), ("all", responses)):
        a = add(rows1, names)
        requests = a["true_pass"] + a["false_pass"]
        say("%-18s %10d %9.4f %9.4f %9.4f %9d" % (label, a["bytes"], requests / a["bytes"], a["true_pass"] / a["bytes"],
                                                 a["false_pass"] / a["bytes"], a["dict"]))
    say()
    return saving(t1), saving(t2)


def lazy_saving(first, second):
    return 100.0 * (1.0 - second / first) if first else 0.0


def lazy_miss(first, second):
    return second > first


def lazy_report(say, failures, runs):
    columns = [(part, dictionary, column) for part in GAIN_PARTS
               for dictionary, column in (("on", "cmd_dict"), ("off", "cmd_off"))]
    totals = {rule: [add(runs[(part, rule)], sorted(runs[(part, rule)]))[column] for part, _, column in columns]
              for rule in (1, 2, "full")}
    missed = [lazy_miss(first, second) for first, second in zip(totals[1], totals[2])]

    say("Command bytes of every response by decision rule, lazy 2 against lazy 1")
    say("%-20s" % "rule" + "".join("%13s" % ("%s %s" % (part, dictionary)) for part, dictionary, _ in columns))
    for label, rule in (("lazy 1", 1), ("lazy 2", 2), ("full rule", "full")):
        say("%-20s" % label + "".join("%13d" % value for value in totals[rule]))
    for label, rule in (("lazy 2 saving", 2), ("full rule saving", "full")):
        say("%-20s" % label + "".join("%12.2f%%" % lazy_saving(first, second)
                                      for first, second in zip(totals[1], totals[rule])))
    say("%-20s" % "lazy 2 check" + "".join("%13s" % ("MISS" if m else "pass") for m in missed))
    full = [add(runs[(part, "full")], sorted(runs[(part, "full")])) for part in GAIN_PARTS]
    say("The full rule (mbr-stats --lazy-full, depth 2 before release 1.1) is printed, not judged")
    say("(its runs: %d bound failures, %d decode failures)." % (sum(t["bound_fail"] for t in full),
                                                               sum(t["decode_fail"] for t in full)))
    for (part, dictionary, _), first, second, m in zip(columns, totals[1], totals[2], missed):
        if m:
            failures.append("%s, dictionary %s: lazy 2 gives %d command bytes, %d more than lazy 1" % (
                part, dictionary, second, second - first))
    say()


def gain_only_runs(say, failures, misses, args, by_part):
    say("Gain only: responses under 4 KB, command bytes and bar at lazy 2, no expansion runs")
    say("%-10s %6s %12s %12s %9s %9s" % ("part", "jobs", "cmd_dict", "cmd_off", "lazy 2", "lazy 1"))
    for part in GAIN_PARTS:
        small = [row["path"] for row in by_part[part] if row["bytes"] < SMALL_LIMIT]
        if not small:
            raise RunError("the %s part has no response under 4 KB" % part)
        runs = run_stats(args.stats, args.image, [((part, lazy), small, lazy, False) for lazy in (1, 2)], args.jobs)
        t1, t2 = add(runs[(part, 1)], small), add(runs[(part, 2)], small)
        say("%-10s %6d %12d %12d %8.2f%% %8.2f%%" % (part, len(small), t2["cmd_dict"], t2["cmd_off"], saving(t2),
                                                    saving(t1)))
        gain_check(failures, MissList([]), part, saving(t2), args.bar)


def full_runs(say, failures, misses, args, by_part):
    requests = [((part, lazy), [row["path"] for row in by_part[part]], lazy, False)
                for part in BOUND_PARTS for lazy in (1, 2)]
    requests += [((part, "full"), [row["path"] for row in by_part[part]], "full", False) for part in GAIN_PARTS]
    requests.append(("loose", [row["path"] for row in by_part["adversarial"]], 1, True))
    runs = run_stats(args.stats, args.image, requests, args.jobs)
    loose = runs["loose"]

    gains = {}
    for part in GAIN_PARTS:
        gains[part] = gain_report(say, failures, part, by_part[part], runs[(part, 1)], runs[(part, 2)], args.bar, misses)
    say("Dictionary gain under 4 KB against the %.1f%% bar, judged at lazy 2" % args.bar)
    say("%-10s %9s %9s" % ("part", "lazy 2", "lazy 1"))
    for part in GAIN_PARTS:
        say("%-10s %8.2f%% %8.2f%%" % (part, gains[part][1], gains[part][0]))
    say()

    lazy_report(say, failures, runs)

    # expansion bound
    say("Expansion bound: output wire bytes never above input wire bytes, dictionary on and off")
    say("%-16s %4s %6s %10s %10s %11s  %s" % ("corpus", "lazy", "jobs", "bound_fail", "decode_fail", "worst ratio", "worst job"))
    for part in BOUND_PARTS:
        for lazy in (1, 2):
            rows_part = runs[(part, lazy)]
            names = sorted(rows_part)
            a = add(rows_part, names)
            ratio, worst = max(worst_ratio(rows_part, names, "wire_dict"), worst_ratio(rows_part, names, "wire_off"))
            say("%-16s %4d %6d %10d %11d %11.4f  %s" % (part, lazy, len(names), a["bound_fail"], a["decode_fail"],
                                                       ratio, os.path.basename(worst)))
            if a["bound_fail"] or a["decode_fail"]:
                failures.append("%s at lazy %d: %d bound failures, %d decode failures" % (
                    part, lazy, a["bound_fail"], a["decode_fail"]))
    say()

    names = sorted(loose)
    a = add(loose, names)
    failed = [os.path.basename(n) for n in names if loose[n]["bound_fail"]]
    ratio, worst = max(worst_ratio(loose, names, "wire_dict"), worst_ratio(loose, names, "wire_off"))
    say("Loosened copy rule (copy when its bytes are at most the bytes it covers), adversarial, lazy 1")
    say("bound_fail %d of %d runs, worst ratio %.4f (%s)" % (a["bound_fail"], 2 * len(names), ratio, os.path.basename(worst)))
    say("failing jobs: %s" % (", ".join(failed) if failed else "none"))
    if a["decode_fail"]:
        failures.append("the loosened rule broke %d decodes" % a["decode_fail"])
    if not a["bound_fail"]:
        failures.append("the loosened copy rule passed the expansion check, so the check cannot see a bad rule")


def main():
    parser = argparse.ArgumentParser(description="Compression and expansion runs of the model on the corpora.")
    parser.add_argument("--corpus", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--stats", required=True, help="mbr-stats binary")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--bar", type=float, default=10.0, help="least saving on responses under 4 KB, percent")
    parser.add_argument("--gain-only", action="store_true",
                        help="only the gain on responses under 4 KB, judged at lazy 2, no expansion runs")
    parser.add_argument("--allow-miss", default="", metavar="PART",
                        help="report a miss of the bar on this part without failing (--gain-only ignores it)")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if args.allow_miss not in ("",) + GAIN_PARTS:
        parser.error("--allow-miss takes one of %s" % ", ".join(GAIN_PARTS))

    out = []
    failures = []
    misses = MissList([args.allow_miss] if args.allow_miss else [])

    def say(line=""):
        out.append(line)

    try:
        if not os.path.isfile(args.image):
            raise RunError("%s is missing" % args.image)
        if not os.access(args.stats, os.X_OK):
            raise RunError("%s is not an executable" % args.stats)
        manifest = read_manifest(args.corpus)
        by_part = {}
        for row in manifest:
            by_part.setdefault(row["part"], []).append(row)
        parts = GAIN_PARTS if args.gain_only else BOUND_PARTS
        for part in parts:
            if not by_part.get(part):
                raise RunError("the corpus has no %s part" % part)

        say("Model compression runs")
        say("image %s, corpus %s" % (args.image, args.corpus))
        say()

        (gain_only_runs if args.gain_only else full_runs)(say, failures, misses, args, by_part)
    except RunError as error:
        failures.append(str(error))

    say()
    say("RESULT: %s" % ("FAIL" if failures else "PASS"))
    for failure in failures:
        say("  " + failure)
    for flag, miss in misses:
        say("  MISS, not counted by %s: %s" % (flag, miss))
    text = "\n".join(out) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as f:
        f.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
