Dictionary
==========

``dict_top`` holds the word store, one copy of the hashed index for each
engine, one verifier for each pair of engines, and the crossbar that
connects the verifiers to the four store slices. It runs on ``eng_clk``.
The parameter ``ENGINES`` is 1 or an even number up to 8. Index copy *e*
serves engine *e*, verifier *k* serves engines 2\ *k* and 2\ *k* + 1, and a
one-engine build has one of each.
A verifier takes a candidate from either engine, sends only the word
address towards the slice that holds the word, keeps the job bytes itself,
and checks the word under every transform of the verify list when it comes
back. The rule it applies is the verifier rule of :doc:`specification`.

Ports
-----

Every per-engine signal of the dictionary ports in :doc:`microarchitecture`
is a packed array with one element per engine, engine 0 in the lowest
element (``vq_bytes`` is ``[ENGINES-1:0][255:0]``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1 each
     - ``eng_clk`` and its reset, active high
   * - ``idx_rd``, ``idx_addr``, ``idx_entry``
     - in, in, out
     - 1, 12, 18 per engine
     - index read, the entry in the next cycle
   * - ``vq_valid``, ``vq_ready``
     - in, out
     - 1 each per engine
     - verify request handshake
   * - ``vq_pos``, ``vq_len``, ``vq_num``, ``vq_bytes``, ``vq_before``,
       ``vq_after``
     - in
     - 16, 5, 11, 256, 3, 6 per engine
     - the candidate
   * - ``vr_valid``, ``vr_pos``, ``vr_pass``, ``vr_prefix``, ``vr_cover``,
       ``vr_xform``, ``vr_len``, ``vr_num``
     - out
     - 1, 16, 1, 3, 6, 4, 5, 11 per engine
     - the result
   * - ``inst_valid``, ``inst_sel``, ``inst_addr``, ``inst_data``
     - in
     - 1, 2, 17, 18
     - installation writes

``vq_ready`` is a register output and depends on no engine output in the
same cycle. Its next state depends on no input of the other engine of the
pair either, so no path runs from one engine through the verifier to the
other. Each verifier keeps one request register per engine and takes one
candidate per cycle from the two, deciding a cycle ahead which register it
takes. When both hold one, the engine that has the turn is taken and the
turn passes to the other, and an engine that runs alone keeps the turn.
``vq_ready`` is high while the register is empty, or while it will be taken
whatever the other engine offers, which is the case when its engine has
the turn or the other engine can hold no request in that cycle. A register
that is taken without that certainty refuses its engine for one cycle. This
happens only when an engine without the turn offers while the other engine
of its pair is idle but ready. On the evaluation mix it raises the cost
from 1.235 to 1.240 cycles per byte (``make engine-rate``, lazy depth 1),
and by at most 0.016 in any group. An engine holds a refused request
unchanged, so one of the two registers could be left out, with that engine
taken straight from its ports. That engine is then refused in every cycle
in which the other register is taken, which costs up to 1.8% of engine rate
in a group of ``make engine-rate``, so both registers are kept. A verifier
holds at most 16 candidates whose words have not come back, and a request
register waits while it holds 16. ``vq_ready`` is low throughout a reset and in the two
cycles after it, because the reset passes through a local register in each
unit, so a request offered in the first cycle after a reset is taken in the
third. Without ``vr_pass`` the fields ``vr_prefix``, ``vr_cover`` and
``vr_xform`` are 0, and ``vr_len`` and ``vr_num`` repeat the request.

The engine reset reaches the dictionary on one net that spans the device.
Besides the installation register of ``dict_top`` it only sets a local
reset register in every verifier, in the crossbar and in the verify list
builder, which is asserted with it and released one cycle later and resets
the rest of its unit. No reset reaches ``vq_ready`` through logic.

Store slices
------------

A slice holds 32 KB in 16 byte lanes of 2,048 × 9 bits, one EBR each. The
byte at slice offset *o* is in lane *o* mod 16 at row *o* div 16. A read of
16 bytes from offset *a* takes row *a* div 16 in the lanes at and above *a*
mod 16 and the next row in the lanes below, so lane *i* returns the byte at
*a* + ((*i* − *a*) mod 16) and the verifier rotates the lanes by *a* mod 16.

Word (*l*, *m*) starts at *a* = base[*m* mod 4][*l*] + (*m* div 4) × *l*
modulo 32,768 in slice *m* mod 4. The product is formed in the verifier in
two steps from shifted copies of *m* div 4, and the slice adds its base
from a table of 32 entries indexed by length. Lengths outside 4 to 24 read
whatever base they hold, and the verifier fails such a request. A word of up
to 16 bytes takes one port. A longer word takes both, the second port
reading from *a* + 16, so a slice returns two short words or one long word
per cycle.

.. list-table:: Slice read pipeline, in cycles after the crossbar's port registers
   :header-rows: 1

   * - Cycle
     - Registered
   * - 1
     - base of the word length, offset and high flag
   * - 2
     - row, next row and start lane of each port
   * - 3
     - memory output, each lane read at its own row
   * - 4
     - lanes, rotation and fold flags beside the memories

Each lane chooses between the row and the next row in a LUT that feeds the
address register of its EBR, so the EBR's own register holds the lane row
beside the memory. The flags of the lanes below the start lane are
registered with the row, so that a lane row is a single LUT between a
register and the memory. A row register for every lane and port (352
flip-flops a slice) did the same one cycle earlier, with the base lookup
and the address adder in a single cycle. The base table keeps one copy for
each port, because a distributed RAM has one read port. The lanes are
registered beside the EBRs, because the EBR output alone takes 4.1 ns.

Installation writes a store byte through port A of its lane. The installer
writes the store only while no job is bound, so no read is disturbed. Every
slice registers the installation writes once and marks the registers
``keep``, because a flat netlist otherwise merges the equal registers of
the four slices and drives all 64 EBRs from one of them (133 tiles on a
placed image).

Index copies
------------

An index copy is 4,096 × 18 bits, and each engine has its own
(``dict_index`` with ``READS`` = 1). The copy is five memories of 4,096
entries, four bits wide but the last two wide, each in one EBR in its
4,096 × 4 or 8,192 × 2 mode, so no output selection follows the EBR; one
memory of 4,096 × 18 took four EBR of 1,024 × 18 and a selection between
them (since fd41dca). Port A serves the engine and returns
the entry in the cycle after ``idx_rd``. An index write from the installer
goes to every copy through port A. Each copy registers the write in
registers marked ``keep``, for the reason given for the slices.

Up to a941cdd one copy served the two engines of a pair through its two
ports. The placer put it beside one of them, and on seed 1 of the routed
image of a941cdd the worst ``eng_clk`` path ran from that copy's block RAM
output (4.26 ns clock to output) across 70 columns into the other engine's
request check, 11.94 ns against 11.11 ns (``runs/pnr-full.md``). A copy
per engine costs 16 EBR more, and the five memories a further 8, 40 in
all. After 9f394da the same path, now from each engine's own copy, was
still the worst ``eng_clk`` path on six of eight routed seeds (10.28 to
11.58 ns), three of its seven LUTs being the selection between the
copy's EBR and the entry check.

Verify list tables
------------------

``dict_config`` keeps the 256 verify list bytes as installed in one EBR, and
the entry count written at verify list address 256 in a register. It turns
them into match tables without end, so the order in which the installer
writes the bytes does not matter. Each verifier holds 136 tables of 16 × 4
bits in distributed RAM, one for every byte position, nibble and group of
four transforms. The word of table (position, nibble, group) at address *v*
has bit *b* set when transform 4 × group + *b* accepts nibble value *v* at
that position. Table 2 × (17 × group + position) + nibble is written in
number order, so a one-hot token that steps after every 16 words selects it.

.. list-table:: Match positions, relative to the request position *q*
   :header-rows: 1

   * - Positions
     - Bytes
     - Holds
   * - 0 to 3
     - *q* − 4 to *q* − 1
     - the prefix, right-aligned against *q*
   * - 4 to 16
     - *q* + *l* − 9 to *q* + *l* + 3
     - the suffix, starting at position 13 − *k* for omit last *k*, and 13
       otherwise

A position outside the transform's prefix and suffix accepts every value. A
transform at or beyond the entry count, or outside the limits of the
interface (type above 2, affix over 4 bytes, omit over 9), accepts none, so
it never passes. The builder reads the list through a two-cycle pipeline
and writes one table word per cycle. A full pass takes 2,660 cycles, and the
tables are complete one pass after the last write to the list. The list
bytes come at the start of an image, so the tables are complete long before
the image has been checked. The list bytes and the count are not cleared by
a reset.

The builder works on four entries at a time. The four header bytes of an
entry are read in consecutive cycles, and the entry's transform fields and
match bounds are formed once, as each byte arrives, from the bytes of the
same entry held just before. The entry is then pushed into a ring of four
records. The ring rotates by one record in each of the four cycles that
fetch the bytes of a match position, so the entry being fetched is always
the first record and no record is selected by a multiplexer, and it is back
in entry order when the table words of the position are written.

``dict_top`` registers the table address, the table data and the transform
fields once more beside each verifier, in registers marked ``keep``.
Without the copies a flat netlist drives the match tables of every verifier
from one register (544 users across the verifiers). The builder sends only
a write flag and a step flag a cycle ahead of the words, and each verifier
keeps its own token of 136 flip-flops, which steps with the step flag and
selects the table. A single token in the builder drove 136 select nets
across all four verifiers (9,907 tiles of half-perimeter on seed 3 of the
image of 384442f, the largest group of long nets in the dictionary).

The local reset registers of the verifiers, the crossbar and the builder
are marked ``keep`` too. A flat netlist otherwise merges them into one
register whose net reaches 668 loads in all six units.

Verifier pipeline
-----------------

The verifier checks the affixes while the word is fetched. It stores the
candidate's bytes *q* to *q* + 23, its position, length, number and engine
in a pending RAM of 16 entries, and the affix result of every transform in a
second RAM at the same entry. Words come back in the order they were
requested, so the oldest pending entry always belongs to the returning word.

.. list-table:: Pipeline, in cycles after the handshake, when the request register is taken at once
   :header-rows: 1

   * - Cycle
     - Verifier
     - Crossbar and slice
   * - 1
     - candidate in the engine's request register
     -
   * - 2
     - candidate registered from the request register that was taken
     -
   * - 3
     - partial products of the word offset, prefix tables, length, start
       and omit bounds, suffix window shifted in steps of 8 bytes, pending
       entry written
     -
   * - 4
     - word request registered, suffix window shifted by the remaining
       bytes, end bound
     -
   * - 5
     - suffix tables, affix result written
     - request registered beside the slices
   * - 6
     -
     - queue head, granted in the same cycle
   * - 7
     -
     - port registers
   * - 8
     -
     - base of the word length
   * - 9
     -
     - word address and the next row
   * - 10
     -
     - memory read at the lane rows
   * - 11
     -
     - lanes registered beside the memories
   * - 12
     - number of the serving slice registered
     - lanes registered in the crossbar, a second half folded to 8 lanes
   * - 13
     - word of the serving slice registered, pending entry read from the
       block RAM
     -
   * - 14
     - word rotated by the even part of its start lane, pending entry
       registered beside the block RAM
     -
   * - 15
     - pending entry registered again, byte compares against both lanes of
       the last rotation step, and the upper-cased first byte
     -
   * - 16
     - first mismatch from byte 1, first-byte rule of each transform
     -
   * - 17
     - bytes missing before the word end
     -
   * - 18 to 20
     - three levels of the choice by covered bytes, then list index
     -
   * - 21
     - fourth level, result registered
     -

The taken request is registered before use, because the selection between
the two request registers drives every request bit and its loads spread
over the verifier. The first mismatch and the count of missing bytes take a
cycle each, because together they were the longest path of the verifier.

The pending entries sit in 57 distributed RAMs per verifier (225 bits of
16 entries). The RAM is read two cycles before the compare, at the head
that follows the arriving word, and the read passes two registers. A
returning word frees its entry in cycle 13, and a request that takes the
place writes the entry in cycle 16 at the earliest, after the read. A slot
written in the cycle of its read would be a slot still pending, so the
simulation stops if that happens; it does with the queue bound raised to
17 entries.

The entries sat in seven EBR per verifier from b23e5f0 to 8300e4f. The
flat image then used 205 of the 208 block RAMs, and the placer spread each
verifier's seven block RAMs over up to three rows and 100 columns, so the
225 bits of a request crossed the dictionary twice, into the memory and
back. On four seeds each, router2's best overuse was 11,191 to 18,403
wires with the block RAM (8300e4f) and 2,023 to 7,411 with distributed RAM
(``runs/pnr-full.md``).

The choice compares *p* + *s* − *k* of the passing transforms, because the
covered length is that sum plus the word length, which all transforms of a
request share. Of two equal sums the lower list index wins, so the choice
matches the first-found rule of the reference model.

Arbiter and crossbar
--------------------

Each verifier's word requests cross the device in a register and enter a
queue beside the slices. The queue cannot overflow, because a verifier holds
at most 16 candidates. Its two oldest entries are held in registers, and the
four slice arbiters see the oldest entry not yet granted of every queue. A
grant is registered in the queue and applied one cycle later, and meanwhile
the queue offers its second entry, so the grant never reaches the queue
pointers in the cycle it is made and the arbitration stays off the critical
path. Each entry carries its slice in one-hot form, which the queue keeps at
zero in an empty register, so a slice arbiter takes the bit of its slice as
the request without a valid flag. Only those flag bits are reset.

Verifier *k* starts its words on port *k* mod 2 of a slice, and a long word
takes the other port for its second half. Each slice arbiter grants, in the
cycle it sees the heads, the first requester in turn of each parity, and
each parity alternates between its two verifiers. When both parities
request and either word is long, only one can be served, and the parities
take turns. A verifier can be served every cycle, by any slice. A request
that waits for its slice holds back the later requests of its verifier.

The slice reads in fixed time, so a verifier receives its words in request
order and at most one per cycle. The crossbar registers the two reads of
every slice once, and every verifier selects the slice that serves it. The
grants are delayed to the read data, and the crossbar passes each
verifier's one-hot slice choice a cycle ahead of the word. The verifier
encodes it as a slice number and registers it beside its selects, once for
every 32 bits of the word. Copies of the reads cleared per verifier by a
synchronous reset took no selects, but gave 16 reset nets of 260 registers
each, which the placer could not legalise at the eight-engine density.

A second half needs only word bytes 16 to 23, which lie in lanes *s* to
*s* + 7 modulo 16 for start lane *s*. For each lane *m* below 8 the slice
flags whether the byte of lane *m* + 8 is the one needed, and the crossbar
moves it into lane *m* when it registers the read. The second half then
holds byte 16 + *j* in lane (*j* + *s*) mod 8 and crosses to the verifier
in 64 bits, and the verifier rotates it within 8 lanes. The fold costs 64
LUTs for each slice port that reads second halves (port 0 does so only for
verifiers of parity 1) and saves about 340 in each verifier.

.. list-table:: Result latency
   :header-rows: 1

   * - Case
     - Cycles from the handshake to ``vr_valid``
   * - no other request in the verifier or at the slice
     - 21
   * - waiting
     - 21 plus one for every cycle the request register waits for the other
       engine of the pair or for a free pending entry, and for every cycle the
       queue head waits for a grant

A verifier takes a candidate every cycle while its words come back in
time. With eight engines offering a request every cycle, the testbench
measured 2.9 to 3.2 requests per cycle over the four verifiers and latencies
up to 42 cycles on real requests, and up to 79 cycles with every engine on
one slice with long words (``make dict-test``, seed 1).

Unit test
---------

``make dict-test`` builds ``dict_top`` for 1, 2 and 8 engines under
Verilator and installs two images made by ``mbr::build_image``, one from a
word list typed into the test with a full verify list, and one from 6,000
generated words with five transforms and no plain identity. The verify list
bytes are written in a shuffled order. Every index entry is read through
every engine port, and every result is checked against ``mbr::verify``, in
request order for each engine. The requests are the positions of generated
jobs whose index entry passes its check bits, random words at random
positions including both job edges, every word under every transform of the
list, index entries with lengths no image holds, and every engine on one
slice with long words, each with and without random gaps between requests.

In every cycle the testbench inverts every request input of every engine,
evaluates the model again and fails if any ``vq_ready`` changes, so a path
from an engine output to ``vq_ready`` in the same cycle is caught (the
check fails on a ``vq_ready`` formed from the other engine's ``vq_valid``).
``make dict-test`` also runs ``make dict-ready``, which elaborates a
two-engine ``dict_top`` in Yosys behind the wrapper
``sim/unit/dict/ready_pair.sv`` and follows the logic cone of each
``vq_ready`` register back to the flip-flops. It fails when an input of the
other engine lies in that cone (it does on a verifier whose choice between
the engines sets ``vq_ready``), and also when the own engine's ``vq_valid``
does not, which would show that the search stopped short.
It counts the cycles in which both engines of a pair offer and one or both
are held back. The run with every engine on one slice must hold back both
engines of a pair at once with 8 engines, and one of them with 2, since a
single verifier is served every cycle. A request that is lost, answered
twice or out of order fails the test.

A reset in mid-traffic must drop every open request and hold ``vq_ready``
low while it lasts. The requests offered from the first cycle after it must
be answered, and ``vq_ready`` must rise in exactly the third cycle. The test
also fails when a result is wrong, missing or unrequested, or when no
result arrives for 2,000 cycles. Each build runs in a few seconds.

``make dict-test`` also runs ``make dict-copies``, which flattens an
eight-engine ``dict_top`` in Yosys (``proc``, ``flatten``, ``opt -full``) and
runs ``sim/unit/dict/install_copies.py`` on the netlist. It fails when a
register of the installation writes in a slice, an index copy or the copies
beside a verifier, a verifier's table token or enables, or a local reset
register carries the same bit as the register of another unit, which is how
a merge shows. It fails on the sources without ``keep``, where the four
slices share 12 register bits and the index copies 31, on the sources of
384442f, where the six local resets are one register, and with ``keep``
taken off the verifier's table registers and local resets, where the four
verifiers share their write and step flags.

Registers and inputs start at random values (``--x-initial unique`` and
``+verilator+rand+reset+2``), so a register that needs a reset and relies on
an initial zero instead fails the test. With the reset of the crossbar's
delayed grants removed, the two-engine build gives no result for 2,000
cycles, and it passes when the registers start at zero.

Measured figures
----------------

The figures below come from ``make dict-ooc`` at fd41dca. Yosys runs
``synth_ecp5 -noflatten -nowidelut``, as the full flow does, and
nextpnr-ecp5 places and routes the design out of context at 120 MHz with the
static placer, the eight-engine build on seeds 1 to 4 and the one-engine
build on seed 1. LUTs count logic sites as nextpnr does, so a LUT4 is one, a
CCU2C two and a 16 × 4 distributed RAM four (its write port takes a further
RAMW cell, which blocks the two remaining sites of its slice).

.. list-table:: Resources against the budgets
   :header-rows: 1

   * - Unit
     - LUTs, 8 engines
     - LUTs, 1 engine
     - LUT budget, 8 engines
     - EBR, 8 engines
     - EBR budget
   * - Store slices (4)
     - 2,341
     - 2,340
     -
     - 64
     -
   * - Index copies (8 at 8 engines, 1 at 1 engine)
     - 104
     - 13
     -
     - 40
     -
   * - Store and index copies
     - 2,445
     - 2,353
     - 1,500
     - 104
     - 80
   * - Verifier, each
     - 3,833
     - 3,840
     - 1,500
     - 0
     - 0
   * - Verify list tables
     - 249
     - 246
     - (verifiers)
     - 1
     - 0
   * - Arbiter and crossbar
     - 1,456
     - 469
     - 2,000
     - 0
     - 0
   * - Total
     - 19,484
     - 6,909
     - 9,500
     - 105
     - 80

At eight engines the placed design takes 21,562 logic cells (seed 1),
17,417 flip-flops, 880 RAMW cells and 105 EBR. The store slices hold 1,964
flip-flops, the list builder 302 and the verifiers 3,271 each. The
selection of the returned word from the four slices (about 610 LUTs for
each verifier) is counted in the verifier, and the fold of the second
halves (512 at eight engines, 256 at one) in the crossbar.

At fd41dca every seed meets 120 MHz: 144.9, 149.7, 147.4 and 138.3 MHz for
the eight-engine build on seeds 1 to 4 and 161.7 MHz for the one-engine
build. At 9f394da, with each copy in four EBR of 1,024 × 18, the static
placer did not converge on seeds 1, 3 and 4 of the eight-engine build
(block RAM overlap held at 16.5% for over 18,000 iterations); seed 2 met
at 152.2 MHz (``runs/ooc-units.md``). The timing table below is of
87620a0, before the index copy per engine.

.. list-table:: Timing out of context at 120 MHz
   :header-rows: 1

   * - Build
     - Seed
     - Achieved
     - Worst path
   * - 8 engines
     - 1
     - 154.8 MHz
     - a slice lane memory to its read register
   * - 8 engines
     - 2
     - 144.9 MHz
     - a queue's second entry in the crossbar through the grant to another
       queue's pop
   * - 8 engines
     - 3
     - 150.3 MHz
     - a verifier's count of open entries into its request load enables
   * - 8 engines
     - 4
     - 135.4 MHz
     - a verifier's ``in_valid`` through the count of open entries into its
       ``full`` enables
   * - 1 engine
     - 1
     - 165.3 MHz
     - the list builder's block RAM to its header byte register

Before the lane rows went into the EBR address registers, the longest path
ran from the word length at the crossbar port through the base table and
the address adder to the next row register (136.3 MHz on seed 4), and the
list builder's transform type through an adder to its entry register.

Synthesis without wide LUTs maps a multiplexer of more than two inputs to
several LUT4 (three for a 4:1), and the outputs of separate multiplexers
share nothing. The word rotation and the fine step of the suffix window are
therefore built as 2:1 stages over the whole vector, the largest step first
where only part of the output is used. The last rotation step is left to the
byte compare, which compares each byte with both lanes that the step can
give it and lets the PFUMX of the slice pick the result, ten LUTs a byte
against eleven for a bit compare of the rotated lanes. Each bit of the
returned word is chosen from the four slices by two LUT4 and their PFUMX,
two LUT sites where synthesis uses three. These cells are placed by hand
under ``SYNTHESIS``, and simulation uses the behavioural description beside
them. The upper-case rule clears bit 5 of a lower-case letter, found by a
decode of the byte, where two range compares and a subtraction took seven
carry cells. Yosys puts every comparison of two signals on a carry chain,
so the comparisons of request fields with transform fields are written as
logic, and the window steps and the lanes below the start lane
are decoded without a subtractor. A register that is cleared while a
condition holds (the table enables) uses the flip-flop's synchronous reset
for the clear, which costs no LUT, and is given no asynchronous reset,
because a flip-flop cannot have both.

A control register that would drive more than about 64 loads is built as
several copies, each driving a group of nearby loads, and the copies are
marked ``keep`` so that synthesis does not merge them. ``vq_ready`` itself
drives only the engine and the choice logic, so that it can be placed
towards the engine.

.. list-table:: Control copies in each verifier
   :header-rows: 1

   * - Register
     - Copies
     - Loads of each copy
   * - load enable of each request register, equal to ``vq_ready``
     - 5 per engine
     - 64 request bits
   * - choice between the request registers
     - 5
     - 64 request bits
   * - number of the slice of the returned word
     - 6
     - 32 word bits (64 LUTs and 32 PFUMX), and the start lane at every
       second copy
   * - start lane of the returned word
     - 3
     - 8 lanes of the rotation and compare
   * - steps of 8 of the suffix window
     - 5
     - 4 window bytes
   * - fine step of the suffix window
     - 2
     - 10 window bytes

A verifier looks up 34 nibbles in its match tables in every cycle. An EBR
port looks up one byte, so one EBR would replace 16 of the 136 tables, and
its writes from the builder would take a port away from the lookups. The
tables therefore stay in distributed RAM. A pending entry is written in
cycle 3 and read in cycle 13, so 11 entries are in use at one request per
cycle, and the others absorb waits at the slices. The depth stays at 16,
the depth of one distributed RAM.

The store and the verifiers still miss their LUT budgets, and no function
was removed to meet them. The remaining excess has these causes.

.. list-table:: Causes of the remaining excess, 8 engines
   :header-rows: 1

   * - Unit
     - Excess
     - Cause
   * - Verifier
     - 2,097 each
     - the 136 match tables, the affix RAM and the prefix lengths take 564
       in 141 distributed RAMs, and the pending entries 228 in 57 more. The word rotation with the
       byte compares takes about 770, the suffix window shift about 660, the
       selection of the returned word about 410, the selection between the
       two request registers about 300 and the choice about 260 (the
       verifier synthesized alone, each LUT counted by the registers it
       feeds, outside the make targets), so these parts exceed the budget
       before the transform checks
   * - Store and index copies
     - 945 (fd41dca)
     - the row of every lane but the last, chosen between the start row and
       the next one, costs 11 LUTs a lane and port, 1,320 over the four
       slices. The row and the next row take 40 CCU2C a slice (320 LUTs in
       all), and each slice keeps a copy of its base table for each port (256 in
       all, and 30 LUTs of multiplexer a slice). Each index copy takes 13
       LUTs for the choice of its port A address; its entry needs no
       selection since fd41dca, where it took 34
   * - Verify list tables
     - 1 EBR
     - the 256 list bytes, which as LUT RAM took 32 distributed RAMs (192
       logic sites once packed) and a read multiplexer
