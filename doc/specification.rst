Specification
=============

The card compresses web responses for up to four hosts. A host sends each
response body as a job over raw Ethernet on one of the card's four gigabit
ports, and the card returns a command stream of literals, window copies and
dictionary copies on the same port. The host's entropy coder turns the
command stream into a Brotli stream. The device is an LFE5U-85F in the
CABGA381 package, speed grade 8.

Each port has two receive lanes. A job occupies one lane from its first
frame to its last, and the dispatcher binds it to one free match engine when
its first entry reaches the head of the lane. The engine reads the job's
bytes from the lane, produces commands into its own output frame buffer, and
the dispatcher's output framer tags each finished frame with the job tag and
a per-job sequence number and queues it for the port's transmit MAC. The
transmit MAC stamps each lane's generation, credit limit and committed
offset into the header as the frame starts.

The frame formats, the register map and the board-controller protocol are
given in :doc:`interface`. This document gives the rules behind them.

Rates
-----

Gigabit Ethernet carries 125 MB/s. A frame costs 38 bytes beyond its
payload (7 bytes of preamble, the SFD, 14 bytes of MAC header, 4 bytes of
FCS and a 12-byte gap), and its payload is at most 1,500 bytes. An input
frame has a 20-byte job header, so it carries at most 1,480 bytes of lane
data, and a port delivers at most 1480 / 1538 × 125 = 120.3 MB/s. Four
ports deliver 481 MB/s.

An engine takes at most one input byte per engine cycle. Eight engines at
90 MHz take 720 MB/s, which is 1.50 times the four-port load, so at full
load an engine can lose up to a third of its cycles.

.. list-table:: Engine-cycle budget at full load
   :header-rows: 1

   * - Loss
     - Budget
   * - Waiting for dictionary verify results
     - 20%
   * - Job start, job end and pipeline drain (about 100 cycles on a 1 KB job)
     - 8%
   * - Head-table clear (512 cycles every 31 jobs)
     - 2%
   * - Margin
     - 3%

One engine (90 MB/s) is slower than a port, so a host must keep at least
two jobs in flight on a port to reach line rate, one per lane.

Rate bounds
~~~~~~~~~~~

An engine costs *F* + *s* · *N* cycles for a job of *N* bytes, with about
77 cycles of *F* for the job's start, end and the head-table clear, and *s*
at least one cycle per byte (:doc:`engine`). The next job starts while the
previous job's frames leave, so the output drain is not part of *F*. An
engine must cost at most 1.25 cycles per byte over a whole job, which is 72
MB/s at 90 MHz, 1.2 times the 60.1 MB/s that each of eight engines carries
when four ports run at line rate.

A lane feeds one job at a time, and the job stays on one engine, so a lane
carries at most one engine's rate, 72 MB/s at 1.25 cycles per byte, and
never more than the one entry per cycle (90 MB/s) of its reader. A port has
two lanes, so it carries at most 144 MB/s, 1.2 times its line rate of 120.3
MB/s, when the host keeps both lanes busy and splits its bytes about evenly
between them. A lane that carries more than 60 % of a port's bytes limits
the port below line rate at 1.25 cycles per byte.

The output framer of a port moves two bytes per ``eng_clk`` cycle, 180
MB/s, against at most 125 MB/s that the port can send, so the output path
never limits a port, even on incompressible input, whose command stream
needs no more wire time than its input (expansion bound below).

Eight engines take at most 576 MB/s at 1.25 cycles per byte against the
481 MB/s of four ports. Binding rotates over the eight lanes and prefers an
engine that holds no job (:doc:`dispatcher`), so a lane whose job start is
at its head waits for at most seven binds of other lanes.

Rate by content
~~~~~~~~~~~~~~~

Line rate on all four ports is required, and shown by full-length runs, for
each kind of content of the evaluation corpus alone (markup, scripts, style
sheets and JSON), for its responses under 1 KB alone, and for the mix with
its responses over 100 KB. The line-rate bar is given in
:doc:`testbench`.

Line rate cannot hold for every input. A verifier takes one candidate a
cycle from the two engines of its pair, so on content where nearly every
position passes the index check bits an engine advances about half a
position a cycle, and eight engines take about 8 × 0.5 × 90 = 360 MB/s
against the 481 MB/s of four ports. A stream of minimum-size jobs is held
below line rate in the same way by the per-job cost *F* and the head-table
clear. For these two inputs the hand-off gives the floor measured per port
and per job size, and the credits slow the hosts with no dropped frame. No
run has measured either floor yet.

Job protocol
------------

Lanes and entries
~~~~~~~~~~~~~~~~~

A lane buffer holds 8,192 entries of 9 bits. A frame with *n* bytes of lane
data (1 ≤ *n* ≤ 1,480) occupies *n* + 1 entries: a marker entry holding the
frame's flags, then the *n* data entries. The first frame of a job starts
its data with the 8-byte job descriptor, so a job of *N* bytes in *k*
frames costs *N* + 8 + *k* entries.

The host numbers the entries of each lane with a 16-bit offset that wraps
at 65,536. Every input frame carries the offset of its marker entry. All
offset arithmetic below is modulo 2\ :sup:`16`, and "ahead of" means a
difference from 1 to 32,767.

Credits
~~~~~~~

The card reports for each lane a credit limit and a committed offset in the
header of every output frame. The credit limit is the consumed offset
rounded down to a multiple of four entries, plus 8,192. The rounding
matches the 4-entry words in which the consumed pointer crosses to the
receive clock, so that the lane writer never sees less room than the host
was granted. A host may send a frame only while its last entry (offset
+ *n*) is below the credit limit. A frame beyond the limit is dropped and
counted as an overrun, whether the gap rule would commit it or discard it.

The committed offset is the offset after the last entry that the card has
committed to the lane buffer or covered by a skip. The host uses it to find
a lost last frame. It follows every commit within microseconds, whatever
the engines are doing, so the committed offset of a lane that has lost
nothing never lags the host's for the lane timeout.

Generations
~~~~~~~~~~~

Each lane has a 4-bit generation. A lane never renumbers within a
generation. A lane reset, an engine reset and a receive clock loss each
start a new generation, whose first offset is the card's committed offset
at the moment every committed entry has been consumed. The card drops a
frame whose generation is not the lane's without applying the gap rule. It
also drops a frame that is still arriving when its lane leaves the
generation, even when the new generation starts before the frame ends, so
the committed offset of a new generation stays at its first offset until
the host sends in it.

