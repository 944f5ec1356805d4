Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added findings 13 to 17. Findings 18 to 24 came from the unit work and
from the Murphi models of the protocol, whose counterexamples are listed in
:doc:`protocol_model`. Findings 25 to 31 came from a reading of the
job-overlap and two-byte output change against the requirements before it
was integrated, and from the line-rate runs. Findings 32 to 38 came from
the netlist checks, the place-and-route attempts of the eight-engine image
and the gate-level smoke test. Findings 39 to 47 came from a reading of the
lazy depth 2 decision in the model and the engine, and of the checks that
run it, against the requirements' change after the first release, and
findings 48 to 52 from a reading of the changed depth-2 rule and its engine
and from the engine bench on more seeds. Findings 53 to 56 came from a
reading of the plan's release 1.2 section in the same way, and findings 57
to 67 from a reading of the release 1.2 specification and interface against
the requirements, before their RTL was written. Findings 68 to 73 came from
a reading of the routed release 1.2 RTL at resets, after a lost frame and at
a host address change, and of its clock crossings against the release list
of the requirements. Findings 74 to 80 came from a reading of the lane
writer's and feed's skip markers (specification and port chapter at
1792ab4, without the RTL) against the requirements, finding 81 from the
protocol model of the new rules and finding 82 from the port unit tests
written for them. Finding 83 came from top-level runs of a transmit reset
with the engines stalled, after the report slot of a900cdb. The fix column of findings
53 to 67 gives what the RTL, the flow and the manual now do, and a fix
marked *open* is not made or is made in part. The clear of deferred slots,
the dictionary options that deferred slots hold and the window lead at
depth 2 gave no failing case. Nor did the golden guard on either side of
every region boundary and for a page program that wraps, an engine reset at
the header, in the store, in the index and on the CRC bytes of a load with
and without a window command, a second reload during a drain, a reload
while the dictionary is off, or the update times, whose arithmetic was
worked again. Each finding below names its failing case, its severity, the
fix, and the test or run that covers it. A cover marked *open*, *not yet
written* or *to be written* does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A lane write pointer published once per commit jumps several Gray
       bits at once, so a sample can decode a pointer past data whose FCS
       is not yet checked.
     - high
     - Commits cross as a Gray frame count stepping by one with a
       descriptor FIFO of frame ends. Flushes and the credit stamp cross as
       held values with a handshake.
     - ``make port-test`` (crossings with synchronizers that resolve each
       bit on a random edge), ``make flow-skew`` (routed skew of all 34
       Gray-coded buses at most 0.652 ns against 8 ns on the one-engine
       build; no eight-engine run has been routed)
   * - 2
     - A 3-byte copy of 4 bytes inside a literal run costs one byte more
       than the literals, so 4-byte matches more than 2,048 bytes back
       expand the output by a fifth. (The plan's example of short hex
       strings does not expand in this engine, because its matches are
       near and take 2-byte copies.)
     - high
     - A copy is taken only when its command bytes plus 2 are at most the
       bytes it covers.
     - ``make corpus-runs`` and ``make corpus-ci`` (bound on every job of
       three corpora, and seen to fail with the rule loosened); model test
       of the far-token input
   * - 3
     - A 4 KB lane holds two full frames, and its credit returns after the
       host has had to stop.
     - high
     - The transmit MAC stamps credits as each frame starts, and lanes are
       8 KB, which leaves the host 80 µs.
     - ``line_rate`` and ``line_rate_random`` in ``make tb-long`` on eight
       engines with the host's 80 µs turnaround (119.3 to 119.7 MB/s a
       port, hosts waiting for credit 0.2 to 0.6% of the line time)
   * - 4
     - A lane restarted at offset 0 after a clock loss announces a limit
       that the host's numbering has long passed, so the port never
       resumes.
     - high
     - Lanes never renumber within a generation. A new generation starts
       at the committed offset, and old-generation frames are dropped.
     - ``make model`` (clock configuration), ``rxc_lost`` and
       ``tb_rxc_loss_queued_jobs`` in ``make tb-short``
   * - 5
     - A lost last frame leaves the bound engine waiting forever.
     - high
     - Reports carry the committed offset, the host resets a lane that
       lags for longer than the lane timeout, and a job timeout ends a job
       that waits too long.
     - ``make model`` (losses configuration), ``fcs_last_frame`` and
       ``job_timeout`` in ``make tb-short``
   * - 6
     - A reload either binds a job to a half-written dictionary or waits
       for a moment with no open job that never comes.
     - high
     - A reload stops binding, lets bound jobs end, installs and checks,
       then resumes. Release 1.2 replaces this with the reload that never
       stops binding (findings 53 and 57).
     - ``make model`` (reload configuration). The top-level tests
       ``reload`` and ``tb_reload_ending_job`` in ``make tb-long``, which
       pass at fd41dca and at a6f3a01 (``make release``).
   * - 7
     - A match at the longest distance compares against bytes that input
       has already overwritten while a verify result is pending.
     - high
     - The hash front leads the decision by at most 64 bytes.
     - ``make engine-test`` (a copy at 8,096 with verify results held
       back 120 to 400 cycles), ``far_match`` in ``make tb-short``
   * - 8
     - The golden bitstream at address 0 always boots, so an update never
       runs.
     - high
     - Update bitstream at 0, golden at 0x400000, a spare golden copy at
       0xC00000, jump table in the last 256 bytes. Release 1.2 moves every
       golden region to the upper half (finding 55).
     - ``make release-flash`` packs seed 1's bitstream (``FLOW_SEED``)
       into the update slot with ecpmulti, and refuses to pack it when
       nextpnr reported a missed clock on that seed (since 8bfed64). It then
       checks the region addresses, the bitstream preambles, the erased
       dictionary slots and the jump table (``flow/check_flash.py``). It
       passed on the eight-engine image at 827ea3e, whose seed 1 met every
       clock (:doc:`handoff`). The fallback itself cannot be shown without
       a board.
   * - 9
     - Head-table entries cleared to an epoch that a later job uses look
       valid to that job.
     - medium
     - Epoch 0 marks an empty entry and jobs use 1 to 31.
     - ``make engine-test`` (two epoch wraps), ``epoch_wrap`` in ``make
       tb-short``
   * - 10
     - One grant per slice per cycle gives half the verify capacity that
       the rate budget needs.
     - medium
     - A slice grants two requests per cycle when both words fit one port.
     - ``make dict-test`` (8 engines, every engine on one slice) and the
       verify rate of ``make corpus-runs`` (0.341 requests per position).
       The full-length runs report lost cycles by cause per engine (0.7 to
       3.6% waiting for verify results in ``make tb-long``).
   * - 11
     - 32 transforms with 8-byte affixes need over 13,000 LUTs in four
       verifiers.
     - medium
     - Up to 16 transforms with affixes of up to 4 bytes, picked by the
       image builder.
     - missed: a verifier takes 3,883 LUTs at 8 engines in ``make
       dict-ooc``, against 1,500 (the plan expected about 2,200). The 10%
       gain holds with the 16-entry list on the evaluation part
       (``make corpus-runs``), not on the holdout part.
   * - 12
     - Requests that carry their input bytes make a crossbar of over 5,000
       LUTs.
     - medium
     - Verifiers sit beside their engine pair and send only word
       addresses.
     - met: the arbiter and crossbar take 940 LUTs at 8 engines in ``make
       dict-ooc``, against 2,000 (the plan expected about 2,300).
   * - 13
     - A single-frame job lost between two intact jobs leaves no open job
       to end with an error, and the host waits for it forever.
     - high
     - A gap records a skip, the card returns a gap report with the
       skipped range, and the host fails every job with bytes in it.
     - ``make model`` (between configuration, and seen to fail with the
       old rule), ``tb_gap_single_frame_job`` and ``fcs_lost_single`` in
       ``make tb-short``
   * - 14
     - A receive clock loss that flushes the lane destroys complete jobs,
       and a new generation at the consumed offset reuses buffer space
       that queued jobs still hold.
     - high
     - Committed frames and their pointers are outside the receive reset.
       The lane drains to the cut before the new generation starts at the
       committed offset.
     - ``make model`` (clock configuration), ``make port-test`` (clock-
       loss cut), ``tb_rxc_loss_queued_jobs`` and ``rxc_lost`` in ``make
       tb-short``
   * - 15
     - An engine reset that waits for every lane's flush handshake stays in
       reset while one receive clock is stopped.
     - high
     - The engine domain leaves reset without the stopped port, whose lanes
       finish their flush when RXC returns.
     - ``make model`` (reset configuration),
       ``tb_engine_reset_rxc_stopped`` in ``make tb-short`` (passes since
       the lane writer drops the action of a frame cut by the receive
       reset), ``engine_reset_cut_frame`` in ``make port-test``
   * - 16
     - The window holds bytes 95 past the decision, so distances from
       8,097 to 8,128 read overwritten bytes.
     - high
     - The longest distance is 8,192 − 64 − 32 = 8,096 in the engine and
       the model.
     - ``make model-test`` (distances 8,096 to 8,197) and ``make engine-
       test``
   * - 17
     - A credit limit from the exact consumed offset lets the host send a
       frame that the lane writer, which sees the pointer in 4-entry words,
       rejects.
     - medium
     - The credit limit is the consumed offset rounded down to 4, plus
       8,192.
     - ``make model`` (seen to fail without the rounding), ``make port-
       test`` (a frame ending at the exact limit), ``credit_edge`` and
       ``tb_credit_word_rounding`` in ``make tb-short``
   * - 18
     - The transmit queue takes one byte per ``eng_clk`` cycle, 90 MB/s,
       while a port returns up to 120 MB/s on incompressible input.
     - high
     - Widen the transmit queue and the engine output to two bytes per
       cycle.
     - ``make engine-test``, ``make dispatch-test`` and ``make port-test``
       (two bytes a cycle), ``line_rate_random`` in ``make tb-long``
   * - 19
     - A host that fails a job on its gap report later receives that job's
       own end command for a job no longer in flight.
     - medium
     - The host fails only jobs whose first entry lies in a reported
       range. A job that began earlier gets its own end command.
     - ``make model``, ``tb_gap_report_before_end`` in ``make tb-short``
   * - 20
     - After a lane reset the new generation reaches the host in the
       header of a frame queued ahead of the bound job's end command.
     - medium
     - A new generation is reported only when no engine holds an old job
       of the lane and the transmit FIFO holds none of their frames.
     - ``make model``, ``tb_lane_reset_end_order`` and
       ``tb_generation_after_fifo`` in ``make tb-short``
   * - 21
     - After a receive clock loss, jobs whose frames all arrived while the
       clock was stopped wait forever for an end command.
     - medium
     - The host fails every job without an end command when the
       generation changes, with no exception for a clock loss.
     - ``make model``, ``tb_rxc_loss_unsent_jobs`` in ``make tb-short``
   * - 22
     - A host that keeps sending a job after its end command gets a
       continuation frame committed with no job open.
     - low
     - The host sends no frame of a job that has ended or failed, and the
       lane reader discards data outside a job.
     - ``make model``, ``tb_lane_end_mid_job`` in ``make tb-short``
   * - 23
     - A reload that installs while an engine still hands over its end
       command changes the dictionary inside that job.
     - high
     - ``bound_idle`` means every engine is idle with its last frame
       taken. Release 1.2 replaces it with ``old_jobs_idle`` (finding
       57).
     - ``make model`` (reload configuration). ``tb_reload_ending_job`` in
       ``make tb-long``, which passes at fd41dca and at a6f3a01 (``make
       release``).
   * - 24
     - A frame granted in the cycle after its engine's bind reads a free
       job-table entry.
     - medium
     - The table has no bypass. A frame of a job is granted no sooner than
       the engine's first frame after ``job_start``, two cycles after the
       bind, and frames of one engine are a header apart.
     - ``make model`` (dispatcher pipeline, and
       ``dispatch_pipeline_early_frame``, which shows that an engine
       offering a frame in the cycle after its bind would read an unwritten
       entry)
   * - 25
     - Four ports at line rate need 60.1 MB/s from each of eight engines,
       but an engine cost 1.43 to 2.0 cycles per byte (45 to 63 MB/s), and
       it waited for its last output frame to leave before it took the next
       job.
     - high
     - The next job starts while the last frames drain, copied positions
       leave the queues at once, and the window is read in two-byte words
       so the front and the extension do not share a port.
     - ``make engine-rate`` (1.240 cycles per byte on the evaluation mix at
       lazy depth 1; style sheets, JSON and depth 2 still miss 1.25),
       ``line_rate`` in ``make tb-long``
   * - 26
     - With two jobs per engine, a new job was bound to the lowest free
       engine even when that engine still drained a job and another engine
       was empty. Behind a full transmit FIFO of port 0 the new job of port
       1 could write only 556 bytes of output and then stall for about
       25 µs.
     - medium
     - An engine that holds no job is chosen first.
     - ``make dispatch-test`` (a bind to an engine that holds a job while
       another held none fails; seen to fail without the fix)
   * - 27
     - The job timeout prescaler was cleared one cycle late, so a
       microsecond lasted 91 cycles and the timeout ran 1.1% long.
     - low
     - The prescaler wraps on its own count.
     - ``make dispatch-test`` (a tick every 90 cycles, seen to fail without
       the fix)
   * - 28
     - The token input stage of the dispatcher added about 1,000 LUTs at
       eight engines.
     - medium
     - Reset and cut tokens bypass the stage, which holds the entry only.
       The dispatcher stays over its budget.
     - open. The dispatcher is 4,022 LUT4 against 2,500 in the
       whole-design synthesis of fd41dca (``make flow-synth``), and 4,046
       logic cells out of context at a6f3a01 (``make dispatch-ooc``, every
       seed above 120 MHz).
   * - 29
     - The dispatcher missed 120 MHz out of context (102.9 MHz) on a path
       from the job table through the framers' frame-ready logic.
     - medium
     - The framers' choice and the entry lanes are registered.
     - ``make dispatch-ooc`` (121.6 to 133.9 MHz on seeds 1 to 4)
   * - 30
     - ``tok_ready`` to the port depended combinationally on the token kind
       and the reader's state, so a port-to-dispatcher-to-port path remained
       in one cycle.
     - low
     - ``tok_ready`` is a flip-flop, set a cycle ahead from the port's token
       and a two-entry input stage. It relies on the port offering no
       reset, cut or skip token in the cycle after an entry with
       ``tok_eof`` low, and a lane loses one cycle after each frame and
       each skip. Every other output of the dispatcher leaves a flip-flop
       too.
     - ``make dispatch-outputs`` (20 of 20 outputs from flip-flops, 9 of 20
       before), ``make dispatch-test`` (full rate, reset and cut tokens on
       busy and quiet lanes), the port rule asserted in ``tb_top`` during
       ``make tb-short``, and ``make flow-boundaries``
   * - 31
     - The Murphi model of the job table has no lanes, ports or lane
       events, so the new-generation rule and the per-port framer choice
       with two entries per engine are not model-checked.
     - low
     - None. The omission is stated in :doc:`protocol_model`.
     - ``make dispatch-test`` only
   * - 32
     - Each engine's ``out_valid`` passed through the output framers into
       ``out_ready`` of every engine in one cycle (up to ten logic cells,
       across the die at eight engines).
     - high
     - A two-entry register slice per engine at the top level, and the
       dispatcher's ``out_ready`` from a flip-flop.
     - ``make flow-boundaries`` (72 failing classes before, none after),
       ``make tb-short``
   * - 33
     - The crossbar's copies of every slice read per verifier, cleared by
       16 synchronous resets on 260 flip-flops each, could not be placed by
       nextpnr at the eight-engine density.
     - high
     - One register per slice read without reset, and a registered one-hot
       choice of the slice in each verifier (2,063 LUT4 more, 3,088
       flip-flops fewer).
     - ``make dict-test``; no later placement run failed on the crossbar
       (``runs/pnr-full.md``)
   * - 34
     - The control unit's 4,900 flip-flops on seven clocks, with a clear
       per counter shadow and per register copy, could not be placed by
       nextpnr at the eight-engine density. A logic tile takes flip-flops
       of one clock and one LSR net only, and the shadows of every domain
       met in one gather tree.
     - high
     - Synchronous resets shared by fewer than 16 flip-flops are built in
       LUTs. Since 403a01b each domain selects the requested counter beside
       the counters and keeps one shadow, so the control unit reads six
       shadows instead of gathering 96 (5,005 to 1,628 flip-flops, 3,135 to
       283 nets into the unit).
     - ``runs/pnr-full.md`` (seeds 1 to 4 of ad4139c and 04806a6 place, and
       the control unit leaves the heat map), ``make ctl-test`` (with
       ``counter_values``, ``counter_clocks`` and ``counter_resets``) and
       ``make tb-short``
   * - 35
     - Yosys 0.69's ``-cmp2softlogic`` inverts the equal case of a
       comparison with a constant left operand, so the synthesized card
       returned wrong command streams.
     - high
     - The flow and the unit syntheses leave the option out.
     - ``make gate-smoke GATE_ENGINES=1`` (:doc:`testbench`), which passes
       at b1aec05
   * - 36
     - The engine's netlist with the position queue's low bits in a block
       RAM marked ``(* no_rw_check *)`` failed the engine's unit testbench
       at gate level, and a generic synthesis with every ``no_rw_check``
       collision unknown failed job ``short33`` before that block RAM
       existed.
     - high
     - The position queue's memory is LUT RAM. The memory behind
       ``short33`` is the head table bank, which reads the entry its own
       write replaces and needs the read-before-write mode that
       ``no_rw_check`` left to Yosys. It instantiates DP16KD in
       ``READBEFOREWRITE`` since d843eda, and the other ``no_rw_check``
       memories are listed with their reasons (:doc:`specification`).
     - ``make engine-test`` (fails at ``short33`` with the bank in
       ``NORMAL`` or ``WRITETHROUGH``), ``make flow-sim-test``
       (``tb_ram_collision``, ``flow-ram-mutant``), ``make tb-short``,
       ``make tb-xcheck``, and ``make gate-smoke`` on the flat eight-engine
       netlist with the collision model, which pass at a6f3a01 (``make
       release``, ``runs/release.md``)
   * - 37
     - ``eng_rst`` and ``tx_rst`` each left one synchronizer and reached
       flip-flops on both sides of the device (212 and 213 tiles of
       half-perimeter). nextpnr times an LSR input like a data input, and
       the release has to reach every flip-flop in one period. The
       placement estimates were 46.9 MHz for ``eng_clk`` and 87.7 MHz for
       ``tx_clk``.
     - high
     - Every port, engine, the dispatcher and the dictionary has its own
       reset synchronizers, kept apart in the flat image, and the engine
       and the dispatcher copy their reset per block. Units of one domain
       may leave reset one cycle apart, which the reset tests simulate with
       each unit a cycle late and a cycle early against the others.
     - ``runs/pnr-full.md``; the ``_skew_`` variants of ``engine_reset``,
       ``transmit_reset``, ``board_reset`` and ``port_disable``
       (:doc:`testbench`), 25 in ``make tb-short`` and all 79 in ``make
       tb-long``, which pass at a6f3a01 (``make release``)
   * - 38
     - At 91% of the logic cells the units do not stay compact: an engine's
       clear and idx_rd enable (531 and 566 users) and a verifier's request
       enables span 130 to 165 tiles, and router2 stops improving at about
       65,000 overused wires, most of them in the middle of the die and on
       the verifiers' word selects and enables. The ports' regions of
       ``flow/floorplan.py`` make the legaliser give up.
     - high
     - The image is synthesized flat and placed by the static placer (82%
       of the logic cells at 9953a52), the engine, dispatcher and verifiers
       have register copies of their widest enables and resets, and the
       synchronizers are kept apart in the flat image. router2 now comes
       down to 11,465 overused wires at best; the verifiers, the control
       unit and the dispatcher carry most of it.
     - closed for release 1.0. ``make release-pnr`` at a6f3a01 meets
       every clock on all four seeds with no hold violation listed
       (``runs/release.md``), ``make engine-fanout``, ``make
       dispatch-test``, ``make flow-image-check``. router2 is still not
       used (``runs/pnr-full.md``).
   * - 39
     - The depth-2 engine had run only in its own testbench and out of
       context. ``montero_top`` and the dispatcher's engine bench
       instantiated ``match_engine`` without ``LAZY_DEPTH``, and the
       top-level reference model ran at depth 1, so the whole-design
       synthesis, ``release-pnr``, the top-level tests and the gate-level
       smoke test had run at depth 1 alone.
     - high
     - ``montero_top``, the benches and the model take the lazy depth and
       build depth 2 by default, and a boot fails when the card's depth
       differs from the model's. Every release check runs at depth 2.
     - ``make release`` at c4a3e51 (``runs/release.md``): ``release-pnr``,
       ``tb-long``, ``tb-coverage``, ``tb-xcheck`` and ``gate-smoke`` at
       depth 2
   * - 40
     - Lazy depth 2, weighing every option at *c* + 2, gives more command
       bytes than depth 1 on both parts of the corpus: 5,271,879 against
       5,268,633 on the evaluation part (+0.06%) and 4,985,361 against
       4,978,068 on the holdout part (+0.15%) with the dictionary on.
     - high
     - The depth-2 rule weighs only the dictionary option at *c* + 2,
       which must beat *B*\ (*c*) by more than 1. It gives 5,266,336 and
       4,977,516 command bytes, and exactly the bytes of depth 1 with the
       dictionary off. The earlier rule stays in the model as
       ``lazy_full`` for comparison. See finding 48 for the narrowing.
     - ``make corpus-runs`` and ``make corpus-ci`` at cf75886 fail when
       depth 2 gives more command bytes than depth 1 on either part, and
       the check failed on the full rule (``runs/model-compression.md``)
   * - 41
     - At lazy depth 2 an engine cost 1.334 cycles per byte on the
       evaluation mix and 1.394 on style sheets against 1.25 (``make
       engine-rate`` at f1c4c5f), because a copy waited for the window
       length of *c* + 2 and the one extension unit resolves lengths one
       at a time.
     - high
     - The position *c* + 2 needs no window length under the rule of
       finding 40, and it is read from the staging register (finding 49).
       The mix costs 1.240 at both depths. Style sheets and JSON still
       cost more than 1.25 at both depths (README known issue 4).
     - ``make engine-rate`` at c4a3e51, and ``line_rate``,
       ``line_rate_random``, ``unequal_load`` and ``rxc_lost_full_load``
       of ``make tb-long`` at depth 2. Not written: a line-rate case in
       which the host puts 60% of a port's bytes on one lane.
   * - 42
     - ``make engine-ooc`` checked depth 2 against 3,300 LUT4, a tenth over
       the 3,000 budget, but the requirements allow a tenth over the
       released engine (2,960 LUT4 with the hierarchy kept at a6f3a01,
       so 3,256). The eight engines took 23,233 of 24,000 LUT4 at depth 1
       (``make flow-synth`` at fd41dca).
     - medium
     - ``engine-ooc`` also checks depth 2 against depth 1 from the same
       sources (LUT4 at most 1.10 times, and eight engines within the EBR
       and multipliers left), and fails at a limit of 0.9. The eight
       engines take 23,600 LUT4 at depth 2 (``make flow-synth`` at
       d6e9f0e).
     - ``make engine-ooc``, ``make flow-synth``
   * - 43
     - The decision's paths were the worst out of context at depth 2, and
       the full image had never been placed at depth 2.
     - medium
     - With two slots at both depths the decision's paths are those of
       depth 1 plus the registered far score of the staged record. The
       full image at depth 2 meets every clock on all four seeds at
       d6e9f0e (``eng_clk`` 94.00 to 99.58 MHz) and at c4a3e51 (91.03 to
       99.40 MHz), with 1.1% of margin on the worst seed.
     - ``make engine-ooc`` (worst 126.55 MHz at depth 2) and ``make
       release-pnr`` at c4a3e51
   * - 44
     - Depth 2 had few directed tests: one seed of ``engine-test`` and one
       directed case in the model's unit tests.
     - medium
     - ``test_lazy_depth2`` checks ties and margins at *c* + 2, the window
       option at *c* + 2 left out, the dictionary option counted where the
       window option wins, chains of deferrals and cases at the job end.
       The same inputs are 22 named jobs of the engine bench, five of them
       with the length at *c* + 1 still open, and ``engine-test`` runs
       depth 2 on seeds 3, 4 and 14.
     - ``make model-test``, ``make engine-test``. Each new check failed on
       at least one altered model, and each named job failed against a
       wrong model, in scratch runs that were not committed.
   * - 45
     - An extension could start while only the full token queue held back
       a known decision, and a completion written in the cycle in which the
       slots shift was then dropped.
     - low
     - An extension starts only while no decision is known, nothing is
       decided in the cycle a length is written, and an assertion checks
       that a completion and a shift never meet. The assertion fired on
       seed 2 with a third slot before the second change.
     - ``make engine-test``. With the start gated by ``decide`` again the
       bench passes seeds 1 to 5 and fails only on seeds 21, 24, 35 and
       36 (at bd4b1a0), which ``engine-test`` does not run.
   * - 46
     - The 10% dictionary-gain bar was checked at lazy depth 1 alone.
     - low
     - The bar is judged at depth 2, with depth 1 printed beside it:
       14.55% (evaluation) and 3.98% (holdout).
     - ``make corpus-runs`` and ``make corpus-ci`` at cf75886
   * - 47
     - The specification named no shipped depth for release 1.1, and no
       register tells a host or a tester the depth of the image, while the
       command stream differs with the depth.
     - low
     - The Decision section gives the depth of each release. The register
       field is not added: ``ID`` reads 0x4D420001 at both depths (README
       known issues). Release 1.2 adds ``BUILD``, whose bits 7 to 4 give
       the depth.
     - a reading of the documents
   * - 48
     - The requirements ask for lazy evaluation over two deferred
       positions. The rule of finding 40 weighs window options at
       *c* + 1 alone, so on the evaluation part 38,375 window options at
       *c* + 2 that beat *B*\ (*c*) are never weighed, and with the
       dictionary off depth 2 equals depth 1.
     - high
     - The specification names the rule as two deferred positions for
       dictionary copies and one for window copies, with the figures of
       both rules. The full rule costs more bytes and misses the rate, and
       a window option at *c* + 2 judged on its first 7 bytes gave more
       bytes than depth 1 on the holdout part. The narrowing needs the
       consent of the requirements' owner (README known issues).
     - ``make corpus-runs`` (three rules), ``make engine-rate``
   * - 49
     - With the rule of finding 40 and a third slot, the mix still cost
       1.257 cycles per byte: after each copy the third slot added one
       more passed record to pull and one more record to wait for.
     - high
     - The staged record is *c* + 2 whenever slot 0 holds the cursor (an
       assertion checks it), so depth 2 keeps two slots and weighs the
       staged record's registered far score. The bench's rate inputs cost
       232,138 cycles at depth 2 against 232,142 at depth 1.
     - ``make engine-test`` (``--rate``), ``make engine-rate``
   * - 50
     - A verify result that returns after the cursor has run 128 or more
       positions past its dropped position was read as ahead on 8 bits and
       blocked the result queue: seeds 19, 23 and 24 of the engine bench
       hung, with a result 167 cycles late. Release 1.0 has the same check.
       The dictionary's worst measured latency is 79 cycles.
     - high
     - A result takes the tag of its place in the engine's request order,
       in which the dictionary returns each engine's results, from a ring
       that holds 32 outstanding requests and has 64 tags, so it is matched
       exactly however late it returns. The check on 10 bits of the
       position, which held for round trips up to about 440 cycles, is gone.
     - ``make engine-test``: three jobs whose results return 200 to 300
       cycles late, which failed on the 8-bit engine, and four returned
       500 and 2,000 cycles late, on which the 10-bit engine (7017f5f)
       hangs at 2,000 cycles on seeds 1 to 4. The order assertion stops
       the bench run with swapped results.
   * - 51
     - The held-output step of the engine bench held two random jobs whose
       frames could not fit the frame buffer together, and then waited
       for ever (seeds 9, 11 and 14).
     - medium
     - The bench takes a pair whose frames fit, and ``engine-test`` runs
       seed 9 at depth 1 and seed 14 at depth 2.
     - ``make engine-test``; seeds 1 to 24 pass at both depths at
       1ce0a94
   * - 52
     - The margin and the dictionary-only rule were chosen after both parts
       of the corpus had been seen.
     - low
     - Two parts generated with new seeds gave −0.058% and −0.005% against
       depth 1, and margins 0 to 3 lie within 0.02% of one another, so the
       choice does not rest on the committed parts alone.
     - scratch runs of ``mbr-stats`` on the fresh parts at bd4b1a0, not
       committed
   * - 53
     - A host on port 0 trickles a 20 MB response at 10 MB/s, inside the
       lane timeout, so its job stays bound for 2 s. A reload that stops
       binding lets the other seven lanes fill within about 140 µs, and
       for 2 s the card carries 10 MB/s of the 481 MB/s offered, then
       nothing for the 47 to 94 ms of the load. A 1 MB job bound at the
       request still stops every port for about 12 ms, so every update in
       service meets the stop.
     - high
     - A reload never stops binding. Jobs bound from the start marker to
       the end of the load run with the dictionary off and set bit 7 of
       their end status, jobs bound before it keep the old image, and
       ``DRAIN_TIMEOUT`` (20 ms by default) ends those still open with
       status 0x05, which ``ABORT_RELOAD`` counts (:doc:`specification`,
       Reload, and :doc:`dispatcher`, Reload).
     - ``make dispatch-test`` at 6667c5a (two directed reloads against a
       trickled job, with a 40 µs deadline and without one).
       ``reload_trickle`` in the short set at 4e2f295 and in the long set,
       run alone at 4e2f295, where the trickled job ended with status 0x05
       2,014 µs after the reload write against a deadline of 2,000 µs and
       ports 1 to 3 moved 119.4 to 119.5 MB/s against a bar of 117.5.
       ``update_in_service`` in the short set at 8a919e1, every job checked
       against the image of its bind. The long ``update_in_service`` has
       not been run to its end (README known issue 50).
   * - 54
     - The engine domain is reset 20 ms into a load. A loader that went on
       from the byte it had reached would let the installer write the rest
       of the image from address 0, and a CRC taken over the flash bytes
       would still pass, so dictionary copies would name wrong words under
       a good status.
     - high
     - None needed, because the loader starts again from the update
       image's header whenever the engine domain leaves reset. This holds
       with the flash window too, because a load whose flash the window
       took during the reset waits for the window's command and then starts
       from the header (:doc:`specification`, Flash at a reset).
     - ``loader_engine_reset`` and ``window_load`` (a window READ during
       an engine reset in mid-load, and the load restarted from the update
       header after it) in ``make ctl-test`` at bd36905.
       ``flash_engine_reset_header_window_off`` in ``make tb-short`` at
       bd36905, and ``flash_engine_reset_index_window``, run alone at
       d51cc3a, which installed the new image after the restart. The other
       ``flash_engine_reset_`` tests of the long set have not been run.
   * - 55
     - The golden regions lay at 0x400000 to 0x83FFFF and from 0xC00000 to
       the top, with the update dictionary at 0x840000. Status-register
       protection covers one range from the top or from the bottom of the
       array, so a range that covers the golden regions covers an update
       slot too, and the flash ignores a window PAGE PROGRAM there. Parts
       with individual block locks power up locked and need an unlock
       opcode that the window refuses.
     - medium
     - Both update slots lie in the lower half (bitstream at 0x000000,
       dictionary at 0x400000) and every golden region in the upper half,
       which one range from the top protects (:doc:`specification`, Flash
       map and image).
     - ``flash_update_slot`` and ``flash_refusals`` (the guard on either
       side of every region boundary) in ``make tb-short`` at d51cc3a and
       bd36905, against a flash model that ignores a program or erase in
       the upper half, ``window_guard`` in ``make ctl-test`` at bd36905,
       and the guard for all 16 M addresses in ``make model-test`` at
       d85a4c3. ``flash_refusals_all`` and ``flash_update_slot_full`` of
       the long set have not been run (README known issue 48).
   * - 56
     - A verifier takes one candidate a cycle from its engine pair, so on
       content where every position passes the index check bits an engine
       runs near half a position a cycle, and eight engines carry near
       360 MB/s against the 481 MB/s of four ports. A stream of
       minimum-size jobs is held below line rate by the per-job cost and
       the head-table clear in the same way.
     - medium
     - Line rate is required and shown for each kind of content of the
       evaluation corpus, for its responses under 1 KB and for the mix with
       its responses over 100 KB. For content on which nearly every
       position passes the check bits the hand-off gives the measured
       floor, and the credits slow the hosts with no dropped frame
       (:doc:`specification`, Rate by content, and :doc:`handoff`, Rate
       floors). Streams of minimum-size jobs hold the frame rate of the
       line, so they set no floor on this design.
     - ``rate_markup``, ``rate_scripts``, ``rate_style``, ``rate_small``,
       ``rate_mix_large`` and ``floor_index_hits`` at aa8262a, and
       ``rate_json`` and ``floor_minimum_jobs`` at 4e2f295, each run alone
       with ``tb_sim --long`` (:doc:`testbench`, Rate by content and reload
       in service). No frame was dropped, and every port held its bar
       except on index hits (77.8 to 78.5 MB/s, the hosts waiting on
       credit).
       ``make engine-rate`` at 277df59 gives 74.8 MB/s on index hits with
       the corpus image.
   * - 57
     - A reload's drain ends when the engine of every job bound with the
       dictionary on is idle with its last frame taken, but binding goes on
       and an engine holds two jobs. A trickled job cut at the 20 ms
       deadline leaves its end command in engine 0, the host sends the job
       again, and with the other engines busy the new job is bound to
       engine 0 with the dictionary off. Engine 0 is not idle until that
       job ends 2 s later, so the install waits 2 s past the deadline,
       every job on the four ports runs with the dictionary off, and every
       window go is refused with reason 3. The deadline cannot cut that
       job, because it runs with the dictionary off. ``bound_idle``, which
       every grant clears, would not rise at all while the ports send.
     - high
     - The drain follows jobs, not engines. It ends when no job bound with
       the dictionary on is left, that is when the engine of each such job
       has taken its end token and has every verify result of it back,
       whatever job that engine runs next. A cut job sent again is bound
       with the dictionary off and does not hold the drain
       (:doc:`specification`, Reload). The dispatcher's ``old_jobs_idle``
       follows this rule. An engine that holds the output frames of two
       ended jobs keeps ``job_idle`` low, so the drain also waits for the
       older job's last frame, at most one job's output (README known
       issue 53).
     - ``make dispatch-test`` at 6667c5a and in ``make -j8 test`` at
       bd36905 (``old_jobs_idle`` low while an engine holds a job bound
       with the dictionary on, and high within 4 cycles of the last one's
       end), and ``make model`` at 67246cc with binding during the drain,
       the deadline and the job sent again (``job_protocol_reload``) and
       two jobs per engine (``dispatch_pipeline_reload``), whose run
       ``dispatch_pipeline_bound_idle`` shows this case.
       ``tb_reload_deadline_resend`` in ``make tb-long`` (the cut job sent
       again and bound to the same engine, the install beginning while it
       runs), to be written
   * - 58
     - :doc:`handoff` and the loader steps of :doc:`control` still give the
       release 1.1 map, and the specification sends the reader there for
       the programming file and the protection. The programming file made
       with ``dd`` at 64 KB blocks 128 and 132 puts the golden and update
       dictionary images at 0x800000 and 0x840000, inside the golden
       bitstream. The loader then finds both dictionary slots (0x400000 and
       0xC00000) erased and runs with the dictionary off (``LOAD_STATUS``
       0x22), and a failed update has no golden bitstream to fall back on.
       The hand-off also asks for individual locks on 0x400000 to 0x83FFFF,
       which cover the update dictionary slot, and says that no register
       reaches the flash and that a reload stops binding.
     - high
     - The hand-off gives the release 1.2 map. ``make release-program``
       writes the update and golden dictionary images at 0x400000 and
       0xC00000 with ``mbr-flash --base``, and ``mbr-flash`` alone writes
       them at the same offsets for a programmer that takes each region
       from its own file. The hand-off asks for one status-register range
       over the upper half, describes the field update through the flash
       window with its times and the reload that never stops binding, and
       gives ``BITSTREAM`` and ``LOAD_STATUS`` code 5 in the fallback table
       and the assumed program and erase times among its flash figures.
       :doc:`control` reads 0x400000 and 0xC00000.
     - ``make release-identity-test`` at d85a4c3, which runs ``make
       release-program`` on a small routed design. ``flow/check_flash.py
       --dictionaries`` passes its programming file (magic, length field
       and CRC-32 of each dictionary slot, nothing after either image,
       preamble of each bitstream slot) and rejects one with a byte of the
       update image changed. ``make release-program`` has not been run on
       the eight-engine image.
   * - 59
     - A card reset (PLL0 out of lock for a few microseconds) falls between
       the ``FLASH_ADDR`` write of a dictionary page at 0x410000 and its
       PAGE PROGRAM go. ``FLASH_ADDR`` returns to 0x000000, the data
       pointer to word 0 and ``FLASH_STATUS`` bits 6 to 4 to 0 (accepted),
       and no register shows that a reset happened. The controller's later
       ``FLASH_DATA`` writes land from word 0, its WRITE ENABLE and PAGE
       PROGRAM gos are refused with reason 3 during the load that the reset
       starts, and when it repeats them after the load both are accepted
       and program page 0x000000 of the update bitstream. A BLOCK ERASE
       repeated in the same way clears the first 64 KB of it. The next
       power-up boots the golden bitstream.
     - medium
     - ``FLASH_ADDR`` resets to 0xFFFFFF, so a program or erase go that is
       repeated after a card reset without a new ``FLASH_ADDR`` write is
       refused by the guard with reason 2. ``FLASH_STATUS`` bits 6 to 4
       reset to 7 (no go since the card reset). The proposed ``IRQ_STATUS``
       bit is not added, because the card reset also clears ``IRQ_ENABLE``,
       so the bit could not raise the interrupt, and the refused go already
       tells the controller to write the page again from its address
       (:doc:`specification`, Flash at a reset).
     - ``window_reset_address`` in ``make ctl-test`` at bd36905 (a PAGE
       PROGRAM and a BLOCK ERASE go after a board reset with no
       ``FLASH_ADDR`` write, each refused with 2, nothing but the WRITE
       ENABLE on the pins and the flash unchanged), and both reset values
       in ``window_registers`` and ``window_reset``. Neither reset value
       has been seen to fail on a planted fault (README known issue 55).
       ``tb_window_card_reset_page`` in ``make tb-short`` (a card reset
       between ``FLASH_ADDR`` and the go, the go repeated after the load),
       to be written
   * - 60
     - The flow makes the golden copy by patching the routed configuration
       of the current release, but in later releases the hand-off keeps the
       golden bitstream that was qualified on the board
       (``RELEASE_GOLDEN``). The bitstream that ran on the board is normally
       the update copy. When a later update then fails to configure, the
       golden slot runs with ``BITSTREAM`` at 0x4D425301, and the controller
       takes it for the update. A golden bitstream from release 1.1 answers
       0x005C with access status 0x02.
     - medium
     - ``flow/check_flash.py`` unpacks the three bitstream slots and fails
       unless the update slot holds ``BITSTREAM`` 0x4D425301 and both
       golden slots (0x800000 and 0xC40000) hold 0x4D425302, so a kept
       bitstream that ran as an update copy, or one from before release
       1.2, is refused for the golden slots (:doc:`handoff`, Golden and
       update copies). A kept golden bitstream must be kept as its
       release's golden copy, because ``make release-flash`` packs
       ``RELEASE_GOLDEN`` as it is given (:doc:`specification`, Identity).
     - ``make release-identity-test`` at d85a4c3, where ``check_flash.py
       --unpack`` reads 01 in the update slot and 02 in both golden slots,
       and rejects a flash image with the copies swapped, whose golden
       slots hold 01. ``make release-flash`` with ``RELEASE_GOLDEN`` set to
       an update copy has not been run.
   * - 61
     - The plan starts a new bitstream with a PROGRAMN pulse. ecpmulti
       writes the next slot's address into each bitstream (the chain read
       with ecpunpack at 827ea3e), which under the new map puts 0x800000
       into the update copy, so a PROGRAMN pulse or a REFRESH from the
       running update loads the golden bitstream, and the new update runs
       only after a power cycle. A PROGRAMN pulse while a window program or
       erase still runs inside the flash meets a flash that answers no READ
       for up to 2 s, so the device can read neither bitstream.
     - medium
     - A new bitstream is started by a power cycle once READ STATUS bit 0
       reads 0 after the last program of the slot, so that the flash
       answers the device's first read. PROGRAMN and REFRESH are not used,
       because the update copy's next boot address is the golden bitstream
       (:doc:`specification`, Sharing the flash, and :doc:`handoff`, Boot
       addresses). The file written into the update slot stays with
       finding 58.
     - ``make release-identity-test`` at d85a4c3, where ``check_flash.py
       --unpack`` reads the boot addresses 0x800000, 0xC40000 and 0x000000
       of the three bitstream slots and rejects a flash image whose golden
       bitstream boots on to 0xD00000. The device's behaviour cannot be
       shown without a board.
   * - 62
     - An engine reset or a card reset during a window BLOCK ERASE makes
       the load wait for the erase (up to 2 s) before it reads, and with a
       flash that stays busy both polls run out (6 s). No lane grants
       credit until that load ends, so all four ports stop for that time,
       while a reload keeps them running with the dictionary off.
     - low
     - Not fixed in release 1.2. The stop stays, and the specification
       bounds it (:doc:`specification`, Loader). After a reset during a
       window program or erase no lane grants credit for at most twice
       ``FLASH_BUSY_LIMIT`` (6 s at the default) when the flash stays busy,
       or for the rest of the operation (at most 2 s, assumed) and the
       image reads (at most 94 ms) when it finishes. An engine reset adds
       at most the 83.2 µs of a window command still on the pins (README
       known issue 54).
     - ``window_reset`` and ``window_busy_timeout`` in ``make ctl-test`` at
       bd36905, and ``flash_wip_after_reset``, ``flash_busy_timeout`` and
       ``flash_resets_erase`` in ``make tb-short`` at d51cc3a and bd36905.
       In them the load after a reset polls until the erase ends, and a
       flash that stays busy fails each image after one busy limit. No
       test measures the credit stop. ``tb_engine_reset_flash_busy`` in
       ``make tb-short`` (an engine reset with a flash that stays busy),
       to be written
   * - 63
     - With ``DRAIN_TIMEOUT`` and ``JOB_TIMEOUT`` at 0, a host that stops
       in the middle of a job bound with the dictionary on keeps a reload
       draining for ever. Every job on the four ports runs with the
       dictionary off, and every window go, a READ included, is refused with
       reason 3. A ``DRAIN_TIMEOUT`` write applies only from the next load,
       so only an engine reset, which loses every open job, ends the drain.
     - low
     - Not changed, and the outcome is stated (:doc:`specification`,
       Reload). With both registers at 0 such a job holds the drain until
       its host resets the lane. The board controller recovers with an
       engine reset, which ends every open job and starts the load again. A
       ``DRAIN_TIMEOUT`` write during a drain applies from the next load
       (README known issue 53).
     - ``make model`` at 67246cc, whose run ``reload_no_deadline`` shows
       the drain open for good with no deadline and no job timeout, and
       the directed reload of ``make dispatch-test`` (in ``make -j8 test``
       at bd36905) with ``DRAIN_TIMEOUT`` 0, whose stopped job holds the
       install until the job timeout ends it. ``tb_reload_deadline_written``
       in ``make tb-short`` (both registers at 0, window gos refused with
       reason 3 during the drain, and an engine reset that ends it), to be
       written
   * - 64
     - Three meetings have no stated outcome. The drain deadline and a job
       timeout, skip, reset or cut token can end one job in the same cycle,
       which gives status 0x05 or the other status and counts the job in
       ``ABORT_RELOAD`` or in the other counter. A ``CONTROL`` write can set
       bit 8 together with bit 0, or while bit 0 is held, and whether that
       reload is remembered for a second load after the reset's load is not
       said. A ``DRAIN_TIMEOUT`` write can land in the cycle in which the
       start marker arrives.
     - low
     - Each outcome is stated (:doc:`specification`, Binding and job ends,
       and Reload). When the deadline and another end meet in one cycle,
       the job ends with the other status and only that cause's counter
       counts it, and the lane reader gives the other end precedence
       (:doc:`dispatcher`, Reload). A reload requested in the write that
       sets ``CONTROL`` bit 0 or while bit 0 is set is served by the load
       that the engine reset starts, and with the write that clears bit 0
       a second load may follow or not. A ``DRAIN_TIMEOUT`` write that
       completes after the reload request and before ``STATUS`` bit 2 reads
       1 applies to that load or to the next, because the value crosses as
       a held value.
     - ``tb_reload_deadline_meets_timeout`` and
       ``tb_reload_during_engine_reset`` in ``make tb-short``, and a
       ``make dispatch-test`` case in which the deadline meets each other
       end, to be written. No bench places the deadline and another end in
       one cycle on purpose.
   * - 65
     - ``STATUS`` bits 1 to 0, ``LOAD_STATUS``, ``DICT_VERSION`` and
       ``DICT_CRC`` are given for a load that runs, but not while the
       engine domain is held in reset, when no load runs and the dictionary
       is marked not loaded, nor while a load waits for a window command.
       With ``CONTROL`` bit 0 held for an update, ``DICT_CRC`` can read the
       CRC of an image that is no longer installed.
     - low
     - A load counts as running from its request (the start of a card
       reset or an engine reset, or a ``CONTROL`` bit 8 write), also while
       it waits for the engine domain or for a window command. While it
       runs ``STATUS`` bits 1 to 0, ``LOAD_STATUS``, ``DICT_VERSION`` and
       ``DICT_CRC`` read 0, except that each ``LOAD_STATUS`` field shows its
       image's result once decided (:doc:`specification`, Loader). The
       loader clears all four within two ``ctl_clk`` cycles of the request
       (a card reset, the FIFO clear of an engine reset or the reload pulse
       of a ``CONTROL`` bit 8 write) and holds them at 0 until the requested
       load starts,
       so a load that runs on after a newer request shows no result (done).
     - ``loader_request_registers`` in ``make ctl-test`` at c448329, plain
       and with random synchronizer delays: all four read 0 just after
       ``CONTROL`` bit 0 is set and 50 µs into the engine reset, just
       after a ``CONTROL`` bit 8 write during a window READ of 256 bytes,
       and between a load and the reload requested during it. The test
       fails on the loader at a4bb341. ``window_load`` in ``make
       ctl-test`` at bd36905 and ``flash_engine_reset_index_window``, run
       alone at d51cc3a, cover the load after an engine reset.
       ``tb_identity_engine_reset_held`` in ``make tb-short``, to be
       written
   * - 66
     - A ``FLASH_DATA`` or ``FLASH_ADDR`` write while a window command runs
       is ignored and still returns access status 0x00 (done). A controller
       that starts filling the next page as soon as its PAGE PROGRAM go is
       taken loses about eleven writes during the 83.2 µs on the pins
       without a sign. The pointer stays at word 0, the last eleven words of
       the previous page go out again with the next page, and only the
       read-back finds it.
     - low
     - Not fixed in release 1.2, because the access status has two bits
       and all four values are taken. The board controller reads
       ``FLASH_STATUS`` bit 0 as 0 after a go before it writes
       ``FLASH_DATA`` or ``FLASH_ADDR``, and the update times allow for
       that read (:doc:`specification`, Update time, and README known
       issue 37).
     - ``window_opcodes`` in ``make ctl-test`` at bd36905. A
       ``FLASH_CMD``, ``FLASH_ADDR`` and ``FLASH_DATA`` write during a
       256-byte READ each return 0x00, the ``FLASH_CMD`` write sets the
       result to 5, none of them changes ``FLASH_CMD``, ``FLASH_ADDR`` or
       the pointer, the buffer then holds the READ's bytes alone, and a
       ``FLASH_DATA`` read returns 0. The testbench's board controller
       (``FlashWindow``) reads ``FLASH_STATUS`` until bit 0 is 0 after
       every go, so its page programs fill the buffer only between
       commands (``flash_update_slot`` in ``make tb-short`` at d51cc3a and
       bd36905).
   * - 67
     - The release 1.2 specification does not say how a verify result finds
       its position, so the engine keeps the release 1.1 match on the low
       10 bits of ``vr_pos`` (:doc:`engine`). A result held back for more
       than about 440 cycles, for example by forced arbitration stalls, is
       read as ahead of the cursor, stays at the head of the result queue
       and stops the engine.
     - low
     - The engine matches each result to the request that is due in its
       own request order, with tags from a ring of 64 for at most 32
       outstanding requests, so a result is matched however late it
       returns (:doc:`engine`). No tag travels to the dictionary, as
       :doc:`specification` (Verifier) would have it, so the match rests on
       the dictionary returning each engine's results in request order. A
       simulation assertion checks that order in every bench, and no proof
       covers it (README known issue 45).
     - ``make engine-test`` at c495d29 and in ``make -j8 test`` at
       bd36905. Four named jobs whose results return 500 and 2,000 cycles
       late match the model, the engine of 7017f5f, which matched on 10 bits,
       stops on the 2,000-cycle jobs of seeds 1 to 4, and results swapped
       out of order stop the bench on the order assertion.
   * - 68
     - After a card reset with the flash erased, the load ends about 5.6 µs
       after the release and every lane grants credit in generation 0. The
       lane feed's flush after the card reset then commands generation 1,
       which the writer takes only when the clock monitor declares RXC
       present (10 µs), so the first frames are dropped uncounted and the
       first job on every lane never ends. An engine reset while one port's
       RXC is stopped shows the same pattern on that port.
     - high
     - A flush closes the lane's credit until the writer acknowledges the
       next new generation (``credit_open`` in ``lane_feed``), so a report
       grants credit only in a generation that the lane accepts
       (:doc:`specification`, Generations and Credits).
     - ``generation_board_reset_credit`` and
       ``generation_clock_stopped_credit`` in ``make tb-short``, both failing
       at cb3dede and passing at fb89697; port unit test ``reset_credit``.
   * - 69
     - A 1,480-byte frame that starts 1.0 to 6.4 µs before an engine reset
       takes effect is still on the wire when the new generation starts.
       The new-generation command clears ``isolated`` and sets the expected
       offset while the frame arrives, so the frame is committed into the
       new generation, the host's next job at the announced offset is
       dropped as a duplicate, and the lane answers nothing until the
       host's lane time-out.
     - high
     - A frame during which the lane was isolated is dropped at its end
       (``isolated_since`` in ``lane_writer``).
     - ``generation_frame_across_engine_reset`` in ``make tb-short``
       (failing at cb3dede for leads of 1.10 to 5.46 µs, passing at
       fb89697); port unit test ``engine_reset_frame``.
   * - 70
     - With one engine busy, lane 0 of port 3 holds many committed frames,
       its record FIFO is full and a merged commit waits. A lost frame of
       job X makes the next frames of X and the first frames of job Y, sent
       in order and within credit, drop without a record, because a frame
       that needs a record is taken only with an empty record queue, so Y
       is lost.
     - medium
     - A skip is a two-entry marker written into the lane buffer at the
       start of the skipped range, and records carry only commits and
       resets, so a frame never waits for record space and any number of
       losses is recorded behind a full record FIFO. Discarded frames are
       held to the credit limit, which keeps every marker in the lane's
       free space.
     - ``gap_records_waiting`` in ``make tb-fewer`` (failing at cb3dede on
       ``RX_DROPPED``, passing at fb89697 and 7dfc40d); ``gap_second_loss``
       in ``make tb-fewer``, a second loss while the first loss's skip and
       a commit after it wait (failing at 084255c, Y failed by a gap report
       over its first entry and ``RX_DROPPED`` up by 3, passing at 7dfc40d);
       port unit test ``discard_full``.
   * - 71
     - A host that switches its source address every 0.5 to 3 µs while
       output frames flow gets, within 250 µs, an output frame whose
       destination mixes bytes of both addresses, because ``host_sync``
       loads ``tx_host_mac`` in any ``tx_clk`` cycle while ``tx_mac`` reads
       it a byte at a time, and the receive MAC's source register shifts
       again with the next frame. ``port_mac_tx`` reaches the source bytes
       in the same way.
     - high
     - ``rx_mac`` keeps the host address in a register of its own, and
       ``tx_mac`` copies the host and port addresses together in one
       preamble cycle of each frame. An output frame that starts 66 ns or
       more after the end of a good job frame goes to its source address,
       and one that starts 42 ns or less after goes to the previous one
       (:doc:`interface`, :doc:`clocks`).
     - ``host_address_change`` in ``make tb-short`` (2 to 6 torn frames in
       500 µs at cb3dede on six seeds, none at fb89697); port unit test
       ``host_address``; ``make port-header-check``.
   * - 72
     - The engine reset bit is set while a port's framer hands the last
       pair of a frame to the transmit FIFO. The reset reaches ``eng_clk``
       flops asynchronously at an untimed phase and clears ``txq_valid``
       part-way through a cycle, while the FIFO's write side, outside that
       reset, can load some bits of ``wr_committed`` and ``wr_frames`` and
       not others; nothing short of a transmit or card reset repairs them.
     - high
     - Only the card reset and the loss of a receive clock assert a reset
       asynchronously. The engine and transmit reset requests, port
       disable and the transmit FIFO's clears are synchronized into their
       domains, and every register of ``eng_clk`` and ``tx_clk`` takes its
       reset synchronously, so nextpnr times each reset net like data
       (:doc:`clocks`).
     - ``make flow-resets`` (in CI): 66 of 112 asynchronous reset nets
       failed at cb3dede, none of 38 at fb89697 and none of 40 at c3aa185;
       ``make flow-resets-test`` with eight planted faults.
   * - 73
     - The held-value buses (``report_sync``, ``host_sync``, the FIFO and
       lane handshakes, the ``ctl_hold_crossing`` values, the loader FIFO's
       LUT RAM read and the counter selects) had no routed-delay bound, and
       ``flow/timing_report.py`` did not count a cross-clock path over its
       period as a failure.
     - medium
     - :doc:`clocks` derives the bound of each held-value crossing, and
       ``flow/check_crossings.py`` sorts every routed path between two
       clocks into a listed crossing and holds each bus to its bound on
       every seed of ``make release-pnr``.
     - ``make release-pnr`` at cb3dede, fb89697 and 8997f7b (seeds 1 to 3)
       (``runs/crossings.md``, ``runs/pnr-full.md``); ``make
       release-crossings-test`` fails with the ``hold_sync`` bound cut to
       0.5 ns.
   * - 74
     - With the record FIFO full, the waiting commit and an open skip do not
       cross to the engine side, so the reported committed offset lags the
       host. One engine held for 3 ms by a 256 KB job on port 0, and 20
       single-frame jobs of 200 bytes on lane 0 of port 1: the report stays
       at 3,553 against the host's 4,180, and after the 1 ms lane timeout a
       host that follows the specification resets the lane and resends
       jobs the card holds whole.
     - medium
     - While eight or more records wait, the feed pops the commit at the
       head and the later commit behind it takes its place, so the FIFO
       keeps room and the waiting commit is pushed within the round trip of
       the record counts (52bfe4f). The tokens are unchanged.
     - ``committed_records_full`` (fewer set) fails at 93b3384 (committed
       offset at the end of 16 of 30 frames 50 µs after the last) and
       passes at 52bfe4f (0.76 µs); port unit test ``records_merge``
   * - 75
     - An engine reset while the record FIFO is full and a commit waits:
       the feed pops nothing in ``FLUSH_WAIT``, and the writer answers
       *isolate* only after pushing every waiting record, so the lane never
       takes its new generation and its credit stays shut until a card
       reset.
     - high
     - The feed pops records in ``FLUSH_START`` and ``FLUSH_WAIT`` as in
       ``FLUSH_DRAIN``, so the writer can push its waiting records and
       answer (52bfe4f).
     - ``engine_reset_records_full`` (short set) fails at 93b3384 (no new
       generation on the lane 300 µs after the transmit reset) and passes
       at 52bfe4f
   * - 76
     - What an isolate, a lane reset, a new generation and a port disable do
       to an open skip was not stated. An open skip kept into a new
       generation that starts at its first offset writes a zero-length
       marker over the first frame and the feed loops on it, and one written
       after the answer to *isolate* adds a commit after the final count.
     - medium
     - The port chapter states it: *isolate* is answered after the open
       skip's marker and commit, an isolated lane drops every frame, a lane
       reset frame and a new generation drop the open skip and end discard
       mode, and a port disable keeps them. The RTL of 7dfc40d does this.
     - port unit tests of the skip markers (clock loss during a marker);
       an engine reset or lane reset with an open skip has no test
   * - 77
     - The protocol model still held only committed frames to the credit
       limit and had no open skip, merge or one-entry rule, and left out a
       loss together with a clock loss, where an open skip is now dropped.
     - medium
     - The model and :doc:`protocol_model` follow the new rules.
     - ``make model``
   * - 78
     - The specification said a skip is dropped at a clock loss only when the
       record FIFO has been full since it began, but a skip is also open in
       the cycles between a discarded frame's end and the next idle line.
     - low
     - The specification says a skip not yet written into the lane buffer.
     - text
   * - 79
     - ``RX_GAPS`` (skips recorded) has no fixed count once skips merge.
     - low
     - Defined as the frames that record or extend a skip.
     - ``make port-test`` reads ``RX_GAPS``
   * - 80
     - The second entry of a skip marker can have bits 8 and 7 set, so it
       could be taken for a marker.
     - low
     - The feed reads it only as part of the marker, and the port chapter
       says so.
     - port unit tests of the skip markers
   * - 81
     - A frame is lost and the next one opens a skip, so the committed
       offset lags and the host sends a lane reset, which is lost too. The
       skip is then written, the committed offset catches up, and a host
       that resets only a lagging lane waits for a new generation for good
       (``make model``, the losses run, deadlock).
     - medium
     - The specification makes the host repeat the lane reset after each
       further lane timeout until a new generation is reported, as the
       testbench host does. The model's host does so, and the old host is
       kept as the ``lane_reset_after_open_skip`` counterexample.
     - ``make model`` at 76da662; no top-level test loses a lane reset frame
   * - 82
     - RXC stops on the receive edge on which the writer pushes a commit. The
       record count's Gray register sampled the count one edge later, so the
       count that crossed lacked the commit while the writer no longer held
       it. The cut came without the frame, and when RXC returned the stale
       count crossed and the old generation's record and entries were read
       into the new one.
     - high
     - The Gray register takes the count after the push of the same edge
       (fda85f5).
     - port unit test ``clock_loss_skip`` (failing at 7dfc40d for a stop 10
       cycles after a first frame with a gap and 7 after one without,
       passing at fda85f5)
   * - 83
     - The report slot of the transmit MAC was cleared by the transmit
       reset, so the report crossing did not load during it, and the first
       frame after the reset carried the reports of the moment the reset
       began. A lane stalled at a consumed offset of 4,190 was reported
       with limit 10,508 and committed 4,443 instead of 12,380 and 12,380,
       and with an engine reset added during the transmit reset every lane
       was reported in its old generation with credit while it was being
       flushed.
     - high
     - The transmit reset holds the slot open, so the crossing loads
       throughout the reset, as it did in the idle state before the slot
       (52bfe4f). The first frame after the reset starts a cycle later.
     - ``tx_reset_report`` (short set) fails at 93b3384 and passes at
       52bfe4f; port unit test ``tx_reset_traffic`` checks the start cycle
