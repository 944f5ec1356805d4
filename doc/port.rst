Gigabit port
============

A ``gig_port`` connects one RGMII PHY to the dispatcher. Its receive side
runs on the port's own RXC, checks each frame and writes job data into two
lane buffers as it arrives. Its engine side presents each lane as a token
stream in ``eng_clk``. Its transmit side runs on ``tx_clk`` and sends the
frames of the transmit queue with the lane reports stamped into their
headers. The card has four ports, and each is independent of the others.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``gig_port``
     - all
     - the I/O cells and ``port_core``, which holds the rest of the port
   * - ``rgmii_rx``
     - rx
     - IDDRX1F capture of RXD and RX_CTL on RXC
   * - ``rx_mac``
     - rx
     - preamble and SFD, FCS check, destination and EtherType filter,
       input header, lane data without padding
   * - ``lane_buffer``
     - rx, eng
     - one lane: ``lane_writer``, the 8,192 × 9 entry memory, the record
       FIFO, ``lane_feed``, ``token_stage`` and the crossings between them
   * - ``lane_writer``
     - rx
     - generation, duplicate, credit and gap checks, entry writes, records
   * - ``lane_feed``
     - eng
     - token stream, flush and generation sequence, consumed offset
   * - ``token_stage``
     - eng
     - output and skid register of the token stream
   * - ``tx_fifo``
     - eng, tx
     - 4 KB in two byte banks, written two bytes per cycle, with a flush
       point for engine resets
   * - ``tx_mac``
     - tx
     - Ethernet header, stamp, padding, FCS, gap, credit-only frames
   * - ``rgmii_tx``
     - tx, tx_90
     - ODDRX1F for TXD and TX_CTL, and for TXC on ``tx_clk_90``
   * - ``clock_monitor``
     - tx
     - RXC loss and return
   * - ``sync_bit``, ``gray_sync``, ``hold_sync``
     - any
     - synchronizers, each with a ``SIM_RANDOM_SYNC`` model

Ports
-----

Widths of arrays are given per lane. Lane 0 is at index 0.

.. list-table:: ``gig_port``
   :header-rows: 1

   * - Port
     - Direction, width
     - Domain
     - Function
   * - ``rxc``, ``rxd``, ``rx_ctl``
     - in, 1, 4, 1
     - pins
     - RGMII receive, clock delayed by the PHY (RGMII-ID)
   * - ``txc``, ``txd``, ``tx_ctl``
     - out, 1, 4, 1
     - pins
     - RGMII transmit, TXC a quarter period after the data
   * - ``tx_clk``, ``tx_clk_90``
     - in
     - tx
     - 125 MHz transmit clock and its 90° copy, which drives only TXC
   * - ``eng_clk``
     - in
     - eng
     - engine clock
   * - ``card_rst``
     - in
     - none
     - card-wide reset, active high, synchronized inside to each domain
   * - ``tx_rst``, ``eng_rst``
     - in
     - tx, eng
     - domain resets from the top, asserted and released on their own clock
       and applied synchronously
   * - ``rx_clk``
     - out
     - rx
     - the receive clock, for the counter snapshots and MAC copy in
       ``ctl_top``
   * - ``rx_rst``
     - out
     - rx
     - receive MAC reset (card reset, port disable or RXC lost), applied
       synchronously. The card reset and RXC lost also assert
       ``rx_async_rst`` inside the port, which clears the receive MAC at once
   * - ``port_enable``
     - in
     - ctl
     - ``CONTROL`` port enable, synchronized into ``rx_rst`` as its request
   * - ``port_enable_tx``
     - in
     - tx
     - the same enable, synchronized by ``ctl_top``
   * - ``port_mac_rx``, ``port_mac_tx``
     - in, 48 each
     - rx, tx
     - ``PORT_MAC``, byte 0 in bits 47 to 40, held by ``ctl_top``
   * - ``credit_enable``
     - in
     - eng
     - low until the dictionary is loaded, when no credit is granted
   * - ``tok_valid``, ``tok_kind``, ``tok_entry``, ``tok_eof``,
       ``tok_from``, ``tok_to``
     - out, 1, 2, 9, 1, 16, 16 per lane
     - eng
     - lane token streams of :doc:`microarchitecture`
   * - ``tok_ready``
     - in, 1 per lane
     - eng
     - the dispatcher takes the token
   * - ``txq_valid``, ``txq_data``, ``txq_two``, ``txq_last``
     - in, 1, 16, 1, 1
     - eng
     - transmit queue. Bits 7 to 0 hold the earlier byte and bits 15 to 8
       the next one, which is present when ``txq_two`` is high.
       ``txq_two`` is low only with ``txq_last`` on a frame of odd length.
   * - ``txq_ready``
     - out
     - eng
     - the queue takes the transfer. It is a flop, low while either side
       of the FIFO is in reset and while fewer than two bytes are free.
   * - ``txq_drained``
     - out
     - eng
     - every frame written has started or been dropped, and none is being
       written
   * - ``rx_clock_present``
     - out
     - tx
     - RXC is steady, for ``STATUS``, ``IRQ_STATUS`` and the link LED
   * - ``lane_generation``
     - out, 4 per lane
     - eng
     - the generation reported for each lane
   * - ``lane_consumed``
     - out, 16 per lane
     - eng
     - consumed offset of each lane, for ``LANE_STATE``
   * - ``rx_frames``, ``rx_fcs_errors``, ``rx_dropped``, ``rx_gaps``,
       ``rx_lane_resets``
     - out, 32 each
     - rx
     - ``RX_FRAMES``, ``RX_FCS_ERRORS``, ``RX_DROPPED``, ``RX_GAPS``,
       ``RX_LANE_RESETS`` (lane reset frames accepted on either lane)
   * - ``tx_frames``, ``tx_credit_frames``, ``clock_losses``
     - out, 32 each
     - tx
     - ``TX_FRAMES``, ``TX_CREDIT_FRAMES``, ``CLOCK_LOSSES``
   * - ``led_link``, ``led_act``
     - out
     - tx
     - RXC present and port enabled, and frame activity stretched to
       2\ :sup:`ACTIVITY_BITS` − 1 cycles

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``LOST_CYCLES``
     - 125
     - ``tx_clk`` cycles without an RXC edge before the clock is lost (1 µs)
   * - ``STEADY_CYCLES``
     - 1,250
     - cycles of regular edges before the clock is present again (10 µs)
   * - ``CREDIT_PERIOD``
     - 12,500
     - idle cycles after which a credit-only frame is sent (100 µs)
   * - ``ACTIVITY_BITS``
     - 21
     - activity LED stretch, 2\ :sup:`21` cycles or 17 ms

Receive path
------------

