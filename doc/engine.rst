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
head table (two 1024 × 18 banks) and the output frame buffer (1024
two-byte words written a byte at a time), seven block RAMs in all, and six
MULT18X18D for the two hashes. The queues between the stages are LUT RAM
or registers.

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

The parameter ``LAZY_DEPTH`` (1 or 2) sets the lazy depth *D*. The card
is built at *D* = 2.

At *D* = 2 the third position, *c* + 2, is the record in the decision's
staging register, and only its dictionary option is weighed, so it needs
no window length and no slot of its own. The decision waits for it before
a copy, unless slot 1 already beats slot 0, and its score less one is
registered as it loads.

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
reader moves one word a cycle into the output register. With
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
       *p* to *p* + 7. Three 16 × 16 products per hash, then the hash. The
       dictionary hash of the folded bytes is taken from the entering
       position and is ready at S2, where the index copy is read. The
       window hash is taken from S1 and is ready at S3.
   * - S3 to S4
     - Head-table read before write on one port of the bank chosen by the
       hash, index entry registered. A position the cursor has passed sends
       no verify request.
   * - S5
     - Epoch and distance checks, verify request with bytes *p* − 4 to
       *p* + 27 from the lookahead, window read of the four words from the
       candidate's first byte on port b.
   * - S6 to S8
     - Read data turned to the order of the stream and registered, the
       candidate's bytes 0 to 6 compared (byte 7 as well when the
       candidate starts on a word) with the current bytes, which S7 takes
       from the lookahead, the position record (byte, candidate distance,
       verified length, request flag) queued.
   * - Resolver
     - Takes position *r* + 4 and its verify result, keeps the best
       dictionary option for starts *r* to *r* + 4 (the cover in registers,
       the word in a ring of eight LUT RAM entries), hands out position *r*
       into the record queue.
   * - Decision
     - Two slots for positions *c* and *c* + 1, a record scored as it
       enters them, and a staging register in front, which holds *c* + 2.
       Extends the open window lengths of the slots seven bytes a read,
       compares the options, decides and pushes a command token.
   * - Framer
     - Token queue, frame buffer written a byte per cycle, run headers
       patched when a run closes, descriptor queue, reader into the output
       register.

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
  passed, and otherwise as many as the cursor is ahead of the head. The
  results of dropped positions are thrown away as they reach the head of
  the result queue (see Verify results).
* At the head of the record queue a passed record is dropped, and every
  queued record with it once the newest queued record is passed.

Positions near the cursor differ by less than 128, so 8 bits compare them.
These checks use the cursor of the cycle before, which only finds a passed
position a cycle later. The decision pulls the passed records that are
already in its staging register and slots one a cycle.

Verify results
--------------

A verify request takes the next of 64 ring tags as its position enters S5,
and the position carries the tag through S6 to S8 into the position queue.
A position without a request carries the tag that the next request will
take. The dictionary returns each engine's results in request order
(:doc:`dictionary`), so the result at the head of the result queue holds
the tag that counts the results taken so far (``retired`` in the resolver).
No tag travels to the dictionary and back, and ``vr_pos`` is read only by a
simulation check.

The ring holds a request from the cycle the dictionary takes it until its
result leaves the result queue. ``vq_valid`` stays low while the ring holds
32, so at most 32 requests are outstanding or queued however long the round
trip is, and the 33-entry result queue never fills. The tag of the head
position, and the tag after the newest queued position, therefore lie 0 to
32 tags ahead of ``retired``. The ring has 64 tags for its 32 requests,
because a head position without a request can follow 32 passed results, and
with 32 tags it would hold the tag of the oldest of them.

.. list-table::
   :header-rows: 1

   * - Position queue
     - Result at the head of the result queue
   * - head not passed, tag equal to ``retired``, request flag high
     - the head position's result, taken with it
   * - head tag equal to ``retired``, request flag low
     - a later position's result, which waits
   * - head tag not equal to ``retired``
     - passed, thrown away
   * - head passed, request flag high
     - passed, thrown away
   * - every queued position passed, or the queue empty: the tag after the
       newest queued position equal to ``retired``
     - a result for a position not yet queued, which waits
   * - every queued position passed, or the queue empty: that tag not equal
     - passed, thrown away
   * - head reloading: the reload tag equal to ``retired``
     - a result for the loaded position or a later one, which waits
   * - head reloading: the reload tag not equal
     - passed, thrown away

