Protocol models
===============

Two Murphi models check the job protocol of :doc:`specification` before the
dispatcher RTL is written. ``model/murphi/job_protocol.m`` models the
messages between the host, the link, the lane writers, the lane readers, the
engines and the transmit MAC of one port. ``model/murphi/dispatch_pipeline.m``
models the dispatcher's job table cycle by cycle. Both are checked with rumur,
whose generated C is compiled with ``-O2 -mcx16``, and ``make model`` runs
every configuration below. The run fails on any error, on a result that is
not reported, and on a run longer than five minutes.

Job protocol model
------------------

The model has one port with two lanes and two engines. Each lane has its own
host, which sends jobs of one or two frames within the credit of its latest
report and reacts to the end commands, gap reports and generations in the
output frames. The host-to-card link holds up to two frames in order and can
lose any of them, including lane reset frames. A lost frame stands for a
frame with a bad FCS. The card side has a lane writer per lane with the
generation check, the duplicate check, the credit check and the gap rule, a
lane queue that carries committed frames, skips, cut tokens and reset
tokens in order, a lane reader per lane, the dispatcher's binding, the
engines and a two-frame transmit FIFO. The transmit MAC stamps the current
reports into each frame as it is sent, and sends a credit-only frame when
its FIFO is empty and a report has changed.

The lane writer holds every frame of its generation that is not behind the
expected offset to the credit limit, whether the frame is to be committed or
discarded. A first frame that shows a gap records a skip up to its own
offset and is committed. Any other frame that shows a gap, or that arrives
in discard mode, is discarded and opens a skip up to the end of its entries,
or extends the skip that is already open. An open skip enters the lane queue
when the writer writes it, which it may do at any time, or when the next
first frame closes it, and the skip then runs from its start to that frame's
offset. Adjacent skips therefore merge in every order the writer can
produce, not only behind a full record FIFO as in the RTL. The committed
offset in the reports stops at the start of an open skip. A receive clock
loss and a lane reset drop an open skip with no gap report, and an engine
reset flushes it with the rest of the lane. The lane queue has no record
FIFO in front of it, so no frame waits or is dropped for record space.

Binding goes on through a reload. Each engine keeps, with its job, whether
the job was bound with the dictionary on and which image was installed at
the bind. The reload request stands for the start marker: from then on
every job is bound with the dictionary off, and the installer starts once
no engine holds a job bound with the dictionary on. The load then ends with
the image accepted, which installs the next image and turns the dictionary
on for later binds, or with the dictionary off. After the drain deadline
each lane reader whose bound job has the dictionary on ends it with status
0x05 and discards the rest of the job, as after a job timeout. A host that
receives status 0x05 sends the job again as a new job after its others. Each
lane has one spare job for this, which is enough because the deadline comes
once per run.

The events below are nondeterministic and happen whenever their condition
holds.

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
   * - Frame lost
     - a frame is on the link and the loss budget is not spent
   * - Open skip written to the lane queue
     - a skip is open
   * - Lane reset sent by the host
     - the reported committed offset lags the host's own, or a lane reset
       sent before has not brought a new generation, the latest report is
       current and no frame of the lane is on the link
   * - Job timeout
     - the bound job waits for data, no frame of the lane is on the link and
       the host has sent every frame of the job
   * - Receive clock stops, returns or stays stopped
     - once per run
   * - Engine reset, followed by loading
     - once per run
   * - Reload request (start marker)
     - once per run, while no load runs
   * - Install, then accept or dictionary off
     - no engine holds a job bound with the dictionary on
   * - Drain deadline
     - once per run, while the drain is open
   * - Host stops sending for good, as with ``JOB_TIMEOUT`` at 0
     - once per run, in the middle of a job

