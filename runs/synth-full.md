# Whole-design synthesis

## Commit fd41dca, the index copies without an output selection

Runs at fd41dca: `make flow-image` (flat, 22 min, the image of `make
release-pnr` in `runs/pnr-full.md`) and `make flow-synth` (hierarchy kept,
5 min), on a loaded machine. fd41dca builds each index copy from five
memories of 4,096 entries (four of 4 bits, one of 2), one EBR each, and
f77378e registers the transmit counter pulses.

| Figure | flat, 9f394da | flat, fd41dca | `make flow-synth`, fd41dca |
|---|---|---|---|
| LUT4 equivalents | 61,087 | 60,861 | 62,230 |
| Flip-flops | 50,804 | 50,804 | 51,454 |
| Logic cells after packing (TRELLIS_COMB) | 67,166 (80%) | 66,940 (80%) | not run |
| EBR / multipliers | 193 / 48 | 201 / 48 | 201 / 48 |

Against the per-unit table of 9f394da below, only these rows change:

| Unit | Count | LUT4 | FF | EBR | DSP | Budget | Result |
|---|---|---|---|---|---|---|---|
| Gigabit port (`gig_port`) | 4 | 11,724 | 10,356 | 40 | 0 | 10,000 LUTs, 16 EBR | both missed |
| Match engine | 8 | 23,233 | 17,872 | 56 | 48 | 24,000 LUTs, 56 EBR, 80 DSP | met |
| Dictionary store and index copies (`dict_slice`, `dict_index`, `dict_config`) | 1 | 2,742 | 2,514 | 105 | 0 | 1,500 LUTs, 80 EBR | both missed |
| Whole design | | 62,230 | 51,454 | 201 | 48 | 48,300 LUTs, 152 EBR, 80 DSP | LUTs and EBR missed |

The eight index copies take 104 LUT4 (272 at 9f394da) and 40 EBR (32).
The device has 7 EBR left; the engine at lazy depth 2 uses the same 7 EBR
as at depth 1, so the lazy-depth-2 build still fits.

## Commit 9f394da, an index copy per engine

Runs at 9f394da: `make flow-image` (flat, 16.4 min, the image of `make
release-pnr` in `runs/pnr-full.md`) and `make flow-synth` (hierarchy
kept, 6.5 min), both on a loaded machine. 9f394da gives each engine its
own index copy (8 copies, 32 EBR, where 4 copies took 16), registers the
engine's byte and job counter enables, and copies `PORT_MAC` into a shift
register beside the receive MAC's address check.

| Figure | flat, a941cdd | flat, 9f394da | `make flow-synth`, 9f394da |
|---|---|---|---|
| LUT4 equivalents | 60,723 | 61,087 | 62,429 |
| Flip-flops | 50,472 | 50,804 | 51,454 |
| EBR / multipliers | 177 / 48 | 193 / 48 | 193 / 48 |

Per unit, from the hierarchical netlist of 9f394da (`units.txt` of `make
flow-synth`), against the budget table of the requirements:

| Unit | Count | LUT4 | FF | EBR | DSP | Budget | Result |
|---|---|---|---|---|---|---|---|
| Gigabit port (`gig_port`) | 4 | 11,756 | 10,348 | 40 | 0 | 10,000 LUTs, 16 EBR | both missed |
| Match engine | 8 | 23,232 | 17,872 | 56 | 48 | 24,000 LUTs, 56 EBR, 80 DSP | met |
| Dictionary store and index copies (`dict_slice`, `dict_index`, `dict_config`) | 1 | 2,910 | 2,522 | 97 | 0 | 1,500 LUTs, 80 EBR | both missed |
| Transform verifiers | 4 | 15,311 | 13,084 | 0 | 0 | 6,000 LUTs, 0 EBR | LUTs missed |
| Dictionary arbiter and crossbar (`dict_crossbar`) | 1 | 1,464 | 1,677 | 0 | 0 | 2,000 | met |
| Job dispatcher | 1 | 4,022 | 2,547 | 0 | 0 | 2,500 | missed |
| Flash loader and installer | 1 | 629 | 290 | 0 | 0 | 800 | met |
| Registers, SPI, MDIO (`ctl_top`) and statistics (`ctl_stats`) | 1 | 2,805 | 2,390 | 0 | 0 | 1,500 | missed |
| Whole design | | 62,429 | 51,454 | 193 | 48 | 48,300 LUTs, 152 EBR, 80 DSP | LUTs and EBR missed |

