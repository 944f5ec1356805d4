Interface
=========

The card's external ports are listed in :doc:`microarchitecture`, and the
pin, bank, I/O standard and direction of each are given in :doc:`pins`.
Multi-byte fields are sent most significant byte first. Bit 7 is the most
significant bit of a byte. Reserved fields are sent as zero and ignored on
receipt.

Job frames
----------

Job frames are Ethernet II frames with EtherType 0x88B5. A host addresses
them to the port's MAC address (``PORT_MAC``) and the card answers to the
source address of the last good job frame on that port, or to the broadcast
address before one has arrived. A frame shorter than the Ethernet minimum
is padded, and the length fields give the bytes that count.

A new source address is used by every output frame that starts 66 ns or
more after the end of the good job frame that carries it. An output frame
that starts 42 ns or less after that end goes to the previous address, and
one that starts in between goes to either. Every output frame carries one
address whole. A job frame ends on the first RXC rising edge with RX_CTL
low, and an output frame starts on the first TXC rising edge with TX_CTL
high, both taken at the port's pins without the delays of the I/O buffers
and clock trees. The derivation is given in :doc:`clocks`. A write of
``PORT_MAC`` reaches the output frames in the same way, as a whole address
from one frame on.

Frames with another destination or another EtherType are ignored and
counted only in ``RX_FCS_ERRORS``, when their FCS is bad or RX_ER is set.

Input header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - kind: 0x01 job data, 0x02 lane reset. Other values are dropped and
       counted.
   * - 1
     - flags: bit 0 lane, bit 1 first frame of a job, bit 2 last frame of a
       job, bits 7 to 3 reserved and ignored
   * - 2
     - bits 3 to 0 generation
   * - 3
     - reserved
   * - 4 to 5
     - lane offset of the frame's marker entry
   * - 6 to 7
     - lane data length *n*, 1 to 1,480 (0 in a lane reset)
   * - 8 to 19
     - reserved

The lane data follows the header. In the first frame of a job it begins
with the job descriptor.

Job descriptor
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0 to 3
     - job tag
   * - 4
     - options: bit 0 dictionary off
   * - 5 to 7
     - reserved

A lane reset frame carries only the lane in its flags. Its generation and
offset are ignored, and it needs no credit.

Output header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0 to 3
     - job tag (0 in a credit-only frame and a gap report)
   * - 4
     - bit 7 last frame of the job, bits 6 to 5 kind (0 data, 1 credit
       only, 2 gap report), bits 2 to 0 length bits 10 to 8
   * - 5
     - length bits 7 to 0, the command bytes (or report bytes) that follow
   * - 6
     - sequence number of the frame within its job, modulo 256
   * - 7
     - bits 7 to 4 lane 0 generation, bits 3 to 0 lane 1 generation
   * - 8 to 9
     - lane 0 credit limit
   * - 10 to 11
     - lane 0 committed offset
   * - 12 to 13
     - lane 1 credit limit
   * - 14 to 15
     - lane 1 committed offset

Bytes 7 to 15 are written by the transmit MAC as the frame starts. A
credit-only frame has length 0 and is sent only while the port is enabled,
when the link would otherwise be idle and a lane's report has changed since
the last frame, or every 100 µs. A disabled port still sends the frames in
its transmit queue. A gap report has length 6.

.. list-table:: Gap report
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - lane
   * - 1
     - bits 3 to 0 generation
   * - 2 to 3
     - first skipped offset, or the first entry of a job whose descriptor
       the skip cut (see the gap rule of :doc:`specification`)
   * - 4 to 5
     - offset after the last skipped entry

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Encoding
     - Fields
   * - Literal run
     - ``00nnnnnn nnnnnnnn`` then *n* bytes
     - *n* from 1 to 16,383
   * - Short window copy
     - ``01lllddd dddddddd``
     - *l* = length − 4, *d* = distance − 1
   * - Long window copy
     - ``10llllll 000ddddd dddddddd``
     - *l* = length − 4, *d* = distance − 1
   * - Dictionary copy
     - ``11wwwwwt tttmmmmm mmmmmm00``
     - *w* word length, *t* verify list index, *m* word number
   * - End
     - ``00000000 00000000`` status, reserved, then 4 bytes of count
     - count of job bytes consumed, descriptor excluded