Messages are explicit records. A lane reader that meets a frame it does not
expect, an engine that meets another job's byte and a host that receives an
output frame for a job that is not in flight all stop the check with an
error. Idle fields of engines, queues, the link and the transmit FIFO are
undefined.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A job is bound at most once, two busy engines never hold one job, and
       a bound lane always has a reading engine.
   * - Data
     - Each frame is consumed by the engine that holds its job, at the job's
       next byte, and a job completes only after the host has sent all of
       it.
   * - Order
     - The host checks the sequence number of every output frame of a job,
       and nothing may follow the end command.
   * - Buffer
     - The queued entries of a lane, with two entries for each skip marker,
       never exceed its buffer and their offsets rise, so no generation
       reuses an offset that a queued frame occupies.
   * - Credit
     - A frame that the host sent within its credit, whether it is committed
       or discarded, is never rejected as an overrun by the lane writer,
       which sees the consumed offset in 4-entry words.
   * - Skip length
     - Every skip covers at least two entries, so its marker fits inside the
       skipped range.
   * - Deadlock
     - Liveness: from every state a state is reachable in which every job
       that the host sent has ended with an end command or has been failed
       by a gap report or a new generation. A clock that stays stopped for
       good and the jobs of a host that has stopped are exempt. A state with no
       enabled rule is an error unless every job is settled.
   * - Engine reset
     - Liveness: from every state the engine domain can leave reset.
   * - One dictionary per job
     - Every store and index read of a job bound with the dictionary on
       (each data entry and the end command) finds the store intact and the
       image of the bind. No install starts while such a job is open.
   * - Dictionary off during a load
     - A job bound between the start marker and the end of the load never
       reads with the dictionary on, also after the load has ended.
   * - Drain
     - The drain is held only by jobs bound with the dictionary on. Once
       none is open, the install is enabled.
   * - Drain end
     - Liveness: from every state a state is reachable in which no reload
       drains.

The liveness check asks only that settlement be reachable, which is the
fairness a real system has: the host keeps sending, the link delivers most
frames, and every timer expires. Because the fault budgets are finite, a
state in which a job is lost for good is also reached with every budget
spent, so a later fault cannot hide it.

Sizes and runs
~~~~~~~~~~~~~~

The full model at these sizes does not finish in five minutes, so
``make model`` checks eleven configurations of it. Every configuration has
two lanes, two engines, jobs of at most two frames, a two-frame link and a
two-frame transmit FIFO. A frame carries one data entry, except in
``job_protocol_sizes``, where it carries one or two.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane buffer
     - Jobs (lane 0, lane 1)
     - Faults
     - States
     - Time
   * - ``job_protocol_gap``
     - 8
     - 2, 1
     - one loss
     - 350,322
     - 9 s
   * - ``job_protocol_between``
     - 8
     - 3, 1
     - one loss
     - 2,712,837
     - 80 s
   * - ``job_protocol_losses``
     - 4
     - 2, 2
     - two losses
     - 6,258,301
     - 163 s
   * - ``job_protocol_merge``
     - 8
     - 3, 0
     - two losses and receive clock loss
     - 2,987,642
     - 67 s
   * - ``job_protocol_sizes``
     - 8
     - 3, 0
     - two losses, frames of two or three entries
     - 2,105,145
     - 48 s
   * - ``job_protocol_clock``
     - 4
     - 2, 1
     - receive clock loss
     - 747,942
     - 18 s
   * - ``job_protocol_loss_clock``
     - 4
     - 2, 1
     - one loss and receive clock loss
     - 4,636,515
     - 108 s
   * - ``job_protocol_reset``
     - 4
     - 2, 0
     - receive clock loss and engine reset
     - 254,211
     - 5 s
   * - ``job_protocol_reload``
     - 4
     - 2, 1
     - a reload with the drain deadline, a host that stops
     - 3,351,018
     - 119 s
   * - ``job_protocol_reload_loss``
     - 4
     - 2, 1
     - one loss and a reload without deadline
     - 1,377,062
     - 46 s
   * - ``job_protocol_reload_reset``
     - 4
     - 2, 0
     - a reload with the drain deadline, and engine reset
     - 310,698
     - 6 s

The times are wall-clock times with three threads on a shared machine and
include the liveness proof that follows the search. The configuration with
a buffer of 8 and two jobs on each lane also passes (4,950,591 states in
154 s), but its run time has gone past five minutes with the load on the
machine, so ``make model`` gives lane 1 one job where the buffer is 8.

