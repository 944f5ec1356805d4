Control and flash loader
========================

The control unit runs on ``ctl_clk`` (50 MHz). ``ctl_top`` holds the
board-controller SPI slave, the register bank, the MDIO master of both PHY
buses and the crossings that carry counters in and configuration out.
``ctl_stats``, beside it in ``montero_top``, picks the counter of a read in
the counter's own domain. The
flash loader (``flash_loader``, ``ctl_clk``) reads the dictionary image from
the configuration flash and checks it, and the installer
(``dict_installer``, ``eng_clk``) writes it into the dictionary. An asynchronous FIFO of 16
entries of 9 bits (``image_fifo``) carries the image from one to the other.
The register map and the access protocol are given in :doc:`interface`.

Board-controller SPI
--------------------

``spi_slave`` oversamples SCK, CS_N and MOSI through 2-flop synchronizers
and acts on the rising SCK edges it sees. It counts the bits of a
transaction, takes the address after the 24th bit and asks the register bank
for the access, and shifts MISO one bit after every rising edge. The status
is taken from the register bank at the 29th rising edge of a read and at the
61st of a write, the read data at the 31st, and a write is performed at the
64th. Because a write waits for the end of its transaction, a transaction
that is cut short never changes a register.

.. list-table:: SPI timing at the pins (``ctl_clk`` period 20 ns)
   :header-rows: 1

   * - Quantity
     - Value
   * - SCK high and low time
     - at least 40 ns
   * - MOSI taken
     - 0 to 20 ns after the rising SCK edge
   * - MISO changes
     - 40 to 60 ns after the rising SCK edge, plus the output delay
   * - CS_N falling to the first rising SCK edge
     - at least 50 ns
   * - last rising SCK edge to CS_N rising
     - at least 50 ns
   * - CS_N high between transactions
     - at least 100 ns
   * - MISO driven
     - from 40 to 60 ns after CS_N falls, released as CS_N rises

The output enable is the registered drive flag gated by the CS_N pin itself,
so MISO is released without the synchronizer delay. After a ``ctl_clk``
reset the slave waits to see CS_N high, so a transaction that overlaps the
reset is ignored and MISO stays undriven for its remainder. At 10 MHz the
master sees MISO settle 40 ns before its next rising edge, less the pad and
board delays budgeted in :doc:`timing`.

Register bank
-------------

``reg_bank`` decodes the address into a register and the domain that must
be out of reset, and answers 0x01 for a domain in reset and 0x02 for a hole.
The domain states come from 2-flop synchronizers on ``eng_rst``, ``tx_rst``
and each ``rx_rst``, which reset to "in reset". The engine domain also
counts as in reset while ``CONTROL`` bit 0 is set and the transmit domain
while bit 1 is set. A domain therefore counts as in reset for three
``ctl_clk`` cycles after its reset ends, whichever source held it. Bits 0
and 1 leave ``ctl_top`` as ``eng_reset_request`` and ``tx_reset_request``,
which ``montero_top`` ORs into the engine and transmit reset synchronizers.

A ``ctl_clk`` reset returns every register to its reset value, empties
``IRQ_STATUS``, stops MDIO and restarts the loader. A reset of another domain
leaves the registers alone. The MAC addresses and ``JOB_TIMEOUT`` are sampled
again by their destination when its reset ends, so a port or the engine
domain leaves reset with the values last written. ``IRQ_STATUS`` bit *n* is
set when the synchronized receive clock present flag of port *n* falls, bit
4 at the end of every load and bit 5 with it when the load ends with the
dictionary off. ``bc_int_n`` is low while any enabled bit is set.

Read data is gathered, not multiplexed. Every readable register has a copy
that follows it one ``ctl_clk`` cycle late while the register is addressed
and is zero otherwise. Every copy is cleared in the cycle after the
addressed register changes, by one synchronous clear shared by all copies,
and only the addressed copy loads, so a copy follows its register two
cycles after the address changes. With at
most one copy nonzero, a LUT4 ORs four copies, and the slice muxes above
pick the leaf that holds the addressed one. The 18 copies fill five leaves.
Only the seven copies of the first two leaves (``JOB_TIMEOUT``,
``MDIO_CMD``, ``ID`` and the four ``PORT_MAC_LO``) have bits above 15, so
those bits take two LUT4 each and the lower bits six. The result is an
input of the read mux below, whose output the SPI slave loads at the 31st
rising edge.

