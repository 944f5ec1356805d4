Match engine
============

``match_engine`` compresses one job at a time into the command stream of
:doc:`specification`. A front hashes every position, keeps the head table,
checks the first bytes of each window candidate and asks the dictionary to
verify index hits. A resolver joins each position with its verify results,
and a decision stage walks the cursor, extends window matches that the
front could not finish, compares options with lazy evaluation and passes
commands to a framer that builds the output frames. The engine runs on
``eng_clk`` and takes at most one input byte per cycle. Its output depends
only on the job's bytes, the image and the job options.

The engine contains the window (four lanes of 1024 two-byte words), the
head table (two 1024 × 18 banks) and the output frame buffer (1024 two-byte
words written a byte at a time), seven block RAMs in all, and six
MULT18X18D for the two hashes. The queues between the stages are LUT RAM or
registers.

Ports
-----

The job, output and dictionary ports are those of :doc:`microarchitecture`,
with the output two bytes wide.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``eng_clk``
     - in
     - 1
     - engine clock
   * - ``eng_rst``
     - in
     - 1
     - reset, active high and released on ``eng_clk``
   * - ``job_idle``
     - out
     - 1
     - the engine takes ``job_start`` in this cycle
   * - ``out_data``
     - out
     - 16
     - bits 7 to 0 the earlier command byte, bits 15 to 8 the next one
   * - ``out_two``
     - out
     - 1
     - bits 15 to 8 hold a byte, low only on the ``out_last`` transfer of a
       frame of odd length
   * - ``stat_jobs``
     - out
     - 32
     - ``ENG_JOBS``, jobs closed
   * - ``stat_bytes``
     - out
     - 32
     - ``ENG_BYTES``, job bytes taken
   * - ``stat_stall_verify``, ``stat_stall_input``, ``stat_stall_output``,
       ``stat_stall_job``
     - out
     - 32 each
     - ``ENG_STALL_*``, see Counters

The parameter ``LAZY_DEPTH`` (1 or 2) sets the lazy depth *D*.

Jobs and frames
---------------

``job_idle`` rises once the job's end command is in the frame buffer, while
the job's frames may still wait to be taken. The next job then runs while
those frames drain. An engine holds at most two jobs: when a second job
ends while the older one still has a frame in the buffer, ``job_idle``
stays low until the older job's last frame has been taken. Frames leave in
job order, and the frame with ``out_job_last`` is the last of its job.

The frame buffer holds the frames of both jobs. Every frame starts on a
word, so the writer skips a byte after a frame of odd length, and the
reader moves one word a cycle into a four-entry output queue. With
``out_ready`` held high a frame of *n* bytes leaves in ⌈*n* / 2⌉ cycles.
The writer takes one command byte a cycle and waits while the buffer holds
more than 2,040 bytes or three frames are closed and unread.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Input
     - Two-entry queue behind ``in_ready``. A step takes one byte into a
       36-byte lookahead register. The byte is written into the window on
       port a as soon as it heads the queue.
   * - S1 to S3
     - Position *p* enters on the step that takes byte *p* + 27, with bytes
       *p* to *p* + 7. Three 16 × 16 products per hash, then the window
       hash and the folded dictionary hash.
   * - S3 to S4
     - Head-table read before write on one port of the bank chosen by the
       hash, index read. A position the cursor has passed sends no verify
       request.
   * - S5
     - Epoch and distance checks, verify request with bytes *p* − 4 to
       *p* + 27 from the lookahead, window read of the four words from the
       candidate's first byte on port b.
   * - S6 to S8
     - Read data registered, the candidate's bytes 0 to 6 compared (byte 7
       as well when the candidate starts on a word), the position record
       (byte, candidate distance, verified length, request flag) queued.
   * - Resolver
     - Takes position *r* + 4 and its verify result, keeps the best
       dictionary option for starts *r* to *r* + 4, hands out position *r*
       into an eight-entry record queue.
   * - Decision
     - A staging register and *D* + 1 slots for positions *c* to *c* + *D*,
       a record scored as it enters the slots. Extends open window lengths
       seven bytes a read, compares the options, decides and pushes a
       command token.
   * - Framer
     - Eight-entry token queue, frame buffer written a byte per cycle, run
       headers patched when a run closes, a four-entry descriptor queue, reader
       with a four-entry output queue.

A position costs one step of the front. A window length the front left open
costs the decision a launch, a cycle to set up the addresses, one read per
seven bytes and three cycles from the last read to the length, after which
the option is scored in the next cycle. The decision issues at most two
reads ahead of the last length it has seen, so an extension holds the
window for one cycle per read and a cycle more at most.

Positions a copy covers
-----------------------