Skips merge only where three frames fit in the credit, because the consumed
offset stays at the start of an open skip. With a buffer of 4 the credit
admits no frame after the first discarded one until the writer has written
the skip, so only ``job_protocol_merge`` and ``job_protocol_sizes`` extend
an open skip or close one with a first frame ahead. They carry traffic on
lane 0 alone, because two losses with a buffer of 8 and one job on lane 1
did not end within five minutes, and neither did ``job_protocol_sizes``
with a receive clock loss added. Every counterexample run below takes under
30 s with one thread. A whole ``make model`` takes about 22 minutes, much
of it in the C compiler.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Offsets do not wrap and generations do not wrap. The runs never reach the
  limits, and the model stops with an error if they do.
* A frame carries one data entry, or one or two in ``job_protocol_sizes``,
  so it takes two or three entries where a real frame takes 2 to 1,481.
  Offsets and credits count entries, not frames. The marker and the data of
  a frame are taken by the reader in one step after the marker that binds a
  job, so the consumed offset moves by whole frames.
* The rule that discards a first frame exactly one entry ahead is not
  modelled. A skip always ends at a frame boundary of the host's numbering,
  so a gap is the sum of whole frames and never one entry long. The Skip
  length property checks this in every run. Only a host that misnumbers its
  frames can leave a one-entry gap, and the model's host does not.
* The host never sends beyond its credit, so the overrun drop itself is not
  exercised. The credit check of a discarded frame is checked in that no
  frame within the credit is refused, and the Buffer property shows that
  every skip marker then lies in the lane's free space.
* The record FIFO between the lane writer and the reader is not modelled. A
  commit enters the lane queue in the step that takes its frame, so only an
  open skip holds the committed offset back. In the RTL a commit waits for
  record space only for the round trip of the record counts, because the
  feed merges commits once eight records wait (:doc:`port`). ``QCAP`` bounds the model's lane queue
  alone, and an overflow of it is an error, never a drop.
* The two cycles in which the writer writes the marker of a skip that a
  first frame closes are not modelled. A receive clock loss in them loses
  that frame with its skip, which the host cannot tell from the frame being
  lost on the link at the clock loss, a case that the model has.
* The crossings are atomic. The lane writer sees the consumed offset in
  4-entry words at once, and the committed offset and the generation reach
  the reports at once. A later view only makes a report older, which gives
  the host less credit and can only add lane resets, which the model
  already allows.
* The lane reset and the job timeout fire only when no frame of the lane is
  on the link, and the job timeout only when the host has sent the whole
  job. This follows from the 1 ms lane timeout and the 2 ms job timeout
  against a frame time of microseconds and the host's 80 µs turnaround.
* The return link is lossless and in order. A lost output frame needs a
  host timeout that the specification does not define.
* Several faults of different kinds are combined only in the reset runs
  (clock loss with engine reset, and a reload with engine reset), in
  ``job_protocol_reload_loss`` (a loss with a reload that has no deadline)
  and in ``job_protocol_merge`` and ``job_protocol_loss_clock`` (losses with
  a receive clock loss). A loss together with an engine reset is not
  checked, and neither is a loss together with the drain deadline. That
  configuration passed more than 21 million states within five minutes
  without ending.
* Only one port is modelled, so the claim that a stopped receive clock
  blocks no other port rests on the engine domain leaving reset
  independently of that clock.
* A reload ends with one image accepted or with the dictionary off. The
  second start marker that the loader sends when it goes on to the golden
  image is not modelled. Only jobs with the dictionary on hold a drain, and
  by then every job is bound with the dictionary off, so that drain is
  empty.
* A job whose descriptor asks for the dictionary off is not modelled. It is
  bound and drained like a job bound during a load.
* An engine of this model holds one job. The end command of a job stands
  for the time until every verify result of the job has returned, so a job
  with the dictionary on holds the drain until it is handed over. An engine
  that takes a job while the frames of the previous one drain is modelled
  in the job table model below.
* The reload request is the start marker itself. The cycles between a bind
  and the marker are checked in the job table model.

Decisions
~~~~~~~~~

The model had to fix these points, which the specification did not state.

* The committed offset reported to the host includes the ranges of the
  skips written to the lane, and stops at the start of an open skip.
* A frame that shows a gap and is discarded records one skip, from the
  expected offset to the end of its own entries, instead of two.
