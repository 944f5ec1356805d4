# Reset paths of the synthesized netlist

## Cause

The engine reset bit is a `ctl_clk` register on the other PLL, and
`port_eng_rst`, `dispatch_rst` and the engine resets each assert it into
`eng_clk` flops asynchronously through their own `reset_sync`. When it is
set while a framer hands the last pair of a frame to the transmit FIFO,
`framer_rst` clears `txq_valid` part-way through an `eng_clk` cycle while
the FIFO's write side, outside that reset, samples it. `wr_committed` and
`wr_frames` can then load some bits and not others, and nothing short of a
transmit or card reset repairs them. Zero-delay simulation cannot show this,
so the rule of the reset plan is checked on the netlist instead. Only
`card_rst` and the loss of a receive clock may assert a reset
asynchronously, and `eng_clk` and `tx_clk` registers may see only
`card_rst`.

## Check

`flow/check_resets.py` traces every asynchronous reset or set of the flat
netlist back through gates and through the D, CE and LSR of every
flip-flop, so a request passed on through the D of a synchronizer is still
found. The roots that may end a trace are listed in `flow/reset_roots.txt`
with their counts in the image, and each present flag with the one receive
clock whose registers it may reach. A cell type that the check does not know,
an undefined bit, a root list that matches the wrong number of bits and a
`--card-only` clock that clocks nothing each fail it.

## Run on the present RTL

`make flow-resets` at 4c3c751 (RTL and `flow/synth.py` of cb3dede) on the
CI synthesis of `make flow-synth` (run at 71b943d, same RTL), and the same
target with `FLOW_RESET_NETLIST` set to the flat image of cb3dede from
`make flow-image`:

| Netlist | Cells | Asynchronous reset nets | Cells on them | Failing nets | Time |
|---|---|---|---|---|---|
| `make flow-synth`, hierarchy kept and flattened | 109,878 | 112 | 11,361 | 66 | 6.1 s |
| `make flow-image`, flat | 108,391 | 112 | 11,325 | 66 | 6.9 s |

Every failing net has exactly one root, and both netlists give the same
66 nets:

| Root (`ctl_clk` register, `rtl/ctl/reg_bank.sv`) | Failing nets | Registers reached, `flow-synth` / `flow-image` |
|---|---|---|
| `eng_reset_request` | 40 | 2,828 / 2,824 |
| `tx_reset_request` | 18 | 2,126 / 2,126 |
| `port_enable[0]` to `port_enable[3]` | 2 each | 76 each |

Some lines of the report:

```
FAIL dispatch.framer_rst[0]: 31 registers (eng_clk 31); not an allowed root: register eng_reset_request (ctl_clk, rtl/ctl/reg_bank.sv:205)
FAIL eng_rst: 174 registers (eng_clk 174); not an allowed root: register eng_reset_request (ctl_clk, rtl/ctl/reg_bank.sv:205)
FAIL tx_rst: 216 registers (tx_clk 216); not an allowed root: register tx_reset_request (ctl_clk, rtl/ctl/reg_bank.sv:205)
FAIL ports[0].port.core.queue.wr_clear: 166 registers (eng_clk 164, tx_clk 2); not an allowed root: register tx_reset_request (ctl_clk, rtl/ctl/reg_bank.sv:205)
FAIL ports[0].port.core.queue.rd_clear: 115 registers (tx_clk 115); not an allowed root: register tx_reset_request (ctl_clk, rtl/ctl/reg_bank.sv:205)
FAIL rx_rst[0]: 74 registers (phy0_rxc 74); not an allowed root: register port_enable[0] (ctl_clk, rtl/ctl/reg_bank.sv:205)
check_resets: 112 asynchronous reset nets on 11361 cells, 66 failing, 0 other problems; 109878 cells read in 2.2 s, checked in 6.1 s
```

