#!/usr/bin/env python3
"""Judge a testbench run: every test must pass except the listed misses, which must still fail."""
import re
import sys


def main():
    # with a test list (tb_sim --list) and the sets of the run (short, long, fewer, joined by commas),
    # a listed miss of another set need not run
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: check_run.py RUN_LOG KNOWN_MISSES [TEST_LIST SETS]")
    sets = {}
    if len(sys.argv) == 5:
        with open(sys.argv[3]) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 3:
                    sets[fields[0]] = fields[2]
        if not sets:
            sys.exit("check_run: the test list %s names no test" % sys.argv[3])
    misses = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, reason = line.rstrip("\n").split("\t", 1)
                if sets and name not in sets:
                    sys.exit("check_run: %s is listed as a miss but is no test" % name)
                if sets and sets[name] not in sys.argv[4].split(","):
                    continue
                misses[name] = reason
    results = {}
    summary = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"(PASS|FAIL) ([^\s:]+)", line)
            if match:
                results[match.group(2)] = match.group(1)
            elif re.match(r"\d+ passed, \d+ failed", line):
                summary = line.strip()
    if summary is None or not results:
        sys.exit("check_run: no test results or no summary line in the run log")
    errors = []
    for name, outcome in sorted(results.items()):
        if name in misses:
            if outcome == "PASS":
                errors.append("%s is listed as a miss but passes: take it off the list" % name)
            else:
                print("MISS %s (listed: %s)" % (name, misses[name]))
        elif outcome != "PASS":
            errors.append("%s failed" % name)
    for name in misses:
        if name not in results:
            errors.append("%s is listed as a miss but did not run" % name)
    for error in errors:
        print("check_run: " + error)
    print("check_run: %s; %d listed misses" % (summary, len(misses)))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
