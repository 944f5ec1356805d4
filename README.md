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
flash loader and the control unit. Release 1.1 builds the engines at lazy
depth 2 (`LAZY_DEPTH`, the specification's Decision section), and depth 1,
the depth of release 1.0, stays a build setting. `montero_top` takes the engine count as
a parameter (`ENGINES`, 8 by default), and the one-engine build is a usable
product and a test configuration.

Since release 1.1 the main branch also holds the work of release 1.2: a
flash window through which the board controller updates the flash while
the image runs, a reload that never stops binding, identity registers,
verify results matched by tag, and control-domain inputs registered in
their I/O cells. Release 1.2 itself has not been made (section Release
1.2 work). It also holds the mends of six defects of the routed release 1.2
RTL at resets, after a lost frame and at a host address change, with the
checks of the reset paths and of every clock crossing that they brought
(section Reset, lane and address mends), the lane writer's skip
markers, with which a frame never waits for record space (section Lane
skip markers), and the mends of three defects at the reports and the
lane records, with the place and route of the present RTL on all four
seeds (section Report and record mends).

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

    make -j8 test

It lints the RTL with Verilator and slang, runs the model's unit tests and
the reduced corpus check, the unit testbenches, the short top-level
testbench and its two credit tests on a four-engine build, synthesizes the whole design, checks
its asynchronous resets against the reset plan (`make flow-resets`), runs the nextpnr pack step for the
device, and runs the planted-fault table.

A release run (`make release`) first checks that every tool it calls is
on `PATH` and stops naming those that are missing. Beside the tools of the
test command it calls ecpmulti, ecpunpack, sby with yices and rumur.
rumur is installed from its apt package (`apt-get install -y rumur`), as
`.ci/run` installs its own packages.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the job protocol and the dispatcher job table (about 22 minutes) |
| `make release` | every full-size check from a clean checkout, judged in one table against `flow/release_misses.txt` (`build/release/table.md`) |
| `make release-pnr` | place and route on seeds 1 to 4 side by side and the sign-off rule (the committed seed and one other meet every clock), then every routed pin path and every path between two clocks of each seed against its bound |
| `make flow-pnr flow-timing` | place and route on the committed seed and the timing summary |
| `make flow-skew`, `make release-skew` | routed skew of every Gray-coded bus against the faster period |
| `make flow-crossings` | every register-to-register path between two clocks of the routed design sorted into its crossing, and each held-value bus against its bound (`doc/clocks.rst`) |
| `make release-crossings-test` | the crossing check on the committed seed, and the same check seen to fail with the `hold_sync` bound cut to 0.5 ns |
| `make release-bit` | the update and golden copies of the committed seed from one routed config, and the check that they differ only in the identity entry |
| `make release-flash` | the flash image built with ecpmulti and its check, with each bitstream slot unpacked for its boot address and identity entry |
| `make release-program` | the flash image with a dictionary image in each slot (`RELEASE_DICT_UPDATE`, `RELEASE_DICT_GOLDEN`, the test image by default) and its check |
| `make release-identity-test` | `release-bit`, `release-flash` and `release-program` on a small routed design with the identity block, and every check seen to reject a broken input |
| `make release-engine-seeds` | the engine bench on seeds 1 to 10 at lazy depth 1 and 1 to 40 at depth 2 |
| `make release-engine-fault` | the same seeds on the decision stage of design review finding 45 before its fix, which must fail on at least one |
| `make release-tools` | the tools that `make release` calls, each found on `PATH` |
| `make corpus-runs` | the model's compression and expansion-bound runs (evaluation and holdout parts) |
| `make engine-rate` | eight engines on the dictionary, cycles per byte by content and job size |
| `make engine-ooc`, `dict-ooc`, `dispatch-ooc`, `port-ooc`, `ctl-ooc` | each unit alone out of context on seeds 1 to 4 |
| `make tb-long` | full-length top-level runs |
| `make tb-coverage` | line coverage of the short top-level set |
| `make tb-xcheck` | four-state Icarus run of the top level after reset |
| `make tb-short TB_LAZY_DEPTH=1`, `make dispatch-engine-test DISPATCH_LAZY_DEPTH=1` | the short top-level set and the dispatcher's engine bench with the engines and the model at lazy depth 1, the depth of release 1.0 |
| `make flow-image` | the flat eight-engine image that place and route takes |
| `make flow-image-check` | every synchronizer of the hierarchical netlist still in the flat image |
| `make flow-resets`, `make flow-resets-test` | every asynchronous reset of the synthesized netlist traced to the roots of `flow/reset_roots.txt` (`FLOW_RESET_NETLIST` for another netlist); the check on small designs with and without faults |
| `python3 flow/heat_units.py PLACED HEATMAP` | a router2 heat map (`--router2-heatmap`) shared out to the units by their cells |
| `python3 flow/ebr_sites.py PLACED flow/ebr_sites.txt --source TEXT` | the block RAM site table that `flow/ebr_place.py` fixes before placement (`FLOW_FLOORPLAN`, the default), written from a placement that `make release-pnr` wrote (`seedN/placed.json`) |
| `make flow-boundaries` | register-to-register paths that cross two unit boundaries, against `flow/boundaries.txt` |
| `python3 flow/long_nets.py PLACED` | the longest nets and the wire demand of a placement that `make release-pnr` writes before routing (`seedN/placed.json`) |
| `make gate-smoke`, `make gate-smoke GATE_ENGINES=1` | the smoke test on the synthesized netlist; `make gate-check-test` shows it failing on a faulty one |
| `make port-header-check`, `make port-equiv-history` | the transmit MAC's header and stamp bytes, bounded over two frames; the port modules of 5d32fed against e8330d3 (`doc/port.rst`) |
| `make engine-area` | the engine's LUT4, FF, EBR and DSP per block, hierarchy kept |
| `make engine-fanout` | the engine's widest clock enables and resets, against their limits |

## Report and record mends

Three defects of the RTL of fda85f5 were mended in 52bfe4f (design review
findings 74, 75 and 83), each with a top-level test that fails on 93b3384,
the commit before the mends, and passes after them. The first frame after
a transmit reset carried the reports of the moment the reset began,
because the report slot of the transmit MAC was shut during the reset; the
reset now holds the slot open. An engine reset while a lane's record FIFO
was full and a commit waited left the lane without a new generation until
a card reset, because the feed popped no record before the writer's final
count; the feed now pops records from the start of a flush. While the
record FIFO was full, the reported committed offset lagged the host's own
until an engine freed the lane, so a host that follows the specification
reset a lane that had lost nothing; the feed now merges commits once eight
records wait, so the writer's waiting commit reaches the reports within
microseconds (`doc/port.rst`, Lane writer and Lane feed). What the host
sees is unchanged but for timing, so the job protocol and its model are
unchanged. The block RAMs are now fixed at committed sites before
placement (`flow/ebr_sites.txt`, written by `flow/ebr_sites.py` from seed
1 of f5e4bde), which let every seed place and route. The RTL of the
place-and-route run below is that of 52bfe4f; later commits change a
comment of `lane_feed`, tests, the port testbench's build, documents and
run records only, and the figures of this section come from the commits
up to 71f39d2. No ECO or other change after routing was made, and no
ECO script exists in the tree.

| Item | Figure | Run |
|---|---|---|
| First frame after a transmit reset (finding 83) | `tx_reset_report` fails at 93b3384 (case B: limit 0x243C and committed 0x0B92 reported against 0x2DB8 and 0x2408; case A: all eight lanes in their old generation with credit during a flush) and passes at 52bfe4f | `tb_sim` on the test at both commits, default seed and seeds 11 to 15 |
| Engine reset with a full record FIFO and a waiting commit (finding 75) | `engine_reset_records_full` fails at 93b3384 (no new generation on the lane 300 µs after the transmit reset, the next job never sent) and passes at 52bfe4f | the same |
| Committed offset behind a full record FIFO (finding 74) | `committed_records_full` fails at 93b3384 (the end of 16 of 30 frames reported 50 µs after the last) and passes at 52bfe4f (caught up 0.76 µs after the last frame) | the same, four-engine build |
| Top-level sets | `tb-short` 71 of 71 and 20 self-tests; `tb-fewer` 5 of 5 after `gap_records_waiting` and `gap_second_loss` took the consumed offset as their set-up check, because the committed offset they required to lag no longer does (`doc/testbench.rst`) | `make tb-short`, `make tb-fewer` at 52bfe4f with the tests of 39b2095 |
| Port unit tests | 37 of 37 pass with plain and random-edge synchronizers and all fail under tamper; every test but the new `records_merge` holds the merge off, so the writer's full FIFO is still reached; the new `engine_reset_full` resets the engines with a commit waiting; the testbench now compiles at -O0, and the target takes about 4 minutes instead of about 28 | `make port-test` at 74272d1 (36 tests) and with `engine_reset_full` |
| Place and route on all four seeds | seeds 1 (committed) and 3 meet every clock, seed 2 misses `tx_clk` (114.80 MHz) and seed 4 `phy2_rxc` (99.56 MHz), no hold violation listed on any seed, so the sign-off rule holds with all four reported: `eng_clk` 96.64, 99.52, 93.32 and 97.78 MHz against 90, `tx_clk` 137.65, 114.80, 133.67 and 134.83 against 125, `ctl_clk` 77.26 to 85.43 against 50, receive clocks 99.56 to 167.36 against 125; 70,586 logic cells (84%), 52,874 flip-flops, 202 of 208 EBR; placement about 12 minutes and routing 16 to 19 minutes a seed, 31 minutes in all | `make release-pnr` at 6931811 (RTL of 52bfe4f), `runs/pnr-full.md` |
| Routed checks on all four seeds | pin paths 63 of 63; crossings 96 held-value buses within their bounds (least margin 11.187 ns, lane records 7.188 ns against 22.222); skew at worst 1.679 ns; shadow 5.655 ns against 11.111; the crossing check fails with the `hold_sync` bound cut to 0.5 ns | `make release-pnr`, `release-skew`, `release-shadow`, `release-crossings-test` at 6931811 |
| Gate-level smoke test, four-state run, coverage | `smoke` passes on the flat eight-engine netlist (boot with the test dictionary, 47.2 ms simulated in 2,714 s); no unknown control output in the 20 µs after reset (20,000 samples); 98.7% of RTL lines (3,721 of 3,771) on the short set, the feed's merge pop and flush pops among the lines hit | `make gate-smoke`, `make tb-xcheck` at 6931811, `make tb-coverage` at 39b2095 |
| CI | `.ci/run` passes on a clean clone with an empty HOME in 20 min 33 s at 71f39d2 on a quiet machine: 71 short tests and 5 on four engines, 37 port unit tests on both builds and all failing under tamper, `flow-resets` with no failing net (40 nets), `flow-boundaries` with 9 listed classes, every drawn planted fault caught; earlier in 22 min 30 s at 39b2095 (36 port unit tests) beside the gate-level and coverage runs | `.ci/run` at 71f39d2 and 39b2095 |

## Lane skip markers

A frame that needed a skip while a skip and a commit after it both waited
behind a full record FIFO was dropped, so a second loss before the first
loss's records had been pushed lost the next job (design review finding
70). The lane writer now writes each skip as a two-entry marker into the
lane buffer at the start of the skipped range, and the records carry only
commits and resets, so any number of losses is recorded whatever the record
FIFO holds (`doc/port.rst`, Lane writer and Lane feed). Discarded frames are
held to the credit limit, and a first frame one entry ahead is discarded,
which the specification and the protocol model now state. The RTL of the
place-and-route run below is that of fda85f5, which also takes out the two
worst paths of seed 1 at 7dfc40d and a commit stranded by a clock loss on
the edge of its push; later commits up to 93b3384 change tests, the planted-fault time
limit of CI, run records and documents only. No ECO or other change
after routing was made. The present RTL's place and route is in section
Report and record mends.