Every rule throws away only results whose tag lies before the tag of the
first position still needed, because ``retired`` never passes that tag.
Every compare is registered, from the tags that the heads will hold in the
next cycle and from the next value of ``retired``. The tag of a head that
reloads after a drop is not known a cycle ahead, so the reload tag is a
bound at or before it: after a drop of every queued position, or into an
empty queue, the tag after the newest queued position, after a take the
tag after the position taken, and after a partial drop the tag of the entry
behind the dropped head, or the tag after that entry when it is dropped as
well. A result is matched exactly however late it returns. A round trip
longer than 32 cycles only slows the front, which waits while the ring is
full.

With the reload bound a passed result can still wait a cycle or two longer
than with the 10-bit check, when a drop leaves it behind a later dropped
position. ``make engine-rate`` gives these costs in cycles per byte before
the ring (7017f5f) and with it (c495d29), on the same inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - *D* = 1, 7017f5f
     - *D* = 1, ring
     - *D* = 2, 7017f5f
     - *D* = 2, ring
   * - evaluation mix
     - 1.240
     - 1.241
     - 1.240
     - 1.241
   * - evaluation mix under 1 KB
     - 1.356
     - 1.357
     - 1.357
     - 1.357
   * - markup
     - 1.210
     - 1.211
     - 1.210
     - 1.211
   * - scripts
     - 1.214
     - 1.216
     - 1.214
     - 1.215
   * - style sheets
     - 1.287
     - 1.289
     - 1.288
     - 1.290
   * - JSON
     - 1.270
     - 1.271
     - 1.270
     - 1.272
   * - incompressible
     - 1.008
     - 1.008
     - 1.008
     - 1.008

The engine bench's rate inputs (``engine-test``) cost 232,143 and 232,139
cycles at depths 1 and 2 with the ring, against 232,142 and 232,138 before.

Comparing the loaded tag as it left the LUT RAM found passed results a
cycle sooner, but its path through the take into the ring's fill count
missed 120 MHz on six of the eight ``engine-ooc`` runs (109.51 to 125.39
MHz at 99a92b7). On every sixteenth response of the evaluation mix at
*D* = 1 (the ``engine-rate`` program with ``--every 16``, scratch runs not
committed) the engine cost 1.201 cycles per byte before the ring, 1.204
with only the head and queue compares (81d7a81), 1.201 with the unregistered
compare and 1.202 with the reload bound.

Four simulation assertions check the ring in every testbench that contains
the engine: each request takes the tag that counts the requests before it,
each result returns the ``vq_pos`` kept under the tag that is due, the tags
at the heads lie at most 32 ahead of ``retired``, and the reload tag lies at
or before the loaded one. The engine bench
returns the results of four named jobs 500 and 2,000 cycles after their
requests. In two of them a dictionary word is followed by 600 to 900 random
bytes, repeated, so a copy runs past the word's position while its result
is out. The engine that found a passed result by 10 bits of its position
(7017f5f) stops on the 2,000-cycle jobs of seeds 1 to 4 and passes the
500-cycle ones. ``engine-test`` also runs the bench with every 64th result
swapped with the one before, and the order assertion must stop it.

Hazards and bypasses
--------------------

The head-table bank reads the old entry on the port that writes the new
one, so a position sees the write of the position before it without a
bypass. The index entry is held when the front stalls in the cycle after
the read, because the dictionary drives it for one cycle only.

The output of the index copy's block RAM comes 4.1 to 4.3 ns after the
clock (``make release-pnr`` at fd41dca), and the copy may be placed away
from the engine. It therefore reaches registers only, the S4 entry through
one LUT that chooses the held entry, and the held entry directly. The
entry check, the request and the next state of ``vq_valid`` start from the
S4 register. To have the entry registered by S4, the index is read for the
position entering S3, and the dictionary hash starts from the entering
position, a stage ahead of the window hash. The folded first byte of that
position has a register of its own, loaded as the byte moves into place,
so that the fold does not lie before the multipliers.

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

