Interface timing
================

The card has five synchronous external interfaces: RGMII receive and
transmit on each port, the configuration flash, the board-controller SPI
and MDIO. Each budget below adds the worst case of every contribution, and
an interface meets its budget when every margin is zero or positive.

Figures marked (assumed) describe parts that are not chosen yet or the
board, and must be checked against the chosen parts before release. PHY
figures come from the RGMII specification version 2.0 and are assumed to
hold for the PHY. ECP5 I/O figures come from the ECP5 and ECP5-5G Family
Data Sheet, section External Switching Characteristics, for speed grade 8,
and were not rechecked against its latest revision. Delays inside the FPGA
come from routed nextpnr reports, whose worst clock-to-pin and pin-to-clock
paths bound every pin of a domain. nextpnr does not model the pad buffers,
so the budgets add an output buffer of up to 4 ns and an input buffer of up
to 2 ns (assumed). Every trace delay (flight time) on the board is taken as
0 ns in the budgets of the flash, the board-controller SPI and MDIO
(assumed), so the board must cover its flight times from their margins.
The RGMII budgets take the skew between each clock and its data instead.

.. list-table:: FPGA delays used below
   :header-rows: 1

   * - Name
     - Path
     - Bound
   * - *d*\ :sub:`out`
     - ``ctl_clk`` register to an output pin
     - 1 to 14 ns (route plus the buffer)
   * - *d*\ :sub:`in`
     - input pin to its first ``ctl_clk`` register
     - 0 to 8 ns (route plus the buffer)
   * - *d*\ :sub:`sck`
     - ``ctl_clk`` register through USRMCLK to the MCLK pin
     - 1 to 15 ns (assumed, because nextpnr does not time USRMCLK)

The bounds of *d*\ :sub:`out` and *d*\ :sub:`in` were set from an earlier
pin proof, which gave 10.1 ns and 5.8 ns of route (figures written with
1f2b88f). The routed figures at 827ea3e are given below. Those of the pin
proof come from ``make flow-io-proof``, which gives the same figures on
fff88a0. Those of the eight-engine image come from seed 1 of ``make
release-flash`` at 827ea3e, read with ``flow/timing_report.py``.

.. list-table:: Routed pin paths at 827ea3e
   :header-rows: 1

   * - Path
     - Pin proof
     - Eight-engine image
     - With the buffer
     - Against the bound
   * - ``ctl_clk`` register to an output pin
     - 9.134 ns
     - 7.655 ns
     - 13.134 ns and 11.655 ns
     - met by 0.866 ns and 2.345 ns
   * - input pin to a ``ctl_clk`` register
     - 5.744 ns
     - 7.720 ns
     - 7.744 ns and 9.720 ns
     - met by 0.256 ns on the pin proof, exceeded by 1.72 ns on the
       eight-engine image

At a6f3a01, the release 1.0 commit, seed 1 of ``make release`` gives
8.068 ns from ``ctl_clk`` to a pin and 6.266 ns from a pin to ``ctl_clk``
(``flow/timing_report.py`` on its routed report). With the buffers that is
12.068 ns against 14 ns and 8.266 ns against 8 ns, so the input bound is
exceeded by 0.266 ns on the released bitstream, and the CS_N set-up
margin below is 1.734 ns instead of 2 ns. The pin paths change with every
placement.

At 827ea3e the eight-engine image exceeded the input bound of 8 ns. The margins in the
sections below are those of the bounds. Every check that takes
*d*\ :sub:`in,max` loses 1.72 ns on the eight-engine image, and its margin
with *d*\ :sub:`in,max` = 9.72 ns is:

.. list-table:: Margins of the eight-engine image (827ea3e)
   :header-rows: 1

   * - Check
     - At the bound
     - Eight-engine image
   * - flash MISO setup at the card
     - 9 ns
     - 7.28 ns
   * - board-controller SCK level seen by a sample
     - 17 ns
     - 15.28 ns
   * - board-controller MOSI stable when sampled
     - 17 ns
     - 15.28 ns
   * - board-controller MISO valid before the next rising edge
     - 13 ns
     - 11.28 ns (SCK up to 1000 / 88.72 = 11.27 MHz)
   * - board-controller CS_N seen a cycle before the first rising edge
     - 2 ns
     - 0.28 ns
   * - MDIO data from the PHY at the card before it is taken
     - 38 ns
     - 36.28 ns

