# Held-value clock crossings in the routed delays of cb3dede

Until this record only the Gray-coded buses had a routed bound (`make
release-skew`). `flow/timing_report.py` flagged the worst path of each
clock pair with `OVER` against the faster period without counting it, and
nothing bounded the held values that cross with a handshake. The bounds are
now derived in `doc/clocks.rst` (Held-value crossings), and
`flow/check_crossings.py` sorts every register-to-register path between two
clocks of a routed design into a listed crossing and holds each held-value
bus to its bound. `make release-pnr` runs it on every seed.

## Run

`make release-pnr` of cb3dede ran in a clone of its own, seeds 1 to 4 side
by side, in about 86 minutes (synthesis 14, placement about 16, routing 27
to 56). `make release-pnr` of 0c5bdf8 then read those four seeds
(`FLOW_DIR` set to them and every `seedN/report.json` kept with `-o`, so
nothing was placed again), and `make release-crossings-test` read seed 1.
Every seed meets every clock with no hold violation listed:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 99.35 | 93.93 | 104.69 | 99.27 |
| `tx_clk` | 125 | 139.26 | 128.55 | 137.42 | 133.65 |
| `ctl_clk` | 50 | 88.83 | 85.21 | 96.80 | 104.28 |
| receive clocks | 125 | 142.65 to 159.85 | 127.44 to 161.97 | 143.80 to 152.77 | 149.57 to 172.03 |

On every seed the check found the same sorting: 294 Gray-coded source bits
into their synchronizers, 131 synchronizer inputs from one register each, 80
reset synchronizer inputs, and 96 held-value buses, with 8 paths that are
never written (the handover flags). No path fell outside a listed crossing.

    seed 1 crossings
    check_crossings: PASS, 96 held-value buses within their bounds, least margin 13.626 ns (ports[2].port.core.lanes[0].buffer.command_sync)
    seed 2 crossings
    check_crossings: PASS, 96 held-value buses within their bounds, least margin 12.024 ns (ports[2].port.core.report_sync)
    seed 3 crossings
    check_crossings: PASS, 96 held-value buses within their bounds, least margin 13.560 ns (ports[2].port.core.report_sync)
    seed 4 crossings
    check_crossings: PASS, 96 held-value buses within their bounds, least margin 13.370 ns (ports[2].port.core.lanes[0].buffer.command_sync)

The worst routed delay of each crossing (clock-to-output, routing, logic
and setup, in ns), over its instances:

| Crossing | Clocks | Buses | Inputs | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|---|---|
| request and acknowledge | `eng_clk` to `tx_clk` | 12 | 364 | 1.924 | 3.976 | 2.440 | 2.366 | 16.000 |
| request and acknowledge | receive to `tx_clk` | 4 | 192 | 2.075 | 3.933 | 2.124 | 1.996 | 16.000 |
| request and acknowledge | `eng_clk` to receive | 8 | 168 | 2.374 | 2.328 | 2.325 | 2.630 | 16.000 |
| request and acknowledge | receive to `eng_clk` | 8 | 40 | 1.732 | 1.754 | 1.609 | 1.651 | 22.222 |
| stable value | `ctl_clk` to `tx_clk` | 4 | 192 | 4.854 | 4.893 | 4.225 | 4.572 | 36.000 |
| stable value | `ctl_clk` to receive | 4 | 192 | 5.742 | 5.186 | 4.841 | 4.526 | 36.000 |
| stable value | `ctl_clk` to `eng_clk` | 2 | 64 | 4.208 | 4.321 | 4.163 | 3.090 | 42.222 |
| image FIFO | `ctl_clk` to `eng_clk` | 1 | 86 | 7.872 | 7.280 | 7.970 | 7.862 | 22.222 |
| lane records | receive to `eng_clk` | 8 | 408 | 6.307 | 6.788 | 5.887 | 6.325 | 30.222 |
| frozen lane state | receive to `eng_clk` | 8 | 552 | 5.387 | 5.867 | 5.417 | 5.704 | 976.000 |
| handover flags | `eng_clk` to receive | 8 | 1,600 | never written | | | | |
| counter select | `ctl_clk` to `eng_clk` | 19 | 43 | 2.500 | 2.722 | 2.734 | 2.798 | 31.111 |
| counter select | `ctl_clk` to `tx_clk` | 8 | 12 | 4.148 | 1.437 | 1.427 | 2.119 | 28.000 |
| counter select | `ctl_clk` to receive | 4 | 12 | 4.716 | 4.392 | 3.101 | 2.790 | 28.000 |
| counter shadow | `eng_clk` to `ctl_clk` | 1 | 32 | 2.778 | 4.267 | 3.144 | 2.780 | 60.000 |
| counter shadow | `tx_clk` to `ctl_clk` | 1 | 32 | 4.043 | 4.352 | 2.957 | 3.816 | 60.000 |
| counter shadow | receive to `ctl_clk` | 4 | 128 | 3.650 | 5.355 | 4.767 | 3.541 | 60.000 |

Every bound is met on every seed. The closest bus is `report_sync` of port
2 on seed 2, 3.976 ns against 16 ns. The counter select buses are split
into more than one per group where a copy register takes its name from a
child's net, which changes only the grouping. The lane records, frozen lane
state and image FIFO figures include the destination's own paths, because
nextpnr reports the arrival of each launching clock at an input without
saying which is which, and the check takes the worst of them or, where it
is shorter, nextpnr's worst path for the clock pair.

