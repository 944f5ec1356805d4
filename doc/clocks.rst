Clock and reset plan
====================

The card has one 25 MHz oscillator and four receive clocks, one from each
PHY. Two PLLs derive the four internal clocks from the oscillator. Every
internal clock leaves its PLL through a DCCA onto a primary clock net, and
each receive clock enters on the PCLK pin of its PHY group and is promoted
to a primary clock net by nextpnr, so the design uses 8 of the 16 primary
clocks. Every pair of clock domains is asynchronous, including the PLL
outputs, and crosses only through the synchronizers listed below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``osc_clk``
     - 25 MHz
     - oscillator on A6, the dedicated input of the upper-left PLL
     - PLL references only
   * - ``tx_clk``
     - 125 MHz
     - PLL0 CLKOP
     - transmit MACs, transmit FIFO read sides, clock-loss monitors, TXD and
       TX_CTL output cells
   * - ``tx_clk_90``
     - 125 MHz, 2 ns after ``tx_clk``
     - PLL0 CLKOS
     - the TXC output cell of each port, nothing else
   * - ``ctl_clk``
     - 50 MHz
     - PLL0 CLKOS2
     - SPI slave, register bank, MDIO masters, flash loader, statistics
       snapshots
   * - ``eng_clk``
     - 90 MHz
     - PLL1 CLKOP
     - dispatcher, engines, dictionary store and index, verifiers, slice
       arbiters, installer, lane read sides, transmit FIFO write sides
   * - ``rx_clk[n]``
     - 125 MHz ± 100 ppm
     - RXC of PHY *n* on its PCLK pin
     - receive I/O cells, receive MAC and lane writers of port *n*

PLL settings
------------

An EHXPLLL output runs at f\ :sub:`VCO` / DIV, where f\ :sub:`VCO` =
f\ :sub:`IN` / CLKI_DIV × CLKFB_DIV × DIV\ :sub:`FB` and DIV\ :sub:`FB` is the
divider of the output that closes the feedback loop (CLKOP in both PLLs).
The phase detector runs at f\ :sub:`IN` / CLKI_DIV.

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - CLKI_DIV
     - CLKFB_DIV
     - PFD
     - VCO
     - Outputs
   * - PLL0
     - EHXPLL_UL
     - 1
     - 5
     - 25 MHz
     - 25 × 5 × 4 = 500 MHz
     - CLKOP / 4 = 125 MHz, CLKOS / 4 = 125 MHz, CLKOS2 / 10 = 50 MHz
   * - PLL1
     - EHXPLL_LL
     - 5
     - 18
     - 5 MHz
     - 5 × 18 × 7 = 630 MHz
     - CLKOP / 7 = 90 MHz

Every output is exact. The ECP5 and ECP5-5G Family Data Sheet (sysCLOCK
PLL Timing) allows an input of 8 to 400 MHz, a phase detector input of
3.125 to 400 MHz, a VCO of 400 to 800 MHz and outputs of 3.125 to 400 MHz,
and both PLLs lie inside these ranges. A VCO of 500 MHz is the only one in
range that gives 125 MHz and 50 MHz from one PLL and makes 90 degrees at
125 MHz a whole VCO cycle.

A divider has zero phase when its CPHASE is DIV − 1, and each further CPHASE
step delays it by one VCO cycle and each FPHASE step by an eighth of one.
CLKOS has CPHASE 4 against 3 on CLKOP, so ``tx_clk_90`` follows ``tx_clk`` by
one VCO cycle, 2 ns or 90 degrees. CLKOS2 (CPHASE 9, DIV 10) and PLL1 CLKOP
(CPHASE 6, DIV 7) have zero phase.

``make flow-pll`` recomputes every output from ``rtl/clock_gen.sv``, checks it
against the FREQUENCY constraints, the phase above and the data sheet
ranges, and asks ecppll for the same outputs. ecppll finds the PLL1
dividers. For PLL0 it chooses a VCO of 625 MHz, where CLKOS2 can only reach
52.08 MHz, so its solution is reported and not used. The check also
confirms that the equations above give ecppll's own frequencies and phases
from ecppll's dividers.

