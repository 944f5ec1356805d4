# montero-br

montero-br is the FPGA image of a Brotli offload card on an LFE5U-85F
(CABGA381, speed grade 8). Four RGMII gigabit ports take response bodies as
jobs in the card's own framing with credits. Match engines with an 8 KB
window and a shared 128 KB dictionary return a command stream of literals,
window copies and dictionary copies, which the host's entropy coder turns
into a Brotli stream. The dictionary (word list, hashed index and transform
table) is an image in the configuration flash, checked and installed by the
flash loader.

This release is the eight-engine build: four ports, the dispatcher, eight
match engines with four transform verifiers, the dictionary store, the
flash loader and the control unit. `montero_top` takes the engine count as
a parameter (`ENGINES`, 8 by default), and the one-engine build is a usable
product and a test configuration.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design (`montero_top`) |
| `sim/ecp5/` | simulation models of the ECP5 primitives that Yosys keeps as black boxes |
| `sim/tb/` | the self-checking top-level testbench (Verilator, C++ host, flash, SPI and MDIO models) |
| `sim/unit/` | unit testbenches |
| `model/` | the C++17 model (image builder, engine, framing, decoder), its tools and tests; `model/murphi/` the protocol models |
| `tests/cases/` | corpus generator, test word list and transform table (generated, with their generators) |
| `tests/mutation/` | planted-fault table and its runner |
| `constraints/` | the LPF |
| `flow/` | synthesis, place-and-route and report scripts |
| `doc/` | reference manual (reStructuredText) |
| `runs/` | run records |

## Build and test

The tools are Yosys 0.69 (with read_slang), nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3, and rumur for the
protocol models. `build/` holds every output.

The test command, run by CI (`.ci/run`):

    make -j6 test

It lints the RTL with Verilator and slang, runs the model's unit tests and
the reduced corpus check, the unit testbenches, the short top-level
testbench, synthesizes the whole design, runs the nextpnr pack step for the
device, and runs the planted-fault table.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the job protocol and the dispatcher job table (about 13 minutes) |
| `make release` | every full-size check from a clean checkout |
| `make release-pnr` | place and route on seeds 1 to 4 side by side and the sign-off rule (the committed seed and one other meet every clock) |
| `make flow-pnr flow-timing` | place and route on the committed seed and the timing summary |
| `make flow-skew`, `make release-skew` | routed skew of every Gray-coded bus against the faster period |
| `make release-flash` | the flash image built with ecpmulti and its check |
| `make corpus-runs` | the model's compression and expansion-bound runs (evaluation and holdout parts) |
| `make engine-rate` | eight engines on the dictionary, cycles per byte by content and job size |
| `make engine-ooc`, `dict-ooc`, `dispatch-ooc`, `port-ooc`, `ctl-ooc` | each unit alone out of context on seeds 1 to 4 |
| `make tb-long` | full-length top-level runs |
| `make tb-coverage` | line coverage of the short top-level set |
| `make tb-xcheck` | four-state Icarus run of the top level after reset |

## Status

The figures below come from the commits of this landing (b8830b8 to the
commit of this README), each with the make target that produced it. The
run records in `runs/` name the commit of each run.

### Met