| Item | Figure | Run |
|---|---|---|
| A second loss while the first loss's skip and a commit wait (finding 70) | `gap_second_loss` fails at 084255c (Y failed by a gap report over its first entry, `RX_DROPPED` up by 3) and passes from 7dfc40d; `gap_records_waiting` still passes | `make tb-fewer` at 7dfc40d and in CI at f5e4bde (4 of 4) |
| Skip markers at the port | 35 unit tests pass with plain and random-edge synchronizers and all fail under tamper; the nine new ones cover losses behind held records, a first frame one entry ahead, the credit of discarded frames, a marker across the buffer's wrap, a clock loss after a gap, header flag bit 7, merging, a short skip before a short last frame, and an open skip whose room arrives while a frame is written | `make port-test` at ac3ff6e (28 minutes beside place and route) |
| Commit stranded by a clock loss on the edge of its push (finding 82) | `clock_loss_skip` fails at 7dfc40d (RXC stopped 10 cycles after a first frame with a gap, 7 after one without: the cut came without the frame and its record was read into the new generation) and passes at fda85f5 | `make port-test` |
| Job protocol under the new rules (findings 77 and 81) | 13 configurations pass, among them new runs for merging, frame sizes and a loss with a clock loss (6,258,301 states in the largest); each of the 22 loosened rules fails; a host that does not repeat a lane reset deadlocks | `make model` at 76da662 (22 min), `runs/murphi.md` |
| Place and route | seeds 1 (committed) and 3 meet every clock with no hold violation listed: `eng_clk` 105.86 and 94.84 MHz against 90, `tx_clk` 147.86 and 152.91 against 125, `ctl_clk` 74.89 and 78.31 against 50, receive clocks 139.08 to 156.86; so the sign-off rule holds. Seed 2's placement was still legalising after 2 h 5 min (the static placer spread for 2,276 iterations, against about 612 on the other seeds, and left 7.8% of the logic cells overlapping), and seed 4's router1 had 14,286 arcs left after 2 h 7 min of routing, when both were stopped for the landing, so `make release-pnr` fails on their missing reports (item 68); 70,469 logic cells (84%), 52,866 flip-flops, 202 of 208 EBR. On seeds 1 and 3: pin paths 63 of 63, crossings 97 buses (least margin 13.197 ns, lane records 7.687 ns against 22.222), skew at worst 1.778 ns, shadow 5.512 ns against 11.111 | `make release-pnr`, `release-skew`, `release-shadow` (by hand on the routed seeds) at f5e4bde, `runs/pnr-full.md` |
| Seed 1's misses at 7dfc40d taken out | `tx_clk` 122.16 to 147.86 MHz (the report crossing loads in a slot flop of the MAC), `eng_clk` 90.58 to 105.86 (the transmit FIFO's space is compared from registers) | `make release-pnr` at 7dfc40d and f5e4bde |
| Gate-level smoke test, four-state run, coverage | `smoke` passes on the flat eight-engine netlist (boot with the test dictionary, 47.2 ms simulated in 2,613 s); no unknown control output in the 20 µs after reset (20,000 samples); 98.7% of RTL lines (3,714 of 3,764) on the short set | `make gate-smoke`, `make tb-xcheck`, `make tb-coverage` at f5e4bde |
| CI | the command of `.ci/run` (`make -j8 test`) on clean clones with an empty HOME: every check passes at 7dfc40d (25 min 38 s beside place and route); at f5e4bde and 9b027ad every check passes (69 short tests, 4 on four engines, 33 and 34 port unit tests, `flow-resets` with no failing net, `flow-boundaries` with 9 listed classes) except the two planted faults of the transmit FIFO, whose `port-test` copies timed out at 900 s (48 and about 41 minutes in all); the limit is now 3,600 s, because a port testbench build takes about 25 minutes (item 70) | `make -j8 test` at 7dfc40d, f5e4bde and 9b027ad |

## Reset, lane and address mends

Six defects were worked on the release 1.2 RTL as placed and routed
(design review findings 68 to 73). Each has a test or a check that fails
on cb3dede, the commit before the mends, and passes after them. The RTL
and constraints of the place-and-route run below are those of 8997f7b,
which also takes out the causes of seed 3's misses at fb89697 (a framer's
hold register, the port's transmit reset copy, the registered destination
compare and the card reset tree). The present RTL's place and route is in
section Report and record mends.

