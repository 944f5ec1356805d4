# Full-size place and route on the real pins

The release run of a6f3a01, on which all four seeds meet every clock, is
recorded with the whole release in `runs/release.md`.

## Block RAM sites fixed, 6931811 on seeds 1 to 4

The RTL is that of 52bfe4f (the report slot held open through a transmit
reset, records popped from the start of a flush, commits merged in the
feed while eight records wait). Its netlist (`make flow-image`, 22 minutes)
has 47,177 LUT4 and 52,884 flip-flops against 47,140 and 52,876 at
f5e4bde. 6931811 adds `flow/ebr_place.py`, which fixes every DP16KD at
the site it had on seed 1 of f5e4bde before placement, as the cause of
seed 2's failure there was the block RAM:

    f5e4bde seed 2, static placer, iterations 1,230 to 2,275:
    Info: overlap: COMB=97.7%, FF=97.0%, RAM=84.9%, MUL=77.1%
    Info: overlap: COMB=8.5%, FF=1.2%, RAM=15.3%, MUL=0.0%
    Info: overlap: COMB=7.1%, FF=0.8%, RAM=15.3%, MUL=0.0%
    Info: Strict legalising 75431 cells...

With 202 of the 208 block RAMs in use, about 31 of them stayed on shared
sites while the logic converged, so the spreading never ended, and strict
legalisation ran for 2 hours. Seeds 1, 3 and 4 had no RAM overlap left
after about 500 iterations. A trial on the f5e4bde netlist with the sites
fixed placed seed 2 in 608 iterations, after which seeds 2 and 4 of that
trial were stopped in routing for this run.

`make -j4 release-pnr` then ran in a clean clone of 6931811 on the image of
52bfe4f (the same RTL and synthesis script; the image was kept with `-o`,
because only `mk/flow.mk`, a prerequisite of the cell library copy, had
changed). All four seeds placed in about 12 minutes and routed in 960 to
1,126 s, and the whole target took 31 minutes:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 96.64 | 99.52 | 93.32 | 97.78 |
| `tx_clk` | 125 | 137.65 | 114.80 missed | 133.67 | 134.83 |
| `ctl_clk` | 50 | 79.12 | 77.26 | 81.49 | 85.43 |
| receive clocks | 125 | 135.61 to 159.64 | 132.14 to 146.78 | 143.27 to 167.36 | 99.56 missed to 149.41 |

    seed 1 (committed): meets every clock
    seed 2 (other): misses
    seed 3 (other): meets every clock
    seed 4 (other): misses
    release-pnr: PASS, the committed seed 1 and 1 of the 3 other seeds meet every clock

No hold violation is listed on any seed. Seed 1 uses 70,586 of 83,640
logic cells (84%), 52,874 flip-flops, 1,573 LUT RAM cells and 202 of 208
EBR. Seed 2's `tx_clk` path (8.71 ns, 7.24 of them routing) runs from port
3's transmit queue LUT RAM (`queue.waiting`) through the MAC's frame end
logic into its index register, and seed 4's `phy2_rxc` path (10.04 ns,
9.47 of routing) from port 2's host address crossing (`host_sync.sending`)
into the clock enable of its held register. Both are placement spreads of
one port; neither path has been changed.

The checks after the seeds ran with the same clone, on all four seeds:

    seed 1..4: pin_paths: PASS, 63 routed pin paths of 81 pins within their bounds
    seed 1: check_crossings: PASS, 96 held-value buses within their bounds, least margin 11.906 ns (loader.fifo)
    seed 2: check_crossings: PASS, 96 held-value buses within their bounds, least margin 12.993 ns (loader.fifo)
    seed 3: check_crossings: PASS, 96 held-value buses within their bounds, least margin 11.187 ns (loader.fifo)
    seed 4: check_crossings: PASS, 96 held-value buses within their bounds, least margin 12.576 ns (ports[2].port.core.host_sync)
    release-skew: 34 buses on each seed, worst 1.457, 1.212, 1.234 and 1.679 ns
    release-shadow: 64 endpoint inputs, worst arrival 5.280, 5.346, 5.344 and 5.655 ns against 11.111
    release-crossings-test: PASS, the committed seed passes, and fails with a 0.5 ns hold_sync bound (32 buses over)

The lane records' crossing has at worst 7.188 ns against 22.222 ns. The
crossing check lists 96 buses against 97 at f5e4bde: the frozen lane state
read under the name of port 3's receive MAC has no path of its own in this
netlist, while the eight writer buses of that crossing are all there.
`runs/placement.png` is now seed 1 of this run.

## Skip markers with the seed 1 cuts, f5e4bde on seeds 1 to 4

`make -j4 release-pnr` ran in a clean clone of f5e4bde (the RTL of
fda85f5: the skip markers of 7dfc40d, the report load slot and the FIFO
space compare of a900cdb, and the record count that crosses with its own
push), beside CI, the gate-level run and the unit tests. Synthesis took
about 22 minutes and placement 17 to 20 minutes on seeds 1, 3 and 4.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 105.86 | not placed | 94.84 | not routed |
| `tx_clk` | 125 | 147.86 | not placed | 152.91 | not routed |
| `ctl_clk` | 50 | 74.89 | not placed | 78.31 | not routed |
| receive clocks | 125 | 139.08 to 156.86 | not placed | 140.92 to 154.04 | not routed |

No hold violation is listed on seeds 1 and 3. Seed 1 uses 70,469 of
83,640 logic cells (84%), 52,866 flip-flops, 1,573 LUT RAM cells and 202
of 208 EBR, against 68,922 cells and 52,250 flip-flops at 8997f7b; the
four ports grew from 11,668 to 12,944 LUT4 equivalents in `make
port-synth`. Routing took 1,533 s on seed 1 and 1,590 s on seed 3. Seed
1's `tx_clk` now runs 147.86 MHz and its `eng_clk` 105.86 MHz, after the
two paths of 7dfc40d above were cut.

Seed 2's static placer spread the design for 2,276 iterations, where the
other seeds stopped after about 612, and reached strict legalisation at
12:37 with 7.8% of the logic cells still overlapping (0.8% of the
flip-flops). It was still legalising, at one core, 2 hours later, and was
stopped for the landing without a placement.

Seed 4's router1 came down to about 20,000 arcs left after 100 minutes
of routing and then took 8 to 60 s per 1,000 iterations; it had 14,286
arcs left after 2 h 7 min, when it was stopped for the landing. Neither
seed wrote a report, so `make release-pnr` fails on their missing reports
although seeds 1 and 3 meet the sign-off rule. No heat map was taken of
this run.

The checks that `make release-pnr` runs after the seeds were run by hand,
with the same commands, on the seeds that have a report, because the
target waits for all four:

    seed 1 (committed): meets every clock
    seed 3 (other): meets every clock
    release-pnr: PASS, the committed seed 1 and 1 of the 1 other seeds meet every clock
    seed 1: pin_paths: PASS, 63 routed pin paths of 81 pins within their bounds
    seed 3: pin_paths: PASS, 63 routed pin paths of 81 pins within their bounds
    seed 1: check_crossings: PASS, 97 held-value buses within their bounds, least margin 13.241 ns (ports[2].port.core.host_sync)
    seed 3: check_crossings: PASS, 97 held-value buses within their bounds, least margin 13.197 ns (ports[0].port.core.host_sync)
    seed 1: 34 buses checked, worst skew 1.778 ns against 11.111 ns (loader.fifo.wr_gray)
    seed 3: 34 buses checked, worst skew 0.983 ns against 8.000 ns (ports[2].port.core.queue.started_sync.src_gray)
    seed 1: 64 endpoint inputs, worst arrival 5.512 ns, slack 5.599 ns against 11.111
    seed 3: 64 endpoint inputs, worst arrival 5.381 ns, slack 5.730 ns against 11.111

The lane records' crossing now has a bound of two `eng_clk` periods
(22.222 ns), because the record count's Gray code leaves on the edge of
the push; its worst routed delay is 7.059 ns on seed 1 and 7.687 ns on
seed 3. The handover flags, which the single waiting commit no longer
has, left the table (`runs/crossings.md`). `runs/placement.png` is now
seed 1 of this run.

## Skip markers, 7dfc40d on seeds 1 to 4

`make -j4 release-pnr` ran in a clean clone of 7dfc40d, the lane writer
with skip markers, beside CI and the gate-level run. Synthesis took about
35 minutes and placement about 5. Seeds 2 and 4 meet every clock, and seed
1, the committed seed, misses `tx_clk`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 90.58 | 93.07 | not routed | 91.84 |
| `tx_clk` | 125 | 122.16 missed | 142.55 | not routed | 137.97 |
| `ctl_clk` | 50 | 109.81 | 83.78 | not routed | 65.01 |
| receive clocks | 125 | 144.40 to 151.08 | 147.80 to 158.13 | not routed | 142.76 to 157.31 |

Seed 1's `tx_clk` path (8.19 ns, 6.89 of them routing) ran from port 2's
transmit FIFO (`discard_any`, `in_frame`) through the MAC's start decision
into the report crossing's acknowledge at (71,18) and from there into the
clock enable of its 72 data flops at (87,2), with 2.86 and 1.98 ns of
routing across the die. The crossing loaded only while the MAC was idle and
not starting a frame, and that condition was the whole start decision. Its
`eng_clk` path (11.04 ns) ran from the framer's `txq_two` at (87,28)
through the FIFO's next write pointer, the space subtraction and the
compare into `wr_ready`. a900cdb cuts both: the MAC keeps a slot flop, high
in every other idle cycle, in which the crossing may load and no frame
starts, and the FIFO compares its fill with room for none, one or two bytes
from registers, so `txq_two` and the accept only select.

Seed 3's router1 run came down to about 72,000 arcs left after 40 minutes
of routing, then took 100 to 225 s per 1,000 iterations, and still had
45,368 arcs left after 77 minutes, when it was stopped because the RTL had
moved on. The same placement routed with router2 (two threads) brought its
overuse down to 19,100 wires at iteration 11 and up again to 32,631 at
iteration 17, as on seed 4 of 8997f7b, so router2 gives no way out of a
stalled router1 placement. Neither run wrote a report, and the crossing,
pin-path, skew and shadow checks were not run on this commit.

## Seed 3's causes taken out, 8997f7b on seeds 1 to 4

Seed 3 of fb89697 (below) missed three clocks and two pin paths. Each
cause was taken out at its source in 8997f7b and c862406:

| Miss on seed 3 of fb89697 | Cause | Change |
|---|---|---|
| `eng_clk` 81.97 MHz, 12.20 ns | one framer's state reached the other framers' frame requests through the claim that keeps an engine to one framer, then their index enable | the claim is a register of each framer, set on the start and cleared with the last transfer (equal to the old value in every reachable state) |
| `tx_clk` 121.60 MHz, 8.22 ns | port 3's transmit reset synchronizer at (46,17), its output through a LUT into the FIFO's `in_frame` at (122,83) | each port registers `tx_rst` once (`tx_port_rst`) and uses only that copy |
| `phy2_rxc` 114.29 MHz, 8.75 ns | the destination compare sat beside the address copy at (55,16), pulled towards the control unit, on the path from `rx_dv` into `for_us` | the compare is registered and clears `for_us` a cycle later |
| board reset spread on `tx_clk` 8.579 ns against 8 | the pin's LUT fed every synchronizer of the card | the card reset reaches one synchronizer of `eng_clk` and one of `tx_clk`, whose outputs set and release the others |
| `mdio_right` enable 10.062 ns against 10 | the flash's 10 ns route bound was shared by MDC and MDIO | MDC and MDIO take a bound of 20 ns from their own budget (`doc/timing.rst`) |