One byte rotator turns the data of port b as it is registered. For the
front it turns the candidate's bytes to the order of the stream, and for an
extension to the addresses of the current bytes. Its turn is registered
with the read address, from the extension's distance while the extension
owns the window and from the candidate's address otherwise.

A verify request is held until the dictionary takes it. A job closes only
when every result has returned and no request is offered, so no result
reaches the next job.

The position queue has 33 entries and the front stops at 27 queued. After
a copy the cursor runs ahead of the records still queued, so the lead limit
alone does not bound the queue. Position *p* is queued once byte *p* + 32
is in. With the decision extending slot 1 at cursor *c*, the resolver has
taken positions up to *c* + 7 at least, and the position queue holds up to
31 more, so the front reaches byte *c* + 70. The extension needs byte
*c* + 64, so it never waits on a full queue.
The limit cannot be lowered for this reason.

Queues
------

.. list-table::
   :header-rows: 1

   * - Queue
     - Entries
     - Bits
     - Storage
   * - position
     - 33
     - 43
     - tags and request flag in LUT RAM, the other 28 bits in a LUT RAM of
       their own, head register
   * - result
     - 33
     - 30
     - LUT RAM, head register
   * - record
     - 8
     - 63
     - LUT RAM read directly, the tags in a LUT RAM of their own and the
       head's tag in a register
   * - token
     - 9
     - 26
     - LUT RAM written ahead, head register
   * - frame descriptor
     - 4
     - 12
     - LUT RAM read directly
   * - output
     - 2
     - 31
     - the frame buffer's read port and the output register

The position and result queues are sized by the dictionary's round trip. A
verify result returns at least 22 cycles after its request, and up to 42
cycles were measured with eight engines (:doc:`dictionary`). The front asks
for at most one verify a step, so 32 results outstanding or queued keep it
at one position a cycle through a round trip of 32 cycles, while 16 would
stop it on every run of index hits longer than 16. A position is queued 3
cycles after its request and waits at least 19 cycles at the head for its
result, so the position queue must hold at least that many positions to
keep the resolver busy. The limit of 27 set by the extension above covers
this too.

The resolver checks only the two tags and the request flag at the head of
the position queue. The other 28 bits go only into its registers, so they are
kept in a memory of their own whose read register is the head. That memory
was a block RAM (512 × 36) marked ``no_rw_check``, which saved 14 of the 20
LUT RAM cells, but the engine's netlist then failed its unit testbench at
gate level (wrong frames from cycle 677 of seed 1), while the same netlist
with that memory in LUT RAM passed with every frame equal to the model. It
is LUT RAM since commit b1aec05.
The result queue stays in LUT RAM. The resolver's checks (passed position,
equal ring tags) are registered from the tags the heads will hold in the
next cycle, from the cursor that becomes the late cursor and from the next
``retired``, so no subtraction lies between a head register and a take
(the bound used while the head reloads is described under Verify results).

The record queue is read directly, so a record reaches the decision's
staging register in the cycle after it is pushed. The check for a passed
record uses the head's tag from a register. The tags are kept only in a
LUT RAM of their own, which is read one entry ahead and loads the register
when the head leaves, and the tag pushed in the same cycle loads it when no other record
is queued. The check therefore does not reach back through the LUT RAM to
the read address. The drop of every queued record moves the read address to
the write address.

Each frame starts on the word after the frame before it, which is where the
reader stops, so a descriptor holds only the length and the last-frame
flag. The reader moves a word a cycle into the output register, and while
that register is full the buffer's read port holds the next word. Reads
depend on ``out_ready`` in the same cycle. A simulation assertion checks
that every frame starts where the one before ended.

The writer's decisions (room in the buffer, a run header to patch, a
descriptor to push) take no carry chain. The write pointer, the rounded-up
word, the run header's address and the frame fill are each picked among
sums formed from registers, and the buffer fill is the pointer less a
register of the words read. The descriptor count is kept in the framer, so
the full flag comes from it without an adder. For each of the four token
kinds the room, patch and descriptor checks are registered a cycle ahead
from the next state, and the decision and the token queue's pop select the
head's kind through one multiplexer. A simulation assertion compares the
registered flags with the present state in every cycle of ``engine-test``.

Outputs
-------

