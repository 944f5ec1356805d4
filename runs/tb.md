# Top-level testbench

## Report and record mends, commits 52bfe4f to 39b2095

The three new top-level tests ran on the RTL of 93b3384 and of 52bfe4f,
each with the harness of 39b2095, on the default seed and seeds 11 to 15:

    93b3384 tx_reset_report: case B: the first frame after the transmit reset reports lane 0
      generation 1, limit 243C and committed 0B92, expected generation 1, limit 2DB8
      (consumed 0DB8) and committed 2408 ... (and 8 more)
    93b3384 engine_reset_records_full: port 2 lane 0: 0 generation changes by 300 us after the
      transmit reset ended, expected 1; it reports generation 1 with limit 0864 and committed 1438
    93b3384 committed_records_full: lane 0 of port 1 reports committed 09F0, the end of 16 of 30
      frames, 50 us after the end of the host's last frame at 12A2
    52bfe4f: PASS on every seed (committed_records_full caught up 0.76 us after the last frame)

The first `engine_reset_records_full` passed on 93b3384 with seeds 11 and
12, because the lane was still read after the small jobs had arrived and
the FIFO had room again; the jobs are now sent once the consumed offset
has stopped. At 52bfe4f, `gap_records_waiting` and `gap_second_loss`
failed their set-up checks that the reported committed offset lagged the
host by 8 frames at a loss, which the merge takes out; they now check that
the consumed offset lies 8 frames behind, and `make tb-fewer` passes 5 of 5
(1 min 27 s with the build). `make tb-short` at 52bfe4f with the new tests
passed 71 of 71 in 14 min 54 s.

The port unit testbench failed 6 tests at 52bfe4f before it was changed
(`clock_loss_full`, `gap_full`, `discard_full`, `losses_waiting`,
`first_one_ahead` with `merged commit waiting is 0x0, expected 0x1`, and
`clock_loss_skip`, which then ran out of simulated time), because the
merge kept the FIFO below full, and `tx_reset_traffic` saw the first frame
after the reset a cycle later. The tests now hold the merge off but in
`records_merge`. A build of the testbench took 1,458 s at Verilator's
default -Os and 64 s at -O0, and a run 28 s against 150 s; an -O1 build was
still compiling after 10 minutes and was stopped. `make port-test` at -O0
passes 36 of 36 on both builds and fails all under tamper in 3 min 48 s.
The planted fault `flush_pops_late` (no pop before the final count)
escaped the 36 tests, and `engine_reset_full` was written for it: with it
the fault is caught and `make port-test` passes 37 of 37. All 22 planted
faults of `sim/unit/port/mutants.py` (three new: `slot_shut_in_reset`,
`flush_pops_late`, `no_merge`) were caught, run in four groups side by
side in 25 minutes.

At 6931811 (RTL of 52bfe4f): `make gate-smoke` booted the flat eight-engine
netlist in 2,714 s (47.216 ms simulated) and passed `smoke`, `make
tb-xcheck` passed with 20,000 samples, and at 39b2095 `make tb-coverage`
gave 98.7% (3,721 of 3,771 lines); the merge pop was hit 668 times and the
flush pops in every reset. `.ci/run` passed on a clean clone of 39b2095 in
22 min 30 s beside those runs, and on a clean clone of 71f39d2 (with
`engine_reset_full`) in 20 min 33 s on a quiet machine.

## Release 1.0, commit a6f3a01

In `make release` on a clean clone (`runs/release.md`): `make tb-long`
119 of 119 on six jobs in 81.5 min (`line_rate` 119.4, 119.8, 119.2 and
119.6 MB/s, all 79 reset skew variants), `make tb-coverage` 98.3%
(3,346 of 3,403 lines), `make tb-xcheck` pass, and the gate-level smoke
test on the flat eight-engine netlist of a6f3a01 with four threads: boot
3,614.1 s, then `smoke` passes with every job equal to the model. `make
gate-check-test` on the same netlist with one LUT of engine 0's frame
buffer write data held at 1 fails with two failed checks (port 1's job
02D0D400 without its end command, and one more), as it must. Both gate
runs took 80 and 82 minutes beside the rest of the release, of which 20
minutes were the Verilator build.

## Eight-engine gate-level smoke test on the flat image of fd41dca

`make gate-smoke` (eight engines) on the flat netlist that `make
flow-image` writes and place and route takes, at 827ea3e, whose RTL,
flow and primitive models equal fd41dca's, and before the DP16KD model of
796634f: the dictionary booted in 4,403.3 s (47.216 ms simulated, load
47.045 ms), and `smoke` passed with one job a port equal to the model
(`jobs checked 4, mismatched 0`). The Verilator build of the 67 MB
netlist took 7 min on eight jobs. The run had one thread on a machine at a
load average of 10 to 50.