* An open skip at a receive clock loss is dropped, and the new generation
  starts at its first offset, which is the committed offset of the last
  report. The new generation fails the jobs whose first entries lie in it.
  A lane reset drops an open skip too, but its new generation starts at the
  skip's end, where the reset record is placed.
* A host that has sent a lane reset sends it again after each lane timeout
  until the generation changes, also when the committed offset has caught
  up meanwhile. The lag of an open skip ends when the writer writes the
  skip, so a host that repeats the reset only while the lane lags waits for
  good once that reset frame is lost.
* While a lane waits for its new generation, the lane writer drops every
  frame, lane reset frames included.
* A lane reset frame flushes the lane at once, and the lane reader then ends
  the bound job when it takes the reset token.
* An engine reset drops the frames in the transmit FIFO that have not
  started.
* A reload waits until no engine holds a job bound with the dictionary on,
  which includes an engine that has read its last entry of such a job but
  has not yet handed over its end command. Jobs bound with the dictionary
  off never hold it.
* A job cut by the drain deadline is ended as by the job timeout. Its first
  frame, if still queued, is discarded with the rest of the job, so that the
  lane reader does not bind it again.
* The deadline is one event per drain, and a lane reader ends its job at any
  later time while the drain is open, because ``drain_cut`` stays high until
  the install. A job bound during the drain has the dictionary off, so the
  deadline never cuts it, and in particular never cuts the job that a host
  sends again.
* With no drain deadline and no job timeout, a host that stops in the middle
  of a job bound with the dictionary on holds the drain for good. This is
  the outcome that :doc:`specification` states, and
  ``reload_no_deadline`` shows it.
* The host processes the header of an output frame before its payload.
  Because the new generation is reported only after the old jobs' frames
  have left, the order does not matter.

Counterexamples and tests
~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule was also checked with one setting loosened, and ``make model``
repeats every such run and fails unless the model reports the expected
error. Each counterexample is a top-level test.

.. list-table::
   :header-rows: 1

   * - Test
     - Loosened rule
     - Result
     - Description
   * - ``tb_gap_single_frame_job``
     - gap rule without gap reports
     - deadlock
     - A single-frame job between two others loses its only frame, and the
       host must receive a gap report for it. The model's shortest trace
       loses the first of three jobs.
   * - ``tb_credit_word_rounding``
     - credit limit without rounding to 4 entries
     - frame rejected
     - After a receive clock loss the new generation starts at an offset
       that is not a multiple of 4, and a frame sent within the reported
       credit must still be committed.
   * - ``tb_gap_report_before_end``
     - host fails every job with bytes in a reported range
     - frame for a job not in flight
     - The last frame of a two-frame job is lost, and its end command with
       status gap must be accepted after the gap report.
   * - ``tb_rxc_loss_unsent_jobs``
     - jobs after a receive clock loss end with their own status
     - deadlock
     - Jobs sent while RXC is stopped must be failed by the host at the new
       generation.
   * - ``tb_rxc_loss_queued_jobs``
     - new generation at the consumed offset without draining
     - offsets out of order
     - RXC stops with a complete job queued and a partial one, and both must
       end before the new generation, with no offset reused.
   * - ``tb_lane_reset_end_order``
     - new generation as soon as the lane is drained
     - frame for a job not in flight
     - After a lane reset the end command of the bound job must reach the
       host before the new generation.
   * - ``tb_generation_after_fifo``
     - new generation when the engines are idle, not waiting for the FIFO
     - frame for a job not in flight
     - After a lane reset the end command waits in the transmit FIFO while
       its engine is idle, and neither it nor a frame queued ahead of it may
       carry the new generation.
   * - ``tb_lane_end_mid_job``
     - host keeps sending a job that has ended
     - frame with no job open
     - RXC stops after the first frame of a two-frame job, and the host must
       not send the second frame in the new generation.
   * - ``lane_reset_after_open_skip``
     - host repeats a lane reset only while the committed offset lags
     - deadlock
     - The first frame of a two-frame job is lost and the second opens a
       skip. The host resets the lane, the reset frame is lost, and the
       writer then writes the skip, so the committed offset catches up with
       the host's own. The host must send the reset again.
   * - ``tb_engine_reset_rxc_stopped``
     - engine reset waits for every receive clock
     - engine domain never leaves reset
     - An engine reset while one port's RXC is stopped must end, and the
       other ports must run on.
   * - ``tb_reload_ending_job``
     - reload installs when no engine is reading
     - dictionary changed inside a job
     - A reload requested while an engine is handing over its end command
       must wait for it.
   * - ``reload_engine_rule``
     - install when no engine holds any job
     - drain held by a job bound with the dictionary off
     - After the request a job is bound with the dictionary off while no job
       with the dictionary on is open, and the drain must end at once.
   * - ``reload_install_at_deadline``
     - install at the deadline
     - dictionary changed inside a job
     - A job with the dictionary on is cut at the deadline, and the install
       must wait until its engine has handed over the end command.
   * - ``reload_cut_without_end``
     - the deadline stops the lane but does not end the engine's job
     - deadlock
     - The cut job's engine must be told, or it waits for entries that
       the lane now discards.
   * - ``reload_flag_set_at_accept``
     - an engine's dictionary-off flag is cleared when the load accepts
     - job bound during the load runs with the dictionary on
     - A job bound during the drain is still reading when the image is
       accepted, and it must keep the dictionary off.
   * - ``reload_reader_flag``
     - the drain follows the flag of each lane's last bind
     - drain held by a job bound with the dictionary off
     - The flag of a lane whose last job had the dictionary on stays set
       after the job ends, so the drain must follow the engines.
   * - ``reload_no_deadline``
     - no drain deadline
     - the drain never ends
     - A host stops in the middle of a job bound with the dictionary on
       before the request. Without a deadline or a job timeout the drain
       stays open.

