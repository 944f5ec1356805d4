Control and flash loader
========================

The control unit runs on ``ctl_clk`` (50 MHz). ``ctl_top`` holds the
board-controller SPI slave, the register bank, the MDIO master of both PHY
buses, the flash window with the owner select of the flash pins, and the
crossings that carry counters in and configuration out.
``ctl_stats``, beside it in ``montero_top``, picks the counter of a read in
the counter's own domain. The
flash loader (``flash_loader``, ``ctl_clk``) reads the dictionary image from
the configuration flash and checks it, and the installer
(``dict_installer``, ``eng_clk``) writes it into the dictionary. An asynchronous FIFO of 16
entries of 9 bits (``image_fifo``) carries the image from one to the other.
The register map and the access protocol are given in :doc:`interface`.

Board-controller SPI
--------------------

``spi_slave`` oversamples SCK, CS_N and MOSI through 2-flop synchronizers,
whose first flop is the pin's input register in its I/O cell (:doc:`pins`),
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
     - from 40 to 60 ns after CS_N falls until 20 to 60 ns after CS_N
       rises, plus the output delay

The output enable is the registered drive flag gated by the synchronized
CS_N, because the CS_N pad may feed nothing but its input register. MISO is
therefore released on the second ``ctl_clk`` edge that sees CS_N high, or
the third when the first flop resolves late, and the unit testbench fails
when MISO is still driven 60 ns after CS_N rises. After a ``ctl_clk``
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
again by their destination at the third edge of its clock after its reset
ends, and hold their reset values until then. ``IRQ_STATUS`` bit *n* is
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
pick the leaf that holds the addressed one. The 19 copies fill five leaves.
Only the eight copies of the first two leaves (``JOB_TIMEOUT``,
``MDIO_CMD``, ``ID``, the four ``PORT_MAC_LO`` and ``DRAIN_TIMEOUT``) have
bits above 15, so those bits take two LUT4 each and the lower bits six. The
result is an input of the read mux below, whose output the SPI slave loads
at the 31st rising edge.

The registers from 0x0040 to 0x005C (the flash window, ``BUILD``,
``DICT_VERSION``, ``DICT_CRC`` and ``BITSTREAM``) do not enter the copies.
``ctl_top`` registers the one of them that the address selects every cycle
(``window_rdata``), and the register bank points the read mux at that word,
its eighth input, for the whole access. ``DRAIN_TIMEOUT`` (0x001C) is a
plain register of the engine domain like ``JOB_TIMEOUT`` and reaches
``eng_clk`` through its own ``ctl_hold_crossing`` with the reset value
20,000. ``ABORT_RELOAD`` (0x002C) is member 4 of the engine domain's cause
group, read through the snapshot below.

A read completes, like a write, at the 64th rising SCK edge, and the SPI
slave then pulses ``access_commit`` for it too, if its status was 0x00 and
the transaction is not malformed. Only ``FLASH_DATA`` acts on it: its data
pointer moves on the completion of a read, so a read that is cut short
leaves the pointer where it was.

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
other bus sees MDC low and MDIO released, as from an idle master. Each bus
line has its own synchronizer, and the bus bit picks the synchronized value
for the master. The register bank holds the command fields while a command
runs, and the master picks each frame bit from them by its bit count.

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
A load that is due while the flash window runs a command waits until the
window is idle (``window_busy`` low), and from the cycle it starts until it
ends the loader owns the flash pins (``load_owns``). ``load_ready`` is high
in the cycle before the start, whether the window is busy or not, so that
the window refuses a go that arrives in the same cycle.

The flash is read with READ (0x03) and a 24-bit address in mode 0. SCK is
``ctl_clk`` divided by 2 and leaves through USRMCLK (``flash_clk`` to
USRMCLKI, ``flash_clk_ts`` to USRMCLKTS, which tristates MCLK while neither
the loader nor the window runs). The loader's pin outputs pass through the
owner select of the window (Flash window below), and its MISO bits come from
the one input register at the pin. ``flash_wp_n`` and ``flash_hold_n`` are constants in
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
   * - CS_N high between commands
     - at least 160 ns
   * - one READ STATUS poll, with the CS_N high time before it
     - 44 cycles, 0.88 µs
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
2. The loader sends READ STATUS (0x05) and takes the status byte, and does
   so again, with CS_N high for eight cycles between, until bit 0 (write in
   progress) reads 0. A board reset can end a window command whose program
   or erase the flash then completes on its own, and the flash ignores a
   READ until it has. The polls do not wait for room in the FIFO, which
   holds only the start marker then. If bit 0 still reads 1 once
   ``BUSY_LIMIT`` ``ctl_clk`` cycles have passed since the start marker,
   the image fails with code 5 and is not read.
