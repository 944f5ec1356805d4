# Top-level testbench

Runs on the eight-engine build of the testbench (`TB_ENGINES=8`), Verilator
5.046 with `--timing`, on the RTL of this landing before the two-byte output
path, the overlapping engine jobs, the new registers and the transmit reset
were merged into it. The tests written for those changes fail on that RTL,
as they must, and are listed below. Times are wall-clock on a machine shared
with other work.

## Short set and coverage

`make tb-short TB_ENGINES=8` took 11 min 10 s, of which 2.5 minutes were an
incremental rebuild and 6 min 23 s to 6 min 40 s the boot with a
dictionary (47 ms simulated). A full build of the simulator takes 3 min
38 s to 4 min 7 s. The testbench is then about 12.5 minutes of the critical
path of `make -j6 test`, which was not run here, so the short set keeps its
lengths.

26 of 31 tests passed.

| Test | Result | Reason |
|---|---|---|
| `tb_engine_reset_rxc_stopped` | fail, listed miss | committed offset ahead of the host's after an engine reset with RXC stopped |
| `transmit_reset` | fail | `STATUS` bit 13 never set, CONTROL bit 1 has no effect yet |
| `spi_counters` | fail | `ABORT_*`, `JOB_BINDS`, `GAP_REPORTS`, `RX_LANE_RESETS` and `LOAD_STATUS` answer 0x02. Every other check passes, and each abort cause took place once |
| `boot_golden_header`, `boot_no_dictionary` | fail | `LOAD_STATUS` answers 0x02 |

`make tb-coverage TB_ENGINES=8 TB_JOBS=2` (15 min 39 s with its build)
covered 98.1% of the RTL lines (2,665 of 2,717), against 97.8% on the
one-engine build. The least covered files are `engine_resolver.sv` (19 of
29 lines), `lane_reader.sv` (83 of 91) and `rx_mac.sv` (79 of 86).

## Long set

`make tb-long TB_ENGINES=8` took 46 min 44 s: 30 of 41 tests passed.

| Test | Result |
|---|---|
| `reload` (31 min), `engine_reset_reload`, `tb_reload_ending_job` (11 min each) | pass |
| every short test in its long form, `rx_reset_first_cycle`, `engine_reset` | pass, `tb_engine_reset_rxc_stopped` included |
| `boot_golden`, `boot_golden_header`, `boot_corrupt_golden`, `boot_no_dictionary` | fail on `LOAD_STATUS` only |
| `boot_golden_verify` | fail: the update image with a 5-byte verify suffix is installed (`STATUS` dictionary field 1) |
| `transmit_reset`, `spi_counters` | fail as in the short set |
| `line_rate`, `line_rate_random`, `unequal_load`, `rxc_lost_full_load` | fail, see below |

## Line rate

The rate tests draw jobs from the evaluation corpus, run until every engine
has run 20 jobs in the window, and report per lane how fast the card read it
and per engine how long `job_idle` was high. The first runs let some hosts
run dry inside the window (up to 14% of the line time): the queue was topped
up to six jobs every 20 µs, and the 48 `ENG_*` reads (about 320 µs of SPI)
were taken inside the window. The figures below come from the rerun with
both fixed (`tb_sim --long --corpus ... unequal_load rxc_lost_full_load
line_rate line_rate_random` on the same build), in which no host ran out of
data.

| Test | Before (recorded) | Now, ports 0 to 3 | Bar |
|---|---|---|---|
| `line_rate` | 112.4, 112.4, 109.9, 103.9 | 116.0, 114.8, 110.5, 114.8 | 117.4 to 117.7 |
| `line_rate_random` | 91.6, 90.0, 89.9, 73.6 | 88.2, 88.5, 88.1, 81.4 | 117.4 to 117.8 |
| `unequal_load`, ports 0 and 1 | not run | 119.0 (responses over 64 KB), 79.4 (under 1 KB) | 118.0, 109.4 |
| `rxc_lost_full_load`, ports 0, 1, 3 | not run | 115.0, 116.4, 104.5; port 2 from 200 µs after its new generations 117.3 (bar 117.7) | 117.1 to 117.5 |