The rules behind ``tb_gap_report_before_end``, ``tb_rxc_loss_unsent_jobs``,
``tb_lane_reset_end_order``, ``tb_generation_after_fifo`` and
``tb_lane_end_mid_job`` were changed in :doc:`specification` as a result.
The others show that a rule of the specification is needed, except
``lane_reset_after_open_skip``, whose host rule the specification does not
state yet. The testbench host follows it (:doc:`testbench`), but no test
loses a lane reset frame.

The reload runs are cases of the dispatcher's unit testbench
(:doc:`dispatcher`) rather than top-level tests, because the drain is
decided inside the dispatcher.

.. list-table::
   :header-rows: 1

   * - Run
     - Case of ``make dispatch-test``
   * - ``reload_engine_rule``, ``reload_reader_flag``
     - the check in every cycle that ``old_jobs_idle`` rises within 4 cycles
       of the end of the last job with the dictionary on, while jobs bind
       during every drain
   * - ``tb_reload_ending_job``, ``reload_install_at_deadline``
     - the check in every cycle that ``old_jobs_idle`` is low while an
       engine holds a job with the dictionary on, and the directed reload
       with a 40 µs deadline, whose install must begin after the cut job's
       end
   * - ``reload_cut_without_end``
     - the same directed reload, whose cut job must end with status 0x05
       and the bytes its engine took
   * - ``reload_flag_set_at_accept``
     - the check that ``job_dict_off`` keeps the job's value from
       ``job_start`` until the engine takes the end token
   * - ``reload_no_deadline``
     - the directed reload with no deadline whose job stops after its first
       frame. The job timeout ends it with status 0x03, and the install
       must begin after that end.

Dispatcher job table
--------------------

The job table holds two entries per engine, because an engine takes its
next job while the previous job's last frames drain. Each entry has a held
flag and a lane in flip-flops, and a tag and the sequence number of the
job's next frame in a LUT RAM. An output pointer names the entry of the
older job, and an input owner per engine is set at the bind and cleared when
``job_idle`` is high after the engine has taken the end token. ``job_idle``
is registered as it enters the table, and both rules read that copy. A bind
takes the entry after the output entry, or the output entry when it is free,
and needs an engine whose ``job_idle`` copy is high, whose input owner is
clear and which has a free entry. The chosen engine is registered a cycle
ahead, so a bind is never granted in the cycle after a bind.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Grant
     - A bind or the start of an output frame is granted.
   * - Read
     - The output entry of a frame's engine is read, and freed with the
       pointer moved when the frame is its job's last.
   * - Write
     - A bind writes its tag with number 0, a frame writes the number plus
       one, and the frame's tag and number are checked.

