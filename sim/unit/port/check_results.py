#!/usr/bin/env python3
import re
import sys

TESTS = ["frames", "fcs_gap", "generation", "lane_reset", "credit_limit", "tx_frame",
         "clock_loss", "engine_reset", "engine_reset_stopped", "tx_reset", "port_disable",
         "random", "engine_reset_cut_frame", "tx_reset_traffic", "rx_reset_first_cycle",
         "clock_loss_full", "gap_full", "credit_wrap", "short_frame", "activity_led", "engine_reset_many",
         "destination", "reset_credit", "engine_reset_frame", "discard_full", "host_address",
         "losses_waiting", "first_one_ahead", "discard_credit", "skip_wrap", "clock_loss_skip",
         "marker_flag", "skip_merge", "skip_tiny_frames",
         "skip_during_frame", "records_merge", "engine_reset_full"]

expect_fail = "--expect-fail" in sys.argv[1:]
paths = [a for a in sys.argv[1:] if not a.startswith("--")]
if len(paths) != 1:
    sys.exit("usage: check_results.py [--expect-fail] LOG")

try:
    text = open(paths[0]).read()
except OSError as error:
    sys.exit(f"cannot read {paths[0]}: {error}")

results = dict(re.findall(r"^RESULT (\S+) (PASS|FAIL)", text, re.M))
problems = []
done = re.search(r"^DONE (\d+) failures", text, re.M)
if not done:
    problems.append("the run did not finish")
elif not expect_fail and done.group(1) != "0":
    problems.append(f"the run counts {done.group(1)} failures")
for name in TESTS:
    outcome = results.get(name)
    if outcome is None:
        problems.append(f"{name}: no result")
    elif expect_fail and outcome != "FAIL":
        problems.append(f"{name}: passed with a tampered expectation")
    elif not expect_fail and outcome != "PASS":
        problems.append(f"{name}: failed")

for problem in problems:
    print(problem)
if problems:
    sys.exit(1)
print(f"{len(TESTS)} tests {'failed as expected' if expect_fail else 'passed'}")