A copy moves the cursor past positions whose records are already in the
engine. They leave without costing the decision a cycle each.

* At S4 a position the cursor has passed sends no verify request. Its
  record is still queued, with the request flag low.
* At the head of the position queue the resolver drops the passed
  positions in one cycle: all queued positions once the newest one is
  passed, and otherwise as many as the cursor is ahead of the head. A
  result is matched to its position by the low 8 bits of ``vr_pos``, and a
  result for a position the cursor has passed is thrown away at the head of
  the result queue.
* At the head of the record queue a passed record is dropped, and every
  queued record with it once the newest queued record is passed.

Positions near the cursor differ by less than 128, so 8 bits compare them.
These checks use the cursor of the cycle before, which only finds a passed
position a cycle later. The decision pulls the passed records that are
already in its staging register and slots one a cycle.

Hazards and bypasses
--------------------

The head-table bank reads the old entry on the port that writes the new
one, so a position sees the write of the position before it without a
bypass. The index entry is held when the front stalls in the cycle after
the read, because the dictionary drives it for one cycle only.

The entering position may be at most 64 past the cursor. Byte *p* + 27 is in
when position *p* enters, and the next byte is written before its step, so
the window holds bytes up to 92 past the cursor and its oldest byte is
8,099 behind it, beyond the longest distance of 8,096. The address of the
next byte holds a byte 8,192 back, which no read needs.

Word *w* of the window is in lane *w* mod 4, so a read of four words on
one port brings any seven bytes in a row, and eight from a word start. Port
a writes the next byte while the front runs, and port b reads the
candidate's first bytes. An extension takes both ports, the current bytes
on port a and the candidate's on port b, and the front waits while it reads.
Every byte below the step count is in the window. That count is registered
and gates the extension's reads.

A verify request is held until the dictionary takes it. At most 32 results
are outstanding or queued, which the 33-entry result queue can take without
holding one back. A job closes only when every result has returned and no
request is offered, so no result reaches the next job.

The position queue has 33 entries and the front stops at 27 queued. After
a copy the cursor runs ahead of the records still queued, so the lead limit
alone does not bound the queue. Position *p* is queued once byte *p* + 32
is in. With the decision waiting on slot *D* at cursor *c*, the resolver
has taken positions up to *c* + *D* + 6 at least, and the position queue
holds up to 31 more, so the front reaches byte *c* + *D* + 69. An extension
of slot *D* needs byte *c* + *D* + 63, so it never waits on a full queue.
The limit cannot be lowered for this reason, and the queue also covers the
verify latency of the shared dictionary.

Front stalls
------------

The front steps in a cycle when all of these hold:

* the job runs and the front has not reached *N* + *D* + 37 steps past the
  end,
* a byte or the end token is in the input queue, or the end has been seen,
* the entering position is at most 64 past the cursor,
* the position queue holds at most 27 records,
* no extension reads the window,
* no verify request waits for ``vq_ready``.

All but the last are registered. The last depends on ``vq_ready`` in the
same cycle.

Reset
-----

``eng_rst`` is registered once inside the engine, in separate registers for
the job control, the framer, the counters and the two halves of the job
clear, kept apart in synthesis. The job clear is registered as well, so
``job_start`` reaches only the control registers, and no reset term enters
a ready path. The ports close from the second cycle of ``eng_rst`` and stay
closed in the cycle after it falls (``engine-test`` checks ``in_ready``,
``out_valid``, ``job_idle`` and ``vq_valid`` in those cycles).

Head-table clear
----------------

Epoch 0 marks an empty entry and jobs use epochs 1 to 31. After a reset,
and when the job with epoch 31 closes, both ports of both banks write zero
to 4 entries a cycle, 512 cycles in all, and ``job_idle`` stays low.

Counters
--------

Each cycle counts towards at most one stall counter, in this order.

.. list-table::
   :header-rows: 1

   * - Counter
     - Cycles counted
   * - ``stat_stall_job``
     - head-table clear, the close of a job, the cycles after the cursor
       reaches the end, and cycles in which the decision waits for a record
       while the position queue is empty for no other reason (pipeline fill
       and drain)
   * - ``stat_stall_output``
     - a decision is ready but the token queue is full
   * - ``stat_stall_verify``
     - the decision waits for a record and the resolver waits for a verify
       result, or the queue is empty while a request waits for ``vq_ready``
   * - ``stat_stall_input``
     - the decision waits for a record, the queue is empty and the input
       queue is empty before the end

Cycles in which the decision extends a window length or pulls a passed
record are not counted.

Rate
----