3. The loader reads the update image at 0x400000 (``FLASH_UPDATE_DICT``)
   and passes every byte on.
   Each header byte is checked as it arrives, and a failure ends the read at
   that byte. The bytes of the magic, the version and the image length are
   compared with their values, and those of the transform counts (1 to 128
   and 1 to 16) and the word counts (at most 2,048) with their ranges, so an
   erased image ends the read after byte 0. Each verify list entry below the
   count is checked in the same way: a type of at most 2, an omit of at most
   9 bytes when the type is 1 (omit last), and prefix and suffix lengths of
   at most 4.
4. The CRC-32 of bytes 0 to 146,943 is computed bit by bit, eight
   ``ctl_clk`` cycles per byte, and compared with bytes 146,944 to 146,947,
   most significant first.
5. On a good image the loader sends the accept marker, and the installer
   raises ``dict_valid`` and drops ``load_running``. ``STATUS`` shows the
   image (1 update, 2 golden). The loader keeps the image's format version
   (bytes 4 and 5) and its CRC-32 for ``DICT_VERSION`` and ``DICT_CRC``.
6. On a bad update image the loader raises CS_N, sends another start marker,
   polls again and reads the golden image at 0xC00000
   (``FLASH_GOLDEN_DICT``) the same way.
7. When the golden image fails too, the loader sends the off marker, the
   installer drops ``load_running``, and ``STATUS`` shows 3.

``load_status`` (``LOAD_STATUS``) gives the result of each image in the
last load, the update image in bits 3 to 0 and the golden image in bits 7 to
4: 0 not read, 1 accepted, 2 bad header, 3 bad CRC, 4 verify list outside
the format, 5 flash busy time-out. Both fields, ``dict_state`` (``STATUS``
bits 1 to 0), ``dict_version`` and ``dict_crc`` are reset by a card
reset, and are cleared two cycles after the first cycle of the image FIFO
clear during an engine reset or after a ``reload_request`` pulse, once the
request has set ``need_load``. They are held at 0 while the requested load
waits for the engine domain or for a window command, and each is set only
when that load decides it. ``dict_version`` and
``dict_crc`` stay 0 when the load ends with the dictionary off. A load that
runs on after a newer request sets none of them, although its end still
pulses ``load_done``, so the registers stay 0 until the requested load
decides its images. ``montero_top`` sets ``BUSY_LIMIT`` from
its parameter ``FLASH_BUSY_LIMIT``, 150,000,000 cycles (3 s), which covers
an assumed worst 64 KB block erase of 2 s with margin. A time-out on both
images therefore leaves the card with the dictionary off 6 s after the
reset. The verify list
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

Flash window
------------

``flash_window`` lets the board controller run one SPI flash command at a
time through ``FLASH_CMD``, ``FLASH_ADDR``, ``FLASH_DATA`` and
``FLASH_STATUS``. It runs on ``ctl_clk`` and takes its register strobes
from the register bank: a write of ``FLASH_CMD``, ``FLASH_ADDR`` or
``FLASH_DATA`` when it completes, the start of a ``FLASH_DATA`` read when
its address is known (24th rising SCK edge) and its completion.

A write of ``FLASH_CMD`` while the window is idle stores the opcode and the
byte count and sets the data pointer to word 0. With bit 31 set it also
decides the command, and the first check that fails gives the result:

.. list-table::
   :header-rows: 1

   * - Order
     - Check
     - Result
   * - 1
     - the opcode is one of 0x02, 0x03, 0x05, 0x06, 0x20, 0x9F, 0xD8
     - 1
   * - 2
     - for READ, READ ID and PAGE PROGRAM, the count is 1 to 256
     - 4
   * - 3
     - for PAGE PROGRAM and both erases, ``FLASH_ADDR[23:22]`` is 0 or
       ``FLASH_ADDR[23:18]`` is 0b010000
     - 2
   * - 4
     - no load owns the flash and none starts in this cycle
       (``load_ready`` and ``load_owns`` low)
     - 3
   * - accepted
     - the command starts
     - 0