Counter snapshots
-----------------

Each source domain (engine, transmit, and each receive port) has one 32-bit
shadow register, and the counter of a read is picked in its own domain
before it is captured, so only the six shadows reach ``ctl_top``.
``ctl_stats`` holds the source side: a ``stat_group`` per unit picks one
counter of that unit, and a ``stat_snapshot`` per domain ORs its groups into
the shadow and answers the request. ``ctl_top`` holds the other side, a
``stat_request`` per domain.

.. list-table:: Groups and members
   :header-rows: 1

   * - Domain
     - Group
     - Members, in select order
   * - eng
     - 0 to ``ENGINES`` − 1, one per engine
     - ``ENG_JOBS``, ``ENG_BYTES``, ``ENG_STALL_VERIFY``,
       ``ENG_STALL_INPUT``, ``ENG_STALL_OUTPUT``, ``ENG_STALL_JOB``
   * - eng
     - ``ENGINES``, dispatcher ports
     - ``JOB_BINDS`` of ports 0 to 3, ``GAP_REPORTS`` of ports 0 to 3
   * - eng
     - ``ENGINES`` + 1, dispatcher causes
     - ``ABORT_GAP``, ``ABORT_RESET``, ``ABORT_TIMEOUT``, ``ABORT_CLOCK``
   * - eng
     - ``ENGINES`` + 2, lanes
     - ``LANE_STATE`` of ports 0 to 3
   * - tx
     - 0 to 3, one per port
     - ``TX_FRAMES``, ``TX_CREDIT_FRAMES``, ``CLOCK_LOSSES``
   * - rx *n*
     - 0
     - ``RX_FRAMES``, ``RX_FCS_ERRORS``, ``RX_DROPPED``, ``RX_GAPS``,
       ``RX_LANE_RESETS``

The register bank decodes a counter's address into its domain, group and
member when the address is complete, and keeps them. Once the domain's
handshake is idle (request, registered request and synchronized acknowledge
all low), ``stat_request`` loads the group, one-hot, and the member into the
domain's own select registers, and the request rises in the same cycle. The
request leaves for the source one ``ctl_clk`` cycle later from a flip-flop,
so the select has settled before the source can see the request, and the
select does not change again until the handshake is idle. The select
therefore crosses without a synchronizer. Each group samples it into its
own copy on every source edge, and the copy has settled by the time the
request has passed its 2-flop synchronizer. In simulation ``stat_request``
stops the run when a domain's select changes in the cycle after one in
which its request, registered request or acknowledge was high.

A group registers the picked counter on every source edge and is cleared
(a synchronous reset of its flip-flops) while it is not selected, so the OR
of a domain's groups is the selected counter. A receive domain has a single
group, which feeds its shadow without a register or a clear. The source
captures the OR into the shadow in the cycle after it sees the request and
raises the acknowledge on the same edge. The handshake has four phases, so
a reset on either side returns it to idle. The round trip takes at most five
``ctl_clk`` and four source cycles, about 150 ns, well inside the 700 ns
between the address and the data, and the value captured is one that the
counter held at most two source cycles before the acknowledge. The shadows
have no reset and keep their last capture. The group copies of the select
carry ``keep``, because the flat netlist would otherwise merge the equal
copies of different groups into one register driving every group.

``ctl_top`` picks the read data with an 8:1 mux built from LUT4, PFUMX and
L6MUX21 cells (``ctl_mux``). Its inputs 0 to 5 are the shadows of the
engine domain, the transmit domain and receive domains 0 to 3, and inputs 6
and 7 the register read data. Until the snapshot is done the register bank
points the mux at the register read data, which is zero for a counter, so a
snapshot that has not completed by the 31st rising edge reads as zero. A
request to a domain whose clock has stopped therefore reads as zero, and
the next read of that domain waits until the source has answered and
dropped its acknowledge.

The counter bits of a group meet only that group's member mux, which the
placer can keep beside the unit, and only one word per group crosses to its
domain's shadow. ``ctl_top`` receives 192 shadow bits and six acknowledges
and sends 32 select bits and six requests, where it used to receive the
3,072 counter bits and hold a shadow for each of them. The member muxes are
split at the largest power of two (a 6:1 mux is a 4:1 slice and a 2:1 LUT4
joined by one more LUT4), so a group of five costs three LUT4 a bit rather
than four. ``ctl_mux`` builds its muxes from cells in synthesis, simulation uses
the plain description, and ``mux_check.sh`` compares the two on random
inputs.