| Item | Figure | Run |
|---|---|---|
| Credit after a card reset or a flush only in a generation the lane accepts (finding 68) | `generation_board_reset_credit` and `generation_clock_stopped_credit` fail at cb3dede (every first job lost) and pass | `make tb-short` at fb89697 (69 of 69) |
| A frame on the wire across an engine reset is dropped, not committed into the new generation (finding 69) | `generation_frame_across_engine_reset` fails at cb3dede for leads of 1.10 to 5.46 µs and passes | `make tb-short` at fb89697 |
| A lost frame behind a full record FIFO no longer drops the frames after it (finding 70) | `gap_records_waiting` fails at cb3dede (`RX_DROPPED` 2) and passes; the second loss is mended in section Lane skip markers | `make tb-fewer` at f804157 (3 of 3) |
| Every output frame carries one host address and one port address whole (finding 71) | `host_address_change` saw 2 to 6 torn destinations in 500 µs at cb3dede and none after; new address from 66 ns after the job frame's end, old one up to 42 ns (`doc/interface.rst`) | `make tb-short` at fb89697, `make port-test` (25 of 25), `make port-header-check` at 30d2a0b |
| Only the card reset and a clock loss assert a reset asynchronously; every `eng_clk` and `tx_clk` register resets synchronously (finding 72) | `make flow-resets`: 66 of 112 asynchronous reset nets fail at cb3dede, 0 of 38 at fb89697, 0 of 40 at c3aa185 (the card reset tree adds `card_rst_eng` and `card_rst_tx`); `make flow-resets-test` catches eight planted faults | `make flow-resets` in CI at fb89697 and c3aa185, `runs/resets.md` |
| Held-value crossings bounded in the routed delays (finding 73) | every register-to-register path between two clocks sorted into a listed crossing and each held-value bus held to its bound on every seed; fails with the `hold_sync` bound cut to 0.5 ns | `make release-pnr` at cb3dede and fb89697, `make release-crossings-test` (`runs/crossings.md`) |
| Place and route | seeds 1, 2 and 3 meet every clock, no hold violation listed: `eng_clk` 96.70, 92.86 and 96.26 MHz against 90, `tx_clk` 158.25, 137.25 and 138.72 against 125, receive clocks 142.67 to 178.60; seed 4's router stalled at about 135,000 arcs and was stopped after 100 minutes, so the target fails on its missing report (item 68); 68,922 logic cells (82%), 52,250 flip-flops, 202 of 208 EBR; skew at worst 2.177 ns against 8; shadow 5.449 ns against 11.111; every held-value crossing within its bound on seeds 1 to 3, least margin 12.614 ns; every synchronizer of the hierarchical netlist in the flat image | `make release-pnr`, `release-skew`, `release-shadow` at 8997f7b, `make flow-image-check` at c862406 (`runs/pnr-full.md`) |
| Seed 3's misses of fb89697 taken out at their source | `eng_clk` 81.97 to 96.26 MHz (a framer's hold is a register), `tx_clk` 121.60 to 138.72 (the port registers `tx_rst` once), `phy2_rxc` 114.29 to 142.67 (the destination compare is registered), board reset spread on `tx_clk` 8.579 to 2.431 ns against 8 (one synchronizer of `eng_clk` and one of `tx_clk` take the card reset and set the others), `mdio_right` 10.062 ns against the 20 ns that MDC and MDIO now take from their own budget | `make release-pnr` at fb89697 and 8997f7b, `runs/pnr-full.md` |
| Board reset pin paths | the release of `board_rst_n` reaches the reset synchronizers of each clock within one period of each other, the property that the reset tests cover; on `tx_clk` 0.027, 0.027 and 2.431 ns apart on seeds 1 to 3 of 8997f7b, against 6.282 ns on seed 1 of fb89697 before the card reset tree; the old bound, every arrival within one period, missed by 1.011 ns on seed 1 of cb3dede and by 1.303 ns on seed 1 of fb89697 (item 58) | `flow/pin_paths.py` in `make release-pnr` at fb89697 and 8997f7b |
| Gate-level smoke test, four-state run, coverage | `smoke` passes on the flat eight-engine netlist (boot with the test dictionary, 47.2 ms simulated in 2,505 s); no unknown control output in the 20 µs after reset (20,000 samples, after the bench held the card reset's new net name); 98.4% of RTL lines (3,709 of 3,769) on the short set | `make gate-smoke` at c862406, `make tb-xcheck` at 436c2e8, `make tb-coverage` at c3aa185 (RTL of 8997f7b) |
| CI | `.ci/run` passes on a clean clone with an empty HOME in 22 min 26 s at d141b63 (later commits change documents only) and in 25 min 26 s at c3aa185 beside the place-and-route, gate-level and coverage runs: 69 short tests and 3 on four engines, `flow-resets` with no failing net, `flow-boundaries` with 9 listed classes, every drawn planted fault caught (item 57); earlier in 24 min 34 s at 0e39341 and 25 min 23 s at a9b81d3 | `.ci/run` at d141b63, c3aa185, 0e39341 and a9b81d3 |

## Release 1.2 work

The specification of the flash window, the new flash map, the non-stop
reload and the identity registers (`doc/specification.rst`,
`doc/interface.rst`) came first, and design review findings 53 to 67 were
worked from it (`doc/design_review.rst`). `make release` has not run on
this work. The figures below come from the unit and CI runs of the commits
named.

| Item | Figure | Run |
|---|---|---|
| Flash window (`FLASH_CMD`, `FLASH_ADDR`, `FLASH_DATA`, `FLASH_STATUS`), seven opcodes passed, golden guard, owner select with the loader | 49 of 49 unit tests, among them every region boundary, refusals, resets, the same-cycle race and the load registers from a load's request; 10 top-level flash tests in the short set | `make ctl-test` at c448329, `make tb-short` at bd36905 and c448329 |
| Flash map with both update slots in the lower half and every golden region in the upper half | model, `mbr-flash`, loader, `check_flash.py` and `make release-flash` on the new map; the guard checked for all 16 M addresses | `make model-test`, `make release-identity-test` at d85a4c3 |
| Write-in-progress poll before every image read, `LOAD_STATUS` code 5 on its time-out | unit and top-level tests with a flash held busy | `make ctl-test`, `flash_busy_timeout` in `make tb-short` at bd36905 |
| Non-stop reload with the drain deadline (`DRAIN_TIMEOUT`, status 0x05, `ABORT_RELOAD`) | dispatcher bench 1, 2 and 8 engines; protocol models pass with every planted fault caught; long `reload_trickle`: the trickled job cut 2,014 µs after the reload (deadline 2,000 µs), ports 1 to 3 at 119.4 to 119.5 MB/s against 117.5 | `make dispatch-test` at 6667c5a, `make model` at 67246cc, `reload_trickle` at 4e2f295 |
| Identity: `BUILD`, `DICT_VERSION`, `DICT_CRC`, `BITSTREAM` | read right at one and eight engines and lazy depth 1 and 2; golden and update copies from one routed config differ only in the identity entry | `flash_identity` tests at d51cc3a, `make release-identity-test` at d85a4c3 (small design) |
| Verify results matched by a tag from a ring of 32 | results held 500 and 2,000 cycles match the model (release 1.1's engine hangs at 2,000); ring 23 to 29 LUT4 an engine | `make engine-test`, `make engine-ooc` at c495d29 |
| Long flash tests with a dictionary | 7 pass: `flash_refusals_all`, `flash_wip_after_reset_dictionary`, `flash_busy_golden`, `flash_power_cut_program`, `flash_engine_reset_header`, `flash_engine_reset_header_window`, `flash_engine_reset_index`; 7 others (`flash_resets_program_dictionary`, `flash_resets_erase_dictionary`, `flash_power_cut_erase`, `flash_engine_reset_store`, `flash_engine_reset_store_window`, `flash_engine_reset_crc`, `flash_engine_reset_crc_window`) were still running, with no failed check, when this record was made | `tb_sim --long` on those tests at fa290d1 |
| Line rate by content, four ports at once | markup 119.3 to 119.6, scripts 119.0 to 119.8, style sheets 118.6 to 119.5, JSON 119.1 to 119.5, under 1 KB 110.8 to 111.6, mix with every response over 100 KB 119.5 to 119.7 MB/s, each above its bar | `rate_*` tests (long set) at aa8262a and 4e2f295 |
| Floors where line rate cannot hold | index hits 77.8 to 78.5 MB/s a port with the hosts waiting on credit; minimum-size jobs hold the frame rate (item 51) | `floor_index_hits`, `floor_minimum_jobs` at aa8262a and 4e2f295 |
| Engine bench seeds of the release | 40 at lazy depth 2 and 10 at depth 1 pass; the fault of finding 45 as before its fix caught on 18 seeds | `make release-engine-seeds`, `make release-engine-fault` at 58c92c2 |
| Control-domain inputs in I/O registers, routed pin paths against their bounds | nine inputs and the flash MISO packed in their IOLOGIC; every routed pin path within its bound on the pin proof, a one-engine image and all four eight-engine seeds (least margin 0.065 ns, board reset to `phy2_rxc` on seed 3) | `make flow-io-proof` at 14bd38b, `flow/pin_paths.py` of 14bd38b on the `make release-pnr` seeds of 981205b |
| Place and route of the eight-engine image with this RTL | all four seeds meet every clock, no hold violation listed: `eng_clk` 96.52, 93.84, 101.38, 98.27 MHz, `tx_clk` 125.91 to 157.75, `ctl_clk` 82.03 to 91.51; 202 of 208 EBR; skew at worst 1.224 ns against 8; shadow 6.023 ns against 11.111; the identity copies differ in entry 0x103 alone; the pin-path check failed on the flash MISO's stale bound row, then passed on all four seeds with the bound table of 14bd38b | `make release-pnr`, `release-skew`, `release-shadow`, `release-bit`, `release-flash` at 981205b (`runs/pnr-full.md`) |
| Held-value clock crossings bounded in the routed delays | every path between two clocks sorted into a listed crossing; 96 held-value buses on each of the four seeds of cb3dede within their bounds, closest 3.976 ns against 16 ns (`report_sync` of port 2, seed 2); the check fails with the `hold_sync` bound cut to 0.5 ns; the pin-path step of the same run failed on seed 1 (`board_rst_n` to three reset synchronizers, 8.165 to 9.011 ns against 8) | `make release-pnr` and `make release-crossings-test` of 0c5bdf8 on the seeds of `make release-pnr` at cb3dede (`runs/crossings.md`) |
| Release tools checked at the start | stops naming rumur on a `PATH` without it | `make release-table-test` in CI |
| Holdout dictionary gain, one more attempt | 4.03% (3.98% before) with the word list built from three template families, the holdout frozen by SHA-256; evaluation 13.19% | `make corpus-runs` at 9e247ec |
| CI | `.ci/run` passes on a clean clone with an empty HOME in 26 min 5 s at ed77b20 beside long top-level runs and in 24 min 25 s at e75b4a4 beside a place-and-route run (65 short tests, and 2 on four engines) | `.ci/run` at ed77b20 and e75b4a4 |

Open for release 1.2: the release run itself from a clean checkout, with
`tb-long` on the present RTL (`release-pnr`, the routed checks,
`gate-smoke`, `tb-xcheck` and coverage of the present RTL are in section
Report and record mends, and seeds 2 and 4 miss a clock each, item 68); the
two long tests that cannot end in simulation time (items 48 and 50); the
control unit's LUT budget (item 2); and the listed misses of items 4 and
16.

## Release 1.1

Release 1.1 is commit c4a3e51: the engines at lazy depth 2 with the rule
of the specification's Decision section (two deferred positions for
dictionary copies, one for window copies; item 42). `make release` ran on
a clean clone of it with an empty `build/` and ended with every check
passed except the two listed misses (`runs/release.md` has the table and
the figures, `runs/depth2.md` the way to the rule and the engine):

| Check | Result at c4a3e51 |
|---|---|
| `release-pnr` | pass: all four seeds meet every clock, no hold violation listed; `eng_clk` 95.73, 91.03, 99.40 and 99.27 MHz against 90 |
| `release-skew`, `release-shadow` | pass on all four seeds (worst 1.217 ns against 8, 5.912 ns against 11.111) |
| `gate-smoke`, `gate-check-test` | pass on the flat eight-engine netlist at depth 2 |
| `tb-long` | 119 of 119, `line_rate` 119.5 to 119.8 MB/s a port |
| `tb-coverage`, `tb-xcheck` | 98.3% of lines; no unknown control output |
| `engine-ooc` | every seed meets at both depths; depth 2 is 1.003 times depth 1 in LUT4 (limit 1.10), with no more EBR or multipliers |
| `dict-ooc`, `dispatch-ooc`, `port-ooc`, `ctl-ooc` | every seed meets |
| `model`, `port-header-check`, `port-equiv-history` | pass |
| `flow-io-cells`, `flow-image-check`, `corpus-wordlist`, `release-flash` | pass |
| `engine-rate` | listed miss, item 4: 1.240 on the mix at both depths, style sheets and JSON above 1.25 |
| `corpus-runs` | listed miss, item 16: holdout gain 3.98%; depth 2 gives fewer command bytes than depth 1 on both parts |

| File | SHA-256 |
|---|---|
| `build/flow/seed1/montero.bit` | 7c57d7888e0831f4301376ea52b1bde52a170fca53eba16cbe3d2447d1b214a1 |
| `build/flow/flash.bin` | 8a51bdf67d8bf965f465e870141a8844071a298dedab1b335b1e501e6a3cd118 |

The hashes were made once; no second clone rebuilt the image. Since
release 1.0 the engine also finds a passed verify result on 10 bits
(item 45), and the engine bench's held-output step and time-out were
corrected (design review findings 50 and 51). Open at release 1.1: the two
listed misses, the consent for the narrowed rule (item 42), the budgets
of item 2 and the assumed board figures of items 17 and 35 to 40.

## Release 1.0

Release 1.0 is commit a6f3a01. `make release` ran on a clean clone of it
with an empty `build/` and ended with every check passed except the two
listed misses (`runs/release.md` has the table and the run):

| Check | Result at a6f3a01 |
|---|---|
| `release-pnr` | pass: all four seeds meet every clock, no hold violation listed |
| `release-skew`, `release-shadow` | pass on all four seeds |
| `gate-smoke`, `gate-check-test` | pass on the flat eight-engine netlist |
| `tb-long` | 119 of 119 |
| `tb-coverage`, `tb-xcheck` | 98.3% of lines; no unknown control output |
| `engine-ooc`, `dict-ooc`, `dispatch-ooc`, `port-ooc`, `ctl-ooc` | every seed meets, engine within its LUT4 budget |
| `model`, `port-header-check`, `port-equiv-history` | pass (`model` after rumur was installed, item 41) |
| `flow-io-cells`, `flow-image-check`, `corpus-wordlist`, `release-flash` | pass |
| `engine-rate` | listed miss, item 4 |
| `corpus-runs` | listed miss, item 16 |

The released bitstream is the committed seed 1, packed with `ecppack
--compress`, and the flash image holds it in both the update and the
golden slot (`make release-flash`):

| File | SHA-256 |
|---|---|
| `build/flow/seed1/montero.bit` | 0a332bda6e165a3a39ffaf80fec47edd7c76ea221d2437f98b8cea69848060f5 |
| `build/flow/flash.bin` | d2257f9afb4531fe17bdfb7a8c74c2fdf4a9d9c3451ffe44133c6fcd6ae64ac6 |

A second clean clone of a6f3a01 built the flow image, seed 1 and the flash
image again and gave the same netlist, report, bitstream and flash image.
The other seeds and checks were run once. Open at release 1.0: the two
listed misses, the budgets of item 2 and the assumed board figures of
items 17 and 35 to 40.

## Status

Each figure below names the commit and the make target that produced it.
The full-size figures come from `make release` at c4a3e51, the release
1.1 commit (`runs/release.md`), and release 1.0 keeps its own figures in
its section above; the others name their own commit. The RTL on the main
branch has changed since c4a3e51 (section Release 1.2 work), so the
full-size figures of release 1.1 do not yet describe it. The run
records in `runs/` name the commit of each run. The place and route, the
gate-level smoke test, the four-state run and the coverage of the present
RTL are in section Report and record mends (6931811 and 39b2095).

### Met

| Target | Figure | Run |
|---|---|---|
| Eight engines as the tested top level | `montero_top` has `ENGINES` = 8; CI lints, simulates and synthesizes that build | `make -j8 test` |
| No register-to-register path across two unit boundaries | none on the eight-engine netlist but the 9 listed classes of the board reset and PLL lock into the reset synchronizers that take the card reset, the MDIO pad and the flash clock | `make flow-boundaries` in the CI run of c3aa185, `doc/timing.rst` |
| Unit outputs leave flip-flops | every output of the dispatcher (20 of 20, 9 before), of `port_core` (401 bits) and of the engine (537 bits); `tok_ready` from a flip-flop (design review finding 30) | `make dispatch-outputs`, `make port-boundary`, `make engine-ooc` |
| Expansion bound on every job | 0 failures on the evaluation, holdout, incompressible and adversarial corpora; seen to fail with the copy rule loosened | `make corpus-runs`, `make corpus-ci` (previous landing) |
| Dictionary gain on responses under 4 KB, evaluation part (at least 10%) | 14.41% smaller command stream | `make corpus-runs`, `runs/model-compression.md` (previous landing) |
| Job protocol model-checked before the dispatcher RTL | six protocol configurations and the job-table pipeline with two entries per engine and the registered `job_idle` pass (2,657,773 states); the 13 loosened rules and the new `IDLE_COPY_ONLY` each fail | `make model` on the models of 8e5110b |
| RTL byte-exact with the model | engine at lazy depth 1 and 2 (22 directed depth-2 jobs, six seeds), eight engines on the corpus at both depths, dictionary at 1, 2 and 8 engines, dispatcher with real engines and every job of the short and long top-level sets at depth 2 | `make engine-test`, `make engine-rate`, `make dict-test`, `make dispatch-engine-test`, `make tb-short` (CI at c4a3e51), `make tb-long` at c4a3e51 |
| Lazy depth 2, each engine at most a tenth larger | depth 2 is 2,964 LUT4 against 2,955 at depth 1 (1.003), 7 EBR and 6 multipliers at both; the rule is narrowed for window copies (item 42) | `make engine-ooc` at c4a3e51 |
| Binding fair between lanes | a lane waits for at most 7 binds of other lanes, an empty engine is bound first | `make dispatch-test` |
| Every port has a pin and an I/O standard, no bank mixes 2.5 V and 3.3 V | 80 of 205 I/O placed; every broken input rejected | `make flow-test` |
| PLL settings | every output exact, VCO and PFD in range | `make flow-pll` |
| Full-size place and route on the real pins, sign-off rule | all four seeds meet every clock with no hold violation listed: `eng_clk` 91.03 to 99.40 MHz against 90 (committed seed 1 95.73), `tx_clk` 135.15 to 158.86 against 125, `ctl_clk` 86.28 to 107.82 against 50, receive clocks 133.92 to 169.43 against 125 (item 1) | `make release-pnr` at c4a3e51, `runs/release.md` |
| Routed skew of the Gray-coded buses | 34 buses on each of the four seeds, worst 1.217 ns against 8 ns | `make release-skew` at c4a3e51 |
| Engine counter shadow timed in the routed image | 64 inputs, worst arrival 5.912 ns against 11.111 ns on the four seeds | `make release-shadow` at c4a3e51 |
| Every unit alone out of context, a third above its clocks, seeds 1 to 4 | every seed met for the engine at lazy depth 1 and 2 (worst 129.08 and 126.55 MHz, 2,955 and 2,964 LUT4 against 3,000), the dictionary (worst 138.3), the dispatcher (130.07), the port (`rx_clk` 180.02, `tx_clk` 189.32, `eng_clk` 129.45) and the control unit with the statistics (`ctl_clk` 106.1, `eng_clk` 154.5) | `make engine-ooc`, `dict-ooc`, `dispatch-ooc`, `port-ooc`, `ctl-ooc` at c4a3e51 |
| Loader rejects a verify list outside the format | own status in `LOAD_STATUS`, golden image used | `make ctl-test`, `make model-test` |
| Each clock domain reset alone in mid-traffic, units released a cycle apart | `engine_reset`, `port_disable`, `transmit_reset`, `board_reset` pass on eight engines, with 79 variants of one unit's reset a cycle late or early | `make tb-short` and `make tb-long` at c4a3e51 |
| Engine, arbiter and crossbar, loader LUT budgets | eight engines at lazy depth 2 23,656 (24,000); crossbar 1,464 (2,000) and loader 629 (800) at fd41dca | `make flow-synth` at c4a3e51 (in `make release`) and fd41dca, `runs/synth-full.md` |
| Four ports at line rate, eight engines, full length | engines at lazy depth 2: `line_rate` 119.8, 119.7, 119.6, 119.5 MB/s (bars 117.4 to 117.7); `line_rate_random`, `unequal_load`, `rxc_lost_full_load`, `reload` and every other test of the long set pass, 119 of 119 | `make tb-long` at c4a3e51 |
| Line rate by content, four ports at once | markup, scripts, style sheets, JSON, responses under 1 KB and the mix with every response over 100 KB each hold every port at its bar (118.6 to 119.8 MB/s, 110.8 to 111.6 under 1 KB) with no dropped frame | `rate_` tests of `tb_sim --long` at 4e2f295 and aa8262a (`doc/testbench.rst`) |
| Reload never stops binding (design review finding 53) | ports 1 to 3 at 119.4 to 119.5 MB/s over a reload while port 0 trickles a job, which the 2 ms drain deadline ends with status 0x05; every job matches the image of its bind | `reload_trickle` of `tb_sim --long` at 4e2f295 |
| Gate-level smoke test on the flat eight-engine netlist that is placed | `smoke` passes at lazy depth 2: boot with the full test dictionary (4,095 s), register path, one job a port equal to the model; `make gate-check-test` sees it fail on the netlist with one faulty LUT | `make gate-smoke` and `make gate-check-test` at c4a3e51 |
| Four-state run shows no unknown control output after reset | pass, 19,999 samples in the 20 µs after reset | `make tb-xcheck` at c4a3e51 |
| Top-level testbench line coverage (90%) | 98.3% of RTL lines (3,357 of 3,414) on the short set, eight-engine build at lazy depth 2 | `make tb-coverage` at c4a3e51 |
| CI within about 20 minutes on a clean clone with an empty HOME | `make -j8 test` passes in 23 min 28 s at d168015 on a quiet machine and in 33 min 5 s at c4a3e51 beside the release run (55 of 55 short tests at lazy depth 2 in both), in 19 min 51 s at 9f8aa95 beside other runs and 21 min 36 s at 2a29848 on a quiet machine (55 of 55 short tests, every drawn planted fault caught), 18 min 49 s at 6172c63 beside a gate-level run, 23 min 50 s at 94c36ca and 19 min 49 s at 1c77763 beside place-and-route runs, and in 11 min 53 s at 0bd2972 on a quieter machine; `tb-short` 30 of 30, `flow-boundaries` clean (38 listed classes), every drawn planted fault caught | `.ci/run` at d168015, c4a3e51, 9f8aa95, 2a29848, 6172c63, 94c36ca, 1c77763 and 0bd2972 |

### Open

The engine misses its rate of 1.25 cycles per byte on style sheets and
JSON at both depths (item 4), and the dictionary gain misses the 10% bar
on the holdout corpus (item 16); `make release` lists both. The depth-2
rule defers over two positions for dictionary copies and one for window
copies, which needs the consent of the requirements' owner (item 42). The
whole design is over its LUT and EBR budgets in several units (item 2),
and the board-facing figures of the hand-off are assumed (items 17 and 35
to 40). Release 1.2 has not been made: the long set and `make release`
have not run on the present RTL, and two long tests cannot end in
simulation time (items 48 and 50). Place and route of the present RTL reports all four seeds: seeds 1 and 3
meet every clock, which meets the sign-off rule, and seeds 2 and 4 each
miss one clock (item 68).

## Known issues

Each entry is a missed target, a failing test, a part not built yet or a
weakness, with its reason.

Timing and resources

1. `make release-pnr` at c4a3e51, the release 1.1 commit, meets every
   clock on all four seeds with no hold violation listed (`eng_clk` 95.73,
   91.03, 99.40 and 99.27 MHz against 90, `tx_clk` 158.86, 149.57, 137.16
   and 135.15 against 125), as it did at a6f3a01 (`eng_clk` 95.65 to
   103.37). At fd41dca seeds 3 and 4 missed `eng_clk` (88.11 and 88.93 MHz)
   and seed 4 `tx_clk` (116.39). The three recorded causes were taken out
   at their source: the engine reads its index copy a stage earlier and
   registers the entry (a76ae18), the framer's room, patch and push
   decisions use sums of registers and flags registered per token kind
   (c508bb8, 31ac058), and the transmit FIFO reads its block RAM through
   the EBR's own output register while the transmit MAC picks the header
   byte in two registered steps (7647f10). The margin on `eng_clk` is 1.1%
   on seed 2 of c4a3e51, so a larger engine can lose it. The
   placement picture `runs/placement.png` is seed 1 of 8997f7b, the RTL with the reset, lane and address mends and the causes of seed 3's misses taken out (`runs/pnr-full.md`). Routing uses router1, because router2
   climbs after its best iteration on this image (`runs/pnr-full.md`,
   `runs/release.md`).
2. Synthesis figures (`make flow-synth` at fd41dca): the whole design is
   62,230 LUT4, 51,454 flip-flops and 201 EBR against about 48,300 LUTs and
   152 EBR; the flat image of fd41dca that is placed is 60,861 LUT4 and
   fills 80% of the logic cells after packing (66,940 of 83,640). Over
   budget: the four verifiers 15,311 against 6,000 (LUT RAM match tables
   and pending queues, the rotation and compare, the suffix window shift
   and the choice of the returning slice, per `doc/dictionary.rst`), the
   four ports 11,724 against 10,000 (two lane pipelines a port, eight
   32-bit counters, two CRC-32 units, `doc/port.rst`), the dispatcher 4,022
   against 2,500 (framers' header and gap reports, counters, lane and
   engine selects, `doc/dispatcher.rst`), the store and index copies 2,742
   against 1,500 (lane row selection, row adders, base tables), and the
   control unit with its statistics 2,805 against 1,500, because picking
   one of 96 counters of 32 bits takes at least 1,536 LUT4. The engines
   (23,233 against 24,000, and 23,656 at lazy depth 2 at c4a3e51), the crossbar (1,464 against 2,000) and the
   loader and installer (629 against 800) are within budget. The
   dictionary uses 105 EBR against 80, because each engine has its own
   index copy since 9f394da (16 EBR more) and each copy is five EBR of
   4,096 entries since fd41dca (8 more), and the ports 40 against 16, which
   8 KB lanes cannot meet; the device has 7 EBR left, and the engine at
   lazy depth 2 needs no more than at depth 1. `runs/synth-full.md` has the
   per-unit table. The flash window takes the control unit with its
   statistics to 3,253 LUT4 and the whole control unit, loader and
   installer included, to 4,001 against 2,300 (`make ctl-synth` at
   662ac1b), and its page buffer takes one more EBR (202 of 208, `make
   flow-synth` at e61d224).
3. The one-engine image of commit 692cd10 met every clock on seed 1, but
   its netlist had the `-cmp2softlogic` fault (item 11), and its seed 2
   placement did not route with router1 (1,939 arcs left after 286,000
   iterations) or router2 (about 900 overused wires after 41 iterations).
4. The engine costs 1.240 cycles per byte on the evaluation mix at both
   lazy depths (`make engine-rate` at c4a3e51), inside the bar of 1.25,
   but 1.287 and 1.288 on style sheets, 1.270 on JSON and 1.356 and 1.357
   on responses under 1 KB at depths 1 and 2. The depth-2 rule of release
   1.0 cost 1.334 on the mix (a6f3a01). The decision stage is the limit. A
   lane that hands its next job to a second engine was not built. The ring
   of verify tags (c495d29) adds up to 0.002: 1.241 on the mix at both
   depths, 1.289 and 1.290 on style sheets, 1.271 and 1.272 on JSON and
   1.357 on responses under 1 KB (`doc/engine.rst`). With the word list of
   9e247ec as well, the merged tree gives 1.245 on the mix, 1.295 on style
   sheets, 1.275 on JSON and 1.365 on responses under 1 KB at both depths
   (`make engine-rate` at e1ca91f). The top level nevertheless holds line
   rate on every kind alone (`rate_*` tests, section Release 1.2 work),
   because eight engines at 90 MHz need at most about 1.5 cycles per byte.
5. `make engine-ooc` checks the engine in LUT4 with the hierarchy kept,
   the measure of the per-unit synthesis table, and passes at c4a3e51:
   2,955 LUT4 against 3,000 at lazy depth 1 and 2,964 at depth 2, 1.003
   times depth 1 against the limit of 1.10 (the check fails at 0.9), every
   seed above 120 MHz (worst 129.08 and 126.55 MHz), 7 EBR. The packed
   figure is printed beside it as information: 3,245 and 3,248 logic
   cells, over 3,000 at both depths. Depth 2 has 36 LUT4 left under 3,000,
   and the eight engines take 23,656 of 24,000 in `make flow-synth` at
   c4a3e51. The
   port out of context (`make port-ooc` at a6f3a01) reaches 189.32 MHz on
   `tx_clk` at worst against 167, since the transmit FIFO's block RAM
   output ends in its own output register. A seed of `make dict-ooc` stops
   after an hour and fails (`DICT_OOC_TIMEOUT`), because at 9f394da the
   static placer did not converge on three seeds with index copies of
   1,024 × 18; why was not found.
6. Hold is a count: nextpnr 0.11.1 prints no hold slack, and
   `make flow-timing` and `flow/release_pnr.py` report the hold violations
   it lists. On all four seeds of c4a3e51 (and of a6f3a01, fd41dca,
   9f394da and f77378e) it lists none; no hold margin is known.
7. The routed skew of the Gray-coded buses (`make release-skew`) is
   within bounds on all four seeds of c4a3e51: 34 buses, worst 1.032,
   1.198, 0.938 and 1.217 ns against 8 ns, every worst one a port's
   `consumed_word_sync`, `record_taken_sync` or `started_sync`. The bound rests on nextpnr's
   delays, which model no on-chip variation.
8. The dispatcher's `tok_ready` is a flip-flop that relies on the port
   offering no reset, cut or skip token in the cycle after an entry with
   `tok_eof` low; `tb_top` asserts it (seen to fire on a planted fault).
   A lane loses one cycle after each frame and each skip. At the port,
   `tok_ready` passes one LUT before a register. The port's receive clock
   has 4.3% of margin on seed 4 out of context at 5d32fed (`doc/port.rst`).
9. The dictionary's verify latency is 21 cycles, and its `vq_ready` rises
   in the third cycle after an engine reset. Because `vq_ready` depends on
   no input of the other engine of a pair, an engine without the turn is
   refused for a cycle after a request taken while the other engine was
   ready but idle, which raises the evaluation mix from 1.235 to 1.240
   cycles per byte in `make engine-rate`.

Verification

10. The line-rate bar for responses under 1 KB is taken as 98.1% of what
    their own frames allow on the line (`doc/testbench.rst`). `line_rate`
    leaves out the eight responses over 100 KB. `make tb-long` passes 40
    of 40 at 9f394da and at fd41dca, and 119 of 119 at a6f3a01 and at
    c4a3e51.
11. Yosys 0.69's `-cmp2softlogic` maps a comparison whose constant is the
    left operand with the equal case inverted (`doc/testbench.rst`). The
    gate-level smoke test found it on the one-engine netlist of a848971,
    and every netlist before 5f3e5b3 has it. The flow leaves the option
    out since 5f3e5b3, at about 2,400 LUT4.
12. The gate-level smoke test runs on the flat eight-engine netlist that
    is placed and becomes the bitstream (`make gate-smoke`, four threads):
    it boots with the full test dictionary image (3,488 words, hashed
    index, transform table and verify list, nothing left out), reads a
    register and sends one job a port, each compared with the model. It
    passes at fd41dca, at a6f3a01 (boot 3,614 s) and at c4a3e51 (lazy depth
    2, boot 4,095 s), in `make release`,
    and `make gate-check-test` sees it fail on the same netlist with one
    LUT of engine 0's frame buffer write data held at 1 (two failed
    checks at a6f3a01 and 88 at c4a3e51, the first a job of port 1
    without its end command).
    The run has no delays and two states, and shares the `sim/ecp5`
    models with the RTL testbench, so it checks synthesis, not timing. It
    sends one job a port and covers no reset, reload or error case. The
    one-engine netlist found the `-cmp2softlogic` fault (item 11), a
    `no_rw_check` memory (item 13) and an unmodelled DP16KD mode, which
    the model now stops on (`runs/tb.md`).