`make release-crossings-test` passed: the check passes seed 1, and with the
`hold_sync` bound cut to 0.5 ns it fails on all 32 `hold_sync` buses, for
example

    FAIL ports[0].port.core.host_sync: 2.075 ns from ports[0].port.core.host_sync.src_held_TRELLIS_FF_Q_40 to ports[0].port.core.host_sync.dst_data_TRELLIS_FF_Q_47.M against 0.500 ns (0.5 ns)

| Item | Before | After |
|---|---|---|
| Held-value buses with a routed bound | none | 96 on each seed, all within their bounds |
| Paths between two clocks sorted into a listed crossing | Gray buses only | every path |
| Cross-clock worst path of `flow/timing_report.py` | flagged `OVER` against the faster period, not counted | printed for reference, judged by the crossing check |

## Run at fb89697

`make release-pnr` of fb89697, the RTL with the synchronous resets, the
lane mends and the transmit MAC's address copy, ran in a clean clone with
the check in it (`runs/pnr-full.md`). The crossing check passed on every
seed, seed 3 included, which misses three clocks:

| Seed | Held-value buses | Least margin ns | Bus |
|---|---|---|---|
| 1 | 96 | 13.265 | `ports[0].port.core.lanes[1].buffer.command_sync` |
| 2 | 96 | 13.157 | `ports[1].port.core.host_sync` |
| 3 | 96 | 13.663 | `loader.fifo` |
| 4 | 96 | 12.943 | `loader.fifo` |

The sorting is the same on every seed except the reset synchronizer
inputs, 56 where cb3dede had 80, because the engine and transmit reset
requests and port disable no longer reach the asynchronous set of a reset
synchronizer. How the check now counts their paths into the first chain
flop was not broken down.

    294 Gray-coded bits, 131 synchronizer inputs and 56 reset synchronizer inputs between clocks, which need no bound
    check_crossings: PASS, 96 held-value buses within their bounds, least margin 13.265 ns (ports[0].port.core.lanes[1].buffer.command_sync)

## Run at 8997f7b

`make release-pnr` of 8997f7b, the RTL with the card reset tree, the
port's transmit reset copy, the registered destination compare and the
framer's hold register, in a clean clone (`runs/pnr-full.md`). Seed 4 did
not route, so it has no report to check.

| Seed | Held-value buses | Least margin ns | Bus |
|---|---|---|---|
| 1 | 96 | 13.128 | `ports[2].port.core.lanes[0].buffer.command_sync` |
| 2 | 96 | 12.614 | `ports[2].port.core.host_sync` |
| 3 | 96 | 12.631 | `ports[3].port.core.lanes[1].buffer.command_sync` |
| 4 | - | - | no routed design |

## Run at f5e4bde

`make release-pnr` of f5e4bde, the RTL of fda85f5 with the skip markers,
in a clean clone (`runs/pnr-full.md`). The single commit that a lane writer
holds at a clock loss is read through a two-way multiplexer that the
feed's flags no longer select, so the handover-flag crossing is gone and
its row left `doc/clocks.rst`; the check fails on a listed crossing that it
does not find. The record count's Gray code now leaves on the edge of the
push, so the lane records' bound is two `eng_clk` periods (22.222 ns)
instead of one receive and two `eng_clk` periods.

| Seed | Held-value buses | Least margin ns | Bus | Lane records, worst ns |
|---|---|---|---|---|
| 1 | 97 | 13.241 | `ports[2].port.core.host_sync` | 7.059 |
| 2 | - | - | placement not finished | - |
| 3 | 97 | 13.197 | `ports[0].port.core.host_sync` | 7.687 |
| 4 | - | - | routing not finished | - |

## What the development runs found

The first version of the check ran on the flat synthesized netlist of
cb3dede (with its LUT RAM cells renamed as nextpnr packs them) while the
seeds routed. The four receive clocks share one multi-bit net name before
packing, so a clock is now named by the alias that has a FREQUENCY
constraint. It also found a path that no row covered: after a clock loss
the lane writer's record multiplexer shows the record that the feed's
`handover_*` flags (`eng_clk`) pick, and the multiplexer also feeds the
write data of the lane records' LUT RAM. `handed_over` holds the write
enable low whenever the flags are shown, so the RAM never writes them, and
the path is listed in `doc/clocks.rst` as never written.

## Failed or unchecked

The pin-path check that `make release-pnr` also runs failed on seed 1 with
the same result from the `flow/pin_paths.py` of cb3dede, so the miss is
not from this change. `board_rst_n` reaches the asynchronous reset of
`ports[3].port.core.tx_card_reset_sync` in 8.165 ns and that of
`ports[2].port.core.lanes[1].rx_lane_reset_sync` and of
`command_sync`'s destination reset in 9.011 ns, against 8 ns. Seeds 2 to 4
pass it (171 routed pin paths each), so the release rule of the pin paths
is not settled by this run.

The bounds leave out the handshake bit's own route and use the constrained
periods. The LUT RAM reads rest on the speed grade's WCK-to-F delay, which
nextpnr does not time. `make release-skew` and the rest of `make release`
were not run.
