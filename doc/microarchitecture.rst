Oban-RCD microarchitecture
==========================

This note fixes the units, their signals and the cycle in which each signal is valid, so that the units can be
written and tested apart. The external behaviour is in the interface note, which wins where the two differ.

Conventions
-----------

* Every core-domain unit has ``clk`` (``core_clk``), ``rst_n`` (the core reset after ``oban_reset_sync``, active low,
  used as a synchronous reset) and ``scan_en`` (for its clock gates).
* Sizes are in ``rtl/oban_pkg.sv``: ``QUEUE_DEPTH`` (16, the sizing parameter), ``TAGS`` (32), ``ENGINES`` (8),
  ``GROUPS`` (64), ``RING_BEATS`` (512), ``EPOCH_BEATS`` (128), ``AGE_LIMIT`` (192), ``AGE_DROP`` (196),
  ``LOCK_MARGIN`` (8).
* A descriptor is ``{flow[19:0], rule[15:0], group[5:0], offset[13:0], length[7:0]}``, 64 bits, as on the hit port.
* Cycle 0 is the edge that accepts a hit into the west port register. "At cycle n" means a register output that is
  valid during cycle n, written at the edge that ends cycle n - 1.
* Module and instance names below are fixed, because the flow finds objects by them.

Top level
---------

``oban_rcd`` instantiates ``u_core_rst_sync`` and ``u_fab_rst_sync`` (``oban_reset_sync``), ``u_intake``,
``u_window``, ``u_scheduler``, ``u_tracker``, ``u_replay``, ``u_aligner``, ``u_ahb``, ``u_bridge`` and ``u_csr``, and
ties ``scan_out`` to 0. Its only logic is the sum of the tracker's and the scheduler's tag returns.

Intake (``oban_intake``, west)
------------------------------

Owns the hit and payload port registers, ``hit_ready``, ``pay_ready``, the write pointer, the epoch tick, the age and
group checks and the reservation tokens.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - signal
     - dir
     - meaning
   * - ``hit_valid``, ``hit_data``, ``hit_ready``, ``pay_valid``, ``pay_data``, ``pay_ready``
     - port
     - the west ports
   * - ``group_enabled[63:0]``
     - in
     - from ``u_csr``, bit g high while ``GROUP_LIMIT[g]`` is nonzero
   * - ``q_release[5:0]``
     - in
     - from ``u_scheduler``: queue entries no longer needed this cycle (widen, flush, drop, pick)
   * - ``t_release[5:0]``
     - in
     - from ``u_scheduler`` and ``u_tracker`` summed at the top: tracker tags no longer needed this cycle (widen, flush,
       drop from the scheduler; frees from the tracker)
   * - ``win_release``
     - in
     - from ``u_window``: a hit ended as a repeat this cycle (one queue and one tracker token)
   * - ``lock_stop``
     - in
     - from ``u_tracker``, registered: the write pointer is within ``LOCK_MARGIN`` beats of a locked span's first beat
   * - ``hit_v``, ``hit_desc[63:0]``
     - out
     - at cycle 1: the accepted hit (the port register)
   * - ``hit_keep``
     - out
     - at cycle 2 (registered): the hit of cycle 1 passed the age and group checks
   * - ``wr_v``, ``wr_beat[8:0]``, ``wr_data[255:0]``
     - out
     - a payload beat and its ring beat, registered at a mid-die stage (beat accepted at edge t is valid at cycle t + 2)
   * - ``wptr[8:0]``
     - out
     - the write pointer (next beat to be written), registered
   * - ``epoch_tick``
     - out
     - one-cycle pulse every ``EPOCH_BEATS`` accepted beats
   * - ``ev_hit``, ``ev_beat``, ``ev_disabled``, ``ev_age_error``
     - out
     - one-cycle event pulses for the counters

Tokens: the queue tokens start at ``QUEUE_DEPTH`` and the tracker tokens at ``TAGS``. An accepted hit takes one of
each. A hit dropped by the intake returns both at once. ``hit_ready`` is high in a cycle only if both counts, after the
hit that may be accepted in the current cycle, are above 0.

Window (``oban_window``, west and middle)
-----------------------------------------