Four ports deliver 481 MB/s of job bytes (:doc:`specification`), 60.1 MB/s
for each of eight engines. An engine costs *s* cycles per job byte and *F*
cycles per job, so a job of *N* bytes runs for *F* + *s* · *N* cycles and the
engine takes 90 / (*s* + *F* / *N*) MB/s at 90 MHz. The engine must cost at
most 1.25 cycles per byte over a whole job, 72 MB/s or 1.2 times the load.

A job of no bytes costs 60 cycles from ``job_start`` to ``job_idle``: three
to open the job and clear the front, *D* + 37 steps of the front past the
end, the decision's last records and the eight-byte end command. Each
thirty-first job adds the 512-cycle head-table clear, 16.5 cycles a job on
average, so *F* is about 77 cycles (76.5 at *D* = 1 and 77.5 at *D* = 2 on
62 empty jobs, ``engine-test``). The frame drain is not part of *F*, because
the next job starts while the frames leave.

*s* is one step of the front per byte plus the cycles in which the front
waits. On incompressible input the front waits only for the dictionary, and
*s* is 1.01. On web content the front waits while an extension reads the
window and while the position queue is full, because the decision is then
behind. The decision spends a cycle on each literal and each decided copy,
about six cycles on each window length it extends, and a cycle on each
passed record still in its staging register and slots.

Measured cost
-------------

Eight engines sharing the dictionary (``dict_top`` with ``ENGINES`` = 8 and
the test image of ``corpus-image``), every fourth response of the
evaluation corpus and every fourth incompressible file, all eight engines
busy, input and output never held back (``engine-rate``, which also checks
every frame against the model). A job's cost runs from ``job_start`` to the
cycle ``job_idle`` rises again. The stall columns give the cycles per byte
in which the front did not step, by cause: ``start`` the job's start and
close and the head-table clear, ``drain`` the front's fill and its steps
past the end, ``window`` an extension reading the window, ``queue`` a full
position queue, ``verify`` a request held by the dictionary.

.. list-table:: Cycles per byte, *D* = 1
   :header-rows: 1

   * - Input
     - Size
     - Bytes
     - Cost
     - start
     - drain
     - window
     - queue
     - verify
   * - evaluation mix
     - under 1 KB
     - 45,044
     - 1.360
     - 0.097
     - 0.055
     - 0.052
     - 0.037
     - 0.053
   * - evaluation mix
     - 1 to 4 KB
     - 229,823
     - 1.229
     - 0.015
     - 0.016
     - 0.080
     - 0.053
     - 0.047
   * - evaluation mix
     - 4 to 64 KB
     - 1,574,321
     - 1.223
     - 0.001
     - 0.001
     - 0.102
     - 0.074
     - 0.042
   * - evaluation mix
     - over 64 KB
     - 861,842
     - 1.267
     - 0.000
     - 0.000
     - 0.128
     - 0.114
     - 0.025
   * - evaluation mix
     - all
     - 2,711,030
     - 1.240
     - 0.003
     - 0.003
     - 0.108
     - 0.085
     - 0.037
   * - markup
     - all
     - 897,678
     - 1.211
     - 0.002
     - 0.003
     - 0.090
     - 0.054
     - 0.059
   * - scripts
     - all
     - 540,645
     - 1.214
     - 0.003
     - 0.004
     - 0.091
     - 0.081
     - 0.032
   * - style sheets
     - all
     - 221,743
     - 1.287
     - 0.003
     - 0.007
     - 0.106
     - 0.141
     - 0.024
   * - JSON
     - all
     - 1,050,964
     - 1.268
     - 0.005
     - 0.002
     - 0.131
     - 0.103
     - 0.024
   * - incompressible
     - all
     - 349,061
     - 1.009
     - 0.002
     - 0.001
     - 0.000
     - 0.001
     - 0.005

.. list-table:: Cycles per byte, *D* = 2
   :header-rows: 1

   * - Input
     - Size
     - Bytes
     - Cost
     - start
     - drain
     - window
     - queue
     - verify
   * - evaluation mix
     - under 1 KB
     - 45,044
     - 1.397
     - 0.095
     - 0.060
     - 0.057
     - 0.069
     - 0.048
   * - evaluation mix
     - 1 to 4 KB
     - 229,823
     - 1.293
     - 0.015
     - 0.017
     - 0.091
     - 0.107
     - 0.044
   * - evaluation mix
     - 4 to 64 KB
     - 1,574,321
     - 1.306
     - 0.001
     - 0.002
     - 0.118
     - 0.146
     - 0.038
   * - evaluation mix
     - over 64 KB
     - 861,842
     - 1.386
     - 0.000
     - 0.000
     - 0.152
     - 0.211
     - 0.022
   * - evaluation mix
     - all
     - 2,711,030
     - 1.332
     - 0.003
     - 0.003
     - 0.125
     - 0.162
     - 0.034
   * - markup
     - all
     - 897,678
     - 1.284
     - 0.002
     - 0.003
     - 0.102
     - 0.118
     - 0.055
   * - scripts
     - all
     - 540,645
     - 1.298
     - 0.003
     - 0.004
     - 0.108
     - 0.150
     - 0.029
   * - style sheets
     - all
     - 221,743
     - 1.393
     - 0.003
     - 0.007
     - 0.125
     - 0.229
     - 0.022
   * - JSON
     - all
     - 1,050,964
     - 1.380
     - 0.005
     - 0.002
     - 0.154
     - 0.194
     - 0.022
   * - incompressible
     - all
     - 349,061
     - 1.009
     - 0.002
     - 0.001
     - 0.000
     - 0.001
     - 0.005