``rgmii_rx`` captures each RXD bit and RX_CTL in an IDDRX1F clocked by RXC.
The rising-edge sample gives bits 3 to 0 and RX_DV, the falling-edge sample
bits 7 to 4 and RX_DV xor RX_ER, and both leave on the next rising edge. The
RXC pin drives the port's ``rx_clk`` through the global buffer that the
tools insert.

``rx_mac`` accepts any number of 0x55 bytes and then 0xD5. It computes the
FCS over the whole frame and checks the residue 0xDEBB20E3. A frame counts
as a job frame when its destination is ``port_mac_rx`` and its EtherType is
0x88B5. The address is copied at the frame start into a shift register,
and each destination byte is compared with its top byte. On seed 1 of the
routed image of a941cdd, the choice of the byte from the 48 bits of
``port_mac_rx`` by the byte count was the worst ``phy1_rxc`` path (8.07 ns
against 8 ns). The compare is registered and clears the frame's match a
cycle later, because on seed 3 of fb89697 the placer put the shift
register and its compare towards the control unit, and the path from the
``rx_dv`` register through the compare into the match took 8.75 ns. The
match is first read about 25 bytes later. The MAC hands its 20-byte header to both lane writers after the
last header byte, followed by exactly *n* bytes of lane data. It also
forms the entry address and data that both lanes write: the marker (bit 8
set, bit 7 clear and flag bits 6 to 0 below them) at the frame's offset in
the header cycle, then each data byte at the next offset. Only the writer that takes the frame writes
them. At the end of
the frame it reports whether the FCS is good and whether the frame is
whole, which means 64 to 1,522 bytes long and long enough for the header,
*n* data bytes and the FCS. The MAC checks the last condition by counting up
to four bytes after the last data byte, and a length above 2,047 never makes
a frame whole. A frame with a bad FCS or RX_ER set counts in
``RX_FCS_ERRORS``. A good job frame also sets the host address that the
transmit side answers to. The address is copied out of the source field a
cycle after the frame ends, because the field shifts again with the next
frame, which can start in the following cycle. After ``rx_rst`` the MAC takes a frame only if
RX_DV was low in the cycle before it starts, so a frame already under way
when the reset ends is dropped whole. A flop outside the reset keeps the
last RX_DV for this, and a frame whose first byte reaches the MAC in its
first cycle after the reset is taken.

Lane writer
~~~~~~~~~~~

The writer of the lane named in the flags decides a frame's action from its
header and the lane state. The frame's entries are written at their own
offsets (entry address = offset mod 8,192) while it arrives, and the action
takes effect at the end of the frame only when its FCS is good, the frame is
whole and the lane has not been isolated since the header. Otherwise the
frame is dropped and counted, nothing else changes, and the uncommitted
entries are overwritten later. The last condition covers an engine reset
whose flush isolates the lane and starts the new generation while one frame
is still on the wire, because that frame was decided in the old generation.

.. list-table:: Writer actions, checked in order
   :header-rows: 1

   * - Condition
     - Action
   * - lane isolated (waiting for its new generation)
     - drop, count in ``RX_DROPPED``
   * - kind 0x02
     - lane reset: isolate the lane and queue a reset record
   * - kind not 0x01, *n* of 0 or above 1,480, or another generation
     - drop, count
   * - offset behind the expected offset (duplicate)
     - drop, count
   * - last entry not below the credit limit
     - drop, count
   * - first frame of a job, unless exactly one entry ahead, or in order
       outside discard mode
     - commit, with a skip first when the offset is ahead or a skip is open
   * - any other frame (ahead, in discard mode, or a first frame one entry
       ahead)
     - discard: one skip from the expected offset to the end of the frame's
       entries, enter discard mode