A build with `--threads 4` booted the same netlist in 3,245.1 s under the
same load, but its test stalled: the testbench forks a child for each test
after the boot, and a forked child of a multithreaded model has no worker
threads. Since cea2158 a lone test with `--jobs 1` runs in the booted
process, and `make gate-smoke` builds on four threads (`GATE_THREADS`).

## Commit fd41dca, the landed RTL

Runs on the RTL of fd41dca (the index copies in EBR of 4,096 × 4 and
8,192 × 2, and the transmit counter pulses of f77378e), in a worktree of
its own beside `make release-pnr`:

| Run | Result | Time |
|---|---|---|
| `make tb-xcheck` | pass: 19,999 samples in the 20 µs after reset, no unknown control output | 224 s |
| `make tb-coverage TB_JOBS=3` | 98.3% of the RTL lines (3,309 of 3,366), every test of the short set passed | 1,245 s with the build |
| `make tb-long TB_JOBS=4` | 40 of 40 pass; `line_rate` 119.4, 119.8, 119.2 and 119.6 MB/s against bars of 117.4 to 117.6, and `reload` (142 ms simulated, 2,978 s) pass | 5,097 s with the build and the corpus |
| `make gate-smoke GATE_ENGINES=1` | pass: the dictionary booted (1,822.9 s) through the index copies' new block RAM modes, one job a port equal to the model | 2,374 s with the synthesis and build |

`make gate-check-test` at fd41dca passes: the smoke test fails on the
faulty one-engine netlist ("last 8 bytes are not an end command", and 160
more failed checks), 1,954 s with its synthesis and build. The
eight-engine gate-level smoke test was not run.

## Commit 9f394da, the release checks on the new dictionary

Runs on the RTL of 9f394da, which holds the dictionary changes of 8300e4f
and 1780e56 and the timing changes of e189d45, a941cdd and 9f394da,
Verilator 5.046, on a machine shared with `make release-pnr` and the
unit runs out of context:

| Run | Result | Time |
|---|---|---|
| `make tb-xcheck` | pass: 19,999 samples in the 20 µs after reset, no unknown control output | 230 s |
| `make tb-coverage TB_JOBS=3` | 98.3% of the RTL lines (3,305 of 3,362), every test of the short set passed | 1,284 s with the build |
| `make tb-long TB_JOBS=4` | 40 of 40 pass; `line_rate` 119.4, 119.8, 119.2 and 119.6 MB/s against bars of 117.4 to 117.6, `line_rate_random`, `unequal_load`, `rxc_lost_full_load` and `reload` (142 ms simulated, 3,220 s) pass | 5,067 s with the build |
| `make gate-smoke GATE_ENGINES=1` | pass: the dictionary booted (1,717.0 s), one job a port equal to the model | 70.8 min for this and the next run, with both syntheses and builds |
| `make gate-check-test` | pass: the smoke test fails on the faulty one-engine netlist ("last 8 bytes are not an end command", and 160 more failed checks) | |

The eight-engine gate-level smoke test (`make gate-smoke`) was not run.

## Commit ca69866, the release checks again

Runs on the RTL of 384442f (ca69866 changes only documents), Verilator
5.046, on a machine shared with place-and-route runs:

| Run | Result | Time |
|---|---|---|
| `make tb-xcheck` | pass: 19,999 samples in the 20 µs after reset, no unknown control output | 193 s |
| `make tb-coverage TB_JOBS=2` | 98.3% of the RTL lines (3,290 of 3,347) | 1,418 s |
| `make tb-long TB_JOBS=4` | 40 of 40 pass; `line_rate` 119.2 to 119.8 MB/s against bars of 117.4 to 117.6, `line_rate_random` and `reload` (142 ms simulated) pass | 4,965 s |
| `make gate-smoke GATE_ENGINES=1` | fail: the dictionary booted (1,777.8 s), every port sent and committed its job, and no frame came back in 2,000 µs | 2,254 s |

`line_rate_random`, the listed miss of ad4139c, passes in the full set.