A card reset and an engine reset flush every lane. From the start of the
flush until the lane has taken its new generation, the lane grants no
credit: its reported credit limit is the consumed offset rounded down to a
multiple of four entries, so no frame is within it. When two generations
follow each other, as after an engine reset that meets a port whose RXC is
stopped, the first of them is therefore reported without credit.

The new generation is reported only when no engine holds a job of the lane
from the old generation and the transmit FIFO holds no output frame of such
a job. The transmit MAC stamps the reports into each frame as it starts, so
without this wait a frame queued ahead of an end command could carry the new
generation to the host before that end command. The host takes the new
generation and offset from the next report, and must treat every job of
that lane without an end command as failed. After a receive clock loss this
covers the jobs whose frames all arrived while the clock was stopped, which
no end command will ever follow.

Gap rule
~~~~~~~~

A frame of the lane's generation whose offset equals the lane's expected
offset is committed when its FCS is good, and the expected offset advances
by *n* + 1. A frame whose offset is behind the expected offset is a
duplicate and is dropped. A frame whose offset is ahead shows a gap:

1. If the frame is the first frame of a job, the lane records a skip of the
   missing range, from the expected offset to the frame's offset.
2. That frame is then committed, and the lane resumes normal operation.
3. Otherwise the frame is discarded, one skip from the expected offset to
   the end of its entries is recorded, and the lane stays in discard mode.
   Every later frame is discarded the same way until the first frame of a
   job arrives.

A first frame whose offset is exactly one entry ahead is discarded as in
case 3. No lost frame leaves such a gap, because every frame has at least
two entries. The lane records any number of skips, whatever the state of
its record FIFO, so a frame is never dropped for want of record space.

A skip reaches the lane reader in order with the committed frames. The
reader ends the job that is open in the lane at that point with status
*gap*, and the card returns a gap report frame with the lane, the
generation and the skipped range. The skips of discarded frames that follow
each other while the lane's record FIFO is full reach the reader as one
skip, with one gap report, which ends at the next first frame when that
frame arrives before the FIFO has room. A skip advances the consumed
offset, so no credit is lost.

The host must fail every job whose first entry lies in a reported range.
Such a job was never bound, and this covers a job whose only frame was lost,
which no later frame of its own could report. A job whose descriptor is cut
by the skip before its eighth byte is not bound either, and its report
starts at the job's first entry instead of the first skipped entry, so that
the host fails it too. A job that began before the range gets its own end
command, with status *gap* unless a job timeout ended it first. That end
command can arrive after the gap report, so the host must not fail such a
job on the report alone.

Binding and job ends
~~~~~~~~~~~~~~~~~~~~

The descriptor is the first eight data entries after the marker of a job's
first frame, and it may span frames. A job is bound once the lane reader has
its whole descriptor and an engine is idle. Binding never waits for a
reload (see Reload). It takes the lowest idle engine, and the lanes take
turns. A bound job ends with status *complete* after the last data entry of
its frame with the last flag, or earlier at the first of these.

.. list-table::
   :header-rows: 1

   * - Token or event
     - Status
   * - skip
     - *gap*
   * - marker of another job's first frame (a host error)
     - *gap*
   * - reset token
     - *lane reset*
   * - cut token
     - *receive clock lost*
   * - job timeout
     - *job timeout*
   * - drain deadline of a reload, on a job bound with the dictionary on
     - *reload deadline*

When several of these would end a job in the same cycle, the row nearest
the top of the table gives the status, and a job whose last data entry is
taken in that cycle ends with status *complete*. Only the counter of that
status counts the job.

A job that meets a reset or cut token before it is bound is dropped, and
the new generation fails it. A job whose last frame ends before its eighth
descriptor byte is dropped without an end command. Frames that arrive with
no job open are dropped.

Timeouts
~~~~~~~~

A lost last frame leaves no later frame to show the gap. The host compares
the committed offset in the reports with its own count, and sends a lane
reset frame when the committed offset has lagged for longer than the lane
timeout of 1 ms. A lane reset needs no credit. It ends the job bound to the
lane with status *lane reset*, discards every unconsumed entry of the lane
and starts a new generation. A lane reset frame can be lost too, and the
committed offset can catch up after it has been sent, so the host repeats
the lane reset after each further lane timeout until the reports carry a
new generation.

A job bound to an engine that waits for lane data longer than the
``JOB_TIMEOUT`` register ends with status *job timeout*. The lane reader then
discards entries until the next first frame, so a silent host cannot hold
an engine. The wait is counted in ticks of ``JOB_TIMEOUT`` div 16 + 1
microseconds and ends at the seventeenth tick after the lane's last token
or the bind, whichever is later. A job therefore ends between 16 and 17
ticks into the wait, between 32 and 34 µs for a ``JOB_TIMEOUT`` of 30.

Host obligations
~~~~~~~~~~~~~~~~

The card's part of the credit loop is at most about 41 µs with both links
busy: an engine consuming a frame, the wait for the next output frame to
start, and that frame on the wire, plus the host's own frame on the wire. An
8 KB lane holds five full frames, so a lane that carries half of a port's
data needs its credit back within 123 µs. The host must therefore send on a
new credit report within 80 µs of its arrival (the turnaround budget). The
host must keep both lanes of a port busy to reach line rate, must use each
job tag once among its jobs in flight, must send frames of one lane in
offset order, and must reset a lane whose committed offset has lagged its own
for longer than the lane timeout. Once a job has its end command or has been
failed, the host must send no further frame of it, because a continuation
frame in a new generation would otherwise be committed with no job open.
The first frame of a job must carry the whole 8-byte descriptor. A job whose
frames end inside its descriptor is dropped by the lane reader without an
end command.

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
     - Effect
   * - all
     - card reset: board reset pin low, or either PLL out of lock
     - everything below, and the generations and offsets of every lane
   * - ``ctl_clk``
     - card reset
     - registers to their defaults, flash window idle with CS_N high,
       loader restarts, MDIO idle
   * - ``rx_clk[n]``
     - card reset, port disable, loss of RXC
     - receive MAC idle until an idle line is seen. The lane writers'
       pointers, generations and committed frames are outside this reset.
       While the port is disabled it sends no credit-only frame.
   * - ``tx_clk``
     - card reset, transmit reset bit
     - transmit MACs idle, every frame in the transmit FIFOs dropped (both
       sides cleared by handshake), transmit queues not ready while the
       reset lasts
   * - ``eng_clk``
     - card reset, engine reset bit
     - engines and dispatcher idle, open jobs lost, transmit FIFO frames
       not yet started dropped, every lane flushed and started on a new
       generation, dictionary reloaded by the loader