A dictionary copy starts at the decoder's current position and covers
*P* + *f*\ (*w*) + *S* of verify list entry *t*.

.. list-table:: End status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0x00
     - complete
   * - 0x01
     - gap: a frame of the job was lost
   * - 0x02
     - lane reset
   * - 0x03
     - job timeout
   * - 0x04
     - receive clock lost
   * - 0x05
     - ended by the drain deadline of a reload
   * - bit 7
     - set when the job ran with the dictionary off (by option or because
       none is installed)

Dictionary image
----------------

The image has a fixed size of 146,948 bytes and a fixed layout.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Contents
   * - 0
     - 4
     - magic ``MBRD``
   * - 4
     - 2
     - format version, 1
   * - 6
     - 2
     - reserved
   * - 8
     - 4
     - image length, 146,948
   * - 12
     - 2
     - transforms in the full table, 1 to 128
   * - 14
     - 2
     - transforms in the verify list, 1 to 16
   * - 16
     - 42
     - word count for each length from 4 to 24, 2 bytes each, at most
       2,048
   * - 58
     - 6
     - reserved
   * - 64
     - 168
     - slice base for slice 0 to 3 and length 4 to 24, 2 bytes each, slice
       major
   * - 232
     - 24
     - reserved
   * - 256
     - 256
     - verify list, 16 entries of 16 bytes
   * - 512
     - 12,288
     - index, 4,096 entries of 3 bytes, the 18-bit entry right-aligned
   * - 12,800
     - 3,072
     - full transform table, 128 entries of 24 bytes
   * - 15,872
     - 131,072
     - word store, slice 0 to 3 of 32,768 bytes each
   * - 146,944
     - 4
     - CRC-32 of bytes 0 to 146,943

The CRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320,
initial value and final XOR 0xFFFFFFFF). An index entry has the check bits
in bits 17 to 16, the word length in bits 15 to 11 and the word number in
bits 10 to 0.

.. list-table:: Transform entry (full table and verify list)
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - type: 0 identity, 1 omit last, 2 upper-case first, 3 upper-case all,
       4 omit first
   * - 1
     - parameter *k* of omit last and omit first, 1 to 9, otherwise 0
   * - 2
     - prefix length
   * - 3
     - suffix length
   * - 4 to 13
     - prefix, left-aligned
   * - 14 to 23
     - suffix, left-aligned

A verify list entry holds bytes 0 to 3 of a transform entry, the prefix in
bytes 4 to 7, the suffix in bytes 8 to 11, and the index of the transform in
the full table in byte 12. Its type is 0, 1 or 2, and its prefix and suffix
are at most 4 bytes each. Unused verify list entries are zero and follow
the used ones.

The loader accepts an image only when its header fields are as above, its
CRC matches, and every verify list entry below the count has a type of at
most 2, a parameter of at most 9 when the type is 1, and prefix and suffix
lengths of at most 4. Entries past the count, and the parameter of types 0
and 2, are not checked, because the verifier does not use them. A bad update
image is replaced by the golden image, and when both are bad the card runs
with the dictionary off (``STATUS`` bits 1 to 0, ``LOAD_STATUS``).

Board-controller SPI
--------------------

The board controller is the SPI master, in mode 0 with SCK up to 10 MHz.
Each access is one transaction with CS_N low throughout.

.. list-table::
   :header-rows: 1

   * - Access
     - MOSI
     - MISO
   * - Read
     - 0x01, address (2 bytes), then 5 dummy bytes
     - 3 bytes ignored, status, data (4 bytes)
   * - Write
     - 0x02, address (2 bytes), data (4 bytes), 1 dummy byte
     - 7 bytes ignored, status