13. The engine's head table bank reads the entry that its own write
    replaces, and as a block RAM marked `(* no_rw_check *)` it left the
    write mode to Yosys, although only read-before-write gives that entry.
    This is the memory behind job `short33` of the engine's unit
    testbench: with that read random, or the bank in `NORMAL` or
    `WRITETHROUGH` mode, seed 1 fails there, and in `READBEFOREWRITE`,
    which Yosys happened to choose, it passes. The bank instantiates DP16KD
    in that mode since d843eda. The position queue's low bits, a
    `no_rw_check` block RAM that failed the engine's netlist at gate level,
    are LUT RAM since b1aec05. The DP16KD model of `sim/ecp5` now gives an
    undefined word for a collision of its ports and for read-before-write
    below x9. Left open: the window lanes are read where they are written
    (474 collisions in seed 1 of the engine's testbench) and the value is
    shown unused by simulation only; the frame buffer has no collision
    check of its own; the model sees a collision only when both clock
    edges fall in one simulation time step; `make gate-smoke` passes with the new
    model at a6f3a01 (`runs/memory-collisions.md`, `runs/release.md`).
14. A register access in the first cycle after a reset ends is exact at
    the top level for the board reset and a port's receive reset. After an
    engine or transmit reset it is exact only in `make ctl-test`,
    `make dispatch-test` and `make port-test`.
15. The Murphi models are cut down to finish in five minutes each (no run
    combines a lost frame with a clock loss, an engine reset or a reload,
    offsets and generations do not wrap, crossings are atomic). The
    job-table model has no lanes, ports or lane events (design review
    finding 31).
16. The dictionary gain on responses under 4 KB is 13.19% on the evaluation
    part and 4.03% on the holdout part at lazy depth 2 (13.08% and 4.02% at
    depth 1), whose templates and vocabulary the word list never saw (`make
    corpus-runs` at 9e247ec). Since 9e247ec the word list is built from
    three template families; the two added families moved the holdout
    figure by 0.05 points (3.98% before, 14.55% on the evaluation part),
    because 40% of the holdout's literal bytes are tokens that no training
    file holds (`make corpus-literal`, `runs/model-compression.md`). The
    holdout, frozen by the SHA-256 of its files, misses the 10% bar at both
    depths; `make corpus-runs` fails on it, and `make corpus-ci` prints it
    without failing.
17. The ECP5 sysIO setup and hold figures in `doc/timing.rst` could not be
    checked against the data sheet. The RGMII transmit margin is 0.23 ns on
    those figures.
18. The engine's stall counters do not count extension or pull cycles of
    the decision, so the `ENG_STALL_*` registers understate the decision's
    share.
19. `flow/synth.py` runs the whole-design synthesis in one Yosys process
    that leaves by `os._exit`, because Yosys 0.69 crashes on exit after a
    Python script; a failing pass still exits non-zero first. CI meets its
    aim of 20 minutes since 0417bbb, which starts the testbench build and
    the synthesis first and builds the testbench on eight jobs.

Design weaknesses

20. Port limits on clock loss: a lane-reset record still waiting when RXC
    stops is dropped, and so is a skip of discarded frames that has not yet
    been written into the lane buffer, whose jobs the new generation then
    fails without a gap report. After a clock loss the feed
    reads the writer's waiting commit across the clock boundary, which is
    still by protocol.
21. The clock monitor checks that RXC toggles, not its frequency.
22. Each domain's counter shadow has no reset and keeps its last capture.
    The engine domain's shadow ORs eleven registered group words from
    units across the die in one `eng_clk` cycle. In the routed image of
    c4a3e51 its 64 inputs arrive at worst 5.912, 5.334, 5.045 and 5.119 ns
    after the clock on seeds 1 to 4, against 11.111 ns (`make
    release-shadow`; 5.089 to 5.963 ns at a6f3a01). The counter select is quasi-static between clocks
    (held from before a request to its acknowledge), shown by a simulation
    check only. If a source clock stops between the capture and the
    shadow's load and returns during a later read of the same domain, that
    read can return the earlier counter; this is not simulated. The units of one clock
    domain each synchronize their own reset, so two units may leave reset
    one cycle apart. The reset tests run with each unit's synchronizers a
    cycle late against the others and a cycle early, through a delay that
    only the top-level testbench build puts in `reset_sync`
    (`doc/testbench.rst`); the 25 variants of `make tb-short` and all 79 in
    `make tb-long` pass at a6f3a01. Not simulated: a port's synchronizers
    skewed against each other other than in the seeded random variants,
    two units two or more cycles apart, port disable with a unit early
    (it releases one synchronizer), and skew on the gate-level netlist,
    which has no hook.
23. The decoder accepts valid encodings that the engine would not emit, so
    byte comparison, not decoding, is what holds the RTL to the model.
24. TX_ER is held low and never asserted.
25. Planted faults 2, 4, 6, 10 and 14 are equivalent and stay listed
    (`runs/mutants.md`).
26. The receive MAC compares the destination with a copy of `PORT_MAC`
    taken at the frame start (9f394da), so a write of `PORT_MAC_HI` or
    `PORT_MAC_LO` applies to every frame that starts 0.3 µs or more after
    its last rising SCK edge, while an earlier frame may see either address
    (`doc/interface.rst`). Until 9f394da no test
    sent a frame to another address; the port test `destination` does
    now, and catches the planted fault that skips the last byte.

27. The flat image lets Yosys merge equal registers of different units.
    The synchronizers carry `keep` and `make flow-image-check` guards
    them, and the install writes of the slices, index copies and verifiers
    now have kept copies (`make dict-copies`), as have the verifiers'
    match-table tokens and the dictionary's local resets since 8300e4f.
    Other equal registers may still merge across units: on seed 1 of
    1780e56 `flow/long_nets.py` listed 32 nets of the engines' `job_idle`
    copies that reach another engine (331 tiles) and a few install-write
    nets of the store and index copies; on seed 1 of 9f394da it lists 8
    such nets, 61 tiles in all (the store slices' base and store write
    flags, 4 push nets of the engines' result queues). The eight-engine gate-level
    smoke test runs on the flat image that is placed, with its merged
    registers and hand-placed slice multiplexers, and passes at fd41dca
    and a6f3a01 (item 12); it sends one job a port, so a merge that
    matters only under other traffic would not show.
28. The lane feeds' tokens reach the dispatcher's `tok_ready` through three
    or four LUTs. A register at the dispatcher end would need the port to
    promise two cycles without a reset, cut or skip token after an entry,
    which it does not (`doc/timing.rst`).
29. The transmit FIFO counts frames in 10 bits, which holds because every
    frame that the dispatcher queues carries the 16-byte output header.
30. Planted faults `dict_valid_ignored` and `bind_after_bind` of
    `make dispatch-mutants` are caught on their second and fourth seed,
    where they were caught on the first; `input_not_gated` is caught on the
    first again since 04806a6.
31. The engine's resolver take (175 flip-flops) and the decision's slot
    shift (109 at both lazy depths) are enables built in logic, without
    register copies (`make engine-fanout` at c68b35e).
32. Signals that carry no meaning outside their valid now hold other
    values there: the dispatcher's `in_data` and `in_end` follow the source
    lane's queue while `in_valid` is low, and the verifier's result fields
    other than `vr_valid` hold the word of slice 0 in a cycle without a
    result. `make tb-xcheck` passes on them at 9f394da and fd41dca.
33. The transmit MAC's header multiplexer of 5d32fed was shown equal to
    that of e8330d3 by a bounded check of 70 cycles at its outputs, not a
    full proof (`make port-equiv-history`), and the header and stamp bytes
    of the present transmit MAC are checked against the frame fields and
    reports over two frames from reset, bounded too (`make
    port-header-check`). Both pass at a6f3a01.
34. A verifier's pending slot is written three cycles after its read at
    the earliest, which the queue bound of 16 keeps; a simulation check
    stops the run if a slot is written in the cycle of its read (seen with
    the bound raised to 17).

Hand-off and board

35. The board-controller SPI inputs, both MDIO lines and the PHY interrupts
    are taken into input registers in their I/O cells since 89477d5, as the
    first flop of their synchronizers, and the flash MISO since e61d224.
    `make release-pnr` holds every routed pin path of every seed to its
    bound in `doc/timing.rst` and confirms each input register in its
    IOLOGIC; the pin proof at 14bd38b, seed 1 of a one-engine image of
    89477d5 and the four eight-engine seeds of 981205b pass, the last
    checked with the bound table of 14bd38b without a new place and route.
    Because an input register must be its pad's only load, MISO of the
    board-controller SPI is released 20 to 60 ns after CS_N rises instead
    of at once. The input register's setup and hold (up to 1 ns each) are
    assumed, and the CS_N set-up margin of 7 ns and the flash MISO hold
    margin of 0 ns rest on them.
    nextpnr does not report the pad buffers, USRMCLK, the paths into the
    I/O cells or clock insertion delay, which the budgets assume.
36. `BITSTREAM` tells the update copy (0x4D425301) from the golden copy
    (0x4D425302), but the golden copy and its spare copy at 0xC40000 read
    the same. A golden bitstream from before release 1.2 has no identity
    block, so `check_flash.py` refuses it and the first release 1.2 flash
    image must carry a release 1.2 golden bitstream.
37. The flash is written in service through the flash window. The first
    programming, before any image runs, still goes over JTAG or a board
    programmer. A window access that is ignored while the window is busy
    (a `FLASH_DATA` or `FLASH_ADDR` write) still returns access status 0x00,
    because the access status has two bits and all four values are used;
    the board controller reads `FLASH_STATUS` bit 0 before it fills the
    buffer (design review finding 66).
38. ecpmulti writes each bitstream without compression (2,393,895 bytes of
    the 4 MB slot for the eight-engine image at 827ea3e), and the device
    reads that length at every configuration.
39. `make release-program` writes the test dictionary image into both
    slots unless other images are named, and checks each slot's magic,
    length field and CRC-32. No production dictionary image is in the
    repository, so no release run checks the programming file that a
    board receives.
40. The oscillator's accuracy and jitter are not stated. `tx_clk` is five
    times the oscillator, so the transmit line rate carries its error, and
    the jitter that PLL1 passes to `eng_clk` is not analysed.
41. The release run (`make release`) does not install its tools. It
    checks them at its start and stops naming the missing ones
    (`make release-table-test` sees it stop on a `PATH` without rumur);
    at a6f3a01, before that check, `make model` failed on a machine
    without rumur (`runs/release.md`).

Release 1.1

42. The depth-2 rule weighs only the dictionary option at *c* + 2, so it
    defers over two positions for dictionary copies and over one for
    window copies, and with the dictionary off it gives exactly the
    commands of depth 1. The requirements ask for two deferred positions.
    The rule that weighs every option at *c* + 2 gave 0.06% and 0.15% more
    command bytes than depth 1 and cost 1.334 cycles per byte
    (`runs/depth2.md`). The narrowing needs the consent of the
    requirements' owner, which is not recorded.
43. Depth 2 saves little: 0.04% (evaluation) and 0.01% (holdout) of the
    command bytes of depth 1 in total (`make corpus-runs` at cf75886),
    while 137 and 85 of the 1,008 responses of each part grow (per-response
    `mbr-stats` at bd4b1a0).
44. Resolved since 6fe0e38: `BUILD` (0x0050) gives the engine count and
    the lazy depth; `ID` still reads 0x4D420001 at both depths.
45. The engine matches a verify result by its place in its own request
    order, with tags from a ring of 32 outstanding requests, so a late
    result no longer stops it (`doc/engine.rst`). This rests on the
    dictionary returning each engine's results in request order, which
    follows from its structure (one queue per verifier in the crossbar, slices
    that read in fixed time, the verifier's pending ring). No formal proof
    covers that order: a simulation assertion in the engine compares every
    returned `vr_pos` with the request that is due, in `engine-test`,
    `engine-rate` and the top-level testbench. `vr_pos` still crosses from
    every verifier, although the engine reads it only in that assertion.
    Release 1.0 (a6f3a01) found a passed result on 8 bits of its position and
    release 1.1 (c4a3e51) on 10 bits, which hold for round trips up to about
    60 and 440 cycles, so their engines can stop when a result comes back
    later than that after a long copy (design review finding 50).
46. `make engine-test` runs the engine bench on six seeds (1, 2 and 9 at
    depth 1, 3, 4 and 14 at depth 2), and `make release` on seeds 1 to 10
    at depth 1 and 1 to 40 at depth 2 (`make release-engine-seeds`, all
    pass at 58c92c2). The fault of design review finding 45 as the review
    planted it at bd4b1a0, the extension start gated by `decide` alone,
    no longer changes any output. At 58c92c2 its condition (a known
    decision held back by the full token queue while an extension is
    wanted) arises on seeds 21, 24, 35 and 36 of the forty, and every
    seed passes, because since d6e9f0e nothing is decided in the cycle
    in which a length is written and the slots do not shift while an
    extension runs, so the early extension ends before the decision it
    waits for. The fault is equivalent there (a scratch copy that prints
    the condition, not committed). `make release-engine-fault` plants the
    decision stage as it was before the fix (that gate and the decision
    in the cycle a length is written), which the assertion on a completion
    meeting a shift catches on 18 of the 40 seeds at depth 2 (2, 3, 12, 14,
    19 to 22, 24 to 26, 28, 29, 33 and 35 to 38) and on none at depth 1.
    Seeds 3 and 14 of `make engine-test` catch it too.

Release 1.2 flash window tests

47. `credit_edge` and `tb_credit_word_rounding` run only on a four-engine
    build (`make tb-fewer`, part of CI). They need the next job of a lane
    to wait in its buffer while the host fills the lane to its limit. A
    reload stopped binding until release 1.1, and now never does, so the
    tests hold one job open on each of the other seven lanes, which holds
    every engine only on builds with seven engines or fewer. The credit
    arithmetic at the limit is therefore not shown on the shipped
    eight-engine build.
48. `flash_update_slot_full` (long set) erases, programs and reads back the
    whole 4 MB update bitstream slot through the window, about 16 s of
    simulated time at 10 MHz on the board-controller SPI. At the 0.04 ms a
    second that the eight-engine card simulates, it would need days and
    times out in `make tb-long`. It has not been run to its end.
49. The tie-break of a go and the start of a load in the same `ctl_clk`
    cycle is not exercised at the top level, because the board-controller
    SPI cannot place a write on a chosen cycle.

Release 1.2 rate and reload tests

50. The long `update_in_service`, which writes the update dictionary slot
    through the flash window with every port at line rate and then
    reloads, has not been run to its end. The write and read-back take
    about 0.6 s of card time, about 4.5 hours of simulation; a run at
    4e2f295 was stopped after 64 of 575 pages with no failed check. Its
    short version writes the slot in the flash model and stops once the
    drain has ended, so the install of the new image under traffic is
    shown only by the long `reload_trickle` (`doc/testbench.rst`).
    `make tb-long` in a release run needs a time limit above 4.5 hours for
    it, or it must be cut down; this is open.
51. Jobs in minimum-size frames hold the line's frame rate (1.49 million
    jobs a second a port, `floor_minimum_jobs` at 4e2f295), so the credits
    never slow the hosts on them and the floor for that case of design
    review finding 56 was not shown. The floor on input whose every
    position passes the index check is 77.8 to 78.5 MB/s a port with the
    testbench image and 74.8 MB/s with the corpus image (`make
    engine-rate` at 277df59).

Release 1.2 weaknesses found on the way

52. The owner select of the flash pins is combinational, so the loader's
    flash clock reaches USRMCLK through it; `flow/boundaries.txt` allows
    that one path class with its reason.
53. A drain also waits for an engine that holds output frames of an older,
    ended job, bounded by one job's output or until a transmit reset ends
    (`doc/dispatcher.rst`). With `DRAIN_TIMEOUT` and `JOB_TIMEOUT` both 0 a
    stopped host holds the drain until it resets its lane, and every window
    go is refused with reason 3 meanwhile; an engine reset recovers
    (design review finding 63).
54. An engine or card reset during a window erase stops credit on all four
    ports until the erase ends, at most twice `FLASH_BUSY_LIMIT` (6 s) with
    a flash that stays busy (design review finding 62).
55. Checks not yet seen to fail on a planted fault: the new dispatcher bench
    case with `DRAIN_TIMEOUT` 0 (every obvious fault is caught earlier),
    the check that a restarted load reads past byte 256 in
    `flash_engine_reset_header_window_off`, and the reset values of
    `FLASH_ADDR` and the go result (no planted fault).
56. The Murphi models leave out a receive loss together with the drain
    deadline, lane 1's job in the reload-with-engine-reset run and the
    second start marker of a load that goes on to the golden image
    (`doc/protocol_model.rst`).
57. CI takes about 25 minutes (26 min 5 s at ed77b20, 24 min 25 s at
    e75b4a4, 24 min 34 s at 0e39341, 25 min 23 s at a9b81d3 and 25 min 26 s
    at c3aa185, each beside other runs, and 22 min 26 s at d141b63), above its aim
    of 20, because the boot with a dictionary simulates a 47 ms load.
58. The board reset's bound in `doc/timing.rst` is the spread of its
    arrivals at the reset synchronizers of each clock, at most one period,
    which is the skew that the reset tests cover. Every arrival within one
    period, the bound before fb89697, missed by 1.011 ns on seed 1 of
    cb3dede and by 1.303 ns on seed 1 of fb89697 (9.303 ns to a `tx_clk`
    synchronizer); the spread there is 6.282 ns against 8. Since 8997f7b
    the pin reaches one synchronizer of each of `eng_clk` and `tx_clk`, so
    the spread on those clocks is that of one chain's two flops (at most
    2.431 ns on seeds 1 to 3), and the release of every other synchronizer
    of the clock is a timed path from it. No test holds synchronizers of one
    domain two cycles apart.
59. A load that ends after a newer request still pulses `load_done`, so
    `IRQ_STATUS` bit 4 is set while `STATUS` bits 1 to 0 read 0 for the
    requested load (`doc/control.rst`). The load registers clear two
    `ctl_clk` cycles after the reload pulse, which no register read can
    see and no test measures.
60. Code written twice (`duplicates --change --base 444ea43` for the
    release 1.2 work, `--base cb3dede` for the mends): the two new template
    families of `tests/cases/gen_corpus.py` repeat the first family's page
    and emit blocks (12 runs), `flow/release_identity_test.sh` repeats the
    accept and reject helpers of `flow/check_test.sh`, the asynchronous and
    synchronous reset branches of `hold_sync`, `sync_bit`, `gray_sync`,
    `ctl_hold_crossing` and `stat_snapshot` repeat their register bodies,
    because a sensitivity list cannot be a parameter, and
    `sim/tb/tests_generation.cpp` and `sim/tb/tests_lanes.cpp` copy helpers
    of `sim/tb/tests.cpp`. The report and netlist loading of the routed
    checks is shared in `flow/routed.py`.
61. The host address bound of `doc/interface.rst` (66 ns and 42 ns) rests on
    the route of `host_sync`'s request, from its `rx_clk` flop to the first
    synchronizer flop, staying under 8 ns with its clock-to-output. The
    crossing check takes that request as a synchronizer bit and does not
    bound it, and the port unit test that measures the window has no route
    delays. The address copy adds 145 flip-flops and 28 LUT4 a port; the
    four ports are 11,668 LUT4 equivalents (`make port-synth` at 30d2a0b)
    against 10,000 (item 2), and 12,944 with the skip markers and the
    transmit-side cuts at fda85f5, and the lowest `tx_clk` of `make port-ooc`
    fell from 189.32 to 171.94 MHz.
62. Since the synchronous resets: the control unit's copies of the MAC
    address and its statistics handshake in each receive domain take
    `rx_rst` synchronously, card reset and clock loss included; a reset
    request must be held for two periods of the receiving clock, which the
    `CONTROL` bits are by far but nothing checks; units of one domain can
    enter reset a cycle apart, and the transmit FIFO's write side accepts
    for up to four `eng_clk` edges after `tx_rst` (three before the port's
    copy of `tx_rst` of 8997f7b) and then drops that frame
    whole; the dispatcher bench offers no token during an engine reset, so
    it cannot see that `tok_ready` and `out_ready` now fall with the reset,
    and its planted fault `ready_in_reset` is now equivalent and listed to
    survive. `make flow-synth` grew by 780 LUT4 (1.2%), mostly in the
    synchronizers and `tx_fifo`.
63. A receive clock loss still asserts its reset asynchronously. If RXC
    returns during that assertion, the hazard of finding 72 remains between
    the lane writer's `lost_rst` registers and those under the card reset
    alone. `make flow-resets` checks the roots of every asynchronous reset,
    not the sampling of a register in the cycle of an assertion, and traces
    every LUT input whatever its function. `make tb-xcheck` forces the card
    reset by each name that Yosys may give its net, which it lists by hand:
    at 8997f7b the net took a new name and the run failed until the bench
    held it too.
64. The crossing check takes nextpnr's worst arrival per launching clock at
    each input (an upper bound), estimates the LUT RAM reads of the loader
    FIFO and the lane records from the speed grade's write-to-read delay,
    uses the constrained periods without the receive clocks' 100 ppm, and
    finds modules by the `src` attributes that Yosys keeps, so a
    `hold_sync` optimized away entirely would go unnoticed. The
    handover-flag path into the lane records' LUT RAM is listed as never
    written on the RTL's structure alone, with no assertion, and the 976 ns
    bound of the frozen lane state assumes `LOST_CYCLES` of 125.
65. The new top-level tests: after a card reset a frame that arrives while
    the clock monitor still counts RXC as lost is dropped uncounted
    (`RX_DROPPED` 0), which the specification does not state; on this bench
    the engine reset is held 6.5 µs, so only leads up to about 5.5 µs test
    finding 69; the RXC-stopped test checks reports only from the clock's
    return, as the specification says nothing of a lane without a clock;
    the random leads repeat per test name unless `--seed` is given;
    `gap_records_waiting` showed only the first half of finding 70 on
    cb3dede (job Y was not lost), runs only on the four-engine build, and
    loses its frame by a bad FCS, not by leaving it off the wire.
66. The skips of discarded frames that arrive while the record FIFO is full
    reach the host as one skip, so several discarded frames give one gap
    report. After a cut or a lane reset the old generation still shows
    credit while the writer drops its frames, kept for design review
    finding 21.
67. A frame that starts within three `rx_clk` cycles after a port's
    receive reset ends is checked against the reset value of `PORT_MAC`,
    and one that arrives between the writes of `PORT_MAC_HI` and
    `PORT_MAC_LO` against a mix of both; `doc/interface.rst` states the
    first, and no test covers either. The 0.3 µs from a write to the
    receive check is derived, not simulated.
68. Two of the four seeds miss a clock. `make release-pnr` at 6931811 (RTL
    of 52bfe4f) places and routes all four seeds, and seeds 1 and 3 meet
    every clock, but seed 2 misses `tx_clk` at 114.80 MHz (port 3's
    transmit queue into its MAC's index, 7.24 ns of routing) and seed 4
    misses `phy2_rxc` at 99.56 MHz (port 2's host address crossing into the
    enable of its held register, 9.47 ns of routing). Both are spreads of
    one port, and neither path has been changed. The seeds finish since the
    block RAMs are fixed at the sites of `flow/ebr_sites.txt` before
    placement; before that, seed 2 of f5e4bde never finished legalisation
    with 15% of its block RAMs on shared sites, and router1 stalled on seed
    4 of f5e4bde, seed 3 of 7dfc40d and seed 4 of 8997f7b. Whether the fixed
    sites also took out those router stalls is shown by this one run only.
    The sites come from seed 1 of f5e4bde, so a change of the block RAMs'
    names or count stops placement in `flow/ebr_place.py` until the table
    is written again with `flow/ebr_sites.py` from a placement of the new
    netlist, which needs a run without the table (`FLOW_FLOORPLAN=`). The
    image fills 84% of the logic cells and 202 of 208 block RAMs. A seed is
    stopped after 180 minutes (`RELEASE_PNR_TIMEOUT`) and then counts as
    missing.
69. Since 52bfe4f the feed merges commits once eight records wait, so the
    lane writer's paths for a full record FIFO (a waiting commit, an open
    skip that waits for room, skips merged while the FIFO is full) are
    reached in operation only while the feed is stopped, and the top-level
    tests no longer reach them. The port unit tests reach them with the
    merge forced off in the testbench, so those tests no longer run the
    port as it is built; `records_merge` is the one port unit test with the
    merge on. The flush pops records from its start, and no test holds the
    FIFO full at an engine reset with the merge on, because it cannot fill.
70. CI time. The port unit testbench now compiles at -O0, because at the
    default -Os its generated file of 13.6 MB took about 25 minutes to
    build and CI built it four times or more (for `port-test` and for the
    two planted faults of the transmit FIFO, whose limit is still 3,600 s);
    `make port-test` now takes about 4 minutes, and `.ci/run` passed in 20
    min 33 s at 71f39d2 on a quiet machine and in 22 min 30 s at 39b2095
    beside other runs, against about 53 minutes at 93b3384. That is still
    just above the aim of 20 minutes.
    The planted faults of `make port-mutants` build at -O0 too, and all 22
    were caught at the present RTL (`sim/unit/port/mutants.py` in four
    groups side by side, 25 minutes).

## Lint waivers

`make top-lint` runs Verilator with `-Wall` and the waiver files
`sim/lint_top.vlt` and `sim/unit/*/lint.vlt`, each waiver with its reason
in the file.

## Tool notes

The slang lint runs through Yosys's built-in `read_slang`, because no
standalone slang package is served for this machine.
