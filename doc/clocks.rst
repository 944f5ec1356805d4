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

The card reset reaches the engine and transmit domains through one
synchronizer each in ``montero_top`` (``card_eng_reset_sync`` and
``card_tx_reset_sync``). Their outputs, ``card_rst_eng`` and
``card_rst_tx``, set every other synchronizer of that clock at once and
release them all on one edge, along a path from one flop that nextpnr
times. Routed from the pin to every synchronizer, the release reached the
``tx_clk`` synchronizers over a spread of 8.579 ns, more than a period
(seed 3 of ``make release-pnr`` at fb89697), so two units could have left
reset two cycles apart. The control domain has one synchronizer and each
receive domain lies within its port, so they take ``card_rst`` directly.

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
     - ``card_rst_tx``
     - ``card_rst``
     - none
     - ``card_tx_reset_sync`` in ``montero_top``
     - asynchronously, to the other ``tx_clk`` chains
   * - ``tx_clk``
     - ``tx_rst``
     - ``card_rst_tx``
     - ``CONTROL`` bit 1 (transmit reset)
     - ``tx_reset_sync`` in ``montero_top`` for the control unit, and
       ``port_resets[n].tx_sync`` per port
     - synchronously
   * - ``tx_clk``
     - ``tx_card_rst``
     - ``card_rst_tx``
     - none
     - ``tx_card_reset_sync`` in each ``port_core``
     - synchronously
   * - ``tx_clk``
     - transmit FIFO read side
     - ``card_rst_tx``
     - ``tx_rst``, the write side's clear
     - ``write_clear_sync`` in each ``tx_fifo``
     - synchronously
   * - ``eng_clk``
     - ``card_rst_eng``
     - ``card_rst``
     - none
     - ``card_eng_reset_sync`` in ``montero_top``
     - asynchronously, to the other ``eng_clk`` chains
   * - ``eng_clk``
     - ``eng_rst``
     - ``card_rst_eng``
     - ``CONTROL`` bit 0 (engine reset)
     - ``eng_reset_sync`` in ``montero_top`` for the control unit, the flash
       loader and the installer, and one each for every port
       (``port_resets[n].eng_sync``), every engine with its output stage
       (``engine_resets[e].sync``), the dispatcher and the dictionary
     - synchronously
   * - ``eng_clk``
     - ``eng_card_rst``
     - ``card_rst_eng``
     - none
     - ``eng_card_reset_sync`` in each ``port_core`` and
       ``eng_lane_reset_sync`` per lane
     - synchronously
   * - ``eng_clk``
     - transmit FIFO write side
     - ``card_rst_eng``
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
holds every chain until then, and the first chain of the domain and then
each unit's chain hold the reset for two more edges each.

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
flops fan out. Its ``tx_rst`` ends in one flop, ``tx_port_rst``, which
follows it by one ``tx_clk`` cycle and is the only transmit reset that the
port's transmit MAC, transmit FIFO read side, clock monitor counters and
transmit counters take. The local copy follows ``eng_rst`` by one
``eng_clk`` cycle in both directions. A ready output whose logic is cleared
by such a copy also takes the unit's input reset into its next value
(``txq_ready``, the dispatcher's ``tok_ready`` and ``out_ready``, the
verifiers' ``vq_ready``), so it is low from the edge at which the copy is
set and no transfer is taken by logic in reset. A transmit reset enters the write side
of each transmit FIFO as a request into ``read_reset_sync`` in ``eng_clk``,
and the write side's clear returns as a request into ``write_clear_sync`` in
``tx_clk``. The read side is held by ``tx_port_rst`` and by the returning
clear, so it is cleared from the cycle after the transmit reset asserts and leaves reset
only after the write side's clear has ended and crossed back.

In a receive domain the card reset and a clock loss clear the receive MAC's
control state and the lane writers at once. A port disable reaches
``rx_rst`` through its chain and clears the receive MAC's control state and
the lane writers' frame action on a clock edge. The control unit's MAC
address copy and statistics handshake take ``rx_rst`` as a whole
synchronously. While RXC is lost they hold their values, and they are
cleared on the edges after RXC returns, before ``rx_rst`` releases.

``make flow-resets`` holds the synthesized netlist to this plan. Every
asynchronous reset or set is traced back through gates and through the data,
clock enable and reset inputs of every flip-flop, and the trace may end only
on a constant, ``board_rst_n``, a PLL lock or, for a register of its own
port's receive clock, a clock monitor's present flag
(``flow/reset_roots.txt``). A register of ``eng_clk`` or ``tx_clk`` may see
only the first three. Each failing reset net is reported with the nearest
registers or pins on its failing paths and the registers that it reaches in
each clock, and ``make flow-resets-test`` shows the check failing on small
designs that break the plan.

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
       a small descriptor FIFO in LUT RAM that is read only after the count
       has crossed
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
     - held value with request and acknowledge (``hold_sync``)
     -
   * - ``rx_clk[n]``
     - ``eng_clk``
     - lane commit still waiting when RXC stops
     - held value, frozen by the clock loss and read after the loss has
       crossed (``lane_writer`` to ``lane_feed``)
     -
   * - ``eng_clk``
     - ``tx_clk``
     - end of the last whole frame in the transmit FIFO, and the frames a
       flush discards
     - held value with request and acknowledge (``hold_sync``)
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
     - held value with request and acknowledge (``hold_sync``)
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
       acknowledge (``stat_snapshot``)
     -
   * - ``ctl_clk``
     - ``eng_clk``, ``rx_clk[n]``, ``tx_clk``
     - counter select of each domain
     - quasi-static, loaded only while the domain's handshake is idle and
       held from a cycle before the request until the acknowledge has
       fallen, sampled without a synchronizer (``stat_request`` to
       ``stat_group``, checked in simulation)
     -
   * - ``ctl_clk``
     - ``eng_clk``, ``rx_clk[n]``, ``tx_clk``
     - MAC addresses, ``JOB_TIMEOUT``, ``DRAIN_TIMEOUT``
     - held value, sampled while a synchronized ``stable`` is high and
       changed only after every destination has acknowledged that it stopped
       (``ctl_hold_crossing``)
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
     - asynchronous FIFO in LUT RAM (``image_fifo``), write pointer in
       Gray code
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
prints the worst path of each clock pair for reference only, because no
period bounds a path between two asynchronous clocks, and the crossing check
below judges every such path. The units' own documents list the modules
that implement each crossing.

Held-value crossings
--------------------

A held value crosses as a whole word that stays still while the destination
loads it, and single synchronized bits of a handshake say when the load may
happen. Each bound below runs from the source edge that launches the value to
the first destination edge that can load it, counted in periods of the two
clocks. The handshake bit leaves on the same source edge or a later one, and
the first flop of its synchronizer can take it on the first destination edge
after it arrives (edge 1 below). A bit that arrives inside that flop's hold
window (0.232 ns) may still be taken on the edge, but the bit's own
clock-to-output is longer than that, so edge 1 is never earlier than the
launching edge that the bounds count from. The handshake bit's route only delays edge 1, so it is left
out of every bound as margin.

``hold_sync``
  ``src_held`` loads and ``request`` toggles on the same source edge.
  ``request_sync`` passes the toggle to ``request_seen`` on edge 2, and
  ``dst_data`` loads ``src_held`` on edge 3. ``src_held`` changes again
  only after the acknowledge has crossed back. The data route must stay
  within 2 destination periods less setup.

``ctl_hold_crossing``
  ``held`` loads one source edge before ``stable`` rises, and each
  destination loads ``value`` on edge 3 after ``stable`` arrives. ``held``
  changes only after every destination has dropped ``sampled`` and the drop
  has crossed back. The bound is 1 source and 2 destination periods.

image FIFO
  The loader's FIFO (``image_fifo``) writes its LUT RAM on the ``ctl_clk``
  edge that moves ``wr_gray``. The pointer reaches ``rd_valid`` on edge 2
  and the loader takes ``rd_data`` on edge 3, so the bound is 2
  destination periods. nextpnr does not time a LUT RAM from its write clock,
  so the check takes the reported ``eng_clk`` arrival at each register that
  the RAM output reaches and puts the RAM's write-to-read delay (WCK to F) in
  place of the read address register's clock-to-output, both from the speed
  grade's timing data.

lane records
  A lane writes a record on the ``rx_clk`` edge that advances
  ``record_count``, and the Gray code of the new count leaves on the same
  edge, so a count that has crossed holds every record written before RXC
  stops. The code reaches ``dst_gray`` of ``record_count_sync`` on edge 2,
  and the decode takes two more edges before ``lane_feed`` can use the
  count. The bound counts only the synchronizer, 2 destination periods.

frozen lane state
  The commit that a lane writer holds when RXC stops reaches ``lane_feed``
  through ``held_*`` and is used only after the clock loss has crossed. The feed's head register samples them every cycle, but its
  value counts only once the loss has been seen. The monitor declares a loss
  after 125 ``tx_clk`` cycles (1,000 ns) without an edge of
  ``rx_divider[2]``, and the last receive edge comes at most 3 receive
  cycles after that toggle, so the state has been still for 976 ns.

counter select
  ``stat_request`` loads ``groups`` and ``member`` one ``ctl_clk`` edge
  before ``dst_req`` rises. In the counter domain ``req_seen`` rises on edge
  2, ``capture`` on edge 3, and the shadow loads on edge 4 from the group
  word, which was registered on edge 3 from ``member_copy`` and
  ``selected_copy``. The copies must therefore hold the new select on edge 2,
  1 source and 1 destination period after it leaves. The receive domain's
  single group feeds the shadow without its word register and has one period
  more.

counter shadow
  ``src_shadow`` loads on the edge that raises ``src_ack``. The acknowledge
  reaches the register bank on ``ctl_clk`` edge 2, ``snap_done`` rises on
  edge 3, and only then does the read mux show the shadow, so the SPI shift
  register takes it on edge 4 at the earliest, 3 destination periods.

The check reads its bounds from this table. A source or destination names a
module, or one register of it, and *any* stands for every register of the
destination clock. A path that is never written is listed and not timed.

.. list-table:: Held-value bounds
   :header-rows: 1

   * - Crossing
     - Source
     - Destination
     - Bound
   * - request and acknowledge
     - ``hold_sync``
     - ``hold_sync``
     - 2 destination
   * - stable value
     - ``ctl_hold_crossing``
     - ``ctl_hold_crossing``
     - 1 source + 2 destination
   * - image FIFO
     - ``image_fifo.memory``
     - any
     - 2 destination
   * - lane records
     - ``lane_buffer.records``
     - any
     - 2 destination
   * - frozen lane state
     - ``lane_writer``
     - any
     - 976 ns
   * - counter select
     - ``stat_request``
     - ``stat_group``
     - 1 source + 1 destination
   * - counter shadow
     - ``stat_snapshot.src_shadow``
     - any
     - 3 destination

With the constrained periods (``tx_clk`` and ``rx_clk[n]`` 8 ns, ``eng_clk``
11.111 ns, ``ctl_clk`` 20 ns) the bounds of the instances are:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Instances
     - Clocks
     - Bound (ns)
   * - request and acknowledge
     - ``report_sync``, ``host_sync`` of each ``port_core``,
       ``committed_sync`` and ``discard_sync`` of each ``tx_fifo``
     - ``eng_clk`` or ``rx_clk[n]`` to ``tx_clk``
     - 16.000
   * - request and acknowledge
     - ``command_sync`` of each ``lane_buffer``
     - ``eng_clk`` to ``rx_clk[n]``
     - 16.000
   * - request and acknowledge
     - ``final_count_sync`` of each ``lane_buffer``
     - ``rx_clk[n]`` to ``eng_clk``
     - 22.222
   * - stable value
     - ``mac_crossing`` of each port
     - ``ctl_clk`` to ``tx_clk`` and ``rx_clk[n]``
     - 36.000
   * - stable value
     - ``job_timeout_crossing``, ``drain_timeout_crossing``
     - ``ctl_clk`` to ``eng_clk``
     - 42.222
   * - image FIFO
     - ``loader.fifo``
     - ``ctl_clk`` to ``eng_clk``
     - 22.222
   * - lane records
     - each ``lane_buffer``
     - ``rx_clk[n]`` to ``eng_clk``
     - 22.222
   * - frozen lane state
     - each ``lane_buffer``
     - ``rx_clk[n]`` to ``eng_clk``
     - 976
   * - counter select
     - ``statistics``
     - ``ctl_clk`` to ``eng_clk``, to ``tx_clk`` and to ``rx_clk[n]``
     - 31.111, 28.000, 28.000
   * - counter shadow
     - ``statistics``
     - ``eng_clk``, ``tx_clk``, ``rx_clk[n]`` to ``ctl_clk``
     - 60.000

A receive clock may run 100 ppm fast, which takes 1.6 ps off two of its
periods, and the check uses the constrained periods.
The setup of a flip-flop's data and clock-enable inputs is zero in the speed
grade's timing data, and 0.287 ns for LSR.

Every other path between two clocks ends in the first flop of a
synchronizer. A ``sync_bit`` or ``ctl_sync`` takes one register of another
clock, straight or through logic that only gates it with signals of its own
clock (a synchronous reset), and a ``reset_sync`` takes its input on an
asynchronous set. A single bit has no other bit to agree with, so its route
only decides on which destination edge the new level is seen, and each user
(the handshakes above, the port enables, the RXC toggle and each bit of a
Gray code, whose skew is checked separately) waits for the level, not for a
time. A reset asserts at once without a clock and is released on its own
clock. These paths need no bound.

``make release-pnr`` runs ``flow/check_crossings.py`` on every seed, and
``make flow-crossings`` runs it on one. From the routed netlist it follows
each register input back through the logic to every register that reaches
it within a cycle, and sorts each path between two clocks as a Gray-coded
source bit into a synchronizer, a synchronizer input straight from one
register, a reset synchronizer input, or a row of the table above, matched
by the module that each register comes from. A cell's module is the RTL file
in its ``src`` attribute, and a LUT RAM, which keeps only the Yosys map's,
takes the module of the instance it sits in. The check fails on a path that
fits none of these, on a synchronizer whose logic merges two registers of
other clocks, which could glitch, on a row or an
instance of ``hold_sync`` or ``ctl_hold_crossing`` with no crossing in the
routed design, on an input with no arrival in the report, and on a bus whose
worst arrival plus setup exceeds its bound. nextpnr reports one arrival per
launching clock at each input without saying which, so the worst of them
stands for the crossing, or the worst path that nextpnr reports for the pair
of clocks where that is shorter. Either can only make the check stricter. ``make
release-crossings-test`` shows the check pass on the committed seed and fail
on it with the ``hold_sync`` bound cut to 0.5 ns. ``flow/pin_paths.py``
checks the paths to and from the pins.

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

