Testbench
=========

The top-level testbench runs ``montero_top`` under Verilator with timing
enabled. The ECP5 PLL models in ``sim/ecp5`` derive the card's clocks from
``osc_clk``, which the harness drives at 25 MHz. Everything else at the pins
is driven and checked by C++ models in ``sim/tb``, and every job that ends is
compared with the C++ model of the engines and framing.

Harness
-------

The harness keeps its own time in picoseconds. Its event loop advances to
the earlier of the next model event and the next Verilator time slot,
applies the inputs due then, evaluates the design and lets the models react
to its outputs. A thin wrapper (``tb_top``) splits the MDIO lines into a
pull-down from the PHYs and the level of the bus, and takes the flash clock
from the ``USRMCLK`` instance (``dut.flash_clock``), the three domain
resets (``dut.ctl_rst``, ``dut.tx_rst``, ``dut.eng_rst``), the receive
resets of the ports (``dut.rx_rst``) and the engines' ``job_idle`` from the
top level by hierarchical reference. The resets only time the accesses of
the reset tests, and ``job_idle`` only feeds the rate reports.

One assertion reads the lane token buses between the ports and the
dispatcher (``dut.tok_*``). The lane readers take the token that follows an
open entry (``tok_eof`` low) without looking at its kind, so ``tb_top``
stops the run when a port offers a skip, reset or cut token in the cycle
after one. With ``tok_eof`` forced low on every entry of the lane feed, a
fault planted by hand on commit ec90ac2, the short set stopped on
``port 3 lane 0 offers a token of kind 3 right after an open entry``.

A probe reports every bind to the harness through the DPI function
``tb_job_bound``: the lane of the grant (``dut.dispatch.bind_grant``), the
job's tag (``dut.dispatch.bind_tag``) and, in the cycle after it, whether
the engine that starts the job runs it with the dictionary off
(``dut.dispatch.job_start`` and ``job_dict_off``). Only the reload tests
use it, to decide which image a job must match. No other check depends on
an internal net.

The model must decide at the lazy depth the engines were built with.
``tb_top`` passes its parameter ``LAZY_DEPTH`` to ``montero_top`` and
presents the depth of engine 0 (``dut.engines[0].engine.LAZY_DEPTH``) on
its output ``lazy_depth``. The harness is compiled with ``TB_LAZY_DEPTH``,
the depth at which the model computes every expected job, and compares the
two at every boot before the board reset is released. A mismatch fails the
boot, and with it every test of the group. The gate-level netlist keeps no
parameters, so there ``tb_top`` presents its own ``LAZY_DEPTH``, which is
1 as in the flow's synthesis.

The check was seen to fail on cd92710 with a simulator built by hand with
``-GLAZY_DEPTH=2`` and ``-DTB_LAZY_DEPTH=1``. ``smoke`` failed at its boot
with ``the card's engines are built at lazy depth 2, the model runs at 1``.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - Behaviour
   * - PHY receive path
     - One per port with its own RXC, at -90, -30, +40 and +95 ppm. Sends
       preamble, SFD, frame and FCS as DDR nibbles with RX_DV and RX_ER,
       with the clock edge at the centre of each nibble (RGMII-ID), and at
       least 12 idle bytes between frames. The clock runs only while the
       card holds the PHY out of reset, and a test can stop it while the
       host keeps sending. A test can also hold the next frame back and
       release it so that its first nibble falls in a chosen RXC cycle.
   * - PHY transmit path
     - Samples TXD and TX_CTL on both TXC edges, and fails a test when the
       data changes less than 1 ns before or after an edge during a frame,
       when two frames are less than 12 idle bytes apart, or when the mean
       TXC period is more than 1 ps away from 8 ns.
   * - Host
     - One per port, following the host obligations of the specification
       (see below).
   * - Flash
     - 128 Mbit SPI NOR in mode 0 with the seven commands that the flash
       window passes (see `Flash model`_). Any other command fails the test.
       It holds images built with ``mbr::build_image`` and
       ``mbr::serialize_image``, the update image at 0x400000 and the golden
       image at 0xC00000, as ``mbr-flash`` places them.
   * - Board controller
     - SPI master in mode 0 at 10 MHz, with the read and write transactions
       of the interface and a transaction cut short on request.
   * - PHY management
     - Two clause 22 PHYs on each MDIO bus, at addresses 1 and 2, which
       answer reads after a 100 ns output delay and check the write
       turnaround and an MDC period of at least 400 ns.

The host keeps jobs in flight on both lanes and sends a frame only when its
last entry is below the reported credit limit. It takes each lane's
generation and offset from the reports and checks that committed offsets
never move back, that a limit is a multiple of 4 and never more than 8,192
entries ahead of the committed offset, and that the card never commits
entries the host has not sent. A limit may move back only on the way to a
new generation (the engine domain drops ``credit_enable`` in reset), which
must then follow within 2 ms (150 ms in the long set, where a reload
follows). When a generation changes, every job of the lane without an end
command fails, and an output frame of such a job, or one that carries a
generation newer than its job's, fails the test. A gap report fails every
job whose first entry lies in the skipped range, and a job that began before
the range must then end with its own end command within the end wait
(400 µs). A lane whose committed
offset lags the host's for longer than the lane timeout gets a lane reset
frame, which is repeated after another timeout if the generation does not
change. Once a job has ended or failed, none of its frames is sent again.
Failed jobs and jobs that end with an error status are sent again with a
fresh tag, so that every test can demand that every job completes in the
end.

After a transmit reset the host expects lost output. A job open across the
reset whose frame numbers show a gap is failed once its last frame has been
sent, and its later frames are ignored. A job open across the reset that has
no end command 400 µs after the credit reports show all its entries read
(the limit is the consumed offset rounded down to a word plus 8,192) is
failed too. Both are sent again. The same missing end command on a job
sent after the reset fails the test.

For the rate reports the host counts the byte times in which its line was
free and it sent nothing: those in which a frame was ready but had no
credit, those in which both lanes' queues were empty, and the rest (a lane
waiting for a report, for a new generation or for a held frame). It also
counts the entries each lane's limit advanced by.

Output frames are checked for preamble, SFD, FCS, EtherType, padding, the
length field, reserved bits, kind, and the sequence of each job. The source
must be ``PORT_MAC`` once it is written, and the destination the host's
address (or one of the further addresses a test gives it), or the broadcast
address on a credit-only frame, which is the only
one allowed before the host's first good frame. A job is assembled by its tag and checked when its last frame arrives.
Its end status and consumed count are taken from the end command, the model
(``mbr::compress_job``) is run on the consumed bytes with that status and
with the dictionary the job could have seen, and the frames must be equal
byte for byte. ``mbr::decode_job`` must then give back the consumed bytes. A
job whose first frame left before the reload write reached the card may
match the image before it or run with the dictionary off, a job sent while
the image loads runs with the dictionary off, and a job sent after the load
ends may only match the new image. The test images come from a fixed list of web words and
transforms in three variants that give different commands, so a match also
shows which image the card used.

Bring-up
--------

Each test starts from a boot, which fills the flash, releases the board
reset, polls ``STATUS`` until the loader has finished, counts the engines
that answer at their ``ENG_JOBS`` address, writes the port MAC addresses,
releases the PHY resets and waits until every lane reports credit and every
receive clock is present. The generation change that the
first receive clock edges cause belongs to the boot. Because the loader
reads 146,948 bytes at 25 MHz (47 ms), the runner boots once per kind of
flash content and forks one process per test from the booted design.

.. list-table:: Boot kinds
   :header-rows: 1

   * - Boot
     - Flash content
     - Expected dictionary
     - ``LOAD_STATUS``
   * - dictionary
     - good update image (variant 0), good golden image (variant 1)
     - update
     - 0x01
   * - golden
     - update image with one word-store byte changed, good golden image
     - golden
     - 0x13
   * - golden-header
     - update image with a bad magic, good golden image
     - golden
     - 0x12
   * - golden-verify
     - update image whose first verify list entry has a 5-byte suffix,
       with its CRC recomputed, good golden image
     - golden
     - 0x14
   * - corrupt-golden
     - good update image, golden image with a bad CRC
     - update
     - 0x01
   * - no-dictionary
     - both images with a bad magic
     - off
     - 0x22

The boot tests and ``spi_counters`` read ``LOAD_STATUS`` and compare it with
the last column.

Flash model
-----------

The flash model decodes each selection from its opcode. READ streams bytes
from its address on, READ STATUS repeats the status register, and READ ID
repeats the three bytes 0x5A, 0x40, 0x18 (capacity code 0x18 for 2\ :sup:`24`
bytes). WRITE ENABLE sets WEL when CS_N rises after exactly 8 bits. A PAGE
PROGRAM, SECTOR ERASE or BLOCK ERASE starts only when CS_N rises on a byte
boundary after its whole command and only with WEL set, as on the part, so
a command cut inside a byte changes nothing. A program ANDs its bytes into
the 256-byte page of its address, wrapping within the page, and keeps the
last 256 bytes when more are sent. An erase sets the aligned 4 KB sector or
64 KB block to 0xFF. While an operation runs, WIP reads 1 and every command
but READ STATUS is ignored and counted, a READ among them as a read of a
busy flash. WEL clears when the operation ends or is refused.

The status register holds BP2 and BP1 set and TB clear (0x18 with WIP and
WEL low), the setting that protects the upper half of the array, so a
program or erase that touches 0x800000 or above is ignored by the part. A
test can turn the protection off to show that the window's own guard keeps
the golden regions.

.. list-table:: Flash timing
   :header-rows: 1

   * - Figure
     - Model
     - Assumed part (specification)
   * - page program
     - 20 µs
     - 0.7 ms typical, 3 ms maximum
   * - 4 KB sector erase
     - 60 µs
     - 45 ms, 400 ms
   * - 64 KB block erase
     - 200 µs
     - 150 ms, 2 s
   * - write-in-progress poll limit (``FLASH_BUSY_LIMIT``)
     - 25,000 ``ctl_clk`` cycles, 500 µs
     - 150,000,000 cycles, 3 s

