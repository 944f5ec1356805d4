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
come from routed nextpnr reports, and every routed pin path of a run is
held to the bound below that its budget takes (Pin path bounds). nextpnr
does not model the pad buffers, so the budgets add an output buffer of up
to 4 ns and an input buffer of up to 2 ns (assumed). Every trace delay
(flight time) on the board is taken as 0 ns in the budgets of the flash,
the board-controller SPI and MDIO (assumed), so the board must cover its
flight times from their margins. The RGMII budgets take the skew between
each clock and its data instead.

Every input of the control domain is taken into an input register in the
pin's own I/O cell (IFS1P3DX or IFS1P3BX): the board-controller SPI
inputs, both MDIO lines, the PHY interrupts and the flash MISO. For the
first three the register is the first flop of a synchronizer, and for the
flash MISO it is the sample flop of the loader and the flash window. Their
sampling point therefore does not depend on placement, and no route lies
between the pin and the register, so every input budget takes
*d*\ :sub:`io`. The board reset is the only input with a routed path, and
no budget takes it.

.. list-table:: FPGA delays used below
   :header-rows: 1

   * - Name
     - Path
     - Bound
   * - *d*\ :sub:`out`
     - ``ctl_clk`` register to a flash or board-controller output pin
     - 1 to 14 ns (route of 1 to 10 ns plus the buffer)
   * - *d*\ :sub:`mdio`
     - ``ctl_clk`` register to an MDC or MDIO pin
     - 1 to 24 ns (route of 1 to 20 ns plus the buffer)
   * - *d*\ :sub:`io`
     - input pin to its register in the I/O cell
     - −1 to 3 ns (buffer up to 2 ns, register setup and hold up to 1 ns
       each, assumed)
   * - *d*\ :sub:`sck`
     - ``ctl_clk`` register through USRMCLK to the MCLK pin
     - 1 to 15 ns (route of 1 to 11 ns, plus USRMCLK and the buffer up to
       4 ns, assumed, because nextpnr does not time USRMCLK)

*d*\ :sub:`io` is the window around a ``ctl_clk`` edge at the register in
which a pin change may or may not be taken. A change reaches the register
up to 2 ns after it reaches the pin and must arrive 1 ns before the edge to
be taken for certain, so *d*\ :sub:`io,max` is 3 ns. A change that reaches
the register within 1 ns after the edge may still be taken, so
*d*\ :sub:`io,min` is −1 ns. nextpnr reports no delay for this path.

Before the input registers, each of these inputs reached a fabric register
through a route. It was 5.744 ns on the pin proof and 7.720 ns on seed 1
of the eight-engine image of 827ea3e, 1.72 ns over the 6 ns of route that
the input bound of 8 ns then allowed, which left 0.28 ns of the
board-controller CS_N set-up margin. The routed pin paths of the pin proof
and of the one-engine and eight-engine images are given under Pin path
bounds.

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
     - 40 − *d*\ :sub:`sck,max` − tCLQV − *d*\ :sub:`io,max` = 40 − 15 − 8 − 3
     - 14 ns
   * - MISO hold at the card
     - *d*\ :sub:`sck,min` + tCLQX + *d*\ :sub:`io,min` = 1 + 0 − 1
     - 0 ns

MISO hold holds because the next bit appears only after the SCK edge that
the sampling ``ctl_clk`` edge itself launches. Its margin of 0 ns is the
smallest of the flash. Only the MCLK route of at least 1 ns is checked,
and the rest rests on assumed figures: no least delay in USRMCLK and the
MCLK buffer, the output hold of the flash and the hold time of the input
register. The MOSI hold margin of 1 ns rests on the assumed USRMCLK delay
as well.

The budget takes no flight time, so the board must cover it from the
margins. MCLK arriving later than MOSI at the flash takes from the MOSI hold
margin of 1 ns, and MOSI arriving later than MCLK from the MOSI setup margin
of 5 ns. The MCLK trace to the flash and the MISO trace back add up and take
from the MISO setup margin of 14 ns, and they add to the MISO hold margin.

Board-controller SPI
--------------------