The incompressible corpus holds two files under 1 KB of 5 bytes together,
left out of the tables. At *D* = 1 the evaluation mix, markup, scripts and
incompressible input meet 1.25 cycles per byte, and style sheets (1.287)
and JSON (1.268) miss it. At *D* = 2 only incompressible input meets it.
Where it is missed the decision is the limit, which the ``queue`` column
shows: style sheets and JSON have the most window lengths to extend, and
the deeper lazy decision extends up to three slots for each decision. At
the worst figure, 1.393 cycles per byte, an engine takes 64.6 MB/s, 1.07
times its share of the load.

The same engines before the window, the record queue and the drops above
(the two-byte output and job overlap already in) cost 1.440 cycles per byte
on every eighth evaluation response at *D* = 1 (the ``engine-rate`` program
with ``--every 8``), with 0.210 for window reads and 0.163 for the front
waiting on its lane buffers.

A lane that handed its next job to a second engine while the first still
works would overlap *F* with the other engine's work, at most 77 cycles a
job or 0.075 cycles per byte on a 1 KB job and 0.02 on a 4 KB job, and it
would let the engines share out content that costs more than the mean.
Over the whole evaluation mix that brings the demand to the mean engine
cost, 1.240 and 1.332 cycles per byte, rather than the cost of the worst
content.

With the dictionary results 8 cycles after each request, never held back,
one engine on the inputs of the model's unit tests costs (``engine-test``,
eight 1 KB jobs or two 16 KB jobs back to back):

.. list-table::
   :header-rows: 1

   * - Input
     - 1 KB, *D* = 1
     - 16 KB, *D* = 1
     - 1 KB, *D* = 2
     - 16 KB, *D* = 2
   * - markup
     - 1.333
     - 1.413
     - 1.411
     - 1.538
   * - repetitive
     - 1.204
     - 1.146
     - 1.284
     - 1.234
   * - random
     - 1.064
     - 1.005
     - 1.065
     - 1.005
   * - hex pairs
     - 1.212
     - 1.043
     - 1.321
     - 1.217
   * - far tokens
     - 1.065
     - 1.008
     - 1.066
     - 1.008
   * - all ten
     - 1.134
     -
     - 1.206
     -

Implementation
--------------

Out of context, placed and routed at 120 MHz (``engine-ooc``), synthesis
with ``-nowidelut -cmp2softlogic``. LUT4 equivalents count a CCU2C as two
and a TRELLIS_DPR16X4 as four.

.. list-table::
   :header-rows: 1

   * - Figure
     - *D* = 1
     - *D* = 2
     - Budget
   * - LUT4 equivalents (synthesis)
     - 3,154
     - 3,218
     - 3,000, and a tenth more for *D* = 2
   * - logic cells (TRELLIS_COMB, placed)
     - 3,574
     - 3,642
     -
   * - block RAMs
     - 7
     - 7
     - 7
   * - multipliers
     - 6
     - 6
     - 10
   * - ``eng_clk``, seed 1
     - 124.77 MHz
     - 118.09 MHz
     - 120 MHz
   * - ``eng_clk``, seed 2
     - 126.14 MHz
     - 124.32 MHz
     - 120 MHz
   * - ``eng_clk``, seed 3
     - 118.65 MHz
     - 127.34 MHz
     - 120 MHz
   * - ``eng_clk``, seed 4
     - 121.58 MHz
     - 124.53 MHz
     - 120 MHz

Six of the eight runs meet 120 MHz, and ``engine-ooc`` fails on seed 3 at
*D* = 1 and seed 1 at *D* = 2. In both the worst path runs from the record
queue's read address through its LUT RAM and the passed-record check back
to the read address. The LUT figure is 5% over its budget, mostly for the
record queue, the tags and the eight-byte compares. Registering the
resolver's output and the head of the record queue shortens the record
queue's paths but costs 1.303 cycles per byte on every eighth evaluation
response at *D* = 1 against 1.215 without (same program), so it is not
used.