The output bound holds on both images, so no margin that takes
*d*\ :sub:`out,max` changes. No check in the flow compares the routed pin
paths with these bounds. ``flow/timing_report.py`` prints them, and they
are read by hand.

RGMII receive
-------------

The PHY delays RXC internally (RGMII-ID), so at the card's pins each RXC
edge sits in the middle of its data eye. The port captures RXD and RX_CTL
in IDDRX1F cells clocked by RXC from its PCLK pin, which is the generic
DDR X1 centered receive interface of the data sheet (GDDRX1_RX.SCLK.Centered).
Each data input must pass a DELAYG with DEL_MODE SCLK_CENTERED before its
IDDRX1F. That delay matches the data path to the insertion delay of the
RXC clock tree, and the data sheet figures below apply only with it.
nextpnr does not time the path from a pin to its I/O cell, so ``make
flow-io-cells`` checks the netlist instead: every RXD and RX_CTL pin must
reach its IDDRX1F through such a DELAYG, every IDDRX1F must be clocked by
its port's RXC, and every transmit pin must leave an ODDRX1F on the clock
named here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - PHY data valid before RXC (TsetupT, delayed clock)
     - 1.2 ns
     - RGMII 2.0 (assumed)
   * - PHY data valid after RXC (TholdT, delayed clock)
     - 1.2 ns
     - RGMII 2.0 (assumed)
   * - skew between RXC and the data traces
     - 0.1 ns
     - board (assumed)
   * - IDDRX1F setup (tSU_GDDRX1_centered)
     - 0.52 ns
     - data sheet
   * - IDDRX1F hold (tHO_GDDRX1_centered)
     - 0.52 ns
     - data sheet

The setup margin is 1.2 − 0.1 − 0.52 = 0.58 ns and the hold margin is the
same. The interface runs at 250 Mb/s per pin against the 500 Mb/s limit of
the data sheet.

RGMII transmit
--------------

The PHY is assumed to add no transmit clock delay. TXD and TX_CTL leave
ODDRX1F cells clocked by ``tx_clk``. TXC leaves an ODDRX1F with D0 = 1 and
D1 = 0 clocked by ``tx_clk_90``, so each TXC edge follows the data
transitions by a quarter period (2 ns). This is the generic DDR X1 centered
transmit interface of the data sheet (GDDRX1_TX.SCLK.Centered), with both
clocks from one PLL on primary clock nets. The unit interval (UI) is 4 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - data valid before TXC (tDVB_GDDRX1_centered)
     - ½ UI − 0.67 ns = 1.33 ns
     - data sheet
   * - data valid after TXC (tDVA_GDDRX1_centered)
     - ½ UI − 0.67 ns = 1.33 ns
     - data sheet
   * - skew between TXC and the data traces
     - 0.1 ns
     - board (assumed)
   * - PHY setup (TsetupR)
     - 1.0 ns
     - RGMII 2.0 (assumed)
   * - PHY hold (TholdR)
     - 1.0 ns
     - RGMII 2.0 (assumed)

The setup margin is 1.33 − 0.1 − 1.0 = 0.23 ns and the hold margin is the
same. A PHY that adds its own transmit delay would see the clock 4 ns late
and fail, so the PHY's transmit delay must be off.

Configuration flash
-------------------