The board controller is the SPI master, in mode 0 with SCK up to 10 MHz.
The card samples SCK, CS_N and MOSI in ``ctl_clk`` through 2-flop
synchronizers, whose first flop is the pin's input register, and finds the
SCK edges with a third flop. MOSI is shifted in on the cycle that sees the
rising SCK edge. MISO changes on the ``ctl_clk`` edge after that cycle, so
the slave updates MISO just after the master has sampled it, a full SCK
period before the next sample. The output enable of MISO follows the
synchronized CS_N, because the CS_N pad can feed nothing but its input
register. The master is assumed to keep each SCK level for at least 45 ns,
to change MOSI on the falling edge, to sample MISO with a setup of 5 ns and
no hold, to lower CS_N at least 50 ns before the first rising edge, to keep
it high for at least 100 ns between transactions and to let no other device
drive MISO within 100 ns after CS_N rises (assumed). Every trace delay is
taken as 0 ns (assumed).

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - each SCK level seen by a sample
     - 45 − (20 + *d*\ :sub:`io,max`) = 45 − 23
     - 22 ns
   * - MOSI stable when sampled, taken at most 23 ns after the rising edge
     - 45 − 23
     - 22 ns
   * - MISO valid before the next rising edge
     - 100 − 5 − (*d*\ :sub:`io,max` + 3 × 20 + *d*\ :sub:`out,max`) = 95 − 77
     - 18 ns
   * - MISO held after the rising edge
     - 2 × 20 + *d*\ :sub:`io,min` + *d*\ :sub:`out,min` − 0 = 40 − 1 + 1
     - 40 ns
   * - CS_N seen a cycle before the first rising edge
     - 50 − (20 + *d*\ :sub:`io,max` + 20) = 50 − 43
     - 7 ns
   * - MISO released before another device may drive it
     - 100 − (*d*\ :sub:`io,max` + 2 × 20 + *d*\ :sub:`out,max`) = 100 − 57
     - 43 ns

The MISO path allows SCK up to 1000 / 82 = 12.2 MHz. The CS_N set-up margin
is the smallest and rests on the assumed controller figure. None of these
margins depends on placement, apart from *d*\ :sub:`out`, whose route every
release run checks.

The budget takes no flight time, so the board must cover it from the
margins. The SCK trace to the card and the MISO trace back add up and take
from the MISO setup margin. A CS_N or MOSI trace longer than the SCK trace
takes from the CS_N or MOSI margin.

MDIO
----

Each MDIO master divides ``ctl_clk`` by 20, so MDC runs at 2.5 MHz with
200 ns high and 200 ns low. A bit period starts on the falling MDC edge,
where the master changes MDIO, and MDC rises 200 ns later. Each bus line
passes a 2-flop synchronizer whose first flop is the pin's input register,
and on a read the master takes the synchronized value of its bus on the
``ctl_clk`` edge that raises MDC, so it uses the pin value of 40 ns before
the next rising edge. The PHY is assumed to meet IEEE 802.3 clause 22.3.4,
which asks for a setup and a hold of 10 ns at the PHY and lets the PHY drive
MDIO 0 to 300 ns after a rising MDC edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - MDIO setup at the PHY
     - 200 − *d*\ :sub:`mdio,max` − 10 = 200 − 24 − 10
     - 166 ns
   * - MDIO hold at the PHY
     - 200 − *d*\ :sub:`mdio,max` − 10
     - 166 ns
   * - PHY data at the card before it is taken
     - 400 − 40 − *d*\ :sub:`mdio,max` − 300 − *d*\ :sub:`io,max` = 360 − 24 − 300 − 3
     - 33 ns
   * - PHY data held after it is taken
     - 40 + *d*\ :sub:`mdio,min` + *d*\ :sub:`io,min` = 40 + 1 − 1
     - 40 ns

The budget takes no flight time (assumed). The MDC trace to the PHY and
the MDIO trace back take from the read margin of 33 ns. Both masters sit in
the control unit, and the pins of the right bus lie at the right edge of
the die, which can be far from it. The MDC and MDIO routes are therefore
given 20 ns, twice the flash's, which the margins above still cover. The MDIO lines need
a board pull-up for the turnaround, because the internal pull-up is too
weak at 2.5 MHz.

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
when a report or log is missing or cannot be parsed. The same target then
holds every routed pin path of every seed to its bound (Pin path bounds)
and fails on any miss.

Pin path bounds
---------------

``flow/pin_paths.py`` compares every routed path that starts or ends at a
pin with the row of the table below that names the pin and the kind of
path. ``make release-pnr`` runs it on every seed and ``make
flow-io-proof`` on the pin proof. The bounds are the route shares of the
FPGA delays that the budgets above take, so a run that meets them meets
every margin given here.

.. list-table:: Where each bound comes from
   :header-rows: 1

   * - Pins
     - Bound
     - Source
   * - flash CS_N, MOSI, WP_N and HOLD_N, board-controller MISO
     - 1 to 10 ns
     - *d*\ :sub:`out` of 1 to 14 ns less the output buffer of up to 4 ns
   * - MDC and MDIO
     - 1 to 20 ns
     - *d*\ :sub:`mdio` of 1 to 24 ns less the output buffer of up to 4 ns
   * - MCLK, the flash clock through USRMCLK
     - 1 to 11 ns
     - *d*\ :sub:`sck` of 1 to 15 ns less USRMCLK and the buffer, up to
       4 ns (assumed)
   * - interrupt to the controller, PHY resets and LEDs
     - one period of the launching clock
     - no budget, because nothing samples these pins against a clock; the
       bound keeps each value settled before the next can be launched
   * - board reset
     - arrivals at the reset synchronizers of one capturing clock within
       one period of each other
     - the release reaches the reset synchronizers of one domain at most
       one cycle apart, which is the skew that the reset tests of
       :doc:`testbench` cover; the release is asynchronous to every clock,
       so the spread of the arrivals matters and their common delay does
       not
   * - inputs in their I/O register
     - no route
     - *d*\ :sub:`io`, from the data sheet (assumed)

