# Release 1.1: `make release` at c4a3e51

`make -j14 release` ran on a clean clone of c4a3e51 with an empty
`build/` on the same machine (15 cores, 47 GB), started at 19:38 UTC, and
ended after 2 h 0 min 24 s with `release: PASS, 23 checks, 2 of them listed
misses`. No check was run again. The run shared the machine with the CI
run of the same commit (`.ci/run`, passed in 33 min 5 s) for its first
half hour. The engines are built at lazy depth 2 in every check, and
`engine-ooc`, `engine-rate` and `engine-test` build depth 1 beside them.
Yosys 0.69, nextpnr-ecp5 0.11.1 (static placer, router1, two threads),
Verilator 5.046, Icarus Verilog 13, rumur 2025.02.02.

## Table

| Check | Result | Minutes | Last line of its output |
|---|---|---|---|
| `gate-smoke` | pass | 93.5 | tb_sim exit status 0 |
| `gate-check-test` | pass | 98.2 | FAIL smoke: 47260.794 us: port 1 job 02D0D400: last 8 bytes are not an end command (and 87 more) |
| `release-pnr` | pass | 58.6 | release-pnr: PASS, the committed seed 1 and 3 of the 3 other seeds meet every clock |
| `tb-long` | pass | 95.7 | 119 passed, 0 failed |
| `dict-ooc` | pass | 30.7 | worst path on clk: 1.65 ns logic, 4.53 ns routing |
| `engine-ooc` | pass | 7.8 | LUT4 ratio 1.0030, limit 1.10 |
| `port-ooc` | pass | 4.5 | every seed meets every clock |
| `dispatch-ooc` | pass | 4.8 | dispatch-ooc: 4 of 4 seeds meet 120 MHz |
| `ctl-ooc` | pass | 7.8 | every seed meets every clock |
| `engine-rate` | miss, known issue 4 (style sheets and JSON above 1.25 cycles per byte at both lazy depths) | 22.6 | engine-rate: lazy depth 1 against the depth 2 model fails, as it must |
| `port-equiv-history` | pass | 28.9 | tx_mac       miter at the outputs, 70 cycles from reset: equal |
| `port-header-check` | pass | 19.8 | grep -q "DONE (PASS" build/port/header/run.log |
| `tb-coverage` | pass | 42.8 | 98.3%   3357 of  3414  RTL lines in all |
| `model` | pass | 11.2 | dispatch_pipeline_idle_copy_only: counterexample found as expected, 20 states, 0 s |
| `corpus-runs` | miss, known issue 16 (holdout dictionary gain below 10% at lazy depth 2) | 0.4 | holdout: saving at lazy 2 on responses under 4 KB is 3.98%, below 10.0% |
| `tb-xcheck` | pass | 5.0 | sim/tb/xcheck_top.v:71: $finish called at 25080000 (1ps) |
| `corpus-wordlist` | pass | 0.9 | corpus-wordlist: committed word list and transform table are current |
| `flow-io-cells` | pass | 0.1 | PASS 44 RGMII pins on their I/O cells |
| `flow-image-check` | pass | 9.0 | ok   rtl/port/sync_bit.sv: 728 flip-flops in both |
| `release-skew` | pass | 0.4 | 34 buses checked, worst skew 1.217 ns against 8.000 ns (ports[0].port.core.queue.started_sync.src_gray) |
| `release-shadow` | pass | 0.1 | build/flow/seed4/report.json: 64 endpoint inputs, worst arrival 5.119 ns at statistics.eng_snapshot.src_shadow_TRELLIS_FF_Q_2.DI (driven by  |
| `release-flash` | pass | 0.1 | jump table at 0xffff10 jumps to 0x400000 |
| `release-hashes` | pass | 0.0 | 8a51bdf67d8bf965f465e870141a8844071a298dedab1b335b1e501e6a3cd118  flow/flash.bin |

## Figures

`release-pnr`, achieved MHz by seed with the hold violations that nextpnr
lists in brackets:

```
clock         target        seed 1        seed 2        seed 3        seed 4
tx_clk        125.00    158.86 (0)    149.57 (0)    137.16 (0)    135.15 (0)
ctl_clk        50.00    107.82 (0)     86.28 (0)     93.60 (0)     89.39 (0)
eng_clk        90.00     95.73 (0)     91.03 (0)     99.40 (0)     99.27 (0)
phy0_rxc      125.00    141.92 (0)    145.69 (0)    133.92 (0)    145.62 (0)
phy1_rxc      125.00    147.75 (0)    147.69 (0)    149.68 (0)    145.65 (0)
phy2_rxc      125.00    146.65 (0)    148.57 (0)    161.16 (0)    158.58 (0)
phy3_rxc      125.00    152.86 (0)    160.95 (0)    169.43 (0)    139.98 (0)
release-pnr: PASS, the committed seed 1 and 3 of the 3 other seeds meet every clock
```

Seed 2 meets `eng_clk` by 1.1%, against 6.3% on the worst seed of release
1.0. The same image placed by hand at d6e9f0e, before the result check of
1ce0a94, reached 94.00 to 99.58 MHz (`runs/depth2.md`), so the margin
moves by a few percent from one netlist to the next.

| Check | Figures at c4a3e51 | At a6f3a01 |
|---|---|---|
| `release-skew`, worst of 34 buses per seed | 1.032, 1.198, 0.938, 1.217 ns against 8 ns | 1.325, 1.293, 1.519, 1.042 |
| `release-shadow`, worst arrival per seed | 5.912, 5.334, 5.045, 5.119 ns against 11.111 | 5.089 to 5.963 |
| `gate-smoke` | pass, boot with the full test dictionary 4,095.1 s, model at lazy depth 2 | 3,614.1 s at depth 1 |
| `gate-check-test` | the faulty netlist fails (88 failed checks) | fails (2 failed checks) |
| `tb-long` | 119 of 119; `line_rate` 119.8, 119.7, 119.6, 119.5 MB/s, `line_rate_random` 119.4, 119.8, 119.2, 119.6 MB/s, at least 21 jobs an engine in both | 119 of 119 |
| `tb-coverage` | 98.3% (3,357 of 3,414 lines) | 98.3% (3,346 of 3,403) |
| `engine-ooc` | depth 1 2,955 LUT4, worst 129.08 MHz; depth 2 2,964 LUT4 (1.003 times), worst 126.55 MHz | 2,960 and 3,049 |
| `engine-rate`, evaluation mix | 1.240 at both depths; style sheets 1.287 and 1.288, JSON 1.270 | 1.240 and 1.334 |
| `corpus-runs` | gain under 4 KB at depth 2 14.55% (evaluation), 3.98% (holdout); depth 2 under depth 1 in every column | 14.41% and 3.98% at depth 1 |
| `flow-synth` (built for `flow-image-check`) | 62,748 LUT4 whole design, eight engines 23,656 against 24,000; flat image 61,446 LUT4 | 62,588 and 23,496 |
| `dict-ooc`, `dispatch-ooc`, `port-ooc`, `ctl-ooc` | the same figures as at a6f3a01 (their sources did not change) | |

The bitstream is the committed seed 1, packed with `ecppack --compress`,
and the flash image holds it in both slots:

| File | SHA-256 |
|---|---|
| `build/flow/seed1/montero.bit` | 7c57d7888e0831f4301376ea52b1bde52a170fca53eba16cbe3d2447d1b214a1 |
| `build/flow/flash.bin` | 8a51bdf67d8bf965f465e870141a8844071a298dedab1b335b1e501e6a3cd118 |

## Not run or not checked

No second clone rebuilt the image, so the hashes were made once. The pin
paths against the bounds of `doc/timing.rst` were not read for this
image. `runs/placement.png` is now seed 1 of this run (`flow/place_png.py`
on its routed netlist): the ports along the top rows, the dispatcher in
the upper middle, the engines across the middle and down the right-hand
side, and the dictionary with its verifiers in the lower left. Nothing of
the bitstream was run on a board.

# Release 1.0: `make release` at a6f3a01

`make -j14 release` ran on a clean clone of a6f3a01 with an empty
`build/` on one machine (15 cores, 47 GB), started at 12:33 UTC, and
ended after 97 min 45 s. The run shared the machine with a second clean clone
(below) and, for its first eight minutes, with a planted-fault run.
Yosys 0.69, nextpnr-ecp5 0.11.1 (static placer, router1, two threads),
Verilator 5.046, Icarus Verilog 13, rumur 2025.02.02.

## Table

The table as `flow/release_table.py` wrote it (`build/release/table.md`),
after the two reruns below:

| Check | Result | Minutes | Last line of its output |
|---|---|---|---|
| `gate-smoke` | pass | 80.0 | tb_sim exit status 0 |
| `gate-check-test` | pass | 81.9 | FAIL smoke: 47260.898 us: port 1 job 02D0D400: last 8 bytes are not an end command (and 1 more) |
| `release-pnr` | pass | 68.1 | release-pnr: PASS, the committed seed 1 and 3 of the 3 other seeds meet every clock |
| `tb-long` | pass | 81.5 | 119 passed, 0 failed |
| `dict-ooc` | pass | 25.4 | worst path on clk: 1.65 ns logic, 4.53 ns routing |
| `engine-ooc` | pass | 6.9 | ooc_lazy2/seed4                            3296         125.82 |
| `port-ooc` | pass | 3.7 | every seed meets every clock |
| `dispatch-ooc` | pass | 4.2 | dispatch-ooc: 4 of 4 seeds meet 120 MHz |
| `ctl-ooc` | pass | 5.8 | every seed meets every clock |
| `engine-rate` | miss, known issue 4 (style sheets, JSON and lazy depth 2 above 1.25 cycles per byte) | 19.6 | engine-rate: lazy depth 1 against the depth 2 model fails, as it must |
| `port-equiv-history` | pass | 24.8 | tx_mac       miter at the outputs, 70 cycles from reset: equal |
| `port-header-check` | pass | 18.6 | grep -q "DONE (PASS" build/port/header/run.log |
| `tb-coverage` | pass | 37.0 | 98.3%   3346 of  3403  RTL lines in all |
| `model` | pass | 9.7 | dispatch_pipeline_idle_copy_only: counterexample found as expected, 20 states, 0 s |
| `corpus-runs` | miss, known issue 16 (holdout dictionary gain below 10%) | 0.2 | holdout: saving on responses under 4 KB is 3.98%, below 10.0% |
| `tb-xcheck` | pass | 4.1 | sim/tb/xcheck_top.v:71: $finish called at 25080000 (1ps) |
| `corpus-wordlist` | pass | 0.9 | corpus-wordlist: committed word list and transform table are current |
| `flow-io-cells` | pass | 0.1 | PASS 44 RGMII pins on their I/O cells |
| `flow-image-check` | pass | 8.1 | ok   rtl/port/sync_bit.sv: 728 flip-flops in both |
| `release-skew` | pass | 0.3 | 34 buses checked, worst skew 1.042 ns against 8.000 ns (ports[0].port.core.queue.started_sync.src_gray) |
| `release-shadow` | pass | 0.1 | build/flow/seed4/report.json: 64 endpoint inputs, worst arrival 5.963 ns at statistics.eng_snapshot.src_shadow_TRELLIS_FF_Q_20.DI (driven by |
| `release-flash` | pass | 0.0 | jump table at 0xffff10 jumps to 0x400000 |
| `release-hashes` | pass | 0.0 | d2257f9afb4531fe17bdfb7a8c74c2fdf4a9d9c3451ffe44133c6fcd6ae64ac6  flow/flash.bin |

    release: PASS, 23 checks, 2 of them listed misses

The run as made ended with `release: FAIL, 1 checks failed or were listed
wrongly: release-hashes`. `make release` ran `release-flash` and
`release-hashes` side by side, and both built the flash image
(`mv: cannot stat 'build/flow/flash.bin.tmp'`). Both were run again, one
after the other, in the same build folder at the same commit, with the
flash image removed first; they passed, gave the same hashes as the
second clone below, and the table was judged again with the same
command. The release run takes the after-checks one at a time since this
run (`-j1`).

`model` failed at first, because rumur was not installed on this machine
(`check.sh: rumur: not found`, status 2 after 0 s). rumur was installed
with `apt-get install rumur` and `make build/release/model.status` was run
again in the same build folder at the same commit while the other checks
ran; it passed in 581 s. The first log is kept as `model-first.log`.

## Figures

| Check | Figure |
|---|---|
| `release-pnr` | every seed meets every clock, no hold violation listed (table below) |
| `release-skew` | 34 Gray-coded buses on each seed, worst 1.325, 1.293, 1.519, 1.042 ns against 8 ns |
| `release-shadow` | the engine domain's counter shadow, 64 inputs, worst arrival 5.089, 5.227, 5.665, 5.963 ns against 11.111 ns |
| `gate-smoke` | flat eight-engine netlist, four threads: boot with the full test dictionary 3,614.1 s (47.2 ms simulated), then one job a port equal to the model, 4 of 4 |
| `gate-check-test` | the same netlist with one LUT of engine 0's frame buffer write data held at 1 fails: `port 1 job 02D0D400: last 8 bytes are not an end command` and one more failed check |
| `tb-long` | 119 of 119 on six jobs, 81.5 min; `line_rate` 119.4, 119.8, 119.2, 119.6 MB/s against bars of 117.4 to 117.6; the 79 reset skew variants pass |
| `tb-coverage` | 98.3% of RTL lines (3,346 of 3,403), eight-engine build |
| `tb-xcheck` | no unknown control output in 19,999 samples after reset |
| `engine-ooc` | 2,960 LUT4 against 3,000 (depth 1), 3,049 against 3,300 (depth 2); 3,214 and 3,296 packed logic cells as information; worst 126.94 and 125.82 MHz against 120 |
| `engine-rate` | 1.240 cycles per byte on the evaluation mix at depth 1, 1.287 on style sheets, 1.270 on JSON; 1.334 at depth 2 (listed miss, known issue 4) |
| `port-ooc` | worst `rx_clk` 180.02, `tx_clk` 189.32, `eng_clk` 129.45 MHz against 167, 167, 120 |
| `dict-ooc` | eight engines 138.3 to 149.7 MHz, one engine 161.7, against 120 |
| `dispatch-ooc` | 130.07 to 135.83 MHz against 120, 4,046 logic cells |
| `ctl-ooc` | `ctl_clk` 106.1 MHz at worst against 67, `eng_clk` 154.5 against 120 |
| `corpus-runs` | dictionary gain under 4 KB 14.41% (evaluation), 3.98% (holdout, listed miss, known issue 16); no expansion-bound failure on any corpus |
| `model` | six protocol configurations and the job-table pipeline pass (largest 4,273,632 states); every loosened rule finds its counterexample |
| `port-header-check`, `port-equiv-history` | pass |
| `flow-io-cells`, `flow-image-check`, `corpus-wordlist` | pass |

Flat image: 61,230 LUT4 equivalents, 51,000 flip-flops, 201 of 208 EBR,
48 multipliers; 67,329 logic cells after packing (80%).

## Timing before and after

Achieved MHz from `flow/release_pnr.py`, hold violations listed in
brackets. fd41dca is the landed image before this release.

| Clock | Target | fd41dca 1 | 2 | 3 | 4 | a6f3a01 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|---|
| `eng_clk` | 90 | 99.40 | 102.01 | 88.11 * | 88.93 * | 98.46 (0) | 95.65 (0) | 103.37 (0) | 95.68 (0) |
| `tx_clk` | 125 | 146.76 | 143.53 | 155.71 | 116.39 * | 139.33 (0) | 153.26 (0) | 155.45 (0) | 146.71 (0) |
| `ctl_clk` | 50 | 105.04 | 93.68 | 95.69 | 107.89 | 83.72 (0) | 75.54 (0) | 94.24 (0) | 77.82 (0) |
| `phy0_rxc` | 125 | 147.17 | 145.22 | 159.85 | 130.19 | 167.56 (0) | 142.94 (0) | 140.21 (0) | 146.35 (0) |
| `phy1_rxc` | 125 | 159.44 | 158.25 | 159.69 | 140.67 | 171.64 (0) | 169.92 (0) | 157.04 (0) | 158.08 (0) |
| `phy2_rxc` | 125 | 168.15 | 150.17 | 156.69 | 141.34 | 150.94 (0) | 149.19 (0) | 151.70 (0) | 149.52 (0) |
| `phy3_rxc` | 125 | 163.13 | 136.50 | 167.48 | 154.61 | 140.83 (0) | 141.98 (0) | 141.08 (0) | 142.33 (0) |

(* missed; no hold violation was listed on any seed of fd41dca either.)

    release-pnr: PASS, the committed seed 1 and 3 of the 3 other seeds meet every clock

Placement took 503 to 778 s and router1 1,283 to 2,363 s per seed, the
four side by side.

The three causes recorded at fd41dca are gone from the worst paths:

| Cause at fd41dca | Change | Engine or port out of context |
|---|---|---|
| index copy's EBR through six LUTs into the request and `vq_valid` | index read a stage earlier, entry registered at S4 (a76ae18) | `engine-rate` unchanged (1.240 and 1.334) |
| framer's room, patch and push decisions into the carry chain of `aligned` | next pointer, fill and count from sums of registers, flags per token kind registered a cycle ahead (c508bb8, 31ac058), a reset copy of its own for the frame queue (a5317ca) | worst seed 126.94 MHz at depth 1 (127.23 before) |
| transmit FIFO wait into the header byte choice, and the FIFO's EBR output | EBR output register used, header byte in two registered steps (7647f10) | `tx_clk` worst 189.32 MHz (171.59 before) |

The worst paths now:

| Clock | Seeds | Path | Delay, of it route |
|---|---|---|---|
| `eng_clk` | 2, 3, 4 | an engine's record queue write address into the resolver's passed and behind checks | 9.67 to 10.45 ns, 7.12 to 7.90 |
| `eng_clk` | 1 | port 1's lane feed fetch offset into the writer's record pick | 10.16 ns, 7.28 |
| `tx_clk` | 1, 3, 4 | a port's transmit FIFO pointer or staged flag into its take | 6.43 to 7.18 ns |

Both `eng_clk` paths are mostly route. The engine's path is 7.39 ns out of
context, so the full image adds about 3 ns of route to it.

## Repeatability

A second clean clone of a6f3a01 ran `make release-flash release-hashes`
(flow image, seed 1, bitstream and flash image only) beside the release
run. It gave the same flat netlist (`synth.json`, SHA-256
eb05a058dc8b…), the same seed 1 report and configuration, and the same
files:

| File | SHA-256, both runs |
|---|---|
| `flow/seed1/montero.bit` | 0a332bda6e165a3a39ffaf80fec47edd7c76ea221d2437f98b8cea69848060f5 |
| `flow/flash.bin` | d2257f9afb4531fe17bdfb7a8c74c2fdf4a9d9c3451ffe44133c6fcd6ae64ac6 |

Its `release-hashes` failed after printing the hashes, because it wrote
into `build/release/`, which only `make release` creates; the target makes
the folder since this run. Seeds 2 to 4 and the other checks were run once.

## Not run or not checked

`runs/placement.png` is seed 1 of this run (`flow/place_png.py` on its
routed netlist): the ports along the top rows, the dispatcher below them
right of the middle, the engines across the middle and the right-hand
side, and the dictionary with its verifiers in the lower left and along
the bottom. The pin paths against the bounds of `doc/timing.rst`
were read by hand from seed 1 (6.266 ns pin to `ctl_clk`, 8.068 ns
`ctl_clk` to pin). Nothing of the bitstream was run on a board.
