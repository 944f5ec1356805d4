# Units out of context

Each unit was placed and routed alone with nextpnr-ecp5
`--85k --package CABGA381 --speed 8 --out-of-context` on seeds 1 to 4,
each seed in its own process, with every clock a third above its use:
`eng_clk` 120 MHz, `rx_clk` and `tx_clk` 167 MHz, `ctl_clk` 67 MHz. Every
unit but the dispatcher is synthesized with the whole-design options, now
`synth_ecp5 -nowidelut`; the dispatcher's target runs plain `synth_ecp5`.
Each make target fails unless every seed meets every clock.

The first table is of the flow without `-cmp2softlogic` (commit 5f3e5b3
for the port, b1aec05 and 74076dc for the engine, 74076dc for the control
unit and the dictionary, and the dispatcher, whose synthesis never used the option, at
ec90ac2). The second is of the unit commits 2709944 to 4ba63c5 with
`-cmp2softlogic` (engine c80d527, dispatcher ec90ac2, port 4ba63c5,
dictionary 63a9709, control unit 692cd10). The figures of commit 692cd10
are kept in the last section.

## Commit f1c4c5f, the index entry registered in the engine

In `make release-pnr` at fd41dca the worst `eng_clk` path of seeds 1 and
3 ran from the engine's own index copy (its EBR output 4.1 to 4.3 ns after
the clock) through the entry check, the request and the next state of
`vq_valid`, six LUTs, 10.06 and 11.35 ns against 11.11. dfcd7b7 reads the
index a stage earlier, for the position entering S3, with the dictionary
hash taken from the entering position, and registers the entry at S4. The
block RAM output now reaches only flip-flops, through one LUT at most (the
choice of the held entry). A script over the synthesized netlist of
`make engine-ooc` at lazy depth 1 counts the LUTs from `idx_entry` to a
flip-flop:

    fd41dca: 32 flip-flop inputs after 1 LUT, one each after 3, 4 and 6
    f1c4c5f: 36 flip-flop inputs after 1 LUT

With the hash fed by the entering position, the fold of its first byte
(four LUTs) lay before the multipliers, and at dfcd7b7 that path was the
worst on every seed (seed 4 at depth 1: 8.22 ns, 4.18 of logic, 121.68
MHz). f1c4c5f registers the folded byte as it moves into place. After
that the worst path of every seed is one the engine had before, the window
read into `candidate_turned` at depth 1 and the decision's slots into the
token queue or its extension offset into `window_own` at depth 2. Seed 4
at depth 1 lost 8 MHz on a window read that the change does not touch.
Figures in MHz, both columns from `make engine-ooc` on the same machine
and tools.

| Lazy depth, seed | fd41dca | f1c4c5f |
|---|---|---|
| 1, seed 1 | 130.06 | 129.60 |
| 1, seed 2 | 132.57 | 132.29 |
| 1, seed 3 | 127.23 | 125.44 |
| 1, seed 4 | 133.35 | 125.13 |
| 2, seed 1 | 123.79 | 131.56 |
| 2, seed 2 | 126.86 | 125.33 |
| 2, seed 3 | 132.64 | 128.47 |
| 2, seed 4 | 125.96 | 128.87 |
| logic cells, depth 1 and 2 | 3,218 and 3,261 | 3,193 and 3,282 |
| flip-flops, depth 1 and 2 | 2,232 and 2,320 | 2,246 and 2,334 |

Every seed meets 120 MHz at both depths, and `make engine-ooc` fails on
its budget check at lazy depth 1 alone, 3,193 logic cells against 3,000,
as at fd41dca. The engine keeps 7 EBR and 6 multipliers.

The cycle cost is unchanged, since no step waits longer than before. `make
engine-rate` printed the same tables at fd41dca and at f1c4c5f, every
frame equal to the model:

| Input, all sizes | *D* = 1, fd41dca | *D* = 1, f1c4c5f | *D* = 2, fd41dca | *D* = 2, f1c4c5f |
|---|---|---|---|---|
| evaluation mix | 1.240 | 1.240 | 1.334 | 1.334 |
| markup | 1.210 | 1.210 | 1.284 | 1.284 |
| scripts | 1.214 | 1.214 | 1.300 | 1.300 |
| style sheets | 1.287 | 1.287 | 1.394 | 1.394 |
| JSON | 1.270 | 1.270 | 1.384 | 1.384 |
| incompressible | 1.008 | 1.008 | 1.008 | 1.008 |

`make engine-rate` fails on both commits, because style sheets, JSON and
responses under 1 KB cost more than 1.25 cycles per byte at *D* = 1 (the
known limit of the decision). `make engine-lint`, `make engine-test`
(both depths), `make dict-test`, `make dispatch-engine-test` (148,854 and
91,246 cycles for one and two engines, as at fd41dca), `make
engine-fanout` and `make tb-short` (30 of 30) pass on f1c4c5f. `make
release-pnr` was not run on f1c4c5f, so the routed delay of the new index
register and of the request path behind it is not known.

## Commit fd41dca

fd41dca changes the dictionary (each index copy in five memories of
4,096 entries) and the port (the transmit counter pulses registered in
`port_core`), and their targets were run on it, beside `make
release-pnr`. The engine is that of 9f394da (below). Figures in MHz.

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met |
|---|---|---|---|---|---|---|
| Port (`port_core`), `rx_clk` | `make port-ooc` | 196.46 | 190.40 | 185.67 | 198.77 | 4 of 4 |
| Port (`port_core`), `tx_clk` | `make port-ooc` | 174.22 | 194.78 | 182.95 | 171.59 | 4 of 4 |
| Port (`port_core`), `eng_clk` | `make port-ooc` | 143.43 | 139.14 | 147.91 | 141.30 | 4 of 4 |
| Dictionary, `eng_clk`, 8 engines | `make dict-ooc` | 144.9 | 149.7 | 147.4 | 138.3 | 4 of 4 |
| Dictionary, `eng_clk`, 1 engine | `make dict-ooc` | 161.7 | not run | not run | not run | seed 1 |

`make port-ooc` and `make dict-ooc` pass. The port places 3,107 logic
cells, 2,543 flip-flops and 10 EBR. With the index copies in EBR of
4,096 × 4 the static placer converged on every seed of the dictionary
(545 to 548 iterations, block RAM overlap 0), where at 9f394da three seeds
held at 16.5%; `make dict-ooc` took 10.5 min. The dictionary places 21,562
logic cells and 105 EBR (seed 1).

## Commit 9f394da

The dictionary (a copy of the index per engine), the engine (registered
counter enables) and the port (the receive MAC's address copy) changed in
9f394da, and their targets were run again on it, side by side with `make
release-pnr` and the top-level runs on one machine. Figures in MHz.

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met |
|---|---|---|---|---|---|---|
| Engine, lazy depth 1 | `make engine-ooc` | 130.06 | 132.57 | 127.23 | 133.35 | 4 of 4 |
| Engine, lazy depth 2 | `make engine-ooc` | 123.79 | 126.86 | 132.64 | 125.96 | 4 of 4 |
| Port (`port_core`), `rx_clk` | `make port-ooc` | 181.88 | 188.15 | 186.95 | 188.43 | 4 of 4 |
| Port (`port_core`), `tx_clk` | `make port-ooc` | 164.26 (missed) | 182.95 | 181.72 | 172.27 | 3 of 4 |
| Port (`port_core`), `eng_clk` | `make port-ooc` | 144.89 | 141.78 | 140.15 | 145.56 | 4 of 4 |
| Dictionary, `eng_clk`, 8 engines | `make dict-ooc` | not placed | 152.2 | not placed | not placed | 1 of 4 |
| Dictionary, `eng_clk`, 1 engine | `make dict-ooc` | 164.9 | not run | not run | not run | seed 1 |

`make engine-ooc` fails on its budget check alone, as before: 3,218 logic
cells against 3,000 at lazy depth 1 and 3,261 against 3,300 at depth 2.
The engine's worst path on seed 1 at depth 1 runs from the position
queue's read address into the resolver's `passed_ahead`, 7.69 ns (2.30 of
logic).

`make port-ooc` fails on seed 1: `tx_clk` reaches 164.26 MHz against 167.
Its worst path is the transmit FIFO's block RAM output (4.26 ns from the
clock) with 1.83 ns of route into `caught_odd_byte`, no logic. The port
places 3,105 logic cells, 2,541 flip-flops and 10 EBR.