The model cannot simulate that netlist. The verifiers' pending queue of
b23e5f0 sits in DP16KD cells with 36-bit ports, a mode that spans both
ports, and `sim/ecp5/DP16KD.v` reads and writes 18-bit words only, so the
pending entries do not come back as written at gate level (found by
reading the model; ca69866 was not run again with a 36-bit model). The RTL
testbench does not use that model. With the
pending queue in distributed RAM (1780e56, which leaves no 36-bit block
RAM in the design), `make gate-smoke GATE_ENGINES=1` passes: boot in
1,686.1 s, one job a port equal to the model, 2,047 s in all. The model
now stops at time 0 on a width it does not model (87620a0), which was seen
on a DP16KD with 36-bit ports under Icarus. `tb-xcheck`, `tb-coverage`
and `tb-long` were not repeated on the RTL of 1780e56; `make tb-short`
passes on it in CI.

## Commit 8e01ee2, `line_rate_random` alone

The drop of `line_rate_random` came from the lane writer's credit limit,
whose top bits were registered apart from the consumed word's low bits: in
the cycle in which the low bits wrapped past a lane-size multiple, the limit
read 0x4000 where 0x4164 was granted, and a frame within its credit was
refused. 8e01ee2 registers the limit whole. The port test `credit_wrap`
(`make port-test`) steps the consumed offset across such a multiple while a
short frame's credit is decided; on the writer of 8b2ae18 it fails with
RX_DROPPED 3 and RX_GAPS 3, and at 8e01ee2 it passes with the 17 others.

`tb_sim --long --jobs 1 --corpus build/corpus line_rate_random` (the test's
own seed, 1154640426, so the stimulus of the failing run) then passes:
every port at 119.3 to 119.7 MB/s over 5,624 µs against bars of 117.5 to
117.7, no gap report, no dropped frame, 279 jobs equal to the model, 7,442
µs simulated after a boot of 374 s. The rest of `make tb-long` was not
rerun at 8e01ee2.

## Commit ad4139c

`make tb-long TB_JOBS=6` at ad4139c (56 min 39 s): 39 of 40 pass. `line_rate` ran every port at 119.2 to
119.6 MB/s against a bar of 117.5, and `unequal_load` and
`rxc_lost_full_load` pass. `line_rate_random` ran every port at 119.2 to
119.7 MB/s over 8,027 µs, but port 3's lane 0 reported a gap at 48,726 µs,
one job of port 3 ended short (82 ended, 81 complete), and the test failed
at 57,012.850 µs on "port 3 dropped 1 frames". The test on its own on the
RTL of e85a14c (`tb_sim --long --corpus ... line_rate_random`, seed from
the test name, so the same stimulus) failed at the same time with the same
message, so the fault predates this landing's changes; it passed at
2cb6a3d. `reload` passes (142 ms simulated in 39 minutes).

`make tb-short` passes 30 of 30 and `make tb-coverage` covers 98.1% of the
RTL lines (3,115 of 3,175, 18 min 8 s) at ad4139c.

Runs on the eight-engine build (`montero_top` with `ENGINES` = 8), Verilator
5.046 with `--timing`, on commit 2cb6a3d (every unit of this landing
merged). Times are wall-clock on a machine shared with other work.

## Short set

`make tb-short` on the merged tree first gave 27 of 30 passing. Three
failures were faults of the tests, not of the design, and were fixed in
2cb6a3d:

| Test | Failure | Fix |
|---|---|---|
| `transmit_reset` | `STATUS` 0x43F3 "does not show the transmit domain in reset" | the test read bit 13 (ctl in reset); the transmit domain is bit 14 |
| `credit_edge`, `tb_credit_word_rounding` | "consumed offset 003C is a multiple of 4" | the token stages of the port and the dispatcher take two entries of the job that waits while binding is stopped, and they count as consumed; the test now brings the offset to a multiple of 4 first, so that it is again 2 past one when the lane is filled |

After the fix all three pass (`tb_sim transmit_reset credit_edge
tb_credit_word_rounding`), and `tb_engine_reset_rxc_stopped`, the listed
miss of the last landing, passes and left `sim/tb/known_misses.txt`. The
short set in CI is in the README.

## Coverage

`make tb-coverage TB_JOBS=2` at b4521b7 (22 min 38 s with its build, on a
loaded machine) covered 98.0% of the RTL lines (3,082 of 3,144) on the
short set of the eight-engine build.

## Long set

`make tb-long TB_JOBS=5` on the build before the three test fixes took 1 h 5 min, 37 of 40 passing; the three failures were the test faults above, and the three passed in long form after the fix (`tb_sim --long --corpus build/corpus transmit_reset credit_edge tb_credit_word_rounding`):