`make -j4 release-pnr` ran in a clean clone of 8997f7b, beside CI, the
gate-level smoke test and the coverage run. `make flow-image` took about
26 minutes, placement about 10, and routing 25 minutes on seeds 2 and 3
and 100 minutes on seed 1. Seed 4 did not route:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 96.70 | 92.86 | 96.26 | not routed |
| `tx_clk` | 125 | 158.25 | 137.25 | 138.72 | not routed |
| `ctl_clk` | 50 | 77.19 | 88.43 | 92.28 | not routed |
| receive clocks | 125 | 144.61 to 174.03 | 161.24 to 178.60 | 142.67 to 173.22 | not routed |

No hold violation is listed on seeds 1 to 3. Each uses 68,922 of 83,640
logic cells (82%), 52,250 flip-flops and 202 of 208 EBR. Seed 3 now meets
every clock with `eng_clk` at 96.26 MHz and `phy2_rxc` at 142.67. The worst
paths are the framer's `txq_two` into a port's `wr_ready` (`eng_clk`,
seeds 1 and 2, 10.34 and 10.77 ns), an engine's record queue into the
resolver (seed 3, 10.39 ns), the transmit FIFO's wait flags into the
header index (`tx_clk`, seeds 1 and 2) and the lane writer's free record
count (`phy2_rxc`).

Seed 4's router1 run had about 135,000 arcs left from about iteration
320,000 onwards, while each 1,000 iterations took 150 s and then up to
640 s, so it was stopped by hand after 100 minutes of routing at 136,104
arcs. The stop also ended the shell that writes `pnr.status`, so the make
target stopped, and its recipe was then run with `make -o
build/flow/seed4/report.json release-pnr`:

    seed 1 (committed): meets every clock
    seed 2 (other): meets every clock
    seed 3 (other): meets every clock
    seed 4 (other): misses
    FAIL seed 4: cannot read the run: [Errno 2] No such file or directory: 'build/flow/seed4/report.json'