`make dict-ooc` fails. With the static placer, which the target uses,
seeds 1, 3 and 4 of the eight-engine dictionary did not converge: after
about 20,300 iterations each (80 minutes) their block RAM overlap stood at
16.5%, where it had settled before iteration 2,000, with the density
penalty still rising, and the runs were stopped. 16.5% of the 97 block
RAMs is 16, as many as four of the eight index copies hold. A likely
cause, not checked in the placer: out of context the index copies' read
ports are free top-level ports, so the eight copies differ only in nets
that no placed cell holds, and copies with the same forces can stay on
one spot. Seed 2 converged (547 iterations) and met 120 MHz at 152.2 MHz. In
the full image each copy is tied to its engine, and the static placer
converged on all four seeds. The one-engine dictionary has one copy and
met at 164.9 MHz.

## Units changed for the routed image

The dictionary (8300e4f and 1780e56), the engine (e189d45 and a941cdd)
and the port (e189d45) changed after the area work, and their targets
were run again on the integrated tree. Figures in MHz.

| Unit | Commit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met |
|---|---|---|---|---|---|---|---|
| Dictionary, `eng_clk`, 8 engines | 87620a0 | `make dict-ooc` | 154.8 | 144.9 | 150.3 | 135.4 | 4 of 4 |
| Dictionary, `eng_clk`, 1 engine | 87620a0 | `make dict-ooc` | 165.3 | not run | not run | not run | seed 1 |
| Engine, lazy depth 1 | a941cdd | `make engine-ooc` | 134.52 | 132.71 | 132.49 | 132.98 | 4 of 4 |
| Engine, lazy depth 2 | a941cdd | `make engine-ooc` | 133.19 | 125.02 | 132.17 | 128.30 | 4 of 4 |
| Port (`port_core`), `rx_clk` | a941cdd | `make port-ooc` | 185.53 | 189.90 | 179.99 | 186.85 | 4 of 4 |
| Port (`port_core`), `tx_clk` | a941cdd | `make port-ooc` | 167.79 | 174.58 | 174.03 | 173.16 | 4 of 4 |
| Port (`port_core`), `eng_clk` | a941cdd | `make port-ooc` | 138.73 | 133.39 | 131.65 | 144.61 | 4 of 4 |

The dictionary places 21,645 logic cells and 81 EBR, each verifier 3,833
LUT sites with its pending queue in 57 distributed RAMs. `make
engine-ooc` still fails on its budget check alone: the engine places 3,206
logic cells against 3,000 at lazy depth 1 and 3,266 against 3,300 at depth
2. The port places 3,051 logic cells and 2,493 flip-flops; its `tx_clk`
margin on seed 1 is 0.5%.

## Units after the area work

Each unit's own target, on the sources of the commit given, in a working
copy of its own while the other units were changed elsewhere, except the
dictionary, which was run in the integrated tree. Figures in MHz.