Placement and buffering
-----------------------

PLL0 is placed at EHXPLL_UL by a BEL attribute, so that the oscillator
reaches it over the dedicated A6 path and the RGMII transmit clocks see the
least reference jitter. PLL1 is placed at EHXPLL_LL and takes the reference
over fabric routing, which adds jitter to ``eng_clk`` alone. That jitter is
not part of the nextpnr analysis.

Each PLL output drives a DCCA. ``tx_clk_90`` has only the four TXC cells as
loads, and without its own DCCA nextpnr leaves such a net on fabric routing,
where it would lose its phase against ``tx_clk``. nextpnr times
``tx_clk_90`` as a clock with no interior paths, because the TXC cells have
constant data.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Synchronizer
   * - ``card_rst``
     - none
     - ``board_rst_n`` low, PLL0 unlocked, PLL1 unlocked
     - none, it only feeds the synchronizers below
   * - ``ctl_rst``
     - ``ctl_clk``
     - ``card_rst``
     - ``ctl_reset_sync`` in ``montero_top``
   * - ``tx_rst``
     - ``tx_clk``
     - ``card_rst``, ``CONTROL`` bit 1 (transmit reset)
     - ``tx_reset_sync`` in ``montero_top`` for the control unit, and one
       ``port_resets[n].tx_sync`` per port
   * - ``eng_rst``
     - ``eng_clk``
     - ``card_rst``, ``CONTROL`` bit 0 (engine reset)
     - ``eng_reset_sync`` in ``montero_top`` for the control unit, the flash
       loader and the installer, and one synchronizer each for every port
       (``port_resets[n].eng_sync``), every engine with its output stage
       (``engine_resets[e].sync``), the dispatcher and the dictionary
   * - ``rx_rst[n]``
     - ``rx_clk[n]``
     - ``card_rst``, port disable, loss of RXC
     - ``rx_reset_sync`` in ``port_core``, one per port

A ``reset_sync`` is asserted asynchronously and released by two flops on its
own clock, so its output rises as soon as any source asserts and falls on
the second rising edge after every source has released. The logic behind it
sees a release aligned to its clock. What each reset clears is given in
:doc:`specification`. Loss of lock of either PLL asserts ``card_rst``
(``montero_top``), so every domain is reset, the register bank included,
and not only the domains that the PLL clocks. Because assertion needs no
clock edge, each domain is held in reset whatever its clock does.

The engine and transmit reset bits are registers in ``ctl_clk``, so they are
glitch-free as asynchronous sources. Each unit has its own synchronizer
because nextpnr times an LSR input like a data input: one synchronizer
whose output reached flip-flops on both sides of the device gave a path
that no placement could fit in one ``eng_clk`` or ``tx_clk`` period, and it
is also the release that has to reach every flip-flop in one period. The
synchronizers of one domain see the same release, so units leave reset on
the same edge or, when the release meets a clock edge, one cycle apart.
The reset tests of the top-level testbench are also run with each unit
held one cycle late against the others and one cycle early, through a
simulation-only delay in ``reset_sync`` (:doc:`testbench`, reset skew).
``card_rst`` also reaches each port, which synchronizes it to its own
receive clock for the lane writers.

