# Units out of context

Each unit was placed and routed alone with nextpnr-ecp5
`--85k --package CABGA381 --speed 8 --out-of-context` on seeds 1 to 4,
each seed in its own process, with every clock a third above its use:
`eng_clk` 120 MHz, `rx_clk` and `tx_clk` 167 MHz, `ctl_clk` 67 MHz. Every
unit is synthesized with the whole-design options
(`synth_ecp5 -nowidelut -cmp2softlogic`). Each make target fails unless
every seed meets every clock. The sources are those of commit 692cd10 and
its parents (the unit commits of this landing).

| Unit | Build | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met |
|---|---|---|---|---|---|---|---|
| Match engine, `eng_clk` | lazy depth 1 | `make engine-ooc` | 124.77 | 126.14 | 118.65 | 121.58 | 3 of 4 |
| Match engine, `eng_clk` | lazy depth 2 | `make engine-ooc` | 118.09 | 124.32 | 127.34 | 124.53 | 3 of 4 |
| Dictionary, `eng_clk` | 8 engines | `make dict-ooc` | 130.5 | 131.0 | 126.9 | 133.8 | 4 of 4 |
| Dictionary, `eng_clk` | 1 engine | `make dict-ooc` | 139.7 | not run | not run | not run | seed 1 |
| Dispatcher, `eng_clk` | 8 engines | `make dispatch-ooc` | 125.66 | 123.56 | 121.58 | 133.89 | 4 of 4 |
| Port (`port_core`), `rx_clk` | one port | `make port-ooc` | 169.98 | 177.87 | 192.60 | 184.64 | 4 of 4 |
| Port (`port_core`), `tx_clk` | one port | `make port-ooc` | 183.89 | 187.51 | 181.95 | 183.76 | 4 of 4 |
| Port (`port_core`), `eng_clk` | one port | `make port-ooc` | 134.72 | 137.53 | 137.95 | 145.71 | 4 of 4 |
| Control, `ctl_clk` | 8 engines | `make ctl-ooc` | 117.4 | 117.8 | 107.2 | 120.9 | 4 of 4 |
| Control, `eng_clk` | 8 engines | `make ctl-ooc` | 157.1 | 151.6 | 155.4 | 161.1 | 4 of 4 |
| Control, `tx_clk` | 8 engines | `make ctl-ooc` | 249.4 | 292.8 | 244.1 | 259.8 | 4 of 4 |
| Control, `rx_clk` (worst port) | 8 engines | `make ctl-ooc` | 227.6 | 275.5 | 247.5 | 267.7 | 4 of 4 |

Figures are in MHz.

The engine misses on one seed at each depth, both times on the same loop:
the record queue's read address through its LUT RAM and the check for a
passed record back to the read address (8.43 and 8.47 ns). Registering it
costs about 0.09 cycles per byte (1.303 against 1.215 on every eighth
evaluation response), which was not taken. Before this landing the engine
reached 130.2 MHz (depth 1) and 121.2 MHz (depth 2) on seed 1 at 1.43
cycles per byte.

The dictionary's worst path on every seed runs from the crossbar's word
length through the slice's base table and address adder to the row
register (7.5 to 7.9 ns). The earlier figure of 121.0 MHz came from plain
`synth_ecp5`; the same sources with the whole-design options gave 102.1
MHz on seed 1.

The dispatcher reached 106.9 MHz before its framers' choice, the engine
choice and the bind lane were registered. Seed 3 has 1.3% of margin.

The port is timed without its I/O cells, which nextpnr cannot place out
of context. Its first run reached only 105 to 108 MHz on `rx_clk`, 112 to
123 on `tx_clk` and 114 to 121 on `eng_clk`. Fourteen rounds of fixes, each
tested by `make port-test`, took it to the figures above (`doc/port.rst`).

The control unit's wrapper registers its inputs beside the unit, so the
routes from the engines and ports are not represented.

## Resources of the units

LUT4 equivalents count a CCU2C as two LUT4 and a 16 x 4 LUT RAM as four.

| Unit | LUT4 equivalents | Budget | Run |
|---|---|---|---|
| Match engine, lazy depth 1 | 3,154 | 3,000 | `make engine-ooc` |
| Match engine, lazy depth 2 | 3,218 (2% over depth 1) | 3,300 | `make engine-ooc` |
| Dictionary at 8 engines | 19,941 | 9,500 | `make dict-ooc` |
| of which each verifier | 3,619 | 1,500 | `make dict-ooc` |
| of which arbiter and crossbar | 2,280 | 2,000 | `make dict-ooc` |
| of which store and index copies | 2,426 | 1,500 | `make dict-ooc` |
| Dispatcher at 8 engines | 5,103 (hierarchy kept) | 2,500 | `make dispatch-synth` |
| Port, each | 3,633 | 2,500 | `make port-units` |
| `ctl_top` at 8 engines | 1,493 | 1,500 | `make ctl-synth` |
| Flash loader and installer | 586 | 800 | `make ctl-synth` |