| Unit | Commit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met |
|---|---|---|---|---|---|---|---|
| Port (`port_core`), `rx_clk` | 5d32fed | `make port-ooc` | 189.07 | 193.84 | 183.69 | 174.25 | 4 of 4 |
| Port (`port_core`), `tx_clk` | 5d32fed | `make port-ooc` | 180.60 | 179.73 | 190.99 | 188.08 | 4 of 4 |
| Port (`port_core`), `eng_clk` | 5d32fed | `make port-ooc` | 146.65 | 134.70 | 138.39 | 144.72 | 4 of 4 |
| Control unit and statistics, `ctl_clk` | 403a01b | `make ctl-ooc` | 107.8 | 106.1 | 114.4 | 110.4 | 4 of 4 |
| Control unit and statistics, `eng_clk` | 403a01b | `make ctl-ooc` | 160.3 | 166.8 | 161.3 | 154.5 | 4 of 4 |
| Dispatcher, `eng_clk`, 8 engines | 04806a6 | `make dispatch-ooc` | 133.62 | 135.83 | 130.07 | 132.47 | 4 of 4 |
| Dictionary, `eng_clk`, 8 engines | d28025b | `make dict-ooc` | 145.7 | 158.0 | 146.9 | 153.8 | 4 of 4 |
| Dictionary, `eng_clk`, 1 engine | d28025b | `make dict-ooc` | 153.1 | not run | not run | not run | seed 1 |

The control unit's transmit and receive clocks pass with over 280 MHz on
every seed. The dictionary places 20,246 logic cells (22,882 at 9953a52),
each verifier 3,597 LUT sites against 4,052, with 7 EBR for its pending
queue. Its worst paths are a slice lane memory to the crossbar's word
register, a verifier's `in_valid` into its `full` enables, and a crossbar
queue head into its pop or the port length. The dictionary of b23e5f0,
which read the pending block RAM straight into the byte compare, missed on
seed 4 (107.2 MHz, 4.26 ns clock-to-output of the memory and 3.42 ns of
route to the compare); d28025b registers that read beside the memory. The
engine was not changed and not rerun.

## Units with register copies of their wide nets

Each unit's own target on its sources as committed: the port at 8e8b821,
the dispatcher at 8e5110b, the engine at 6f7b37e and the dictionary at
9953a52, each run in a working copy of its own while the other units were
changed elsewhere. Figures in MHz.

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met |
|---|---|---|---|---|---|---|
| Match engine, `eng_clk`, lazy depth 1 | `make engine-ooc` | 130.50 | 128.87 | 131.20 | 129.23 | 4 of 4 |
| Match engine, `eng_clk`, lazy depth 2 | `make engine-ooc` | 127.42 | 125.38 | 126.61 | 129.65 | 4 of 4 |
| Dictionary, `eng_clk`, 8 engines | `make dict-ooc` | 138.4 | 144.5 | 138.2 | 136.3 | 4 of 4 |
| Dictionary, `eng_clk`, 1 engine | `make dict-ooc` | 137.1 | not run | not run | not run | seed 1 |
| Dispatcher, `eng_clk`, 8 engines | `make dispatch-ooc` | 125.00 | 125.13 | 128.50 | 123.09 | 4 of 4 |
| Port (`port_core`), `rx_clk` | `make port-ooc` | 186.53 | 184.95 | 180.08 | 177.81 | 4 of 4 |
| Port (`port_core`), `tx_clk` | `make port-ooc` | 180.21 | 180.54 | 176.65 | 177.97 | 4 of 4 |
| Port (`port_core`), `eng_clk` | `make port-ooc` | 128.62 | 131.86 | 129.00 | 133.07 | 4 of 4 |