Inside each port, its ``eng_rst`` ends in one local flop per lane, one for the
transmit FIFO's write side and the ``txq_ready`` flop, and only the local
flops fan out. The local copy follows ``eng_rst`` by one
``eng_clk`` cycle in both directions. A transmit reset clears the write side
of each transmit FIFO through a synchronizer in ``eng_clk``, and the read
side is held in reset until the write side's clear has ended and crossed
back, so neither side leaves reset while the other still holds old
pointers.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Gray-coded source registers
   * - ``rx_clk[n]``
     - ``eng_clk``
     - committed frames of each lane
     - Gray-coded frame count that steps by one, with the frame end offsets in
       a small descriptor FIFO
     - ``ports[0-3].port.core.lanes[0-1].buffer.record_count_sync.src_gray``
   * - ``eng_clk``
     - ``rx_clk[n]``
     - consumed pointer and records taken of each lane
     - Gray code, the pointer in 4-entry words, each stepping by at most one
       per cycle
     - ``ports[0-3].port.core.lanes[0-1].buffer.consumed_word_sync.src_gray``,
       ``ports[0-3].port.core.lanes[0-1].buffer.record_taken_sync.src_gray``
   * - ``rx_clk[n]``, ``eng_clk``
     - each other
     - lane flush and generation change, and the writer's final record
       count in answer to a flush
     - held value with request and acknowledge
     -
   * - ``rx_clk[n]``
     - ``eng_clk``
     - lane records still waiting when RXC stops
     - held value, frozen by the clock loss and read after the loss has
       crossed
     -
   * - ``eng_clk``
     - ``tx_clk``
     - end of the last whole frame in the transmit FIFO
     - held value with request and acknowledge
     -
   * - ``tx_clk``
     - ``eng_clk``
     - transmit FIFO read pointer and frames started
     - Gray code, one step per cycle
     - ``ports[0-3].port.core.queue.pointer_sync.src_gray``,
       ``ports[0-3].port.core.queue.started_sync.src_gray``
   * - ``tx_clk``, ``eng_clk``
     - each other
     - transmit FIFO clear
     - ``tx_rst`` through a reset synchronizer to the write side, and the
       write side's clear through another one back to the read side
     -
   * - ``eng_clk``
     - ``tx_clk``
     - lane generation, credit limit and committed offset for the header
       stamp
     - held value with request and acknowledge
     -
   * - ``rx_clk[n]``
     - ``tx_clk``
     - host address, the source of the last good job frame
     - held value with request and acknowledge
     -
   * - ``rx_clk[n]``
     - ``tx_clk``
     - RXC toggle for the clock-loss monitor
     - 2-flop synchronizer
     -
   * - ``tx_clk``
     - ``rx_clk[n]``
     - clock lost, which holds the receive reset
     - asynchronous assertion into the receive reset synchronizer
     -
   * - ``rx_clk[n]``, ``tx_clk``, ``eng_clk``
     - ``ctl_clk``
     - counters, as one shadow per domain, and status
     - snapshot with request and acknowledge, the shadow read only after the
       acknowledge
     -
   * - ``ctl_clk``
     - ``eng_clk``, ``rx_clk[n]``, ``tx_clk``
     - counter select of each domain
     - quasi-static, loaded only while the domain's handshake is idle and
       held from a cycle before the request until the acknowledge has
       fallen, sampled without a synchronizer (checked in simulation)
     -
   * - ``ctl_clk``
     - ``eng_clk``, ``rx_clk[n]``, ``tx_clk``
     - MAC addresses, ``JOB_TIMEOUT``
     - held value with request and acknowledge
     -
   * - ``ctl_clk``
     - ``eng_clk``, ``rx_clk[n]``, ``tx_clk``
     - port enables
     - 2-flop synchronizer
     -
   * - ``ctl_clk``
     - ``eng_clk``
     - flash image bytes
     - asynchronous FIFO, write pointer in Gray code
     - ``loader.fifo.wr_gray``
   * - ``eng_clk``
     - ``ctl_clk``
     - flash image FIFO read pointer
     - Gray code, one step per cycle
     - ``loader.fifo.rd_gray``
   * - ``ctl_clk``
     - ``eng_clk``
     - engine reset bit
     - asynchronous assertion into ``eng_reset_sync``
     -
   * - any
     - any
     - reset release
     - per-domain ``reset_sync``
     -