The dictionary's block RAMs are 64 for the store, 32 for the eight index
copies and 1 for the verify list tables, 97 against the 80 of its budget
row: the 16 over are the second copy for each engine pair, which keeps
each copy's block RAM output beside its engine (`doc/dictionary.rst`).
The device has 15 EBR left, and the engine at lazy depth 2 uses the same
7 EBR as at depth 1, so the lazy-depth-2 build fits. The four ports take
207 LUT4 more than at 04806a6 (11,549), over e189d45 and 9f394da, which
were not synthesized apart.

## Commits 8300e4f and 1780e56, the dictionary's block RAM back to LUT RAM

Runs: `make flow-image` on the RTL of 8300e4f and of 1780e56 (18 min each
on a loaded machine), and `make flow-synth` in the CI run of 87620a0 (the
RTL of 1780e56). 8300e4f gives each verifier its own match-table token and
keeps the dictionary's local resets apart; 1780e56 moves the verifiers'
pending queues from 28 EBR into 228 distributed RAMs. Logic cells after
packing come from seed 1 of the runs in `runs/pnr-full.md`.

| Figure | flat, 384442f | flat, 8300e4f | flat, 1780e56 | `make flow-synth`, 87620a0 |
|---|---|---|---|---|
| LUT4 equivalents | 59,949 | 59,937 | 60,816 | 62,237 |
| Flip-flops | 49,011 | 49,704 | 50,444 | 51,094 |
| Logic cells after packing (TRELLIS_COMB) | 65,580 (78%) | 65,568 (78%) | 66,899 (80%) | not run |
| LUT RAM write ports | 1,357 | 1,357 | 1,581 | 1,585 |
| EBR / multipliers | 205 / 48 | 205 / 48 | 177 / 48 | 177 / 48 |

The flat image of 1780e56 is 44,974 LUT4, 4,759 CCU2C, 1,581
TRELLIS_DPR16X4, 2,268 PFUMX and 352 L6MUX21. Per unit, the hierarchical
netlist of 87620a0 differs from that of 04806a6 below only in the
dictionary: the four verifiers take 15,324 LUT4 (14,421 before), 13,084
flip-flops and no EBR, the store, index copies and list builder 2,846
LUT4 and 81 EBR, and the whole design 62,237 LUT4,
51,094 flip-flops and 177 EBR against about 48,300 LUTs and 152 EBR. The
device has 31 EBR left, and the engine at lazy depth 2 uses the same 7 EBR
as at depth 1. The verifiers' extra 903 LUT4 are the 57 distributed RAMs
of each pending queue; the image has more logic cells (80% against 78%)
and routes with a fifth of the overuse (`runs/pnr-full.md`).

## Commit 04806a6, area taken out of five units

Runs at 04806a6: `make flow-image` (flat, 17 min on a loaded machine) and
`make flow-synth` (hierarchy kept, run by `make flow-image-check`, which
passes with 138 reset and control synchronizer flip-flops in both
netlists). The commits 5d32fed to 04806a6 build the wide selects of the
port, dispatcher and verifier from LUT4 pairs and PFUMX (two LUT sites for
a 4:1 select where `-nowidelut` takes three), give each statistics domain
one shadow and a counter select beside the counters, drop the slices'
per-lane row registers, and move the verifiers' pending queues into block
RAM. Logic cells after packing come from the first seed of `make
release-pnr`.

| Figure | `make flow-synth` | `make flow-image` | `make flow-image` at 9953a52 |
|---|---|---|---|
| LUT4 equivalents | 61,332 | 59,960 | 62,878 |
| Flip-flops | 48,790 | 47,919 | 50,936 |
| Logic cells after packing (TRELLIS_COMB) | not run | 65,591 (78%) | 69,165 (82%) |
| LUT RAM write ports | 1,357 | 1,357 | 1,581 |
| Synchronous resets built in LUTs | 1,011 flip-flops | 1,011 flip-flops | 835 flip-flops |
| EBR / multipliers | 205 / 48 | 205 / 48 | 177 / 48 |

The flat image is 45,016 LUT4, 4,758 CCU2C, 1,357 TRELLIS_DPR16X4, 2,268
PFUMX and 352 L6MUX21. The flat image of 384442f, which registers the
verifiers' pending read beside the block RAM and copies their table writes,
is 59,949 LUT4 equivalents and 49,011 flip-flops (`make flow-image`). Per unit (hierarchical netlist):