Each domain has its own reset synchronizers. The card reset and a lost
receive clock assert them at once, every other source on the domain's own
clock, and every reset is released on its own clock. While a domain is in
reset the ports in front of it accept nothing: a receive port drops every frame, and a register access
to a domain in reset returns status *in reset*. Note that an engine reset
does not wait for a port whose receive clock is stopped. That port's lanes
stay isolated, and their flush completes when RXC returns.

A transmit reset (``CONTROL`` bit 1, held while set) leaves the receive
side, the lanes and the engines running. Engines that meet a full transmit
queue stall until the reset ends, and the frames that were in a transmit
FIFO are lost. The host sees those jobs with a gap in their frame numbers
or without an end command, and submits them again once its own wait for
the job's output has run out. Credit reports resume with the first frame after
the reset, which reports each lane as it stands at that moment, and on an enabled port a credit-only frame follows within
``CREDIT_PERIOD`` (100 µs) when the queue is empty.

A monitor on ``tx_clk`` counts edges of each RXC through a synchronized
toggle and declares the clock lost after 1 µs without an edge. When a
port's clock stops, its receive MAC is held in reset and the frame being
received is dropped. The committed frames stay in the lane buffers. Jobs
that were committed in full complete normally. A skip of discarded frames
that has not yet been written into the lane buffer is dropped without a gap
report, and the new generation fails its jobs. The engine reading a job
that was cut takes it to its last committed entry and ends it with status
*receive clock lost*. When the lane has been drained and the clock has been
steady for 10 µs, each lane starts a new generation at its committed offset
and the card announces it in the next report. Other ports are not affected.

The monitor starts with the clock lost after a card reset, so every lane
reports generation 0 without credit until its RXC has been steady for
10 µs. The lane then starts generation 1 at offset 0, and its credit opens
at that moment or when the first load ends (Loader), whichever is later.

Flash at a reset
~~~~~~~~~~~~~~~~

The flash window and the loader both run on ``ctl_clk``, so only a card
reset ends a window command. The other resets act on the flash only
through the load they start.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - Window command in progress
     - Load in progress
   * - card reset
     - CS_N rises at once. The window returns to idle, the data pointer to
       word 0, ``FLASH_CMD`` to 0, ``FLASH_ADDR`` to 0xFFFFFF and the result
       in ``FLASH_STATUS`` bits 6 to 4 to 7. A program or erase that the
       flash has already started runs to its end inside the flash.
     - The load stops and a new load starts from the update image's
       header, with its write-in-progress poll first.
   * - engine reset
     - The command runs to its end. The load that the reset starts waits
       until CS_N rises.
     - The loader raises CS_N at once, and the owner select stays idle
       while the engine domain is in reset, so a go in that time is
       accepted. The load starts again from the update image's header once
       the engine domain is out of reset and any window command has ended.
   * - transmit reset
     - no effect
     - no effect on the loader. A job bound with the dictionary on whose
       engine stalls on a full transmit queue keeps a reload's drain open
       until the reset ends (Reload).
   * - receive reset (port disable, loss of RXC)
     - no effect
     - no effect
   * - reload (``CONTROL`` bit 8)
     - The command runs to its end, and the load waits until CS_N rises.
     - Another load starts when this one ends.

A SPI NOR flash starts a program when CS_N rises after a whole number of
bytes, so a card reset inside the data of a PAGE PROGRAM programs the bytes
already sent. After a card reset in the middle of an update the board
controller must therefore erase and write the update slot again. The page
buffer is not cleared by a card reset.

A card reset can fall between the controller's ``FLASH_ADDR`` write and its
go. The go repeated after the reset without a new ``FLASH_ADDR`` write is
then refused with reason 2, because the reset address 0xFFFFFF lies in the
golden region, so a page or erase meant for a dictionary address never
reaches the update bitstream at 0. ``FLASH_STATUS`` bits 6 to 4 read 7 until
the first go after the reset, which tells the controller that the card was
reset, and it starts the page again from its ``FLASH_ADDR`` write and the
buffer fill.

Command stream
--------------

The command stream of a job is a sequence of commands in output frames of at
most 1,484 bytes. The command formats are given in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Command
     - Bytes
     - Covers
   * - Literal run
     - 2 + *n*
     - *n* bytes, 1 to 16,383
   * - Short window copy
     - 2
     - 4 to 11 bytes at a distance of 1 to 2,048
   * - Long window copy
     - 3
     - 4 to 64 bytes at a distance of 1 to 8,096
   * - Dictionary copy
     - 3
     - one transformed word, 5 to 32 bytes
   * - End
     - 8
     - nothing (status and consumed byte count)

Expansion bound
~~~~~~~~~~~~~~~

An engine takes a copy only when its command bytes plus 2 are at most the
input bytes it covers, because a copy inside a literal run splits the run,
and the split costs a new 2-byte header. A literal run never crosses an
output frame, so every output frame holds at most one literal header that
no copy paid for. Its 1,484 command bytes therefore cover at least 1,482
input bytes, while an input frame carries at most 1,480. The job
descriptor pays for the 8-byte end command. For a job sent in full frames,
the output has no more frames than the input and no frame is longer, so the
return link never backs up. The model checks, on every job of the three
corpora, that the output's wire time is never above the input's.

The looser rule "copy shorter than its literals plus 2" fails. A long copy of
4 bytes inside a literal run then costs 3 + 2 − 4 = +1 byte, so input whose
4-byte matches all lie more than 2,048 bytes back, each followed by a fresh
byte, grows to 6 command bytes per 5 input bytes. Input such as
``"3f","a1","07",`` does not expand, because its matches are near and become
short copies.

Framing
~~~~~~~

The encoder fills an output frame with commands in order, and keeps *u*,
the command bytes already in the frame:

* A literal with no open run opens one when at least 3 bytes are left, and
  closes the frame first otherwise. The run's header counts 2 bytes.
* A literal is appended to the open run. When *u* reaches 1,484, the run
  and the frame are closed.
* A copy of *c* bytes closes the open run. If fewer than *c* bytes are left,
  the frame is closed first.
* The end command closes the open run, closes the frame first if fewer than
  8 bytes are left, and then closes the last frame.

Match engine
------------

The output of an engine is a function of the job's bytes, the installed
image and the job options alone. It does not depend on the engine number,
other jobs or stalls. The positions of a job count from 0 at its first data
byte (after the descriptor), and *N* is the job's length. Byte *b*\ [*p*]
is the job byte at position *p*. A word *x* of four bytes at *p* is
*b*\ [*p*] + 2\ :sup:`8` *b*\ [*p*\ +1] + 2\ :sup:`16` *b*\ [*p*\ +2]
+ 2\ :sup:`24` *b*\ [*p*\ +3]. Only positions *p* ≤ *N* − 4 are hashed.

