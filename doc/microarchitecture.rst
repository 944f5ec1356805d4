Microarchitecture
=================

The design is split into units that meet at the interfaces below. Every
interface is synchronous to ``eng_clk`` unless its table says otherwise, and
uses a valid and ready handshake where both are listed: a transfer happens
in a cycle where both are high, and valid, once high, holds with its data
until the transfer.

.. list-table:: Units and sources
   :header-rows: 1

   * - Unit
     - Module
     - Folder
   * - Top level, pins, PLLs, reset synchronizers
     - ``montero_top``, ``clock_gen``, ``reset_sync``
     - ``rtl/``
   * - RGMII I/O cells
     - ``rgmii_rx``, ``rgmii_tx``
     - ``rtl/io/``
   * - Gigabit port
     - ``gig_port`` (``rx_mac``, ``lane_buffer``, ``tx_fifo``, ``tx_mac``,
       ``clock_monitor``)
     - ``rtl/port/``
   * - Dispatcher and output framers
     - ``dispatcher`` (``lane_reader``, ``job_table``, ``output_framer``,
       ``dispatch_queue``)
     - ``rtl/dispatch/``
   * - Match engine
     - ``match_engine``
     - ``rtl/engine/``
   * - Dictionary store, index copies, verifiers and slice arbiters
     - ``dict_top`` (``dict_slice``, ``dict_index``, ``verifier``,
       ``dict_arbiter``)
     - ``rtl/dict/``
   * - Flash loader and installer
     - ``flash_loader``, ``dict_installer``
     - ``rtl/ctl/``
   * - SPI slave, register bank, MDIO, statistics
     - ``ctl_top`` (``spi_slave``, ``reg_bank``, ``mdio_master``,
       ``stat_request``), ``ctl_stats`` (``stat_group``, ``stat_snapshot``)
     - ``rtl/ctl/``
   * - Shared types and sizes
     - ``montero_pkg``
     - ``rtl/``

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``osc_clk``
     - in
     - 25 MHz oscillator
   * - ``board_rst_n``
     - in
     - board reset from the controller, active low
   * - ``phy``\ *n*\ ``_rxc``
     - in
     - RGMII receive clock of PHY *n* (0 to 3)
   * - ``phy``\ *n*\ ``_rxd[3:0]``, ``phy``\ *n*\ ``_rx_ctl``
     - in
     - RGMII receive data and control
   * - ``phy``\ *n*\ ``_txc``
     - out
     - RGMII transmit clock
   * - ``phy``\ *n*\ ``_txd[3:0]``, ``phy``\ *n*\ ``_tx_ctl``
     - out
     - RGMII transmit data and control
   * - ``phy``\ *n*\ ``_rst_n``
     - out
     - PHY reset, active low
   * - ``phy``\ *n*\ ``_int_n``
     - in
     - PHY interrupt, active low
   * - ``mdc_left``, ``mdio_left``
     - out, inout
     - MDIO bus of PHY 0 and 1
   * - ``mdc_right``, ``mdio_right``
     - out, inout
     - MDIO bus of PHY 2 and 3
   * - ``bc_sck``, ``bc_cs_n``, ``bc_mosi``
     - in
     - board-controller SPI
   * - ``bc_miso``
     - out
     - board-controller SPI, driven only while ``bc_cs_n`` is low
   * - ``bc_int_n``
     - out
     - interrupt to the board controller, active low
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_wp_n``, ``flash_hold_n``
     - out
     - configuration flash (its clock leaves through USRMCLK)
   * - ``flash_miso``
     - in
     - configuration flash data
   * - ``led_link[3:0]``, ``led_act[3:0]``
     - out
     - link and activity LEDs, active high

Lane token stream
-----------------

Each port presents one token stream per lane to the dispatcher. A token is
an entry of a committed frame, or an event at the point in the lane where it
happened.

.. list-table:: ``gig_port`` to ``dispatcher``, for lane *l* (0, 1)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tok_valid[l]``
     - 1
     - a token is offered
   * - ``tok_kind[l]``
     - 2
     - 0 entry, 1 skip, 2 reset, 3 cut
   * - ``tok_entry[l]``
     - 9
     - the entry, bit 8 set on a marker (entry kind)
   * - ``tok_eof[l]``
     - 1
     - the entry is the last of its frame (entry kind)
   * - ``tok_from[l]``, ``tok_to[l]``
     - 16 each
     - the skipped range (skip kind)
   * - ``tok_ready[l]``
     - 1
     - the dispatcher takes the token