MDIO
----

``mdio_master`` sends a clause 22 frame of 64 bit periods: 32 preamble
ones, start, opcode, PHY address, register, turnaround and 16 data bits. MDC
is ``ctl_clk`` divided by 20 and runs only during a frame, so a command takes
25.6 µs. Commands run one at a time, so one master serves both buses. The
bus bit of ``MDIO_CMD`` routes MDC, MDIO and its enable to one bus, and the
other bus sees MDC low and MDIO released, as from an idle master. The
register bank holds the command fields while a command runs, and the master
picks each frame bit from them by its bit count.

.. list-table:: MDIO timing
   :header-rows: 1

   * - Quantity
     - Value
   * - MDC period, high and low time
     - 400 ns, 200 ns, 200 ns
   * - MDIO from the station
     - changes with the falling MDC edge, 200 ns of setup and hold
   * - read data taken
     - from the pin 40 ns before the rising MDC edge
   * - PHY output delay allowed
     - up to 360 ns after the previous rising edge, less board delay

The station releases MDIO at the falling edge that starts the first
turnaround bit of a read, and after the last bit of every frame.

Flash loader
------------

The loader starts at power-up, after every engine reset and on a reload
request. A request that arrives during a load is remembered. The loader sees
an engine reset as the clear of the image FIFO, stops any read at once and
starts again from the update image when the engine domain is out of reset.

The flash is read with READ (0x03) and a 24-bit address in mode 0. SCK is
``ctl_clk`` divided by 2 and leaves through USRMCLK (``flash_clk`` to
USRMCLKI, ``flash_clk_ts`` to USRMCLKTS, which tristates MCLK while no load
runs). ``flash_wp_n`` and ``flash_hold_n`` are constants in
``flash_loader``, 0 and 1, so the image drives WP_N (Y2) low and HOLD_N
(W1) high from the end of configuration, whatever the resets and whether or
not a load runs. Both pins are LVCMOS33 outputs at 4 mA with the slow slew
rate and no pull (``constraints/montero.lpf``). WP_N low does not lock any
sector by itself. It keeps the status register, and with it the block
protection, from being written only while the status register's own
protect bit is set, and both pins keep their WP# and HOLD# functions only
while the flash's quad mode is off (:doc:`handoff`, Write protection).

.. list-table:: Flash SPI timing
   :header-rows: 1

   * - Quantity
     - Value
   * - SCK
     - 25 MHz, 20 ns high and 20 ns low
   * - CS_N falling to the first rising SCK edge
     - 20 ns
   * - MOSI
     - changes with the falling SCK edge
   * - MISO taken
     - at the ``ctl_clk`` edge that drives SCK low, one SCK period after the
       falling edge that launched the bit
   * - CS_N high between images
     - at least 200 ns
   * - one image
     - (32 + 8 × 146,948) × 40 ns = 47.0 ms

Taking MISO a whole SCK period after it was launched leaves the flash's
output delay, the MCLK path and the board 40 ns less the input setup, and the
hold margin is the MCLK path delay plus the flash's output hold.

A load runs as follows.

1. The loader sends the start marker. The installer lowers ``dict_valid``,
   so that every job bound from then on runs with the dictionary off, raises
   ``reload_draining``, waits four cycles and then waits for
   ``old_jobs_idle`` from the dispatcher, which the drain deadline brings
   about at the latest (:doc:`dispatcher`, Reload). The stream stalls
   meanwhile, and the loader holds SCK low once fewer than two FIFO entries
   are free.
2. The loader reads the update image at 0x840000 and passes every byte on.
   Each header field is checked as its last byte arrives: the magic, the
   version, the image length, transform counts of 1 to 128 and 1 to 16, and
   word counts of at most 2,048. Each verify list entry below the count is
   checked in the same way: a type of at most 2, an omit of at most 9 bytes
   when the type is 1 (omit last), and prefix and suffix lengths of at most
   4. A failure ends the read at that byte.
3. The CRC-32 of bytes 0 to 146,943 is computed bit by bit, eight
   ``ctl_clk`` cycles per byte, and compared with bytes 146,944 to 146,947,
   most significant first.
4. On a good image the loader sends the accept marker, and the installer
   raises ``dict_valid`` and drops ``load_running``. ``STATUS`` shows the image
   (1 update, 2 golden).
5. On a bad update image the loader raises CS_N, reads the golden image at
   0x800000 the same way, and starts it with another start marker.