| Target | Figure | Run |
|---|---|---|
| Eight engines as the tested top level | `montero_top` has `ENGINES` = 8; CI lints, simulates and synthesizes that build | `make -j6 test` |
| Expansion bound on every job | 0 failures on the evaluation, holdout, incompressible and adversarial corpora; seen to fail with the copy rule loosened | `make corpus-runs`, `make corpus-ci` |
| Dictionary gain on responses under 4 KB, evaluation part (at least 10%) | 14.41% smaller command stream | `make corpus-runs`, `runs/model-compression.md` |
| Job protocol model-checked before the dispatcher RTL | six protocol configurations and the job-table pipeline with two entries per engine pass; 13 loosened rules each fail | `make model` (about 13 minutes) |
| RTL byte-exact with the model | engine at lazy depth 1 and 2, eight engines on the real dictionary, dictionary at 1, 2 and 8 engines, dispatcher with real engines, every job of the top-level runs | `make engine-test`, `make engine-rate`, `make dict-test`, `make dispatch-engine-test`, `make tb-short` |
| Output path at two bytes per `eng_clk` cycle | engine framer, output framer and transmit queue move two bytes a cycle (180 MB/s a port) | `make engine-test`, `make dispatch-test`, `make port-test` |
| Binding fair between lanes | binds rotate over the eight lanes; a lane waits for at most 7 binds of other lanes (worst seen 7), an empty engine is bound first | `make dispatch-test` |
| Every port has a pin and an I/O standard, no bank mixes 2.5 V and 3.3 V | 80 of 205 I/O placed; every broken input rejected | `make flow-test` |
| PLL settings | every output exact, VCO and PFD in range | `make flow-pll` |
| Dictionary, dispatcher, ports and control unit alone out of context, a third above their clocks, seeds 1 to 4 | all four seeds met for each (`runs/ooc-units.md`) | `make dict-ooc`, `dispatch-ooc`, `port-ooc`, `ctl-ooc` |
| Loader rejects a verify list outside the format | own status in `LOAD_STATUS`, golden image used, model rejects the same images | `make ctl-test`, `boot_golden_verify` in `make tb-long`, `make model-test` |
| Each clock domain reset alone in mid-traffic | `engine_reset`, `port_disable`, `transmit_reset`, `board_reset` pass on eight engines | `make tb-short` |
| Registers for the dispatcher statistics and lane reset counts | `ABORT_*`, `JOB_BINDS`, `GAP_REPORTS`, `RX_LANE_RESETS` checked against the hosts | `spi_counters` in `make tb-short` |
| `ctl_top` and loader LUT budgets | 1,494 (1,500) and 590 (800) | `make flow-synth`, `runs/synth-full.md` |
| Four ports at line rate, eight engines, full length | `line_rate` 119.4, 119.4, 119.5, 119.4 MB/s; `line_rate_random` 119.3, 119.7, 119.6, 119.5 MB/s (bar 118), every engine 20 jobs or more, no dropped frame | `make tb-long`, `runs/tb.md` |
| Unequal load at line rate | port 0 (over 64 KB) 119.8 MB/s, port 1 (under 1 KB) 111.5 MB/s against its line limit of 111.4 | `unequal_load` in `make tb-long` |
| Receive clock lost under full load | port 2's cut jobs end with status 0x04 and match the model; ports 0, 1 and 3 hold 119.5 MB/s over the window; port 2 back at 119.2 MB/s | `rxc_lost_full_load` in `make tb-long` |
| Every other full-length test on eight engines | `reload`, `tb_reload_ending_job`, `engine_reset_reload`, the boot tests and the long forms of the short set pass | `make tb-long`, `runs/tb.md` |
| One-engine build on the real pins | every clock met on seed 1 (`eng_clk` 92.31, `tx_clk` 159.44, receive clocks 163.83 to 175.16, `ctl_clk` 119.73 MHz, no hold violation listed); routed skew of the 34 Gray buses at most 0.652 ns against 8 ns | seed targets of `make release-pnr` with `FLOW_GENERICS="-G ENGINES=1"` at 692cd10, `runs/pnr-full.md` |
| Four-state run shows no unknown control output after reset | pass, 19,999 samples in the 20 µs after reset | `make tb-xcheck` at b4521b7 |
| Top-level testbench line coverage (90%) | 98.0% of RTL lines (3,082 of 3,144) on the short set, eight-engine build | `make tb-coverage` at b4521b7 |
| CI within about 20 minutes | `make -j6 test` passes on a clean clone with an empty HOME in 21 min 49 s (one place and route sharing the machine); `tb-short` 30 of 30, no listed miss, every drawn planted fault caught | `.ci/run` at 335e631 |