The eight-engine card simulates about 0.04 ms a second of wall time during
the window tests (6.85 ms in 155 s for ``flash_update_slot`` in ``make
tb-short`` at d51cc3a), so the part's own times would hold a test for
minutes on every erase. The model's times are short but keep the order
of the part (page, sector, block), and every poll of the loader and the window still sees WIP
set at least once. The testbench builds ``montero_top`` with
``FLASH_BUSY_LIMIT`` at 25,000 cycles (``TB_FLASH_BUSY_LIMIT`` in
``mk/tb.mk``, passed to ``tb_top`` and to the harness), 2.5 times the
longest operation of the model, so a poll behind a real operation never
times out, while a flash held busy fails each image within 500 µs. The
gate-level netlist keeps the card's 3 s.

Two calls model faults of the part. ``hold_busy`` keeps WIP at 1 until a
given time whatever runs. ``power_cut`` stops the operation in progress
after the share of its bytes that its elapsed time gives, counted from the
start of the page or region, and clears WEL; the test then pulses the board
reset as a power cycle does. The model logs every selection with its
opcode, start address, bit count and times, and the tests use the log to
show that a refused go reached no pin and that a load polled READ STATUS
before its first READ.

The tests reach the window through ``FlashWindow`` (``sim/tb/bc_spi.hpp``),
which issues a command with ``FLASH_ADDR`` and a ``FLASH_CMD`` write with go,
fills and reads the page buffer from word 0 after a ``FLASH_CMD`` write with
go clear, polls ``FLASH_STATUS`` until busy clears and polls READ STATUS
through the window until WIP clears.

Tests
-----

Every test has its own seed, derived from its name unless ``--seed`` is
given, and ends with ``PASS`` or with ``FAIL`` and the first failed check.
The short set runs in CI with jobs of 200 to 2,500 bytes in frames of 64 to
700 bytes and a lane timeout of 300 µs, three times the longest interval
between credit reports. The long set runs full frames, jobs
up to 16 KB, the specification's lane timeout of 1 ms and, in the line-rate
runs, a host that acts on each report after the 80 µs turnaround budget.