The table has no bypass. The model ``dispatch_pipeline.m`` has two engines,
four jobs that any engine can take and up to three frames per job. An
engine takes ``job_start`` a cycle after the grant, takes its end token and
writes its end command (the job's last frame) at any time, keeps
``job_idle`` low while it holds two jobs whose end commands are written, and
offers its frames in order. A framer copies a frame no sooner than the
write stage of its start. The model checks every frame's tag and sequence
number, that no bind takes a held entry, that no engine is sent
``job_start`` when it cannot take it, that every job with frames to come
holds an entry, and that every job can send its last frame.

The reload configuration adds the installer and ``old_jobs_idle`` as the
dispatcher computes them. The start marker and the accept marker each fall
on one clock edge of the run, chosen freely. A grant sees ``dict_valid`` as
it was before its edge, and loads ``job_dict_off`` with the input owner.
``old_jobs_idle`` is a flip-flop, high when no input owner is set with
``job_dict_off`` low and no grant with the dictionary on falls in the
cycle. The installer waits three edges after the marker and then begins the
install on the first edge at which ``old_jobs_idle`` is high. The model
checks that no engine has, or is about to take, a job bound with the
dictionary on while the install runs, that ``job_dict_off`` keeps the value
of the engine's job until the engine has written its end command, and that
``old_jobs_idle`` is high three edges after the last job with the
dictionary on has left, which a job with the dictionary off never delays.
A job has left when its engine's ``job_idle`` is high after its end
command. An engine that holds the frames of two ended jobs keeps
``job_idle`` low, so the drain then also waits until the older job's last
frame is taken. The model also checks that every drain can end.

The installer does not read ``bound_idle``. That signal waits for every
entry and every input owner, which a job bound during the drain keeps busy,
and for the output frames of jobs whose input has ended, which read neither
the store nor the index. ``old_jobs_idle`` counts input owners alone and
masks them with ``job_dict_off``.

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - States
     - Time
   * - ``dispatch_pipeline``
     - 4
     - 2,657,773
     - 71 s
   * - ``dispatch_pipeline_reload``
     - 3
     - 3,661,265
     - 120 s

Both have two engines and up to three frames per job. The reload
configuration has three jobs, because with four it does not end within
five minutes.

.. list-table:: Loosened rules of the job-table model
   :header-rows: 1

   * - Run
     - Loosened rule
     - Result
     - Meaning
   * - ``dispatch_pipeline_early_frame``
     - engine offers a frame in the cycle after its bind
     - frame tagged from an unwritten entry
     - An engine offers no frame of a job before it has taken
       ``job_start``, which is why the table needs no bypass.
   * - ``dispatch_pipeline_bind_after_bind``
     - bind in the cycle after a bind
     - ``job_start`` to an engine that cannot take it
     - The registered choice of engine does not see the bind of its own
       cycle.
   * - ``dispatch_pipeline_idle_copy_only``
     - an engine is free on its ``job_idle`` copy alone
     - ``job_start`` to an engine that cannot take it
     - The copy is still high in the cycle after ``job_start``, and the
       input owner covers that cycle.
   * - ``dispatch_pipeline_bound_idle``
     - the installer reads the old ``bound_idle``
     - drain held by a job bound with the dictionary off
     - Two cycles after the marker a job is bound with the dictionary off,
       and the drain must not wait for it.
   * - ``dispatch_pipeline_marker_bind``
     - no grant term in ``old_jobs_idle`` and no wait after the marker
     - install while a job bound with the dictionary on is open
     - A job bound in the marker's cycle still has the dictionary on, and
       neither the input owner nor ``job_dict_off`` shows it until the next
       edge.

The grant term and the installer's wait each cover the job bound in the
marker's cycle alone. With only one of them removed the reload
configuration passes, so either is enough, and the dispatcher has both.

Lanes, ports, lane events, the fairness of binding, gap reports and the
bytes of a frame are left out. The new-generation rule and the per-port
choice of the framers are checked in the unit testbench only
(``make dispatch-test``).
