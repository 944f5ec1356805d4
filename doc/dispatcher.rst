Dispatcher
==========

The dispatcher (``rtl/dispatch/``) runs in ``eng_clk`` between the ports and
the match engines. A lane reader per lane parses the lane token stream,
reads each job's descriptor, binds the job to an engine and feeds the
engine the job's bytes and its end token. A job table records, for every
engine, the job it reads and the job whose frames it returns, which differ
while the engine drains the previous job's frames. An output framer per port
takes finished frames from the engines whose output job belongs to the
port, puts the output header in front of them and writes them into the
port's transmit queue two bytes per cycle, together with the port's gap
reports. The rules it follows are those of :doc:`specification` (Job
protocol), and the job table is the pipeline of :doc:`protocol_model`.

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``PORTS``
     - 4
     - ports, two lanes each
   * - ``ENGINES``
     - 8
     - match engines, 1 to 8
   * - ``CYCLES_PER_US``
     - 90
     - ``eng_clk`` cycles per microsecond, for the job timeout and the drain
       deadline

Ports
-----

Every port is synchronous to ``eng_clk``. Lane and port arrays are indexed
``[port][lane]`` and ``[port]``, engine arrays ``[engine]``. The interfaces
are those of :doc:`microarchitecture`.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction, width
     - Function
   * - ``eng_clk``, ``eng_rst``
     - in
     - clock and reset, asserted and released on ``eng_clk`` and applied
       synchronously. The dispatcher enters and leaves reset one cycle
       after ``eng_rst``
   * - ``tok_valid``, ``tok_eof``
     - in, ``PORTS`` × 2
     - lane token stream
   * - ``tok_kind``
     - in, ``PORTS`` × 2 × ``tok_kind_t``
     - 0 entry, 1 skip, 2 reset, 3 cut
   * - ``tok_entry``
     - in, ``PORTS`` × 2 × 9
     - entry, bit 8 set on a marker
   * - ``tok_from``, ``tok_to``
     - in, ``PORTS`` × 2 × 16 each
     - skipped range
   * - ``tok_ready``
     - out, ``PORTS`` × 2
     - token taken, a flop, low from the first edge at which ``eng_rst`` is
       high until the cycle after the dispatcher leaves reset
   * - ``lane_generation``
     - in, ``PORTS`` × 2 × 4
     - the port's reported generation of each lane, for gap reports
   * - ``credit_enable``
     - out, ``PORTS``
     - high from the cycle after the end of the first dictionary load after
       a reset, a register per port
   * - ``txq_valid``, ``txq_ready``
     - out, in, ``PORTS`` each
     - transmit queue handshake
   * - ``txq_data``
     - out, ``PORTS`` × 16
     - bits 7:0 the earlier frame byte, bits 15:8 the next
   * - ``txq_two``, ``txq_last``
     - out, ``PORTS`` each
     - bits 15:8 hold a byte (low only with ``txq_last`` on a frame of odd
       length), the transfer holds the frame's last byte
   * - ``txq_drained``
     - in, ``PORTS``
     - every frame in the transmit queue has started
   * - ``job_start``, ``job_dict_off``
     - out, ``ENGINES`` each
     - one-cycle pulse that opens a job, and its dictionary-off flag
   * - ``job_idle``
     - in, ``ENGINES``
     - the engine can take ``job_start`` in this cycle
   * - ``in_valid``, ``in_ready``, ``in_end``
     - out, in, out, ``ENGINES`` each
     - engine input handshake and end token
   * - ``in_data``, ``in_status``
     - out, ``ENGINES`` × 8 each
     - job byte, end status (bit 7 zero)
   * - ``out_valid``, ``out_ready``
     - in, out, ``ENGINES`` each
     - engine output handshake
   * - ``out_data``
     - in, ``ENGINES`` × 16
     - bits 7:0 the earlier command byte, bits 15:8 the next
   * - ``out_two``
     - in, ``ENGINES``
     - bits 15:8 hold a byte, low only with ``out_last`` on an odd frame
   * - ``out_first``, ``out_last``, ``out_job_last``
     - in, ``ENGINES`` each
     - first and last transfer of a frame, frame is the job's last
   * - ``out_len``
     - in, ``ENGINES`` × 11
     - command bytes in the frame
   * - ``load_running``
     - in
     - from ``dict_installer``: a load runs, or none has ended since the
       reset
   * - ``reload_draining``
     - in
     - from ``dict_installer``: from the start marker until the install
       begins
   * - ``dict_valid``
     - in
     - from ``dict_installer``: an image is installed and checked
   * - ``old_jobs_idle``
     - out
     - no engine reads a job bound with the dictionary on (see Reload)
   * - ``job_timeout``
     - in, 32
     - ``JOB_TIMEOUT`` in microseconds, 0 disables
   * - ``drain_timeout``
     - in, 32
     - ``DRAIN_TIMEOUT`` in microseconds, 0 for no deadline
   * - ``stat_binds``, ``stat_gap_reports``
     - out, ``PORTS`` × 32 each
     - jobs bound and gap report frames written, per port
   * - ``stat_gap_ends``, ``stat_reset_ends``, ``stat_timeout_ends``,
       ``stat_clock_ends``, ``stat_reload_ends``
     - out, 32 each
     - jobs ended with status 0x01, 0x02, 0x03, 0x04 and 0x05

Every output is driven by a flip-flop, so a path from another unit ends in
the dispatcher's flops and no path runs through the dispatcher within a
cycle. ``in_status`` bit 7 is the constant 0.

Lane reader
-----------

Tokens enter a two-entry input stage: a head register, which the reader
decodes, and a spare behind it. ``tok_ready`` is a flop that the reader sets
a cycle ahead from the port's token and the state of the stage. No route
from the port reaches the reader's state, and no path runs from the port
through the reader back into the port within a cycle.

The port never offers a reset, cut or skip token in the cycle after the
dispatcher takes an entry whose ``tok_eof`` is low. A frame is committed
whole before its first entry is offered, a cut follows the last committed
entry, and a reset token is offered only once the port's token stage is
empty. After such an entry ``tok_ready`` stays high while the spare is free,
so the entries of a frame pass at one a cycle. Any other token is looked at
for a cycle before it is taken.

.. list-table:: ``tok_ready`` in the next cycle
   :header-rows: 1

   * - In this cycle
     - ``tok_ready`` next
   * - entry taken, ``tok_eof`` low
     - the spare is free
   * - entry with ``tok_eof`` high, skip, reset or cut taken
     - low
   * - entry offered, not taken
     - the spare is free
   * - skip offered, not taken
     - the stage is empty
   * - reset or cut offered, not taken
     - ``lane_quiet`` (below)
   * - nothing offered
     - low