| Unit | Count | LUT4 | FF | EBR | DSP | Budget | Result | At 9953a52 |
|---|---|---|---|---|---|---|---|---|
| Gigabit port (`gig_port`) | 4 | 11,549 | 10,152 | 40 | 0 | 10,000 LUTs, 16 EBR | both missed | 12,152 |
| Match engine | 8 | 23,304 | 17,832 | 56 | 48 | 24,000 LUTs, 56 EBR, 80 DSP | met | 23,344 |
| Dictionary store and index copies (`dict_slice`, `dict_index`, `dict_config`) | 1 | 2,844 | 2,670 | 81 | 0 | 1,500 LUTs, 80 EBR | both missed | 3,087 |
| Transform verifiers | 4 | 14,421 | 10,508 | 28 | 0 | 6,000 LUTs, 0 EBR | both missed | 16,239 |
| Dictionary arbiter and crossbar | 1 | 1,464 | 1,677 | 0 | 0 | 2,000 | met | 1,464 |
| Job dispatcher | 1 | 4,022 | 2,547 | 0 | 0 | 2,500 | missed | 4,272 |
| Flash loader and installer | 1 | 623 | 290 | 0 | 0 | 800 | met | 618 |
| Registers, SPI, MDIO (`ctl_top`) and statistics (`ctl_stats`) | 1 | 2,805 | 2,390 | 0 | 0 | 1,500 | missed | 2,978 |
| Whole design | | 61,332 | 48,790 | 205 | 48 | 48,300 LUTs, 152 EBR, 80 DSP | LUTs and EBR missed | 64,454 |

The statistics selects moved from the control unit into `ctl_stats`, which
sits beside it in the hierarchy and belongs to its budget row. Picking one
of 96 counters of 32 bits takes at least 1,536 LUT4 however it is built,
so that row stays over its budget; the gain is in flip-flops (5,005 to
2,390) and in the nets into the control unit (3,135 to 283 in the flat
image). The verifiers' pending queues take 28 EBR and give back 228 LUT RAM
cells, and the device has 3 EBR left. The engine at lazy depth 2 uses the
same 7 EBR as at depth 1.

The same `-abc9` in the second half of `flow/synth.py`, run once by hand
on the flat image of e8330d3, gave a netlist with the same cell counts
(46,642 LUT4, 4,957 CCU2C), so the flow keeps ABC.

## Commit 9953a52, the units with fewer cells and copies of their wide nets

Runs: `make flow-synth` in the CI run of 78d4a7f (the RTL of 9953a52,
hierarchy kept, for the units) and `make flow-image` at 9953a52 (flat, 14
min 51 s, for place and route). The port, dispatcher, engine and dictionary
commits between 0bd2972 and 9953a52 took out 4,486 LUT4 equivalents of the
flat image while adding register copies of their widest enables and
resets. After packing (nextpnr `--pack-only` in `make flow-pack-check` for
the hierarchical netlist, the first release seed for the flat one):

| Figure | `make flow-synth` | `make flow-image` | `make flow-image` at 8b2ae18 |
|---|---|---|---|
| LUT4 equivalents | 64,454 | 62,878 | 67,364 |
| Flip-flops | 53,307 | 50,936 | 52,157 |
| Logic cells after packing (TRELLIS_COMB) | 70,677 (84%) | 69,165 (82%) | 75,079 (89%) |
| LUT RAM write ports | 1,581 | 1,581 | 1,521 |
| Synchronous resets built in LUTs | 899 flip-flops | 835 flip-flops | 455 flip-flops |
| EBR / multipliers | 177 / 48 | 177 / 48 | 177 / 48 |

Per unit (hierarchical netlist):