.. list-table::
   :header-rows: 1
   :widths: 18 10 42 30

   * - Test
     - Set
     - What it shows
     - Rule or finding
   * - ``smoke``
     - short
     - One job on each port completes and matches the model. Meanwhile a
       READ ID through the flash window returns the model's ID, and a
       PAGE PROGRAM at 0x800000 is refused with result 2 and no command on
       the flash pins.
     - Match engine, framing
   * - ``busy_ports``
     - short
     - All ports with both lanes busy and at least three jobs in flight per
       port complete and match.
     - Host obligations, finding 3
   * - ``short_frames``
     - short
     - Frames of 1 to 48 bytes and jobs of 0, 1, 3, 4 and up to 400 bytes.
     - Lanes and entries
   * - ``host_stalls``
     - short
     - Hosts pause for 1 to 40 µs after a third of their frames.
     - Match engine (output independent of stalls)
   * - ``host_address_change``
     - short
     - The host of port 1 sends frames of 100 to 400 bytes on both lanes
       and changes its source address between 02:10:20:30:40:51 and
       06:EF:DF:CF:BF:AE every 0.5 to 3 µs for 500 µs (2 ms in the long
       set) while output frames leave. Every output frame must carry one
       of the two addresses whole, both must occur, and every job
       completes.
     - Job frames
   * - ``fcs_last_frame``
     - short
     - The last frame of a job fails its FCS. The lane times out, the host
       resets it, the job ends with status 0x02 after its first two frames
       and matches the model on them, and the lane starts one new
       generation.
     - Timeouts, finding 5
   * - ``tb_lane_reset_end_order``
     - short
     - The ``fcs_last_frame`` scenario under the protocol model's name. The
       end command with status 0x02 arrives before the new generation.
     - Generations, protocol model
   * - ``tb_generation_after_fifo``
     - short
     - The same lane reset on port 0 while incompressible jobs on lane 1 keep
       the transmit FIFO full, so the end command waits behind their
       frames. No frame of the old jobs carries the new generation.
     - Generations, protocol model
   * - ``tb_gap_report_before_end``
     - short
     - The last frame of a two-frame job is lost and the next job shows the
       gap. The job ends with status 0x01 after its first frame, whether the
       end command comes before or after the gap report, and the host does
       not fail it on the report.
     - Gap rule, protocol model
   * - ``fcs_first_frame``
     - short
     - The first frame of a three-frame job fails its FCS. The gap reports
       cover exactly the job's entries, the job never ends, and the next
       job completes.
     - Gap rule
   * - ``fcs_lost_single``
     - short
     - A single-frame job between two others is lost. One gap report names
       exactly its range, its neighbours complete, and ``RX_GAPS`` and
       ``RX_FCS_ERRORS`` are 1.
     - Gap rule, finding 13
   * - ``tb_gap_single_frame_job``
     - short
     - The first of three single-frame jobs on lane 0 and the middle one of
       three on lane 1 of port 1 are lost. Each is named by exactly one gap
       report, and the other four complete.
     - Gap rule, protocol model
   * - ``gap_records_waiting``
     - fewer
     - With ``JOB_TIMEOUT`` at 0, a job on each of four other lanes waits
       for its second frame and holds an engine, so job X on lane 0 of
       port 3 waits for one while at least eight of its frames of 187 bytes
       lie committed beyond the consumed offset, so the feed merges their
       records. The third frame from the end
       of X fails its FCS, and the rest of X and a job Y of nine frames
       follow in order and within credit before the engines are freed. X
       must end with status 0x01 after the frames before the loss, the gap
       reports must cover exactly the lost frame and the rest of X, Y must
       complete without a resend, ``RX_FCS_ERRORS`` must rise by one and
       ``RX_DROPPED`` must not change.
     - Gap rule, credits
   * - ``gap_second_loss``
     - fewer
     - The same hold of every engine, with jobs W (29 frames of 187 bytes),
       V (2), X (4) and Y (3) on lane 0 of port 3. Frame 26 of W is lost,
       and frame 2 of X after it. Y's last frame is sent only after W has
       ended, so a frame of the lane follows the drain. The consumed offset
       must lie at least 8 frames behind the host at both losses, and Y must
       end below the credit limit. W and X must end with status 0x01 after
       their frames before the loss, V and Y must complete, the gap reports
       must cover exactly the two lost ranges, ``RX_FCS_ERRORS`` must rise
       by two and ``RX_DROPPED`` must not change.
     - Gap rule, credits
   * - ``committed_records_full``
     - fewer
     - The same hold of every engine, with lane 0 of port 1 left free. Port 1
       sends 30 single-frame jobs of 150 bytes (159 entries each) on lane 0
       at once and within credit, so its record FIFO fills and the commits
       behind it wait in the writer. While no job of the port is bound, the
       reported committed offset must reach the host's own within 50 µs of
       the end of the last frame. The report path takes about 1 µs, and the
       bound is a sixth of the short set's lane timeout. All 30 jobs then
       complete, ``RX_DROPPED`` does not change, and the host sends no lane
       reset and gets no gap report.
     - Credits, Timeouts
   * - ``job_timeout``
     - short
     - With ``JOB_TIMEOUT`` at 30 µs a job whose second frame is held ends
       with status 0x03 after its first frame, and later jobs complete.
     - Timeouts
   * - ``engine_reset``
     - short
     - CONTROL bit 0 in mid-traffic. During the reset ``STATUS`` bit 15 is
       set and engine registers answer 0x01. The read right after the
       clearing write answers 0x00 with the right value or 0x01, every lane
       changes generation once and every job completes after resends. The
       log gives the time from the release to the next frame on each TX
       and to the report of the new generations.
     - Resets (eng_clk)
   * - ``engine_reset_reload``
     - long
     - The same with the dictionary image reloaded after the reset.
     - Resets (eng_clk), Loader
   * - ``engine_reset_records_full``
     - short
     - An incompressible job of 4,500 to 5,000 bytes is bound on lane 0 of
       port 2 and ``CONTROL`` is written 0xF2. Once the consumed offset of
       ``LANE_STATE`` has stopped, 21 single-frame jobs of 8 to 40 bytes
       follow within credit. The offset must not move, so more than 16
       frames lie beyond the feed, the lane's record FIFO is full and a
       commit waits in the writer. ``CONTROL`` is written 0xF3, 1 to 10 µs
       later 0xF2, and 0xF0 once ``IRQ_STATUS`` shows that the load has
       ended. Within 300 µs every lane of every port must report one new
       generation, and a job sent on lane 0 of port 2 after it completes.
     - Resets (eng_clk), Generations
   * - ``board_reset``
     - short
     - Board reset in mid-traffic. A read that straddles the release may go
       unanswered, a read whose CS_N falls in the first ``ctl_clk`` cycle
       after the release answers ``ID``, the first report after the reset
       shows offset 0 on every lane, and traffic resumes.
     - Resets (all, ctl_clk)
   * - ``transmit_reset``
     - short
     - CONTROL bit 1 in mid-traffic. While it is set ``STATUS`` bit 14 is
       set, ``TX_FRAMES`` answers 0x01, and no TX_CTL rises later than
       32 ns after ``tx_rst`` (a port's synchronizer may assert a cycle
       after it, and the MAC and the output register take an edge each).
       After the release every port sends a frame, the jobs that lost output are
       sent again, every job completes and no lane changes generation. The
       log gives the first frame of each port in ``tx_clk`` cycles after
       the release.
     - Resets (tx_clk)
   * - ``tx_reset_report``
     - short
     - A 20,000-byte job on lane 0 of port 1 is bound and ``CONTROL`` is
       written 0xF2, so its engine stalls while the host fills the lane to
       its limit. The first frame after the release must report the lane's
       generation, the consumed offset of ``LANE_STATE`` rounded down to a
       multiple of 4 plus 8,192 as the limit and the host's own offset as
       committed, and ``RX_FRAMES`` must count every frame. A job of 14,000
       to 18,000 bytes then starts on every lane, ``CONTROL`` is written
       0xF2, 0xF3 40 µs after the hosts have stopped, and 0xF1. The first
       frame of each port after the transmit reset must report every lane in
       its old generation without credit. Every lane then changes generation
       once and every job completes.
     - Credits, Resets (tx_clk), Generations
   * - ``rx_reset_first_cycle``
     - short
     - Port 1 is disabled while its line is idle, and the preamble of the
       next frame goes onto RXD in the first RXC cycle after ``rx_rst``
       falls. The frame is committed (``RX_FRAMES`` up by one,
       ``RX_DROPPED`` unchanged) and its job completes.
     - Resets (rx_clk)
   * - ``port_disable``
     - short
     - Port 1 disabled and enabled in mid-traffic. Its receive registers
       answer 0x01 while disabled, the read right after the enable answers
       0x00 or 0x01, and no other port changes generation.
     - Resets (rx_clk)
   * - ``rxc_lost``
     - short
     - The RXC of port 2 stops in mid-job while the host keeps sending, with
       ten complete jobs queued. The queued jobs complete, the cut job ends
       with status 0x04 at a frame boundary and matches the model on its
       consumed bytes, all of them before the new generation, which starts
       right after the last committed entry. Both lanes of port 2 change
       generation once, the other ports keep completing jobs, and
       ``STATUS``, ``IRQ_STATUS``, ``bc_int_n`` and ``CLOCK_LOSSES`` show
       the loss.
     - Resets (loss of RXC), findings 4 and 14
   * - ``tb_rxc_loss_queued_jobs``
     - short
     - The same scenario under the protocol model's name (another seed).
     - Protocol model
   * - ``tb_rxc_loss_unsent_jobs``
     - short
     - Jobs sent whole while the RXC of port 1 is stopped never end, fail at
       the new generation and complete when sent again.
     - Generations, protocol model
   * - ``tb_lane_end_mid_job``
     - short
     - The RXC of port 3 stops after the first frame of a two-frame job. The
       job ends with status 0x04 after 992 bytes, and its second frame is
       never sent.
     - Host obligations, protocol model
   * - ``tb_engine_reset_rxc_stopped``
     - short
     - An engine reset while port 3 has no RXC. The other ports complete new
       jobs before the clock returns, and port 3 resumes after it.
     - Resets, finding 15, protocol model
   * - ``generation_board_reset_credit``
     - short
     - The board reset is held for 2 µs with the flash erased, so both
       images fail at byte 0 of the magic and the load ends a few
       microseconds after the release. Every RXC runs throughout, and each
       host addresses the reset value of ``PORT_MAC`` and sends a
       4,000-byte job on lane 0 at its first credit. Every job completes
       and matches the model, no lane reports another generation after it
       has granted credit in one, ``RX_FRAMES`` counts the frames sent,
       ``RX_DROPPED`` and ``CLOCK_LOSSES`` stay 0, ``IRQ_STATUS`` bits 3 to
       0 stay clear, and ``LOAD_STATUS`` reads 0x22.
     - Credits, Generations, Resets, Loader
   * - ``generation_clock_stopped_credit``
     - short
     - An engine reset while port 3 has no RXC. Once the clock is back the
       host sends a 4,000-byte job on lane 0 as soon as the lane reports a
       generation other than the one it had when the clock stopped. The job
       completes, no lane of port 3 reports another generation after it has
       granted credit in one since the clock returned, ``RX_FRAMES`` counts
       the frames, ``RX_DROPPED`` does not move and ``CLOCK_LOSSES`` rises
       by one.
     - Credits, Generations, Resets
   * - ``generation_frame_across_engine_reset``
     - short
     - On every port the first 1,480-byte frame of a 2,000-byte job starts
       1.0 to 6.4 µs before ``eng_rst`` rises, and ``CONTROL`` is written
       0xF1 and at once 0xF0, so the frame is still on the wire when the new
       generation starts. Three rounds draw one lead per port, the first a
       sweep of 1.1, 2.8, 4.6 and 6.3 µs. Every report of the new
       generation gives its first offset, the lane's committed offset
       before the frame, as committed until the host sends in it,
       ``RX_FRAMES`` does not count the frame, ``RX_DROPPED`` counts every
       frame of the job that was sent, and the host's next job at the
       announced offset completes. A lane whose next job fails is reset
       before the next round.
     - Generations, Gap rule
   * - ``credit_edge``
     - fewer
     - A job leaves the consumed offset of lane 0 on port 0 2 past a
       multiple of 4, and a second job brings it to a multiple of 4. With
       ``JOB_TIMEOUT`` at 0, one job on each other lane waits for its
       second frame and holds an engine, so the next job of lane 0 waits
       for an engine, and the host fills lane 0 with frames, shortening the
       last one to end exactly at the limit. The token stages of the port and the dispatcher take
       two entries of the waiting job, so the consumed offset is again 2
       past a multiple of 4. ``LANE_STATE`` must show a
       consumed offset that is not a multiple of 4 and a limit equal to it
       rounded down plus 8,192, every frame is committed and
       ``RX_DROPPED`` stays 0. Seven lanes cannot hold eight engines, so
       the test runs on the four-engine build (see Running), and on the
       eight-engine build it fails on its check of the engine count.
     - Credits, finding 17
   * - ``tb_credit_word_rounding``
     - fewer
     - The ``credit_edge`` scenario after a receive clock loss, so that the
       new generation itself starts 2 entries past a multiple of 4.
     - Credits, protocol model
   * - ``tb_reload_ending_job``
     - long
     - A reload to a new update image while every lane keeps six short jobs
       in flight, so that jobs end around the request. Every job matches one
       image or the model without a dictionary, and both images are used.
     - Loader, protocol model
   * - ``reload``
     - long
     - A reload under traffic with a new good update image, then one with a
       corrupt update image, which brings in the golden image. Every job
       matches the model with the image it was bound with, or without a
       dictionary when it was bound during the load, and each of the three
       images is used.
     - Loader, finding 6
   * - ``epoch_wrap``
     - short
     - Short jobs with equal heads until one engine has run more than 64, so
       its epoch wraps twice.
     - Window hash and head table, finding 9
   * - ``far_match``
     - short
     - Jobs with copies at distances 8,095, 8,096 and 8,097 on port 0 while
       the other ports load the verifiers with markup. The results contain a
       copy at distance 8,096.
     - Window and lead limit, findings 7 and 16
   * - ``spi_counters``
     - short
     - One job ends by each abort cause (a lost last frame, a lane reset
       frame, a lost receive clock between two frames and the job timeout)
       besides a lost job on port 0. Every port and engine counter, the
       abort counters, ``JOB_BINDS``, ``GAP_REPORTS``, ``RX_LANE_RESETS``
       and ``LOAD_STATUS`` are read and compared with what the hosts saw,
       with the reset values of the control registers, an unmapped address
       (0x0060 answers 0x02) and a cut transaction (0x03 on the next
       access).
     - Registers
   * - ``mdio``
     - short
     - MDIO reads and writes on both buses through ``MDIO_CMD`` and
       ``MDIO_DATA``, checked against the PHY models' registers.
     - Registers
   * - ``boot_golden``
     - long
     - The update image fails its CRC and the golden image is installed.
     - Loader, finding 8
   * - ``boot_golden_header``
     - short
     - The update image has a bad magic and the golden image is installed.
     - Loader
   * - ``boot_golden_verify``
     - long
     - The update image passes its CRC but holds a verify list entry
       outside the format. The golden image is installed and
       ``LOAD_STATUS`` reads 0x14.
     - Loader
   * - ``boot_corrupt_golden``
     - long
     - A good update image beside a corrupt golden image is installed.
     - Loader
   * - ``boot_no_dictionary``
     - short
     - Both images are corrupt. ``STATUS`` shows the dictionary off and
       every job ends with bit 7 set and matches the model without a
       dictionary.
     - Loader
   * - ``line_rate``
     - long
     - All four ports at line rate on the evaluation corpus with the 80 µs
       host turnaround, until every engine has run 20 jobs in the window
       (3 to 8 ms). Fails below the line-rate bar or on any dropped frame.
     - Rates, finding 3
   * - ``line_rate_random``
     - long
     - The same on the incompressible corpus.
     - Expansion bound, finding 2
   * - ``unequal_load``
     - long
     - Port 0 sends only evaluation responses over 64 KB and port 1 only
       responses under 1 KB, while ports 2 and 3 carry the evaluation mix.
       Ports 0 and 1 must reach the line-rate bar, and no frame is
       dropped.
     - Rates, dispatcher
   * - ``rxc_lost_full_load``
     - long
     - Every port at line rate, and the RXC of port 2 stops for 50 µs in
       mid-job. The jobs of port 2 open at the loss end complete or with
       status 0x04 and match the model on their consumed bytes, ports 0, 1
       and 3 hold the bar over the whole window without a drop or a
       generation change, and port 2 is back at the bar from 200 µs after
       its new generations.
     - Resets (loss of RXC), finding 4
   * - ``rate_markup``, ``rate_scripts``, ``rate_style``, ``rate_json``
     - long
     - ``line_rate`` on one kind of content of the evaluation part alone
       (markup, scripts, style sheets or JSON, each response up to 64 KB).
       Each port must reach the line-rate bar with no dropped frame. The
       run prints each port's rate, wire limit and bar, its jobs a second,
       each engine's figures and the engines' cycles a byte while busy.
     - Rate by content, finding 56
   * - ``rate_small``
     - long
     - The same on the evaluation responses under 1 KB, whose short frames
       lower the wire limit and with it the bar.
     - Rate by content, finding 56
   * - ``rate_mix_large``
     - long
     - The same on the whole evaluation mix, with each of its eight
       responses over 100 KB sent as the second and tenth job of a port.
       Every one of them must end in the run.
     - Rate by content, finding 56
   * - ``floor_index_hits``
     - long
     - Every port sends jobs of 4 to 16 KB in which every position passes
       the index check bits of the installed image
       (``tests/cases/index_hits.cpp``). No frame is dropped, every job
       matches the model, and every port stays below the line-rate bar and
       waits on credit for at least 5% of the window. The floor is printed
       per port.
     - Rate by content, finding 56
   * - ``floor_minimum_jobs``
     - long
     - Every port sends jobs of 18 bytes cut from the evaluation part, one
       minimum-size frame each. No frame is dropped and every job matches
       the model. A port below the line-rate bar must have waited on credit
       for at least 5% of the window, and a port at the bar is reported as
       holding it.
     - Rate by content, finding 56
   * - ``update_in_service``
     - short and long
     - The update slot gets the third test image while every port is busy,
       then ``CONTROL`` bit 8 reloads it. In the long set the slot is
       erased, programmed and read back through the flash window with every
       port at line rate, and every port must hold the bar from the first
       erase to the end of the load. The short set writes the slot in the
       flash model and keeps two jobs open per port. The bind probe decides
       what each job must match: a job bound with the dictionary on before
       the reload (or within 20 µs of the write, before the load's start
       marker can reach the engine domain) the old image, a job bound with
       the dictionary off its end status bit 7 and a bind after the write
       and before the end of the load, and a later job bound with the
       dictionary on the new image and a bind after the last ``STATUS``
       read that showed the load. Each kind of bind must occur, ``STATUS``
       bit 2 must be seen, no frame is dropped and ``ABORT_RELOAD`` stays.
     - Non-stop reload, finding 53
   * - ``reload_trickle``
     - short and long
     - Port 0 trickles one long job on lane 0, a frame every 100 µs (50 µs
       in the short set), while ports 1 to 3 run as in
       ``update_in_service``, and a reload follows with ``DRAIN_TIMEOUT`` at
       2 ms (300 µs in the short set). The trickled job ends with status
       0x05 within 200 µs after the deadline and matches the old image up to
       its cut, ``ABORT_RELOAD`` counts exactly it, the long set holds ports
       1 to 3 at the bar over the reload, and the binds are checked as in
       ``update_in_service``.
     - Non-stop reload, finding 53
   * - ``flash_refusals``
     - short
     - Fourteen opcodes outside the passed list (result 1), PAGE PROGRAM,
       SECTOR ERASE and BLOCK ERASE around every region boundary (result 2
       outside the update slots, among them a page that starts 16 bytes
       before 0x400000, 0x440000, 0x800000 and 0xC00000), byte counts 0 and
       257 (result 4), a go while a 256-byte READ runs (result 5, the data
       register reads 0 and the pointer stays) and a go while a load polls
       a busy flash (result 3). No refused go puts a command on the flash
       pins. Passed commands reach the flash with their address and length,
       the data pointer moves, clears and wraps as specified, and a reload
       requested during a window READ starts with a status poll after the
       READ ends. With the flash's own protection off, the golden regions
       are unchanged at the end.
     - Flash window, finding 55
   * - ``flash_refusals_all``
     - long
     - The same with all 249 opcodes outside the list, counts up to 511,
       and the guard at each boundary 1, 256, 4,096 and 65,536 bytes away on
       both sides.
     - Flash window, finding 55
   * - ``flash_update_slot``
     - short
     - Three blocks and a sector of the update bitstream slot are erased and
       five pages at the slot's edges and block boundaries are programmed
       and read back through the window, with a 32-byte program at
       0x3FFFF0 that wraps within its page. The flash holds what was
       written, the update dictionary and golden regions are unchanged, and
       jobs run meanwhile.
     - Flash window
   * - ``flash_update_slot_full``
     - long
     - The whole 4 MB update bitstream slot erased in 64 blocks, programmed
       in 16,384 pages and read back.
     - Flash window
   * - ``flash_resets_program``
     - short
     - A PAGE PROGRAM of 256 bytes meets a board reset inside its data, an
       engine reset, a transmit reset and a reload. The board reset raises
       CS_N (the part programs nothing unless CS_N rose on a byte boundary),
       and a FLASH_STATUS read in the first ``ctl_clk`` cycle after
       ``ctl_rst`` falls finds the window idle. The other three leave the
       program to complete, the FLASH_STATUS read right after each release
       answers 0x00, the loads after the engine reset and the reload poll
       READ STATUS before they read and never read a busy flash, and the
       transmit reset starts no load. Jobs complete after every case.
     - Resets, flash window
   * - ``flash_resets_erase``
     - short
     - The same four events while a block erase runs in the flash. The load
       after the board reset polls until the erase ends.
     - Resets, flash window
   * - ``flash_resets_program_dictionary``, ``flash_resets_erase_dictionary``
     - long
     - Both with a dictionary, so the loads install the update image again
       and the jobs use it.
     - Resets, flash window
   * - ``flash_wip_after_reset``
     - short
     - A board reset 20 µs into a block erase. The load that follows polls
       READ STATUS at least twice and issues its first READ after the
       erase ends.
     - Loader, flash window
   * - ``flash_wip_after_reset_dictionary``
     - long
     - The same with a dictionary, which the load installs.
     - Loader, flash window
   * - ``flash_busy_timeout``
     - short
     - The flash reads busy for ever. After a board reset both polls time
       out, ``LOAD_STATUS`` reads 0x55, the dictionary is off, no image
       byte is read and the load takes at least two busy limits.
     - Loader
   * - ``flash_busy_golden``
     - long
     - The flash reads busy for one and a half busy limits, so the update
       poll times out and the golden image is installed (0x15).
     - Loader
   * - ``flash_power_cut_erase``
     - long
     - Power fails halfway through a BLOCK ERASE at 0x400000 issued through
       the window. The header of the update image is erased, and the boot
       installs the golden image with ``LOAD_STATUS`` 0x12 and
       ``DICT_CRC`` of the golden image. Jobs use the golden image.
     - Loader, flash window
   * - ``flash_power_cut_program``
     - long
     - The update slot holds the first 256 pages of a new image, and power
       fails halfway through the PAGE PROGRAM of the next. The boot finds
       a bad CRC (0x13) and installs the golden image.
     - Loader, flash window
   * - ``flash_engine_reset_index_window``
     - long
     - A reload to a new image (variant 2) meets an engine reset while the
       loader reads the index. While the reset is held the window gets the
       flash for a 256-byte READ, the reset is released during it, and the
       load waits for CS_N, polls READ STATUS and starts again at the update
       header. ``DICT_VERSION`` and ``DICT_CRC`` read 0 during the load and
       the new image's fields after it, and jobs use the new image.
     - Loader, finding 54
   * - ``flash_engine_reset_header``, ``_index``, ``_store``, ``_crc``
       and their ``_window`` variants (but ``_index_window``)
     - long
     - The engine reset in the header, the index, the word store and on the
       CRC bytes of the load, with and without the window READ.
     - Loader, finding 54
   * - ``flash_engine_reset_header_window_off``
     - short
     - The ``_header_window`` case on the boot without a dictionary, with an
       update image that fails its verify list at byte 259. The window READ
       ends whole, the load polls READ STATUS and reads the update image
       again from its header past byte 256, and ends with ``LOAD_STATUS``
       0x24 and the dictionary off. The check that installs a new image
       after the restart needs a second full load and stays in the long set.
     - Loader, finding 54
   * - ``flash_identity``, ``flash_identity_golden``, ``flash_identity_off``
     - short
     - ``BUILD`` gives the engine count of the register map, the model's
       lazy depth and format version 1, ``BITSTREAM`` reads 0x4D425301, and
       ``DICT_VERSION`` and ``DICT_CRC`` hold the fields of the installed
       image (update, golden) or 0 with the dictionary off. Writes to the
       four registers change nothing.
     - Registers, identity