The guard needs only the address of the command, because a page, sector or
block is aligned to its size and lies wholly inside or outside each slot.
A refused command never leaves the idle state, so the pins do not move. A
write of ``FLASH_CMD`` while busy only sets the result to 5, and writes of
``FLASH_ADDR`` and ``FLASH_DATA`` while busy are ignored, so the address
and the buffer stay as the running command found them.

The board reset sets ``FLASH_ADDR`` to 0xFFFFFF and the result to 7 (no go
since the card reset). The reset address lies in the jump table, so a
program or erase go that is repeated after a card reset without a new
``FLASH_ADDR`` write is refused with 2. A ``FLASH_CMD`` write with bit 31
clear leaves the result as it is.

A command runs in four states. The window owns the pins from the go to the
end of the tail, and ``busy`` (``FLASH_STATUS`` bit 0, ``FLASH_CMD`` bit 31)
is high for all of it.

1. Lead: CS_N stays high for eight cycles and MCLK is enabled, so the flash
   sees its deselect time after a load that has just ended.
2. Shift: CS_N falls and the header goes out, the opcode and for READ,
   PAGE PROGRAM and both erases the three address bytes, most significant
   bit first. PAGE PROGRAM then sends buffer bytes 0 to count − 1, and the
   flash wraps them inside the page. READ and READ ID take count bytes into
   buffer bytes 0 to count − 1, and READ STATUS one byte into
   ``FLASH_STATUS`` bits 15 to 8. SCK and the sampling of MISO follow the
   loader exactly: 25 MHz, MOSI changes with the falling SCK edge, and a bit
   is taken at the ``ctl_clk`` edge that drives SCK low one period after
   the edge that launched it.
3. CS_N rises after the last bit, on a byte boundary, which starts a
   program or erase in the flash.
4. Tail: CS_N stays high for eight more cycles, then MCLK is tristated and
   the window is idle, so a load that waited starts with the deselect time
   already met.

.. list-table:: Window command length at 25 MHz
   :header-rows: 1

   * - Command
     - SCK periods
     - Time with lead and tail
   * - WRITE ENABLE
     - 8
     - 0.66 µs
   * - READ STATUS, READ ID of 1 byte
     - 16
     - 1.00 µs
   * - SECTOR ERASE, BLOCK ERASE
     - 32
     - 1.62 µs
   * - READ or PAGE PROGRAM of 256 bytes
     - 2,080
     - 83.6 µs

An SPI access of the board controller takes 6.4 µs at 10 MHz, so every
command but a 256-byte READ or PAGE PROGRAM ends before the next access
can read ``FLASH_STATUS``.

Page buffer
~~~~~~~~~~~

The page buffer is one DP16KD with both ports at 9 bits and on
``ctl_clk``. Port B belongs to the shifter, which reads the next byte of a
PAGE PROGRAM ahead of its first bit and writes each byte of a READ or READ
ID in the cycle after it is complete. Port A belongs to the registers: a
``FLASH_DATA`` write is stored byte by byte in the four cycles after it
completes, and a read fetches the four bytes of the word at the data
pointer in the five cycles after its address is known, well before the data
is shifted out at the 31st rising edge. Buffer byte 4\ *k* is bit 31 to 24
of word *k*. The pointer moves on the completion of the access and wraps
from 63 to 0. A ``FLASH_DATA`` read that starts while busy returns 0 and
leaves the pointer alone.

The window addresses only entries 0 to 255. The DP16KD's ``INITVAL_08``
puts 0x4D, 0x42, 0x53 and 0x01 into 9-bit entries 0x100 to 0x103, and after
the board reset port A reads them into ``BITSTREAM`` (0x4D425301) in the
first six cycles, before an access can complete. The golden copy of the
bitstream differs only in entry 0x103, which the release flow sets to 0x02
in the routed configuration, so both copies share placement and timing.

Owner select
~~~~~~~~~~~~

One select in ``flash_window`` passes either the window's or the loader's
CS_N, SCK, USRMCLKTS and MOSI to the pins: the window's while it is busy,
the loader's while ``load_owns`` is high, and otherwise CS_N high, SCK low,
MCLK tristated and MOSI low. ``FLASH_STATUS`` bits 2 to 1 show the same
choice (0 idle, 1 loader, 2 window). The loader starts only while the
window is not busy, and the window accepts only while no load is ready or
running, so the two never overlap. In the cycle where both would start the
load wins (result 3). The select is combinational, so neither side's SCK
and MISO sampling moves against the other.