6. When the golden image fails too, the loader sends the off marker, the
   installer drops ``load_running``, and ``STATUS`` shows 3.

``load_status`` (``LOAD_STATUS``) gives the result of each image in the
last load, the update image in bits 3 to 0 and the golden image in bits 7 to
4: 0 not read, 1 accepted, 2 bad header, 3 bad CRC, 4 verify list outside
the format. Both fields return to 0 when a load starts. The verify list
check leaves alone the entries past the count and the parameter of a type
other than 1, because the verifier uses only the entries below the count
and reads the parameter only for omit last. Such an image is accepted.

The installer writes as the bytes arrive, one write per cycle at most.

.. list-table:: Installer writes
   :header-rows: 1

   * - Image bytes
     - Write
   * - 15
     - verify list count, ``inst_sel`` 2, address 256
   * - 64 to 231
     - slice base on the second byte of each pair, address slice × 32 + length
   * - 256 to 511
     - verify list byte, address offset − 256
   * - 512 to 12,799
     - index entry on the third byte of each entry, 18 bits
   * - 15,872 to 146,943
     - store byte, address offset − 15,872

The header's other fields, the full transform table and the CRC are not
installed. ``dict_valid`` falls in the cycle after the start marker and
stays low until the accept marker. ``load_running`` is high from an engine
reset until the first load ends, and from every start marker until the load
ends. ``reload_draining`` is high from every start marker until the first
write may follow.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signals
     - From
     - To
     - Method
   * - ``eng_rst``, ``tx_rst``, ``rx_rst[3:0]`` as status
     - own domain
     - ctl
     - 2-flop synchronizer, reset value "in reset"
   * - ``pll0_locked``, ``pll1_locked``, ``phy_int_n``
     - none
     - ctl
     - 2-flop synchronizer
   * - ``rx_clock_present[3:0]``
     - tx
     - ctl
     - 2-flop synchronizer
   * - ``reload_draining``
     - eng
     - ctl
     - 2-flop synchronizer
   * - SCK, CS_N, MOSI, the MDIO input of the bus in use
     - pins
     - ctl
     - 2-flop synchronizer
   * - counter select of each domain (group one-hot and member)
     - ctl
     - eng, tx, rx *n*
     - quasi-static: ``stat_request`` loads it only while the handshake is
       idle, one cycle before the request leaves, and holds it until the
       acknowledge has fallen; each ``stat_group`` samples it into its own
       copy without a synchronizer (checked in simulation by
       ``stat_request``)
   * - counter request and acknowledge of each domain
     - ctl, and eng, tx, rx *n*
     - each other
     - ``stat_snapshot`` and ``stat_request``, four-phase, a 2-flop
       synchronizer each way
   * - counter shadow of each domain (32 bits)
     - eng, tx, rx *n*
     - ctl
     - held value, read through the read mux only after the acknowledge
   * - ``port_mac_rx``, ``port_mac_tx`` (48 bits each)
     - ctl
     - rx *n*, tx
     - ``ctl_hold_crossing``, one held value per port for both domains, with
       a stable flag to each and an acknowledge from each
   * - ``job_timeout`` (32 bits)
     - ctl
     - eng
     - ``ctl_hold_crossing``
   * - ``port_enable_tx[3:0]``
     - ctl
     - tx
     - 2-flop synchronizer
   * - ``port_enable[3:0]``, ``eng_reset_request``, ``tx_reset_request``
     - ctl
     - rx *n*, eng, tx
     - asynchronous assertion of the destination's reset synchronizer
   * - image stream, 9 bits
     - ctl
     - eng
     - ``image_fifo``, Gray-coded pointers stepping by one, cleared on both
       sides by a handshake before either side moves

``ctl_hold_crossing`` changes its held value only after every destination
has acknowledged that it stopped sampling, and a destination samples while
it sees the stable flag. A destination reset therefore ends with the held
value sampled again. A destination in reset holds its acknowledge low, so it
never holds up the other one. The receive and transmit domains of a port
share one held copy of its MAC address, and a receive domain whose RXC has
stopped is held in reset by the port, so a lost clock does not hold up the
transmit side either.

In ``image_fifo`` a reset on either side raises that side's clear flag, and
the flag falls only after the other side has held its pointer at zero and
acknowledged. The testbench builds every synchronizer a
second time with ``SIM_RANDOM_SYNC``, which resolves a changed input on the
first or the second edge at random.