Window hash and head table
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window hash is the top 11 bits of (*x* × 0x1E35A7BD) mod 2\ :sup:`32`.
It selects one of 2,048 head-table entries, each holding a 13-bit position
and a 5-bit epoch. Every hashed position is looked up and then written with
(*p* mod 8,192, job epoch), in position order, whatever the decisions.

An entry is a candidate for *p* when its epoch is the job's epoch. Its
distance is *d* = (*p* − position) mod 8,192, and it is rejected unless
1 ≤ *d* ≤ min(*p*, 8,096). Note that the position wraps, so on a job longer
than 8 KB a candidate can name a nearer position than the one written. It is
still compared byte for byte.

Epoch 0 marks an empty entry and jobs use epochs 1 to 31 in turn. Before the
job that would reuse epoch 1, the engine clears the table to epoch 0 through
both ports of both RAMs in 512 cycles, so a job never sees another job's
history.

The window match *W*\ (*p*) has the candidate's distance and length *L*, the
number of leading bytes equal in *b*\ [*p*..] and *b*\ [*p* − *d*..],
capped at 64 and at *N* − *p*. It exists when *L* ≥ 4. Its command is the
short copy when *L* ≤ 11 and *d* ≤ 2,048, and the long copy otherwise.

Window and lead limit
~~~~~~~~~~~~~~~~~~~~~

Bytes enter the window with the 32-byte lookahead, and the hash front may
lead the decision position by at most 64 bytes. The window therefore holds
bytes up to 95 past the decision position, and its oldest byte is 8,096
behind it. The longest distance is 8,192 − 64 − 32 = 8,096, so no compare
reads a byte that input has already replaced.

Dictionary hash and index
~~~~~~~~~~~~~~~~~~~~~~~~~

The dictionary hash uses the same four bytes with the first folded to lower
case (0x41 to 0x5A become 0x61 to 0x7A), giving *y*. It is the top 14 bits
of (*y* × 0x9E3779B1) mod 2\ :sup:`32`. Bits 13 to 2 select one of 4,096
index entries and bits 1 and 0 are the check bits. An index entry holds two
check bits, a word length (4 to 24, and 0 for an empty entry) and an 11-bit
word number. A position whose entry has a nonzero length and equal check
bits is a verify request, unless the job runs with the dictionary off.

The image builder fills the index from the word list in list order. A word's
entry is computed from its own first four bytes with the first folded to
lower case, and the first word to reach an entry keeps it.

Verifier
~~~~~~~~

For a request at position *q*, the verifier fetches the word *w* and tries
every transform of the verify list. A transform has a prefix *P* of 0 to 4
bytes, a type and a suffix *S* of 0 to 4 bytes. The types are identity,
omit last *k* (1 ≤ *k* ≤ 9, *k* < length of *w*) and upper-case first,
which changes a first byte from 0x61 to 0x7A into 0x41 to 0x5A. The
transformed word *P* + *f*\ (*w*) + *S* matches when it equals the job bytes
from *q* − \|\ *P*\ \| and lies wholly inside the job. Of the matching
transforms the verifier returns the one that covers the most bytes, and of
those the lowest list index. The result carries the start *q* − \|\ *P*\ \|,
the covered length, the list index, the word length and the word number.

Each request takes a tag from the engine's own ring of outstanding
requests, whose depth (32) bounds the requests that an engine has in
flight. The tag stays in the engine, because the dictionary returns each
engine's results in its request order, and a result is matched to the
oldest tag in the ring. A result is therefore matched exactly however late
it returns.

Decision
~~~~~~~~

The decision stage walks the job with a cursor *c* from 0 to *N*. Every
option starting at a position *p* has a score, its covered bytes minus its
command bytes, and is eligible only when its command bytes plus 2 are at
most its covered bytes.

.. list-table::
   :header-rows: 1

   * - Option at *p*
     - Eligible when
     - Score
   * - Short window copy
     - *L* ≥ 4
     - *L* − 2
   * - Long window copy
     - *L* ≥ 5
     - *L* − 3
   * - Dictionary copy
     - covered ≥ 5
     - covered − 3

* The window option at *p* is *W*\ (*p*).
* The dictionary options at *p* are the verify results whose start is *p*,
  from positions *p* to *p* + 4. Of these the one with the most covered
  bytes is taken, and of those the one from the lowest position.
* The best option at *p*, *B*\ (*p*), is the eligible option with the
  higher score. The dictionary option is taken only when its score is
  strictly higher than the window option's, so a window option wins a tie.
* No option exists at *p* ≥ *N*. Every eligible option covers at least 4
  bytes inside the job, so none exists at *p* > *N* − 4 either.

Below, one option beats another when its score is strictly higher, and
beats it by more than *m* when its score is higher by more than *m*. With
lazy depth *D*, the engine defers at *c* when *B*\ (*c*) exists and

* *B*\ (*c* + 1) beats it (*D* ≥ 1), or
* the dictionary option at *c* + 2, when eligible, beats it by more than 1
  (*D* = 2).

The window option at *c* + 2 is not weighed, and *B*\ (*c* + 2) is not
formed: the dictionary option at *c* + 2 counts even where the window
option there would win. The margin of 1 is the second literal that a
deferral to *c* + 2 costs over one to *c* + 1. Every later position is
compared with *c* alone, never with another later position, and an equal
score, or at *c* + 2 a score higher by exactly 1, never defers. A deferral
emits the literal *b*\ [*c*] and advances the cursor by one, and the rule
then runs again at *c* + 1 with *c* + 2 and *c* + 3 as the later
positions. A deferral therefore commits exactly one literal, and the option
that caused it is emitted only when it wins its own decision. Without a
deferral the engine emits *B*\ (*c*) and advances the cursor by its
covered length. When *B*\ (*c*) does not exist, it emits the literal
*b*\ [*c*] and advances by one. The commands are then framed as above,
and the end command closes the job.

At *D* = 2 a deferral at *c* goes on in one of two ways:

* When *B*\ (*c* + 1) beats *B*\ (*c*), the step at *c* + 1 weighs
  *B*\ (*c* + 1) against *B*\ (*c* + 2) and the dictionary option at
  *c* + 3, as above. This holds whether or not the dictionary option at
  *c* + 2 beats *B*\ (*c*) by more than 1 too.
* When only the dictionary option at *c* + 2 beats *B*\ (*c*) by more
  than 1, the step at *c* + 1 emits *b*\ [*c* + 1] as well, because that
  option also beats *B*\ (*c* + 1) by more than 1. *B*\ (*c* + 2) is
  then weighed in full at *c* + 2.