MB/s of job bytes. "Before" is the recorded `line_rate` on the test's own
generated text of 4 to 12 KB.

From `line_rate`:

    port 0: 116.0 MB/s of job bytes ... lanes read at 58.8 and 57.1 MB/s; line idle for credit 3.4%, for data 0.0%, otherwise 0.0%
    port 2: 110.5 MB/s of job bytes ... lanes read at 54.2 and 54.6 MB/s; line idle for credit 7.7%, for data 0.0%, otherwise 0.0%
    engine 4: 20 jobs, 259877 bytes (63.4 MB/s); cycles lost to verify 1.0%, input 3.0%, output 0.3%, job 0.4%; job_idle high 0.0%; 1.42 cycles a byte while not idle
    engine 5: 39 jobs, 235172 bytes (57.4 MB/s); cycles lost to verify 0.9%, input 1.9%, output 0.1%, job 0.7%; job_idle high 1.7%; 1.54 cycles a byte while not idle

The suspected cause is confirmed. A lane feeds one job at a time, so no lane
was read faster than one engine runs (at most 60.4 MB/s in every run) and a
port is served by at most two engines. An engine spends 1.42 to 1.54 cycles
on a byte of this text (57 to 63 MB/s), so two engines give a port 114 to
127 MB/s with no stall at all. Every engine was busy for 98 to 100% of the
window, so no idle engine could have taken more of a lane's work, and each
lost 0.9 to 3.5% of its cycles waiting for lane data while its host waited
for credit for 3.4 to 7.7% of the line time (the credit loop at the 80 µs
turnaround). Line rate needs fewer cycles per byte (below about 1.45 with
today's stalls) or a lane that passes its next job to a second engine before
the first has read its own to the end.

On incompressible data every engine lost about a third of its cycles to
output space, the one-byte transmit queue of 90 MB/s per port, and the hosts
waited for credit 26 to 32% of the line time.

In `unequal_load` the port with responses over 64 KB reached 119.0 MB/s.
The port with responses under 1 KB reached 79.4 MB/s: its lanes were read at
45.5 and 34.7 MB/s, because every job costs its engine the bind, the end
and, in this RTL, the wait for its last output frame before `job_idle`
rises. Its bar is 109.4 MB/s and not 118 MB/s, because a frame holds one job
and costs 58 bytes of framing, so a 1,000-byte job allows at most 117.3 MB/s
on the line (`doc/testbench.rst`, Line rate).

## Receive clock lost under full load

`rxc_lost_full_load` stops the RXC of port 2 for 50 µs with every port at
line rate. In every run the jobs of port 2 open at the loss ended complete
or with status 0x04 and matched the model on their consumed bytes, and no
other lane changed generation or dropped a frame. In the first long run and
in the final rerun one job vanished in the card: the first job of port 2
lane 1 in its new generation, sent whole right after the report and read by
the card (its credit came back), never returned a frame or an end command.
In both runs lane 1 had been cut at a job boundary, while lane 0, cut inside
a job, recovered. A run with other host timing did not show it. The cause
is not found.

    port 2 lane 1 generation 1 to 2 at offset 01FE (host had sent to 1D14)
    check: 82260.020 us: jobs still open after 30000 us: p2.l1:031CB70E(sent,6929/6929 sent,0 frames back,generation 2,01FE..1D14,first frame at 48538.547 us)

## Four-state run

`make tb-xcheck TB_ENGINES=8` (4 min 35 s) passed: 19,999 samples of every
output in the 20 µs after the card domains left reset at 5.08 µs, none
unknown. Before the card reset was held low for the first picosecond, every
control-domain output stayed unknown (19,999 of 19,999 samples), because
the reset synchronizers never saw an edge on their asynchronous set.

## Not run

The gate-level smoke test on the synthesized netlist was not built. `make
-j6 test` was not run, because it needs more processes than this run had.
`rx_reset_first_cycle` passes, and its timing check was not seen to fail on
a late frame.