Ports
-----

.. list-table:: ``ctl_top`` (parameter ``ENGINES``, 8)
   :header-rows: 1

   * - Port
     - Direction, width
     - Domain
     - Function
   * - ``ctl_clk``, ``ctl_rst``
     - in
     - ctl
     - clock and synchronized reset, active high
   * - ``eng_clk``, ``eng_rst``, ``tx_clk``, ``tx_rst``
     - in
     - eng, tx
     - clocks and resets of the source and destination domains
   * - ``rx_clk``, ``rx_rst``
     - in, 4 each
     - rx *n*
     - receive clocks and each port's receive reset
   * - ``bc_sck``, ``bc_cs_n``, ``bc_mosi``
     - in
     - pins
     - board-controller SPI
   * - ``bc_miso``, ``bc_miso_oe``
     - out
     - ctl, CS_N
     - MISO and its output enable for the pad
   * - ``bc_int_n``
     - out
     - ctl
     - interrupt to the board controller, active low
   * - ``mdc_left``, ``mdio_left_out``, ``mdio_left_oe``
     - out
     - ctl
     - left MDIO bus, for the top's tristate buffer
   * - ``mdio_left_in``
     - in
     - pin
     - left MDIO pad input
   * - ``mdc_right``, ``mdio_right_out``, ``mdio_right_oe``, ``mdio_right_in``
     - out, in
     - ctl, pin
     - right MDIO bus
   * - ``phy_rst_n``, ``phy_int_n``
     - out, in, 4 each
     - ctl, pins
     - PHY resets and interrupts
   * - ``pll0_locked``, ``pll1_locked``
     - in
     - none
     - PLL lock flags for ``STATUS``
   * - ``rx_clock_present``
     - in, 4
     - tx
     - clock monitor outputs
   * - ``reload_draining``
     - in
     - eng
     - from the installer, for ``STATUS`` bit 2
   * - ``dict_state``, ``load_done``, ``load_failed``, ``load_status``
     - in, 2, 1, 1, 8
     - ctl
     - from the loader
   * - ``reload_request``
     - out
     - ctl
     - one-cycle pulse to the loader
   * - ``eng_reset_request``
     - out
     - ctl
     - ``CONTROL`` bit 0, an asynchronous source of the engine reset
   * - ``tx_reset_request``
     - out
     - ctl
     - ``CONTROL`` bit 1, an asynchronous source of the transmit reset
   * - ``port_enable``
     - out, 4
     - ctl
     - ``CONTROL`` bits 7 to 4, an asynchronous source of each receive reset
   * - ``port_enable_tx``
     - out, 4
     - tx
     - port enables in ``tx_clk``
   * - ``port_mac_rx``, ``port_mac_tx``
     - out, 4 × 48
     - rx *n*, tx
     - MAC address of each port, byte 0 in bits 47 to 40
   * - ``job_timeout``
     - out, 32
     - eng
     - ``JOB_TIMEOUT`` in microseconds
   * - ``stat_eng_groups``, ``stat_eng_member``
     - out, ``ENGINES`` + 3, 3
     - ctl
     - select of the engine domain, group one-hot
   * - ``stat_tx_groups``, ``stat_tx_member``
     - out, 4, 2
     - ctl
     - select of the transmit domain, group one-hot
   * - ``stat_rx_groups``, ``stat_rx_member``
     - out, 4, 4 × 3
     - ctl
     - select of each receive domain (its one group bit is not used)
   * - ``stat_req``
     - out, 6
     - ctl
     - snapshot request of the engine, transmit and receive domains 0 to 3
   * - ``stat_ack``
     - in, 6
     - eng, tx, rx *n*
     - snapshot acknowledge of each domain
   * - ``stat_shadow``
     - in, 6 × 32
     - eng, tx, rx *n*
     - shadow of each domain, read after its acknowledge