Every output of the engine is driven by a flip-flop. ``job_idle``,
``in_ready``, ``idx_rd``, ``vq_valid`` and ``vq_after`` are registered
from the next state of the logic that forms them, so they have the cycle
behaviour of the expressions they stand for, and a simulation assertion
compares each with its expression in every cycle of ``engine-test``. Two
more assertions check that the index was read at the dictionary hash of
each position that enters S3, computed again from its bytes, and that the
registered folded byte is the fold of the entering position's first byte.
The other ``vq_*`` outputs come from the S5 register and the lookahead,
``idx_addr`` from the hash register, ``out_*`` from the output register and
the counters from their own registers. ``engine-ooc`` fails unless every
output bit of the synthesized netlist is driven by a flip-flop. The inputs
``vq_ready`` and ``out_ready`` reach registers and block RAM enables
through a few LUTs.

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

``eng_rst`` is registered inside the engine, and so is the job clear
(``eng_rst`` or a job start), so ``job_start`` reaches only the control
registers and no reset term enters a ready path. The ports close from the
second cycle of ``eng_rst`` and stay closed in the cycle after it falls
(``engine-test`` checks ``in_ready``, ``out_valid``, ``job_idle`` and
``vq_valid`` in those cycles).

Every group of flip-flops takes its reset or clear from a register copy of
its own, kept apart in synthesis, so that the placer can put each copy
beside its group and no single net spans the engine. The step enable of the
front is split the same way. Each group has its own register of the
registered step conditions and one gate that adds the late terms (a byte in
the input queue, no extension, no verify request waiting).

.. list-table::
   :header-rows: 1

   * - Copies
     - Flip-flops served by each, *D* = 1
   * - ``reset_control``
     - job control
   * - ``reset_framer``, ``reset_frames``, ``reset_reader``
     - the framer's writer (86), its descriptor queue and count, its
       reader (25)
   * - ``reset_tokens``
     - token queue
   * - ``reset_counters``, three
     - two counters (64)
   * - ``clear_front``
     - input queue, step count, S6 to S8 and the front's flags (66)
   * - ``front_open``
     - step count, input queue, S6 and the head-table access
   * - ``clear_lookahead`` and ``open_lookahead``, six each
     - six bytes of the lookahead (48, or 49 with the folded first byte)
   * - ``clear_stages`` and ``open_stages``, four each
     - S1, S2 with S3 and the held index entry, S4, S5 (23 to 65)
   * - ``open_window_hash``, ``open_dict_hash``
     - the registers of one hash (59 and 61)
   * - ``clear_positions``, ``clear_results``, ``clear_records``,
       ``clear_resolver``
     - one queue or the resolver (14 to 37)
   * - ``clear_decision``
     - the decision's control (55)
   * - ``clear_slots``, one per slot
     - one slot of the decision (75 to 84)

The resolver's four recent positions have no clear, because four steps fill
them before it hands out a record. ``engine-fanout`` checks the synthesized
netlist at both depths: no net but ``eng_clk`` may drive more than 192
clock enables and resets, and no flip-flop more than 96. The widest nets
left are two enables formed in logic, the resolver's take (175 flip-flops,
its recent positions and starts) and the decision's shift of the slots (109
at both depths, ``make engine-fanout`` at c68b35e).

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