The loader reads the flash with READ (0x03) in SPI mode 0. It drives SCK
from a ``ctl_clk`` register through USRMCLK, high for one ``ctl_clk``
period and low for at least one, so SCK runs at up to 25 MHz. MOSI and
CS_N change on the ``ctl_clk`` edge that lowers SCK, and the flash samples
MOSI on the next rising edge, 20 ns later. MISO is registered on every
``ctl_clk`` edge, and the loader takes the value registered on the edge
that lowers SCK again, one SCK period (40 ns) after the falling edge that
launched the bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - flash data in setup (tDVCH)
     - 2 ns
     - flash (assumed)
   * - flash data in hold (tCHDX)
     - 5 ns
     - flash (assumed)
   * - flash clock low to output valid (tCLQV)
     - 8 ns
     - flash (assumed)
   * - flash output hold (tCLQX)
     - 0 ns
     - flash (assumed)
   * - flash READ clock limit
     - 50 MHz
     - flash (assumed)
   * - trace delay of MCLK, MOSI, MISO and CS_N
     - 0 ns
     - board (assumed)

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - MOSI setup at the flash
     - 20 + *d*\ :sub:`sck,min` − *d*\ :sub:`out,max` − tDVCH = 20 + 1 − 14 − 2
     - 5 ns
   * - MOSI hold at the flash
     - 20 + *d*\ :sub:`out,min` − *d*\ :sub:`sck,max` − tCHDX = 20 + 1 − 15 − 5
     - 1 ns
   * - MISO setup at the card
     - 40 − *d*\ :sub:`sck,max` − tCLQV − *d*\ :sub:`in,max` = 40 − 15 − 8 − 8
     - 9 ns
   * - MISO hold at the card
     - *d*\ :sub:`sck,min` + tCLQX = 1 + 0
     - 1 ns

MISO hold holds because the next bit appears only after the SCK edge that
the sampling ``ctl_clk`` edge itself launches. The MOSI hold margin is the
smallest and rests on the assumed USRMCLK delay.

The budget takes no flight time, so the board must cover it from the
margins. MCLK arriving later than MOSI at the flash takes from the MOSI hold
margin of 1 ns, and MOSI arriving later than MCLK from the MOSI setup margin
of 5 ns. The MCLK trace to the flash and the MISO trace back add up and take
from the MISO setup margin (9 ns at the bound, 7.28 ns on the eight-engine
image), and they add to the MISO hold margin.

Board-controller SPI
--------------------

The board controller is the SPI master, in mode 0 with SCK up to 10 MHz.
The card samples SCK, CS_N and MOSI in ``ctl_clk`` through 2-flop
synchronizers and finds the SCK edges with a third flop. MOSI passes a
synchronizer of the same depth and is shifted in on the cycle that sees the
rising SCK edge. MISO changes on the ``ctl_clk`` edge after that cycle, so
the slave updates MISO just after the master has sampled it, a full SCK
period before the next sample. The master is assumed to keep each SCK level
for at least 45 ns, to change MOSI on the falling edge, to sample MISO with
a setup of 5 ns and no hold, to lower CS_N at least 50 ns before the first
rising edge and to keep it high for at least 100 ns between transactions
(assumed). Every trace delay is taken as 0 ns (assumed).

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - each SCK level seen by a sample
     - 45 − (20 + *d*\ :sub:`in,max`) = 45 − 28
     - 17 ns
   * - MOSI stable when sampled, taken at most 28 ns after the rising edge
     - 45 − 28
     - 17 ns
   * - MISO valid before the next rising edge
     - 100 − 5 − (*d*\ :sub:`in,max` + 3 × 20 + *d*\ :sub:`out,max`) = 95 − 82
     - 13 ns
   * - MISO held after the rising edge
     - 2 × 20 + *d*\ :sub:`in,min` + *d*\ :sub:`out,min` − 0
     - 41 ns
   * - CS_N seen a cycle before the first rising edge
     - 50 − (20 + *d*\ :sub:`in,max` + 20) = 50 − 48
     - 2 ns

The MISO path allows SCK up to 1000 / 87 = 11.5 MHz. The CS_N setup margin
is the smallest and rests on the assumed controller figure. On the
eight-engine image every margin above that takes *d*\ :sub:`in,max` is
1.72 ns smaller, which leaves 0.28 ns on CS_N (FPGA delays, above). The
output enable of MISO follows CS_N without a synchronizer, so the line is
released as soon as CS_N rises.