The engine places 3,179 logic cells at lazy depth 1 against 3,000 and
3,283 at depth 2 against 3,300, so `make engine-ooc` fails on the depth-1
budget alone (3,671 and 3,804 at b1aec05). The dictionary places 22,882
logic cells (23,728 at 8b2ae18), and its worst paths are in the crossbar
(the port length into a slice's row address, a queue head through its
arbiter) and the verify-list builder; no verifier path is the worst on
any seed. The dispatcher places 4,251 logic cells (4,862). A first port
netlist with a 6-bit transmit byte index missed on seed 3 (`tx_clk` 160.51
MHz, `rx_clk` 159.31 MHz on a path from the byte count into the destination
check); the committed port keeps the 11-bit index and registers the
destination flag. The control unit was not rerun; its figures are those of
ad4139c below.

## Without `-cmp2softlogic`

| Unit | Build | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met |
|---|---|---|---|---|---|---|---|
| Match engine, `eng_clk` | lazy depth 1, b1aec05 | `make engine-ooc` | 134.95 | 131.56 | 129.99 | 130.63 | 4 of 4 |
| Match engine, `eng_clk` | lazy depth 2, b1aec05 | `make engine-ooc` | 125.77 | 128.65 | 129.97 | 127.55 | 4 of 4 |
| Match engine, `eng_clk` | lazy depth 1, 74076dc | `make engine-ooc` | 132.59 | 130.91 | 130.26 | 130.28 | 4 of 4 |
| Match engine, `eng_clk` | lazy depth 2, 74076dc | `make engine-ooc` | 127.73 | 129.42 | 118.05 | 127.32 | 3 of 4 |
| Dictionary, `eng_clk` | 8 engines | `make dict-ooc` | 136.6 | 141.0 | 135.7 | 139.9 | 4 of 4 |
| Dictionary, `eng_clk` | 1 engine | `make dict-ooc` | 139.1 | not run | not run | not run | seed 1 |
| Dispatcher, `eng_clk` | 8 engines | `make dispatch-ooc` | 127.80 | 125.20 | 130.16 | 135.46 | 4 of 4 |
| Port (`port_core`), `rx_clk` | one port | `make port-ooc` | 194.02 | 181.03 | 168.24 | 176.46 | 4 of 4 |
| Port (`port_core`), `tx_clk` | one port | `make port-ooc` | 171.38 | 186.88 | 188.22 | 169.38 | 4 of 4 |
| Port (`port_core`), `eng_clk` | one port | `make port-ooc` | 124.39 | 126.86 | 134.99 | 126.45 | 4 of 4 |
| Control, `ctl_clk` | 8 engines, ad4139c | `make ctl-ooc` | 108.8 | 104.0 | 105.4 | 107.6 | 4 of 4 |
| Control, `eng_clk` | 8 engines, ad4139c | `make ctl-ooc` | 173.1 | 178.3 | 178.8 | 169.4 | 4 of 4 |
| Control, `tx_clk` | 8 engines, ad4139c | `make ctl-ooc` | 320.2 | 242.5 | 302.9 | 294.4 | 4 of 4 |
| Control, `rx_clk` (worst port) | 8 engines, ad4139c | `make ctl-ooc` | 261.4 | 240.7 | 310.6 | 288.7 | 4 of 4 |
| Control, `ctl_clk` | 8 engines, 74076dc | `make ctl-ooc` | 107.7 | 113.3 | 107.5 | 109.5 | 4 of 4 |
| Control, `eng_clk` | 8 engines, 74076dc | `make ctl-ooc` | 140.4 | 176.3 | 144.1 | 152.1 | 4 of 4 |
| Control, `tx_clk` | 8 engines, 74076dc | `make ctl-ooc` | 214.3 | 248.8 | 215.9 | 276.6 | 4 of 4 |
| Control, `rx_clk` (worst port) | 8 engines, 74076dc | `make ctl-ooc` | 204.8 | 237.4 | 209.4 | 219.4 | 4 of 4 |

At ad4139c the control unit's counter shadows have no reset and each has
its own copy of the capture strobe, so the unit alone has 3,698 logic cells
and 8,856 flip-flops (the out-of-context wrapper registers every port).