A marker entry holds the frame's flags byte (bit 1 first, bit 2 last). An
entry token is offered only when its whole frame is committed. Taking an
entry advances the consumed offset by one, and taking a skip advances it to
``tok_to``. A reset token is offered after a lane reset frame, once the port
has discarded every unconsumed entry, and a cut token after a receive clock
loss, once every committed entry has been taken. Taking either lets the
port start the lane's next generation, so the dispatcher takes it only when
no engine holds a job of the lane and ``txq_drained`` is high. The port
offers no reset, cut or skip token in the cycle after the dispatcher takes
an entry whose ``tok_eof`` is low, so that ``tok_ready`` can be a
flip-flop. ``tb_top`` fails on a token that breaks this rule.

The dispatcher drives a register of its own (``credit_enable[n]``) to each
port. While it is low, and for a lane from the start of a flush until the
lane writer takes the new generation, the reported credit limit equals the
consumed offset rounded down to 4. The
port also drives ``lane_generation[l]`` (4 bits), the generation it reports
for the lane, which the dispatcher writes into gap reports.

Transmit queue
--------------

.. list-table:: ``dispatcher`` to ``gig_port``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``txq_valid``, ``txq_ready``
     - 1 each
     - handshake
   * - ``txq_data``
     - 16
     - two frame bytes, bits 7 to 0 the earlier one
   * - ``txq_two``
     - 1
     - bits 15 to 8 hold a byte too. Low only with ``txq_last`` on a frame
       of odd length.
   * - ``txq_last``
     - 1
     - the transfer holds the last byte of the frame
   * - ``txq_drained``
     - 1
     - from the port: every frame written has started, and no frame is
       being written. It falls in the cycle after a write.

A frame in the transmit queue is the 16-byte output header followed by its
payload. Bytes 7 to 15 of the header are written as zero and replaced by
the transmit MAC. The transmit MAC adds the Ethernet header, the padding
and the FCS, and starts a frame only when the whole frame is in the FIFO.

Engine ports
------------

.. list-table:: ``dispatcher`` and ``match_engine``
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``job_start``
     - to engine
     - 1
     - one-cycle pulse that opens a job, when ``job_idle`` is high
   * - ``job_dict_off``
     - to engine
     - 1
     - run the job with the dictionary off (valid with ``job_start``)
   * - ``job_idle``
     - from engine
     - 1
     - the engine can take ``job_start`` in this cycle. It rises once the
       job's end command is in the frame buffer, and stays low while the
       engine holds two jobs. Once high it falls only when the engine takes
       ``job_start`` or is reset, because the dispatcher reads it a cycle
       late.
   * - ``in_valid``, ``in_ready``
     - both
     - 1 each
     - input handshake
   * - ``in_end``
     - to engine
     - 1
     - the token ends the job and carries no byte
   * - ``in_data``
     - to engine
     - 8
     - job byte
   * - ``in_status``
     - to engine
     - 8
     - end status bits 6 to 0 (valid with ``in_end``)
   * - ``out_valid``, ``out_ready``
     - both
     - 1 each
     - output handshake
   * - ``out_data``
     - from engine
     - 16
     - two command bytes, bits 7 to 0 the earlier one
   * - ``out_two``
     - from engine
     - 1
     - bits 15 to 8 hold a byte too. Low only with ``out_last`` on a frame
       of odd length.
   * - ``out_first``, ``out_last``
     - from engine
     - 1 each
     - first and last transfer of an output frame
   * - ``out_len``
     - from engine
     - 11
     - command bytes in the frame (valid with ``out_first``)
   * - ``out_job_last``
     - from engine
     - 1
     - the frame is the job's last (valid with ``out_first``)

The engine sets bit 7 of the end status itself when the job ran with the
dictionary off. It offers a frame only when the whole frame is in its
output frame buffer. It also drives the counters of its ``ENG_*`` registers
as 32-bit outputs: ``stat_jobs``, ``stat_bytes``, ``stat_stall_verify``,
``stat_stall_input``, ``stat_stall_output`` and ``stat_stall_job``.