Every counter sits towards the statistics unit, so its enable is a
register: the stall choice, the byte step (``stat_bytes``) and the job
close (``stat_jobs``) are registered in the engine and counted a cycle
later, and a counter reset clears the registered enable too. Before
this, on seeds 3 and 4 of the routed image of a941cdd, the gate that
formed the byte step's enable was shared with the engine's own step logic
and placed beside the 32 counter bits, so the worst ``eng_clk`` path went
from the verify handshake out to the counters and back into the engine
(12.7 and 13.3 ns against 11.11 ns, ``runs/pnr-full.md``).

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
position queue, ``verify`` a request held by the dictionary. The program's
``lead`` and ``input`` columns are zero in every row and are left out.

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
     - 1.356
     - 0.097
     - 0.057
     - 0.052
     - 0.042
     - 0.041
   * - evaluation mix
     - 1 to 4 KB
     - 229,823
     - 1.228
     - 0.015
     - 0.016
     - 0.080
     - 0.060
     - 0.038
   * - evaluation mix
     - 4 to 64 KB
     - 1,574,321
     - 1.222
     - 0.001
     - 0.001
     - 0.102
     - 0.082
     - 0.035
   * - evaluation mix
     - over 64 KB
     - 861,842
     - 1.269
     - 0.000
     - 0.000
     - 0.128
     - 0.121
     - 0.020
   * - evaluation mix
     - all
     - 2,711,030
     - 1.240
     - 0.003
     - 0.003
     - 0.108
     - 0.092
     - 0.030
   * - markup
     - all
     - 897,678
     - 1.210
     - 0.002
     - 0.003
     - 0.090
     - 0.063
     - 0.048
   * - scripts
     - all
     - 540,645
     - 1.214
     - 0.003
     - 0.004
     - 0.091
     - 0.086
     - 0.027
   * - style sheets
     - all
     - 221,743
     - 1.287
     - 0.003
     - 0.007
     - 0.106
     - 0.145
     - 0.020
   * - JSON
     - all
     - 1,050,964
     - 1.270
     - 0.005
     - 0.002
     - 0.131
     - 0.109
     - 0.019
   * - incompressible
     - all
     - 349,061
     - 1.008
     - 0.002
     - 0.001
     - 0.000
     - 0.001
     - 0.004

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
     - 1.357
     - 0.097
     - 0.056
     - 0.052
     - 0.041
     - 0.042
   * - evaluation mix
     - 1 to 4 KB
     - 229,823
     - 1.228
     - 0.015
     - 0.016
     - 0.080
     - 0.060
     - 0.038
   * - evaluation mix
     - 4 to 64 KB
     - 1,574,321
     - 1.222
     - 0.001
     - 0.001
     - 0.102
     - 0.082
     - 0.035
   * - evaluation mix
     - over 64 KB
     - 861,842
     - 1.269
     - 0.000
     - 0.000
     - 0.128
     - 0.121
     - 0.020
   * - evaluation mix
     - all
     - 2,711,030
     - 1.240
     - 0.003
     - 0.003
     - 0.108
     - 0.092
     - 0.030
   * - markup
     - all
     - 897,678
     - 1.210
     - 0.002
     - 0.003
     - 0.090
     - 0.063
     - 0.048
   * - scripts
     - all
     - 540,645
     - 1.214
     - 0.003
     - 0.004
     - 0.091
     - 0.086
     - 0.027
   * - style sheets
     - all
     - 221,743
     - 1.288
     - 0.003
     - 0.007
     - 0.107
     - 0.145
     - 0.020
   * - JSON
     - all
     - 1,050,964
     - 1.270
     - 0.005
     - 0.002
     - 0.131
     - 0.109
     - 0.019
   * - incompressible
     - all
     - 349,061
     - 1.008
     - 0.002
     - 0.001
     - 0.000
     - 0.001
     - 0.004

The tables are from ``make release`` at c4a3e51. The incompressible corpus
holds two files under 1 KB of 5 bytes together, left out of the tables. At
both depths the evaluation mix (1.240), markup, scripts and incompressible
input meet 1.25 cycles per byte, and style sheets (1.287 and 1.288) and
JSON (1.270) miss it. Where it is missed the decision is the limit, which
the ``queue`` column shows: style sheets and JSON have the most window
lengths to extend. At the worst figure, 1.288 cycles per byte, an engine
takes 69.9 MB/s, 1.16 times its share of the load. The depth-2 rule before
release 1.1, which found the window length at *c* + 2 before each copy,
cost 1.334 on the mix and 1.394 on style sheets (a6f3a01,
``runs/depth2.md``).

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
cost, 1.240 cycles per byte at either depth, rather than the cost of the
worst content.

With the dictionary results 8 cycles after each request, never held back,
one engine on the inputs of the model's unit tests costs (``engine-test``
in the CI run of c4a3e51, eight 1 KB jobs or two 16 KB jobs back to back):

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
     - 1.333
     - 1.412
   * - repetitive
     - 1.204
     - 1.146
     - 1.204
     - 1.146
   * - random
     - 1.064
     - 1.005
     - 1.064
     - 1.005
   * - hex pairs
     - 1.212
     - 1.043
     - 1.212
     - 1.043
   * - far tokens
     - 1.065
     - 1.008
     - 1.065
     - 1.008
   * - all ten
     - 1.134
     -
     - 1.133
     -