The MISO sample flop (``input_register``, IFS1P3BX with ``syn_useioff``)
sits in ``montero_top`` at the pin and feeds the loader and the window. It
takes the place of the loader's own sample flop, so the sampling point is
unchanged. In the whole design nextpnr packs it into the SIOLOGIC of the
MISO pin (V2, IOLOGIC X11/Y95/SIOLOGICA beside the pad X11/Y95/PIOA,
bank 8), as ``make flow-pack-check`` at e61d224 shows. The pin path check
of ``make release-pnr`` and ``make flow-io-proof`` fails on any placement
that leaves it outside that IOLOGIC (:doc:`timing`, Pin path bounds). Out
of context there is no pin to place it in, so ``ctl_ooc`` samples MISO in
a fabric flop instead.

A board reset clears the window and raises CS_N at once (the flop's reset
value), so a program or erase whose command was complete keeps running in
the flash and the load after the reset polls until it ends. An engine
reset does not reach the window: a command runs to its end, and the load
that the reset starts waits for it. A transmit reset reaches neither the
window nor the loader.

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
   * - ``pll0_locked``, ``pll1_locked``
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
   * - SCK, CS_N, MOSI, the MDIO input of each bus, ``phy_int_n``
     - pins
     - ctl
     - 2-flop synchronizer whose first flop is the pin's input register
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
   * - ``job_timeout``, ``drain_timeout`` (32 bits each)
     - ctl
     - eng
     - ``ctl_hold_crossing`` each
   * - ``port_enable_tx[3:0]``
     - ctl
     - tx
     - 2-flop synchronizer
   * - ``port_enable[3:0]``, ``eng_reset_request``, ``tx_reset_request``
     - ctl
     - rx *n*, eng, tx
     - request into the destination's reset synchronizers
   * - image stream, 9 bits
     - ctl
     - eng
     - ``image_fifo``, Gray-coded pointers stepping by one, cleared on both
       sides by a handshake before either side moves

``ctl_hold_crossing`` changes its held value only after every destination
has acknowledged that it stopped sampling, and a destination samples while
it sees the stable flag. A destination reset therefore ends with the held
value sampled again, at the third edge after the reset ends, once the stable
flag has passed the synchronizer. A destination in reset holds its
acknowledge low, so it never holds up the other one. The receive and
transmit domains of a port share one held copy of its MAC address, and a
receive domain whose RXC has stopped is held in reset by the port, so a lost
clock does not hold up the transmit side either.

A MAC address write reaches the receive MAC at most 284 ns after the last
rising SCK edge of the write. Each 2-flop synchronizer is counted as three
cycles of its destination clock, because its first flop resolves a change on
the first or the second edge. The receive clock period is at most 8.001 ns
(125 MHz less 100 ppm), and the transmit destination's acknowledge, on a
clock of the same frequency, falls within the same bound.

.. list-table:: MAC address write to ``port_mac_rx``
   :header-rows: 1

   * - Step
     - At most
   * - SCK through its pin synchronizer
     - 3 ``ctl_clk`` cycles
   * - ``access_commit``, the register write, the stable flag low
     - 3 ``ctl_clk`` cycles
   * - stable flag through the destination synchronizer, acknowledge low
     - 4 ``rx_clk`` cycles
   * - acknowledge through its synchronizer, held value loaded, stable flag
       high
     - 5 ``ctl_clk`` cycles
   * - stable flag through the destination synchronizer, ``port_mac_rx``
       loaded
     - 4 ``rx_clk`` cycles
   * - total
     - 11 × 20 + 8 × 8.001 = 284 ns

``rx_mac`` copies the address in the cycle in which a frame starts, and a
frame's first byte reaches it a few cycles after the pins, so every frame
that starts at the pins 284 ns or more after the SCK edge is checked against
the new address (0.3 µs in :doc:`interface`). A transaction takes at least
64 SCK periods of at least 100 ns, so every write finds the crossing idle.

In ``image_fifo`` a reset on either side raises that side's clear flag, and
the flag falls only after the other side has held its pointer at zero and
acknowledged. The testbench builds every synchronizer a
second time with ``SIM_RANDOM_SYNC``, which resolves a changed input on the
first or the second edge at random.