Depth 2 therefore defers over two positions for dictionary copies and over
one for window copies. With the dictionary off it gives exactly the
commands of depth 1. Model command bytes over every response of each part
(``make corpus-runs`` at cf75886, which prints the three rules):

.. list-table::
   :header-rows: 1

   * - Rule
     - Evaluation, dictionary on
     - Holdout, dictionary on
     - Engine cost, evaluation mix
   * - Depth 1
     - 5,268,633
     - 4,978,068
     - 1.240 cycles per byte
   * - Depth 2 as above
     - 5,266,336 (−0.04%)
     - 4,977,516 (−0.01%)
     - as depth 1, since *c* + 2 needs no window length
   * - Every option at *c* + 2, beaten strictly (``--lazy-full`` in the
       model)
     - 5,271,879 (+0.06%)
     - 4,985,361 (+0.15%)
     - 1.334 cycles per byte, because every window length at *c* + 2 is
       found before a copy at *c* is decided

The totals fall at depth 2, while some responses grow (137 of 1,008 in
the evaluation part and 85 of 1,008 in the holdout part). Window options at
*c* + 2 judged on the first 7 bytes that the front compares, which needs
no extension either, gave more command bytes than depth 1 on the holdout
part at margins 0 to 2 and weighed no window option at margins of 3 or
more (a model copy with the cap and margin set from the environment, run
on both parts at eeea401 and not committed). The engine costs are from
``make engine-rate`` at d6e9f0e, and at a6f3a01 for the full rule.

The model (``lazy_depth``) and the engine (``LAZY_DEPTH``) take depth 1 or
2, and the model alone takes depth 0 and the full rule. Release 1.0 shipped
depth 1, and release 1.1 ships depth 2.

Flash map and image
-------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Offset
     - Size
     - Written by
     - Write-protected
   * - Update bitstream
     - 0x000000
     - 4 MB
     - ecpmulti, flash window
     - no
   * - Update dictionary image
     - 0x400000
     - 256 KB
     - ``mbr-image``, flash window
     - no
   * - Unused, erased
     - 0x440000
     - 3.75 MB
     - none
     - no
   * - Golden bitstream
     - 0x800000
     - 4 MB
     - ecpmulti
     - yes
   * - Golden dictionary image
     - 0xC00000
     - 256 KB
     - ``mbr-image``
     - yes
   * - Spare golden copy
     - 0xC40000
     - 0x3BFF00
     - ecpmulti
     - yes
   * - Multi-boot jump table
     - 0xFFFF00
     - 256 B
     - ecpmulti
     - yes

The flash is a 128 Mbit SPI NOR part (assumed). The device configures from
address 0, which holds the update bitstream, and follows the jump table to
the golden bitstream only when that fails. The jump table holds a READ
(0x03) of address 0x800000. The package constants ``FLASH_UPDATE_DICT``
(0x400000) and ``FLASH_GOLDEN_DICT`` (0xC00000) give the loader its two
image addresses.

Both update slots lie in the lower half of the array and every golden
region in the upper half, so one status-register block protection range
from the top (0x800000 to 0xFFFFFF, the upper half) covers every golden
region and nothing else. The block protection bits of common 128 Mbit parts
set exactly one such range from the top or the bottom, and parts with
individual block locks power up locked and need an unlock opcode that the
flash window refuses. :doc:`handoff` gives what this asks of the flash and
the order in which the part is programmed and protected.