| Unit | Count | LUT4 | FF | EBR | DSP | Budget | Result |
|---|---|---|---|---|---|---|---|
| Gigabit port (`gig_port`) | 4 | 12,152 | 10,152 | 40 | 0 | 10,000 LUTs, 16 EBR | both missed |
| Match engine | 8 | 23,344 | 17,832 | 56 | 48 | 24,000 LUTs, 56 EBR, 80 DSP | met |
| Dictionary store and index copies (`dict_slice`, `dict_index`, `dict_config`) | 1 | 3,087 | 3,708 | 81 | 0 | 1,500 LUTs, 80 EBR | both missed |
| Transform verifiers | 4 | 16,239 | 11,456 | 0 | 0 | 6,000 | missed |
| Dictionary arbiter and crossbar | 1 | 1,464 | 1,677 | 0 | 0 | 2,000 | met |
| Job dispatcher | 1 | 4,272 | 2,587 | 0 | 0 | 2,500 | missed |
| Flash loader and installer | 1 | 618 | 290 | 0 | 0 | 800 | met |
| Registers, SPI, MDIO, statistics (`ctl_top`) | 1 | 2,978 | 5,005 | 0 | 0 | 1,500 | missed |
| Engine output register slices (`skid_stage`) | 8 | 296 | 520 | 0 | 0 | none | |
| Reset synchronizers (`reset_sync`) | 69 | 0 | 138 | 0 | 0 | none | |
| Whole design | | 64,454 | 53,307 | 177 | 48 | 48,300 LUTs, 152 EBR, 80 DSP | LUTs and EBR missed |

Against ad4139c the engines lost 2,166 LUT4 and are now within their
budget, the ports 1,192, the verifiers 1,535 and the dispatcher 393, while
the crossbar grew by 512 with the fold of a word's second half. The
control unit is unchanged. EBR stays at 177, which leaves 31 sites for the
lazy-depth-2 change.

## The image flattened before mapping, commit 8b2ae18

Run: `make flow-image` on the sources of 8b2ae18 (`flow/synth.py` with
`FLOW_FLATTEN=1`, so `synth_ecp5 -nowidelut` without `-noflatten`, and the
same small-reset step), eight engines, Yosys 0.69, 11 min 55 s and 1.8 GB
on an idle machine (27 min 24 s on a loaded one). The hierarchical netlist
of `make flow-synth` keeps every module apart, so Yosys optimizes no logic
across a port of a module. Flattened first, the same sources map to fewer
cells (the hierarchical figures are those of ad4139c below, whose RTL and
flow scripts 8b2ae18 leaves unchanged; the flat image is 48,496 LUT4 and
6,392 CCU2C):

| Figure | `make flow-synth` | `make flow-image` |
|---|---|---|
| TRELLIS_DPR16X4 | 1,521 | 1,521 |
| LUT4 equivalents | 69,167 | 67,364 |
| Flip-flops | 54,452 | 52,157 |
| Logic cells after packing (TRELLIS_COMB) | 76,838 (91%) | 75,079 (89%) |
| EBR | 177 | 177 |

The flat image has no per-unit figures, so `make flow-synth` stays for
those and for the boundary check, and place and route (`make flow-pnr`,
`make release-pnr`) and the eight-engine gate-level netlist now take the
image of `make flow-image`. The packing figures are from nextpnr's log of
the first seed placed from it (`runs/pnr-full.md`).

## Commit ad4139c, with the small synchronous resets built in LUTs

Run: `make flow-synth` at ad4139c (`flow/synth.py`: `synth_ecp5 -noflatten
-nowidelut` in two halves, with the synchronous resets shared by fewer than
16 flip-flops of a module unmapped between them, 643 flip-flops), eight
engines, Yosys 0.69, 7 to 10 minutes. After packing the netlist takes
76,838 of 83,640 logic cells (91%), 54,044 flip-flops (64%) and 177 of 208
EBR (85%), in 159 clock and LSR groups of flip-flops (314 at e85a14c).

| Unit | Count | LUT4 | FF | EBR | DSP | Budget | Result |
|---|---|---|---|---|---|---|---|
| Gigabit port (`gig_port`) | 4 | 13,344 | 10,644 | 40 | 0 | 10,000 LUTs, 16 EBR | both missed |
| Match engine | 8 | 25,510 | 18,376 | 56 | 48 | 24,000 LUTs, 56 EBR, 80 DSP | LUTs missed |
| Dictionary store and index copies (`dict_slice`, `dict_index`, `dict_config`) | 1 | 3,026 | 3,564 | 81 | 0 | 1,500 LUTs, 80 EBR | both missed |
| Transform verifiers | 4 | 17,774 | 11,716 | 0 | 0 | 6,000 | missed |
| Dictionary arbiter and crossbar | 1 | 952 | 1,693 | 0 | 0 | 2,000 | met |
| Job dispatcher | 1 | 4,665 | 2,564 | 0 | 0 | 2,500 | missed |
| Flash loader and installer | 1 | 618 | 290 | 0 | 0 | 800 | met |
| Registers, SPI, MDIO, statistics (`ctl_top`) | 1 | 2,978 | 5,005 | 0 | 0 | 1,500 | missed |
| Engine output register slices (`skid_stage`) | 8 | 296 | 520 | 0 | 0 | none | |
| Reset synchronizers (`reset_sync`) | 49 | 0 | 98 | 0 | 0 | none | |
| Whole design | | 69,167 | 54,452 | 177 | 48 | 48,300 LUTs, 152 EBR, 80 DSP | LUTs and EBR missed |