The budget takes no flight time, so the board must cover it from the
margins. The SCK trace to the card and the MISO trace back add up and take
from the MISO setup margin. A CS_N or MOSI trace longer than the SCK trace
takes from the CS_N or MOSI margin.

MDIO
----

Each MDIO master divides ``ctl_clk`` by 20, so MDC runs at 2.5 MHz with
200 ns high and 200 ns low. A bit period starts on the falling MDC edge,
where the master changes MDIO, and MDC rises 200 ns later. On a read the
master takes MDIO through a 2-flop synchronizer on the ``ctl_clk`` edge that
raises MDC, so it uses the pin value of 40 ns before the next rising edge.
The PHY is assumed to meet IEEE 802.3 clause 22.3.4, which asks for a setup
and a hold of 10 ns at the PHY and lets the PHY drive MDIO 0 to 300 ns after
a rising MDC edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - MDIO setup at the PHY
     - 200 − *d*\ :sub:`out,max` − 10 = 200 − 14 − 10
     - 176 ns
   * - MDIO hold at the PHY
     - 200 − *d*\ :sub:`out,max` − 10
     - 176 ns
   * - PHY data at the card before it is taken
     - 400 − 40 − *d*\ :sub:`out,max` − 300 − *d*\ :sub:`in,max` = 360 − 14 − 300 − 8
     - 38 ns
   * - PHY data held after it is taken
     - 40 + *d*\ :sub:`out,min`
     - 41 ns

The budget takes no flight time (assumed). The MDC trace to the PHY and
the MDIO trace back take from the read margin (38 ns at the bound, 36.28 ns
on the eight-engine image). The MDIO lines need a board pull-up for the
turnaround, because the internal pull-up is too weak at 2.5 MHz.

Sign-off of the routed design
-----------------------------

Internal paths are timed by nextpnr against the FREQUENCY constraints of
``constraints/montero.lpf``. ``flow/timing_report.py`` reads the achieved
frequency of every clock from the ``--report`` JSON and gives the setup
slack as the constrained period minus the achieved one. A run counts only
when its log shows a finished run with a post-route timing section and when
the ``ERROR`` lines of the log agree with nextpnr's closing error tally, so a
truncated or crashed run fails the report.

nextpnr 0.11.1 computes hold (min-delay) checks on the routed design but
prints no hold slack, neither in the log nor in the ``--report`` JSON, whose
sections are ``fmax``, ``critical_paths``, ``utilization`` and, with
``--detailed-timing-report``, ``detailed_net_timings``. It lists each hold
violation as an error with its path, at most ten, behind a line giving their
number, and prints neither when there is none. The report therefore gives,
for each clock, the number of hold violations listed in the log and the total
of the worst listed path, and it counts a clock as meeting hold only when no
violation is listed and the error tally shows that none was left out. No
hold margin is known beyond that. The detailed net timing gives the least
and the greatest routed delay of every arc, which ``flow/check_skew.py``
uses for the Gray-coded buses (:doc:`clocks`).

The release rule is read over four placement seeds (``make release-pnr``).
The committed seed (``FLOW_SEED``) and at least one of the other three must
meet every clock, setup and hold. Every seed is reported. The target fails
when the committed seed misses, when no other seed meets every clock, or
when a report or log is missing or cannot be parsed.

Pin path bounds
---------------

TABLE_PLACEHOLDER_TEXT