Instantiates ``u_ram_w0_lo``, ``u_ram_w0_hi``, ... ``u_ram_w3_hi`` (``oban_win_ram``; way w, set bit 7 selects ``hi``).

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - signal
     - dir
     - meaning
   * - ``hit_v``, ``hit_desc``, ``hit_keep``
     - in
     - from ``u_intake``
   * - ``epoch_tick``
     - in
     - from ``u_intake``
   * - ``win_clear``
     - in
     - from ``u_csr``: one-cycle pulse, clear every live bit and bypass copy
   * - ``span_v``, ``span_desc[63:0]``
     - out
     - at cycle 4: the span of a hit that did not end in the window (merge or miss)
   * - ``win_release``
     - out
     - a hit ended as a repeat (one pulse per hit)
   * - ``ev_repeat``, ``ev_merge``
     - out
     - event pulses
   * - ``epoch``
     - out
     - the current epoch bit, for ``STATUS``

Pipeline: cycle 1 hash and macro read address, cycle 2 macro read, half select, read data registered and flow/rule
compares, cycle 3 bypass of the last three merged entries, range compare, merge decision and union, span descriptor
and first bypass register, cycle 4 macro write from the first bypass register. A hit with ``hit_keep`` low changes
nothing and produces no span and no release (the intake has already returned its tokens).

Scheduler (``oban_scheduler``, east)
------------------------------------

Owns the dispatch queue, the group outstanding counts, the engine credits, the ``crd_return`` port register and the
pick.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - signal
     - dir
     - meaning
   * - ``span_v``, ``span_desc``
     - in
     - from ``u_window``
   * - ``crd_return[7:0]``
     - port
     - credit returns
   * - ``free_v``, ``free_tag[4:0]``
     - in
     - from ``u_tracker``, registered: a free tag that the next new entry takes
   * - ``alloc_v``, ``alloc_tag[4:0]``, ``alloc_desc[63:0]``
     - out
     - a new queue entry took ``free_tag`` (the tracker marks it queued and locks it)
   * - ``widen_v``, ``widen_tag[4:0]``, ``widen_desc[63:0]``
     - out
     - a queued span was widened (the tracker updates its copy and lock)
   * - ``flush_tags[31:0]``
     - out
     - tags removed from the queue this cycle for a disabled group (the tracker frees them)
   * - ``pick_v``, ``pick_tag[4:0]``
     - out
     - a span was picked (the tracker marks it picked)
   * - ``grant_v``, ``grant_tag[4:0]``, ``grant_engine[2:0]``, ``grant_desc[63:0]``
     - out
     - at cycle 6 for an uncontended hit: the picked span, to ``u_replay``
   * - ``grant_ready``
     - in
     - from ``u_replay``, registered: a grant may be issued this cycle
   * - ``done_v``, ``done_group[5:0]``
     - in
     - from ``u_tracker``: a verdict ended an outstanding span of this group
   * - ``group_limit[383:0]``
     - in
     - from ``u_csr``: ``GROUP_LIMIT`` of group g in bits 6g+5:6g
   * - ``engine_enable[7:0]``
     - in
     - from ``u_csr``
   * - ``credit_wr``, ``credit_wr_engine[2:0]``, ``credit_wr_value[3:0]``
     - in
     - from ``u_csr``: a write of ``ENGINE_CREDIT``
   * - ``credits[31:0]``, ``outstanding[383:0]``, ``queued[5:0]``
     - out
     - for register reads
   * - ``q_release[5:0]``, ``t_release[5:0]``
     - out
     - token returns to ``u_intake``
   * - ``ev_widen``, ``ev_flush[5:0]``
     - out
     - event pulse and flush count

A span that reaches the queue when no tag is free cannot happen, because the tokens reserved one for it.

Tracker (``oban_tracker``, east)
--------------------------------

Owns the 32 tag entries (descriptor and state), the ring locks and ``lock_stop``, the ``vrd_*`` port registers, the
report order and the ``rpt_*`` port registers.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - signal
     - dir
     - meaning
   * - ``vrd_valid``, ``vrd_tag``, ``vrd_match``, ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - port
     - the east ports
   * - ``alloc_*``, ``widen_*``, ``flush_tags``, ``pick_v``, ``pick_tag``
     - in
     - from ``u_scheduler``
   * - ``last_v``, ``last_tag[4:0]``
     - in
     - from ``u_aligner``: the last beat of this tag's span is on ``dsp_*`` this cycle
   * - ``wptr[8:0]``
     - in
     - from ``u_intake``
   * - ``free_v``, ``free_tag``
     - out
     - to ``u_scheduler``
   * - ``done_v``, ``done_group``
     - out
     - to ``u_scheduler``
   * - ``lock_stop``
     - out
     - to ``u_intake``
   * - ``t_free[1:0]``
     - out
     - tags freed this cycle (no-match verdict, report taken, flush), for the tokens
   * - ``in_use[5:0]``
     - out
     - tags in use, for ``STATUS``
   * - ``ev_verdict_error``, ``ev_report``
     - out
     - event pulses

