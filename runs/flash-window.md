# Flash window and the MISO input register

## The MISO flop out of context

The first version placed the MISO sample register (`input_register`,
IFS1P3BX with `syn_useioff`) inside `ctl_top`, so that the control unit
owned every cell of the flash pins. `make ctl-ooc` on the working tree of
6fe0e38 stopped on all four seeds in packing, because out of context the
flop has no pin whose IOLOGIC could take it:

    ERROR: Failed to pack flipflop 'control.miso_register.g_preset.register_cell' with 'syn_useioff' set into IOLOGIC.
    ERROR: Packing design failed.

e61d224 moves the flop to `montero_top` beside USRMCLK, where it takes
the pad directly, and `ctl_top` receives the sampled bit. `ctl_ooc`
samples MISO in a fabric flip-flop, and `ctl_tb_top` instantiates
`input_register` as the top does. `make ctl-ooc` then met every clock on
seeds 1 to 4, and again at 662ac1b (`doc/control.rst`, Out-of-context
timing).

## The flop in the pin's I/O cell

A unit run cannot show where the flop lands, and the pin proof
(`flow/io_proof.sv`) does not hold the control unit, so the check is the
packing of the whole design on the real pins. `make flow-synth
flow-pack-check` at e61d224 (the eight-engine design, about 7 min of
synthesis on a loaded machine, then nextpnr `--pack-only` with
`constraints/montero.lpf`) packs it into the SIOLOGIC of the MISO pin in
the configuration bank:

    Info: pin 'flash_miso$tr_io' constrained to Bel 'X11/Y95/PIOA'.
    Info: IOLOGIC component flash_miso_register.g_preset.register_cell connected to PIO Bel X11/Y95/PIOA
    Info: 	            SIOLOGIC:       1/    141     0%

Bank 8 has no DDR IOLOGIC, but its SIOLOGIC holds the input register, so
the flop stays in the I/O cell and no fabric fallback is needed. A full
place and route with the flop was not run; packing binds the IOLOGIC to
the pin's site, and placement cannot move it.

## Unit boundaries

`make flow-boundaries` on the same netlist failed with one new class:

    FAIL: loader -> control -> top: 2 endpoints, up to 2 logic cells
        endpoint flash_clock (USRMCLKI), net flash_clk

The loader's SCK and MCLK enable reach USRMCLK through the owner select in
the control unit, which the decided single select requires. Both units
run on `ctl_clk` (20 ns) and USRMCLK has one fixed site, so the class is
listed as allowed in `flow/boundaries.txt`, after which the check passes
with 39 classes.

## Figures

| Run | Before (7017f5f) | After |
|---|---|---|
| `ctl_top`, LUT4 (`make ctl-synth`) | 691 | 1,146 at 662ac1b (1,211 at e61d224) |
| `flash_loader` with `image_fifo`, LUT4 | 446 | 578 |
| loader and installer against 800 | 616 | 748 |
| EBR of the whole design (`make flow-synth`) | 201 (README) | 202 at e61d224 |
| `ctl_clk` out of context, worst seed | 106.1 MHz (c4a3e51, README) | 103.7 MHz at 662ac1b |

662ac1b builds the read select of the flash and identity registers from
`ctl_mux` cells, which the generic mapping of e61d224 had made 65 LUT4
larger. The one-engine synthesis, the full place and route and the
top-level testbench with the window were not run for these figures.