The output handshake passes a two-entry register slice at the top level
(``skid_stage``) on its way from each engine to the dispatcher, so the
output frames reach the framers two cycles later than the engine offers
them and the engine's ``out_ready`` is a flip-flop. The frames keep their
order, and ``job_idle`` is not delayed, because the dispatcher releases an
engine's output entry only when the job's last frame has passed.

Dictionary ports
----------------

.. list-table:: ``match_engine`` and ``dict_top``, one set per engine
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``idx_rd``
     - to dictionary
     - 1
     - index read
   * - ``idx_addr``
     - to dictionary
     - 12
     - index entry number
   * - ``idx_entry``
     - from dictionary
     - 18
     - entry, valid in the cycle after ``idx_rd``
   * - ``vq_valid``, ``vq_ready``
     - both
     - 1 each
     - verify request handshake
   * - ``vq_pos``
     - to dictionary
     - 16
     - position *q* modulo 65,536, returned with the result
   * - ``vq_len``, ``vq_num``
     - to dictionary
     - 5, 11
     - word length and number from the index entry
   * - ``vq_bytes``
     - to dictionary
     - 256
     - job bytes *q* − 4 to *q* + 27, *b*\ [*q* − 4] in bits 7 to 0
   * - ``vq_before``
     - to dictionary
     - 3
     - job bytes present before *q*, min(*q*, 4)
   * - ``vq_after``
     - to dictionary
     - 6
     - job bytes present from *q*, min(*N* − *q*, 28)
   * - ``vr_valid``
     - from dictionary
     - 1
     - a result, in request order for each engine, never held back
   * - ``vr_pos``
     - from dictionary
     - 16
     - the request's ``vq_pos``
   * - ``vr_pass``
     - from dictionary
     - 1
     - some transform of the verify list matched
   * - ``vr_prefix``, ``vr_cover``, ``vr_xform``
     - from dictionary
     - 3, 6, 4
     - prefix length, covered bytes and list index of the best transform
   * - ``vr_len``, ``vr_num``
     - from dictionary
     - 5, 11
     - the word

An engine must have room for every result it has asked for, because results
cannot be held back. The engine matches a result to its position by its
place in the engine's request order (:doc:`engine`), so every dictionary
model of a testbench must return each engine's results in request order.
``vr_pos`` is compared with the request's position by a simulation
assertion in the engine, so a model must return it too.

Dictionary installation
-----------------------

.. list-table:: ``dict_installer`` to ``dict_top``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``inst_valid``
     - 1
     - a write, taken in the same cycle
   * - ``inst_sel``
     - 2
     - 0 store byte, 1 index entry (written to every copy), 2 verify list
       byte, 3 slice base
   * - ``inst_addr``
     - 17
     - store: slice × 32,768 + offset; index: entry; verify list: entry
       × 16 + byte, and 256 for the number of entries in the list; slice
       base: slice × 32 + length
   * - ``inst_data``
     - 18
     - the value, right-aligned

The installer and the dispatcher share four signals. ``dict_valid`` from the
installer says that an image is installed and checked, and it is low from a
load's start marker to its end, so a job bound meanwhile runs with the
dictionary off. ``load_running`` is high from an engine reset until the
first load has ended and during every load, and the dispatcher keeps
``credit_enable`` low until it first falls. ``reload_draining`` is high from
the start marker until the install begins, and the dispatcher counts the
drain deadline while it is high. ``old_jobs_idle`` from the dispatcher says
that no engine reads a job bound with the dictionary on. Binding never
stops. The installer looks at ``old_jobs_idle`` from the fourth cycle after
the marker, so it must fall within three cycles of a binding with the
dictionary on (:doc:`dispatcher`, Reload).

Statistics and configuration
----------------------------

Every counter is kept in its own domain and leaves it as a 32-bit output.
``ctl_top`` takes a snapshot of a domain's counters with a request and
acknowledge handshake and reads them in ``ctl_clk``. Configuration (MAC
addresses, ``JOB_TIMEOUT``) is held in ``ctl_clk`` and crosses to its
domain as a held value with a request and acknowledge handshake. Enables
cross through 2-flop synchronizers. ``ctl_top`` makes these crossings itself
and presents each value in its destination domain, and it reads every
domain's reset, including each ``gig_port``'s receive reset, to answer an
access to a domain in reset.