Rate by content and reload in service
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tests of ``sim/tb/tests_rate.cpp`` were run one by one with
``build/tb/tb_sim --long --corpus build/corpus`` after ``make tb-build
corpus-gen``, at the commit named in each row, on the eight-engine build
at lazy depth 2. The rates are of job bytes per port over the window, and
the bar is 118 MB/s scaled by the share of job bytes that the window's own
frames leave on the wire.

.. list-table::
   :header-rows: 1

   * - Test
     - Commit
     - Ports (MB/s)
     - Bars (MB/s)
     - Engines, cycles a byte while busy
   * - ``rate_markup``
     - aa8262a
     - 119.3 to 119.6
     - 117.5 to 117.7
     - 1.371
   * - ``rate_scripts``
     - aa8262a
     - 119.0 to 119.8
     - 117.5 to 117.6
     - 1.313
   * - ``rate_style``
     - aa8262a
     - 118.6 to 119.5
     - 117.1 to 117.5
     - 1.306
   * - ``rate_json``
     - 4e2f295
     - 119.1 to 119.5
     - 117.0 to 117.3
     - 1.296
   * - ``rate_small``
     - aa8262a
     - 110.8 to 111.6
     - 108.6 to 109.3
     - 1.166
   * - ``rate_mix_large`` (all eight responses over 100 KB ran)
     - aa8262a
     - 119.5 to 119.7
     - 117.7 to 117.8
     - 1.431
   * - ``floor_index_hits``
     - aa8262a
     - 77.8 to 78.5, waiting on credit 34.4 to 35.0% of the time
     - 117.5 to 117.6, not held
     - 2.060
   * - ``floor_minimum_jobs``
     - 4e2f295
     - 26.8 (1,488,129 jobs a second), no wait on credit
     - 26.3, held
     - 4.309
   * - ``reload_trickle``, ports 1 to 3 over the 49.6 ms from the reload
       write to the end of the load
     - 4e2f295
     - 119.4 to 119.5
     - 117.5
     -