Tag states: free, queued, picked, outstanding (after ``last_v``), reporting (matched, waiting in report order).
A verdict is taken only in the outstanding state.

Note that the flush frees are counted by the scheduler in ``t_release`` and not again in ``t_free``.

Replay (``oban_replay``, middle) and aligner (``oban_aligner``, middle and east)
--------------------------------------------------------------------------------

``oban_replay`` instantiates ``u_ring_b0`` and ``u_ring_b1`` (``oban_ring_ram``), the write buffer and the read
sequencer. ``oban_aligner`` shifts beats to lane 0 and owns the ``dsp_*`` port registers.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - signal
     - dir
     - meaning
   * - ``wr_v``, ``wr_beat``, ``wr_data``
     - in
     - to ``u_replay``, from ``u_intake``
   * - ``grant_*``, ``grant_ready``
     - in/out
     - between ``u_scheduler`` and ``u_replay``
   * - ``rd_v``, ``rd_data[511:0]``, ``rd_shift[4:0]``, ``rd_first``, ``rd_last``, ``rd_bytes[5:0]``, ``rd_tag``, ``rd_engine``, ``rd_flow``, ``rd_rule``
     - out
     - from ``u_replay`` to ``u_aligner``: two ring beats (low beat in bits 255:0) and how to shift them
   * - ``dsp_*``
     - port
     - from ``u_aligner``
   * - ``last_v``, ``last_tag``, ``ev_dispatched``
     - out
     - from ``u_aligner``, in the cycle of ``dsp_last``

Ring arbitration: a span read has priority over a new payload write to the same bank, and the write waits in a one-beat
write buffer. A write that has waited one cycle has priority over any read. The buffered and the incoming beat may be
written to the two banks in the same cycle, so no write waits more than one cycle.

Control (``oban_ahb``, ``oban_csr_bridge``, ``oban_csr``, north)
----------------------------------------------------------------

``oban_ahb`` (``fab_clk``) is the AHB-Lite slave. ``oban_csr_bridge`` moves one access at a time from ``fab_clk`` to
``core_clk`` by a four-phase request and acknowledge with held address, write flag and data, each handshake line
through ``oban_sync``. ``oban_csr`` (``core_clk``) holds the registers and counters.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - signal
     - dir
     - meaning
   * - ``csr_req``, ``csr_addr[11:2]``, ``csr_write``, ``csr_wdata[31:0]``
     - bridge to csr
     - a one-cycle core-side request with its held fields
   * - ``csr_ack``, ``csr_err``, ``csr_rdata[31:0]``
     - csr to bridge
     - the response, one cycle after the request
   * - ``group_enabled``, ``group_limit``, ``engine_enable``, ``credit_wr*``, ``win_clear``
     - out of csr
     - to the units
   * - ``credits``, ``outstanding``, ``queued``, ``in_use``, ``epoch``, ``ev_*``
     - into csr
     - from the units

Wrappers
--------

* ``oban_clock_gate``: ``clk``, ``enable``, ``scan_en``, ``gclk``; an ICGx1_ASAP7_75t_L with SE = ``scan_en``.
* ``oban_sync``: ``clk``, ``rst_n``, ``d``, ``q``; two flops, the first named ``u_sync_stage1`` (instance path
  contains ``sync``), used on every crossing signal.
* ``oban_reset_sync``: ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``; asynchronous assertion, two-flop release,
  bypassed in ``test_mode``. It is the only module with an asynchronous reset.
* ``oban_win_ram``: ``clk``, ``scan_en``, ``rd_en``, ``rd_addr[6:0]``, ``rd_data[63:0]``, ``wr_en``, ``wr_addr[6:0]``,
  ``wr_data[63:0]``; one ``fakeregfile_128x64`` (``u_macro``) with a clock gate on each of its clocks. Read data is
  valid in the cycle after ``rd_en``.
* ``oban_ring_ram``: ``clk``, ``scan_en``, ``en``, ``we``, ``addr[7:0]``, ``wdata[255:0]``, ``rdata[255:0]``; one
  ``fakeram7_256x256`` (``u_macro``) with a clock gate on its clock. Read data is valid in the cycle after ``en``
  with ``we`` low.

The macro models used in simulation are in ``models/``.