.. list-table:: ``ctl_stats`` (parameter ``ENGINES``, 8)
   :header-rows: 1

   * - Port
     - Direction, width
     - Domain
     - Function
   * - ``eng_clk``, ``eng_rst``, ``tx_clk``, ``tx_rst``, ``rx_clk``,
       ``rx_rst``
     - in
     - eng, tx, rx *n*
     - clocks and resets of the source domains
   * - ``eng_groups``, ``eng_member``, ``tx_groups``, ``tx_member``,
       ``rx_groups``, ``rx_member``
     - in
     - ctl
     - the selects of ``ctl_top``
   * - ``stat_req``, ``stat_ack``, ``stat_shadow``
     - in, out, out
     - ctl, source
     - the handshakes and shadows of ``ctl_top``
   * - ``rx_frames``, ``rx_fcs_errors``, ``rx_dropped``, ``rx_gaps``,
       ``rx_lane_resets``
     - in, 4 × 32
     - rx *n*
     - receive counters
   * - ``tx_frames``, ``tx_credit_frames``, ``clock_losses``
     - in, 4 × 32
     - tx
     - transmit counters
   * - ``lane_state``
     - in, 4 × 32
     - eng
     - ``LANE_STATE`` of each port
   * - ``stat_binds``, ``stat_gap_reports``
     - in, 4 × 32
     - eng
     - dispatcher counters of each port (``JOB_BINDS``, ``GAP_REPORTS``)
   * - ``stat_gap_ends``, ``stat_reset_ends``, ``stat_timeout_ends``,
       ``stat_clock_ends``
     - in, 32 each
     - eng
     - dispatcher counters of jobs ended by cause (``ABORT_*``)
   * - ``eng_jobs``, ``eng_bytes``, ``eng_stall_verify``,
       ``eng_stall_input``, ``eng_stall_output``, ``eng_stall_job``
     - in, ``ENGINES`` × 32
     - eng
     - engine counters

.. list-table:: ``flash_loader``
   :header-rows: 1

   * - Port
     - Direction, width
     - Domain
     - Function
   * - ``ctl_clk``, ``ctl_rst``, ``eng_clk``, ``eng_rst``
     - in
     - ctl, eng
     - clocks and resets of both sides of the image FIFO
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_wp_n``, ``flash_hold_n``
     - out
     - ctl
     - flash pins
   * - ``flash_clk``, ``flash_clk_ts``
     - out
     - ctl
     - to USRMCLKI and USRMCLKTS
   * - ``flash_miso``
     - in
     - pin
     - flash data
   * - ``reload_request``
     - in
     - ctl
     - from ``ctl_top``
   * - ``dict_state``
     - out, 2
     - ctl
     - 0 loading, 1 update, 2 golden, 3 off
   * - ``load_done``, ``load_failed``
     - out
     - ctl
     - one-cycle pulses at the end of a load
   * - ``load_status``
     - out, 8
     - ctl
     - result of each image in the last load, for ``LOAD_STATUS``
   * - ``image_valid``, ``image_data``, ``image_ready``
     - out, out 9, in
     - eng
     - the image stream, bit 8 set on a marker (0 start, 1 accept, 2 off)

.. list-table:: ``dict_installer``
   :header-rows: 1

   * - Port
     - Direction, width
     - Domain
     - Function
   * - ``eng_clk``, ``eng_rst``
     - in
     - eng
     - clock and reset
   * - ``image_valid``, ``image_data``, ``image_ready``
     - in, in 9, out
     - eng
     - the image stream from ``flash_loader``
   * - ``inst_valid``, ``inst_sel``, ``inst_addr``, ``inst_data``
     - out, 1, 2, 17, 18
     - eng
     - installation writes to ``dict_top``
   * - ``load_running``, ``reload_draining``, ``dict_valid``
     - out
     - eng
     - to the dispatcher
   * - ``old_jobs_idle``
     - in
     - eng
     - from the dispatcher

Synthesis figures
-----------------

``make ctl-synth`` synthesizes each module alone with the options of the
whole-design synthesis (hierarchy kept, ``-nowidelut``), counts LUT4, two
per CCU2C and four per 16 × 4 RAM, and fails when a unit is over its
budget. The figures below were taken on the working tree on e8330d3.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - Flip-flops
     - Budget
   * - ``ctl_top`` and ``ctl_stats``, eight engines
     - 691 + 2,107 = 2,798
     - 1,628 + 762 = 2,390
     - 1,500
   * - ``ctl_top`` and ``ctl_stats``, one engine
     - 692 + 1,108 = 1,800
     - 1,620 + 510 = 2,130
     - 1,500
   * - ``flash_loader`` with ``image_fifo``
     - 446
     - 217
     -
   * - ``dict_installer``
     - 170
     - 73
     -
   * - loader and installer
     - 616
     - 290
     - 800

