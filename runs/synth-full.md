# Whole-design synthesis

Run: `make flow-synth` on commit 692cd10, Yosys 0.69,
`synth_ecp5 -noflatten -nowidelut -cmp2softlogic`, eight engines (the
default of `montero_top`). LUT4 counts are LUT4 equivalents: a CCU2C counts
two and a TRELLIS_DPR16X4 four. Synthesis took about 9 minutes on a loaded
machine.

| Unit | Count | LUT4 | FF | EBR | DSP | Budget | Result |
|---|---|---|---|---|---|---|---|
| Gigabit port (`gig_port`) | 4 | 14,574 | 12,684 | 40 | 0 | 10,000 LUTs, 16 EBR | both missed |
| Match engine | 8 | 26,216 | 18,768 | 56 | 48 | 24,000 LUTs, 56 EBR, 80 DSP | LUTs missed |
| Dictionary store and index copies (`dict_slice`, `dict_index`, `dict_config`) | 1 | 3,192 | 3,584 | 80 | 0 | 1,500 LUTs, 80 EBR | LUTs missed |
| Transform verifiers | 4 | 14,507 | 11,716 | 0 | 0 | 6,000 | missed |
| Dictionary arbiter and crossbar | 1 | 2,280 | 5,825 | 0 | 0 | 2,000 | missed |
| Job dispatcher | 1 | 4,547 | 2,407 | 0 | 0 | 2,500 | missed |
| Flash loader and installer | 1 | 590 | 290 | 0 | 0 | 800 | met |
| Registers, SPI, MDIO, statistics (`ctl_top`) | 1 | 1,494 | 4,899 | 0 | 0 | 1,500 | met |
| Whole design | | 67,403 | 60,179 | 176 | 48 | 48,300 LUTs, 152 EBR, 80 DSP | LUTs and EBR missed |

The whole design takes 80% of the device's 84,000 LUT4 and 72% of its
flip-flops, and 176 of its 208 EBR. The requirement's total of about 48,000
LUTs is missed by 19,100, mostly in the verifiers (8,500 over), the ports
(4,600), the dispatcher (2,000), the engines (2,200) and the store (1,700).
The causes are given per unit in `runs/ooc-units.md` and the unit
chapters. No function was cut to meet the budget.

The port's EBR budget cannot be met with 8 KB lanes. Two lanes of 8,192
9-bit entries need 2 × 8,192 × 9 / 18,432 = 8 EBR, and the 4 KB transmit
FIFO needs 2 more, so four ports need 40 EBR against the requirement's 16.
The plan's memory table (lane buffers 32 EBR, transmit FIFOs 8) agrees with
the arithmetic, and its total of 176 EBR is what the design uses. The
requirement's figures are kept as the targets and are listed as missed.

The flip-flop count rose from 49,194 at commit ad56184 (first eight-engine
synthesis, 63,347 LUT4) to 60,179, mostly from the pipelining of the timing
work and the control unit's counter shadows (3,084).

## Earlier runs

| Commit | Engines | LUT4 | FF | EBR | DSP |
|---|---|---|---|---|---|
| 9915fa5 | 1 | 27,884 | not recorded | 115 | 6 |
| ad56184 | 8 | 63,347 | 49,194 | 176 | 48 |
| f8f1bc9 | 8 | 66,390 | 53,088 | 176 | 48 |
| 692cd10 | 8 | 67,403 | 60,179 | 176 | 48 |

The same flow without `-nowidelut` on f8f1bc9 gave 61,044 LUT4 cells plus
12,653 PFUMX and 5,675 L6MUX21 against 48,704 LUT4 cells with it, so wide
multiplexers do not make the design smaller, and the flow keeps
`-nowidelut`.
