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

Only the card reset (``card_rst``: ``board_rst_n`` low, PLL0 or PLL1
unlocked) and the loss of a receive clock may assert a register's reset
asynchronously. Every other reset comes from a register of a running clock:
the engine and transmit reset bits and the port enables of ``CONTROL``, and
the transmit FIFO's clears between its two clocks. Such a source enters its
domain as data through a reset synchronizer and is applied synchronously
there, so the reset asserts and releases on a clock edge and nextpnr times
its net like any data input (the flip-flop's LSR in synchronous mode).

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Asserted asynchronously by
     - Asserted synchronously by
     - Synchronizer
     - Applied
   * - ``ctl_clk``
     - ``ctl_rst``
     - ``card_rst``
     - none
     - ``ctl_reset_sync`` in ``montero_top``
     - asynchronously
   * - ``tx_clk``
     - ``tx_rst``
     - ``card_rst``
     - ``CONTROL`` bit 1 (transmit reset)
     - ``tx_reset_sync`` in ``montero_top`` for the control unit, and
       ``port_resets[n].tx_sync`` per port
     - synchronously
   * - ``tx_clk``
     - ``tx_card_rst``
     - ``card_rst``
     - none
     - ``tx_card_reset_sync`` in each ``port_core``
     - synchronously
   * - ``tx_clk``
     - transmit FIFO read side
     - ``card_rst``
     - ``tx_rst``, the write side's clear
     - ``write_clear_sync`` in each ``tx_fifo``
     - synchronously
   * - ``eng_clk``
     - ``eng_rst``
     - ``card_rst``
     - ``CONTROL`` bit 0 (engine reset)
     - ``eng_reset_sync`` in ``montero_top`` for the control unit, the flash
       loader and the installer, and one each for every port
       (``port_resets[n].eng_sync``), every engine with its output stage
       (``engine_resets[e].sync``), the dispatcher and the dictionary
     - synchronously
   * - ``eng_clk``
     - ``eng_card_rst``
     - ``card_rst``
     - none
     - ``eng_card_reset_sync`` in each ``port_core`` and
       ``eng_lane_reset_sync`` per lane
     - synchronously
   * - ``eng_clk``
     - transmit FIFO write side
     - ``card_rst``
     - ``tx_rst`` of the port
     - ``read_reset_sync`` in each ``tx_fifo``
     - synchronously
   * - ``rx_clk[n]``
     - ``rx_card_rst``, ``rx_lane_rst``, ``rx_count_rst``
     - ``card_rst``
     - none
     - ``rx_card_reset_sync``, ``rx_lane_reset_sync`` per lane and
       ``rx_count_reset_sync`` in ``port_core``
     - asynchronously
   * - ``rx_clk[n]``
     - ``rx_lost_rst``
     - loss of RXC
     - none
     - ``rx_lost_reset_sync`` in ``port_core``
     - asynchronously
   * - ``rx_clk[n]``
     - ``rx_async_rst``
     - ``card_rst``, loss of RXC
     - none
     - ``rx_async_reset_sync`` in ``port_core``
     - asynchronously (receive MAC)
   * - ``rx_clk[n]``
     - ``rx_rst``
     - ``card_rst``, loss of RXC
     - port disable (``CONTROL`` bits 7 to 4)
     - ``rx_reset_sync`` in ``port_core``
     - synchronously (receive MAC, the lane writers' frame action, the
       control unit's MAC address copy and statistics handshake)

A ``reset_sync`` is a chain of two flops, set asynchronously by ``rst_in``
and shifting in ``request``. ``rst_in`` carries only the card reset or a
clock loss, and the output rises as soon as it does. A request is sampled
like data, so the output rises on the second rising edge after the request
is seen and falls on the second rising edge after every source has
released. A request must be held for at least two periods of the clock that
takes it, which the ``CONTROL`` bits, held from one SPI write to the next,
always are. In the engine and transmit domains the chains are the only
flip-flops with an asynchronous set, and a register that has no reset, such
as a datapath register, still has none. What each reset clears is given in
:doc:`specification`.

Loss of lock of either PLL asserts ``card_rst`` (``montero_top``), so every
domain is reset, the register bank included, and not only the domains that
the PLL clocks. Every chain is set at once whatever its clock does. The
registers of the engine and transmit domains take the reset on their next
clock edges, at the latest when the PLLs lock again, because ``card_rst``
holds every chain until then and the chain holds the reset for two more
edges.

A reset must not clear a register part-way through a cycle while a
register outside that reset samples its output. Because every reset but the
card reset and a clock loss is applied on a clock edge, the framer's
``txq_valid`` and the dispatcher's credit flops are cleared on an edge, and
the transmit FIFO's write pointers and the report crossing, outside the
engine reset, sample either the old or the cleared value whole.

Each unit has its own synchronizer because nextpnr times the reset net like
a data input in both directions: one synchronizer whose output reached
flip-flops on both sides of the device gave a path that no placement could
fit in one ``eng_clk`` or ``tx_clk`` period. Each chain resolves the request
on its own, so units of one domain enter and leave reset on the same edge or
one cycle apart. The reset tests of the top-level testbench are also run
with each unit held one cycle late against the others and one cycle early,
through a simulation-only delay in ``reset_sync`` (:doc:`testbench`, reset
skew). ``card_rst`` also reaches each port, which synchronizes it to its own
receive clock for the lane writers.

Inside each port, its ``eng_rst`` ends in one local flop per lane, one for the
transmit FIFO's write side and the ``txq_ready`` flop, and only the local
flops fan out. The local copy follows ``eng_rst`` by one
``eng_clk`` cycle in both directions. A ready output whose logic is cleared
by such a copy also takes the unit's input reset into its next value
(``txq_ready``, the dispatcher's ``tok_ready`` and ``out_ready``, the
verifiers' ``vq_ready``), so it is low from the edge at which the copy is
set and no transfer is taken by logic in reset. A transmit reset enters the write side
of each transmit FIFO as a request into ``read_reset_sync`` in ``eng_clk``,
and the write side's clear returns as a request into ``write_clear_sync`` in
``tx_clk``. The read side is held by ``tx_rst`` and by the returning clear,
so it is cleared from the first cycle of the transmit reset and leaves reset
only after the write side's clear has ended and crossed back.

In a receive domain the card reset and a clock loss clear the receive MAC's
control state and the lane writers at once. A port disable reaches
``rx_rst`` through its chain and clears the receive MAC's control state and
the lane writers' frame action on a clock edge. The control unit's MAC
address copy and statistics handshake take ``rx_rst`` as a whole
synchronously. While RXC is lost they hold their values, and they are
cleared on the edges after RXC returns, before ``rx_rst`` releases.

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
     - request into a reset synchronizer each way: ``tx_rst`` to the write
       side, and the write side's clear back to the read side
     -
   * - ``eng_clk``
     - ``tx_clk``
     - lane generation, credit limit and committed offset for the header
       stamp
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
     - 2-flop synchronizer, into ``rx_clk[n]`` as the request of
       ``rx_reset_sync``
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
     - ``eng_clk``, ``tx_clk``
     - engine reset bit, transmit reset bit
     - request into each unit's reset synchronizer
     -
   * - any
     - any
     - reset request and release
     - per-unit ``reset_sync``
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