No frame was dropped in any of them and every job matched the model. The
cycles a byte count the engines' busy cycles (``job_idle`` low) over their
bytes, so they include each job's start and end. On index hits the
testbench image, whose index holds 199 entries, gives the engines 349.5
MB/s, and the corpus image of ``make engine-rate`` 299.3 MB/s
(:doc:`engine`). Jobs of 18 bytes run at the frame rate of the line, so the
credits never slow the hosts on them, and the floor of design review finding 56 for
minimum-size jobs does not occur on this design.

In ``reload_trickle`` (long) the trickled job ended with status 0x05
2,014 µs after the reload write against a ``DRAIN_TIMEOUT`` of 2,000 µs,
after 24 of its 200 frames and 34,032 consumed bytes, and matched the old
image up to its cut. Of the jobs that ended, 27 were bound before the
reload, 2,012 during it with the dictionary off and 26 after it with the
new image. The short versions of ``update_in_service`` (8a919e1) and
``reload_trickle`` (4e2f295) pass in 36 and 46 s after the boot.

The long ``update_in_service`` has not been run to its end. Through the
window at 10 MHz an erase of the three 64 KB blocks took 858 µs and each
page about 0.6 ms, so the erase, the 575 pages and their read-back come
to about 0.6 s of card time, which is about 4.5 hours of simulation with
four ports at line rate on this machine. The run at 4e2f295 was stopped
after the first 64 pages (38.3 ms simulated in about 17 minutes) with no
failed check.

The checks were seen to fail. ``floor_minimum_jobs``, when it still
required a wait on credit, failed with ``port 0 waited on credit 0.0% of
the window``. The short ``update_in_service`` failed with ``STATUS bit 2
was never seen set and then clear`` while its drain was shorter than the
poll interval, before the 64 KB job was added. ``rate_json`` and
``rate_mix_large`` failed their window rule while it still counted jobs
per engine over the responses over 100 KB. The short ``update_in_service``
at aa8262a, booted with ``--boot golden-header`` so that the golden image
(variant 1) runs where the test expects the update image, failed with 72
checks, the first on a job bound before the reload whose commands match
image 1. That failure comes from the job check, which names the image; no
run has shown the bind rule failing on its own.

Resets
------

Each clock domain is reset alone in mid-traffic on the eight-engine build,
and each reset test places one access at the domain's own port in the
first cycle after the reset ends wherever the pins can time it. The harness
watches the domain's reset net through ``tb_top`` to find that cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 18 42 28

   * - Domain
     - Reset
     - Access after the release
     - At the top level
   * - ``ctl_clk``
     - board reset (``board_reset``)
     - a register read whose CS_N falls in the first ``ctl_clk`` cycle
       after ``ctl_rst`` falls answers ``ID``
     - exact
   * - ``rx_clk[n]``
     - port disable (``rx_reset_first_cycle``)
     - a frame whose first preamble nibble is on RXD in the first RXC cycle
       after ``rx_rst`` falls is committed
     - exact
   * - ``rx_clk[n]``
     - loss of RXC (``rxc_lost``, ``rxc_lost_full_load``)
     - the release follows 10 µs of steady clock, and the first frame after
       it is not placed on a cycle
     - behaviour only
   * - ``tx_clk``
     - CONTROL bit 1 (``transmit_reset``)
     - the first frame on each TX after ``tx_rst`` falls is measured in
       ``tx_clk`` cycles, with frames waiting in every engine at the release
     - measured, not exact
   * - ``eng_clk``
     - CONTROL bit 0 (``engine_reset``)
     - the next frame on each TX and the report of the new generations are
       measured from the release of ``eng_rst``
     - measured, not exact

The engine domain cannot take an access from the pins in its first cycle.
Its register path counts the domain in reset for three ``ctl_clk`` cycles
after the release, and no lane token can be waiting, because every lane is
flushed and restarts at a new generation that the host learns only from a
report. The first-cycle accesses of that domain are left to the unit
testbenches: ``spi_first_cycle`` of ``make ctl-test`` for the register path,
the engine reset phase of ``make dispatch-test`` (a token on every lane in
the first cycle after the reset) and the engine reset case of ``make
port-test`` (a frame queued in the first cycle after the reset). The write
side of the transmit FIFO in the first cycle after a transmit reset is not
timed at the top level either.

Reset skew
~~~~~~~~~~

Each unit synchronizes the engine and transmit resets itself
(:doc:`clocks`), and a synchronizer whose first flop meets the release
near a clock edge enters or leaves reset one cycle after its neighbours.
The testbench build defines ``TB_RESET_SKEW``, which adds a hook to every
``reset_sync`` instance. The hook holds the instance's release, and an
assertion by its request, back by a whole number of its own clock cycles,
and leaves an assertion by ``rst_in`` immediate. It asks the harness for
the delay through DPI (``tb_reset_delay``, keyed by the instance path)
whenever ``rst_in`` or ``request`` rises, and at the release it reports how many clock edges the output
trailed its own two-flop chain (``tb_reset_released``). Synthesis and
every other build leave the hook out: ``make flow-synth`` at 718d9a1 gives
62,230 LUT4, 51,454 flip-flops, 201 EBR and 48 multipliers, the figures of
fd41dca, with 69 ``reset_sync`` instances of two flip-flops each and no
DPI name in ``synth.json``.

The skew is set per unit. Every ``reset_sync`` of the card belongs to one
of the units below, and a variant fails if an instance belongs to none.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Unit
     - Synchronizers
     - Domains
   * - ``control``
     - ``ctl_reset_sync``, ``tx_reset_sync``, ``eng_reset_sync``, and the
       card reset's first synchronizers ``card_tx_reset_sync`` and
       ``card_eng_reset_sync``, whose delay moves every unit of their clock
       alike
     - ``ctl_clk``, ``tx_clk``, ``eng_clk``
   * - ``port0`` to ``port3``
     - ``port_resets[n].eng_sync`` and ``tx_sync``, and inside
       ``ports[n]`` the card resets of each domain and lane, the receive
       reset, the clock-loss reset, the counter reset and the two
       synchronizers of the transmit FIFO
     - ``eng_clk``, ``tx_clk``, ``rx_clk[n]``
   * - ``engine0`` to ``engine7``
     - ``engine_resets[e].sync``
     - ``eng_clk``
   * - ``dispatcher``
     - ``dispatch_reset_sync``
     - ``eng_clk``
   * - ``dictionary``
     - ``dict_reset_sync``
     - ``eng_clk``

A variant named ``TEST_skew_UNIT_late`` runs a reset test with every
synchronizer of that unit one cycle late and the rest on time, and
``TEST_skew_UNIT_early`` with that unit on time and every other unit
late. ``TEST_skew_randomN`` draws late or on time for each synchronizer
from the test's seed, with at least one of each. The delay applies to
every reset of the test, which for ``board_reset`` is both board resets
and the clock-loss resets that follow them.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Test
     - Synchronizers released
     - Short set
     - Long set
   * - ``engine_reset``
     - the 15 of ``eng_clk`` behind ``CONTROL`` bit 0
     - ``control``, ``port0``, ``engine0``, ``dispatcher``,
       ``dictionary``, late and early
     - the other ports and engines, late and early, and two random
   * - ``transmit_reset``
     - the 5 of ``tx_clk`` behind ``CONTROL`` bit 1 and each port's
       transmit FIFO pair
     - ``control`` and ``port0``, late and early
     - the other ports, late and early, and two random
   * - ``board_reset``
     - all of them
     - as ``engine_reset``
     - as ``engine_reset``, and four random
   * - ``port_disable``
     - the receive reset of port 1 alone
     - ``port1`` late
     - none

Port disable releases a single synchronizer, so it has no early case and
its late case only moves the release against the control unit's view of
it. Besides the checks of the test itself, a variant fails when a
release trailed its chain by another number of cycles than was asked,
when no synchronizer released late (or, with more than one release, none
on time), when the named unit has no synchronizer in the build, and when
the build has no hook. The log ends with the releases on time and late
per unit. ``--inject reset-skew`` asks the hook for two cycles where the
check expects one, and every variant must then fail.

The gate-level build compiles the same harness but not ``reset_sync.sv``,
so the netlist has no hook. Its tests run without skew, and a skew
variant run on it fails because no instance answers.

At 718d9a1 ``make tb-short`` passes 55 of 55, the 25 variants among them.
The 78 variants of the three tests without a dictionary pass at the short
length (3 min 21 s on three processes) and with ``--long`` (21 min 43 s
on one process), and ``port_disable_skew_port1_late`` passes with
``--long``. These runs
named the variants, and a whole ``make tb-long`` was not run. No variant
failed, so no unit was seen to depend on leaving reset on the same edge as
another, and ``sim/tb/known_misses.txt`` lists none. With ``--inject
reset-skew`` the 24 short variants without a dictionary fail on the skew
check alone (671 failed checks with ``--all-checks``, none from the tests'
own checks), so even two cycles of skew broke nothing else, and
``port_disable_skew_port1_late`` fails on it too. The first line of
``engine_reset_skew_dispatcher_late`` is ``tb_top.tb_top.dut.dispatch_reset_sync
left reset 2 cycles after its synchronizer, 1 asked``. On the one-engine netlist (``make gate-build
GATE_ENGINES=1``) ``engine_reset`` passes and
``engine_reset_skew_dispatcher_late`` fails on the missing hook.

Commit ea3b9fc only makes the hook clean under ``verilator -Wall``. On it
the 24 short variants without a dictionary and the three base tests pass
again, and three variants under ``--inject reset-skew`` fail with the same
first lines. ``port_disable_skew_port1_late`` and ``port_disable`` pass
on it too.

Flash window runs
-----------------