``make release-flash`` builds the flash image with ecpmulti and checks it
with ``flow/check_flash.py``. ecpmulti writes the update bitstream at 0,
the golden bitstream at 0x800000, a second copy of the golden bitstream at
0xC40000 and the jump table. The copy at 0xC40000 is there because ecpmulti
does not run without a further input and its address. Each bitstream is
written uncompressed, and every other byte is 0xFF. Under the release 1.1
map, where the jump table sat at the same offset, the file ended inside the
jump table region, 198 bytes short of 16 MB (ecpmulti with the arguments of
``make release-flash`` on the pin proof's bitstream at fff88a0). The
dictionary slots are left erased, and the dictionary images are written
into them afterwards (:doc:`handoff`, Programming file).

The dictionary image layout is given in :doc:`interface`. The words of
one length are numbered from 0 in list order. A word (length *l*, number
*m*) lives in slice *m* mod 4 at offset base[*m* mod 4][*l*] + (*m* div 4)
× *l*, and no word crosses a slice. The image builder packs each slice by
length from 4 to 24 without gaps, so base[*s*][4] is 0 and base[*s*][*l* + 1]
is base[*s*][*l*] plus *l* times the number of words of length *l* in slice
*s*. Store bytes that hold no word are zero.

Loader
------

At power-up, after a card reset, after an engine reset and on a reload
request the loader reads the update image at 0x400000 at 25 MHz, installs it
while it computes the CRC-32, and accepts it when the header checks and the
CRC pass. Otherwise it installs the golden image at 0xC00000 the same way,
and when both fail the card runs every job with the dictionary off and
reports it in ``STATUS``. No lane grants credit until the first load after a
card reset or an engine reset ends.

The header checks are the magic, the format version and the image length,
a full-table count of 1 to 128, a verify list count of 1 to 16 and a word
count of at most 2,048 for every length. Each verify list entry below the
count is also checked (a type of at most 2, an omit of at most 9 bytes for
type 1, prefix and suffix lengths of at most 4), and an image that fails it
is rejected with its own result in ``LOAD_STATUS`` (:doc:`interface`). The
other fields are covered by the CRC alone.

The loader owns the flash from the start of a load to its end. Before each
image read it sends READ STATUS (0x05) until bit 0 (write in progress)
reads 0, because a card reset can leave a program or erase of the flash
window running inside the flash, and the flash does not answer a READ until
it has finished. The poll gives up after ``FLASH_BUSY_LIMIT`` ``ctl_clk``
cycles. This parameter of ``montero_top`` defaults to 150,000,000 (3 s),
which covers the assumed worst 64 KB block erase of 2 s with margin. The
image then fails with ``LOAD_STATUS`` code 5 (flash busy time-out), and the
load goes on as after any failed image, from the update image to the golden
image and from the golden image to the dictionary off. A flash that stays
busy therefore delays the end of a load, and the credit after a reset, by
at most twice ``FLASH_BUSY_LIMIT`` (6 s at the default). Release 1.2 keeps
this stop of the credit when a reset falls during a window program or
erase. With the assumed flash figures, a flash that finishes the operation
holds the credit back for the rest of it (at most 2 s) and for the reads of
both images (at most 94 ms). After an engine reset the load also waits for
a window command still on the pins, at most 83.2 µs.

For the registers a load counts as running from its request to its end,
also while it waits for the engine domain to leave reset or for a window
command to end. A load is requested at the start of a card reset or an
engine reset and by ``CONTROL`` bit 8. While a load runs, ``STATUS`` bits 1
to 0 read 0, each ``LOAD_STATUS`` field reads 0 until its image is decided,
and ``DICT_VERSION`` and ``DICT_CRC`` read 0.

A load that is due to start while the flash window owns the flash (at the
end of an engine reset or after ``CONTROL`` bit 8) waits until the window's
command has ended with CS_N high, and then starts. A card reset ends the
window's command, so the load that follows it never waits. A load that
waits or starts takes the flash ahead of any go (Flash window).

Reload
------

A reload (``CONTROL`` bit 8) never stops binding. The load starts with a
start marker that the loader sends to the installer, and from the cycle in
which that marker reaches the engine domain until the load ends, every job
is bound with the dictionary off. Such a job runs as if its descriptor had
asked for the dictionary off, and its end status has bit 7 set.

A job bound before the start marker keeps the dictionary it was bound with,
so every job sees one dictionary from start to end. The installer writes
nothing until no job bound with the dictionary on is left. Such a job has
left when its engine has taken its end token and has every verify result of
the job back. Its output frames may still wait in the engine, and the engine
may already run a later job, because neither reads the store or the index. A
job bound during the load has the dictionary off and never holds the drain,
whichever engine it runs on. ``STATUS`` bit 2 (reload draining) is set from
the start of the reload until no such job is left. The loader's image stream
stalls in the meantime, and the loader keeps the flash, so a window go
during a drain is refused with reason 3.

The drain has a deadline. Once ``DRAIN_TIMEOUT`` microseconds have passed
since the start marker reached the engine domain (within 1 µs), every lane
whose bound job has the dictionary on ends that job with status 0x05
(*reload deadline*) in the way the job timeout does. The lane reader passes
no further entry of the job, the engine ends the job on the entries it
already has, and the lane discards entries until the next first frame.
``ABORT_RELOAD`` counts these jobs. A job whose last entry has already
reached its engine is not cut and ends with its own status, and so does a
job that another end in the table of Binding and job ends meets in the
deadline's cycle. The install starts once the cut jobs have left their
engines as above. A cut job that its host sends again is bound with the
dictionary off and does not hold the drain.

The deadline of a load is the value of ``DRAIN_TIMEOUT`` as the start marker
reaches the engine domain. A write that completes before the reload request
applies to that load, and a write that completes once ``STATUS`` bit 2 reads
1 applies from the next load. A write in between may apply to either,
because the register crosses to the engine domain as a held value and the
marker through the image stream. A value of 0 sets no deadline, and the load
then waits for every job bound with the dictionary on, however long it
lasts.

With ``JOB_TIMEOUT`` at 0 as well, a job bound with the dictionary on whose
host stops sending holds the drain until the host resets its lane. Every
job meanwhile runs with the dictionary off, and every window go is refused
with reason 3, because the loader owns the flash. The board controller ends
such a drain with an engine reset, which ends every open job and starts the
load again.

An engine that stalls on a full transmit queue while the transmit domain is
in reset takes no entry, so a job bound with the dictionary on in that
engine, cut or not, does not leave it before the reset ends, and neither
does the drain.

Once the load accepts an image, every job bound after the accept marker
reaches the engine domain uses the new image. Jobs bound during the load run
to their end with the dictionary off. When both images fail, binding goes on
with the dictionary off.

The model reproduces every job from the bytes that its end command counts
and from its status. A job with bit 7 set is run with the dictionary off,
and a job with bit 7 clear with the image installed when it was bound. A job
with status 0x05 is run on its consumed bytes with the image it was bound
with, as a job ended by the job timeout is. A host treats a job with status
0x05 as it treats a job timeout and sends the job again.

With the default deadline of 20 ms, jobs are bound with the dictionary off
for at most 20 ms of drain and 47 ms of image read, or 114 ms when the
update image fails and the golden image is read, plus any write-in-progress
poll. A reload requested while a load runs starts another load when that
one ends, and the loader keeps the flash from one load to the next. A reload
requested in the write that sets ``CONTROL`` bit 0, or while bit 0 is set,
is served by the load that the engine reset starts, because that load reads
the flash after the request, and no second load follows. With the write
that clears bit 0 a second load may follow or not, and either is correct for
the same reason.

Flash window
------------

The flash window lets the board controller issue single SPI flash commands
through the register bank while the image runs, so that an update can be
written in service. It runs on ``ctl_clk`` beside the loader. One owner
select (idle, loader or window, shown in ``FLASH_STATUS`` bits 2 to 1)
gives CS_N, SCK, MOSI and USRMCLK to the loader or to the window, never to
both. Both run SCK
at 25 MHz (``ctl_clk`` / 2) in mode 0 and take MISO through one shared
input register in the pin's I/O cell, which samples at the point described
in :doc:`control`. WP_N stays low and HOLD_N high. CS_N rises at the end of
every command and stays high for at least 100 ns before the next one,
whichever unit issues it.

The board controller writes ``FLASH_ADDR`` for a command that sends an
address, fills the 256-byte page buffer through ``FLASH_DATA`` for a PAGE
PROGRAM, and then writes ``FLASH_CMD`` with the opcode, the byte count and
the go bit. The window checks the command in the cycle of the go and either
starts it or refuses it, and ``FLASH_STATUS`` bits 6 to 4 give the result.
A refused command does not touch the flash pins. While the command runs,
``FLASH_STATUS`` bit 0 and ``FLASH_CMD`` bit 31 read 1. After a READ or a
READ ID the controller reads the buffer through ``FLASH_DATA``, and after a
READ STATUS it finds the flash's status byte in ``FLASH_STATUS`` bits 15 to
8. The registers, the commands and the refusal reasons are given in
:doc:`interface`.

Only READ (0x03), READ STATUS (0x05), WRITE ENABLE (0x06), PAGE PROGRAM
(0x02), SECTOR ERASE (0x20, 4 KB), BLOCK ERASE (0xD8, 64 KB) and READ ID
(0x9F) are passed. Every other opcode is refused, so the window cannot write
the status register and with it the block protection, erase the whole chip
or enable quad mode, in which WP_N and HOLD_N lose their function.

Golden guard
~~~~~~~~~~~~

A PAGE PROGRAM, SECTOR ERASE or BLOCK ERASE is started only when every
byte it touches lies in an update slot. The guard sits in the RTL beside the
flash's own block protection, so a board whose protection was never set
still keeps its golden regions. The unused region from 0x440000 is refused
as well.

The flash acts on aligned units. A page program writes within the 256-byte
page that holds ``FLASH_ADDR``, because its address wraps at the end of the
page whatever the byte count, a sector erase clears the aligned 4 KB sector
and a block erase the aligned 64 KB block that holds ``FLASH_ADDR``. Both
update slots start and end on 256 KB boundaries, and 256 KB is a multiple
of 64 KB, so every page, sector and block lies wholly inside one slot or
wholly outside both. Every byte that such a command touches has the same
``FLASH_ADDR`` bits 23 to 16 as the address itself, and the slot test reads
only bits 23 to 18:

* update bitstream, 0x000000 to 0x3FFFFF: ``FLASH_ADDR[23:22]`` = 00
* update dictionary, 0x400000 to 0x43FFFF: ``FLASH_ADDR[23:18]`` =
  010000

The test is therefore exact for all three commands and needs neither the
byte count nor any addition. Commands on either side of each boundary show
it:

.. list-table::
   :header-rows: 1

   * - Command
     - ``FLASH_ADDR``
     - Bytes touched
     - Result
   * - PAGE PROGRAM of 256 bytes
     - 0x3FFFFF
     - 0x3FFF00 to 0x3FFFFF, wrapping within the page
     - started
   * - BLOCK ERASE
     - 0x43FFFF
     - 0x430000 to 0x43FFFF
     - started
   * - BLOCK ERASE
     - 0x440000
     - 0x440000 to 0x44FFFF
     - refused, reason 2
   * - SECTOR ERASE
     - 0x7FFFFF
     - 0x7FF000 to 0x7FFFFF
     - refused, reason 2
   * - SECTOR ERASE
     - 0x800000
     - 0x800000 to 0x800FFF
     - refused, reason 2

Sharing the flash
~~~~~~~~~~~~~~~~~

The loader owns the flash from a load's start, its write-in-progress polls
included, to the load's end, and a go in that time is refused with reason 3.
A load that is requested while the window owns the flash waits until the
window's command has ended. When a go and the start of a load fall in the
same ``ctl_clk`` cycle, the load takes the flash and the go is refused with
reason 3. While the engine domain is in reset no load runs, so the window
can take the flash, and the load that follows the reset waits for the
window's command. The combinations are listed under Contention in
:doc:`interface`, and each reset is covered in Flash at a reset above.

An update writes the update dictionary slot, reads it back, and installs it
with a reload. A new bitstream is written to the update bitstream slot and
read back, and the board controller starts it with a power cycle once READ
STATUS bit 0 reads 0 after the last program, because a flash that still
programs or erases answers no READ and the device could then configure from
neither bitstream. A PROGRAMN pulse or a REFRESH is not used, because
ecpmulti gives the update copy the golden bitstream as its next boot
address, so either would start the golden bitstream. Every erase and page
program is preceded by WRITE ENABLE and followed by READ STATUS until bit 0
reads 0. An update cut short by a reset or a power loss leaves a dictionary
image that fails its header or CRC check, or a bitstream that fails
configuration, and the golden one is used.

Update time
~~~~~~~~~~~

The time of an update is set by the board controller's register accesses at
10 MHz and by the flash's program and erase times. The flash figures are
assumed for a 128 Mbit SPI NOR part: page program 0.7 ms typical and 3 ms
at most, 4 KB sector erase 45 ms and 400 ms, 64 KB block erase 150 ms and
2 s. The gap between two board-controller transactions (CS_N high) is
assumed to be 1 µs.

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Time
   * - Register access, 64 bits at 10 MHz plus the gap
     - 6.4 + 1 = 7.4 µs
   * - Poll, a ``FLASH_CMD`` go with READ STATUS and a ``FLASH_STATUS`` read
     - 14.8 µs
   * - PAGE PROGRAM or READ of 256 bytes on the flash pins, 260 bytes at
       25 MHz
     - 260 × 8 × 40 ns = 83.2 µs
   * - BLOCK ERASE on the flash pins, 4 bytes
     - 1.28 µs

A page program takes 67 accesses (64 ``FLASH_DATA`` writes, ``FLASH_ADDR``,
a WRITE ENABLE go and a PAGE PROGRAM go), the command on the flash pins, the
program time, and one poll by which the controller sees bit 0 of the flash
status fall: 495.8 + 83.2 + 14.8 µs plus the program time. A block erase
takes three accesses (``FLASH_ADDR``, WRITE ENABLE, BLOCK ERASE), the
command and one poll, 38.3 µs plus the erase time. The slots are erased in
64 KB blocks, because sector erases would take 64 × 45 ms = 2.88 s typical
for each 256 KB against 0.60 s. A page read-back takes
``FLASH_ADDR`` and a READ go, the READ on the flash pins, one
``FLASH_STATUS`` read that shows the window idle, and 64 ``FLASH_DATA``
reads: 14.8 + 83.2 + 7.4 + 473.6 = 579.0 µs. The ``FLASH_STATUS`` read is
needed because a ``FLASH_DATA`` read while the window is busy returns 0
with access status 0x00.

.. list-table:: Full update of a slot
   :header-rows: 1

   * - Slot
     - Figures
     - Erase
     - Program
     - Read-back
     - Total
   * - Dictionary, 256 KB (4 blocks, 1,024 pages)
     - typical
     - 0.600 s
     - 1.325 s
     - 0.593 s
     - 2.52 s
   * - Dictionary, 256 KB
     - worst
     - 8.000 s
     - 3.680 s
     - 0.593 s
     - 12.27 s
   * - Bitstream, 4 MB (64 blocks, 16,384 pages)
     - typical
     - 9.602 s
     - 21.198 s
     - 9.486 s
     - 40.29 s
   * - Bitstream, 4 MB
     - worst
     - 128.002 s
     - 58.881 s
     - 9.486 s
     - 196.37 s

A page costs 1.294 ms typical and 3.594 ms worst to program, of which the
64 buffer writes take 473.6 µs. A ``FLASH_DATA`` write is ignored only while
the window's own command runs, so a controller may fill the buffer with the
next page while the flash programs the last one. After a go it must read
``FLASH_STATUS`` bit 0 as 0 before it writes ``FLASH_DATA`` or
``FLASH_ADDR``, because a write that the window ignores still returns access
status 0x00. That read and the 64 writes take 481.0 µs, which fits in the
typical program time. A page then costs
22.2 + 83.2 + 700 + 14.8 = 820.2 µs typical and 3.120 ms worst, and the
4 MB slot takes 32.5 s typical. A 146,948-byte dictionary image fills 575 of
the 1,024 pages, and writing and reading back only those after the four
block erases takes 1.68 s typical and 10.40 s worst. These figures are
arithmetic on the assumed flash figures, and no run has measured them.

Identity
--------

.. list-table::
   :header-rows: 1

   * - Register
     - Reads
   * - ``ID``
     - 0x4D420001 in every bitstream
   * - ``BUILD``
     - ``ENGINES`` and ``LAZY_DEPTH`` of ``montero_top``, and the image
       format version that the loader accepts (1). The eight-engine image
       at depth 2 reads 0x00000128.
   * - ``DICT_VERSION``, ``DICT_CRC``
     - the format version field and the CRC-32 field of the image that the
       last load accepted, 0 while a load runs (from its request, see
       Loader) and while the dictionary is off
   * - ``BITSTREAM``
     - 0x4D425301 in the update copy, 0x4D425302 in the golden copy

The golden and the update copy of a release come from one routed design and
differ in a single block RAM entry, so both copies have the placement,
routing and timing that were signed off. The window's page buffer is one
DP16KD with ``ctl_clk`` on both ports, instantiated with ``INITVAL`` so that
its 9-bit entries 0x100 to 0x103 hold 0x4D, 0x42, 0x53 and 0x01. The
window uses only entries 0x000 to 0x0FF, so nothing writes these four.
After a card reset the control unit reads them once into ``BITSTREAM``
before any register access can complete.

The release flow packs the update copy from the routed ``.config`` as it
is. For the golden copy it finds the one ``.bram_init`` block whose entries
0x100 to 0x103 hold 4D 42 53 01, writes 02 into entry 0x103, and packs that
config with ecppack. The flow fails when no block or more than one block
matches, and it shows with ecpunpack or a diff of the two configs that the
copies differ in that entry alone. In simulation ``BITSTREAM`` reads
0x4D425301.

A later release may keep the golden bitstream of an earlier one
(:doc:`handoff`). It must then be kept as that release's golden copy, the
one that ``make release-bit`` patched, because the flow packs
``RELEASE_GOLDEN`` as it is given. A kept bitstream that ran on the board
as an update copy, or one from before release 1.2, which holds no identity
block, is refused.
``flow/check_flash.py`` unpacks the three bitstream slots of the flash image
and fails unless the update slot holds 4D 42 53 01 in those entries and both
golden slots (0x800000 and 0xC40000) hold 4D 42 53 02.

Block RAM collisions
--------------------

A block RAM port that reads a word which the other port writes in the same
cycle gets an undefined word, and two writes of one bit in one cycle leave
it undefined. A port that writes in ``READBEFOREWRITE`` mode returns the old
word only at x9 and x18, ``NORMAL`` holds the last read and
``WRITETHROUGH`` returns the new word (ECP5 and ECP5-5G Family Data Sheet,
section sysMEM Memory, and ECP5 and ECP5-5G Memory Usage Guide, section
True Dual-Port RAM). Yosys adds logic that gives the behaviour of the RTL
on a collision, unless the memory carries ``(* no_rw_check *)``. That
attribute declares every collision of the memory, the read of its own
port's write included, a don't-care, and Yosys may then map the memory in
any write mode.

Every block RAM whose collisions are not resolved by Yosys is listed below
with the reason its collision cannot happen or why the value is not used.
In simulation the RTL of the four ``no_rw_check`` memories returns a
changed word for a read of a byte that the other port writes in that
cycle, so a test that used the value would fail. The DP16KD model of
``sim/ecp5`` gives unknown bits (Icarus) or random bits (Verilator) for
every such read in a netlist or an instantiated block RAM.

.. list-table::
   :header-rows: 1

   * - Memory
     - Ports
     - Collision
     - Reason, or use of the value
   * - Head table bank (``engine_head_bank``), two per engine, DP16KD of
       1,024 × 18 instantiated with ``WRITEMODE_A`` = ``READBEFOREWRITE``
     - A looks up and writes each hashed position, B writes zeros in the
       clear
     - A reads the entry that its own write replaces, on every access
     - The old word is the candidate, which the x18 read-before-write mode
       gives. In the clear A writes entries 0 to 511 and B entries 512 to
       1,023 at one step count, so the ports never meet, and the head read
       in the clear is not used.
   * - Window lane (``engine_window_lane``), four per engine, 1,024 × 16,
       ``no_rw_check``
     - A writes the entering byte or reads the current bytes of an
       extension, never both; B reads the candidate's words
     - B reads the word whose byte A writes (474 times in seed 1 of the
       engine's unit testbench)
     - The byte replaces one 8,192 positions old, and no compare reads
       either value (Window and lead limit). The other byte of the word is
       not written and stays defined. In an extension A does not write.
   * - Frame buffer (``engine_framer``), one per engine, 1,024 × 16,
       ``no_rw_check``
     - Writer (registered, one cycle late) and reader
     - None: a frame is read from two cycles after it closes, and the
       header patch writes into the open frame
     - A simulation that made the reader's word random on a collision saw
       none in seed 1 of the engine's unit testbench.
   * - Store byte lane (``dict_slice``), 16 per slice, 2,048 × 8,
       ``no_rw_check``
     - Port 0 installs a byte or reads for a request, never both; port 1
       reads on every cycle
     - Port 1 reads a row that an install writes
     - No request is granted while an image is written, because the
       installer writes only after every job bound with the dictionary on
       has ended, and a job bound with the dictionary off makes no verify
       request.
   * - Index copy lane (``dict_index``), five per copy, 4,096 entries,
       ``no_rw_check``
     - A installs or is read by the first engine of the pair, never both;
       B is read by the second engine
     - B reads an entry that an install writes
     - No engine reads the index while an image is written, for the same
       reason, and an engine reads no index entry for a job bound with the
       dictionary off.
   * - Page buffer of the flash window, one DP16KD instantiated in
       ``ctl_clk`` on both ports
     - ``FLASH_DATA`` accesses and the window's command
     - None: a ``FLASH_DATA`` access is ignored while a command runs, and
       the read of entries 0x100 to 0x103 into ``BITSTREAM`` ends before
       the first access can complete
     - The window never writes entries at or above 0x100 (Identity).

The position queue's low bits (``engine_fifo``) were a ``no_rw_check``
block RAM until b1aec05 and are LUT RAM since. Memories whose ports share
one clock and carry no attribute get the logic that Yosys adds for their
collisions. Memories between two clock domains (lane buffers and transmit
FIFOs) have no defined collision in Yosys either, and their pointers keep
the reader off the entries being written (:doc:`port`).