The sign-off rule is met three times over, but the target fails on seed 4.
Its placement estimates before routing were the lowest of the four
(`eng_clk` 66.75 MHz, `phy3_rxc` 96.48, against 75.86 to 80.08 and 111.94
to 135.34 on the others), and its total half-perimeter the largest
(647,925 tiles against 619,756 to 632,935, `flow/long_nets.py`), but its
hottest window of wire demand (4,921) is below those of seeds 1 and 2
(5,518 and 5,720), so the placement figures do not show why it stalls.
The same placement (the refinement's wire length matched to the digit)
was routed again with router2 and `--router2-heatmap` for 14 iterations.
Its overuse fell from 100,210 wires to 20,781 at iteration 8 and then
climbed again. `flow/heat_units.py` on iteration 10:

| Unit | Share of the overuse | Placed cells | Overuse per 1,000 cells |
|---|---|---|---|
| Verifiers | 50.7% | 29,982 | 749 |
| Engines | 18.7% | 43,701 | 190 |
| Dictionary store and index | 11.2% | 4,989 | 997 |
| Dictionary crossbar | 6.4% | 3,164 | 890 |
| Ports | 4.6% | 22,600 | 91 |

The hottest window of 16 by 16 tiles, x 72 to 87 and y 72 to 87, holds
11.5% of it, where the verifiers, the store slices and the crossbar meet
the engines in the lower middle of the die. This is the same region and
order of units as on the first eight-engine placements (section Router1
routes the image of 1780e56 and before), so seed 4 is a placement where
that congestion did not clear. The changes of 8997f7b touch none of these
units apart from the engines' reset synchronizers.
No seed of this run had a heat map written, so the shares of the seeds
that routed are not known. `make release-pnr` now stops a seed after
`RELEASE_PNR_TIMEOUT` (180 minutes) so that the target always ends.
`flow/release_pnr.py` on seed 1 of this run beside a seed folder holding
only a status of 124 (what `timeout` returns) fails with "seed 2: cannot
read the run, nextpnr status 124 (stopped by the time limit)" and "no
other seed meets every clock".

The pin-path check (with the bound table of 833dcbd, MDIO at 20 ns)
passed on seeds 1 to 3, 63 routed paths each. The board reset now reaches
each clock's synchronizers within 0.027 to 2.431 ns of each other on
`tx_clk` (7.793 to 7.820 ns on seed 1). The crossing check passed on seeds
1 to 3 (`runs/crossings.md`). `make release-skew`: 34 buses, worst 1.286,
1.438 and 2.177 ns against 8 ns. `make release-shadow`: worst arrival
5.212, 5.449 and 5.158 ns against 11.111 ns. Both then fail on seed 4's
missing report. `make flow-image-check` at c862406 found every
synchronizer of the hierarchical netlist in the flat image (150
flip-flops of `reset_sync`, four more for the card reset's two first
synchronizers, 135 of `ctl_sync`, 728 of `sync_bit`). `runs/placement.png`
is now seed 1 of this run.

## The mends of fb89697 on seeds 1 to 4

`make -j4 release-pnr`, then `make release-skew` and `make
release-shadow`, ran in a clean clone of fb89697: the synchronous resets of
`eng_clk` and `tx_clk`, the lane mends and the transmit MAC's address copy,
with the crossing check and the board reset's spread bound in
`release-pnr`. It took about 115 minutes beside other runs (synthesis
about 19, placement about 25, routing 45 to 75, with two threads a
seed and the machine shared).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 96.70 | 91.54 | 81.97 missed | 99.82 |
| `tx_clk` | 125 | 151.15 | 150.01 | 121.60 missed | 130.04 |
| `ctl_clk` | 50 | 91.06 | 87.73 | 97.48 | 77.82 |
| receive clocks | 125 | 148.50 to 172.21 | 133.01 to 168.32 | 114.29 (`phy2_rxc`, missed) to 161.32 | 135.28 to 168.12 |

    release-pnr: PASS, the committed seed 1 and 2 of the 3 other seeds meet every clock

No hold violation is listed on any seed. Seed 1 uses 68,976 of 83,640
logic cells (82%; 65,823 LUT4), 52,198 flip-flops, 202 of 208 EBR and 48
multipliers, against 68,712 cells and 51,566 flip-flops at 981205b.

Seed 3 misses three clocks. Its `eng_clk` path (12.20 ns, 9.82 of them
routing) runs from a framer's state through the logic that reads an
output stage's `out_valid` and a lane reader's skip into the framer's
index enable, all inside the dispatcher and its output stages. Its
`tx_clk` path (8.22 ns, 7.29 routing) starts at port 3's transmit reset
synchronizer at the top level, whose synchronous reset now reaches the
transmit FIFO's `in_frame` through a LUT after 6 ns of route. Neither
was changed, because the sign-off rule is met and no other run fitted the
time.

The crossing check passed on all four seeds (`runs/crossings.md`). The
pin-path check passed on seeds 1, 2 and 4 and failed on seed 3, so the
target ended with status 2:

    seed 3 pin paths
    FAIL mdio_right: register to pin on ctl_clk to T, 9.922 to 10.062 ns against 1 to 10.000 ns: MISSED by 0.062 ns
    FAIL board_rst_n: pin to register on tx_clk arrives from 1.908 to 10.487 ns, a spread of 8.579 ns against 8.000 ns: MISSED by 0.579 ns

Before this run the board reset was held to every arrival within one
period. Seed 1 of cb3dede missed that by 1.011 ns (`board_rst_n` to port
3's `tx_card_reset_sync` at 8.165 ns and to a `phy2_rxc` lane synchronizer
at 9.011 ns). The release is asynchronous to every clock, and what the
reset tests cover is synchronizers of one domain released a cycle apart,
so the bound is now the spread of the arrivals on each clock. Seed 1 of
fb89697 reaches `tx_clk` synchronizers from 3.021 to 9.303 ns, a spread of
6.282 ns, and the check fails on a copy of the LPF with `tx_clk` at 200
MHz (spread bound 5 ns) on seed 1 of cb3dede, as it should.

`make release-skew` passed on all four seeds (34 buses, worst 2.082 ns on
seed 4 against 8 ns), and `make release-shadow` too (worst arrival 7.627
ns on seed 3 against 11.111 ns). `make flow-image-check` found every
synchronizer of the hierarchical netlist in the flat image (146 flip-flops
of `reset_sync`, 135 of `ctl_sync`, 728 of `sync_bit`). The placement
picture `runs/placement.png` is seed 1 of this run. `make release-bit`,
`release-flash` and `release-program` were not run on it.

## The release 1.2 RTL at 981205b on seeds 1 to 4

`make -j4 release-pnr` ran in a clean clone of 981205b, the merge of the
flash window, the non-stop reload, the verify tag ring and the input
registers. It took 65 minutes: 16 for `make flow-image`, about 15 for
placement and 22 to 33 for routing. 981205b precedes the reset values of
`FLASH_ADDR` and the go result (26af94c), which change a few reset values
of the window and nothing else.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 96.52 | 93.84 | 101.38 | 98.27 |
| `tx_clk` | 125 | 157.75 | 139.96 | 140.65 | 125.91 |
| `ctl_clk` | 50 | 86.57 | 82.03 | 91.51 | 82.67 |
| receive clocks | 125 | 148.24 to 167.67 | 149.86 to 166.28 | 139.28 to 164.18 | 132.86 to 169.95 |

Every seed meets every clock with no hold violation listed. Seed 4's
`tx_clk` is 0.7% above its target, the least margin of the run. The image
uses 68,712 of 83,640 LUT4 cells (82%), 51,566 flip-flops, 202 of 208 EBR,
48 multipliers, 50 IOLOGIC and 4 SIOLOGIC.

The pin-path check that `make release-pnr` ends with then failed on every
seed:

    seed 1 pin paths
    FAIL flash_miso: the report has no pin to register path for it

The flash MISO has been taken by an input register in its IOLOGIC since
e61d224, but the bound table of `doc/timing.rst` still listed it as a
fabric path with a route bound. The table now lists it with the other
I/O registers, and the check was run again on these four routed seeds
(section below, if recorded, or the README).

`make release-skew`, `make release-shadow`, `make release-bit` and `make
release-flash` then ran in the same build folder on these seeds. Skew is at
worst 0.960, 0.903, 0.786 and 1.224 ns against 8 ns on 34 buses a seed.
The engine counter shadow's worst arrival is 5.404, 5.955, 6.023 and 5.661
ns against 11.111. `release-bit` found one identity block (`bram_init`
204) and the two copies differed only in its entry 0x103, 01 in the update
copy and 02 in the golden copy. `check_flash.py --unpack` read BOOTADDR
0x800000, 0xC40000 and 0 from the three slots, 01 in the update slot and 02
in both golden slots, and the jump table's READ of 0x800000. Each slot
takes 0x249035 bytes. These are not release files and their hashes are not
recorded as such. `runs/placement.png` is now seed 1 of this run
(`flow/place_png.py` on its `routed.json`).

## Repeatability of the image

`make flow-image` and `make release-bit` (seed 1) at 827ea3e, whose RTL,
constraints and flow equal fd41dca's, in a second checkout and build
folder, gave the same files as the sign-off run of fd41dca below: the flat
netlist `synth.json` has SHA-256 f9542f6d…f986 in both, and the seed 1
bitstream 844630fe…0344 in both. Yosys 0.69 and nextpnr-ecp5 0.11.1 with
`--threads 2` and the static placer are therefore repeatable on this image
for one seed.

## Sign-off at fd41dca, the landed image

fd41dca (merged into main with f77378e) keeps each index copy in five
memories of 4,096 entries, one EBR each, so that no selection between the
copy's EBR follows their output, and carries the transmit counter pulses
of f77378e (below). `make -j4 release-pnr` on it, in a worktree of its own
beside `make tb-long`, the gate-level smoke test and the unit runs out of
context, 78 min in all: `make flow-image` 22 min, then seeds 1 to 4 side
by side (placement 444 to 752 s, router1 1,323 to 3,511 s). Flat image:
60,861 LUT4 equivalents, 50,804 flip-flops, 201 EBR, 48 multipliers,
66,940 logic cells after packing (80%).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 99.40 (0) | 102.01 (0) | 88.11 (0), missed | 88.93 (0), missed |
| `tx_clk` | 125 | 146.76 (0) | 143.53 (0) | 155.71 (0) | 116.39 (0), missed |
| `ctl_clk` | 50 | 105.04 (0) | 93.68 (0) | 95.69 (0) | 107.89 (0) |
| `phy0_rxc` | 125 | 147.17 (0) | 145.22 (0) | 159.85 (0) | 130.19 (0) |
| `phy1_rxc` | 125 | 159.44 (0) | 158.25 (0) | 159.69 (0) | 140.67 (0) |
| `phy2_rxc` | 125 | 168.15 (0) | 150.17 (0) | 156.69 (0) | 141.34 (0) |
| `phy3_rxc` | 125 | 163.13 (0) | 136.50 (0) | 167.48 (0) | 154.61 (0) |

Achieved MHz from `flow/release_pnr.py`, hold violations listed in
brackets:

    seed 1 (committed): meets every clock
    seed 2 (other): meets every clock
    seed 3 (other): misses
    seed 4 (other): misses
    release-pnr: PASS, the committed seed 1 and 1 of the 3 other seeds meet every clock

(the last line as the landed `flow/release_pnr.py` prints it on the four
reports; the run itself used the script of 9f394da, which words it "seed 1
and 1 of the other seeds meet every clock").

The sign-off rule is met on the committed seed 1 and seed 2, with more
margin on the committed seed than at 9f394da (`eng_clk` 99.40 against
97.38 MHz, `tx_clk` 146.76 against 132.59), and no seed lists a hold
violation. Seeds 3 and 4 miss, where three seeds met at 9f394da. The worst
paths:

| Clock, seed | Path | Delay |
|---|---|---|
| `eng_clk`, 1 and 3 | the engine's own index copy (an EBR of 4,096 × 4) through the entry check, the request and `vq_valid`'s next state, six LUTs | 10.06 and 11.35 ns, 4.88 and 6.17 of route |
| `eng_clk`, 2 and 4 | the engine's token queue head through the framer's room check, patch and push decisions into the carry chain of `aligned`, 18 to 19 LUT and carry cells, its cells spread over up to 33 columns | 9.80 and 11.24 ns, 6.88 and 8.50 of route |
| `tx_clk`, 4 | port 1's transmit FIFO word wait through the transmit header byte choice | 8.59 ns, 7.22 of route |
| `tx_clk`, 1 and 2 | port 2's transmit FIFO wait flags and block RAM, four to eight LUTs | 6.81 and 6.97 ns |

The index path lost one LUT (the selection between EBR) and stays the
worst on seeds 1 and 3; on seed 3 its copy's EBR sat far enough from the
engine that the route alone took 6.17 ns. The framer path of seeds 2 and 4
is new among the worst. `tx_clk` no longer shows the start-decision path
of 9f394da on any seed. `make release-skew` on seed 1: 34 Gray-coded
buses, worst skew 1.332 ns against 8 ns (port 0's `consumed_word_sync`).
`make release-flash` builds and checks the flash image from seed 1. The
placement picture `runs/placement.png` is seed 1 of this run: by the
centres of their cells the ports lie along the top rows (y 10 to 30), the
dispatcher below them in the middle (75, 27), engines 0 and 1 in the upper
left, 2 and 3 in the middle, 4 to 7 on the right, and the dictionary with
its verifiers across the lower left and the bottom rows (centre 39, 70).

## Sign-off met: commit 9f394da

`make -j4 release-pnr` at 9f394da, on one machine beside `make tb-long`,
`make tb-coverage` and the gate-level smoke test, 64 min in all: `make
flow-image` 16.4 min, then seeds 1 to 4 side by side (placement 335 to
594 s, router1 1,185 to 1,942 s, 319,235 arcs). Flat image: 61,087 LUT4
equivalents, 50,804 flip-flops, 193 EBR, 48 multipliers.

The routed image of a941cdd (below) had three worst-path causes, each
fixed at its source in 9f394da:

| Worst path at a941cdd | Cause | Fix in 9f394da |
|---|---|---|
| `eng_clk`, seeds 3 and 4: the engine's verify handshake and step out to a gate at the statistics unit (y 35 and 29) and back into `job_wraps` (12.69 and 13.32 ns) | the gate forming `step && step_real` drove both the 32 clock enables of `stat_bytes`, placed beside the statistics unit, and the engine's own logic, and the placer put it beside the counters | `stat_bytes` and `stat_jobs` count from registered enables, as the stall counters do since a941cdd (`doc/engine.rst`) |
| `eng_clk`, seed 1: index copy 0's block RAM at x 82 into engine 1's request at x 12 to 39 (11.94 ns) | one index copy served both engines of a pair and sat beside one of them | one index copy per engine, 16 EBR more (`doc/dictionary.rst`) |
| `phy1_rxc`, seed 1: port 1's byte count choosing a byte of `port_mac_rx` into `for_us` (8.07 ns) | a 6:1 byte choice from the 48 held address bits, placed towards the address crossing | the address is copied into a shift register at the frame start and the check compares the top byte (`doc/port.rst`) |

`flow/release_pnr.py` on the four runs (achieved MHz, hold violations
listed in brackets):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 97.38 (0) | 89.81 (0), missed | 97.24 (0) | 93.69 (0) |
| `tx_clk` | 125 | 132.59 (0) | 122.80 (0), missed | 134.90 (0) | 151.45 (0) |
| `ctl_clk` | 50 | 82.07 (0) | 100.08 (0) | 90.79 (0) | 105.06 (0) |
| `phy0_rxc` | 125 | 138.64 (0) | 147.12 (0) | 136.46 (0) | 154.23 (0) |
| `phy1_rxc` | 125 | 167.17 (0) | 178.03 (0) | 138.22 (0) | 141.86 (0) |
| `phy2_rxc` | 125 | 139.96 (0) | 153.96 (0) | 137.70 (0) | 151.49 (0) |
| `phy3_rxc` | 125 | 154.44 (0) | 151.84 (0) | 167.50 (0) | 152.11 (0) |

    seed 1 (committed): meets every clock
    seed 2 (other): misses
    seed 3 (other): meets every clock
    seed 4 (other): meets every clock
    release-pnr: PASS, the committed seed 1 and 2 of the 3 other seeds meet every clock

The sign-off rule is met: the committed seed 1 and seeds 3 and 4 meet
every clock, setup and hold, and `make release-pnr` passes. nextpnr prints
no hold slack; no seed lists a hold violation, and the error tally of each
log agrees (`doc/timing.rst`). Seed 2 misses `eng_clk` by 0.02 ns and
`tx_clk` by 0.14 ns. The worst paths after routing:

| Clock, seed | Path | Delay |
|---|---|---|
| `eng_clk`, 1 | engine 3's record queue read address through the resolver into `passed_ahead`, 11 LUTs | 10.27 ns, 7.61 of route |
| `eng_clk`, 2, 3, 4 | the engine's own index copy (4.10 to 4.26 ns clock to output) through the entry selection and check, the request and `vq_valid`'s next state, seven LUTs | 11.13, 10.28 and 10.67 ns; on seed 2 the copy sat in block RAM row 46 and its engine in rows 76 to 84 |
| `tx_clk`, 2 and 3 | port 3's `queue.started` through the transmit MAC's start decision into its state | 8.14 and 7.41 ns, 6.85 and 6.12 of route |
| `tx_clk`, 1 | port 2's header index into the transmit header byte | 7.54 ns, 6.18 of route |

The index path is now the common worst `eng_clk` path; its block RAM
output is 4.1 ns of the 11.1 ns before any route, and the output
selection between the copy's block RAMs and the check take three LUTs.
`make release-skew` on seed 1: 34 Gray-coded buses, worst skew 0.974 ns
against 8 ns (port 3's `consumed_word_sync`). `make release-flash` builds
and checks the flash image from seed 1. The placement picture
`runs/placement.png` is now seed 1 of this run (`flow/place_png.py
--indexed`). By the centres of their cells, the ports lie along the top
rows (y 9 to 31), the dispatcher below them in the middle (73, 30),
engines 0 and 1 in the upper left, 6 and 7 in the middle, 2 to 5 down the
right side, and the dictionary with its verifiers fills the lower left
and the bottom rows.

### Transmit counter pulses registered, commit f77378e (landed with fd41dca)

f77378e registers the transmit MAC's `frame_sent` and `credit_sent` in
`port_core` before the frame counters and the activity LED, the cause of
the worst `tx_clk` path of seeds 2 and 3 above. `make -j4 release-pnr` on
it, in a worktree of its own beside the other runs (67 min, image 61,061
LUT4, 50,812 flip-flops, 193 EBR):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 86.38 (missed) | 91.26 | 93.57 | 93.69 |
| `tx_clk` | 125 | 153.30 | 142.35 | 151.91 | 152.30 |
| `ctl_clk` | 50 | 68.44 | 85.67 | 79.62 | 106.36 |
| Receive clocks | 125 | 141.86 to 160.15 | 139.57 to 165.84 | 143.72 to 167.67 | 140.67 to 153.07 |

No hold violation is listed. `tx_clk` rose on every seed (142.35 to
153.30 MHz against 122.80 to 151.45), and seeds 2 to 4 meet every clock,
but the committed seed 1 misses `eng_clk` on the index path (index copy
1's block RAM into engine 1's `vq_valid`, 11.58 ns), so `make release-pnr`
fails ("FAIL committed seed 1 misses timing"). The index path was then the
worst `eng_clk` path on six of the eight routed seeds of 9f394da and
f77378e, between 10.28 and 11.58 ns.

## The eight-engine image routed: commits 8300e4f to a941cdd

Every run below is the command of `make release-pnr` (static placer, no
allow-fail or allow-unconstrained option) on the flat image that `make
flow-image` writes, with several seeds side by side on one machine.
nextpnr's placement and routing are deterministic for a netlist and seed:
the image of 384442f placed and routed again gave the same overuse in every
iteration that the last runs had reached. The clock figures after placement
are nextpnr's estimates, in MHz, against 90 MHz for `eng_clk` and 125 MHz
for the others.

### Longer router2 runs on the image of 384442f

The runs of 384442f were left to route further, to see whether router2
comes down again after it climbs, as it did on six engines. It did not:

| Seed | Best (iteration) | Last (iteration) |
|---|---|---|
| 1 | 21,618 (8) | 30,058 (14) |
| 2 | 22,776 (8) | 31,415 (14) |
| 3 | 13,583 (10) | 30,215 (26) |
| 4 | 20,938 (7) | 23,971 (11) |

The wire in use grew from 1.40 to 1.47 million over the same iterations.

### Long nets of the placement of 384442f

`flow/long_nets.py` on seed 3 of 384442f (581,687 tiles of half-perimeter
in all) lists the nets that one copy of a unit drives into another. The
four verifiers' match-table selects were one register per table in the
flat image, because Yosys had merged the four verifiers' equal select
registers, so each of the 136 select nets reached 16 loads in all four
verifiers: 9,907 tiles, the largest group of long nets in the dictionary.
The local reset registers of the four verifiers, the crossbar and the
list builder were likewise one register with 668 loads. Among the nets of
40 tiles or more the next groups in the dictionary were the store slices'
lane rows (7,280 and 4,632 tiles), whose 16 lanes the placer spread over
the width of the die, and the verifiers' request bytes into their pending
block RAMs, which lay up to 40 columns and 34 rows from their verifiers.

### Verifier table selects and local resets, commit 8300e4f

8300e4f gives each verifier a token of its own and keeps the local resets
apart (`doc/dictionary.rst`). Flat image: 44,993 LUT4 (12 fewer), 49,704
flip-flops (693 more), 205 EBR. Router2 on one thread a seed:

| Seed | SA s | `eng_clk` | `tx_clk` | Receive clocks | Overused wires, iterations 1, 4, 8, best, last |
|---|---|---|---|---|---|
| 1 | 566 | 60.25 | 84.01 | 110.56 to 131.25 | 93,914; 27,303; 16,660; 16,299 (9); 32,396 (19) |
| 2 | 447 | 65.12 | 90.62 | 113.68 to 144.28 | 95,257; 28,505; 18,414; 18,403 (9); 21,865 (13) |
| 3 | 430 | 71.06 | 90.11 | 109.95 to 152.04 | 94,801; 26,533; 14,209; 13,701 (10); 31,358 (22) |
| 4 | 402 | 60.93 | 93.78 | 110.34 to 130.19 | 93,914; 25,115; 12,468; 11,191 (11); 30,598 (23) |

The best overuse fell from 13,583 to 22,776 to 11,191 to 18,403, and every
seed still climbed after its best.

### Pending queue in distributed RAM, commit 1780e56

1780e56 moves the verifiers' pending queues from 28 EBR back into 228
distributed RAMs. Flat image: 44,974 LUT4, 1,581 DPR16X4, 50,444
flip-flops, 177 EBR, 66,899 logic cells after packing (80%, against 78%).
Router2 on one thread a seed:

| Seed | SA s | `eng_clk` | `tx_clk` | Receive clocks | Overused wires, iterations 1, 4, 8, best, last |
|---|---|---|---|---|---|
| 1 | 439 | 63.83 | 98.36 | 124.07 to 141.86 | 89,618; 20,136; 6,627; 2,023 (19); 13,711 (38) |
| 2 | 388 | 78.34 | 83.15 | 112.10 to 152.18 | 91,504; 21,229; 7,389; 2,261 (20); 8,300 (35) |
| 3 | 357 | 64.15 | 89.12 | 107.47 to 141.62 | 91,387; 21,450; 7,999; 4,335 (15); 12,456 (28) |
| 4 | 440 | 63.08 | 80.25 | 112.88 to 134.54 | 91,492; 23,424; 10,701; 7,411 (15); 10,200 (20) |

With more logic cells the image reached a fifth of the overuse, and the
total half-perimeter on seed 1 fell to 532,460 tiles. With 31 block RAM
sites free, each unit's block RAMs sit in one or two rows: a store slice
in one row and up to 60 columns, an engine in one row on most seeds.
`flow/heat_units.py` on iteration 19 of seed 1 (placed again with
`--router2-heatmap`, the same overuse in every iteration):

| Unit | Share of the overuse | Placed cells | Overuse per 1,000 cells |
|---|---|---|---|
| Verifiers | 47.7% | 30,676 | 63 |
| Dictionary store and index | 13.9% | 4,602 | 123 |
| Dispatcher | 10.2% | 6,423 | 64 |
| Engines | 8.2% | 42,582 | 8 |
| Dictionary crossbar | 8.0% | 3,117 | 104 |
| Ports | 3.5% | 20,749 | 7 |
| Control unit | 2.3% | 2,225 | 42 |

The overuse lay in the lower left of the die, where three of the four
verifiers, the crossbar and the store slices meet, and around the
dispatcher in the upper middle.

### Router1 routes the image of 1780e56

router1 had stalled on every earlier eight-engine placement. On the image
of 1780e56 it routed all four seeds (`--router router1`, otherwise the
same command), in 787 to 970 s of routing after 417 to 501 s of
placement, from 318,201 arcs:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 82.65 | 88.97 | 86.02 | 83.08 |
| `tx_clk` | 125 | 132.87 | 118.43 | 130.04 | 117.01 |
| `ctl_clk` | 50 | 105.98 | 95.46 | 98.14 | 98.26 |
| `phy0_rxc` | 125 | 160.03 | 166.25 | 154.20 | 148.06 |
| `phy1_rxc` | 125 | 150.72 | 136.02 | 154.27 | 134.84 |
| `phy2_rxc` | 125 | 146.65 | 146.65 | 144.57 | 144.28 |
| `phy3_rxc` | 125 | 152.58 | 153.92 | 137.80 | 143.51 |

Achieved MHz after routing (`flow/release_pnr.py` on the four runs); no
seed lists a hold violation. Every receive clock and `ctl_clk` meet on
every seed, `tx_clk` meets on seeds 1 and 3, and `eng_clk` misses on all
four. The worst paths:

| Clock, seeds | Path | Cause |
|---|---|---|
| `eng_clk`, 1, 2, 4 | an index copy's block RAM (4.10 to 4.26 ns clock to output) through the engine's entry multiplexer, the entry check and the request into `vq_valid`, six to seven LUTs | the held entry's bits and the fresh entry passed one multiplexer before the check |
| `eng_clk`, 3 | the engine's decision cursor through the choice of stall counter, nine LUTs, then 5.3 ns of route to the stall counter placed beside the statistics unit | the choice was used in the cycle it was formed, at the far end of the die |
| `tx_clk`, 2, 4 | the control unit's port-enable synchronizer, 3.2 to 4.1 ns of route to the port, then four LUTs of the transmit MAC | the quasi-static enable entered the MAC's logic straight from across the die |

e189d45 forms the entry's check straight from the block RAM output and
keeps a registered copy for the held entry, and registers the port enable
beside the transmit MAC. a941cdd registers the stall counter choice in the
engine.

The store lanes were also bound to 32 block RAM sites of rows 70 and 82 by
a pre-place script, to shorten the lane rows; the static placer did not
converge with them bound (2,441 iterations with a rising penalty, against
about 600 without), so the floorplan was dropped. router2 with
`--router2-alt-weights` came down steadily where the default weights
climbed, but slowly: on seed 1 of 1780e56 to 1,586 overused wires after
338 iterations (about 25 minutes), and on the placement of 384442f's seed
3 to 10,098 after 51; those runs were stopped once router1 had routed.

### Release run of a941cdd

`make release-pnr` at a941cdd (router1 now in `FLOW_PNR_FLAGS`), seeds 1
to 4 side by side, 1,675 s in all (placement 363 to 420 s, routing 712 to
934 s). Flat image: 60,723 LUT4 equivalents, 50,472 flip-flops, 177 EBR.
Every seed routed; `flow/release_pnr.py`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 83.76 (missed) | 91.89 | 78.81 (missed) | 75.06 (missed) |
| `tx_clk` | 125 | 140.85 | 132.47 | 139.76 | 141.62 |
| `ctl_clk` | 50 | 101.03 | 104.78 | 99.95 | 106.19 |
| `phy0_rxc` | 125 | 141.40 | 160.80 | 164.69 | 142.21 |
| `phy1_rxc` | 125 | 123.87 (missed) | 134.41 | 153.16 | 130.58 |
| `phy2_rxc` | 125 | 132.29 | 169.06 | 139.22 | 129.18 |
| `phy3_rxc` | 125 | 146.13 | 159.08 | 151.72 | 150.08 |

No seed lists a hold violation. Seed 2 meets every clock. The committed
seed 1 misses, and so do seeds 3 and 4, so the target fails as it should
("FAIL committed seed 1 misses timing"). `tx_clk` now meets on every seed
(117.01 to 132.87 MHz at 1780e56). The remaining worst paths:

| Clock, seed | Path | Delay |
|---|---|---|
| `eng_clk`, 1 | index copy 0's block RAM through the entry check and `entry_held_ok` into engine 1's `vq_valid` | 11.94 ns, 6.42 of route |
| `eng_clk`, 3 | engine 6's `vq_valid` through `s5_sent`, the head valid, the step and the input ready into `job_wraps` | 12.69 ns, 11.03 of route |
| `eng_clk`, 4 | verifier 3's `in_valid` through engine 7's `vq_valid`, the request and the step into `job_wraps` | 13.32 ns, 11.67 of route |
| `phy1_rxc`, 1 | port 1's receive byte count into its destination match `for_us` | 8.07 ns, 6.42 of route |

The engine's step and its verify handshake form one cycle that spreads
over the engine and across to its verifier (`vq_ready` reaches the step),
and on seeds 3 and 4 the engine's cells lie far enough apart that the
route alone takes 11 ns. The index path of seed 1 kept its block RAM
output at 4.2 ns and lost the engine-side LUTs that e189d45 took out to
longer routes. The placement picture `runs/placement.png` is now seed 2 of
this image (`flow/place_png.py --indexed`).

`make release-skew` on seed 1 of this run checks the routed skew of 34
Gray-coded buses: worst 0.965 ns against 8 ns (port 2's
`record_taken_sync`), within bounds.

## The flat image of 04806a6 on seeds 1 to 4

Netlist: `make flow-image` at 04806a6 (`runs/synth-full.md`), 59,960 LUT4
equivalents, 65,591 logic cells after packing (78%, against 82% at
9953a52), 47,919 flip-flops, 205 EBR. Run: `make release-pnr` (static
placer, router2 on two threads a seed, seeds 1 to 4 side by side, no
allow-fail or allow-unconstrained option), and seed 5 with the same
command and `--router2-heatmap` beside them. Every seed placed. router2
went down for 8 to 12 iterations and then up again on every seed, and the
runs were stopped after 8 to 16 iterations; `flow/release_pnr.py` then
fails as it should, with every clock unread.

| Seed | SA s | `eng_clk` | `tx_clk` | Receive clocks | Overused wires, iterations 1, 4, 8, best, last |
|---|---|---|---|---|---|
| 1 | 489 | 60.56 | 76.05 | 112.32 to 125.03 | 96,654; 36,115; 31,245; 30,406 (7); 32,726 (9) |
| 2 | 550 | 65.33 | 93.24 | 104.81 to 135.67 | 94,940; 30,077; 22,463; 22,444 (7); 23,808 (10) |
| 3 | 591 | 62.11 | 80.65 | 104.81 to 124.18 | 93,867; 26,996; 15,350; 14,315 (12); 17,297 (16) |
| 4 | 677 | 58.72 | 68.35 | 121.20 to 134.86 | 95,455; 30,510; 20,178; 19,892 (9); 20,299 (10) |
| 5 | 615 | 67.80 | 79.85 | 115.22 to 145.33 | 94,082; 29,340; 20,875; 20,875 (8); 20,992 (9) |

The clock figures are nextpnr's estimates after placement, in MHz, against
90 MHz for `eng_clk` and 125 MHz for the others; `ctl_clk` passes its 50
MHz on every seed (59.58 to 89.02). Against 9953a52 (best 11,465 to 21,593)
the four seeds land in the same range, so taking out 4% of the logic cells
did not change whether the image routes. `flow/heat_units.py` on iteration
8 of seed 5:

| Unit | Share of the overuse | Placed cells | Overuse per 1,000 cells | At 9953a52 |
|---|---|---|---|---|
| Verifiers | 50.2% | 26,287 | 808 | 229 |
| Engines | 21.1% | 42,609 | 210 | 61 |
| Dictionary store and index | 10.3% | 4,604 | 946 | 438 |
| Dictionary crossbar | 5.7% | 3,123 | 773 | 452 |
| Ports | 3.8% | 20,879 | 77 | 75 |
| Dictionary list builder | 1.7% | 807 | 892 | |
| Dispatcher | 1.6% | 6,272 | 106 | 482 |
| Control unit, statistics | each under 0.5% (below the script's listing) | 2,272 and 3,664 | | 480 |

The control unit and the dispatcher, which had the most overuse per cell
at 9953a52, now route almost clear: the statistics take 283 nets into the
control unit instead of 3,135, and the dispatcher's selects are built from
slice multiplexers. The congestion has gathered in the dictionary, which
holds 26% of the placed cells and 68% of the overuse. The verifiers'
pending queues now sit in block RAM, so each verifier is drawn to the EBR
rows that the store also fills, which is the likely cause of their higher
density; this was not separated from the other changes by a run of its
own. The nets with the most overused wires are the verifiers' match-table
write address and data (one register per verifier driving its 136 tables,
43 to 80 overused wires each; used only while a dictionary is installed),
the store's write data, and the verifiers' `load`, `source` and
`next_take` copies. `flow/long_nets.py` on seed 3 lists the crossings from
the control unit (`snap_load`, `snap_member`, the held MAC addresses, all
quasi-static between clocks) and the index copies' install data among the
longest nets, and no run-time net of the engine domain. The placement
picture `runs/placement.png` is now seed 3 of this image.

The verifier at this commit read its pending block RAM straight into the
compare; the next commit, d28025b, registers the read beside the memory
(225 flip-flops per verifier) because the dictionary missed 120 MHz out of
context on one seed. That image was not placed.

### With the pending read registered and the table writes copied, commit 384442f

`make flow-image` at 384442f: 59,949 LUT4 equivalents, 49,011 flip-flops
(1,092 more, for the registered pending read and the table write copies),
205 EBR. `make release-pnr` on seeds 1 to 4, beside a CI run on the same
machine, stopped after 8 to 15 router2 iterations:

| Seed | SA s | `eng_clk` | `tx_clk` | Receive clocks | Overused wires, iterations 1, 4, 8, best, last |
|---|---|---|---|---|---|
| 1 | 424 | 51.70 | 87.15 | 105.50 to 129.35 | 94,413; 29,505; 21,618; 21,618 (8); 24,334 (11) |
| 2 | 511 | 68.93 | 95.96 | 104.81 to 133.64 | 94,186; 30,172; 22,776; 22,776 (8); 22,776 (8) |
| 3 | 443 | 68.99 | 94.89 | 95.50 to 140.27 | 93,598; 26,003; 14,229; 13,583 (10); 17,041 (15) |
| 4 | 525 | 62.08 | 84.01 | 103.47 to 156.76 | 94,410; 28,746; 21,219; 20,938 (7); 21,219 (8) |

No seed routed, and `flow/release_pnr.py` fails with every clock unread.
The best overuse (13,583 on seed 3) is within the spread of the image of
04806a6, so the table write copies did not change the outcome.

### Runs that failed or decided nothing

- The static placer with `--no-tmdriv` (seeds 2 and 3, image of 6402e98)
  did not converge: after 9,548 iterations, against 607 with timing-driven
  placement, its overlap still stood at 6.3% of the logic cells and 15.8%
  of the RAM, and both runs were stopped.
- Routing a placement written before routing (`--no-pack --no-place` on
  `placed.json`) stops nextpnr 0.11.1 with `std::out_of_range` in
  "Routing globals", with or without the LPF, so every router experiment
  needs a placement of its own.
- The image of db7f223 (ports and statistics changed, 62,514 LUT4
  equivalents) on seeds 2 and 3: best 11,445 (iteration 10) and 16,864
  (10) overused wires, then climbing; `eng_clk` estimated at 68.12 and
  63.76 MHz. Both were stopped for the image above.

## The flat image of 9953a52 on seeds 1 to 4

Netlist: `make flow-image` at 9953a52 (`runs/synth-full.md`), 62,878 LUT4
equivalents, 69,165 logic cells after packing (82%), 50,936 flip-flops, 177
EBR. Run: `make release-pnr` (static placer, router2 on two threads a seed,
seeds 1 to 4 side by side, no allow-fail or allow-unconstrained option).
Every seed placed, and router2 went down for 10 to 12 iterations and then
up again on every seed, so the runs were stopped after 17 iterations (about
13 minutes of routing), and `flow/release_pnr.py` fails as it should, with
every clock unread.

| Seed | SA s | `eng_clk` | `tx_clk` | Receive clocks | Overused wires, iterations 1, 4, 8, best, last |
|---|---|---|---|---|---|
| 1 | 374 | 65.33 | 77.92 | 84.90 to 150.90 | 100,885; 33,044; 22,098; 21,593 (9); 27,689 (14) |
| 2 | 508 | 61.85 | 96.70 | 94.89 to 137.97 | 100,764; 31,597; 17,229; 15,894 (10); 26,483 (18) |
| 3 | 563 | 65.86 | 105.50 | 103.94 to 110.22 | 96,910; 27,583; 13,444; 11,465 (12); 14,596 (17) |
| 4 | 473 | 59.81 | 84.01 | 99.57 to 127.00 | 97,592; 28,925; 16,033; 14,696 (11); 20,846 (17) |

The clock figures are nextpnr's estimates after placement, in MHz, against
90 MHz for `eng_clk` and 125 MHz for the others; `ctl_clk` passes its 50
MHz on every seed (84.21 to 95.70). Against the image of 8b2ae18 the best
overuse fell from 17,212 (seed 2) to 11,465 (seed 3) and the `eng_clk`
estimate rose from 56 to 58 MHz to 60 to 66 MHz. Seed 3 was placed again
with `--router2-heatmap`; it gave the same overuse in every iteration, and
`flow/heat_units.py` on its iteration 12:

| Unit | Share of the overuse | Placed cells | Overuse per 1,000 cells | At 8b2ae18 |
|---|---|---|---|---|
| Verifiers | 28.1% | 28,244 | 229 | 433 |
| Control unit | 16.1% | 7,740 | 480 | 406 |
| Dispatcher | 13.3% | 6,373 | 482 | 427 |
| Engines | 11.3% | 42,555 | 61 | 108 |
| Dictionary store and index | 10.8% | 5,695 | 438 | 797 |
| Ports | 7.3% | 22,550 | 75 | 90 |
| Dictionary crossbar | 5.9% | 3,019 | 452 | 660 |

The verifiers' own congestion halved with the folded word return and the
copies of their wide enables, and the engines and ports route almost
clear. The worst nets are now the verifiers' `source` registers (the
returning slice, a cycle ahead; 25 to 48 overused wires each), which the
placer spreads across the verifiers' region. The control unit and the
dispatcher, which gather from and feed every unit, now have the most
overuse per cell. `flow/long_nets.py` on seed 3 also showed that the flat
image had merged the per-unit reset synchronizers: `dispatch_rst` was driven
by the control unit's engine reset synchronizer, and a dispatcher reader's
reset copy also reset the dictionary's configuration builder (726 users over
188 tiles). The synchronizers carry `keep` from the next commit on, and
`make flow-image-check` shows it (38 of 138 reset synchronizer flip-flops
were left in the image of 9953a52).

### With the synchronizers kept, commit 6402e98

`make flow-image` at 6402e98 (15 min 38 s): 62,880 LUT4 equivalents and 51,127
flip-flops, 191 more than at 9953a52, and `make flow-image-check` passes
(138 reset synchronizer flip-flops in both netlists). `make release-pnr`
on seeds 1 to 4, stopped after 11 to 19 router2 iterations:

| Seed | SA s | `eng_clk` | `tx_clk` | Receive clocks | Overused wires, iterations 1, 4, 8, best, last |
|---|---|---|---|---|---|
| 1 | 547 | 57.00 | 76.78 | 93.00 to 130.09 | 103,112; 35,744; 27,474; 27,227 (7); 33,404 (12) |
| 2 | 584 | 65.11 | 99.69 | 90.39 to 125.05 | 98,809; 29,364; 15,975; 14,383 (11); 22,092 (19) |
| 3 | 515 | 63.03 | 100.25 | 96.96 to 126.66 | 98,833; 30,830; 18,310; 17,809 (9); 18,838 (12) |
| 4 | 531 | 70.07 | 82.72 | 83.42 to 133.99 | 101,478; 33,784; 20,290; 20,290 (8); 20,914 (11) |

The reset nets left the list of longest nets (`flow/long_nets.py` on seed
2), whose head is now the store's write data to the four slices and the
configuration builder's byte to the verifiers' match tables, both written
only while the dictionary is installed. The overuse is within the spread of
the seeds of 9953a52 (best 14,383 here against 11,465 there), so keeping
the synchronizers neither cured nor caused the congestion. No seed routed.
`make release-pnr` was stopped with the seeds, and `flow/release_pnr.py`
fails on the missing reports as it does for every run above.

### Six engines for comparison, commit bfa7a4d

`make flow-image FLOW_GENERICS="-G ENGINES=6"` (in a build folder of its
own, 11 min 32 s): 52,298 LUT4 equivalents, 43,617 flip-flops, 159 EBR, and
57,425 logic cells after packing (68%). Seeds 1 and 2 with the commands of
`make release-pnr`:

| Seed | SA s | `eng_clk` | `tx_clk` | Receive clocks | Overused wires, iterations 1, 4, 8, best, last |
|---|---|---|---|---|---|
| 1 | 259 | 68.20 | 99.57 | 87.24 to 135.67 | 74,328; 17,109; 6,603; 5,085 (12); 6,411 (19) |
| 2 | 404 | 64.08 | 95.45 | 95.81 to 136.71 | 76,309; 18,236; 5,916; 353 (38); 1,633 (63) |

Seed 2 came within 353 overused wires of a routed design and then climbed
again, so at 68% of the logic cells this flow nearly routes, and the
eight-engine image (82%) needs roughly another sixth of its cells out
before it can be expected to. Even then the estimates after placement,
`eng_clk` 64 to 68 MHz against 90, show that the long paths between the
engines, the dictionary and the dispatcher would still miss once routed.
Both runs were stopped.

## The flat image of 8b2ae18: HeAP, static placer and port regions

Netlist: `make flow-image` on the sources of 8b2ae18 (`runs/synth-full.md`),
75,079 logic cells after packing (89%), 52,157 flip-flops, 177 EBR. Each
run is the command of `make release-pnr` (router2 on two threads, no
allow-fail or allow-unconstrained option) with the placer or the
floorplan that the table gives, three or four runs side by side:

| Run | Placement | Post-placement `eng_clk` / `tx_clk` / receive clocks (MHz) | Total half-perimeter (tiles) | Overused wires, router2 iterations 1, 4, 8, best, last |
|---|---|---|---|---|
| HeAP, seed 1 | 14.8 min (HeAP 414 s, SA 452 s) | 49.21 / 80.24 / 125.03 to 185.84 | 796,568 | 118,292; 63,592; best 63,592 (4); 66,281 (6) |
| static, seed 1 | 12.3 min (SA 440 s) | 56.22 / 57.00 / 90.95 to 105.85 | 612,926 | 103,789; 36,030; 27,655; best 27,655 (8); 38,946 (14) |
| static, seed 2 | 12.8 min (SA 463 s) | 58.48 / 56.20 / 83.42 to 129.99 | 589,110 | 101,494; 31,092; 17,938; best 17,212 (10); 21,660 (15) |
| HeAP, seed 1, port regions of `flow/floorplan.py` | failed after about 11 min | | | "Unable to find legal placement for all cells, design is probably at utilisation limit" |

The static placer now converges on the full image, in less time than HeAP,
with about a quarter less wire, and router2 gets its placements to a
quarter or less of the overuse that it leaves on HeAP's; the flow takes it
as its placer from this commit on (`FLOW_PLACER`). Its timing estimates
after placement are lower for `tx_clk` (56 to 57 MHz against 80). No run
routed: router2 goes down for eight to ten iterations and then up again,
and every run was stopped after 9 to 14 minutes of routing. The port
regions (about 5,900 cells each in a box of 44 x 35 tiles) still make the
legaliser give up.

Seed 2 wrote router2's heat maps (`--router2-heatmap`). `flow/heat_units.py`
shares the overused wires of iteration 10 out to the units whose cells sit
in each tile:

| Unit | Share of the overuse | Logic cells | Overuse per 1,000 cells |
|---|---|---|---|
| Verifiers | 37.4% | 29,966 | 433 |
| Engines | 14.1% | 45,289 | 108 |
| Dictionary store and index | 12.6% | 5,478 | 797 |
| Control unit | 9.2% | 7,811 | 406 |
| Dispatcher | 8.6% | 6,968 | 427 |
| Ports | 6.1% | 23,543 | 90 |
| Dictionary crossbar | 4.8% | 2,506 | 660 |

(The cell counts are placed cells, flip-flops included.) The nets with the
most overused wires are the 16 bits of `dictionary.word_select` (83 to 127
each, 256 users a bit), the verifiers' match-table write data and address
(46 to 82; in the flat image Yosys merged the four verifiers' copies into
one, which now drives all four), their `aligned_odd`, `back_rotate` and
`aligned_high` bits (36 to 62) and `dict_rst` (114). The congestion is the
dictionary: the verifiers, the store and the crossbar hold 37,950 of the
129,117 placed cells (29%) and 55% of the overuse, while the engines and
ports hold 53% of the cells and 20% of the overuse. The next netlist therefore takes
copies of the word select per group of users, narrower word returns and
fewer verifier cells (`doc/dictionary.rst`).

## Eight-engine image, commits 9df433c to ad4139c

### Why the legaliser failed

nextpnr-ecp5 0.11.1 accepts flip-flops in a logic tile only when all eight
share one clock net, one LSR net and one LSR mode, and each slice one clock
enable (`Arch::slices_compatible` in its source). The HeAP legaliser places
cells one at a time near their solver positions and, when it rips up a
cell, never frees a whole tile, so a flip-flop of a small clock and LSR
group that comes late finds no tile it may share. Diagnostic runs on the
netlist of e85a14c (`make flow-synth`, seed 1 or 2, nextpnr's default
attempt limit), with cells deleted or their LSR disconnected in the JSON
netlist for the diagnosis only:

| Netlist | Outcome |
|---|---|
| as synthesized | `control.g_rx[3].rx_snapshot.dst_shadow` flip-flop not placed, about 10 min |
| cells reordered in the JSON, two orders | the same flip-flop not placed |
| receive and transmit snapshots deleted (1,176 cells) | `dictionary.g_pair[0].check.mismatch` flip-flop (a synchronous reset shared by 2) not placed |
| every snapshot deleted (3,346 cells) | placed (HeAP 1,139 s, SA 911 s); router2 overuse 65,241 at iteration 3 and 62,555 at iteration 8, stopped |
| the whole control unit deleted (7,592 cells) | placed (HeAP 784 s, SA 888 s); router2 overuse 121,855, then 34,276 at iteration 6 and 40,811 at iteration 10, stopped |
| small synchronous resets disconnected | the receive shadow of port 3 not placed |
| small resets and every shadow's clear disconnected | `control.registers.copy` not placed |

The netlist had 314 clock and LSR groups, 198 of them with at most eight
flip-flops, and the counter shadows (3,072 flip-flops on six clocks, each
domain with its own clear) met in one gather tree. Three changes followed:

1. 9df433c: synchronous resets shared by fewer than 16 flip-flops in a
   module are built into the LUTs (`flow/synth.py`, 643 flip-flops, +465
   LUT4). The groups fall to 148.
2. 06dcaef: each engine, port and the dispatcher ORs its own shadows, so
   the shadows stay beside their counters. Seeds 2 to 4 then finished the
   first HeAP iteration in 208 to 391 s but ran the second for over 30
   minutes; with the default limit seed 2 failed on the receive shadows of
   port 3 again, and with the shadows' LSR disconnected it ran every
   iteration in under a minute.
3. e89c346: the shadows have no reset, and their load enables gate them
   into the ORs (+1,050 LUT4). That netlist (8 engines, 69,178 LUT4, 54,314
   flip-flops) finished HeAP on seeds 1 to 5 in 988 to 1,230 s, and SA
   refinement on seeds 3 and 5 in 834 and 1,208 s (seeds 1, 2 and 4 were
   stopped for the next netlist). router2 on seeds 3 and 5 went from about
   147,000 overused wires in its first iteration to 68,565 and 66,880 in
   its fifth, and seed 3 to 71,045 in its sixth; both were stopped.

### Long nets of the first placement

Post-placement estimates of seed 3 of e89c346 (nextpnr's delay model
before routing, not routed figures): `eng_clk` 46.94 MHz, `tx_clk` 87.66,
`ctl_clk` 91.27, receive clocks 93.23 to 176.55 MHz. `flow/long_nets.py` on
its placement lists the longest nets by half-perimeter:

| Net | Tiles | Users |
|---|---|---|
| `tx_rst` | 213 | 976 |
| `eng_rst` | 212 | 1,449 |
| `ctl_rst` | 203 | 1,228 |
| `credit_enable` (dispatcher to ports) | 197 | 28 |
| `dispatch.timeout_tick` | 176 | 16 |
| `engines[6].engine.clear` | 165 | 531 |
| `dispatch.header_tag` bits (job table to framers) | 154 to 162 | 5 |
| `engines[6].engine.idx_rd` enable | 145 | 566 |
| `dictionary.g_pair[1].check.full` | 143 | 297 |
| `vq_ready` of verifier 2 | 137 | 295 |

nextpnr-ecp5 times an LSR input like a data input, so each reset
synchronizer whose output spans the die is a path of about the die's
width in one period. ad4139c gives every port, engine, the dispatcher and
the dictionary its own synchronizers. The other nets show that at 91% of
the logic cells the units do not stay compact: an engine's own clear and a
verifier's enables span more than half the die.

### Seeds 1 to 4 of ad4139c

Netlist: `make flow-synth` at ad4139c, 69,167 LUT4, 54,452 flip-flops, 177
EBR, 48 multipliers; after packing TRELLIS_COMB 76,838 of 83,640 (91%),
TRELLIS_FF 54,044 (64%), DP16KD 177 of 208 (85%). Place and route: `make
release-pnr` (`--placer heap --placer-heap-cell-placement-timeout 0 --router
router2 --threads 2`, seeds 1 to 4 side by side, no allow-fail or
allow-unconstrained option), the placement of each seed written before
routing. Every seed placed. The post-placement estimates:

| Seed | HeAP s | SA s | `eng_clk` | `tx_clk` | `ctl_clk` | Receive clocks |
|---|---|---|---|---|---|---|
| 1 | 1,405 | 983 | 46.38 | 84.77 | 78.27 | 90.11 to 159.69 |
| 2 | 1,804 | 1,074 | 53.64 | 92.17 | 77.89 | 132.21 to 176.55 |
| 3 | 1,851 | 1,138 | 48.05 | 83.57 | 56.01 | 105.42 to 150.49 |
| 4 | 1,682 | 1,058 | 47.52 | 85.67 | 73.42 | 104.06 to 162.31 |

The targets are 90 MHz (`eng_clk`), 125 MHz (`tx_clk` and the receive
clocks) and 50 MHz (`ctl_clk`). The reset synchronizers per unit did not
raise the estimates (seed 1: 46.38 MHz against 46.94 on seed 3 of
e89c346). On seed 1 the longest nets are still those of whole units:
`dispatch_rst` 173 tiles (1,224 users), `ports[1].port.core.rx_card_rst`
186 tiles (597 users), `port_tx_rst[1]` 152 tiles, `engines[2].engine.clear`
167 tiles (531 users), and the dispatcher's `credit_enable`, `timeout_tick`
and job-table header fields to the framers, 150 to 201 tiles. A port, an
engine and the dispatcher each spread over more than half the die
(the placement picture of that landing was of this seed).

router2 (two threads a seed) reduced the overused wires from about 155,000
in its first iteration to 86,000 to 91,000 in its fourth, and then they
rose again on three seeds, so the runs were stopped after about 35 minutes
of routing (four or five iterations of 6 to 8 minutes each, with six runs
sharing the machine):

| Seed | Overuse, iterations 1 to 5 |
|---|---|
| 1 | 154,746; 107,727; 92,315; 88,586; 90,548 |
| 2 | 155,220; 106,989; 89,896; 86,327; 88,524 |
| 3 | 160,434; 109,174; 93,837; 91,200 |
| 4 | 155,885; 108,768; 91,675; 88,502; 90,996 |

`flow/release_pnr.py` on the four seeds then fails as it should: no seed
has a report, so every clock is unread and the committed seed and the
others miss.

### Port regions

`FLOW_FLOORPLAN=flow/floorplan.py` (the four port regions of
`doc/floorplan.rst`) on the same netlist, seeds 1 and 2: HeAP stopped in
its first iteration on both with "Unable to find legal placement for all
cells, design is probably at utilisation limit".

### Six engines for comparison

`make flow-synth FLOW_GENERICS="-G ENGINES=6"` at ad4139c: 57,313 LUT4,
46,143 flip-flops, 159 EBR; TRELLIS_COMB 63,480 (75%). Seeds 1 and 2 with
the seed targets of `make release-pnr`:

| Seed | HeAP s | SA s | `eng_clk` | `tx_clk` | `ctl_clk` | Receive clocks |
|---|---|---|---|---|---|---|
| 1 | 634 | 808 | 61.21 | 89.23 | 83.54 | 136.69 to 209.51 |
| 2 | 534 | 908 | 59.81 | 88.14 | 85.76 | 121.27 to 199.40 |

router2 went further on six engines but did not converge either: seed 1
from 109,376 overused wires to 19,388 at iteration 10 and back up to 24,616
at iteration 14, seed 2 to 21,406 at iteration 8 and 23,546 at iteration
11. Both were stopped after about 35 minutes of routing.

At 75% an engine's clear still spans 152 to 162 tiles and a verifier's
`vq_ready` 150, so density alone does not keep the units compact. Every
engine reaches the store and its index copy in the middle, its verifier,
the dispatcher and its output stage, and the placer pulls its parts toward
each, so one engine's enables and clears cross half the die.

### Causes and next steps

1. Density: 91% of the logic cells. router2 stops improving at about
   65,000 overused wires on every eight-engine placement, spread over the
   middle of the die (`--router2-heatmap` on seed 5 of e89c346); the worst
   nets are the crossbar's `word_select` bits (256 users each in a
   verifier), the verifiers' `vq_ready` and `full` enables, and each
   engine's `idx_rd` enable and clear. The design is 69,167 LUT4 against a
   budget of about 48,300.
2. Spread units: single nets of one unit that reach hundreds of
   flip-flops across more than half the die. These need copies of the
   register per block that it serves (each engine's clear and `idx_rd`
   enable, each verifier's request enables, the dispatcher's reset and
   broadcast signals), which has not been done.
3. Die-wide paths of the dispatcher: `credit_enable`, `timeout_tick`, the
   readers' timeout enables and the job table's header fields to the four
   framers cross from the centre to ports on both edges in one cycle. They
   need a register stage near each port or framer.
4. A floorplan that keeps each engine pair with its verifier and index
   copy. The port regions alone make the legaliser give up at this
   density.

### What was not checked

No seed was routed, so there is no routed timing, hold or skew figure of
the eight-engine image, no worst path from nextpnr's report and no
bitstream. The figures above are nextpnr's estimates before routing.
The diagnostic runs with cells deleted or LSR nets disconnected changed the
netlist only for the diagnosis; none of their figures describes a working
design.

## Eight-engine image, commits c02be25 to 5f3e5b3

No seed of the eight-engine image has been placed. Each netlist below was
run on the real pins with nextpnr-ecp5 0.11.1, `--85k --package CABGA381
--speed 8 --lpf constraints/montero.lpf --placer heap --seed N`, router2
(`--router router2 --threads 2`) unless the table says otherwise, with the
`--pre-route` hook `flow/place_dump.py`, and without an allow-fail or
allow-unconstrained option. The placer stops in its first analytical
iteration, in strict legalisation. With nextpnr's attempt limit (10,000
attempts per cell, because the product of the cell count with itself
overflows, see below) a run stops with an error that names the cell it
could not place, which gives the cause within 8 to 12 minutes. With the
limit lifted (`--placer-heap-cell-placement-timeout 0`, the flow's
`FLOW_PNR_FLAGS`) the same cell is searched for without end.

| Netlist | LUT4 / FF / EBR | Logic cells after packing | Seeds and limit | Outcome |
|---|---|---|---|---|
| 692cd10 | 67,403 / 60,179 / 176 | 73,766 (88%) | 1, 2, limit lifted | first iteration unfinished after 65 min, stopped |
| 2384bbe | 63,764 / 57,666 / 185 | 69,631 (83%) | 1 to 4, limit lifted | first iteration unfinished after 60 min, stopped |
| 2384bbe | as above | as above | 1, default limit | `dictionary.crossbar.word` flip-flop not placed, 11 min |
| 2384bbe | as above | as above | 1, limit lifted, `--placer-heap-no-ctrl-set` | first iteration unfinished after 14 min, stopped |
| 2384bbe | as above | as above | 1, `--placer sa` | initial placement stalled at 103,500 of 128,440 cells, stopped |
| 52056cf | 64,370 / 54,126 / 185 | 70,485 (84%) | 1 to 4, default limit (router1 on 3 and 4) | `control.registers.copy`, `control.registers.job_timeout`, `control.tx_snapshot.dst_shadow` flip-flops not placed, 10 to 12 min |
| 93c097c | 64,392 / 54,166 / 185 | not recorded | 1, 2, default limit | `control.registers.copy` flip-flops not placed, 8 min |
| 5f3e5b3 | 66,771 / 54,167 / 185 | 74,222 (88%) | 1, 2, default limit | `control.g_rx[3].rx_snapshot.dst_shadow`, `control.registers.copy` flip-flops not placed, 16 min |
| 5f3e5b3 | as above | as above | 3, 4, limit lifted | seed 3 finished its first iteration in 1,217 s and not its second in 53 more minutes; seed 4 not its first in 73 minutes; both stopped |

The netlists of 93c097c and 5f3e5b3 were written by the commands of `make
flow-synth`; 5f3e5b3 is the first without `-cmp2softlogic`
(`doc/testbench.rst`), which costs 2,379 LUT4.

Every failing cell is a flip-flop of a group with many reset or clock nets
of its own, which the legaliser must place near its logic in slices whose
clock, clock enable and LSR it can share:

1. The crossbar kept a copy of every slice read per verifier, cleared by a
   synchronous reset unless the slice served that verifier: 16 LSR nets on
   260 flip-flops each. Commit 52056cf registers each slice read once,
   without reset, and lets each verifier choose by a registered one-hot
   select. The crossbar went from 4,781 to 1,693 flip-flops and the
   verifiers grew by 2,063 LUT4, and no later run failed on the crossbar.
2. The control unit holds 4,899 flip-flops on four clocks (`ctl_clk`,
   `eng_clk`, `tx_clk` and the receive clock of each port) beside 1,494
   LUT4. Every counter shadow had its own asynchronous clear from a LUT and
   every register copy its own synchronous clear: 118 LSR nets. Commits
   93c097c and ada1f21 give the shadows one clear per domain and the
   copies one clear, but the runs of 5f3e5b3 still fail on the control
   unit's flip-flops. The likely cause is the number of those flip-flops on
   seven clocks, which the placer keeps beside the gather tree that reads
   them, but it is not proven. The next step is
   to capture each domain's counters into one shadow through a multiplexer
   in the source domain (about 2,500 flip-flops fewer), which has not been
   done.

nextpnr 0.11.1 computes the attempt limit as max(10,000, cells × cells / 8)
in 32-bit arithmetic, so from 46,341 cells on the product overflows and the
limit is 10,000. Ten thousand attempts let the search radius grow to about
44 tiles around the solver's position (the radius grows by one after every
10 × (radius + 1) attempts), less than the 126 columns of the die. Lifting
the limit removes the bound altogether, and on the crossbar flip-flops of
2384bbe that ran for over an hour without a result.