Inputs without a bar
~~~~~~~~~~~~~~~~~~~~

Line rate cannot hold on every input, so ``engine-rate`` also measures two
kinds of input for their floor and holds them to no bar. In the first,
every position but the last three of a job selects an index entry that
holds a word and whose check bits equal those of the hash, so the engine
sends a verify request at nearly every position. ``tests/cases/index_hits.cpp``
builds it from the installed image's index by a search over the next byte
that steps back where no byte passes (64 jobs of 8,192 bytes). The second
is a stream of short jobs cut from the evaluation responses, 2,048 of each
size. A job of 18 bytes is the largest that a minimum-size input frame
carries, because its 20-byte job header and 8-byte descriptor fill the rest
of the 46-byte payload.

.. list-table:: Floors, *D* = 2, eight engines on the dictionary
   :header-rows: 1

   * - Input
     - Cycles a byte
     - Cycles a job
     - Eight engines
     - A quarter of it (one port)
   * - index hits
     - 2.398 (verify 1.387)
     - 19,645
     - 299.3 MB/s
     - 74.8 MB/s
   * - jobs of 1 byte
     - 79.0
     - 79.0
     - 9.11 million jobs/s
     - 2.28 million jobs/s
   * - jobs of 18 bytes
     - 6.319
     - 113.7
     - 6.32 million jobs/s
     - 1.58 million jobs/s
   * - jobs of 64 bytes
     - 2.602
     - 166.5
     - 4.31 million jobs/s
     - 1.08 million jobs/s
   * - jobs of 256 bytes
     - 1.490
     - 381.4
     - 1.88 million jobs/s
     - 470,000 jobs/s

The figures are from ``make engine-rate`` at 277df59, and depth 1 gives
the same to within 0.3 cycles a job. On index hits each verifier takes one
candidate a cycle from its pair of engines, so an engine steps at most every
other cycle, and the slice arbitration costs another 0.4 cycles a byte. The
eight engines then take 299 MB/s, 62% of the 481 MB/s that four ports
deliver. Short jobs cost the job's start, its end and the head-table clear
(about 77 cycles) besides their bytes. A port carries at most 1.49 million
minimum-size frames a second (84 bytes on the wire), so the engines alone
take every job size at the ports' frame rate, with the least margin (6%) at
18 bytes. A job of 64 bytes needs 130 bytes on the wire (0.96 million a
second a port) and one of 256 bytes 322 bytes (388,000 a second).

Implementation
--------------

Out of context in ``make release`` at c4a3e51, placed and routed at 120 MHz (``engine-ooc``),
synthesis with ``-nowidelut`` and without ``-cmp2softlogic`` (:doc:`testbench`).
``engine-area`` synthesizes with the hierarchy kept, as the whole-design
synthesis does, and ``engine-ooc`` flattens the engine first. LUT4
equivalents count a CCU2C as two and a TRELLIS_DPR16X4 as four.

.. list-table::
   :header-rows: 1

   * - Figure
     - *D* = 1
     - *D* = 2
     - Budget
   * - LUT4 equivalents, hierarchy kept (``engine-area``)
     - 2,955
     - 2,964
     - 3,000, and at *D* = 2 a tenth more than *D* = 1
   * - LUT4 equivalents, flattened (``engine-ooc``)
     - 2,885
     - 2,884
     -
   * - logic cells (TRELLIS_COMB, placed)
     - 3,245
     - 3,248
     - none, printed for information
   * - flip-flops (placed)
     - 2,255
     - 2,265
     -
   * - LUT RAM cells (TRELLIS_DPR16X4)
     - 71
     - 71
     -
   * - block RAMs
     - 7
     - 7
     - 7
   * - multipliers
     - 6
     - 6
     - 10
   * - ``eng_clk``, seeds 1 to 4
     - 129.08, 131.39, 130.45, 130.53 MHz
     - 128.50, 126.55, 130.43, 130.04 MHz
     - 120 MHz

The blocks below are from ``engine-area`` at 6f7b37e.