At d51cc3a, which holds the window, the non-stop reload and the model of
the new map, the short flash window tests pass in ``make tb-short``:
``flash_refusals`` (4,395 µs simulated in 128 s), ``flash_update_slot``
(6,849 µs in 155 s), ``flash_resets_program`` (4,072 µs in 92 s),
``flash_resets_erase`` (2,799 µs in 62 s), ``flash_wip_after_reset``,
``flash_busy_timeout`` and the three identity tests, and ``smoke`` passes
with its window commands. In the same run ``credit_edge`` and
``tb_credit_word_rounding`` fail as listed, the first with ``8 engines: no
lane head can wait for an engine`` and then ``limit 3BC4 for consumed
1B06``. ``flash_power_cut_erase`` and ``flash_engine_reset_index_window``
timed out at the limit of 900 s a test on a machine with a load
average of 15 to 20. The run
took 32 min 31 s for 66 tests (62 passed, the two listed misses and the two
time-outs), against the 20 minutes that CI aims at. Run alone afterwards with
``--timeout 3000``, ``flash_power_cut_erase`` passes (47,494 µs simulated
in 891 s): the power cut left 32,768 of the block's 65,536 bytes erased,
and the boot installed the golden image with ``LOAD_STATUS`` 0x12. In
the same run ``flash_engine_reset_index_window`` passes (49,654 µs in
1,174 s), so the load restarted at the update header after the window's
READ and installed the new image.

Each of these two tests simulates a second 47 ms load after the boot's, so
they are in the long set, and ``tb-short`` keeps its limit of 900 s a test.
``flash_engine_reset_header_window_off`` takes their place in the short
set. It has the engine reset, the window READ across its release and the
restart from the update header, on the boot without a dictionary and with
an image whose load ends at its verify list.

At bd36905 ``make -j8 test`` on an empty ``build/`` passes in 24 min 41 s
at a load average of 7 to 13. ``tb-short`` passes 63 of 63 with no listed
miss in 17 min 50 s after its build, the boot with a dictionary taking
989 s, and ``flash_engine_reset_header_window_off`` 814 µs simulated in
19.9 s. ``tb-fewer`` builds the four-engine card in 2 min 2 s and passes
``credit_edge`` (332 µs in 6.8 s) and ``tb_credit_word_rounding`` (377 µs
in 7.8 s). The check of the restarted read's length in
``flash_engine_reset_header_window_off`` has not been seen to fail on a
faulty loader.

The one-engine build (``make tb-build TB_ENGINES=1``) passes
``flash_identity``, ``flash_identity_golden``, ``flash_identity_off`` and
``flash_refusals``, and the lazy depth 1 build (``TB_LAZY_DEPTH=1``) passes
``flash_identity`` and ``flash_identity_off``, so ``BUILD`` was read at
one and eight engines and at both depths. No long flash window test has
been run.

Three faults planted by hand in a copy of the RTL of 76e800c, built
together, were each caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failed check
   * - guard ``address[23] == 1'b0`` in place of ``address[23:22] ==
       2'b00``, which passes the unused region
     - ``flash_refusals``: ``opcode 02 at 440000, 1 bytes: result 0,
       expected 2``
   * - page buffer entry 0x100 initialized to 0x4E
     - ``flash_identity_off``: ``BITSTREAM 4E425301``
   * - the loader starts each image without its READ STATUS poll
     - ``flash_busy_timeout``: ``LOAD_STATUS 22, expected 55``;
       ``flash_wip_after_reset``: ``the load read at 251.200 us, the erase
       ended at 428.840 us, 0 polls, 2 reads while busy``

The flash model's self-tests were seen to fail on a model with two faults
planted by hand (a program that runs past its page, and protection that
covers nothing): ``flash_page_program_wrap`` failed with ``byte 43FF01 holds
FF, expected C8`` and ``flash_erase_protect`` with ``0 ignored in the
protected half``, and two later self-tests failed after them. The release
1.1 loader, which has no poll, failed ``flash_busy_timeout`` in the same
way as the third fault.

Generation runs
---------------

The three generation tests, ``gap_records_waiting`` and
``host_address_change`` were written from the specification and failed on
the design at cb3dede. At fb89697, after the mends of the lane writer, the
lane feed's credit, the transmit MAC's address copy and the synchronous
resets, ``make tb-short`` passes 69 of 69 and ``make tb-fewer`` 3 of 3 (the RTL of
f804157), and
``sim/tb/known_misses.txt`` lists none of them. The four tests of the
short set also pass with ``--long`` (``host_address_change`` over 2 ms) and
with ``--seed`` 11, 12 and 13 on the same build.

At cb3dede ``generation_board_reset_credit`` saw every lane report
generation 0 without credit 0.64 µs after the release and with credit
6.45 µs after it, when the hosts sent their first frames, and generation 1
at 10.7 µs. Each job failed at that change, and ``RX_FRAMES`` and
``RX_DROPPED`` both read 0, so the frame was lost without a count.
``generation_clock_stopped_credit`` saw port 3 grant credit in generation
2 at 10.8 µs after the clock returned and report generation 3 0.67 µs
later. In ``generation_frame_across_engine_reset`` the reset was held for
6.5 µs. Leads from 1.10 to 5.46 µs failed: the frame was committed into the
new generation (``RX_FRAMES`` up by 1, committed 0x05C9 past a first
offset of 0), the job it started ran and returned frames under a tag that
the host had failed, and the next job at the announced offset was still
open 600 µs later. Leads of 6.19 and 6.31 µs passed, because the frame
ended while the lane was isolated, so only leads up to about 5.5 µs test
the defect on this bench. ``gap_records_waiting`` failed on
``RX_DROPPED`` (2, expected 0): the two frames after the lost one were
dropped instead of discarded with their skips, while job Y still
completed, so the test shows the first half of the defect only.
``host_address_change`` saw 2 to 6 output frames in 500 µs leave with a
destination torn between the two addresses, on each of six seeds.

Each check was seen to fail. Those that the design does not fail were run
once on a copy of the tests with a planted fault: a valid golden image
beside the erased update slot and RXC of port 1 stopped for 5 µs failed
the ``STATUS``, ``IRQ_STATUS`` and ``CLOCK_LOSSES`` checks, and an
estimate of the write-to-reset delay 1.5 µs too long failed the range
check of the lead (``first frame started -0.393 us before the engine
reset, outside 1.0 to 6.4 us``). In the other direction, a copy in which
the hosts of the first two tests wait 30 µs past the release or the
clock's return before they send, with the check of the reported
generations off, passes both on this design: the jobs complete, match the
model, and the counters read as expected.

Report and record FIFO runs
---------------------------

``tx_reset_report``, ``engine_reset_records_full`` and
``committed_records_full`` were written from the specification and run
with the harness of the working tree on the RTL of 93b3384 and of 52bfe4f.
On 93b3384 each fails with the first check below, on its default seed and
on seeds 11 to 15. On 52bfe4f each passes on the same seeds.

.. list-table::
   :header-rows: 1

   * - Test
     - First failed check on 93b3384
   * - ``tx_reset_report``
     - ``case B: the first frame after the transmit reset reports lane 0
       generation 1, limit 243C and committed 0B92, expected generation 1,
       limit 2DB8 (consumed 0DB8) and committed 2408``
   * - ``engine_reset_records_full``
     - ``port 2 lane 0: 0 generation changes by 300 us after the transmit
       reset ended, expected 1; it reports generation 1 with limit 0864 and
       committed 1438``
   * - ``committed_records_full``
     - ``lane 0 of port 1 reports committed 09F0, the end of 16 of 30
       frames, 50 us after the end of the host's last frame at 12A2``

In ``tx_reset_report`` the limit and committed offset of the first frame
were those of the moment the reset began, and in case A all eight lanes
were reported in their old generation with credit. In
``engine_reset_records_full`` the other seven lanes took their new
generations, lane 0 of port 2 kept reporting its consumed offset as the
limit, and the job sent next never left the host. In
``committed_records_full`` the reports stayed at the end of the first 16
frames until the engines were freed. On 52bfe4f the committed offset
reached the host's 0.76 µs after the last frame ended.

A first version of ``engine_reset_records_full`` sent the single-frame jobs
before the engine had stalled, and it passed on 93b3384 with seeds 11 and
12. The lane was still read for a while after the frames had arrived, so
the FIFO had room again and no commit waited when the reset came (14
records and no waiting commit in a waveform of seed 11). The jobs are now
sent once the consumed offset has stopped, and the test fails unless the
offset is still there after them. Only the checks in the table and the
no-credit check of case A have been seen to fail. The counter, completion
and set-up checks of the three tests have not.

At 52bfe4f with these tests ``make tb-short`` passes 71 of 71 and the
self-tests 20 of 20, in 14 min 54 s with a rebuild of the harness (the
boots with a dictionary took 809 and 806 s). ``make tb-fewer`` then passed 3 of
5. ``gap_records_waiting`` and ``gap_second_loss`` failed on their set-up
checks that the reported committed offset lagged the host by at least 8
frames at a loss (``committed 154C was within 8 frames of the host's 1608
when the frame was lost, so no records waited``), because from 52bfe4f the
feed merges the records and the reports no longer lag, which is the
behaviour ``committed_records_full`` requires. Their gap report, status and
counter checks passed. The set-up checks now require the consumed offset
to lie at least 8 frames behind the host at each loss, and the check that
the first loss's skip still waited at the second loss is gone, because
the skip no longer waits. A full record FIFO is now reached only in the
port unit tests, which hold the merge off. ``make tb-fewer`` passes 5 of 5
with this change.

Line rate
---------

The rate tests take their jobs from the corpus that ``make corpus-gen``
writes (``--corpus``). ``line_rate`` draws evaluation responses of up to
64 KB at random, which leaves out the 8 responses over 100 KB that would
hold one engine for milliseconds, and ``line_rate_random`` draws
incompressible ones. Every host keeps at least six jobs and 24 KB queued,
tops its queue up every 20 µs, sends full frames and applies each report
80 µs after it arrives. The window opens 200 µs
after the traffic starts and runs until every engine has run 20 jobs in it,
for 3 to 8 ms.