.. list-table:: Access status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - the register's clock domain is in reset, nothing done
   * - 0x02
     - no register at the address
   * - 0x03
     - malformed transaction (the previous one was cut short)

A transaction is complete when its eighth byte has been clocked, and bits
after the eighth byte are ignored. A write takes effect at the last rising
SCK edge of its eighth byte, and a read has no side effect other than the
move of the ``FLASH_DATA`` pointer. A transaction
that ends early, or whose first byte is neither 0x01 nor 0x02, is malformed
and does nothing. The next transaction then does nothing either and returns
0x03. A CS_N pulse without a rising SCK edge is not a transaction. Bytes
given as ignored are sent as zero, and so is the data of a read whose
status is not 0x00.

The status of a read is decided at the 29th rising SCK edge and that of a
write at the 61st. A domain counts as in reset from the start of its reset
until three ``ctl_clk`` cycles after its end. A counter read returns a value
that the counter held between the 24th and the 32nd rising SCK edge. If the
counter's domain enters reset after the status is decided, the read returns
such a value or zero.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. The
domain column says which clock domain must be out of reset for the access
to complete.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - ctl
     - 0x4D420001
   * - 0x0004
     - ``CONTROL``
     - RW
     - ctl
     - bit 0 engine reset (held while set), bit 1 transmit domain reset
       (held while set), bits 7 to 4 port enable 3 to 0 (reset value 0xF0),
       bit 8 reload dictionary (write 1, reads 0)
   * - 0x0008
     - ``STATUS``
     - RO
     - ctl
     - bits 1 to 0 dictionary (0 loading, 1 update image, 2 golden image,
       3 off), 0 from a load's request to its end, bit 2 reload draining,
       bits 7 to 4 receive clock present for port 3 to 0, bit 8 PLL0
       locked, bit 9 PLL1 locked, bits 15 to 12 engine domain in reset, transmit in reset,
       ctl in reset (always 0), any receive port in reset
   * - 0x000C
     - ``JOB_TIMEOUT``
     - RW
     - eng
     - job timeout in microseconds, reset value 2,000 (0 disables)
   * - 0x0010
     - ``IRQ_STATUS``
     - RW1C
     - ctl
     - bit *n* (0 to 3) receive clock of port *n* lost, bit 4 dictionary
       load ended, bit 5 dictionary load failed (set with bit 4 when a load
       ends with the dictionary off)
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - ctl
     - enables for ``IRQ_STATUS``, reset value 0
   * - 0x0018
     - ``LOAD_STATUS``
     - RO
     - ctl
     - result of the last load, bits 3 to 0 for the update image and bits 7
       to 4 for the golden image: 0 not read, 1 accepted, 2 bad header, 3
       bad CRC, 4 verify list outside the format, 5 flash busy time-out
       (the write-in-progress poll before that image timed out). Each
       field is 0 from the load's request until its image is decided.
   * - 0x001C
     - ``DRAIN_TIMEOUT``
     - RW
     - eng
     - drain deadline of a reload in microseconds, reset value 20,000 (0
       sets no deadline, and the load waits for every job bound with the
       dictionary on)
   * - 0x0020
     - ``MDIO_CMD``
     - RW
     - ctl
     - bit 31 start (write 1, reads 1 while busy), bit 30 read, bit 28 bus
       (0 left, 1 right), bits 25 to 21 PHY address, bits 20 to 16
       register, bits 15 to 0 write data
   * - 0x0024
     - ``MDIO_DATA``
     - RO
     - ctl
     - bits 15 to 0 read data of the last read
   * - 0x0028
     - ``PHY_CONTROL``
     - RW
     - ctl
     - bits 3 to 0 PHY reset asserted for PHY 3 to 0 (reset value 0xF),
       bits 11 to 8 interrupt inputs, 1 while a PHY's interrupt is asserted
       (RO)
   * - 0x002C
     - ``ABORT_RELOAD``
     - RO
     - eng
     - jobs ended by the drain deadline of a reload (status 0x05)
   * - 0x0030
     - ``ABORT_GAP``
     - RO
     - eng
     - jobs ended with status 0x01 (gap)
   * - 0x0034
     - ``ABORT_RESET``
     - RO
     - eng
     - jobs ended by a lane reset (status 0x02)
   * - 0x0038
     - ``ABORT_TIMEOUT``
     - RO
     - eng
     - jobs ended by the job timeout (status 0x03)
   * - 0x003C
     - ``ABORT_CLOCK``
     - RO
     - eng
     - jobs ended by a receive clock loss (status 0x04)
   * - 0x0040
     - ``FLASH_CMD``
     - RW
     - ctl
     - bits 7 to 0 opcode, bits 16 to 8 byte count, bit 31 go (write 1
       to start a command, reads 1 while the window's command runs)
   * - 0x0044
     - ``FLASH_ADDR``
     - RW
     - ctl
     - bits 23 to 0 flash byte address (reset value 0xFFFFFF)
   * - 0x0048
     - ``FLASH_DATA``
     - RW
     - ctl
     - page buffer word *k* at the data pointer: buffer byte 4\ *k* in
       bits 31 to 24, 4\ *k* + 1 in bits 23 to 16, 4\ *k* + 2 in bits 15
       to 8, 4\ *k* + 3 in bits 7 to 0, so that the flash sees the bytes in
       buffer order
   * - 0x004C
     - ``FLASH_STATUS``
     - RO
     - ctl
     - bit 0 busy (a window command runs), bits 2 to 1 owner (0 idle, 1
       loader, 2 window), bits 6 to 4 result of the last go (reset value
       7), bits 15 to 8 flash status byte from the window's last READ
       STATUS, bits 21 to 16 data pointer (word 0 to 63)
   * - 0x0050
     - ``BUILD``
     - RO
     - ctl
     - bits 3 to 0 engine count (1 to 8), bits 7 to 4 lazy depth (1 or
       2), bits 15 to 8 dictionary image format version that the loader
       accepts (1)
   * - 0x0054
     - ``DICT_VERSION``
     - RO
     - ctl
     - bits 15 to 0 format version field of the installed dictionary
       image, 0 from a load's request to its end and while the dictionary
       is off
   * - 0x0058
     - ``DICT_CRC``
     - RO
     - ctl
     - CRC-32 field of the installed dictionary image, 0 from a load's
       request to its end and while the dictionary is off
   * - 0x005C
     - ``BITSTREAM``
     - RO
     - ctl
     - 0x4D425301 in the update copy, 0x4D425302 in the golden copy
   * - 0x0100 + 0x40 *n*
     - ``PORT_MAC_HI``
     - RW
     - ctl
     - bits 15 to 0 port *n* MAC address bytes 0 and 1 (reset value
       0x0200)
   * - 0x0104 + 0x40 *n*
     - ``PORT_MAC_LO``
     - RW
     - ctl
     - port *n* MAC address bytes 2 to 5 (reset value *n*)
   * - 0x0108 + 0x40 *n*
     - ``RX_FRAMES``
     - RO
     - rx *n*
     - good job frames committed
   * - 0x010C + 0x40 *n*
     - ``RX_FCS_ERRORS``
     - RO
     - rx *n*
     - frames dropped for a bad FCS
   * - 0x0110 + 0x40 *n*
     - ``RX_DROPPED``
     - RO
     - rx *n*
     - frames dropped for generation, duplicate, credit, kind or length,
       while the lane waits for its new generation, or because the lane
       left its generation while the frame arrived
   * - 0x0114 + 0x40 *n*
     - ``RX_GAPS``
     - RO
     - rx *n*
     - frames that record or extend a skip: each discarded frame and each
       first frame committed after a gap
   * - 0x0118 + 0x40 *n*
     - ``TX_FRAMES``
     - RO
     - tx
     - frames sent, credit-only frames included
   * - 0x011C + 0x40 *n*
     - ``TX_CREDIT_FRAMES``
     - RO
     - tx
     - credit-only frames sent
   * - 0x0120 + 0x40 *n*
     - ``CLOCK_LOSSES``
     - RO
     - tx
     - receive clock losses
   * - 0x0124 + 0x40 *n*
     - ``LANE_STATE``
     - RO
     - eng
     - bits 3 to 0 lane 0 generation, bits 7 to 4 lane 1 generation,
       bits 31 to 16 lane 0 consumed offset
   * - 0x0128 + 0x40 *n*
     - ``JOB_BINDS``
     - RO
     - eng
     - jobs of port *n* bound to an engine
   * - 0x012C + 0x40 *n*
     - ``GAP_REPORTS``
     - RO
     - eng
     - gap report frames of port *n*
   * - 0x0130 + 0x40 *n*
     - ``RX_LANE_RESETS``
     - RO
     - rx *n*
     - lane reset frames accepted
   * - 0x0400 + 0x20 *e*
     - ``ENG_JOBS``
     - RO
     - eng
     - jobs ended by engine *e*
   * - 0x0404 + 0x20 *e*
     - ``ENG_BYTES``
     - RO
     - eng
     - job bytes consumed by engine *e*
   * - 0x0408 + 0x20 *e*
     - ``ENG_STALL_VERIFY``
     - RO
     - eng
     - cycles lost waiting for verify results
   * - 0x040C + 0x20 *e*
     - ``ENG_STALL_INPUT``
     - RO
     - eng
     - cycles lost waiting for lane data
   * - 0x0410 + 0x20 *e*
     - ``ENG_STALL_OUTPUT``
     - RO
     - eng
     - cycles lost waiting for output space
   * - 0x0414 + 0x20 *e*
     - ``ENG_STALL_JOB``
     - RO
     - eng
     - cycles lost to job start, end, drain and head-table clear

Counters wrap at 2\ :sup:`32`. A card reset clears every counter. An engine
reset clears the engine-domain counters, a transmit reset the
transmit-domain counters, and a port disable or a receive clock loss clears
none. A read of a counter returns a snapshot
taken in the counter's own domain. A read of a register whose domain is in
reset returns status 0x01 and no data. While ``CONTROL`` bit 0 or bit 1 is
set, the engine or transmit domain counts as in reset.

A write to a read-only register is ignored and returns 0x00. A write to
``MDIO_CMD`` while bit 31 reads 1 is ignored. ``MDIO_DATA`` holds the read
data once bit 31 has fallen after a read. A reload requested while a load
runs starts another load when that one ends. An interrupt event and a write
that clears its ``IRQ_STATUS`` bit in the same cycle leave the bit set.

A ``PORT_MAC_HI`` or ``PORT_MAC_LO`` write applies to every frame that
starts 0.3 µs or more after the write's last rising SCK edge
(:doc:`control`, Clock crossings). A frame that starts earlier may be
checked against the old address or the new one. A frame whose first byte
reaches the receive MAC in the first three ``rx_clk`` cycles after the
port's receive reset ends (:doc:`specification`, Resets) is checked against
the reset value of the address.

Flash window
~~~~~~~~~~~~

The flash window runs one SPI flash command at a time for the board
controller (:doc:`specification`, Flash window). ``FLASH_CMD`` resets to
0, ``FLASH_ADDR`` to 0xFFFFFF, the result in ``FLASH_STATUS`` bits 6 to 4 to
7, the flash status byte in bits 15 to 8 to 0 and the data pointer to word
0. Only the opcodes below are passed, and addresses are sent most
significant byte first.

.. list-table:: Window commands
   :header-rows: 1

   * - Opcode
     - Command
     - Sent
     - Byte count
     - Data
   * - 0x03
     - READ
     - opcode, ``FLASH_ADDR`` (3 bytes)
     - 1 to 256
     - read into buffer bytes 0 to count − 1
   * - 0x9F
     - READ ID
     - opcode
     - 1 to 256
     - read into buffer bytes 0 to count − 1
   * - 0x05
     - READ STATUS
     - opcode
     - ignored
     - one byte into ``FLASH_STATUS`` bits 15 to 8
   * - 0x06
     - WRITE ENABLE
     - opcode
     - ignored
     - none
   * - 0x02
     - PAGE PROGRAM
     - opcode, ``FLASH_ADDR``
     - 1 to 256
     - buffer bytes 0 to count − 1 sent
   * - 0x20
     - SECTOR ERASE (4 KB)
     - opcode, ``FLASH_ADDR``
     - ignored
     - none
   * - 0xD8
     - BLOCK ERASE (64 KB)
     - opcode, ``FLASH_ADDR``
     - ignored
     - none

A READ or READ ID leaves the buffer bytes from the count on as they were.
A PAGE PROGRAM, SECTOR ERASE or BLOCK ERASE must touch only bytes of the
update slots, which holds exactly when ``FLASH_ADDR`` bits 23 to 22 are 00
or bits 23 to 18 are 010000 (:doc:`specification`, Golden guard).

.. list-table:: Result of a go (``FLASH_STATUS`` bits 6 to 4)
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - accepted, the command runs
   * - 1
     - refused, opcode not passed
   * - 2
     - refused, the command touches a byte outside the update slots
   * - 3
     - refused, a load owns the flash
   * - 4
     - refused, byte count 0 or above 256 for READ, READ ID or PAGE
       PROGRAM
   * - 5
     - a ``FLASH_CMD`` write arrived while the window was busy
   * - 7
     - no go since the card reset

A go that fails more than one check reports the first of 1, 4, 2 and 3 in
that order. A refused command does not touch the flash pins.

A ``FLASH_CMD`` write while the window is busy is ignored, except that
``FLASH_STATUS`` bits 6 to 4 then read 5, and the running command goes on.
A write while the window is idle stores the opcode and the byte count and
resets the data pointer to word 0. With go at 0 it leaves bits 6 to 4 as
they were. With go at 1 it either starts the command or refuses it, and
bits 6 to 4 give the result. A ``FLASH_ADDR`` write while the window is
busy is ignored, so the address of a running command cannot change.

Reads and writes of ``FLASH_DATA`` share the data pointer. An access that
completes with access status 0x00 while the window is idle moves the
pointer on by one word as its transaction ends, from word 63 to word 0.
While the window is busy a write is ignored and a read returns 0, both with
access status 0x00, and neither moves the pointer. The window counts as
busy when it is busy at the moment the access status is decided (the 29th
rising SCK edge of a read, the 61st of a write). A transaction cut short
moves nothing. After a go the controller must therefore read
``FLASH_STATUS`` bit 0 as 0 before it reads or writes the buffer or writes
``FLASH_ADDR``.

``FLASH_STATUS`` bits 15 to 8 change only with the window's own READ
STATUS, never with the loader's polls.

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Jobs of several lanes waiting for the engine pool
     - The dispatcher grants one bind per cycle by rotating priority over
       the lanes and binds the lowest idle engine. The order in which
       waiting lanes are served is otherwise free, and a lane whose head
       waits blocks only itself.
   * - Several engines with frames for one port
     - The port's framer takes whole frames by rotating priority among the
       engines of its lanes and the port's gap reports. Frames of one job
       leave in sequence order, and the order between jobs is free.
   * - Two verifiers on one slice
     - The slice arbiter grants one or two of them a cycle by rotating
       priority from registered requests. A request that waits holds back
       the later requests of its verifier, and each engine receives its
       results in its own request order.
   * - A register access while the register's domain is in reset
     - The access does nothing and returns status 0x01. A domain counts as
       in reset until three ``ctl_clk`` cycles after its reset ends.
   * - A reload request during traffic
     - Binding goes on. Jobs bound before the load's start marker reaches
       the engine domain keep the dictionary they were bound with. Jobs
       bound from then until the load ends run with the dictionary off
       (end status bit 7 set) to their end, and jobs bound after the
       accept marker use the new image. A reload requested while a load
       runs starts another load when that one ends.
   * - A reload against a job bound with the dictionary on whose input
       trickles
     - The install waits for the job until ``DRAIN_TIMEOUT`` microseconds
       after the start marker reached the engine domain. The job then ends
       with status 0x05, ``ABORT_RELOAD`` counts it, and the lane discards
       the rest of its frames up to the next first frame. A job whose last
       entry has already reached its engine ends with its own status. With
       ``DRAIN_TIMEOUT`` at 0 the install waits until the job ends, and
       with ``JOB_TIMEOUT`` at 0 too only a lane reset or an engine reset
       ends a job whose host has stopped. The job sent again after a cut
       is bound with the dictionary off and does not hold the install.
   * - The drain deadline and another end of one job in the same cycle
     - The other end gives the status: the last data entry (0x00), a skip
       or another job's first frame (0x01), a reset token (0x02), a cut
       token (0x04) and the job timeout (0x03) each win over the deadline.
       Only the counter of that status counts the job.
   * - A ``DRAIN_TIMEOUT`` write against the start of a reload
     - A write that completes before the ``CONTROL`` bit 8 write applies to
       that reload, and one that completes once ``STATUS`` bit 2 reads 1
       applies from the next load. A write in between applies to either,
       and the order is free.
   * - ``CONTROL`` bit 8 against an engine reset
     - A reload requested in the write that sets bit 0, or while bit 0 is
       set, is served by the load that the engine reset starts, with no
       second load. With the write that clears bit 0, one load or two may
       follow.
   * - A window go against a load
     - A go while the loader owns the flash, from a load's start to its
       end with its write-in-progress polls, is refused with reason 3, and
       the load goes on undisturbed. When a go and the start of a load fall
       in the same ``ctl_clk`` cycle, the load takes the flash and the go
       is refused with reason 3.
   * - A load requested while the window owns the flash (end of an engine
       reset, ``CONTROL`` bit 8)
     - The load waits until the window's command has ended with CS_N high
       and then starts with its write-in-progress poll. A ``FLASH_CMD``
       write in the meantime is ignored with result 5, and a go after the
       command's end is refused with reason 3.
   * - A ``FLASH_DATA``, ``FLASH_CMD`` or ``FLASH_ADDR`` access while a
       window command runs
     - A ``FLASH_DATA`` write is ignored and a read returns 0, both with
       access status 0x00, and the pointer stays. A ``FLASH_CMD`` write is
       ignored and ``FLASH_STATUS`` bits 6 to 4 read 5. A ``FLASH_ADDR``
       write is ignored with access status 0x00. The command goes on in
       every case, and no access status shows the ignored write.
   * - A card reset against a window command, or between a
       ``FLASH_ADDR`` write and its go
     - CS_N rises at once. The window returns to idle with the pointer at
       word 0, ``FLASH_CMD`` at 0, ``FLASH_ADDR`` at 0xFFFFFF and
       ``FLASH_STATUS`` bits 6 to 4 at 7. The flash finishes a program or
       erase that it has started, and the load after the reset polls for
       write in progress before its first read. A program or erase go
       repeated without a new ``FLASH_ADDR`` write is refused with reason
       2.
   * - An engine reset against a window command
     - The command runs to its end, and the load that the engine reset
       starts waits for it. An engine reset during a load stops the load,
       which starts again from the update image's header, also when the
       window took the flash while the engine domain was in reset.
   * - A transmit or receive reset against a window command or a load
     - No effect on either. An engine stalled on a full transmit queue
       during a transmit reset keeps a reload's drain from ending until the
       reset ends.
   * - A reload against a window command
     - The command runs to its end, and the load waits until CS_N rises.
   * - A lane reset frame against a frame of the same lane in flight
     - Entries already offered to the dispatcher are delivered before the
       reset token. The bound job then ends with status 0x02, the unread
       entries are discarded, and frames of the old generation are dropped.
   * - A frame whose commit meets a receive clock loss
     - A frame not yet committed is lost. Committed frames are kept and
       consumed, and the job being read ends at its last committed entry
       with status 0x04.