### Router2 on the one-engine build

Seed 2 of the one-engine netlist of commit 692cd10, which router1 had not
finished in over two hours (1,939 arcs left after 286,000 iterations), was
placed again with the same options (the same placement, HeAP 2,523 s and
refinement 351 s) and routed with router2. Its overuse fell from 53,404
wires in the first iteration to 2,193 in the tenth and 995 in the
thirtieth, and then stayed between 896 and 995 up to the forty-first, after
about 115 minutes, when the run was stopped. That placement has a
congested region that neither router resolves. Where it lies was not
looked at (router2 can write heat maps with `--router2-heatmap`).

## Eight-engine netlist, commit ad56184

Netlist: the sources of commit ad56184 with the commands of
`make flow-synth FLOW_GENERICS="-G ENGINES=8"` (`read_slang -G ENGINES=8`,
`synth_ecp5 -noflatten -nowidelut -cmp2softlogic`, then flatten), 63,347
LUT4 equivalents, 49,194 flip-flops, 176 EBR and 48
multipliers. Synthesis took 7 min 46 s (1.2 GB) on a loaded machine.

Place and route: nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8
--lpf constraints/montero.lpf --placer heap --seed N --detailed-timing-report`,
seeds 1 to 4 side by side, the commands of `make release-pnr` without
`FLOW_PNR_FLAGS` (added after these runs) and without an allow-fail or
allow-unconstrained option.

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB | 69,738 | 83,640 (83%) |
| TRELLIS_FF | 48,190 | 83,640 (57%) |
| DP16KD | 176 | 208 (84%) |
| MULT18X18D | 48 | 156 (30%) |
| TRELLIS_RAMW | 1,353 | 10,455 |
| TRELLIS_IO | 80 | 365 |

No seed was routed in time to give a routed figure. Placement is the long
step. The HeAP placer spends almost all its time in strict legalisation,
and some of its iterations ran for 10 to over 50 minutes:

| Seed | HeAP placement | SA refinement | Routing | Outcome |
|---|---|---|---|---|
| 1 | iteration 2 still legalising after 53 min | - | - | stopped after 67 min |
| 2 | 2,555 s (legalisation 2,286 s) | 1,471 s | router1 stalled at 294,392 of 320,060 arcs left after 56,000 iterations | stopped in routing after 84 min |
| 3 | iterations 4 to 6 took 750 to 770 s each | - | - | stopped at iteration 7 after 55 min |
| 4 | 1,730 s (legalisation 1,369 s) | 1,235 s | router1 at 210,383 of 320,060 arcs left after 326,000 iterations and 84 min, down to about 700 arcs a minute | stopped in routing after 106 min |

The post-placement estimates that nextpnr prints before routing (seeds 2
and 4) show how far the clocks are from their targets. They are estimates
from the placer's delay model, not routed figures:

| Clock | Target MHz | Seed 2 estimate MHz | Seed 4 estimate MHz |
|---|---|---|---|
| `tx_clk` | 125 | 49.35 | 59.74 |
| `ctl_clk` | 50 | 78.65 | 85.76 |
| `eng_clk` | 90 | 43.40 | 43.39 |
| `phy0_rxc` | 125 | 61.01 | 69.72 |
| `phy1_rxc` | 125 | 84.50 | 74.57 |
| `phy2_rxc` | 125 | 72.73 | 64.55 |
| `phy3_rxc` | 125 | 79.30 | 80.10 |

nextpnr prints its critical path reports only after routing, so no worst
path of the eight-engine image is known. The worst paths on record are
those of the one-engine run below.

### Static placer

The static placer was run once on this netlist (seed 1) and stopped after
12 minutes at iteration 586, with overlaps of COMB 12.7%, FF 3.0%, RAM
25.0% and MUL 0.0%. RAM had stayed between 25.0% and 25.3% since about
iteration 540, the same plateau as on the one-engine netlist (22.6% to
27.0%). Its log gives the cause. Before it inserts spacers it reports the
utilisation of each group against its 70% target density: COMB 83.38%, FF
57.62%, RAM 84.62% and MUL 30.77%. COMB and RAM are above the target, so no
spacers go into them, and the 176 block RAMs, which have only four rows of
sites, cannot be spread onto legal sites while their logic pulls them
together. The RAM overlap therefore never falls to the point where the
placer legalises. `FLOW_PLACER` stays `heap`.

## Second eight-engine netlist

Netlist: `make flow-synth` at commit f8f1bc9 (eight engines by default,
the first unit timing changes), 66,390 LUT4, 53,088 flip-flops, 176 EBR, 48 multipliers.

Seeds 2 and 4 failed within five minutes:

    ERROR: Unable to find legal placement for cell
    'dictionary.crossbar.slice_word_TRELLIS_FF_Q_198' of type 'TRELLIS_FF'
    after 10001 attempts, check constraints and utilisation.

nextpnr 0.11.1 limits the legaliser to max(10,000, cells² / 8) attempts
per cell and computes it in 32-bit arithmetic, so the limit wraps. The
first netlist (about 75,600 cells) got 178,603,464 attempts, which is why
its legalisation could run for an hour, and the second (78,733 placed
cells) wrapped to a negative value and got 10,000. The cells that failed are
registers of the dictionary crossbar, whose slice word registers take
synchronous resets from several nets on their LSR inputs. `FLOW_PNR_FLAGS`
now lifts the limit (`--placer-heap-cell-placement-timeout 0`).

Seed 1 was then run without the limit, plain and with that first region
scheme (see below). The plain run took 1,021 s for its first HeAP
iteration and had not finished the second after 17 more minutes, and the
floorplanned run had not finished its first after 38 minutes, so both were
stopped. No placement of this netlist exists.

## Causes and what follows

1. The eight-engine image fills 83% of the logic cells and 84% of the block
   RAMs. At that density the placer's legalisation takes most of an hour or
   fails, and router1 did not converge on either placed seed. The LUT
   budgets of `runs/synth-full.md` are the first step to closure, because
   every other fix needs a placement that routes.
2. `eng_clk` is estimated at 43.4 MHz (23 ns) on both placed seeds, against
   65.9 MHz estimated after placement (84.3 MHz routed) for the one-engine
   build. The paths behind it are not known until a seed routes.
3. The dictionary crossbar's registers are the cells the legaliser cannot
   place on the second netlist. The two flip-flops of a slice share their
   reset and clock enable, and these registers take synchronous resets from
   several nets (59 reset and enable sets among 5,809 flip-flops), which
   narrows where they can go at this density. That is the likely reason,
   not a proven one. Dropping the reset of these data registers would
   remove it.

## What was not checked

No routed figure, hold result or Gray-bus skew of the eight-engine image
exists yet. `make release-pnr` fails on it because no seed has a report,
and `make release-skew` and `make release-flash` have not been run on it.
The skew check, the release rule and the flash image check have run only on
the pin proof design (`make flow-check-test`, `make flow-io-proof`), where
the Gray-coded count from `eng_clk` to `tx_clk` has a routed skew of
0.239 ns against 8 ns. Run with an empty delay report on the second
netlist, `flow/check_skew.py` finds all 306 bits of the 34 buses of the
crossing table, each driven by a register and read by exactly one register
in the other domain, and fails only for the missing routed delays.

## Placement and floorplan

This section is of the first eight-engine netlist (ad56184). The placement
picture `runs/placement.png` was then that of its seed 4; it is now that of
seed 3 of the flat image of 9953a52 (above). Because the routed design was never written, the run
was repeated with the same seed and options and the `--pre-route` hook
`flow/place_dump.py` (`PLACE_DUMP=placed.json PLACE_STOP=1`), which writes
each cell's site and stops, and the picture is `python3 flow/place_png.py
placed.json runs/placement.png --indexed`. Its post-placement estimates match
the first run to the last digit, so it is the same placement.
`doc/floorplan.rst` describes it.

A first region scheme, with narrower port regions (x 1 to 34 and 92 to
125, y 20 to 72) and a store region over the middle columns, was applied to
the same netlist and seed. HeAP stopped in its first iteration after 14
minutes:

    ERROR: Unable to find legal placement for all cells, design is probably
    at utilisation limit.

The port regions now in `flow/floorplan.py` (x 1 to 44 and 82 to 125,
y 16 to 78, no store region) placed the same netlist and seed in 1,775 s
of HeAP (legalisation 1,525 s) and 783 s of refinement, with each port
beside its pins. Its post-placement estimates against seed 4 without
regions:

| Clock | Without regions MHz | With port regions MHz |
|---|---|---|
| `tx_clk` | 59.74 | 67.11 |
| `ctl_clk` | 85.76 | 72.72 |
| `eng_clk` | 43.39 | 42.47 |
| `phy0_rxc` | 69.72 | 67.05 |
| `phy1_rxc` | 74.57 | 82.56 |
| `phy2_rxc` | 64.55 | 75.85 |
| `phy3_rxc` | 80.10 | 74.55 |

These are estimates from one seed before routing, and the run was not
routed, so `FLOW_FLOORPLAN` stays empty by default.


## One-engine netlist, commit 692cd10

This netlist was synthesized with `-cmp2softlogic`, whose Yosys 0.69
mapping inverts the equal case of comparisons with a constant left operand
(`doc/testbench.rst`), so the routed image computes some comparisons
wrongly. Its timing figures stand for that netlist only.

Netlist: `make flow-synth FLOW_GENERICS="-G ENGINES=1"` on commit 692cd10
(every unit of this landing), then the seed targets of `make release-pnr`
with the same generics: `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--lpf constraints/montero.lpf --placer heap --seed N
--detailed-timing-report`, no allow-fail or allow-unconstrained option.
Seed 1 ran before `FLOW_PNR_FLAGS` was added, with nextpnr's default
attempt limit, which it did not reach. Seed 2 first failed on that limit
("Unable to find legal placement for cell
'engines[0].engine.s1_folded_TRELLIS_FF_Q'") and was run again with
`--placer-heap-cell-placement-timeout 0`.

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB | 32,001 | 83,640 (38%) |
| TRELLIS_FF | 28,775 | 83,640 (34%) |
| DP16KD | 115 | 208 (55%) |
| MULT18X18D | 6 | 156 |
| TRELLIS_IO | 80 | 365 |

Seed 1 meets every clock (`flow/timing_report.py` on its report):

| Clock | Target MHz | Achieved MHz | Setup slack ns | Hold violations listed |
|---|---|---|---|---|
| `tx_clk` | 125 | 159.44 | 1.728 | 0 |
| `ctl_clk` | 50 | 119.73 | 11.648 | 0 |
| `eng_clk` | 90 | 92.31 | 0.278 | 0 |
| `phy0_rxc` | 125 | 164.88 | 1.935 | 0 |
| `phy1_rxc` | 125 | 166.56 | 1.996 | 0 |
| `phy2_rxc` | 125 | 175.16 | 2.291 | 0 |
| `phy3_rxc` | 125 | 163.83 | 1.896 | 0 |

Seed 2, with the limit lifted, placed and was still routing (87,695 arcs
left after 122,000 router iterations, 80 minutes into the run) when this
record was written, so no second seed of the one-engine build is on record
and the release rule is not shown for it.

The worst paths of seed 1:

    eng_clk  10.83 ns  dispatch.framers[1].framer.pairs (queue pop)
                       -> ports[1].port.core.lanes[1].buffer.feed.consumed
    ctl_clk   8.35 ns  loader.fifo read-pointer synchronizer -> loader.load_status
    tx_clk    6.27 ns  ports[3].port.core.transmit.stamped -> ethernet_byte
    phy3_rxc  6.10 ns  ports[3].port.core.receive.whole -> header_generation

The `eng_clk` path runs from a framer's queue through the dispatcher into a
lane feed of the port, one of the paths behind design review finding 30.
`flow/check_skew.py` on the routed design of seed 1 checked all 34
Gray-coded buses of the crossing table: the worst skew is 0.652 ns
(`ports[0].port.core.lanes[0].buffer.consumed_word_sync`) against 8 ns. The
worst path of every clock pair is at most 5.78 ns against the faster period.

Against the run of commit 9915fa5 below, `tx_clk` went from 64.28 to 159.44
MHz, the receive clocks from 74 to 82 MHz to 164 to 175 MHz, and `eng_clk`
from 84.27 to 92.31 MHz. A run of the tree at commit fd7e9e8, before the
ports' out-of-context fixes and the engine's throughput work, had reached
rx 89 to 99, `tx_clk` 98.5 and `eng_clk` 83.9 MHz on seed 1.

## One-engine netlist, commit 9915fa5


Netlist: `make flow-synth` on commit 9915fa5 (`synth_ecp5 -noflatten
-nowidelut -cmp2softlogic`), 27,884 LUT4 equivalents, 115 EBR, 6
multipliers (`runs/synth-full.md`).

The static placer did not finish on this netlist. On seeds 1, 2, 3 and 4
its RAM group stayed at 22.6% to 27.0% overlap for thousands of iterations
(seed 1 ran 20 minutes to iteration 4,780), so the runs were stopped. The
run below uses nextpnr's default placer instead:
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf
constraints/montero.lpf --placer heap --seed 1`, about 16 minutes.

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB | 29,906 | 83,640 (35%) |
| TRELLIS_FF | 21,371 | 83,640 (25%) |
| DP16KD | 115 | 208 (55%) |
| MULT18X18D | 6 | 156 |
| TRELLIS_IO | 80 | 365 |