| Test | Result |
|---|---|
| every short test in its long form | pass, but for the three test faults above, which were rerun in short form after the fix |
| `boot_golden`, `boot_golden_header`, `boot_corrupt_golden`, `boot_no_dictionary`, `boot_golden_verify` | pass, with `LOAD_STATUS` checked for both images |
| `line_rate`, `line_rate_random`, `unequal_load`, `rxc_lost_full_load` | pass, figures below |
| `reload` (52 min), `tb_reload_ending_job`, `engine_reset_reload` (18 min each) | pass |

## Line rate

MB/s of job bytes per port. The bar of a port in full frames is 118 MB/s
(98.1% of 120.3); for responses under 1 KB it is 98.1% of what the port's
own frames allow on the line (`doc/testbench.rst`, Line rate). Every host
returns credit 80 µs after a report, the specification's turnaround.

| Test | Port 0 | Port 1 | Port 2 | Port 3 | Before this landing |
|---|---|---|---|---|---|
| `line_rate` (evaluation responses up to 64 KB) | 119.4 | 119.4 | 119.5 | 119.4 | 112.4, 112.4, 109.9, 103.9 |
| `line_rate_random` (incompressible) | 119.3 | 119.7 | 119.6 | 119.5 | 91.6, 90.0, 89.9, 73.6 |
| `unequal_load` (port 0 over 64 KB, port 1 under 1 KB) | 119.8 | 111.5 (line limit 111.4, bar 109.3) | 119.1 | 119.2 | not run |
| `rxc_lost_full_load` (port 2's RXC stopped for 50 µs) | 119.5 | 119.5 | 119.2 from 200 µs after its new generations | 119.6 | not run |

Every run went on until every engine had run at least 20 jobs in the
window (5.3 to 6.0 ms). No frame was dropped and no host waited for data.
Hosts waited for credit 0.2 to 0.6% of the line time (1.6% on port 2 in
`rxc_lost_full_load`, over the whole window including the loss).

From `line_rate`:

    port 0: 119.4 MB/s of job bytes (119.5 of lane data) over 5324 us, 474 frames, wire limit 119.7, bar 117.4; lanes read at 59.9 and 59.8 MB/s; line idle for credit 0.2%, for data 0.0%, otherwise 0.0%
    engine 0: 45 jobs, 337627 bytes (63.4 MB/s); cycles lost to verify 3.2%, input 15.2%, output 0.0%, job 3.2%; job_idle high 4.8%; 1.35 cycles a byte while not idle

Each lane was read at 58.5 to 60.3 MB/s, half a port, and every engine lost
13 to 17% of its cycles waiting for lane data, so the engines had room to
spare. On incompressible input the engines lost 28 to 30% to lane data and
none to output space, where the one-byte transmit queue had cost them a
third before. The cause of the earlier miss, that a lane feeds one job at a
time so a port is served by at most two engines, holds: what changed is the
engine's cost (job overlap and faster decisions, 1.32 to 1.41 cycles a byte
while busy in these runs, including its stalls) and the two-byte output
path.

In `unequal_load` the port with responses under 1 KB reached its line limit
with no credit wait: its lanes were read at 54.5 and 57.0 MB/s, and its
engines (up to 424 jobs each) lost 5 to 6% of their cycles to job starts
and ends.

## Receive clock lost under full load

`rxc_lost_full_load` stops port 2's RXC for 50 µs with every port at line
rate. Its cut jobs ended with status 0x04 and matched the model on their
consumed bytes, the other ports kept 119.5 MB/s over the whole window, and
port 2 was back at 119.2 MB/s 200 µs after its new generations. The job
that vanished after the loss on the RTL before this landing (port 2 lane 1,
cut at a job boundary) did not recur; the port's fix to the lane writer's
action after a receive reset is the likely reason, but the earlier trace was
not replayed.

## Four-state run

`make tb-xcheck` at b4521b7 (5 min 39 s) passed: 19,999 samples of every
output in the 20 µs after the card domains left reset, none unknown. Before the card reset was held low for the first
picosecond, every control-domain output stayed unknown, because the reset
synchronizers never saw an edge on their asynchronous set.

## Not run

The gate-level smoke test on the synthesized netlist was not built.
`rx_reset_first_cycle` passes, and its timing check was not seen to fail on
a late frame.

## Coverage and four-state run at e83c2b9

On the RTL of commit b1aec05 (run at e83c2b9, which changes documents
only), `make tb-coverage TB_JOBS=3` passed all 30 tests of the short set
and covered 98.1% of the RTL lines (3,102 of 3,162), and `make tb-xcheck`
passed with 19,999 samples and no unknown output in the 20 µs after the
card domains leave reset. The full-length runs were not repeated.