Ports
-----

.. list-table:: ``ctl_top`` (parameters ``ENGINES``, 8, and ``LAZY_DEPTH``, 2, for ``BUILD``)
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
   * - ``dict_version``, ``dict_crc``
     - in, 16, 32
     - ctl
     - from the loader, for ``DICT_VERSION`` and ``DICT_CRC``
   * - ``flash_cs_n``, ``flash_mosi``
     - out
     - ctl
     - flash pins, from the owner select
   * - ``flash_clk``, ``flash_clk_ts``
     - out
     - ctl
     - to USRMCLKI and USRMCLKTS, from the owner select
   * - ``flash_miso_sample``
     - in
     - ctl
     - MISO from the input register at the pin
   * - ``loader_cs_n``, ``loader_clk``, ``loader_clk_ts``, ``loader_mosi``
     - in
     - ctl
     - the loader's pin outputs
   * - ``load_ready``, ``load_owns``
     - in
     - ctl
     - a load starts unless the window is busy, a load runs
   * - ``window_busy``
     - out
     - ctl
     - a window command runs, to the loader
   * - ``eng_reset_request``
     - out
     - ctl
     - ``CONTROL`` bit 0, the request of the engine reset synchronizers
   * - ``tx_reset_request``
     - out
     - ctl
     - ``CONTROL`` bit 1, the request of the transmit reset synchronizers
   * - ``port_enable``
     - out, 4
     - ctl
     - ``CONTROL`` bits 7 to 4, the request of each receive reset synchronizer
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
   * - ``drain_timeout``
     - out, 32
     - eng
     - ``DRAIN_TIMEOUT`` in microseconds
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

.. list-table:: ``flash_loader`` (parameter ``BUSY_LIMIT``, 150,000,000)
   :header-rows: 1

   * - Port
     - Direction, width
     - Domain
     - Function
   * - ``ctl_clk``, ``ctl_rst``, ``eng_clk``, ``eng_rst``
     - in
     - ctl, eng
     - clocks and resets of both sides of the image FIFO
   * - ``flash_cs_n``, ``flash_mosi``
     - out
     - ctl
     - to the owner select in ``ctl_top``
   * - ``flash_wp_n``, ``flash_hold_n``
     - out
     - ctl
     - flash pins, constant 0 and 1
   * - ``flash_clk``, ``flash_clk_ts``
     - out
     - ctl
     - to the owner select, for USRMCLKI and USRMCLKTS
   * - ``miso_sample``
     - in
     - ctl
     - flash data from the input register at the pin
   * - ``load_ready``, ``load_owns``, ``window_busy``
     - out, out, in
     - ctl
     - ownership of the flash pins
   * - ``dict_version``, ``dict_crc``
     - out, 16, 32
     - ctl
     - fields of the installed image, 0 while a load runs or with the
       dictionary off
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
budget. The figures below are from ``make ctl-synth`` at 662ac1b.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - Flip-flops
     - EBR
     - Budget
   * - ``ctl_top`` and ``ctl_stats``, eight engines
     - 1,146 + 2,107 = 3,253
     - 2,028 + 762 = 2,790
     - 1
     - 1,500
   * - ``ctl_top`` and ``ctl_stats``, one engine
     - 1,144 + 1,108 = 2,252
     - 2,020 + 510 = 2,530
     - 1
     - 1,500
   * - ``flash_loader`` with ``image_fifo``
     - 578
     - 306
     -
     -
   * - ``dict_installer``
     - 170
     - 73
     -
     -
   * - loader and installer
     - 748
     - 379
     -
     - 800

The flash window belongs to ``ctl_top`` and so to the first budget, and
the whole control unit with the loader and installer comes to 4,001 LUT4
against the 2,300 of both budgets. The counters set the size of the unit.
The 96 counters of the eight-engine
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

.. list-table:: By part of ``ctl_top``, eight engines (662ac1b)
   :header-rows: 1

   * - Part
     - LUT4
     - Flip-flops
   * - flash window: command checks, sequencer, buffer port sequencing,
       owner select
     - 301
     - 230
   * - read mux of the flash and identity registers
     - 128
     -
   * - register bank, with the register copies
     - 210
     - 729
   * - register read tree
     - 128
     -
   * - read mux
     - 128
     -
   * - SPI slave
     - 107
     - 133
   * - MDIO master
     - 79
     - 34
   * - select registers, requests and acknowledge synchronizers
     - 25
     - 42
   * - crossings of the MAC addresses, ``JOB_TIMEOUT`` and
       ``DRAIN_TIMEOUT``
     - 22
     - 726
   * - synchronizers and glue
     - 18
     - 134