A skip therefore never enters the spare, which holds an entry and its
``tok_eof`` alone. A lane loses one cycle after the last entry of each frame
and after each skip, besides the cycle of the frame's marker. A reset or cut
token never enters the stage, because the port starts the lane's next
generation when it is taken. The reader sees such a token through a
registered copy of the port's head.

.. list-table::
   :header-rows: 1

   * - State
     - Work
   * - ``DISCARD``
     - No job is open. Entries up to the marker of a first frame are
       dropped. A skip is passed to the framer as a gap report and taken
       when the report's last transfer is written. A reset or cut token
       waits for the lane to be quiet.
   * - ``DESCRIPTOR``
     - Takes the first eight data entries after the first marker, markers
       skipped. Bytes 0 to 3 are the tag and bit 0 of byte 4 the
       dictionary-off option.
   * - ``BIND``
     - Requests a bind once the previous job's end token has left the
       reader's queue. A reset or cut token at the head drops the job.
   * - ``BOUND``
     - Passes data entries to the engine and drops markers. The job's data
       ends at the last entry of the frame with the last flag. A job bound
       with the dictionary on also ends at the drain deadline of a reload.
   * - ``CLOSE``
     - Passes the end token with the status of the specification's table
       and returns to ``DISCARD``. The token that ended the job stays at the
       head.