A port carries at most 1480 / 1538 × 125 = 120.3 MB/s of lane data in full
frames, and the bar of 118 MB/s is 98.1% of that. A frame holds entries of
one job only, so a job of *s* bytes takes *s* + 8 + 58 bytes of line time
(the descriptor, the 20-byte job header and 38 bytes of Ethernet framing,
preamble and gap). Responses under 1 KB therefore cannot reach 118 MB/s of
job bytes (a 1,000-byte job allows 1000 / 1066 × 125 = 117.3 MB/s), and the
bar of each port is the lower of 118 MB/s and 98.1% of what its own frames
allow on the line. Job bytes exclude the descriptors.

Each rate test prints, per port, the job bytes and lane data per second,
the line limit and the bar, the rate at which each lane was read (from the
advance of its credit limit) and the share of line time lost for want of
credit, for want of data and otherwise. Per engine it prints the jobs run, the bytes, the cycles
lost by cause from the ``ENG_*`` counters, the time ``job_idle`` was high
and the cycles spent per byte while it was low.

The model self-tests (``tb_selftest``) check the harness models against
each other before any RTL is involved: an RGMII loopback at +95 ppm, a
skewed clock that the setup check must catch, the flash model against a
bit-banged reference read and an unsupported command, the board-controller
master against a reference register slave, the MDIO PHYs against a
bit-banged master, and the host against a card stub with infinitely fast
engines, clean, with random FCS errors and with a lost last frame. They
also confirm that the far-match stimulus reaches distance 8,096 in the model
and that the three image variants give different commands.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make tb-build``
     - builds ``build/tb/tb_sim`` and ``build/tb/tb_selftest``
   * - ``make tb-short``
     - the self-tests, then the short set, three tests at a time
   * - ``make tb-fewer``
     - the fewer set on a four-engine build in ``build/tb-engines4``
   * - ``make tb-long``
     - every test at full length, after ``make corpus-gen``
   * - ``make tb-coverage``
     - the short set on a build with ``--coverage-line``, with the report
       in ``build/tb/coverage/report.txt``
   * - ``make tb-xcheck``
     - the four-state run of the whole card in Icarus

The build fails with a message when ``rtl/montero_top.sv``, the primitive
models or ``build/model/libmbrmodel.a`` are missing. One test runs with
``build/tb/tb_sim NAME``, ``--seed N`` repeats it with another seed,
``--long`` makes it full length and ``--list`` prints every test. Each
test's log, with the first twenty failed checks, every generation change and
gap report and the traffic summary, is written to
``build/tb/logs/NAME.log``. ``make tb-build-trace`` builds
``build/tb/tb_sim_trace``, which writes a VCD waveform of one test with
``--trace FILE`` from the simulated time given by ``--trace-from US``.

``make tb-build TB_ENGINES=1`` builds the card with another engine count
than the default of ``montero_top``, in a folder of its own
(``build/tb-engines1``). The harness is compiled with the same count. The
tests read the engine count from the register map, and the checks that need
an engine per lane relax on a build with fewer than eight engines.

The tests of the fewer set (``credit_edge``,
``tb_credit_word_rounding``, ``gap_records_waiting``,
``gap_second_loss`` and ``committed_records_full``) need the next job
of a lane to wait in its buffer while the host fills the lane to its credit
limit or its record FIFO. A reload never
stops binding, and a lane holds at most one engine, so the other seven
lanes can hold every engine only on a build with seven engines or fewer. The one other way to
keep an engine from binding is a full transmit queue while the transmit
domain is held in reset, and in that reset no credit report reaches the
host, so the limit the host fills to would be stale. ``make tb-fewer``
therefore builds the card with four engines and runs the fewer set on it
with the short settings, and CI runs it beside ``tb-short``. ``short``,
``long`` and ``all`` take these tests only on a build with fewer than eight
engines, and ``--list`` shows them as ``fewer``. ``--corpus DIR`` points the
rate tests at the generated corpus, which ``make tb-long`` passes, and
``--all-checks`` logs every failed check instead of the first twenty.

The engines run at lazy depth 2, the shipped depth, unless
``TB_LAZY_DEPTH`` says otherwise. ``make tb-short TB_LAZY_DEPTH=1`` builds
the card with ``-GLAZY_DEPTH=1`` and the harness and ``tb_selftest`` with
``-DTB_LAZY_DEPTH=1``, and runs the self-tests and the short set on them.
Every build at depth 1 is kept in ``build/tb-lazy1`` (logs in
``build/tb-lazy1/logs``), so it never replaces the depth 2 build in
``build/tb``. The variable applies in the same way to ``tb-build``,
``tb-long``, ``tb-coverage`` and ``tb-xcheck``, and any value other than 1
or 2 stops make. Each boot log names the model's depth (``model at lazy
depth 2``).

The runs below at cd92710 are of the depth-2 rule before release 1.1,
which weighed every option at *c* + 2 and kept depth 1 as the default and
depth 2 in ``build/tb-lazy2``.

At cd92710 ``make tb-short TB_LAZY_DEPTH=2`` passes 55 of 55 and the
self-tests 14 of 14, and ``make tb-xcheck TB_LAZY_DEPTH=2`` passes with
19,999 samples. ``make tb-short`` at depth 1 passes 55 of 55 on the same
commit. Of the long set, only the two rate tests were run at depth 2, with
``build/tb-lazy2/tb_sim --long --jobs 2 --corpus build/corpus line_rate
line_rate_random`` after ``make tb-build corpus-gen TB_LAZY_DEPTH=2``. Both
pass. ``line_rate`` moved 118.7 to 119.0 MB/s per port against bars of
117.4 to 117.7, and ``line_rate_random`` 118.9 to 119.8 MB/s. The engines
took 1.35 to 1.42 cycles a byte while not idle, and the lanes of each port
were read at 58.0 to 60.2 MB/s, so no lane carried much more than half its
port. The rest of the long set, the coverage build and the gate-level run
have not been run at depth 2.

Two planted faults show that the checks bite. ``--inject stream`` flips a
command byte of every finished job before it is compared with the model, and
``--inject credit`` makes every host ignore the credit limit. A test must
fail under either. ``--inject reset-skew`` is described under `Reset skew`_.

Four-state run
~~~~~~~~~~~~~~

Icarus does not read every construct of the RTL, so ``make tb-xcheck`` runs
the card as Yosys elaborates it (``read_slang``, ``proc``, ``flatten``,
written as Verilog) with the Yosys models of the ECP5 cells that the RTL
instantiates, the Yosys simulation library for its internal cells and the
primitive models of ``sim/ecp5``. ``sim/tb/xcheck_top.v`` holds every input
at its idle level with the four receive clocks running, releases the board
reset at 2 µs and samples every output each nanosecond for 20 µs
(``TB_XCHECK_RUN_US``) once ``ctl_rst``, ``tx_rst`` and ``eng_rst`` have
fallen. Any unknown bit fails the run. The MDIO lines and MISO are pulled
up as on the board, so a released line reads 1. The card reset is held low for the first picosecond,
because an asynchronous set held from time zero gives the simulator no
edge, where the device's flip-flops follow its level. Without that the run
fails with every control-domain output unknown, which is how the check was
seen to fail.

Gate-level smoke test
~~~~~~~~~~~~~~~~~~~~~

``make gate-smoke`` runs ``smoke`` on the synthesized netlist of the
eight-engine image, the same ``synth.json`` that ``make flow-synth`` hands to
nextpnr. ``make gate-smoke GATE_ENGINES=1`` runs it on a one-engine netlist,
which the flow's own synthesis target writes into ``build/gate/e1`` with
``FLOW_GENERICS="-G ENGINES=1"``. The test boots with a dictionary, so the
netlist loads both images from the flash model, answers the register reads
and writes of the bring-up over the board-controller SPI and brings up
every port. One job of 1,500 to 2,500 bytes of markup is then sent on each
port, and each job is checked against the model exactly as on the RTL.
While the jobs run, the board controller reads the flash ID through the
window and has a PAGE PROGRAM at 0x800000 refused, which puts no command on
the flash pins. The gate-level build keeps the card's ``FLASH_BUSY_LIMIT``
of 3 s, which the smoke test never reaches.

The netlist is read back from ``synth.json`` and written with
``write_verilog -noattr``, so it holds the cells after ``synth_ecp5
-noflatten -nowidelut`` and ``flatten``, with the small synchronous resets
that ``flow/synth.py`` builds into LUTs between the two halves of
``synth_ecp5`` (from 9df433c). Verilator simulates
it with the models below, which are copied from ``yosys-config --datdir``
into the build folder when the simulator is built.

.. list-table:: Cell models of the netlist
   :header-rows: 1

   * - Cells
     - Model
   * - LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4
     - Yosys ``ecp5/cells_sim.v`` and the files it includes, read with
       ``NO_INCLUDES``, without its DP16KD black box
   * - ``$_TBUF_`` (the tristate drivers of MISO and both MDIO lines)
     - Yosys ``simcells.v``
   * - DP16KD, MULT18X18D, EHXPLLL, DCCA, IDDRX1F, ODDRX1F, DELAYG, USRMCLK
     - ``sim/ecp5``, the models of the RTL testbench

The wrapper ``tb_top`` and the C++ harness are those of the RTL build,
unchanged. Synthesis keeps the hierarchy until the unit figures are
written, so the nets at the top level of ``montero_top`` keep their names
through ``flatten`` and every hierarchical reference of the wrapper
resolves in the netlist: the ``MCLK`` net of the ``flash_clock`` cell,
``ctl_rst``, ``tx_rst``, ``eng_rst``, ``rx_rst`` and ``job_idle``. In
``smoke`` only ``ctl_rst`` (the start of the first register read) and
``job_idle`` (which only feeds the rate reports) are read, and no check
depends on either. The token rule assertion reads buses inside
``montero_top`` that the netlist does not keep, so the netlist build
defines ``TB_NETLIST``, which leaves it out. A net that a later synthesis
loses or renames stops the Verilator build with an error.