Against b1aec05 the design grew by 1,724 LUT4: 1,419 in `ctl_top`, whose
counter shadows are now gated into the gather tree by their load enables
instead of cleared, and the rest mostly where small synchronous resets
went into LUTs (465 over the design at 9df433c). The multipliers stay at
48 of 80 and the EBR count leaves 31 sites for the lazy-depth-2 change.

## Commit b1aec05, without `-cmp2softlogic`

Run: `make flow-synth` in the CI run of commit b1aec05 (`synth_ecp5
-noflatten -nowidelut`, eight engines), Yosys 0.69. The flow left out
`-cmp2softlogic` from commit 5f3e5b3 on, because Yosys 0.69 maps it wrongly
(`doc/testbench.rst`), and b1aec05 puts the engines' position queues back
in LUT RAM. After packing the netlist takes 75,118 of 83,640 logic cells
(89%), 53,983 flip-flops (64%), 1,521 LUT RAM write ports and 177 of 208
EBR (85%).

| Unit | Count | LUT4 | FF | EBR | DSP | Budget | Result |
|---|---|---|---|---|---|---|---|
| Gigabit port (`gig_port`) | 4 | 13,247 | 10,644 | 40 | 0 | 10,000 LUTs, 16 EBR | both missed |
| Match engine | 8 | 25,448 | 18,416 | 56 | 48 | 24,000 LUTs, 56 EBR, 80 DSP | LUTs missed |
| Dictionary store and index copies (`dict_slice`, `dict_index`, `dict_config`) | 1 | 3,004 | 3,564 | 81 | 0 | 1,500 LUTs, 80 EBR | both missed |
| Transform verifiers | 4 | 17,669 | 11,716 | 0 | 0 | 6,000 | missed |
| Dictionary arbiter and crossbar | 1 | 944 | 1,693 | 0 | 0 | 2,000 | met |
| Job dispatcher | 1 | 4,644 | 2,564 | 0 | 0 | 2,500 | missed |
| Flash loader and installer | 1 | 628 | 290 | 0 | 0 | 800 | met |
| Registers, SPI, MDIO, statistics (`ctl_top`) | 1 | 1,559 | 4,940 | 0 | 0 | 1,500 | missed |
| Engine output register slices (`skid_stage`) | 8 | 296 | 520 | 0 | 0 | none | |
| Whole design | | 67,443 | 54,391 | 177 | 48 | 48,300 LUTs, 152 EBR, 80 DSP | LUTs and EBR missed |

At 5f3e5b3, with the position queues in block RAM, the design was 66,771
LUT4, 54,167 flip-flops and 185 EBR, 74,222 logic cells after packing.

Against commit 93c097c with the option (64,392 LUT4) the design grew by
2,379 LUT4, with the register copy change of ada1f21 between them. Most of
it is in the engines (1,679), whose comparisons go onto carry chains again.

## Commit 52056cf, with `-cmp2softlogic`

Run: `make flow-synth` on commit 52056cf, Yosys 0.69,
`synth_ecp5 -noflatten -nowidelut -cmp2softlogic`, eight engines (the
default of `montero_top`). LUT4 counts are LUT4 equivalents: a CCU2C counts
two and a TRELLIS_DPR16X4 four. Synthesis took about 12 minutes on a loaded
machine. nextpnr's packer (`--pack-only`) places the netlist in 70,485 of
83,640 logic cells (84%), 53,718 flip-flops (64%), 1,409 LUT RAM write
ports and 185 of 208 EBR (88%).