At 74076dc, with the position queue's low bits in block RAM, the engine at
lazy depth 2 missed on seed 3 (118.05 MHz) on a path of 8.47 ns, 6.45 ns of
it routing, from the decision's slots to the output stall counter. At
b1aec05 that memory is LUT RAM, every seed meets 120 MHz, and the engine
places 3,671 logic cells at depth 1 and 3,804 at depth 2 against 3,000 and
3,300 (68 LUT RAM write cells, 7 EBR), so `make engine-ooc` fails on its
budget check alone. The port places 3,470 logic
cells and 2,595 flip-flops, the control unit 2,264 and 8,791 with its
input registers.

## With `-cmp2softlogic`

| Unit | Build | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met |
|---|---|---|---|---|---|---|---|
| Match engine, `eng_clk` | lazy depth 1 | `make engine-ooc` | 130.67 | 128.27 | 131.15 | 131.94 | 4 of 4 |
| Match engine, `eng_clk` | lazy depth 2 | `make engine-ooc` | 127.93 | 133.19 | 134.81 | 130.02 | 4 of 4 |
| Dictionary, `eng_clk` | 8 engines | `make dict-ooc` | 131.3 | 132.8 | 132.3 | 127.4 | 4 of 4 |
| Dictionary, `eng_clk` | 1 engine | `make dict-ooc` | 145.3 | not run | not run | not run | seed 1 |
| Dispatcher, `eng_clk` | 8 engines | `make dispatch-ooc` | 127.80 | 125.20 | 130.16 | 135.46 | 4 of 4 |
| Port (`port_core`), `rx_clk` | one port | `make port-ooc` | 189.93 | 174.58 | 174.58 | 168.58 | 4 of 4 |
| Port (`port_core`), `tx_clk` | one port | `make port-ooc` | 183.62 | 182.68 | 178.73 | 189.29 | 4 of 4 |
| Port (`port_core`), `eng_clk` | one port | `make port-ooc` | 140.31 | 136.72 | 140.15 | 147.12 | 4 of 4 |
| Control, `ctl_clk` | 8 engines | `make ctl-ooc` | 117.4 | 117.8 | 107.2 | 120.9 | 4 of 4 |
| Control, `eng_clk` | 8 engines | `make ctl-ooc` | 157.1 | 151.6 | 155.4 | 161.1 | 4 of 4 |
| Control, `tx_clk` | 8 engines | `make ctl-ooc` | 249.4 | 292.8 | 244.1 | 259.8 | 4 of 4 |
| Control, `rx_clk` (worst port) | 8 engines | `make ctl-ooc` | 227.6 | 275.5 | 247.5 | 267.7 | 4 of 4 |

Figures are in MHz.

The engine met 120 MHz on every seed at both depths once the record
queue's passed-record check read a tag register, kept from a second LUT RAM
copy of the keys read one entry ahead, and the drop of every record became a
one-cycle flush. Before, the loop from the record queue's read address
through its LUT RAM and the passed-record check back to the read address
(8.43 and 8.47 ns) missed on one seed at each depth (118.65 and 118.09
MHz). The rate is unchanged (`make engine-test`, `make engine-rate`).
`make engine-ooc` still fails, on its budget checks alone: 3,212 placed
logic cells against 3,000 at depth 1, and 8 EBR against 7.

The dictionary's worst path on every seed runs from the crossbar's word
length through the slice's base table and address adder to the row
register (7.5 to 7.9 ns).

The dispatcher's outputs all leave flip-flops (`make dispatch-outputs`),
which moved its worst seed from 121.58 to 125.20 MHz.

The port is timed without its I/O cells, which nextpnr cannot place out of
context. The receive clock has 0.9% of margin on seed 4. `make port-ooc`
first runs `make port-boundary`, which checks that every output bit of
`port_core` leaves a flip-flop and that `tok_ready` passes at most one LUT
before a register.

The control unit's wrapper registers its inputs beside the unit, so the
routes from the engines and ports are not represented.