| Clock | Target MHz | Achieved MHz | Setup slack ns | Hold violations |
|---|---|---|---|---|
| `tx_clk` | 125 | 64.28 | −7.556 | 0 |
| `ctl_clk` | 50 | 133.67 | 12.519 | 0 |
| `eng_clk` | 90 | 84.27 | −0.756 | 0 |
| `phy0_rxc` | 125 | 81.37 | −4.290 | 0 |
| `phy1_rxc` | 125 | 74.15 | −5.486 | 0 |
| `phy2_rxc` | 125 | 82.18 | −4.169 | 0 |
| `phy3_rxc` | 125 | 80.50 | −4.422 | 0 |

Hold is the number of hold violations that nextpnr lists, which it does
only when there is one; it prints no hold slack (`doc/timing.rst`). The
worst paths:

    tx_clk (15.56 ns, 6.27 ns logic, 9.29 ns routing)
      ports[0].port.queue.bytes.0.1.DOB8 (4.26 ns) -> 3.45 ns of routing
      from (71,22) to (8,11) -> fetch logic -> queue.bytes.0.1.CEB
    phy1_rxc (13.49 ns, 3.50 ns logic, 9.99 ns routing)
      lanes[0].buffer.consumed_word_sync -> credit compare
      -> lanes[0].buffer.entries.0.3.WEA
    eng_clk (11.87 ns, 2.83 ns logic, 9.04 ns routing)
      ports[0].port.lanes[1].buffer.feed.tok_valid -> dispatcher
      -> dispatch in_end register clock enable