| Unit | Count | LUT4 | FF | EBR | DSP | Budget | Result |
|---|---|---|---|---|---|---|---|
| Gigabit port (`gig_port`) | 4 | 12,849 | 10,644 | 40 | 0 | 10,000 LUTs, 16 EBR | both missed |
| Match engine | 8 | 23,097 | 18,192 | 64 | 48 | 24,000 LUTs, 56 EBR, 80 DSP | EBR missed |
| Dictionary store and index copies (`dict_slice`, `dict_index`, `dict_config`) | 1 | 2,817 | 3,564 | 81 | 0 | 1,500 LUTs, 80 EBR | both missed |
| Transform verifiers | 4 | 17,616 | 11,716 | 0 | 0 | 6,000 | missed |
| Dictionary arbiter and crossbar | 1 | 944 | 1,693 | 0 | 0 | 2,000 | met |
| Job dispatcher | 1 | 4,660 | 2,564 | 0 | 0 | 2,500 | missed |
| Flash loader and installer | 1 | 593 | 290 | 0 | 0 | 800 | met |
| Registers, SPI, MDIO, statistics (`ctl_top`) | 1 | 1,494 | 4,899 | 0 | 0 | 1,500 | met |
| Engine output register slices (`skid_stage`) | 8 | 296 | 520 | 0 | 0 | none | |
| Whole design | | 64,370 | 54,126 | 185 | 48 | 48,300 LUTs, 152 EBR, 80 DSP | LUTs and EBR missed |

Against commit 692cd10 the design lost 3,033 LUT4 and 6,053 flip-flops.
The ports lost 1,725 LUT4 (copies of offsets and limits, one entry address
and frame end for both lanes, no reset on data registers), the engines
3,119 (a position queue in block RAM, one byte rotator, no output queue in
the framer), and the crossbar 1,336 LUT4 and 4,132 flip-flops. The
verifiers grew by 3,109 LUT4: 260 each for the choice of the slice that
returns a word, moved in from the crossbar, and about 520 each because that
choice is now a four-way selection rather than an OR of copies cleared by a
synchronous reset. The cleared copies (16 reset nets on 260 flip-flops
each) were the cells nextpnr could not legalise (`runs/pnr-full.md`), so
the LUTs were spent to remove them.

The engines take one EBR more each (the position queue), 64 against the
budget of 56, and the dictionary's verify list one (81 against 80), so the
image uses 185 of 208 EBR. The ports' EBR figure cannot be met with 8 KB
lanes. The requirement's total of about 48,000 LUTs is missed by
16,100, mostly in the verifiers (11,600 over) and the ports (2,800).

The port's EBR budget cannot be met with 8 KB lanes. Two lanes of 8,192
9-bit entries need 2 × 8,192 × 9 / 18,432 = 8 EBR, and the 4 KB transmit
FIFO needs 2 more, so four ports need 40 EBR against the requirement's 16.
The requirement's figures are kept as the targets and are listed as missed.

## Earlier runs

| Commit | Engines | LUT4 | FF | EBR | DSP |
|---|---|---|---|---|---|
| 9915fa5 | 1 | 27,884 | not recorded | 115 | 6 |
| ad56184 | 8 | 63,347 | 49,194 | 176 | 48 |
| f8f1bc9 | 8 | 66,390 | 53,088 | 176 | 48 |
| 692cd10 | 8 | 67,403 | 60,179 | 176 | 48 |
| 2384bbe | 8 | 63,764 | 57,666 | 185 | 48 |
| 52056cf | 8 | 64,370 | 54,126 | 185 | 48 |
| 93c097c | 8 | 64,392 | 54,166 | 185 | 48 |
| 5f3e5b3 (without `-cmp2softlogic`) | 8 | 66,771 | 54,167 | 185 | 48 |
| b1aec05 (without `-cmp2softlogic`) | 8 | 67,443 | 54,391 | 177 | 48 |

The same flow without `-nowidelut` on f8f1bc9 gave 61,044 LUT4 cells plus
12,653 PFUMX and 5,675 L6MUX21 against 48,704 LUT4 cells with it, so wide
multiplexers do not make the design smaller, and the flow keeps
`-nowidelut`.

A flattened synthesis of commit 692cd10 (`synth_ecp5 -nowidelut
-cmp2softlogic` without `-noflatten`, run by hand) gave 47,899 LUT4 cells,
5,318 CCU2C and 57,944 flip-flops against 50,083, 5,402 and 60,179 with the
hierarchy kept, 3% fewer logic cells, but took 32 minutes against about 12.
The flow keeps the hierarchy for the per-unit figures.