.. list-table::
   :header-rows: 1

   * - Pins
     - Path
     - Clock
     - Least (ns)
     - Greatest (ns)
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_wp_n``, ``flash_hold_n``
     - register to pin
     - ``ctl_clk``
     - 1
     - 10
   * - ``MCLK``
     - register to pin
     - ``ctl_clk``
     - 1
     - 11
   * - ``bc_miso``, ``mdc_left``, ``mdc_right``, ``mdio_left``, ``mdio_right``
     - register to pin
     - ``ctl_clk``
     - 1
     - 10
   * - ``bc_int_n``, ``phy*_rst_n``
     - register to pin
     - ``ctl_clk``
     - 0
     - one period
   * - ``led_link*``, ``led_act*``
     - register to pin
     - ``tx_clk``
     - 0
     - one period
   * - ``flash_miso``
     - pin to register
     - ``ctl_clk``
     - 0
     - 6
   * - ``board_rst_n``
     - pin to register
     - each
     - 0
     - one period
   * - ``bc_sck``, ``bc_cs_n``, ``bc_mosi``, ``mdio_left``, ``mdio_right``, ``phy*_int_n``
     - I/O register
     - ``ctl_clk``
     - -
     - -
   * - ``phy*_rxd*``, ``phy*_rx_ctl``, ``phy*_txd*``, ``phy*_tx_ctl``, ``phy*_txc``
     - I/O cell
     - -
     - -
     - -
   * - ``osc_clk``, ``phy*_rxc``
     - clock
     - -
     - -
     - -

Unit boundaries
---------------

At eight engines the units sit far apart on the die, so a path that leaves
a register in one unit, passes through the logic of a second and ends in a
register of a third (or of the first again) has to cross the die twice in
one cycle. ``make flow-boundaries`` runs ``flow/check_boundaries.py`` on the
flattened netlist and lists every such class of paths, where a unit is a
top-level instance (``ports[2]``, ``engines[5]``, ``dispatch``,
``dictionary``). The check fails on any class that ``flow/boundaries.txt``
does not list, and on a listed class that no longer occurs. The classes
allowed there are the reset requests and PLL lock signals on their way into
the reset synchronizers, which assert asynchronously, and the MDIO pad,
whose output and input meet in a tristate buffer of the netlist.

The engines' output handshake to the dispatcher passes a register slice of
its own at the top level (``rtl/skid_stage.sv``), whose valid, data and
ready all leave flip-flops, because the framer's ``out_ready`` depended on
the engine's ``out_valid`` in the same cycle.

Long paths of the eight-engine image
------------------------------------

The placements of the eight-engine image and the units placed alone showed
the paths below. Each is either built out of the design, with the check
that keeps it out, or still open with its cause.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Change
     - Check
   * - Lane writer's credit compare behind the Gray decode of the consumed
       pointer
     - The decoded word and the whole credit limit are registered, and a
       frame's credit is decided at its header from them.
     - Port test ``credit_wrap`` (fails on a limit whose top bits lag)
   * - Transmit FIFO block RAM output into its own clock enable
     - The fetch reads from registers only (pointers, limit and reserved
       count), so no RAM output reaches a RAM read enable.
     - ``make port-boundary`` (fails on a planted fetch that reads the RAM
       output)
   * - ``eng_rst`` across the die into handshake logic
     - A reset synchronizer per port, engine, the dispatcher and the
       dictionary, and register copies of the reset per block inside the
       dispatcher (14) and the engine. No reset term enters a ready path.
     - ``make dispatch-test`` (``register_copies.py``), ``make
       engine-fanout``
   * - ``vq_ready`` from one engine through the dictionary to the other
       engine of its pair
     - ``vq_ready`` is registered from "register empty, or sure to be taken
       whatever the other engine offers".
     - ``make dict-ready`` (in ``make dict-test``)
   * - Dispatcher's grant behind the registered ``job_idle``
     - ``job_idle`` is registered where it enters the job table, so the
       grant starts at a flip-flop.
     - ``register_copies.py`` (``job_idle`` must reach one flip-flop D
       input), the job-table Murphi model
   * - Verifier's count of missing bytes
     - The count has its own stage and its own copy of the word-return
       flag.
     - ``make dict-ooc`` (no verifier path is the worst on any seed)
   * - Lane feeds into the dispatcher
     - Open. Every output of ``port_core`` leaves a flip-flop, but the
       dispatcher's ``tok_ready`` depends on ``tok_valid``, ``tok_kind``
       and ``tok_eof`` through three or four LUTs. A register at the
       dispatcher end would decide ``tok_ready`` from a token seen two
       cycles before, while the port promises only one cycle without a
       reset, cut or skip token after an entry, so a lane could no longer
       take an entry every cycle.
     - ``make port-boundary``, ``make dispatch-outputs``