The counters set the size of the unit. The 96 counters of the eight-engine
build are 3,072 bits, and a mux takes at most two data bits per LUT4 (a
slice selects four inputs with two LUT4 and its PFUMX), so picking one of
them needs at least 1,536 LUT4, more than the budget on its own. The member
groups come to 1,935 LUT4, because a group of six, five or three members
costs as much as one of eight or four, and the ORs of the groups add 160.
Holding every unselected counter at zero would let a LUT4 take four data
bits, but that needs a shadow flip-flop for every counter bit in the
counter's domain, which is what the unit had before (2,980 LUT4 and 5,005
flip-flops on e8330d3, its gating built in LUTs, with 3,072 counter nets
into ``ctl_top``).

.. list-table:: By part, eight engines
   :header-rows: 1

   * - Part
     - LUT4
     - Flip-flops
   * - engine domain groups (eight engines, dispatcher ports and causes,
       lanes), with their select copies
     - 1,291
     - 394
   * - transmit groups
     - 260
     - 140
   * - receive member muxes
     - 384
     - 12
   * - domain ORs, shadows, capture and request synchronizers
     - 172
     - 216
   * - select registers, requests and acknowledge synchronizers
     - 25
     - 42
   * - read mux
     - 128
     -
   * - register bank, with the register copies
     - 187
     - 662
   * - register read tree
     - 128
     -
   * - SPI slave
     - 107
     - 133
   * - MDIO master
     - 79
     - 34
   * - crossings of the MAC addresses and ``JOB_TIMEOUT``
     - 19
     - 659
   * - synchronizers and glue
     - 18
     - 98

The first four rows are ``ctl_stats`` and the rest ``ctl_top``. Without the
counters the unit is 691 LUT4, inside its budget.

Out-of-context timing
---------------------

``make ctl-ooc`` places and routes ``ctl_ooc`` alone out of context on
seeds 1 to 4, which run side by side under ``make -j``. ``ctl_ooc`` holds
``ctl_top`` (eight engines), ``ctl_stats``, ``flash_loader`` and
``dict_installer`` and registers every input from another unit and every
output on its own domain's clock, so the paths through the unit start and
end at flip-flops. ``ctl_clk`` is constrained to 67 MHz, a third above
50 MHz, ``eng_clk`` to 120 MHz and ``tx_clk`` and the receive clocks to
167 MHz, the targets of the units that own those domains. The target fails
unless every seed meets every clock. The figures below were taken on the
working tree on e8330d3.

.. list-table:: Maximum frequency in MHz (``make ctl-ooc``)
   :header-rows: 1

   * - Seed
     - ``ctl_clk``
     - ``eng_clk``
     - ``tx_clk``
     - ``rx_clk`` 0 to 3
   * - target
     - 67
     - 120
     - 167
     - 167
   * - 1
     - 107.8
     - 160.3
     - 314.0
     - 297.1, 295.3, 329.8, 293.3
   * - 2
     - 106.1
     - 166.8
     - 315.3
     - 316.3, 290.2, 284.3, 309.6
   * - 3
     - 114.4
     - 161.3
     - 306.7
     - 332.9, 302.4, 312.8, 327.7
   * - 4
     - 110.4
     - 154.5
     - 296.6
     - 298.2, 326.1, 304.2, 301.1

The worst ``ctl_clk`` path on seed 1 runs from a synchronized read pointer of
``image_fifo`` through the FIFO's level to the loader's flash clock enable
(9.28 ns), and the worst ``eng_clk`` path from the synchronized write
pointer to ``dict_valid`` (6.24 ns). In the transmit and receive domains the worst path
on seed 1 runs from a group's member copy through its mux to the group
register or the shadow (3.41 ns).

nextpnr reports but does not constrain the paths between domains. On seed 1
the select and the held values take at most 1.4 ns from ``ctl_clk`` to the
first register of their destination, and the read mux at most 2.9 ns from a
shadow to the SPI slave, both far inside the cycles that the handshakes
leave them.

Tests
-----

``make ctl-test`` checks the cell-built muxes and gather trees, runs the
units in four-state logic (Icarus) to find unknown control outputs after
reset, and runs the Verilator testbench below, the SPI, MDIO, snapshot,
counter and loader tests also in the build with random synchronizers (35
runs). The
flash images come from ``mbr-image`` and ``mbr-flash`` on the word lists in
``sim/unit/ctl``. The images with a verify list outside the format are built
with ``mbr-image build --verify-byte``, which sets bytes of the serialized
list and recomputes the CRC, so only the loader's verify list check can
reject them. The testbench derives the expected state, ``LOAD_STATUS`` and
the last byte read from the image bytes by the rules of :doc:`interface`.
The check of the counter select in ``stat_request`` runs in every test,
and in the top-level testbench. ``make ctl-mutants`` plants a fault in a
copy of each of 18 places in the design and checks that a test fails on
each, and tries the lint and the budget check on bad input. One of them
loads the select without waiting for the domain to be idle, which the check
of the select stops in ``spi_in_reset``.