.. list-table:: Blocks at *D* = 1 (``engine-area``)
   :header-rows: 1

   * - Block
     - LUT4 equivalents
     - Flip-flops
     - Block RAMs
   * - front, verify requests, job control and counters (``match_engine``)
     - 1,130
     - 1,179
     - 0
   * - window lanes and head-table banks
     - 14
     - 0
     - 6
   * - hashes (six multipliers)
     - 64
     - 120
     - 0
   * - position queue
     - 191
     - 61
     - 0
   * - result queue
     - 151
     - 56
     - 0
   * - resolver
     - 190
     - 190
     - 0
   * - record queue
     - 105
     - 25
     - 0
   * - decision
     - 618
     - 370
     - 0
   * - token queue
     - 48
     - 38
     - 0
   * - framer with its descriptor queue
     - 380
     - 195
     - 1

The decision grows by 77 LUT4 equivalents at *D* = 2. The first row holds
the six 32-bit counters, the eight-byte compare, the byte rotator of port b
and the adders of the position, step and lead counts. The result and
position queues are the largest, because their 32 entries take two banks
of LUT RAM and a multiplexer on every bit.

nextpnr places a carry chain with about four logic cells more than its
CCU2C cells, so a short chain costs more than the LUTs of the same
function. Comparisons with a constant, the covers and scores compared in
the resolver and the decision, and the three tests of whether a tag lies
behind the cursor are therefore written bit by bit (``at_most`` and
``trails`` in ``engine_pkg``), which ABC maps to LUTs. Adders and counters
keep their carry chains. The S2 to S6 copies of the current bytes are gone,
because S7 reads them from the lookahead, which holds them one byte further
on in the cycle after the step that loads S6.

Every run meets 120 MHz, and all 537 output bits are driven by flip-flops.
``engine-ooc`` checks the LUT budget in LUT4 equivalents with the hierarchy
kept, the measure of the whole-design table, and prints the placed logic
cells beside it. At 4ad1611 it passes with 2,910 and 2,953 LUT4 equivalents
(3,218 and 3,261 placed logic cells). nextpnr places more logic cells than
the synthesis counts LUT4 equivalents, and the six counters alone take
about 220 of them. The worst paths run from a window lane through the rotator into its register
(7.98 ns, *D* = 2 seed 2).

The ring of verify requests was measured against the engine before it
(7017f5f, whose result match used 10 bits of the position), with
``make engine-ooc`` on both commits and the same seeds. The ring's run is at
c495d29.

.. list-table::
   :header-rows: 1

   * - Figure
     - *D* = 1, 7017f5f
     - *D* = 1, ring
     - *D* = 2, 7017f5f
     - *D* = 2, ring
   * - LUT4 equivalents, hierarchy kept
     - 2,955
     - 2,972
     - 2,964
     - 2,964
   * - LUT4 equivalents, flattened
     - 2,885
     - 2,886
     - 2,884
     - 2,941
   * - logic cells (placed)
     - 3,245
     - 3,262
     - 3,248
     - 3,321
   * - flip-flops (placed)
     - 2,255
     - 2,289
     - 2,265
     - 2,299
   * - LUT RAM cells
     - 71
     - 69
     - 71
     - 69
   * - ``eng_clk``, seeds 1 to 4 (MHz)
     - 129.08, 131.39, 130.45, 130.53
     - 127.86, 133.00, 130.36, 125.88
     - 128.50, 126.55, 130.43, 130.04
     - 127.68, 132.33, 132.03, 131.65

With the hierarchy kept, the ring adds 36 flip-flops to ``match_engine``
(the tag counter, the tags of S5 to S8 and the tag after the newest queued
position) and 11 to 17 LUT4, 14 LUT4 and 6 flip-flops to the position
queue, and 24 LUT4 and 7 flip-flops to the resolver, whose compares and
reload bound replace the 10-bit check. The result queue loses its 10-bit
tag, 26 LUT4 and 10 flip-flops. The ring's share is therefore 23 to 29 LUT4
and 39 flip-flops. The framer and the decision, which did not change, moved
by −19 and +7 LUT4 at *D* = 1 and by −13 and −10 at *D* = 2, which is
synthesis noise. The flattened synthesis grew by 1 LUT4 at *D* = 1 and by 57
at *D* = 2 from the same change. Depth 2 is 0.9973 times depth 1 against the limit of 1.10,
and every seed meets 120 MHz. One run (*D* = 2, seed 4) ends its worst path
in the registered reload compare, at 7.60 ns against 8.33 ns.