## Resources of the units

The LUT4 figures of this section were taken with `-cmp2softlogic`. The
whole design without it is in `runs/synth-full.md`.

LUT4 equivalents count a CCU2C as two LUT4 and a 16 x 4 LUT RAM as four.

| Unit | LUT4 equivalents | Budget | Run |
|---|---|---|---|
| Match engine, lazy depth 1 | 2,894 | 3,000 | `make engine-area` |
| Match engine, lazy depth 2 | 2,963 (2.4% over depth 1) | 3,300 | `make engine-area` |
| Dictionary at 8 engines | 19,287 | 9,500 | `make dict-ooc` |
| of which each verifier | 3,883 | 1,500 | `make dict-ooc` |
| of which arbiter and crossbar | 940 | 2,000 | `make dict-ooc` |
| of which store and index copies | 2,426 | 1,500 | `make dict-ooc` |
| Dispatcher at 8 engines | 5,078 (hierarchy kept) | 2,500 | `make dispatch-synth` |
| Port, each | 3,218 | 2,500 | `make port-units` |
| `ctl_top` at 8 engines | 1,493 | 1,500 | `make ctl-synth` |
| Flash loader and installer | 586 | 800 | `make ctl-synth` |

The verifier grew by the 260 LUT4 of the OR of the four slice copies of a
returned word, which moved in from the crossbar when the crossbar's word
register was removed. `make engine-area` keeps the hierarchy, as
`make flow-synth` does, and `make engine-ooc` counts the placed cells.

## Figures of commit 692cd10

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Match engine, lazy depth 1 | 124.77 | 126.14 | 118.65 | 121.58 |
| Match engine, lazy depth 2 | 118.09 | 124.32 | 127.34 | 124.53 |
| Dictionary, 8 engines | 130.5 | 131.0 | 126.9 | 133.8 |
| Dispatcher, 8 engines | 125.66 | 123.56 | 121.58 | 133.89 |
| Port, `rx_clk` | 169.98 | 177.87 | 192.60 | 184.64 |
| Port, `tx_clk` | 183.89 | 187.51 | 181.95 | 183.76 |
| Port, `eng_clk` | 134.72 | 137.53 | 137.95 | 145.71 |

LUT4 equivalents at that commit: engine 3,154 (depth 1) and 3,218 (depth
2), dictionary 19,941 (verifier 3,619, arbiter and crossbar 2,280), port
3,633, dispatcher 5,103.

## Dispatcher with the non-stop reload (6667c5a)

The reload no longer stops binding. The dispatcher gained a 32-bit drain
deadline count, a fifth abort counter, `old_jobs_idle` and a cut copy and
a dictionary flag in each lane reader. `make dispatch-ooc` at 8 engines,
120 MHz, before (7017f5f) and after:

| Figure | 7017f5f | 6667c5a |
|---|---|---|
| Seed 1 | 133.62 MHz | 129.79 MHz |
| Seed 2 | 135.83 MHz | 120.77 MHz |
| Seed 3 | 130.07 MHz | 123.90 MHz |
| Seed 4 | 132.47 MHz | 132.66 MHz |
| LUT4, CCU2C, 16 × 4 RAM | 3,304, 284, 10 | 3,369, 316, 10 |
| LUT4 equivalents | 3,912 | 4,041 |
| Flip-flops | 2,547 | 2,629 |
| Logic cells placed | 4,046 | 4,183 |

```
seed 2:  120.77 MHz  meets 120 MHz, 4183 logic cells
dispatch-ooc: 4 of 4 seeds meet 120 MHz
```

Every seed meets the clock, seed 2 by 0.6 %. Its worst path (8.28 ns, 6.32
ns of it routing) starts at a framer's header register and ends in the
framer's queue, and none of the four worst paths passes the new logic. The
whole design was not synthesized or placed with this change, and
`make dispatch-synth` was not run.