The worst path of every clock pair was under the faster clock's period
(largest 5.39 ns, `tx_clk` to `eng_clk`, against 8 ns). Its placement was
the picture of that landing.
## First run

Netlist: `make flow-synth` (plain `synth_ecp5 -noflatten`, then flatten) on
the tree of commit df16455, whose port, engine and dictionary sources were
still being written and landed later with changes, so this run cannot be
repeated from a commit. 34,189 LUT4 equivalents, 116 EBR, 6 multipliers.

Place and route: nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8
--lpf constraints/montero.lpf --placer static --seed 1`, no allow-fail or
allow-unconstrained option. 13 min 57 s.

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB | 36,424 | 83,640 (43%) |
| TRELLIS_FF | 19,988 | 83,640 (23%) |
| DP16KD | 116 | 208 (55%) |
| MULT18X18D | 6 | 156 |
| TRELLIS_IO | 80 | 365 |
| EHXPLLL | 2 | 4 |
| DCCA | 8 | 56 |

`flow/timing_report.py` on its report:

| Clock | Target MHz | Achieved MHz | Setup slack ns | Hold violations |
|---|---|---|---|---|
| `tx_clk` | 125 | 85.40 | −3.710 | 0 |
| `ctl_clk` | 50 | 120.45 | 11.698 | 0 |
| `eng_clk` | 90 | 83.98 | −0.796 | 0 |
| `phy0_rxc` | 125 | 85.40 | −3.709 | 0 |
| `phy1_rxc` | 125 | 97.35 | −2.272 | 0 |
| `phy2_rxc` | 125 | 92.76 | −2.780 | 0 |
| `phy3_rxc` | 125 | 83.06 | −4.039 | 0 |

Every clock but `ctl_clk` fails. The worst paths:

    phy0_rxc (11.71 ns, 3.33 ns logic, 8.38 ns routing)
      lanes[0].buffer.consumed_word_sync.gray_sync_bits.q -> Gray decode
      (dst_count) -> writer credit compare (six CCU2C) -> entry_write_address
      -> entries.0.1.WEA
    tx_clk (11.71 ns, 6.36 ns logic, 5.35 ns routing)
      queue.bytes.0.1.DOB8 (4.26 ns clock to output, no output register)
      -> rd_take / fetch mux -> queue.bytes.0.0.CEB
    eng_clk (11.91 ns, 1.60 ns logic, 10.30 ns routing)
      eng_reset_sync.rst_out (3.88 ns of routing) -> verifier vq_ready
      -> engine step -> window lane write enable -> memory.0.0.WEA

Causes and the fixes that follow from them:

1. The lane writer compares the credit against the consumed pointer straight
   out of its Gray decode, in the same cycle as the write enable. Register
   the decoded pointer and the room left, and decide a frame's credit at its
   header, so the write enable sees one registered flag.
2. The transmit FIFO drives its own block RAM clock enable from the RAM's
   unregistered output. Fetch into a register stage, or use the EBR output
   register, so no RAM output reaches a RAM control pin in one cycle.
3. `eng_rst` fans out across the die and reaches combinational ready logic
   in the verifier. Keep reset out of handshake logic and give each unit a
   local reset register.
4. The ports' logic spreads over the upper half of the die, far from its
   own pins (the placement picture of that landing). Region constraints beside each bank
   follow once the paths above are registered.

The pin plan itself routes: the I/O proof design (`make flow-io-proof`,
every RGMII cell in place) met every clock on seeds 1 to 4.