A Gray-coded bus may cross only where its value steps by at most one per
source cycle. A value that moves further in one step, such as a frame commit
or a flush, crosses as a held value. The bits of every Gray-coded bus must
arrive within one period of the faster of its two clocks. nextpnr treats
every pair of clocks as unrelated and does not constrain these paths, so
the routed skew is checked after routing instead. ``make flow-skew`` (and
``make release-skew`` on every seed of the release run) expands the source registers of
the last column, reads for each bit the routed delay from the source
register to its first synchronizer register in the other domain from
nextpnr's detailed net timing, and fails when the latest arrival minus the
earliest of a bus exceeds the faster period, or when a bus, a bit or the
report section is missing. Every source register is a flip-flop on a
primary clock net, so the clock-to-output delay is the same for every bit
and clock skew between the registers is left out. ``make flow-timing``
also prints the worst path of each clock pair beside the faster period. The
units' own documents list the modules that implement each crossing.

Host address latency
--------------------

The host address crosses from ``rx_clk[n]`` to ``tx_clk`` in ``hold_sync``
(``host_sync`` in ``port_core``), whose destination register loads in any
cycle. ``tx_mac`` copies that register and ``port_mac_tx`` in one cycle of
each frame's preamble, so a frame carries one value of each whole. The
steps from the end of a good job frame to that copy are listed below. *R*\
:sub:`0` is the RXC rising edge on which the IDDRX1F samples RX_CTL low,
*R*\ :sub:`k` the *k*-th ``rx_clk`` edge after it, *T*\ :sub:`a` the
``tx_clk`` edge on which the first synchronizer flop takes the new request,
and *E*\ :sub:`2` the ``tx_clk`` edge on which the ODDRX1F of TX_CTL
takes the frame's first high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - *R*\ :sub:`1`
     - IDDRX1F output
   * - *R*\ :sub:`2`
     - ``rx_dv`` register of ``rgmii_rx``
   * - *R*\ :sub:`3`
     - ``frame_end`` and ``frame_good`` in ``rx_mac``
   * - *R*\ :sub:`4`
     - ``host_mac`` copied from the source field, ``host_mac_update``
   * - *R*\ :sub:`5`
     - ``host_dirty``
   * - *R*\ :sub:`6`
     - request toggles, held value loaded
   * - *T*\ :sub:`a` + 8 ns
     - request synchronized
   * - *T*\ :sub:`a` + 16 ns
     - ``tx_host_mac`` loaded
   * - *E*\ :sub:`2` + 2 ns
     - TXC rising edge with TX_CTL first high
   * - *E*\ :sub:`2` + 24 ns
     - the MAC's copy samples its inputs (preamble cycle 5), taken at the
       next edge

The copy holds the new address when *T*\ :sub:`a` + 16 ns ≤ *E*\ :sub:`2`
+ 24 ns, that is when *T*\ :sub:`a` ≤ *E*\ :sub:`2` + 8 ns. *R*\
:sub:`6` = *R*\ :sub:`0` + 48 ns, and the receive clock's 100 ppm changes
that by less than 5 ps. The request leaves its flop after *R*\ :sub:`6`, so
*T*\ :sub:`a` > *R*\ :sub:`6`. If the request reaches the synchronizer
within one ``tx_clk`` period, the first edge after its arrival takes it or
leaves it for the next, so *T*\ :sub:`a` ≤ *R*\ :sub:`6` + 24 ns. The frame
therefore goes to the new address when *E*\ :sub:`2` ≥ *R*\ :sub:`6` + 16 ns
= *R*\ :sub:`0` + 64 ns, and to the previous one when *E*\ :sub:`2` ≤
*R*\ :sub:`6` − 8 ns = *R*\ :sub:`0` + 40 ns. Measured at TXC, these are the
66 ns and 42 ns of :doc:`interface`. The bound rests on the routed delay of
the request net, from its flop in ``rx_clk`` to the first synchronizer flop,
being under 8 ns, which nextpnr does not constrain.

The handshake ends at most 80 ns after *R*\ :sub:`6`, when the
acknowledge has crossed back. Two good job frames end at least 66 receive
cycles (528 ns) apart, since each holds at least 64 bytes and the start
delimiter and is followed by an idle cycle, so the crossing is always idle
when a new address is sent.