### Open

The eight-engine image has not been placed and routed: it fills 80% of the
device's LUTs and 84% of its block RAMs, and the placer and router did not
finish on it, so `make release-pnr` fails. The design is over its LUT
budget by about 19,000 LUTs. The engine misses its rate of 1.25 cycles per
byte on style sheets, JSON and at lazy depth 2, although the full-length
runs reach line rate on all four ports. The dictionary gain misses the 10%
bar on the holdout corpus. The known issues give each with its figure and
cause.

## Known issues

Each entry is a missed target, a failing test, a part not built yet or a
weakness, with its reason.

Timing and resources

1. The eight-engine image has not been placed and routed
   (`runs/pnr-full.md`). On the first eight-engine netlist (commit ad56184,
   83% of the logic cells and 84% of the block RAMs) the default placer
   spent 29 to 43 minutes legalising seeds 2 and 4 and did not finish
   seeds 1 and 3, and the router did not converge on either placed seed.
   Before routing nextpnr estimated `eng_clk` at 43 MHz, `tx_clk` at 49 to
   60 MHz and the receive clocks at 61 to 85 MHz. On the second netlist
   (f8f1bc9) the placer could not place the dictionary crossbar's registers
   within its attempt limit, and with the limit lifted it had not placed
   after 38 minutes. The static placer does not converge (its RAM overlap
   stays at 25%), and port regions did not change the estimates much. Three
   attempts (default placer, static placer, regions with the limit lifted)
   missed, so `make release-pnr` fails. The cause is the area (item 2), and
   the next step is to bring the design towards its LUT budget. The
   one-engine build meets every clock on seed 1, but its seed 2 had not
   finished routing when the record was written, so the release rule is
   not shown for that build either.
2. LUT budgets missed (`runs/synth-full.md`, commit 692cd10): the whole
   design is 67,403 LUT4 equivalents against about 48,300, with 60,179
   flip-flops. Over budget: the four verifiers 14,507 against 6,000 (LUT
   RAM match tables, the word rotation and the suffix window shift, per
   `doc/dictionary.rst`), the four ports 14,574 against 10,000 (two full
   lane pipelines a port and eight 32-bit counters, and the pipelining of
   the timing work), the engines 26,216 against 24,000, the dispatcher
   4,547 against 2,500 (lane-to-engine crossbar, two-byte payload
   selection, counters), the store and index copies 3,192 against 1,500,
   and the arbiter and crossbar 2,280 against 2,000. `ctl_top` meets its
   budget with 6 LUTs to spare, at the cost of 3,084 more flip-flops for
   counter shadows.
3. The ports use 40 EBR against the requirement's 16. Two 8 KB lanes need 8
   EBR a port by arithmetic, so the figure cannot be met with 8 KB lanes.
4. The engine costs 1.240 cycles per byte on the evaluation mix at lazy
   depth 1 (`make engine-rate`), inside the bar of 1.25, but 1.287 on style
   sheets, 1.268 on JSON and 1.360 on responses under 1 KB, and 1.332 on
   the mix at lazy depth 2 (1.393 on style sheets, 64.6 MB/s). The decision
   stage is the limit: about six cycles for each window extension and a
   refill of its slots after each copy. `engine-rate` keeps the input
   always available and the output never held back. A lane that hands its
   next job to a second engine was not built.
5. The engine alone misses 120 MHz on one seed at each depth (118.65 MHz at
   depth 1 seed 3, 118.09 MHz at depth 2 seed 1), on the record queue's
   read-address loop. Registering it costs about 0.09 cycles per byte. The
   engine is 3,154 LUT4 equivalents against 3,000, and depth 2 adds 2%.
6. Hold is a count: nextpnr 0.11.1 prints no hold slack, and
   `make flow-timing` reports the hold violations it lists, checked against
   its error tally (`doc/timing.rst`). No hold margin is known.