The target fails unless the simulator exits with status 0 and prints
``PASS smoke`` and ``1 passed, 0 failed``, and the boot log counts as many
engines at the ``ENG_JOBS`` addresses as ``GATE_ENGINES`` names. The engine
count catches a ``synth.json`` left in the build folder by a synthesis with
another engine count. A netlist that does not build fails the target too.

The generated model is 151 MB of C++ for one engine and 304 MB for eight,
so the code that runs once at start-up is compiled without optimization
(``OPT_SLOW=-O0``) and the rest at ``-O1``, where the RTL build uses
``-O2``.

The run leaves out the following.

- Delays. The cells are simulated without delays, because Verilator
  ignores the specify blocks of the models and no delay file is written.
  Setup and hold rest on the timing report of nextpnr, and the placed and
  routed netlist is not simulated.
- Unknown values. Verilator is a two-state simulator, every TRELLIS_FF
  starts at its reset value, as after the device's global set/reset, and
  the LUT RAMs start at their INITVAL. The four-state run (``make
  tb-xcheck``) uses the elaborated design, not the netlist.
- The black-box primitives. They use the same ``sim/ecp5`` models as the
  RTL testbench, so an error in one of those models is common to both runs.
- Every other test. The boot with a dictionary takes 41 minutes on the
  one-engine netlist against about 4 minutes on the RTL, and an estimated
  2 h 50 min on the eight-engine netlist.

``make gate-check-test`` shows that the target fails on a bad netlist. It
writes the one-engine netlist with one LUT held at 1 (the INIT of
``engines[0].engine.framer.a_data_LUT4_Z``, a LUT of the write data of
engine 0's frame buffer, set to 0xFFFF by ``setparam``) into
``build/gate/e1-fault``, builds it and requires ``make gate-smoke`` to fail
on it with a ``FAIL smoke`` line. The selection must match exactly one LUT4,
so a synthesis that renames that cell stops the target instead of leaving
the netlist intact.

.. list-table:: Gate-level run times on this machine, shared with other work
   :header-rows: 1

   * - Step
     - One engine
     - Eight engines
   * - synthesis (``make flow-synth``)
     - 5 min 57 s
     - 12 min 9 s
   * - ``make gate-build``, netlist, Verilator and C++
     - 8 min 49 s (three jobs)
     - 21 min 33 s (two jobs)
   * - boot with a dictionary (47 ms simulated)
     - 41 min 20 s
     - not completed: 4.24 ms simulated in 15 min, about 2 h 50 min in all
   * - ``smoke`` after the boot
     - about 13 s
     - not reached
   * - ``make gate-check-test`` (faulty netlist, built with one job)
     - about 15 min build, 42 min 18 s run
     -

Results
^^^^^^^

The first runs were made on the RTL of commit a848971 with the flow's
synthesis of that commit, which passed ``-cmp2softlogic`` to
``synth_ecp5``. ``make gate-smoke GATE_ENGINES=1`` failed. The boot passed
(the ID register, the load from the flash and the credit reports of every
lane), all four jobs completed, and all four mismatched the model from
their second byte, with streams 9 to 18% longer than the model's and no
test image that matched them (port 1: 1,245 bytes against 1,088).

The cause is the ``-cmp2softlogic`` option. The Yosys 0.69 mapping that it
applies gets the equal case wrong whenever the constant is the left operand
of ``<``, ``<=``, ``>`` or ``>=``: ``4'd5 < b`` gives 1 and ``4'd5 >= b``
gives 0 at ``b`` = 5, as ``yosys eval`` and a ``sat`` miter of the cell
before and after the mapping show, while the constant on the right is
mapped correctly. Elaboration and the coarse passes leave 128 such
comparisons in the one-engine design, 116 of them from ``4'(lane) <
start_lane[p]`` in ``rtl/dict/dict_slice.sv``, six from ``4'(m) >=
s7.room`` in ``rtl/engine/match_engine.sv`` and a few that Yosys derives in
``match_engine.sv`` and ``clock_monitor.sv``. The engine's unit testbench
(``sim/unit/engine/engine_tb.cpp``, seed 1) shows the fault alone: on a
``match_engine`` netlist from the flow's synthesis commands it stopped with
no output on the 5,000-byte job of zeros, with the same commands without
``-cmp2softlogic`` it passed with every frame equal to the model, and the
generic passes of ``synth_ecp5`` failed exactly when the ``cmp2softlogic``
mapping was added to them. The one-engine card of that commit synthesized
without ``-cmp2softlogic`` passed ``make gate-smoke GATE_ENGINES=1`` (boot
37 min 58 s, ``smoke`` 9.5 s). The flow has left the option out since, at
a cost of about 2,400 LUT4 at eight engines (``runs/synth-full.md``).

On the netlist with the faulty LUT of that commit (its INIT complemented)
the smoke test failed with 155 failed checks, because every byte that
engine 0's framer wrote had one bit set, where the unchanged netlist failed
with the four mismatches above, so the fault itself was seen at the ports.
At ad4139c, without ``-cmp2softlogic``, ``make gate-check-test`` passes:
on the one-engine netlist with that LUT held at ``16'hFFFF`` the boot ends
(2,217.6 s) and ``smoke`` fails with 161 failed checks, the first "port 1
job 02D0D400: last 8 bytes are not an end command".

A run of the ``(* no_rw_check *)`` memories as Yosys treats them (a read at
the address written in the same cycle gives an unknown value) failed job
``short33`` of the engine's unit testbench at a848971. The memory is the
head table bank, whose port reads the entry that its own write replaces.
With only that read made random, seed 1 fails at ``short33`` (frame 0
differs at byte 14), and so it does with the bank in ``NORMAL`` or
``WRITETHROUGH`` mode; in ``READBEFOREWRITE``, the mode Yosys happened to
choose, it passes. Since d843eda the bank instantiates DP16KD in that mode
(:doc:`specification`, Block RAM collisions). The DP16KD model of
``sim/ecp5`` gives unknown bits under Icarus and random bits under
Verilator for a read of bits that the other port writes in the same cycle,
for bits that both ports write, and for a read-before-write below x9.
``tb_ram_collision`` of ``make flow-sim-test`` checks these cases, and
``flow-ram-mutant`` requires it to fail on a model that returns a defined
word. The model sees a collision only when both clock edges fall in one
simulation time step.

At commit 652a458, without ``-cmp2softlogic``, ``make gate-smoke
GATE_ENGINES=1`` failed again: the boot passed (2,011 s), one job ended
with nothing consumed and the other three never ended. The engine's unit
testbench on the netlist of ``match_engine`` alone (synthesized by hand with
the flow's options) failed at cycle 677 of seed 1, and passed with every
frame of its 72 jobs equal to the model when the low bits of the position
queue, a block RAM marked ``no_rw_check`` since c80d527, were put in LUT
RAM. Commit b1aec05 does that, and on it ``make gate-smoke GATE_ENGINES=1``
passes: the boot with a dictionary took 1,797 s, and ``smoke`` passed with
every job equal to the model (119 µs simulated in 8.2 s). It passes again
at ad4139c, the first netlist of ``flow/synth.py`` with the small
synchronous resets in LUTs: boot 2,223.5 s on a machine shared with six
place-and-route runs, ``smoke`` 119 µs simulated in 9.1 s.

Run times
~~~~~~~~~

The figures below are from this machine, shared with other work, with
three processes. The boot with a dictionary dominates, because the engine
domain is evaluated on every cycle of the 47 ms load.

.. list-table::
   :header-rows: 1

   * - Step
     - One engine
     - Eight engines
   * - ``make tb-build`` from scratch
     - about 1 minute
     - 3 min 38 s to 4 min 7 s
   * - boot with a dictionary (47 ms simulated)
     - about 4 minutes
     - 6 min 23 s to 6 min 40 s
   * - boot without a dictionary
     - about 1 second
     - about 2 seconds
   * - one short test after its boot
     - 1 to 25 seconds
     - 1 to 17 seconds
   * - ``make tb-short``
     - about 5 minutes
     - 11 min 10 s with an incremental rebuild of 2.5 minutes; without the
       build, 14 min 19 s for the 30 tests of 827ea3e and 14 min 35 s for
       the 55 of 718d9a1, both at a load average of 20 to 50
   * - ``make tb-short TB_LAZY_DEPTH=2`` (four processes, cd92710)
     - not measured
     - 15 min 25 s without the build, the boots with a dictionary 869 and
       877 s; ``make tb-short`` at depth 1 on the same commit and machine
       took 18 min 34 s with a 3-minute build, its boots 878 and 882 s
   * - ``make tb-coverage`` (two processes)
     - about 7 minutes
     - 15 min 39 s with its build
   * - ``make tb-xcheck``
     - not measured
     - 4 min 35 s
   * - ``line_rate``, ``line_rate_random``, ``unequal_load`` (long)
     - not measured
     - 2 to 6 minutes each after the boot
   * - ``rxc_lost_full_load`` (long)
     - not measured
     - 2 to 14 minutes after the boot (14 when a job never ends and the test waits 30 ms for it)
   * - ``rate_`` and ``floor_`` tests (long)
     - not measured
     - 2 to 7 minutes after the boot
   * - ``reload_trickle`` (long)
     - not measured
     - 26 minutes after the boot (51 ms simulated, a 47 ms load among it)
   * - ``update_in_service`` (long)
     - not measured
     - about 4.5 hours after the boot by estimate, not run to its end
   * - ``update_in_service``, ``reload_trickle`` (short)
     - not measured
     - 36 and 46 seconds after the boot

A single test therefore takes about 7 minutes on the eight-engine build
when it needs the dictionary and a few seconds otherwise. ``--boot
no-dictionary`` runs any test on the fast boot, which is useful while
debugging but changes the expected end status of every job (bit 7 set).