``ctl_stats`` (2,107 LUT4) is unchanged from the figures of e8330d3. The
window adds 429 LUT4 to ``ctl_top`` with its read mux, and the poll, its
time-out counter of 28 bits and the kept image fields add 132 to
``flash_loader``. Without the counters and the window the unit is 717
LUT4, inside its budget.

Out-of-context timing
---------------------

``make ctl-ooc`` places and routes ``ctl_ooc`` alone out of context on
seeds 1 to 4, which run side by side under ``make -j``. ``ctl_ooc`` holds
``ctl_top`` (eight engines), ``ctl_stats``, ``flash_loader`` and
``dict_installer`` and registers every input from another unit and every
output on its own domain's clock, so the paths through the unit start and
end at flip-flops. The MISO input register has no pin out of context, and
nextpnr stops on an I/O cell register that it cannot pack into a pin's
IOLOGIC, so ``ctl_ooc`` samples MISO in a fabric flip-flop. ``ctl_clk`` is
constrained to 67 MHz, a third above
50 MHz, ``eng_clk`` to 120 MHz and ``tx_clk`` and the receive clocks to
167 MHz, the targets of the units that own those domains. The target fails
unless every seed meets every clock. The figures below are from
``make ctl-ooc`` at 662ac1b, with 4,150 logic cells, 6,759 flip-flops and
one EBR placed.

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
     - 103.7
     - 169.0
     - 275.6
     - 304.0, 311.3, 282.3, 312.2
   * - 2
     - 104.1
     - 154.7
     - 227.1
     - 302.1, 263.2, 304.0, 261.0
   * - 3
     - 108.9
     - 163.2
     - 259.1
     - 293.2, 308.3, 292.6, 297.6
   * - 4
     - 105.7
     - 159.3
     - 244.6
     - 305.0, 283.3, 306.5, 297.1

The worst ``ctl_clk`` path on seed 1 runs from the SPI slave's address
register through the register decode and the window's go checks to the
result field of ``FLASH_STATUS`` (9.64 ns), and the worst ``eng_clk`` path
from a synchronized write pointer of ``image_fifo`` to the installer's
select (5.92 ns).

nextpnr reports but does not constrain the paths between domains. On seed 1
the select and the held values take at most 1.6 ns from ``ctl_clk`` to the
first register of their destination, and the read mux at most 2.9 ns from a
shadow to the SPI slave, both far inside the cycles that the handshakes
leave them.

Tests
-----

``make ctl-test`` checks the cell-built muxes and gather trees, runs the
units in four-state logic (Icarus) to find unknown control outputs after
reset, and runs the Verilator testbench below, the SPI, MDIO, snapshot,
counter, loader and three of the window tests also in the build with random
synchronizers (46 runs). The testbench builds ``ctl_tb_top``, which holds
the units as ``montero_top`` does, with the MISO input register and the
primitive models of ``sim/ecp5``, and with ``FLASH_BUSY_LIMIT`` at 10,000
cycles (200 µs), so a poll time-out fits in a short run. The
flash images come from ``mbr-image`` and ``mbr-flash`` on the word lists in
``sim/unit/ctl``, and the testbench takes each dictionary image from the
offset where ``mbr-flash`` placed it and puts it at the card's offset
(0x400000 and 0xC00000) in its flash model. The images with a verify list outside the format are built
with ``mbr-image build --verify-byte``, which sets bytes of the serialized
list and recomputes the CRC, so only the loader's verify list check can
reject them. The testbench derives the expected state, ``LOAD_STATUS`` and
the last byte read from the image bytes by the rules of :doc:`interface`.
The flash model answers READ, READ STATUS, WRITE ENABLE, PAGE PROGRAM
(wrapping in its page), SECTOR ERASE, BLOCK ERASE and READ ID in mode 0,
with its output 8 ns after the falling SCK edge. It sets its write in
progress bit for 50 µs after a page program, 100 µs after a sector erase
and 200 µs after a block erase, a thousandth or less of the assumed times of
a real part, so that a test stays within a few milliseconds. While busy it
ignores every command but READ STATUS, and the testbench fails on a READ in
that time and on any program or erase that reaches the flash outside the
update slots. A program or erase starts only when CS_N rises on a byte
boundary with the write enable latch set, as in the part.