7. The routed skew of the 34 Gray-coded buses has been checked on the
   one-engine build only (worst 0.652 ns against 8 ns), because no
   eight-engine run has been routed.
8. `tok_ready` to each port still depends combinationally on the token kind
   and the lane reader's state (design review finding 30), and the
   dispatcher has 1.3% of margin on seed 3 out of context.
9. The dictionary's verify latency is 22 cycles, and its `vq_ready` rises
   in the third cycle after an engine reset.

Verification

10. The line-rate bar for responses under 1 KB is taken as 98.1% of what
    their own frames allow on the line, because a frame holds one job and
    a 1,000-byte job leaves at most 117.3 MB/s of job bytes
    (`doc/testbench.rst`). `line_rate` draws evaluation responses of up to
    64 KB and leaves out the eight responses over 100 KB.
11. The gate-level smoke test on the synthesized netlist has not been
    written, so `make release` is incomplete beside the missed place and
    route.
12. A register access in the first cycle after a reset ends is exact at the
    top level for the board reset and a port's receive reset
    (`rx_reset_first_cycle`). After an engine or transmit reset it is
    measured at the top level and exact only in `make ctl-test`,
    `make dispatch-test` and `make port-test`.
13. The Murphi models are cut down to finish in five minutes each: no run
    combines a lost frame with a clock loss, an engine reset or a reload,
    offsets and generations do not wrap, crossings are atomic and the
    return link is lossless. The job-table model has no lanes, ports or lane
    events, so the new-generation rule with two entries per engine is
    checked only in `make dispatch-test` (design review finding 31).
14. The dictionary gain on responses under 4 KB is 14.41% on the evaluation
    part, which shares the training part's templates, and 3.97% on the
    holdout part, whose templates and identifiers the word list never saw.
    The holdout misses the 10% bar, so `make corpus-runs` fails, and
    `make corpus-ci` prints the miss without failing.
15. The ECP5 sysIO setup and hold figures in `doc/timing.rst` could not be
    checked against the data sheet, which the search tool did not hold.
    The RGMII transmit margin is 0.23 ns on those figures.
16. The engine's stall counters do not count extension or pull cycles of
    the decision, so the `ENG_STALL_*` registers understate the decision's
    share; the per-cause tables of `doc/engine.rst` come from harness probes.
17. Under planted fault 17 the engine testbench ends in a segmentation
    fault instead of a failed check. The fault counts as caught, but the
    testbench should fail cleanly.

Design weaknesses

18. Port limits on clock loss and full record FIFOs: a second frame with a
    gap that arrives while the first one's skip waits behind a full record
    FIFO is dropped (the gap rule or the lane timeout reports it later), and
    a lane-reset record still waiting when RXC stops is dropped, so its job
    ends with the clock-lost status. Reading the frozen records assumes RXC
    has stopped; a clock slower than the monitor's threshold could change a
    record as the loss is declared.
19. The clock monitor checks that RXC toggles, not its frequency.
20. The control unit's counter shadows are cleared asynchronously by a
    LUT output. They are safe because the select stays steady from request
    to acknowledge (`doc/control.rst`), which is exercised but not proven.
21. The decoder accepts valid encodings that the engine would not emit (a
    long copy that could be short), so byte comparison, not decoding, is
    what holds the RTL to the model.
22. The head table relies on Yosys keeping read-before-write on its block
    RAM port; `engine-ooc` checks the netlist, but no gate-level simulation
    of the engine has been run.
23. TX_ER is held low and never asserted.
24. Planted faults 2, 4, 6, 10 and 14 are equivalent and stay listed
    (`runs/mutants.md`).

## Lint waivers

`make top-lint` runs Verilator with `-Wall` and the waiver files
`sim/lint_top.vlt` and `sim/unit/*/lint.vlt`, each waiver with its reason
in the file.

## Tool notes

The slang lint runs through Yosys's built-in `read_slang`, because no
standalone slang package is served for this machine.