Bytes and the end token go through a two-entry queue in the reader and a
register in front of each engine, so that the engine's ``in_ready`` reaches
no port and ``in_valid``, ``in_end`` and ``in_data`` leave flops. The queue
has an output register and a spare, so its ``valid``, data and space are
flops too. Each engine register loads from the queue of the reader named by
its source register (the bind lane's number and a valid flag), which is set
by the bind and cleared as the end token enters the engine register. The
lane can then be bound again, and its next job's bytes never reach the old
engine. The select is built from slice multiplexers (see Selects). While
``in_valid`` is low, ``in_end`` and ``in_data`` follow the queue of the
source lane and carry no meaning.

A skip that reaches ``DESCRIPTOR`` ends it with the job unbound. The reader
counts the entries it has taken since the job's first marker, and the
framer subtracts that count from ``tok_from``, so that the report starts at
the job's first entry.

The job timeout counts ticks of ``job_timeout`` div 16 + 1 microseconds
from a prescaler shared by all readers. A bound reader counts the ticks in
which it holds no token, clears the count when it holds one, and ends the
job at the seventeenth tick. The count is a 5-bit LFSR, which takes fewer
LUT4 than a binary counter and reaches 23 at the sixteenth tick. Each reader
registers the tick and the enable (``job_timeout`` not zero) itself, as
described under Broadcasts.

Job table
---------

An engine holds at most two jobs: the input job, whose bytes it reads, and
the output job, the oldest job whose frames have not all been read. They
are one job until the engine takes a new job while the previous one still
has frames. The table gives every engine two entries and an output pointer.

.. list-table:: Per engine
   :header-rows: 1

   * - State
     - Set
     - Cleared
   * - entry held flag and lane (one-hot), two entries
     - at the bind grant, in the entry after the output entry, or in the
       output entry when that is free
     - when the job's last frame is in the read stage, which also moves the
       output pointer to the other entry
   * - tag and next frame number, two entries
     - written by the bind's write stage (number 0) and by every frame's
       write stage (number plus one)
     - never
   * - input owner
     - at the bind grant
     - when ``job_idle`` is high after the engine has taken the end token
   * - output pointer
     - moved by the read of a last frame
     - ``eng_rst``

The tags and numbers sit in a 16 × 40 LUT RAM with one write port and one
asynchronous read port, addressed by engine and entry. The held flags,
lanes and owners are flip-flops, so that the framers, the new-generation
rule and ``old_jobs_idle`` see them at once.

The table has three stages. The grant stage grants one request per cycle,
a bind or the start of an output frame. The read stage reads the entry of a
frame, and the write stage writes it back and gives the framer the header
fields. A bind writes the tag that the grant stage took from the reader.

Binding
~~~~~~~

``job_idle`` is registered where it enters the table, because the engines
sit all around the die and the choice of engine below would otherwise start
with a route from the far side. Every rule reads the copy. An engine is free
when the copy of its ``job_idle`` is high, its input owner is clear and one
of its entries is free. The lowest free engine that holds no job is
registered every cycle, or the lowest free engine when every free engine
still drains a job, so that the grant sees flip-flops alone. A new job
therefore waits behind another job's output only when no engine is empty,
and its port's rate does not depend on another port's transmit queue. Because that choice was made
before the bind of the same cycle took its engine, a bind is never granted
in the cycle after a bind. Nothing else stops a bind, a reload included.

Binds rotate over the eight lanes, starting from the lane after the last
one bound. The lane is picked from the bind requests of the cycle before and
bound if it still requests, which keeps the routes from the readers short.
A bind wins over a frame start, and the cycle after a bind is left to the
frames, so a framer's frame request waits for at most one bind.

A lane that requests a bind is bound after at most seven binds of other
lanes, one of each, because the rotation reaches it before any lane comes
round again. In cycles in which an engine is free,
each bind ahead takes two cycles (the bind and the cycle after it) and the
lane's own pick one more, so the lane is bound by the 16th such cycle,
counting its first request and its bind. While no engine is free the wait
is set by the engines, and it is still at most seven binds.

The copy is one cycle old. ``job_idle`` falls only when the engine takes
``job_start`` or is reset (:doc:`microarchitecture`), and the input owner is
set in the cycle after the grant, so an engine whose copy is still high after
its ``job_start`` is not free. The end token reaches the engine at the
earliest three cycles after the grant, when ``job_idle`` has been low for
two cycles, so the owner is never released on the copy from before the job.
An engine that becomes idle is free and released one cycle later than with
``job_idle`` read directly. The job-table model of :doc:`protocol_model`
has the copy and shows the failure without the owner
(``dispatch_pipeline_idle_copy_only``).

``job_start`` follows the grant by one cycle. ``job_dict_off`` is the
descriptor option or ``dict_valid`` low at the grant, and it changes only at
the engine's next grant, so it holds for the whole job. The engine takes it
with ``job_start`` as well (:doc:`engine`).

Frame starts
~~~~~~~~~~~~

A frame start reads the engine's output entry. The frame's length and last
flag are taken from ``out_len`` and ``out_job_last`` in the read stage,
because the engine holds them until its first transfer is taken. When the
frame is the job's last, the read stage frees the entry and moves the
output pointer, so the engine's next job becomes its output job.

A read never meets the write stage on the same entry, so the table has no
write-to-read bypass. The engine takes ``job_start`` in the cycle after the
bind grant and offers no frame of the job before the cycle after that. The
framer can start the frame in the first cycle of the offer and requests
the frame start in the next, so the frame's read stage comes at least four
cycles after the bind grant and two after the bind's write stage. Two frames of one engine are
a header apart, at least nine cycles, because the framer holds the engine
from its frame start to the last transfer. The protocol
model shows that an engine that offered a frame in the cycle after its bind
would read an entry that is not written yet
(``dispatch_pipeline_early_frame``).

Output framer
-------------

A framer has ten sources: the eight engines and the gap reports of its two
lanes. An engine requests when it offers the first transfer of a frame,
its output entry is held for a lane of the port and no other framer holds
it. While idle, the framer looks at one source per cycle in turn and starts
a frame when that source requests, then goes on from the next source. Every
source is therefore served in turn, and a request waits at most nine cycles
before an idle framer looks at it. The scan replaces a registered rotating
priority over the ten requests, which took 318 LUT4 over the four framers
(flattened).

For an engine the framer requests a frame start from the job table. The
table's write stage returns the tag, number, length and last flag, which
the framer registers in the cycle after ``header_valid`` (see Broadcasts),
and the header is written from those registers. The framer then copies the
engine's transfers to the transmit queue until ``out_last``, passing
``out_two`` through. The framer holds the engine from the start to the last
transfer, because the output pointer can move on to another port's job once
the last frame has read the table. The hold is a register of each framer,
set on the start and cleared with the last transfer, so another framer's
start depends on no logic of this one. On seed 3 of fb89697 the hold was
formed from the framer's state, and the path from one framer's state
through the other framers' requests into their index took 12.20 ns
against 11.11 ns.

.. list-table:: Transfers of a frame
   :header-rows: 1

   * - Transfer
     - Bits 7:0
     - Bits 15:8
   * - 0
     - tag bits 31:24
     - tag bits 23:16
   * - 1
     - tag bits 15:8
     - tag bits 7:0
   * - 2
     - last flag, kind (0 data, 2 gap report), length bits 10:8
     - length bits 7:0
   * - 3
     - frame number
     - 0
   * - 4 to 7
     - 0
     - 0
   * - gap report 8
     - lane
     - generation
   * - gap report 9
     - first offset bits 15:8
     - first offset bits 7:0
   * - gap report 10
     - end offset bits 15:8
     - end offset bits 7:0

A gap report has tag 0, kind 2, number 0, length 6, and the lane,
generation and range of the reader's skip token. The header is 8 transfers
and a gap report 11 in all. The header and report transfers are selected by
the transfer number alone, and the header registers hold the gap report's
fields while the framer is idle. The framer writes through a two-entry queue of
the reader's kind, whose output register drives ``txq_valid``,
``txq_data``, ``txq_two`` and ``txq_last``, so that ``txq_ready`` reaches
only the queue's flops.

The engine's ``out_ready`` is a flop. A framer decides a cycle ahead that it
copies a payload transfer in the next cycle (a data frame in the payload
state with room in its queue), and the dispatcher registers the OR of the
four framers' decisions for each engine. ``out_ready`` can therefore be high
while ``out_valid`` is low, and a transfer is taken when both are high.

Selects
-------

The wide selects of the dispatcher each pick one of eight sources by a
binary number, and they are built from ``ctl_mux`` (:doc:`control`). The
flow synthesizes without wide LUTs, so an 8-to-1 multiplexer written in
SystemVerilog takes seven LUT4 and an AND-OR over a one-hot select five.
In ``ctl_mux`` two LUT4 and the slice's PFUMX make a 4-to-1 multiplexer,
and two such slices and an L6MUX21 make an 8-to-1 multiplexer of four LUT4.
Each bit then takes 15 input pins of the slices (eight data bits and seven
select pins) in place of the 20 of the AND-OR, and its select is three
wires in place of eight.

.. list-table::
   :header-rows: 1

   * - Select
     - Sources
     - Bits
     - Selected by
   * - engine input register, one per engine
     - the eight readers' queues
     - 10 (valid, end token, byte)
     - the source lane's number
   * - queue pop of each reader
     - the eight engine input registers
     - 1 (the register is free)
     - the reader's engine
   * - framer payload, one per framer
     - the eight engines
     - 19 (``out_valid``, ``out_last``, ``out_two``, ``out_data``)
     - ``frame_engine``
   * - bind tag, job table
     - the eight readers
     - 32
     - ``bind_number``
   * - frame length and last flag, job table
     - the eight engines
     - 12 (``out_len``, ``out_job_last``)
     - the read stage's engine

The registered bind lane stays one-hot for the grant and the table entries,
and ``bind_number`` is decoded from it by three OR gates. With fewer than
eight sources the missing inputs are tied to zero.

Broadcasts
----------

Four groups of signals fan out from the middle of the die to blocks on both
of its sides: the reset to every flip-flop of the dispatcher,
``credit_enable`` to the four ports, the timeout tick and enable and the
drain deadline to the eight readers, and the job table's header fields to the four framers. Each
consumer has a register of its own, so that a route from the middle to a
port, reader or framer ends in a flip-flop with no logic in front of it and
the placer can put the copy between the two.

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Copies
     - At the dispatcher's ports
   * - reset
     - ``eng_rst``
     - one per reader, one per framer, one for the job table and one for the
       rest of the dispatcher, 14 in all
     - released one cycle later
   * - ``credit_enable``
     - ``credit_open``
     - one per port, the output ``credit_enable[n]``, reset by the copy of
       that port's framer
     - rises one cycle later
   * - timeout tick
     - ``timeout_tick``, set a cycle early
     - ``tick`` in each reader
     - unchanged
   * - timeout enable
     - ``timeout_on`` (``job_timeout`` not zero)
     - ``tick_enable`` in each reader
     - a new ``JOB_TIMEOUT`` applies two cycles later
   * - drain deadline
     - ``drain_cut``
     - ``cut`` in each reader
     - a job ends two cycles after the deadline's tick
   * - tag, number, length, last flag
     - the job table's write stage
     - the header registers of each framer
     - a data frame's header starts one cycle later
   * - ``header_valid``
     - decoded from the write stage per port
     - ``staged_valid`` in each framer
     -

Each reset copy is the D input of a flip-flop and follows ``eng_rst`` by one
edge. ``eng_rst`` then reaches 14 flip-flops in place of 1,224, and every
block enters and leaves reset in the same cycle, one after ``eng_rst``. The
ready outputs (``tok_ready``, ``out_ready``) also take ``eng_rst`` into
their next value, through 9 LUTs, so they are low from the edge at which the
copies are set and stay low for the cycle after the copies release, like
every other output. No port transfer is therefore accepted while any part
of the dispatcher is in reset.

The dispatcher registers the tick when the prescaler reaches its last
count, a cycle before the microsecond, and the reader's copy delays it by
that cycle. ``tick_time`` changes only in the cycle after a microsecond, so
the early compare gives the same ticks and every reader ends a job in the
same cycle as with a shared tick. The testbench checks in every cycle that
``timeout_tick`` is high exactly in the microsecond cycles that are due.
``JOB_TIMEOUT`` reaches ``eng_clk`` through the held-value handshake of
``ctl_top``, so the cycle in which a new value arrives is not defined at the
interface, and two more cycles are not observable.

``credit_enable`` only opens the credit, once, after the first load has
ended, so a port that sees it a cycle later reports no credit early. The
framer's header registers load the table's fields while the framer waits
for its header and hold them from the cycle after ``header_valid``. A data
frame thus takes one cycle more in the framer, against at least 60
``eng_clk`` cycles for the shortest Ethernet frame (84 byte times including
preamble and gap) on the wire. Frames and their order are unchanged.

The job table's stages are unchanged. The job-table model lets a framer
copy a frame at any time from the second edge after the frame's grant, and
grants an engine's frame at any time after the engine offers it. The framer
writes a header one cycle later than before, still after the frame's write
stage, so the design stays within the behaviours that the model checks.

Yosys merges flip-flops with the same inputs (``opt_merge``), which would
leave one register and the die-wide route, so the ``always_ff`` of each
copy of the reset, ``credit_open``, the tick, the enable and the drain
deadline carries a ``keep`` attribute. ``make dispatch-copies`` checks in the netlist of ``make
dispatch-ooc`` that every bit of each source register drives the D input of
exactly as many flip-flops as there are copies, that ``eng_rst`` reaches the
D input of 14 flip-flops and 9 LUT inputs and nothing else, and that each bit of
``job_idle`` reaches the D input of one flip-flop and nothing else. With the
attributes removed, the copies of the reset, ``credit_open``, the tick and
the enable each merge into one flip-flop and the check fails for them. The
header registers load under their own framer's state and stay apart
without it. On the netlist of the previous design ``eng_rst`` reached 1,224
LSR inputs and ``job_idle`` went into LUTs.

The token streams from the ports end in the readers' input stage, where the
entry, ``tok_from`` and ``tok_to`` enter flip-flops through at most one LUT.
``tok_valid`` and ``tok_kind`` pass up to four LUTs into ``tok_ready`` and
``tok_eof`` three (flow synthesis). A plain register at this end would decide ``tok_ready``
from a token seen two cycles earlier, and the port's rule covers only the
one cycle after an entry with ``tok_eof`` low, so entries could not pass at
one a cycle. Shortening this end needs a port whose token stage keeps that
rule for two cycles.

A new generation
----------------

The port starts a lane's next generation as soon as the dispatcher takes a
reset or cut token. The reader therefore waits until its own end token has
left its queue, and ``lane_quiet`` is high only while no entry of any engine
holds a job of the lane, the port's framer has been idle for three cycles
and ``txq_drained`` is high. The reader registers it into ``tok_ready``, so
the token is taken in the next cycle, which on a quiet lane is the second
cycle after the token is first offered. Both entries count, so a job whose
frames wait behind another job in its engine holds the token too. While a
lane waits this way with no entry holding its jobs, its port's framer starts
no frame, so the transmit queue drains even when other jobs of the port
have output. The other ports' framers and every reader carry on.

Which lanes an entry holds is registered, one cycle behind the entries.
That is exact for this rule, because a lane whose token waits was bound at
least three cycles before it can wait, and it waits again for its end token
after any later bind.

Reload
------

Binding goes on through a reload. The installer lowers ``dict_valid`` in the
cycle after it takes a load's start marker and raises it again only with the
accept marker, so every job bound during the load runs with the dictionary
off (``job_dict_off``, end status bit 7) to its end, also when the load ends
first. Jobs bound before the marker keep the old image. The installer writes
nothing until ``old_jobs_idle`` is high, and ``reload_draining`` is high from
the marker until then. ``ctl_top`` takes ``reload_draining`` through a
synchronizer into ``STATUS`` bit 2.

``old_jobs_idle`` is a flop. It is high when no engine's input owner is set
with ``job_dict_off`` low and no grant of a job with the dictionary on falls
in the same cycle. The grant term covers the cycle before the owner and
``job_dict_off`` are loaded, so a job bound in the marker's own cycle, which
still sees ``dict_valid`` high, holds ``old_jobs_idle`` low from the next
cycle to its end. The installer trusts it from the fourth cycle after the
marker. The input owner clears when ``job_idle`` rises after the end token,
and the engine raises ``job_idle`` only once every verify request of the job
has returned, so no read of the store, index or verifiers is still under way.

Engines that run a job with the dictionary off do not hold the install back.
``match_engine`` loads ``job_dict_off`` into its own ``dict_off`` with
``job_start`` and gates both ``idx_rd`` and the verify request (``request``)
with it, so such an engine never reads the index and sends no word address
to the store while the installer writes them.

The drain deadline counts on the timeout prescaler. ``drain_left`` is loaded
from ``drain_timeout`` in every cycle in which ``reload_draining`` is low, so
the value at the marker applies, and counts down on each microsecond tick
while it is high. ``drain_cut`` is set on the tick after ``drain_left`` has
reached zero, between ``DRAIN_TIMEOUT`` and ``DRAIN_TIMEOUT`` + 1 µs after
the marker, and is cleared when the install begins. ``DRAIN_TIMEOUT`` 0
disables it. Each reader registers its own copy (``cut``) and keeps a flag
from its bind grant that the job has the dictionary on, taken from the same
option and ``dict_valid`` as ``job_dict_off``. A bound reader with both ends
its job as a timeout does, with ``STATUS_RELOAD`` (0x05), and drops the rest
of the job's frames in ``DISCARD``. Any other end of ``BOUND`` in the same
cycle takes precedence, and a job whose end token is already queued keeps
its own status. The engine still takes the bytes queued for it, so the
install begins once those engines are idle, a few hundred cycles after the
deadline in the testbench.

The loader sends the start marker again when it goes on to the golden image.
Only jobs with the dictionary off are bound by then, so that drain ends
after the installer's four cycles. ``load_running`` is high from the reset
and from every start marker to the load's end, and ``credit_open`` is set
the first time it is low after a reset, so credit still waits for the first
load.

Statistics
----------

.. list-table::
   :header-rows: 1

   * - Output
     - Register of :doc:`interface`
     - Counts
   * - ``stat_binds[n]``
     - ``JOB_BINDS`` of port n
     - bind grants to the two lanes of port n
   * - ``stat_gap_reports[n]``
     - ``GAP_REPORTS`` of port n
     - gap report frames whose last transfer the framer has written
   * - ``stat_gap_ends``
     - ``ABORT_GAP``
     - end tokens with status 0x01 (gap, or the next job's first frame)
   * - ``stat_reset_ends``
     - ``ABORT_RESET``
     - end tokens with status 0x02
   * - ``stat_timeout_ends``
     - ``ABORT_TIMEOUT``
     - end tokens with status 0x03
   * - ``stat_clock_ends``
     - ``ABORT_CLOCK``
     - end tokens with status 0x04
   * - ``stat_reload_ends``
     - ``ABORT_RELOAD``
     - end tokens with status 0x05

An end token is counted when its reader queues it, and the end tokens of
several lanes in one cycle are added. The counters wrap at 2\ :sup:`32` and
clear with ``eng_rst``.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make dispatch-lint``
     - Verilator ``-Wall`` at 1, 2 and 8 engines, and ``read_slang``
   * - ``make dispatch-test``
     - ``make dispatch-outputs`` and ``make dispatch-copies``, then
       ``sim/unit/dispatch/dispatch_tb.cpp`` with 1, 2 and 8 engines, seeds 1
       to 4
   * - ``make dispatch-outputs``
     - ``flop_outputs.py`` on the flattened netlist of ``make dispatch-ooc``
       (8 engines): every bit of every output must be driven by the Q of a
       ``TRELLIS_FF`` or be a constant
   * - ``make dispatch-copies``
     - ``register_copies.py`` on the same netlist: every bit of
       ``credit_open``, ``timeout_tick``, ``timeout_on``, ``drain_cut`` and
       the job table's header fields must drive the D input of 4, 8, 8, 8
       and 4 flip-flops,
       ``eng_rst`` only the D input of 14 and 9 LUT inputs, and each bit of
       ``job_idle`` only the D input of one
   * - ``make dispatch-engine-test``
     - ``engine_tb.cpp`` with real ``match_engine`` instances, 1 and 2
       engines, at lazy depth 2 or at ``DISPATCH_LAZY_DEPTH`` (built in
       ``build/dispatch/lazy1`` for depth 1), with the model at the same
       depth
   * - ``make dispatch-same-ports``
     - the unit testbench on the sources of ``rtl/`` at ``DISPATCH_BASE``
       (``HEAD`` unless given) and on the working tree, at 1, 2 and 8
       engines and seeds 1 to 4, whose port digests must be equal. A base
       from before the non-stop reload is built with ``PRE_RELOAD_PORTS``
       and both run with ``--compare`` (below)
   * - ``make dispatch-mutants``
     - ``mutants.py``: 36 planted bugs that the unit testbench must catch,
       on seeds 1 to 3 (1 to 16 for ``bind_after_bind``), and one that is
       equivalent and must survive (``ready_in_reset``)
   * - ``make dispatch-synth``
     - the flow's synthesis commands (``flow/synth.py``) on the dispatcher
       alone at 8 engines, the copy check on that netlist, and the LUT
       figure with the hierarchy kept, which fails while over the budget
   * - ``make dispatch-ooc``
     - synthesis at 8 engines and nextpnr-ecp5 out of context at 120 MHz on
       seeds 1 to 4, which fails unless every seed meets the clock

The unit testbench drives eight lane token sources and four transmit queues
from C++ and replaces the engines with stand-ins that return every byte
they read in frames of 1 to 30 bytes, two bytes per transfer, followed by an
end record with the status and count. A stand-in raises ``job_idle`` a few
cycles after it takes the end token, or 512 cycles later every 31st job,
whether or not its frames have been taken. It keeps ``job_idle`` low while
it holds frames of two jobs. Port 0 drains three times slower than its
queue fills, so engines often take a job while they drain the previous
one. Each lane carries 40 jobs of 0 to 300 bytes in frames of 1 to 80
entries, so that descriptors often span frames. Jobs complete, lose a frame
(skips, with the gap reports of the specification), meet a lane reset or a
cut at any entry, time out, or are abandoned by the next first frame. The
installer model starts a load every 2,000 to 9,000 cycles, half of them in
the cycle of a bind with the dictionary on, with a ``DRAIN_TIMEOUT`` of 1 to
40 µs or, in three loads of ten, none. It waits four cycles and then for
``old_jobs_idle``, installs for 20 to 600 cycles, sends the start marker
again in one load of five that has not been told to accept, and ends the
load with ``dict_valid`` high in seven of ten. An engine reset in mid-traffic is followed by a token on
every lane in the first cycle after it. A third phase offers every token as
soon as the one before is taken, with three jobs per lane of 200 to 600
bytes in frames of 20 to 200 entries, all complete, while the stand-ins
hold ``in_ready`` low at random. Three directed reloads follow. The first
two trickle a job with the dictionary on through one lane, a frame of three
bytes every 12 µs, start the load once the job is bound and offer three
jobs on each lane of the other ports. The first has a deadline of 40 µs, and
the trickled job must end with status 0x05, no sooner than 40 µs after the
marker, with ``stat_reload_ends`` one higher. The second has
``DRAIN_TIMEOUT`` 0, and the trickled job must complete, more than 60 µs
after the marker. In both the install must begin after the trickled job's
end, and with more than one engine some job of another port must be bound
and end with the dictionary off before it. The third has ``DRAIN_TIMEOUT``
0 and a job with the dictionary on whose second frame comes 45 µs after its
first, so its job timeout ends it with status 0x03 after 32 to 34 µs, and
the install must begin after that end. Once every transmit queue has drained,
each lane is offered a reset token and then a cut token. Like the port, the
lane sources offer no reset, cut or skip token in the cycle after an entry
with ``tok_eof`` low. The testbench checks:

* the bytes, status, count, tag, frame numbers, last flag and header of
  every job, that all frames of a job come from the engine it was bound to,
  which it learns from the table's grant, and that only a frame's last
  transfer holds one byte;
* that no engine is offered input with no job open, no job is bound twice
  or to an engine that cannot take it, and at least one job starts while its
  engine holds frames of the previous one;
* every gap report's lane, generation and range;
* that a frame of a job starts only while its lane is in the job's
  generation, which the port model advances as the reset or cut token is
  taken, and that such a token waits no longer than the queue needs to
  drain once no job of the lane waits for an engine;
* that such tokens are offered while a job of the lane is in an engine, and
  that each token on a quiet lane is taken within 4 cycles of being
  offered;
* in the third phase, that an engine waits for a byte (``in_ready`` high,
  ``in_valid`` low) in at most two cycles per frame of the job plus two,
  between the job's first and last byte;
* in every cycle, that ``old_jobs_idle`` is low while an engine holds a job
  bound with the dictionary on, from its grant until the stand-in raises
  ``job_idle`` after it, and that while a load drains it rises no more than
  4 cycles after the last such job has ended;
* that ``drain_cut`` is set exactly on the microsecond tick after
  ``DRAIN_TIMEOUT`` whole ticks of the drain, that only a job bound with the
  dictionary on and still open at that moment ends with status 0x05, with
  the bytes its engine took, and that the drain ends within 20,000 cycles
  of the deadline;
* that ``job_dict_off`` stays at the job's value from ``job_start`` until
  the engine takes the end token;
* that in a run some job is bound while a load runs, some load starts in the
  cycle of a bind with the dictionary on, some install waits for such a job
  and some job is ended by the deadline;
* that a lane waits for at most seven binds of other lanes, and for at most
  16 cycles in which an engine is free;
* the timeout at ``JOB_TIMEOUT`` 16 no sooner than 32 µs after the later of
  the bind and the last token taken, and no later than 34 µs after the
  later of those and the engine's last byte, because a reader whose engine
  is slow to take the bytes still holds a token; a prescaler tick exactly
  every 90 cycles; and ``timeout_tick`` high exactly in the microsecond
  cycles that are due, so that each reader's copy follows them;
* that a framer that is idle and not held starts an offered frame within
  one round of its sources (``ENGINES`` + 2 cycles);
* that a bind goes to an engine that still holds a job only when no free
  engine held none in the two cycles before;
* no ``tok_ready`` during ``eng_rst`` after its first edge, ``out_ready`` only to an engine that offers a frame,
  ``credit_enable`` of every port in every cycle, a cycle after the
  dispatcher's own register, and ``job_dict_off``;
* ``stat_binds`` after every edge, and every statistics output at the end.

The testbench also folds every output in every cycle into a 64-bit FNV-1a
digest, which it prints at the end. ``txq_data``, ``txq_two`` and
``txq_last`` enter it only while ``txq_valid`` is high, and ``in_end``,
``in_data`` and ``in_status`` only while ``in_valid`` is high. Two versions
of the dispatcher with equal digests on every run behave alike at every
port in every cycle of the runs, so ``make dispatch-same-ports`` is the
check for a change that must keep the behaviour, such as a smaller
select. It fails when engine 0 is made busy while it holds a job, a
change that the unit checks accept.

A dispatcher from before the non-stop reload has the ports ``bind_hold``
and ``bound_idle`` and stops binding for a reload, so its digest differs by
design wherever a load runs. With ``--compare`` the testbench runs no
reload after the first load, ends that load in the cycle after the reset
(binding cannot start sooner, because a descriptor takes eight entries),
skips the directed reloads and the checks that need them, and leaves
``old_jobs_idle`` and ``stat_reload_ends`` out of the digest. Built with
``PRE_RELOAD_PORTS``, it drives ``bind_hold`` from the load flag and reads
neither of the new outputs. The comparison then covers every other output
in every cycle, and a base that already has ``reload_draining`` is compared
in full.

A bind in the cycle after a bind, which the registered choice of engine
forbids, can happen only when a lane's request rises in the cycle of another
lane's bind and ahead of it in the rotation. The random traffic gives that
rarely, so the planted bug that allows it is tried on 16 seeds.

The bench with real engines runs every job with the dictionary off and
compares every output frame with ``mbr::compress_job`` on the bytes the job
consumed, with the status of its end command.

.. list-table:: Results at 6667c5a
   :header-rows: 1

   * - Run
     - Result
   * - ``dispatch-test``, 1 engine, seeds 1 to 4
     - pass, 338 to 373 jobs bound per run, 322 to 356 of them started
       while the engine held frames of the previous job
   * - ``dispatch-test``, 2 engines, seeds 1 to 4
     - pass, 337 to 367 jobs bound per run
   * - ``dispatch-test``, 8 engines, seeds 1 to 4
     - pass, 342 to 384 jobs bound per run
   * - Longest bind wait, every run above
     - 7 binds of other lanes, 16 cycles with an engine free
   * - Longest wait of an idle framer with a frame offered
     - 3, 4 and 10 cycles at 1, 2 and 8 engines, one round of the sources
   * - Full-rate phase, every run above
     - 24 jobs, at most 40 cycles in a job in which the engine waited for a
       byte, within the bound of each job
   * - Reset and cut tokens, every run above
     - 30 to 48 offered while a job of the lane was in an engine, 16 on
       quiet lanes, each taken 2 cycles after it was offered
   * - Random reloads, every run above
     - 5 to 19 loads per run, 22 to 114 binds while a load ran, 1 to 7
       markers in the cycle of a bind with the dictionary on, 5 to 13
       installs that waited for such a job, 1 to 4 drain deadlines ending 1
       to 7 jobs, ``old_jobs_idle`` at most 3 cycles after the last such job
   * - Directed reload, deadline 40 µs, every run above
     - the trickled job ends with status 0x05 3,606 to 3,685 cycles after
       the marker, the install begins 3,619 to 4,199 cycles after it, and 4
       to 18 jobs of other ports are bound and end meanwhile (none with one
       engine, which the trickled job holds)
   * - Directed reload, ``DRAIN_TIMEOUT`` 0, every run above
     - the trickled job completes 11,948 to 11,965 cycles after the marker,
       and the install begins 3 to 518 cycles after it
   * - ``dispatch-outputs``
     - 21 of 21 outputs from flops
   * - ``dispatch-copies``
     - every group passes (4 port copies of ``credit_open``, 8 reader copies
       of the tick, the enable and ``drain_cut``, 4 framer copies of 52
       header bits, 14 reset copies, 8 ``job_idle`` registers)
   * - ``dispatch-mutants``
     - 37 of 37 caught, every one on seed 1 (``bind_after_bind`` and
       ``dict_valid_ignored`` included). ``cut_status_timeout`` was caught
       on a count where its expected message named the status, and passes
       since that message was corrected
   * - ``dispatch-same-ports DISPATCH_BASE=7017f5f``
     - 12 of 12 digests equal with ``--compare``
   * - ``dispatch-engine-test``, 1 and 2 engines
     - pass, 96 jobs each, every frame equal to the model, in 148,825 and
       91,050 cycles
   * - ``dispatch-engine-test DISPATCH_LAZY_DEPTH=2`` at cd92710, 1 and 2
       engines
     - pass, 96 jobs each, every frame equal to the depth 2 model, in
       155,996 and 94,509 cycles against 148,854 and 91,246 at depth 1.
       Built by hand with engines at depth 2 and the model at depth 1, the
       bench stops before the first job with ``the engines run at lazy
       depth 2, the model at 1``

Synthesis
---------

``make dispatch-synth`` runs the flow's synthesis commands
(``flow/synth.py``, no wide LUTs) on the dispatcher alone and counts LUT4,
two per CCU2C and four per 16 × 4 RAM, with the hierarchy kept. ``make
dispatch-ooc`` synthesizes the same sources flattened with the default
``synth_ecp5``, as they are placed. The dispatcher uses no block RAM.

.. list-table:: 8 engines, ``make dispatch-synth``, working tree on e8330d3
   :header-rows: 1

   * - Module
     - Count
     - LUT4
     - Flip-flops
   * - ``lane_reader``
     - 8
     - 912
     - 1,024
   * - ``output_framer``
     - 4
     - 864
     - 320
   * - ``ctl_mux`` (the selects, 304 in the framers, 320 at the engine
       inputs, 32 for the queue pops, 176 in the job table)
     - 66
     - 832
     - 0
   * - ``dispatcher`` (engine input registers, counters, drain logic, reset
       copies)
     - 1
     - 790
     - 585
   * - ``job_table``
     - 1
     - 403
     - 306
   * - ``dispatch_queue``
     - 12
     - 192
     - 312
   * - Total
     -
     - 3,993
     - 2,547

Flattened, the dispatcher takes 3,304 LUT4, 284 CCU2C and 10 16 × 4 RAMs,
3,912 LUT4 in all, and nextpnr packs it into 4,046 logic cells with 2,547
flip-flops. In the whole design (``make flow-synth``) it takes 4,003 LUT4
and 2,547 flip-flops. The budget is 2,500 LUTs, and it is not met.

The flattened count moves by up to 120 LUT4 with changes that add no
logic. Three copies of the sources, each with an unused signal declared in
one module, gave 4,766, 4,775 and 4,797 on the design before the framers'
scan. A difference of less than about 100 LUT4 between two versions is
therefore not a measurement, and the module counts above, synthesized with
the hierarchy kept, do not add up to the flattened figure.

Most of the logic is the selection that the function needs at eight engines
and eight lanes: every engine can read any lane and every port can take any
engine's frames. The cost of each large block is the flattened count minus
the count with that block removed (one run each, so each figure carries the
uncertainty above). The table was measured before the framers' scan and
the broadcast registers.

.. list-table:: Flattened cost by block, 8 engines
   :header-rows: 1

   * - Block
     - LUT4
     - Cause
   * - lane-to-engine select, engine input registers and lane pops
     - 541
     - 8 engines × 10 bits, each an 8-to-1 select
   * - gap reports: lane select, subtraction of the entry count and the
       report transfers in the framers, entry counters in the readers
     - 542
     - two 16-bit ranges and a generation per lane, at any time
   * - framers' payload select
     - 382
     - 4 ports × 19 bits, each from 8 engines
   * - statistics counters and the sum of end tokens per cause
     - 343
     - twelve 32-bit counters, 192 CCU2C
   * - framers' rotating priority
     - 318
     - 10 sources per port, registered choice
   * - job table's tag select
     - 99
     - 32 bits from 8 lanes
   * - lanes held by the entries
     - 58
     - 8 lanes × 16 entries, for the new-generation rule

The two-entry queue keeps its output in a register with a spare behind it,
which is loaded from the spare or the input, where it used to select one of
two entries on its output. Its outputs are then flops, and the design takes
181 LUT4 fewer than with the select (flattened). The engine inputs are a
register per engine behind the readers' queues. A queue per engine, fed from
the readers, took 4,785 LUT4, because every engine's select then repeats
the reader's choice between a byte and the end token.

Tried and not kept, because the flattened count did not fall: a binary
select of the framers' payload (4,824), one priority encoder after the
choice between the masked and the whole request (4,767 on average over
four copies against 4,754, although 88 LUT4 fewer per framer synthesized
alone), one select for header and gap report transfers (4,786), the
subtraction of the entry count done in each reader as a skip enters its
stage (4,679 on average over four copies, within the spread of the
copies), and a case statement for the lane-to-engine select (4,725). The
one select for header and gap report transfers is now kept, because with
the flow's synthesis commands it takes 56 LUT4 fewer than two selects
(4,263 against 4,331), although that difference is within the spread of
the flattened count.

.. list-table:: Before (8b2ae18) and after (8e5110b) the framers' scan and the broadcast registers, 8 engines
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``make dispatch-synth``, LUT4 and flip-flops
     - 4,670, 2,564
     - 4,263, 2,587
   * - framers, dispatcher, readers, job table (LUT4)
     - 1,548, 1,324, 968, 638
     - 1,284, 1,243, 904, 640
   * - flattened LUT4 (LUT4, CCU2C, 16 × 4 RAM)
     - 4,680 (3,984, 328, 10)
     - 4,117 (3,509, 284, 10)
   * - nextpnr logic cells
     - 4,862
     - 4,251
   * - ``make flow-synth``, dispatcher LUT4 and flip-flops
     - 4,665, 2,564
     - 4,272, 2,587

Most of the fall is the framers' scan (264 LUT4 over the four framers with
the hierarchy kept), the one-hot lane select of the engine inputs and the
readers' LFSR. The flip-flops grow by 23: the copies and registers of the
broadcasts add 47 (14 reset copies, 8 ``job_idle`` registers, 4 credit
copies, 16 tick and enable copies, ``timeout_on`` and 4 ``staged_valid``),
the one-hot source lanes 40 and the scan counters 16, and the framers'
registered choices and priority masks (80) are gone. The dispatcher stays
over the budget by about 1,800 LUT4, for the selections, counters and gap
report logic above, none of which can go without cutting function.

The selects listed under Selects were then built from ``ctl_mux``. The
binary select of the framers' payload tried above did not pay, because the
flow maps an 8-to-1 multiplexer written in SystemVerilog to seven LUT4,
where the slice multiplexers need four and the AND-OR five. The behaviour
at the ports is unchanged (``make dispatch-same-ports``).

.. list-table:: Before (e8330d3) and after (working tree on e8330d3) the slice multiplexers, 8 engines
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``make dispatch-synth``, LUT4 and flip-flops
     - 4,263, 2,587
     - 3,993, 2,547
   * - framers, dispatcher, job table, each with its selects (LUT4)
     - 1,284, 1,243, 640
     - 1,168, 1,142, 579
   * - flattened LUT4 (LUT4, CCU2C, 16 × 4 RAM)
     - 4,117 (3,509, 284, 10)
     - 3,912 (3,304, 284, 10)
   * - nextpnr logic cells
     - 4,251
     - 4,046
   * - ``make flow-synth``, dispatcher LUT4 and flip-flops
     - 4,272, 2,587
     - 4,003, 2,547
   * - ``make flow-image``, whole design LUT4 and flip-flops
     - 62,880, 51,127
     - 62,601, 51,087
   * - ``make dispatch-ooc``, slowest of seeds 1 to 4
     - 123.09 MHz
     - 130.07 MHz

The readers are unchanged, and their count moves by 8 LUT4 with the
synthesis of the rest. The flip-flops fall by 40, because the source lane
of each engine input is a number of three bits where it was one-hot.

The non-stop reload adds the drain deadline (a 32-bit count, loaded while no
reload drains, and its zero detect), ``stat_reload_ends``, a fifth sum of
end tokens, ``old_jobs_idle`` in place of ``bound_idle``, and a cut copy and
a dictionary flag in each reader. The flip-flops grow by 82 (32 for the
count, 32 for the counter, 16 in the readers, the cut and limit flags). The
count and the counter take 32 CCU2C.

.. list-table:: Before (7017f5f) and after (6667c5a) the non-stop reload, 8 engines, ``make dispatch-ooc``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - flattened LUT4 (LUT4, CCU2C, 16 × 4 RAM)
     - 3,912 (3,304, 284, 10)
     - 4,041 (3,369, 316, 10)
   * - flip-flops
     - 2,547
     - 2,629
   * - nextpnr logic cells
     - 4,046
     - 4,183
   * - slowest of seeds 1 to 4
     - 130.07 MHz
     - 120.77 MHz

The 65 LUT4 more are within the spread of the flattened count described
above. ``make dispatch-synth`` was not run on the non-stop reload, so the
module table and the cost by block below are those of e8330d3.

What remains over the budget is the function at eight lanes, eight engines
and four ports. The table gives the cost of each block of the present
design as the flattened count (``synth_ecp5 -nowidelut``) minus the count
with the block removed, or as its cells where it is a select.

.. list-table:: Cost by block, working tree on e8330d3, 8 engines
   :header-rows: 1

   * - Block
     - LUT4
     - Cause
   * - statistics counters and the sums of end tokens
     - 461
     - twelve 32-bit counters on 192 CCU2C, and 77 LUT4 that add the end
       tokens of eight lanes per cause
   * - header and gap report transfers in the framers
     - 520
     - 130 per framer, 73 of them for the report's lane select, range and
       generation
   * - engine input selects and queue pops
     - 352
     - 8 engines × 10 bits and 8 lanes × 1 bit, four LUT4 each
   * - framers' payload selects
     - 304
     - 4 ports × 19 bits, four LUT4 each
   * - job table's tag and length selects
     - 176
     - 32 bits from 8 lanes and 12 bits from 8 engines
   * - entry distance of a skip in the readers
     - 176
     - 22 per reader for the count since the job's first marker
   * - job timeouts in the readers
     - 112
     - 14 per reader for the LFSR, its clear and the tick copies
   * - frame requests' port match
     - 76
     - 4 ports × 8 engines, from the output entry's lane
   * - lanes held by the entries
     - 71
     - 8 lanes × 16 entries, for the new-generation rule

Timing
------

``make dispatch-ooc`` places and routes the dispatcher alone at 8 engines
with ``--out-of-context --freq 120``, a third above the 90 MHz of
``eng_clk``.

.. list-table:: ``make dispatch-ooc``
   :header-rows: 1

   * - Seed
     - Combinational ``tok_ready``
     - Every output a flop
     - Scan and broadcast registers
     - Slice multiplexers
     - Non-stop reload
   * - 1
     - 125.80 MHz
     - 127.80 MHz
     - 125.00 MHz
     - 133.62 MHz
     - 129.79 MHz
   * - 2
     - 126.68 MHz
     - 125.20 MHz
     - 125.13 MHz
     - 135.83 MHz
     - 120.77 MHz
   * - 3
     - 121.70 MHz
     - 130.16 MHz
     - 128.50 MHz
     - 130.07 MHz
     - 123.90 MHz
   * - 4
     - 124.94 MHz
     - 135.46 MHz
     - 123.09 MHz
     - 132.47 MHz
     - 132.66 MHz

The last column is 6667c5a, the one before it the working tree on e8330d3
(the same design as 7017f5f) and the one before that 8e5110b. The worst
paths of the slice multiplexers (7.4 to 7.7 ns) run from a reader's input
stage through its bind request and the job table's grant into the table's
read stage or the input stage of a reader, whose next state sets
``tok_ready``. Those of the non-stop reload (7.5 to 8.3 ns, three quarters
of it routing) start at a framer's header or queue registers and end in
the clock enables of ``out_ready``'s register, a framer's queue or the job
table's read stage. None passes the drain deadline or ``old_jobs_idle``.
Seed 2 keeps 0.6 % of margin. Out of
context nothing else competes for the logic cells, so the dispatcher is
placed close together, and these figures do not show the routes across the
die that the broadcast registers shorten. Every path from an input of the
dispatcher ends in a flop of the dispatcher, and every output leaves one,
as ``make dispatch-outputs`` checks, so in the full chip a path that enters
the dispatcher ends there. Out of context, the paths from the inputs and to
the outputs are not timed.

Known issues
------------

* The LUT budget is missed, as above.
* A lane loses one cycle after the last entry of every frame and after
  every skip, because ``tok_ready`` is decided before the next token is
  seen. This rests on the port's rule that no reset, cut or skip token
  follows an entry with ``tok_eof`` low in the next cycle.
* ``old_jobs_idle`` rises up to three cycles after the last engine that ran
  a job with the dictionary on raises ``job_idle``, through the copy of
  ``job_idle``, the input owner and its own flop.
* After the drain deadline the install still waits for the cut jobs'
  engines to take the bytes already queued for them and to go idle. An
  engine held by a transmit queue that does not drain would hold the load
  past the deadline.
* ``drain_timeout`` is loaded in every cycle in which no reload drains. A
  write of ``DRAIN_TIMEOUT`` that reaches ``eng_clk`` in the cycle of a
  start marker applies to the next reload only as far as its bits have
  crossed, in the same way as ``JOB_TIMEOUT``.
* The testbench stand-ins offer a frame only when whole, and no check
  covers an engine that offers ``out_first`` before its frame is complete.
* The bind wait in cycles holds only while an engine is free. When every
  engine is busy, a lane's wait is bounded in binds alone.
* The bind lane is registered, which adds one cycle to every bind, and the
  copy of ``job_idle`` adds one cycle before an idle engine can be bound.
  The engine input register adds one cycle between a reader and its
  engine. An idle framer looks at each source once in ten cycles, so a
  frame start waits up to nine cycles, and a data frame's header starts one
  cycle after ``header_valid``.
* The token streams from the ports reach ``tok_ready`` through up to four
  LUTs at the dispatcher's end (Broadcasts).
* An engine that holds the frames of two ended jobs keeps ``job_idle``
  low, so a drain also waits until the older job's last frame is taken,
  although the frames read no dictionary. The wait is bounded by the
  output of one job, and the job-table model of :doc:`protocol_model`
  includes it.
