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
counted as an overrun.

The committed offset is the offset after the last entry that the card has
committed to the lane buffer or covered by a skip. The host uses it to find
a lost last frame.

Generations
~~~~~~~~~~~

Each lane has a 4-bit generation. A lane never renumbers within a
generation. A lane reset, an engine reset and a receive clock loss each
start a new generation, whose first offset is the card's committed offset
at the moment every committed entry has been consumed. The card drops a
frame whose generation is not the lane's without applying the gap rule.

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

1. The lane records a skip of the missing range, from the expected offset
   to the frame's offset.
2. If the frame is the first frame of a job, it is committed and the lane
   resumes normal operation.
3. Otherwise the frame is discarded, a skip of its own entries is recorded,
   and the lane stays in discard mode. Every later frame is discarded the
   same way until the first frame of a job arrives.

A skip reaches the lane reader in order with the committed frames. The
reader ends the job that is open in the lane at that point with status
*gap*, and the card returns a gap report frame with the lane, the
generation and the skipped range. A skip advances the consumed offset, so
no credit is lost.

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
its whole descriptor, an engine is idle and binding is not stopped for a
reload. It takes the lowest idle engine, and the lanes take turns. A bound
job ends with status *complete* after the last data entry of its frame with
the last flag, or earlier at the first of these.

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
and starts a new generation.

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
     - registers to their defaults, loader restarts, MDIO idle
   * - ``rx_clk[n]``
     - card reset, port disable, loss of RXC
     - receive MAC idle until an idle line is seen. The lane writers'
       pointers, generations and committed frames are outside this reset.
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

Each domain has its own reset synchronizer, asserted asynchronously and
released on its own clock. While a domain is in reset the ports in front of
it accept nothing: a receive port drops every frame, and a register access
to a domain in reset returns status *in reset*. Note that an engine reset
does not wait for a port whose receive clock is stopped. That port's lanes
stay isolated, and their flush completes when RXC returns.

A transmit reset (``CONTROL`` bit 1, held while set) leaves the receive
side, the lanes and the engines running. Engines that meet a full transmit
queue stall until the reset ends, and the frames that were in a transmit
FIFO are lost. The host sees those jobs with a gap in their frame numbers
or without an end command, and submits them again once its own wait for
the job's output has run out. Credit reports resume with the first frame after
the reset, and a credit-only frame follows within ``CREDIT_PERIOD`` (100 µs)
when the queue is empty.

A monitor on ``tx_clk`` counts edges of each RXC through a synchronized
toggle and declares the clock lost after 1 µs without an edge. When a
port's clock stops, its receive MAC is held in reset and the frame being
received is dropped. The committed frames stay in the lane buffers. Jobs
that were committed in full complete normally. The engine reading a job
that was cut takes it to its last committed entry and ends it with status
*receive clock lost*. When the lane has been drained and the clock has been
steady for 10 µs, each lane starts a new generation at its committed offset
and the card announces it in the next report. Other ports are not affected.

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
     - ecpmulti
     - no
   * - Golden bitstream
     - 0x400000
     - 4 MB
     - ecpmulti
     - yes
   * - Golden dictionary image
     - 0x800000
     - 256 KB
     - ``mbr-image``
     - yes
   * - Update dictionary image
     - 0x840000
     - 256 KB
     - ``mbr-image``
     - no
   * - Unused, erased
     - 0x880000
     - 3.5 MB
     - none
     - no
   * - Spare golden copy
     - 0xC00000
     - 0x3FFF00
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
(0x03) of address 0x400000.

``make release-flash`` builds the flash image with ecpmulti and checks it
with ``flow/check_flash.py``. ecpmulti writes the committed seed's
bitstream at 0, the golden bitstream (``RELEASE_GOLDEN``, by default the
same bitstream) at 0x400000, a second copy of the golden bitstream at
0xC00000 and the jump table. The copy at 0xC00000 is there because ecpmulti
does not run without a further input and its address. Each bitstream is
written uncompressed. Every other byte is 0xFF, and the file ends inside
the jump table region, 198 bytes short of 16 MB (ecpmulti with the
arguments of ``make release-flash`` on the pin proof's bitstream at
fff88a0). The dictionary slots are therefore left erased, and the
dictionary images are written into them afterwards (:doc:`handoff`,
Programming file).

Two ranges are write-protected: 0x400000 to 0x83FFFF and 0xC00000 to
0xFFFFFF. :doc:`handoff` gives what this asks of the flash and the order in
which the part is programmed and protected.

The dictionary image layout is given in :doc:`interface`. The words of
one length are numbered from 0 in list order. A word (length *l*, number
*m*) lives in slice *m* mod 4 at offset base[*m* mod 4][*l*] + (*m* div 4)
× *l*, and no word crosses a slice. The image builder packs each slice by
length from 4 to 24 without gaps, so base[*s*][4] is 0 and base[*s*][*l* + 1]
is base[*s*][*l*] plus *l* times the number of words of length *l* in slice
*s*. Store bytes that hold no word are zero.

Loader
------

At power-up and after an engine reset the loader reads the update image at
25 MHz, installs it while it computes the CRC-32, and accepts it when the
header checks and the CRC pass. Otherwise it installs the golden image the
same way, and when both fail the card runs every job with the dictionary
off and reports it in ``STATUS``. No lane grants credit until loading ends.

The header checks are the magic, the format version and the image length,
a full-table count of 1 to 128, a verify list count of 1 to 16 and a word
count of at most 2,048 for every length. Each verify list entry below the
count is also checked (a type of at most 2, an omit of at most 9 bytes for
type 1, prefix and suffix lengths of at most 4), and an image that fails it
is rejected with its own result in ``LOAD_STATUS`` (:doc:`interface`). The
other fields are covered by the CRC alone.

A job sees one dictionary from start to end. A reload request stops the
dispatcher from binding new jobs, lets every bound job end, installs and
checks the image, and then lets binding resume. Frames that arrive meanwhile
wait in their lanes within their credit. A bound job has ended when its
engine is idle and its last output frame has left the engine, which is what
``bound_idle`` reports.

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
     - No request is granted while an image is written, because a reload
       installs only after every bound job has ended.
   * - Index copy lane (``dict_index``), five per copy, 4,096 entries,
       ``no_rw_check``
     - A installs or is read by the first engine of the pair, never both;
       B is read by the second engine
     - B reads an entry that an install writes
     - No engine reads the index while an image is written, for the same
       reason.

The position queue's low bits (``engine_fifo``) were a ``no_rw_check``
block RAM until b1aec05 and are LUT RAM since. Memories whose ports share
one clock and carry no attribute get the logic that Yosys adds for their
collisions. Memories between two clock domains (lane buffers and transmit
FIFOs) have no defined collision in Yosys either, and their pointers keep
the reader off the entries being written (:doc:`port`).