.. list-table::
   :header-rows: 1

   * - Test
     - Shows
   * - ``spi_registers``
     - reset values, reads and writes, holes, MAC and timeout delivery,
       status and interrupts, ``LOAD_STATUS`` read-only
   * - ``spi_in_reset``
     - status 0x01 in every domain and for ``CONTROL`` bits 0 and 1, the
       new counters of a domain in reset, nothing written, other domains
       unaffected, a MAC address written while one domain of its port is in
       reset reaching the other at once and that one when its reset ends
   * - ``spi_first_cycle``
     - an access whose CS_N falls in the first ``ctl_clk`` cycle after each
       domain's reset ends, one whose address completes as a reset ends, the
       first access after ``CONTROL`` bit 0 or 1 is cleared, and a
       transmit reset held by its input while bit 1 is cleared under it
   * - ``spi_cut_short``
     - cut writes and reads, an unknown command, a long transaction, a
       ``ctl_clk`` reset in mid-transaction
   * - ``mdio``
     - reads and writes on both buses against PHY models that answer
       290 ns after the rising edge, MDC and setup timing, no contention
   * - ``snapshot``
     - every counter three times, each within the 24th to 32nd edge window,
       reads of the other ports while one receive clock is stopped with a
       value captured, and reads while the source domain resets
   * - ``counter_values``
     - every counter at four sets of distinct static values, which set each
       bit of each counter once to 0 and once to 1, read exactly in random
       order, then every counter counting through a wrap, a carry into bit
       31 and a carry into a random bit inside the window of its read
   * - ``counter_clocks``
     - 600 reads in random order while the source clocks drift over ±8 %
       of their period with ±1 % jitter, SCK high and low times of 40 to
       400 ns, and 100 ns to 3 µs between transactions, each value within
       its window and none older than the previous read of the counter
   * - ``counter_resets``
     - every counter read while each of eight reset sources is held (the
       engine, transmit and four receive resets and ``CONTROL`` bits 0 and
       1), with status 0x01 and zero data for exactly the counters of that
       domain, the first reads after the release, and a reset of each
       domain placed against the SCK edges of one read
   * - ``loader`` with eleven flash images
     - good update; corrupt update CRC (golden used); blank update and a
       word count over 2,048 (read stops at the failing byte); both bad
       (off); a verify entry of type 3, omit 10, a 5-byte prefix and a
       5-byte suffix (golden used, read stops at the failing byte); omit 9,
       a parameter on an identity entry and a bad entry past the count
       (accepted); bad verify lists in both images (off)
   * - ``loader_reload_held``
     - a reload while ``old_jobs_idle`` is low, with ``dict_valid`` low from
       the start marker, no write until it rises, and ``LOAD_STATUS`` 0 while
       it waits
   * - ``loader_engine_reset``
     - an engine reset in mid-load and the restart from the update image

Because the write that clears ``CONTROL`` bit 0 or 1 ends its own
transaction, the earliest access after such a reset is the next
transaction, about 150 ns after the reset ends, and ``spi_first_cycle``
makes it at that spacing. The first-cycle access after the transmit reset
itself is made by releasing ``tx_rst``.

The counter tests use only the register map and the access rules of
:doc:`interface`. The testbench drives each counter as a base value plus a
step per cycle of its own clock, so a value read gives the cycle at which
it was held, and the read passes when that cycle lies between the 24th and
the 32nd rising SCK edge. A reset placed against one read is checked as
follows (times from CS_N falling at 10 MHz, edge 29 at 2,850 ns).

.. list-table::
   :header-rows: 1

   * - Reset held
     - Result required
   * - 950 to 5,000 ns, or 2,450 to 5,000 ns
     - status 0x01, zero data
   * - 1,000 to 1,300 ns, or 2,200 to 2,450 ns
     - status 0x00, a value held in the window
   * - 3,000 to 5,000 ns, or 3,300 to 5,000 ns
     - status 0x00, a value held in the window or zero