The check of the counter select in ``stat_request`` runs in every test,
and in the top-level testbench. ``make ctl-mutants`` plants a fault in a
copy of each of 24 places in the design and checks that a test fails on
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
   * - ``loader_request_registers``
     - ``STATUS`` bits 1 to 0, ``LOAD_STATUS``, ``DICT_VERSION`` and
       ``DICT_CRC`` at 0 after an accepted load just after ``CONTROL`` bit 0
       is set and 50 µs into the engine reset, just after a reload request
       during a 256-byte window READ with the READ still running, and from a
       second reload request during a load until the flash read of the
       requested load, with the load's results back after each
   * - ``window_registers``
     - reset values of the window and identity registers (``FLASH_ADDR``
       0xFFFFFF, ``FLASH_STATUS`` 0x00000070, ``BUILD`` 0x00000128, ``BITSTREAM`` 0x4D425301, ``DICT_VERSION`` and
       ``DICT_CRC`` 0 with the dictionary off), writes to the read-only
       ones, stored fields, the data pointer through writes, reads, a
       ``FLASH_CMD`` write, a cut read and a wrap, 256 buffer bytes read
       back, ``DRAIN_TIMEOUT`` in ``eng_clk`` and during an engine reset,
       ``ABORT_RELOAD`` status, ``BITSTREAM`` read in the first cycle after
       a board reset
   * - ``window_opcodes``
     - each of the 249 opcodes outside the list refused with 1 and not seen
       by the flash, counts 0, 257 and 511 refused with 4, the count
       ignored where the table says so, and a ``FLASH_CMD``, ``FLASH_ADDR``
       and ``FLASH_DATA`` write and a ``FLASH_DATA`` read while a READ of
       256 bytes runs
   * - ``window_guard``
     - PAGE PROGRAM, SECTOR ERASE and BLOCK ERASE at 0x000000, 0x3FFFFF,
       0x400000 and 0x43FFFF reach the flash, and at 0x440000, 0x7FFFFF,
       0x800000, 0xBFFFFF, 0xC00000, 0xC3FFFF, 0xC40000, 0xFFFF00 and
       0xFFFFFF are refused with 2 with CS_N high throughout; READ and READ
       STATUS pass at every one of them
   * - ``window_program``
     - READ ID, WRITE ENABLE and the status byte, a sector erase and its
       write in progress polls, a 256-byte page program from the middle of
       the page with the flash's wrap, full and short reads into the
       buffer, a three-byte program across the page end, a block erase and
       its range, the go bit and owner while a command runs
   * - ``window_load``
     - a reload and an engine reset requested during a 256-byte READ, each
       load starting with READ STATUS after the READ has ended whole; a go
       during a load refused with 3 and not seen by the flash;
       ``DICT_VERSION`` and ``DICT_CRC`` during and after a load; an engine
       reset in mid-load, a window READ during that reset, and the load
       restarted from the update image's header after it
   * - ``window_reset``
     - a board reset in mid-PAGE PROGRAM raising CS_N at once with nothing
       programmed, and board resets while a block erase and a page program
       run in the flash, after which the load polls at least twice and
       reads only once the write in progress bit has cleared; ``FLASH_ADDR``
       0xFFFFFF and result 7 after each reset
   * - ``window_reset_address``
     - a PAGE PROGRAM go and a BLOCK ERASE go after a board reset with no
       ``FLASH_ADDR`` write since, each refused with 2 after an accepted
       WRITE ENABLE, with nothing on the pins but the WRITE ENABLE and the
       page programmed before the reset unchanged
   * - ``window_race``
     - 150 engine reset releases at steps of 10 ns across the completion of
       a go: the go accepted and its READ STATUS whole before the load, or
       refused with 3, never both on the pins, and every load's reads at the
       flash
   * - ``window_busy_timeout``
     - a flash busy for 1 ms at power-up (``LOAD_STATUS`` 0x55, dictionary
       off, no read), a block erase of 250 µs then a board reset (update
       timed out, golden installed, 0x15), and one of 150 µs waited for
       (update installed)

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