.. list-table:: Pin path bounds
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
   * - ``bc_miso``
     - register to pin
     - ``ctl_clk``
     - 1
     - 10
   * - ``mdc_left``, ``mdc_right``, ``mdio_left``, ``mdio_right``
     - register to pin
     - ``ctl_clk``
     - 1
     - 20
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
   * - ``board_rst_n``
     - pin to register
     - each
     - 0
     - spread of one period
   * - ``bc_sck``, ``bc_cs_n``, ``bc_mosi``, ``mdio_left``, ``mdio_right``, ``phy*_int_n``,
       ``flash_miso``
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

A path to a pin is timed from the launching clock edge at the register to
the pad cell's data or enable input, and a path from a pin from the pad
cell's output to the capturing register's input. The figures are the least
and the greatest arrival times that nextpnr writes for each endpoint with
``--detailed-timing-report``, which cover every register of the launching
clock that reaches the endpoint. For a path from a pin, the pin is found by
following the routed netlist back from the endpoint through LUTs and carry
cells to a pad. When several pins meet in one LUT, each is given the
arrival of the whole cone, which can only be pessimistic. A pin in an
"I/O register" row must show the input register in its pad's IOLOGIC, on
the row's clock, and no routed path from its pad, which also confirms the
packing on every seed. A pin in an "I/O cell" row must show its IOLOGIC
and no routed path. An output whose pad is driven by a constant (flash WP_N
and HOLD_N) has no path and is listed as a constant. A row that names a pin
for which the report has no path of that kind fails, as does a routed path
that no row names.

nextpnr cannot report some parts of these paths, and the budgets take them
as assumed figures: the pad buffers, the delay from USRMCLK to the MCLK
pin, the path from a pad into its I/O cell (input registers, IDDRX1F and
ODDRX1F), and the insertion delay of the launching clock, since each
arrival starts at the register's clock pin. The bounds therefore hold the
placement-dependent part of each path, and the data sheet figures hold the
rest. An arrival at a register input leaves out the register's setup time.

.. list-table:: Routed pin paths, least to greatest arrival in ns
   :header-rows: 1

   * - Pins
     - Bound
     - Pin proof
     - One-engine image
     - Eight-engine image, seeds 1 to 4
   * - flash CS_N, MOSI and WP_N
     - 1 to 10
     - 4.855 to 5.140
     - 3.489 to 4.044 (WP_N constant)
     - 5.522 to 9.456 (WP_N constant)
   * - MCLK
     - 1 to 11
     - 5.321 to 5.580
     - 4.376 to 4.667
     - 6.172 to 9.797
   * - board-controller MISO, MDC and MDIO
     - 1 to 10 (MISO), 1 to 20 (MDC, MDIO)
     - 2.208 to 5.689
     - 2.729 to 6.366
     - 1.984 to 9.150
   * - interrupt to the controller and PHY resets
     - 0 to 20
     - 1.934 to 8.120
     - 3.549 to 7.721
     - 3.074 to 8.737
   * - LEDs
     - 0 to 8
     - 3.588 to 5.902
     - 1.321 to 3.031
     - 1.068 to 3.074
   * - board reset, least margin to the period of its clock
     - one period
     - 5.542 (``tx_clk``)
     - 6.240 (``phy3_rxc``)
     - 7.935 (``phy2_rxc``, seed 3)

The pin proof figures come from ``make flow-io-proof`` at 14bd38b, which
gives the same figures on every run and places all ten input registers,
the flash MISO among them, in the IOLOGIC sites of :doc:`pins`. The
one-engine image is seed 1 of the design at 89477d5 built with
``ENGINES=1`` (``make build/flow-e1/seed1/report.json FLOW_DIR=build/flow-e1
FLOW_GENERICS="-G ENGINES=1"``), which also met every clock. It predates
the MISO input register, so it places the other nine input registers in
their IOLOGIC and took the flash MISO in the fabric, 3.562 ns from its pin.
The eight-engine image is the four seeds of ``make release-pnr`` at
981205b, all of which met every clock, held to the bound table of 14bd38b
by ``flow/pin_paths.py`` run as that target runs it. Every seed passes and
places all ten input registers in their IOLOGIC sites. HOLD_N is a
constant in every run, and WP_N in both images. The smallest margin is the board reset to the
``phy2_rxc`` reset synchronizer on seed 3, 0.065 ns inside its period, and
the smallest of a bounded output is MOSI on seed 1, 0.544 ns inside 10 ns.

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
the reset synchronizers, whose first flop is their synchronizer, and the MDIO pad,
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
       dispatcher (14) and the engine. The only reset term in a ready path
       is the unit's own synchronizer output, one LUT input of the ready
       flop's next value (``txq_ready``, ``tok_ready``, ``out_ready``,
       ``vq_ready``).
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