The 46 passing nets end on `card_rst` or a present flag: `card_rst` itself,
its synchronizers in every domain (`ctl_rst` alone reaches 1,433
registers), the four `rx_lost_reset_sync` inputs and each lane writer's
`clear` (`card_rst || lost_rst`). Each present flag reaches only registers
of its own port's receive clock. The first run
on the flat image failed on three `$_TBUF_` cells (`bc_miso` and the MDIO
pins) as an unknown cell type, and the check now traces them as gates.

`make flow-resets-test` synthesizes `flow/reset_proof.sv` with no fault and
with eight faults, and passes 19 of 19: the design that follows the rule
passes, and the engine request asserted asynchronously, the request passed
through a reset chain's D, an `eng_clk` register and a `ctl_clk` DDR cell
reset on a clock loss, a DDR cell, a block RAM and an I/O register reset
from a register, a port disable into the receive reset, an unknown cell
type, a net with two drivers, an unknown reset mode, an undefined reset, a
wrong root count, a root bound to a clock that does not exist, a missing
root, an unknown clock, a missing netlist and an unparsed root list each
fail.

## Not checked

The mended RTL has not been run, so there is no after column yet. The
check holds `eng_clk` and `tx_clk` registers to `card_rst` as their only
asynchronous root but does not require them to reset synchronously, and it
says nothing about a register that samples another one's asynchronous
reset in the same cycle under `card_rst`. The synchronous resets are
listed per clock in `build/flow/resets.txt` and not judged. On the CI
synthesis they are `eng_clk` 10,536 cells on 219 nets, `ctl_clk` 348 on 1,
`tx_clk` 212 on 8 and each receive clock 32 on 1.

## Run after the mend

The engine and transmit reset requests, port disable and the transmit
FIFO's clears now enter their domains as synchronous requests
(`reset_sync` takes `request` as data beside `rst_in`), and every register
of `eng_clk` and `tx_clk` resets synchronously. `make flow-resets` at
fb89697 on the CI synthesis, and `flow/check_resets.py` on the flat image
of `make flow-image` of the same commit:

| Netlist | Asynchronous reset nets | Cells on them | Failing nets | Synchronous resets (not judged) |
|---|---|---|---|---|
| `make flow-synth` | 38 | 4,059 | 0 | `eng_clk` 14,541 cells on 264 nets, `tx_clk` 1,804 on 25 |
| `make flow-image`, flat | 38 | 4,059 | 0 | `eng_clk` 15,046 cells on 256 nets, `tx_clk` 2,064 on 25 |

    check_resets: 38 asynchronous reset nets on 4059 cells, 0 failing, 0 other problems; 109309 cells read in 3.1 s, checked in 6.7 s

The 38 nets are the card reset and its synchronizers in `ctl_clk` and the
receive domains, the chains of `eng_clk` and `tx_clk` (set by the card
reset alone), and the receive domains' clock-loss resets. The check does
not look for the hazard itself, a register outside a reset that samples
one inside it in the cycle of an asynchronous assertion: under the card
reset every register of a domain is reset together or holds data that
no longer counts, which the check takes on trust.

## Card reset tree

Seed 3 of `make release-pnr` at fb89697 showed the release of
`board_rst_n` reaching the `tx_clk` synchronizers over 8.579 ns, more
than a period, because the pin's LUT fed every synchronizer of the card
directly. Since 8997f7b the card reset reaches one synchronizer of each of
`eng_clk` and `tx_clk` at the top level (`card_eng_reset_sync`,
`card_tx_reset_sync`), whose outputs set and release every other
synchronizer of that clock. The check traces through their chains to
`card_rst`, so the root list is unchanged. `make flow-resets` in the CI
run of c3aa185:

    check_resets: 40 asynchronous reset nets on 4063 cells, 0 failing, 0 other problems; 111344 cells read in 2.4 s, checked in 5.4 s

The two nets more than at fb89697 are `card_rst_eng` and `card_rst_tx`.
`make flow-boundaries` in the same run lists 9 classes, the 16 classes of
the card reset into unit synchronizers having given way to the two first
synchronizers.