The writer's credit limit is (consumed word × 4) + 8,192, or the word × 4
alone while ``credit_enable`` is low, where the consumed word is the lane's
consumed offset in 4-entry words as it crosses from ``eng_clk``. A frame
ending one entry below the limit is therefore committed even when the
consumed offset is not a multiple of 4. Discarded frames are held to the
limit too, because their skip marker is written into the lane buffer. The decoded word, the limit, the
margin (the limit less the frame's end) and the credit comparison are
registered, and the limit is registered whole. A limit whose top bits lagged
its low bits by a cycle would read a lane size too low in the cycle in which
the word's low bits wrap, and refuse a frame within its credit. The receive
MAC computes the frame's end (offset + *n* + 1) in one adder at byte 22 of
the frame, so the credit decision at the header uses values at least one
cycle old. The limit only grows, so an older value can refuse a frame early
but never accept one that is over its credit. The host sends against a
report that is many microseconds older still.

A skip is written into the lane buffer as a marker of two entries at the
first skipped offset. The first entry has bits 8 and 7 set and holds bits
15 to 9 of the skip's length, and the second holds bits 8 to 0. A frame
marker always has bit 7 clear. Every skip covers at least two entries: a
discarded frame has at least two, and a first frame that shows a gap of one
entry is discarded instead. Both entries of a marker lie below the credit
limit, because a skip ends at the offset of a frame within its credit or at
the end of one.

Records cross to the engine side in a 16-entry FIFO, and each is a kind
(commit or reset) and an offset (commit end, or the expected offset for a
reset). A record waits in a register while the FIFO is full, a commit ahead
of a reset. A new commit takes the place of a waiting commit, so consecutive
commits merge, and a commit that covers a skip also covers its marker. A
frame therefore never waits for record space, and any number of losses is
recorded while the FIFO is full. The feed merges commits too once eight
records wait (Lane feed), so the FIFO fills only while the feed is stopped,
and a waiting record is pushed within the round trip of the two record
counts.

A discarded frame opens a skip at the expected offset, or extends the skip
that is open, which ends at the expected offset. The writer keeps the open
skip's start in a register and writes its marker once the FIFO has room
and no frame is on the line (``rx_mac`` idle, and no frame end in
progress), so that the write port is free. The skips of discarded frames
that arrive while the FIFO is full therefore reach the feed as one skip,
and with room each discarded frame normally gets a skip of its own. A first
frame that shows a gap, or that arrives while a skip is open, closes the
skip at its own offset once it has ended whole. The marker's two entries
are written in the two cycles after the skip is decided, and the commit
that covers the skip and the frame is made a cycle after the second entry,
so the feed never reads a marker that is half written. An *isolate* is
answered only once the open skip has been written and its commit pushed,
and while the lane is isolated every frame is dropped, so no skip opens
after the answer. A lane reset frame and a *new generation* drop the open
skip and end discard mode, while a port disable keeps both. The committed
offset in the reports is the offset of the newest record, so it includes
skipped ranges and follows each commit whatever the engines are doing. An open skip holds it back until its marker is written.
The writer keeps no copy of the frame's offset and end, and
reads them from the receive MAC a cycle after the frame ends, which no
header of the next frame can follow so closely.

A clock loss freezes the waiting commit. The writer never pushes it
afterwards, and the feed copies its flag two cycles after it has seen the
loss, then delivers it after the FIFO's records and before the cut token.
It is read in place, through the writer's record multiplexer, because it
stays still from the loss until the writer takes the next *new generation*,
which comes after the feed is done with it. The clock loss also stops a
marker that is being written, with the commit that would have covered it.
A skip that is still open, and a lane reset record still waiting, are
dropped at a clock loss, and the cut and the new generation that follow
take their place.

The frame in progress is forgotten when the receive MAC is reset, because
the MAC never ends that frame. The action of a frame cut by a clock loss or
a port disable can therefore never be applied at the end of a later frame
of the other lane.

Lane feed
~~~~~~~~~

The feed reads records at the head of the FIFO into a register. Entries of
a commit record are fetched through the block RAM and its output register
into a prefetch queue of five entries, and an entry becomes
a token once the next entry is known, because ``tok_eof`` is set when the
next entry is a marker or the entry closes its record. A skip marker at the
head of the queue becomes a skip token once its second entry has arrived,
with ``tok_from`` at the marker and ``tok_to`` at the skip's end, which is
registered a cycle ahead. The second entry is read only as part of the
marker, although its bits 8 and 7 can be set. The skip empties the queue and restarts the
fetch at its end. The entries fetched after a marker are stale, so no
record is popped at its end from the cycle the marker arrives until the
skip is taken.

While eight or more records wait, the commit at the head is popped in
every other cycle whether or not its entries have been fetched, and the
later commit behind it takes its place. Commits end only at frame ends and
skip ends, so the entry before each frame or skip marker still carries
``tok_eof``, and the tokens are those the unmerged records would give. Only
commits follow a commit at the head, because the writer pushes nothing
after a lane reset record until the new generation. The merge keeps room
in the FIFO while an engine is busy elsewhere, so the writer's waiting
commit reaches the reports (Lane writer), and since at least seven records
stay behind the merged one, the end of a skip always lies below the newest
commit.
Taking an entry advances the consumed offset by one, and taking a skip sets
it to ``tok_to``. A token, once offered, stays until it is taken or ``eng_rst``
is asserted. The queue is a LUT RAM of eight slots, written at its tail and
read at its head and at the slot after the head, so no entry moves.

``token_stage`` holds an output register and a skid register between the
feed and the dispatcher. The feed has no output register of its own and
places each token straight into the stage, which is ready whenever its
skid register is free, so one token per cycle passes. Every ``tok_*``
output leaves a flop, and ``tok_ready`` passes one LUT before it reaches a
register: the enable of the output register and the last gate of the skid
flag. The stage registers each token taken at its output (entry or skip,
and ``tok_to``), and the consumed offset follows that copy a cycle later,
so it still counts only the tokens the dispatcher has taken. A drain that
sets the consumed offset in that cycle comes after the take and wins. When
a lane reset record arrives, the skid token, which the dispatcher has not
seen, is withdrawn, so that only the offered token precedes the reset
token.

.. list-table:: Feed states
   :header-rows: 1

   * - State
     - Work
     - Next
   * - ``FLUSH_START``
     - send *isolate* to the writer (after every reset), pop records
     - ``FLUSH_WAIT``
   * - ``FLUSH_WAIT``
     - wait for the writer's final record count, pop records
     - ``FLUSH_DRAIN``
   * - ``FLUSH_DRAIN``
     - pop records up to the final count, then the records read at a clock
       loss, and set the consumed offset to the end of the last one
     - ``NEWGEN_START``
   * - ``NEWGEN_START``, ``NEWGEN_WAIT``
     - send *new generation* (generation + 1, start at the consumed
       offset), and on its acknowledge report the new generation, with
       the credit open again after a flush
     - ``LIVE``
   * - ``LIVE``
     - offer entry and skip tokens. When the newest record is a reset,
       finish the token on offer and go to ``RESET_DRAIN``. When RXC has
       been lost and every committed entry is taken, offer a cut token.
     - ``RESET_DRAIN``, ``OFFER``
   * - ``RESET_DRAIN``
     - pop every record up to the reset record, set the consumed offset to
       its offset, offer a reset token
     - ``OFFER``
   * - ``OFFER``
     - wait until the reset or cut token has left the stage
     - ``NEWGEN_START``

The writer answers *isolate* once it has pushed every waiting record (or at
once when they were frozen by a clock loss), and drops every frame until
*new generation* arrives. The feed pops records from the start of the
flush, so a full FIFO makes room for the waiting commit and the open skip,
and the answer comes however full the FIFO was when the reset began. Its answer is a handshake of its own that carries
the writer's record count at that moment. Nothing is pushed after it, so the
feed drains exactly up to that count and waits for no fixed number of
cycles, whatever the crossing delays are. It takes *new generation* only
while RXC is present, so after a clock loss the new generation starts when
the lane is drained and RXC has been steady for 10 µs. A flush closes the
credit of the report until the writer acknowledges the next *new
generation*, and the reported limit is the word × 4 meanwhile, as while
``credit_enable`` is low. The host therefore never holds credit for the
generation that the flush ends, or for one that the writer takes after the
flush has begun, whose frames the writer drops. Because the dispatcher takes
a reset or cut token only when no engine holds a job of the lane and
``txq_drained`` is high, no frame of an old-generation job can carry the new
generation.

Transmit path
-------------

``tx_fifo`` holds 4,096 entries of a byte and a last flag in two 2,048 × 9
banks, one DP16KD each (instantiated, because synthesis does not infer the
output register), the even byte addresses in one and the odd in the other. A transfer of two bytes writes both banks in the same cycle,
the first byte into the bank of the write pointer, and frames are packed
byte by byte at any alignment. ``txq_ready`` is a flop computed from the
pointers of the next cycle, and it needs two free bytes.

The write side crosses the end of its last whole frame (the committed
pointer) to the read side as a held value. The read side fetches one byte
per cycle below that pointer only. Both banks read the half address of
the read pointer in every cycle, with their read enables tied high, and
a fetch only advances the pointer and marks the read as valid two cycles
later, so no logic leads to the block RAM but the pointer register
(``make port-boundary`` checks that no block RAM output reaches a read
enable). Each bank's byte is caught by the block RAM's output register
(``REGMODE_B`` = ``OUTREG``), a cycle after the read, and then by a
fabric register per bank, after which the bank is chosen. The output
register takes the place of the fabric register that caught the block
RAM output before, so the read latency is unchanged at three cycles from
the fetch to the ring. A ring of four entries takes up the fetch, block
RAM and register latency, and the fetch counts the byte that leaves the
ring in the same cycle, so one byte per cycle still passes. A flush
from the write side carries the number of frames written, and the read side
discards every frame that has not started up to that number. Frames are
counted modulo 1,024. Every queued frame holds at least the 16-byte output
header, so the FIFO holds at most 256 frames and the difference of two
counts never reaches 512. The transmit MAC starts a frame only when all of it is in the
FIFO, and reads one byte per cycle from then on. ``tx_mac`` sends 7 bytes of 0x55, 0xD5, the destination (the source
address of the last good job frame, or broadcast before one has arrived),
``port_mac_tx``, 0x88B5, the queued frame, zero padding to 46 payload bytes
and the FCS, then leaves 12 idle cycles. The header and stamp bytes are
chosen in two registered steps. A position counter, loaded in the
preamble, selects the byte of each group (Ethernet bytes 0 to 7, bytes 8
to 13, stamp bytes 8 to 15) two cycles before it is sent, and the group
is chosen in the next cycle, so the MAC's state reaches the header byte
only through the position counter. The lengths of the preamble, the
Ethernet header, the padding and a credit-only payload end on a flop set a
cycle ahead from six index bits, and a second flop marks the payload index
at which padding is no longer needed. The FCS bytes leave through the
same CRC logic as the frame, because folding the register's own low byte
shifts it right by eight bits. Bytes 7 to 15 of the output header
are replaced by the reports. The report crossing loads its destination
register only in the MAC's slot cycles, every other idle cycle, in which no
frame starts, so the reports stay still for the whole frame and need no
copy in the MAC. The slot is held open through a transmit reset, so the
first frame after the reset carries the reports of that moment. The
host address crossing loads in any cycle, and ``port_mac_tx`` changes in
any cycle after a write of ``PORT_MAC``, so the MAC copies both addresses
together in preamble cycle 5, a cycle before the first destination byte is
selected, and every frame carries one value of each whole. The host address
crossing resets its destination register to broadcast. When the FIFO holds
no frame and the port is enabled, a credit-only frame (kind 1, length 0) is
sent if a new report has arrived since the last frame started, or when
``CREDIT_PERIOD`` cycles have passed since the last frame started. Frames
in the FIFO are sent while the port is disabled, so a disabled port never
holds back the engines.

Clock monitor
-------------

A 3-bit counter in ``rx_clk`` gives a toggle at an eighth of RXC, whose
edges reach ``tx_clk`` through a 2-flop synchronizer about every four
cycles. The clock is lost after ``LOST_CYCLES`` cycles without an edge,
and present again after ``STEADY_CYCLES`` cycles in which no two edges were
more than 16 cycles apart. It starts lost after a card reset. Its state is
reset only by the card reset, so a transmit reset does not disturb the
lanes, while ``CLOCK_LOSSES`` is reset with the transmit domain.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - lane entries, 9 bits
     - rx
     - eng
     - dual-clock block RAM, read only after the entry's commit record has
       crossed
   * - record count, 5 bits
     - rx
     - eng
     - Gray code, steps by one per record
   * - records, 18 bits
     - rx
     - eng
     - LUT RAM, read only after the count has crossed
   * - records taken, 5 bits
     - eng
     - rx
     - Gray code, steps by one per record
   * - consumed word, 14 bits
     - eng
     - rx
     - Gray code. The word follows the consumed offset one step per cycle,
       and the reported limit is taken from the same word.
   * - lane command (isolate or new generation, 21 bits)
     - eng
     - rx
     - ``hold_sync``: held value with toggle request and acknowledge
   * - final record count, 5 bits
     - rx
     - eng
     - ``hold_sync``, sent as the writer takes an isolate
   * - commit waiting at a clock loss, a flag and an 18-bit record
     - rx
     - eng
     - held value, frozen by the clock loss. The flag is copied two
       ``eng_clk`` cycles after the loss is seen there, and the record is
       read in place, through the writer's record multiplexer, until the
       writer takes the next new generation.
   * - lane reports, 72 bits
     - eng
     - tx
     - ``hold_sync``, sent whenever the reports differ from the value last
       sent, and loaded on the transmit side only while the MAC is idle and
       not starting a frame
   * - host address, 48 bits
     - rx
     - tx
     - ``hold_sync``, sent after each good job frame and loaded on the
       transmit side in any cycle. The MAC copies it once per frame.
   * - transmit committed pointer, 13 bits
     - eng
     - tx
     - ``hold_sync``, sent whenever it differs from the value last sent
   * - transmit read pointer, 13 bits, and frames started, 10 bits
     - tx
     - eng
     - Gray code, each steps by one per cycle. The frames started are
       compared in Gray code with the frames written.
   * - transmit flush point, 10 bits
     - eng
     - tx
     - ``hold_sync``
   * - transmit bytes, 9 bits per bank
     - eng
     - tx
     - dual-clock block RAM, read only below the committed pointer
   * - ``tx_rst``, and the write side's clear back
     - tx, eng
     - eng, tx
     - a request into a reset synchronizer in each direction: ``tx_rst``
       clears the write side, and the read side leaves its reset only after
       the write side has left its clear
   * - RXC toggle
     - rx
     - tx
     - 2-flop synchronizer
   * - ``rx_clock_present``
     - tx
     - eng, rx
     - 2-flop synchronizer to eng, asynchronous assertion of the receive
       reset synchronizers (the clock loss)
   * - ``credit_enable``
     - eng
     - rx
     - 2-flop synchronizer
   * - ``port_enable``
     - ctl
     - rx
     - request into ``rx_reset_sync``
   * - ``card_rst``
     - none
     - rx, tx, eng
     - asynchronous assertion of each domain's reset synchronizers
   * - frame activity (``RX_FRAMES`` bit 0)
     - rx
     - tx
     - 2-flop synchronizer

``gray_sync`` decodes the synchronized Gray code in two registered steps,
so a count reaches its destination four destination cycles after the source
register changes. The frames started of the transmit FIFO are only
compared for equality and are not decoded. Every count crossed this way only delays a decision that
is safe when late (space, credit, records available, frames started).
The held value of a ``hold_sync`` changes only while no request is
outstanding, and the source side of every crossing that carries lane state
is reset by the card reset alone, so a domain reset never changes a value in
flight. A destination reset leaves the source waiting and repeats the
transfer. Built with ``SIM_RANDOM_SYNC``, every synchronizer resolves a bit
that changed since the previous edge to its old or its new value at random,
so the bits of a Gray code or a request arrive with skew.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the port
   * - ``card_rst``
     - everything, and every lane back to offset 0 and generation 0. The
       feeds then flush and start generation 1, which the writers take once
       RXC has been steady for 10 µs, because the monitor starts with the
       clock lost. Generation 0 is reported without credit.
   * - ``rx_rst`` by a port disable
     - the receive MAC drops the frame in flight and forgets its action, and
       drops every frame until the port is enabled and the line has been
       idle for a cycle. The lanes keep their state, and the gap rule covers
       the dropped frames. While the port is disabled, the transmit MAC sends
       no credit-only frame.
   * - RXC lost
     - ``rx_rst`` as above, and the writers isolate both lanes and freeze
       their waiting records. The feeds deliver every committed entry,
       including the frozen records, then a cut token, and the new
       generation starts at the committed offset once RXC has been steady
       for 10 µs.
   * - ``eng_rst``
     - no tokens and no transmit writes during the reset. The feeds then
       flush both lanes without tokens and start a new generation at the
       end of every committed frame. A lane whose RXC is stopped stays
       isolated and finishes its flush when RXC returns, and nothing else
       waits for it. The frame being written to the transmit FIFO and every
       frame not yet started are dropped, and a frame already started is
       sent whole.
   * - ``tx_rst``
     - the transmit MAC stops at once and restarts idle. Both sides of the
       transmit FIFO are cleared, so every queued frame is dropped, and
       ``txq_ready`` stays low until the write side has seen the reset end.
       The rest of a frame that was being written when the reset came is
       accepted and dropped. The read side leaves its reset after the write
       side, and the MAC of an enabled port sends a credit-only frame with
       the current reports in its first cycle after the reset. ``TX_FRAMES``,
       ``TX_CREDIT_FRAMES`` and ``CLOCK_LOSSES`` are cleared. The monitor
       and the reports keep their state.

Generations, offsets, records, the consumed word and the report crossing
are outside ``eng_rst``, ``tx_rst`` and ``rx_rst``. Each side of a crossing
that carries them holds its value across the other side's reset.

``eng_rst`` comes from one synchronizer for the whole card, so each lane
and the transmit FIFO first copy it into a local flop, and only that flop
fans out. The local copy is asserted and released one ``eng_clk`` cycle
after ``eng_rst``. No ready output has a reset in its path. ``txq_ready`` is
a flop whose next value is low while ``eng_rst`` is asserted, so it falls
on the same edge as the local reset. A transmit write offered in the first
cycle after ``eng_rst`` ends is therefore refused for that cycle and taken
in the next. The token stage's output valid flop is cleared by the local
reset, and its skid flag, which has no reset, clears a cycle later because
it follows the output valid flop.

``card_rst`` is synchronized separately for each lane in ``rx_clk`` and
``eng_clk`` and for the receive counters, so that no card reset net spans
the whole port. The transmit counters are cleared by a local copy of
``tx_rst``, which is released one cycle after it. No count is lost, because
the MAC's first ``frame_sent`` pulse comes a cycle after its own release.
``frame_sent`` and ``credit_sent`` are registered once in ``port_core``
(``counted_frame``, ``counted_credit``, cleared with the counters) before
the counters and the activity LED stretch, which count them a cycle
later. The gate that forms them also forms the MAC's next state, and on
seeds 2 and 3 of the routed image of 9f394da the placer had put it beside
those far loads, so the worst ``tx_clk`` path went there and back (8.14 ns
against 8 on seed 2, ``runs/pnr-full.md``).
Units of one domain can therefore leave the card reset one cycle apart.

.. list-table:: First-cycle accesses after each reset
   :header-rows: 1

   * - Reset
     - Access
     - Test
   * - ``rx_rst`` (port disable)
     - a frame whose first byte reaches the receive MAC in its first cycle
       after the reset is taken
     - ``rx_reset_first_cycle``
   * - ``eng_rst``
     - a transmit-queue write offered from the first ``eng_clk`` cycle
       after the reset, sent whole
     - ``engine_reset``
   * - ``tx_rst``
     - a frame started by the transmit MAC in the first ``tx_clk`` cycle
       after the reset
     - ``tx_reset_traffic``

Verification
------------

``make port-lint`` runs Verilator with ``-Wall`` in both synchronizer
variants and Yosys ``read_slang`` on the port's files. ``make port-test``
builds the unit testbench of ``sim/unit/port`` twice, with plain and with
random-edge synchronizers, and runs every test in each. The RXC of the host
model drifts by +95 ppm against ``tx_clk``, and ``eng_clk`` runs at 90 MHz.
It then runs the plain build with ``+tamper``, which corrupts the first
expectation of every test, and requires every test to fail.
The transmit queue is written two bytes per transfer, and the ``random``
test leaves random idle cycles between transfers and queues frames of odd
and even length.
``make port-mutants`` builds copies of the port with one planted fault each
and requires each to be caught: a credit check that takes a frame ending at
the limit, a crossing in binary instead of Gray code (random-edge build),
``tok_eof`` without the marker lookahead, no discard mode, the lane
generations swapped in the stamp, a writer action kept through the receive
reset, no records read at a clock loss, the high bits of a skip's length
shifted, a record popped while a skip marker is in view, an open skip
written while a frame is on the line, a receive MAC that waits for an idle
line after its reset,
the rest of a frame cut by a transmit reset kept, a frame taken as whole
without its FCS, an activity LED one cycle long, transmit frame counts
of 8 bits, credit reported before the writer takes the new generation, a
frame committed across a change of generation, a discarded frame that
needs an empty record queue, the report slot shut during a transmit reset,
a flush that pops no record before the final count, and no merge in the
feed. ``make port-xcheck`` runs the port under
Icarus in four states and fails if any control output is unknown after the
card reset.

``make port-boundary`` reads the mapped, flattened ``port_core`` netlist of
``make port-ooc``. It fails when an output bit is not driven by a flop, or
when ``tok_ready`` reaches a register input, block RAM or output through
more than one LUT or through a carry chain, or when a block RAM output
reaches the read enable of a block RAM (``CEB``, ``OCEB``) through LUTs,
carry cells or the read address of a LUT RAM. A PFUMX or L6MUX21 counts as
a logic level like a LUT. It counts the distinct flop
control sets (clock, clock enable, set or reset). It failed on the netlist
before the token stage was rebuilt, where ``tok_ready`` passed up to five
LUTs into the consumed offset and the prefetch queue, on a netlist edited
to drive ``txq_ready`` from a LUT, and on a netlist whose transmit FIFO
fetch was made to depend on both banks' last-byte flags.

.. list-table:: Unit tests
   :header-rows: 1

   * - Test
     - Shows
   * - ``frames``
     - frames with FCS in, tokens with markers and ``tok_eof`` out, offsets
       and reports
   * - ``fcs_gap``
     - bad FCS dropped, one skip per discarded frame, discard mode, a lost
       single-frame job, a duplicate
   * - ``generation``
     - wrong generation, kind and length dropped, other addresses and types
       ignored
   * - ``lane_reset``
     - reset token after a lane reset frame, new generation at the
       committed offset
   * - ``credit_limit``
     - a frame ending at the limit − 1 is taken with a consumed offset of 6,
       and a frame whose last entry is the limit is refused
   * - ``tx_frame``
     - Ethernet header, stamp, padding and FCS of queued frames, broadcast
       before a host is known, credit-only frames on report changes and
       every 100 µs
   * - ``clock_loss``
     - RXC stopped mid-frame with jobs queued: committed entries, cut
       tokens, new generation after 10 µs, old-generation frames dropped
   * - ``engine_reset``
     - flush and new generation, a transmit write in the first cycle after
       the reset, a started frame sent whole and a queued one dropped
   * - ``engine_reset_stopped``
     - an engine reset with RXC stopped ends at once, the transmit path
       runs, and the flush ends when RXC returns
   * - ``tx_reset``
     - no transmit writes in reset, a write at the end of reset, a frame
       cut by a second reset never leaves with a good FCS
   * - ``port_disable``
     - the frame in flight is dropped and covered by the gap rule, and a
       lane 0 frame cut by a second disable leaves lane 0 alone when a lane
       1 frame ends first
   * - ``random``
     - 240 frames on both lanes with random lengths, 10% lost, random
       ``tok_ready`` and credit taken from the received reports, checked
       against a model of the gap rule, and 40 queued frames checked at the
       wire
   * - ``engine_reset_cut_frame``
     - an engine reset while RXC is stopped in the middle of a lane 0 frame.
       When RXC returns and a lane 1 frame ends first, lane 0 still starts
       its new generation and reports its committed offset at the end of
       its last committed frame, and takes its next frame there.
   * - ``tx_reset_traffic``
     - a transmit reset alone while one frame is on the wire and the next is
       half written: ``txq_ready`` low in the reset, both frames lost, the
       first frame after the reset started in its second ``tx_clk`` cycle,
       after the report slot that the reset holds open, with the current
       reports, the next queued frame sent intact
   * - ``rx_reset_first_cycle``
     - a frame whose first byte reaches the receive MAC in its first cycle
       after a port disable is taken
   * - ``clock_loss_full``
     - RXC stopped with the record FIFO full and merged commits waiting:
       every committed frame is delivered before the cut, and the new
       generation starts after the last of them
   * - ``gap_full``
     - a first frame with a gap arriving with the record FIFO full and a
       merged commit waiting is taken, with its skip, and the frames after
       it merge
   * - ``credit_wrap``
     - a short frame within its credit is taken while the consumed offset
       steps across a multiple of the lane size, at 24 points of its
       credit decision, each tried twice
   * - ``short_frame``
     - a frame whose FCS ends one byte short of its header, *n* data bytes
       and the FCS is dropped, with and without padding
   * - ``activity_led``
     - the activity LED stays on for 2\ :sup:`ACTIVITY_BITS` − 1 cycles
       after a frame
   * - ``engine_reset_many``
     - an engine reset with about 220 queued 16-byte frames not yet
       started drops all of them, and a frame queued after the reset is
       the last one sent
   * - ``reset_credit``
     - after a card reset whose load ends before RXC is steady, the first
       report with credit carries generation 1, and its first frame is
       taken. After a cut whose new generation waits for RXC and then an
       engine reset, no report grants credit in the cut's generation.
   * - ``engine_reset_frame``
     - an engine reset whose new generation starts while a 1,480-byte frame
       is on the wire: the frame is dropped, the committed offset stays at
       the new generation's first offset, and the next frame is taken there
   * - ``engine_reset_full``
     - an engine reset with lane 0's record FIFO full, a merged commit
       waiting and the tokens held until the new generation is reported:
       the flush makes room for the commit, the lane reports its credit and
       committed offset at the end of the last frame, no token of the
       flushed records follows, and the next job is taken there
   * - ``discard_full``
     - with the record FIFO full and a merged commit waiting, a lost frame,
       two discarded frames and the next job's first frame in order: one
       skip, the job taken, nothing dropped. Then a lost frame, a discarded
       frame, a lost first frame and a first frame with a gap, whose skip
       extends the waiting one.
   * - ``losses_waiting``
     - with the record FIFO full and commits merging, jobs A to D each lose
       a frame in turn: nothing dropped, every first frame of B, C and D
       taken, and the skips merged with exactly the lost ranges
   * - ``first_one_ahead``
     - a first frame one entry ahead is discarded with one skip to its end
       and the lane discards until the next first frame, and one two entries
       ahead is taken after a skip of two, with the records free and held
   * - ``discard_credit``
     - discarded frames whose last entry is at or past the credit limit are
       dropped and counted without a skip, and one ending just below it
       records its skip
   * - ``skip_wrap``
     - a marker at entry 8,191 with its second entry at entry 0, closed by a
       first frame and written on its own
   * - ``clock_loss_skip``
     - RXC stopped 0 to 12 receive cycles after the last byte of a first
       frame with a gap, and of one without, with the records free and held:
       the tokens before the cut are a correct prefix, and the lane takes a
       job in its new generation
   * - ``marker_flag``
     - frames with header flag bit 7 set are taken, with bit 7 clear in the
       marker
   * - ``skip_merge``
     - discarded frames behind a full record FIFO give one skip, and the
       same frames with room and pauses one skip each
   * - ``skip_tiny_frames``
     - a lost frame of one or two data bytes, then a first frame of one or
       two and no frame for 50 µs: the skip and the frame's tokens come
       within 2 µs of its end, and the consumed and reported offsets reach
       it
   * - ``skip_during_frame``
     - an open skip behind a full record FIFO, closed by a 1,000-byte
       first frame in order, with the tokens released at 22 points 50
       receive cycles apart across that frame and once before it: one
       skip, every entry of the frame intact, nothing dropped
   * - ``records_merge``
     - 24 single-frame jobs with the tokens held and the feed's merge on:
       no commit waits in the writer, the reported committed offset
       reaches the last frame's end within 20 µs, and the tokens and the
       consumed offset are those of the unmerged records

Every test but ``records_merge`` forces the feed's ``merge_due`` low, so
that the record FIFO fills while the tokens are held and the writer's
waiting commit and open skip are reached. The merge keeps the FIFO below
full in the port as built.

Timing
------

The port is closed out of context at a third above its nominal clocks:
167 MHz on ``rx_clk`` and ``tx_clk`` and 120 MHz on ``eng_clk``. ``make
port-ooc`` synthesizes ``port_core`` (the port without its I/O cells, which
can only be placed at pins and are timed by the pin proof) with the options
of the full-design synthesis, places and routes it with nextpnr on seeds 1
to 4 side by side, and fails unless every seed meets every clock.

The paths that set the clocks were cut as follows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Path
     - Cut
   * - rx
     - credit limit behind the consumed-word Gray decode
     - the decode, the top bits of the limit, the margin to the frame's end
       and the credit comparison are registered, and the decision is made at
       the header
   * - rx
     - count compare into the destination address check
     - a flop marks the six destination bytes
   * - rx
     - ``rx_dv`` through the address compare into the match
     - the compare is registered
   * - rx
     - header checks into the entry write address
     - the in-order and ahead checks and the whole decision are registered
       a cycle before the header ends
   * - rx
     - frame end into the waiting records and their offsets
     - the end of a frame takes effect a cycle later, which no header can
       follow that closely, and whether it was whole is kept in a flop of
       the writer
   * - rx
     - byte count and lane data count into the enable of the entry address
       and data
     - the marker loads on the header notice, and a flop marks the data
       bytes
   * - rx
     - record space subtraction into the record push
     - the free record count and its room flag are registers, a flop shows
       that a record waits, and the push only selects between two
       precomputed sums
   * - rx, eng, tx
     - Gray decode of 13- and 14-bit pointers
     - decoded in two registered steps, the parity within each group of
       four bits and then that of the groups above
   * - eng
     - record RAM read into the fetch compare
     - the head record is registered, at the cost of one idle cycle after
       each record
   * - eng
     - lane block RAM output into the prefetch queue
     - an output register, with a prefetch queue of five entries
   * - eng
     - ``tok_*`` routes into the dispatcher and ``tok_ready`` back
     - ``token_stage``, which takes ``tok_ready`` into one LUT before its
       registers, and the consumed offset from a registered copy of each
       take
   * - eng
     - ``eng_rst`` across the die
     - a local reset flop per lane and per transmit FIFO
   * - tx
     - transmit FIFO block RAM output driving its own read enable, and the
       fetch decision routed to the read enable (6.97 ns on seed 2 of the
       routed image of fd41dca)
     - fetch against the committed pointer, and read enables tied high
   * - tx
     - transmit FIFO block RAM output, 4.26 ns from clock to output, with
       1.83 ns of route to the register that catches it (``make port-ooc``
       at 9f394da, seed 1)
     - the block RAM's output register, 0.7 ns from clock to output in the
       timing model, then a fabric register per bank
   * - tx
     - flush-point subtraction into ``rd_valid``, and the byte taken into
       the queue and frame counters
     - a down-counter of frames to discard, formed from the frames started,
       and a ring instead of a shifting queue
   * - tx
     - header byte selection and FCS in one cycle
     - header and stamp bytes are selected ahead, and each byte is folded
       into the FCS in the cycle after it is sent
   * - tx
     - the MAC state through the header byte selection into
       ``header_byte``, placed between the pins and the held addresses
       (8.59 ns, 7.22 ns of it route, routed image of fd41dca, seed 4)
     - a position counter selects a byte per group into a register, and
       the group is chosen in the next cycle
   * - tx
     - byte index comparisons and the FIFO's last flag into the index
       restart, seven LUTs (6.81 ns, routed image of fd41dca, seed 1)
     - the ends of the fixed-length parts and the minimum payload length
       are flops set a cycle ahead
   * - tx
     - last byte flag of the FIFO into the enable of the byte index
     - the index counts in 11 bits and has no enable, so it never needs to
       stop before it wraps
   * - tx
     - frame start fanning out to the stamp and the counters
     - the kind and index load in every idle cycle, the report crossing
       holds the stamp still, the end of the gap and the payload cycles are
       flops, and the credit period restarts in the preamble

The figures of ``make port-ooc`` on the working tree on e8330d3 (post-route, nextpnr 0.11.1)
are below. Every seed meets every clock. The I/O cells are outside
this run, and the crossings between the clocks are not timed by it.

.. list-table:: ``port_core`` out of context, MHz
   :header-rows: 1

   * - Seed
     - ``rx_clk`` (167)
     - ``tx_clk`` (167)
     - ``eng_clk`` (120)
   * - 1
     - 189.07
     - 180.60
     - 146.65
   * - 2
     - 193.84
     - 179.73
     - 134.70
   * - 3
     - 183.69
     - 190.99
     - 138.39
   * - 4
     - 174.25
     - 188.08
     - 144.72

The worst margin is on ``rx_clk`` (seed 4, 4.3%). The port of e8330d3 missed
``tx_clk`` on seed 1 (163.11 MHz) with the same tools. An earlier netlist
missed ``rx_clk`` and ``tx_clk`` on seed 3 (159.31 and 160.51 MHz): the
receive path ran from the byte count's comparison through
the destination check, and the transmit path from the last-byte flag of the
FIFO into the enable of a saturating 6-bit byte index. Both are cut as the
table above gives.

With the address copies of ``rx_mac`` and ``tx_mac`` (9b6752e) every seed
still meets every clock. Against cb3dede, run the same way, the lowest
``tx_clk`` figure falls from 189.32 to 171.94 MHz (seed 4 in both) and the
lowest ``rx_clk`` figure from 180.02 (seed 1) to 170.71 MHz (seed 3). The worst ``tx_clk``
path of every seed is the fetch logic of ``tx_fifo``, which the copies do
not touch, so the loss comes from the placement.

.. list-table:: ``port_core`` out of context at 9b6752e, MHz
   :header-rows: 1

   * - Seed
     - ``rx_clk`` (167)
     - ``tx_clk`` (167)
     - ``eng_clk`` (120)
   * - 1
     - 182.12
     - 187.79
     - 130.79
   * - 2
     - 192.79
     - 196.66
     - 135.30
   * - 3
     - 170.71
     - 195.08
     - 134.37
   * - 4
     - 191.24
     - 171.94
     - 127.28

Resources
---------

``make port-units`` synthesizes ``gig_port`` with the options of the
full-design synthesis (``-noflatten -nowidelut``) and lists
LUT4 equivalents per module, a carry cell counting as two LUT4 and a 16 × 4
RAM as four. ``make port-synth`` gives the flattened totals against the
budget for four ports. The first column below is the port of e8330d3, the
second the working tree on e8330d3, both without ``-cmp2softlogic``.

.. list-table:: Per port, ``make port-units``
   :header-rows: 1

   * - Module
     - LUT4 before
     - LUT4 now
     - FF before
     - FF now
   * - two lane feeds
     - 674
     - 660
     - 308
     - 308
   * - two lane writers
     - 492
     - 447
     - 320
     - 320
   * - two token stages
     - 102
     - 102
     - 216
     - 216
   * - lane crossings and record RAMs
     - 296
     - 296
     - 428
     - 428
   * - ``rx_mac``
     - 322
     - 297
     - 235
     - 235
   * - ``tx_fifo``
     - 345
     - 337
     - 325
     - 325
   * - ``tx_mac``
     - 392
     - 315
     - 105
     - 105
   * - ``clock_monitor``
     - 85
     - 85
     - 55
     - 55
   * - counters, LEDs, report and host crossings, reset synchronizers
     - 347
     - 347
     - 536
     - 536
   * - ``gig_port``, with the I/O cells' 2 LUT4 and 10 flops
     - 3,057
     - 2,888
     - 2,538
     - 2,538
   * - four ports (budget 10,000 LUT4)
     - 12,228
     - 11,552
     - 10,152
     - 10,152

None of the reductions changes what the port does:

* Every comparison with a constant is built from gates (``less`` in
  ``port_pkg``) instead of a carry chain: the frame length limits and the
  lane data limit of the receive MAC, the stamp window, payload end, gap
  and credit timer of the transmit MAC, the free space of the transmit
  FIFO, and the record space of the writer. Yosys maps such a comparison to
  a subtraction on carry cells when ``-cmp2softlogic`` is off.
* The transmit MAC selects its 14 header bytes and 9 stamp bytes through
  the slice multiplexers of ``ctl_mux`` (two LUT4 and a PFUMX for a 4:1
  multiplexer, two of those and an L6MUX21 for 8:1). Without wide LUTs
  the mapped selection took about 13 LUT4 a bit. Stamp bytes 0 to 6 are
  never sent, so the generations byte is selected for all of them.

Each reduced module was compared with its version at e8330d3 by Yosys,
with ``ctl_mux`` in its behavioural form (``make port-equiv-history``, which
takes both versions from the repository history with ``git show``).
``lane_feed``, ``lane_writer``, ``rx_mac`` and ``tx_fifo`` of 5d32fed are
proved equal register for register (``equiv_make``, ``equiv_simple`` and
``equiv_induct``). The header byte register of the transmit MAC differs in
cycles in which it is not sent, so that module is compared at its outputs
instead, over 70 cycles from reset with free inputs (``miter``, ``sat``).
That covers the header and stamp of the first frame only and is not a full
proof. Both pass at 8607eb4 (``make port-equiv-history``, 16 minutes,
nearly all of it the output comparison). ``make port-equiv-history-test``
changes the record kind of ``lane_writer`` and the EtherType byte order of
``tx_mac`` in the copies of 5d32fed, and both comparisons then fail.

The header selection of the transmit MAC as it is now is checked against
the frame fields rather than against an older version, so the check holds
across later changes of its structure. ``make port-header-check`` runs a
bounded model check (SymbiYosys, ``smtbmc`` with Yices) of ``tx_mac`` with
the slice multiplexers built from the Yosys models of LUT4, PFUMX and
L6MUX21, as synthesis places them. The harness
``sim/unit/port/tx_header_check.sv`` asserts, in every frame, the preamble
and start delimiter, the values of ``host_mac`` and ``port_mac`` in the
frame's fifth cycle with ``tx_en`` high as the destination and the source,
the EtherType, bytes 7 to 15 of the output header equal to the two
lane reports, bytes 0 to 6 of a credit-only frame (byte 4 0x20, the others
0), bytes 0 to 6 of a data frame equal to the FIFO bytes taken, TX_ER low
and no frame shorter than 72 bytes. The check runs 130 cycles from reset
with every input free and a credit period of 20 cycles, so that credit-only
frames occur. That reaches the last stamp byte of a second frame at cycle
124 when the first frame is of the shortest length (shown by an assertion
that it is never reached, which fails there), so later frames and the second
frame after a longer first one are not covered. The addresses change
freely. The check assumes that the reports change only after a cycle with
``report_open`` high, as the report crossing loads, and that every queued
frame is at least 16 bytes long.
``make port-header-check-test`` runs the same check on a copy whose stamp
byte 9 carries the high byte of the lane 0 credit limit, which fails at
step 34. The check passes at 9b6752e in 11 min 45 s, so neither target is
part of CI. Run on the ``tx_mac`` of 7c85a78, which selected the address
bytes straight from its inputs, the same harness fails at step 11 on the
first destination byte, which carries the host address of a later cycle.

The reductions left the flop count unchanged and the flattened ``port_core``
at 148 distinct flop control sets (``make port-boundary``), as at e8330d3.
The address copies of ``rx_mac`` and ``tx_mac`` bring it to 152.

Three more reductions were considered and not made. The two CRC-32 units
cannot be shared, because the receive one runs on RXC and the transmit one
on ``tx_clk``, both at line rate at once. The eight event counters are
32 bits wide because the registers wrap at 2\ :sup:`32`, and moving them
into block RAM would change the snapshot interface of ``ctl_top`` and take
an EBR a port that the budget does not have. The newest-record read port
of each record RAM (20 LUT4 equivalents) gives the committed offset and the
lane reset in one cycle, and sharing the head port would cost a cycle of
the token loop per record.

The LUT budget is missed by 29% (12,944 LUT4 equivalents for four ports
in ``make port-synth`` at fda85f5, against 11,668 at 30d2a0b), and the
cause is the structure. Each port carries two complete lane pipelines
(writer, record FIFO, feed, token stage and crossings, 1,815 LUT4
equivalents or 56% of the port in ``make port-units``), because each lane
has its own credit loop. The skip markers added about 155 LUT4 a lane: the
writer's open skip, marker length and commit registers, and the feed's head
offset and skip end adders. The eight 32-bit event counters take 256
LUT4 equivalents of carry logic per port. The two CRC-32 units and the
Ethernet header and stamp byte selection (104 LUT4) take most of the MAC logic, and the
72-bit report comparison, which sends the reports only when they change, is
most of the rest. The copies of the host address in ``rx_mac`` and of both
addresses in ``tx_mac``, which keep every frame's addresses whole, add 145
flops and 28 LUT4 a port. None of these can go without cutting a register,
a check or a frame of the specification.

The EBR figure is unchanged at 10 a port, 40 for four ports against 16. Two
lanes of 8,192 × 9 bits are 147,456 bits, exactly 8 blocks of 18,432 bits,
and the transmit FIFO of 4,096 × 9 bits takes 2 more, so four ports need at
least 40. The 16 of the budget would hold the lanes of two ports, and the
credit loop needs 8 KB per lane.

Limitations
-----------

* A token already offered when a lane reset frame arrives is still
  delivered before the reset token, because a valid token must stay until
  it is taken.
* A lane reset record still waiting when RXC is lost is dropped, and the
  bound job ends with the clock-loss status instead of the reset status. A
  skip still open at the loss is dropped too, so its range gets no gap
  report and the new generation fails its jobs.
* The records read at a clock loss are still because RXC has stopped. The
  writer freezes them with the receive clock-loss reset, which is asserted
  asynchronously, so an RXC that keeps running slower than the monitor's
  threshold could change a record as the loss is declared.
* The reported credit limit follows the consumed word, which moves one word
  per cycle, so after a skip or a flush of *k* entries the limit trails by
  up to *k* / 4 cycles (23 µs for a whole lane).
* The monitor checks that RXC toggles, not its frequency.
* ``TX_ER`` is never driven.
* A queued frame longer than the 4 KB FIFO would never start. The
  dispatcher's frames are at most 1,500 bytes.
