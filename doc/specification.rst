Oban-RCD specification
======================

Oban-RCD is the regex confirmation dispatcher of one 200 Gb/s match cluster. The prefilter to the west sends us
candidate hits and the payload they point into. We coalesce the hits in a small window table, keep the payload in a
16 KB ring, and send each surviving span, byte-aligned, to one of eight confirmation engines to the east. Verdicts
return out of order, and a matched verdict becomes a 64-bit report. A 32-bit AHB-Lite port on the fabric clock sets
limits and enables and reads counters.

The block is one flat level, ``oban_rcd``, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), with about 75,000 cells and ten
SRAM macros. The memory release has no 256x64 SRAM, so the window is built from two-port 128x64 register files and
the ring from 256x256 single-port macros. What is seen at the ports and registers, and every rule that a testbench
needs, is in "Oban-RCD interface". The units and their signals are in "Oban-RCD microarchitecture". This note gives
the plan behind them, with its floorplan, clocking and derived margins.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - target
     - value
   * - core clock
     - ``core_clk``, 900 MHz (1,111 ps), setup uncertainty 30 ps, hold 8 ps
   * - fabric clock
     - ``fab_clk``, 500 MHz (2,000 ps), asynchronous to ``core_clk``, setup uncertainty 60 ps, hold 8 ps
   * - modes
     - ``func``, and ``shift`` (scan shift at 100 MHz), with full scan and clock gating
   * - port budgets
     - west 450 ps, east dispatch and credits 550 ps, verdicts in 550 ps, reports 600 ps, AHB 900 ps of the fabric
       period
   * - throughput
     - one hit and one payload beat accepted every cycle, sustained (``hit_accept_pct`` and ``beat_accept_pct`` 100)
   * - latency
     - an uncontended hit reaches its first dispatch beat in at most 12 cycles
   * - outline
     - rectangle, east-west twice north-south, sized from 52% starting utilization
   * - pins
     - hits and payload on the west edge, dispatch, credits, verdicts and reports on the east edge, AHB, clocks and
       scan on the north edge
   * - layers
     - signals on M1 to M7, M8 and M9 for power
   * - Vt mix
     - LVT unrestricted, SLVT at most 32% of cells
   * - static IR drop
     - 3% per rail
   * - size
     - about 75,000 cells, measured at the first synthesis with the dispatch queue depth at 16 (the requirements
       estimated 50,000; depth accepted 16 to 32)
   * - release checks
     - no 256x64 reference in any flow input or netlist, and the 12-cycle bound seen by the testbench on every
       uncontended hit

Units
-----

Each unit is one module in one file. The SRAMs, clock gates and synchronizers sit behind wrappers, so the units hold
no kit cell. The cell estimates below include the fixes of the design review and add up to about 56,000.

.. list-table::
   :header-rows: 1
   :widths: 12 26 50 12

   * - unit
     - module
     - contents
     - cells
   * - intake
     - ``oban_intake``
     - hit and payload port registers, hit flow control, flow hash, write pointer, epoch tick, age and group checks,
       reservation tokens
     - 2,000
   * - window
     - ``oban_window``
     - eight ``oban_win_ram``, read data registers, three-deep bypass, 4-way compare, merge, live and epoch bits and
       allocation order in flops
     - 13,000
   * - scheduler
     - ``oban_scheduler``
     - dispatch queue of 16 entries (``QUEUE_DEPTH``) in flops, each with a flow, rule and range compare, group outstanding counts,
       engine credits, pick
     - 15,000
   * - tracker
     - ``oban_tracker``
     - 32 tag entries, ring locks and payload stop, verdict intake, report order
     - 9,000
   * - replay
     - ``oban_replay``
     - two ``oban_ring_ram``, write buffer, read sequencer, bank select, read beat registers
     - 5,000
   * - aligner
     - ``oban_aligner``
     - 512-to-256-bit byte shifter, dispatch output registers
     - 6,000
   * - control
     - ``oban_ahb``, ``oban_csr_bridge``, ``oban_csr``
     - AHB-Lite slave on ``fab_clk``, request and acknowledge bridge, registers and counters on ``core_clk``
     - 5,000
   * - wrappers
     - ``oban_clock_gate``, ``oban_sync``, ``oban_reset_sync``
     - ICG, two-flop synchronizer, reset synchronizer
     - 1,000

The window is the hardest unit and is written first, then the scheduler. The testbench and the reference model
(``tb/oban_ref_pkg.sv``) are written from the interface note by an engineer who does not write the RTL.

Function
--------

A hit names a flow, a rule, a rule group and a byte range of up to 256 bytes in the ring. The window keeps, for each
of 256 sets and 4 ways, the range last queued for a flow and rule. A hit inside a live entry is a repeat and is
dropped. A hit that overlaps or abuts one merges, and the union is dispatched, because an engine confirms each span
alone and a match may straddle the two ranges. Any other hit allocates a way. A span that overlaps or abuts a span
still waiting in the dispatch queue widens it instead of taking a new entry, which is where coalescing saves ring
and engine bandwidth under load.

The scheduler picks the oldest span whose group is below its outstanding limit and gives it to the next engine in
round-robin order that holds a credit. The replay unit reads the span's beats from the ring, the aligner shifts them
to lane 0, and the beats leave on ``dsp_*`` one per cycle, with no interleaving of spans. The span stays locked in
the ring until its verdict returns. Payload is back-pressured before it would overwrite a locked span. A group whose
limit is 0 is disabled, and its hits and queued spans are dropped, so a stalled group cannot fill the queue and lock
the ring for the others. The exact outcomes are in "Oban-RCD interface", sections "Window rules" and "Dispatch
queue".

Pipeline
--------

We count cycles as the interface note does. The hit is taken into the west port register at edge *t*, and cycle *n*
is the cycle that ends at edge *t + n*. Each row gives the work done in that cycle and the register written at its
end.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - cycle
     - place
     - work
   * - 0
     - west port
     - hit taken into the west port register
   * - 1
     - west
     - age and group checks, flow hash, read address into the four window macros of the addressed half
   * - 2
     - window
     - macro read, half select, flow and rule compares against the read data and the bypass registers, read data
       registered (``hit_keep`` valid)
   * - 3
     - window
     - bypass of the last three merged entries, range compare, repeat, merge or miss, union, span descriptor and
       first bypass register
   * - 4
     - east
     - descriptor crosses east (``span_v``), queue compare, widen or new entry, tag taken and locked, window macro
       written from the first bypass register
   * - 5
     - east
     - pick, grant registered
   * - 6
     - ring channel
     - grant arrives (``grant_v``), read address of the first ring beat into the macro
   * - 7
     - ring channel
     - first ring beat registered, read address of the second
   * - 8
     - ring channel
     - second ring beat registered
   * - 9
     - ring channel
     - byte shift, aligned beat registered
   * - 10
     - east
     - aligned beat crosses east into the ``dsp_*`` output register
   * - 11
     - east port
     - first dispatch beat on ``dsp_*``, taken by the engine at edge *t + 11*

The bound is edge *t + 12*, so one stage is left for a transport register that placement may ask for.

The payload path is the port register, a mid-die register (``wr_*``, valid at cycle *t + 2* for a beat taken at edge
*t*), a write register in the ring channel and the macro write, with at most one cycle in the write buffer. A beat
is in the macro by the end of cycle 4 and the first span read is in cycle 6, so a hit offered with the beat that
holds its last byte reads fresh data with a cycle to spare.

The window is a loop, because a hit must see the merge of the previous hit to its set in the next cycle. We break it
at the macro. A merged entry is registered at the end of cycle 3 and written to the macro from that register in
cycle 4, so the loop never drives a macro pin. The three hits behind a merge read the macro before the write can be
read back, so the merged entries of the last three hits, with their set and way, override the registered read data
of a matching set. The live bits and the allocation order are bypassed the same way, and their update is registered
too. The flow and rule compares are done in cycle 2, where the bypass registers' flow and rule are already known.
The loop that remains in cycle 3 is the bypass select, the range compare, the way select and the union.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - use
     - kit macro
     - count
     - organization
   * - window
     - ``fakeregfile_128x64``, one read and one write port, 8.36 x 33.6 um
     - 8
     - way *w* uses ``u_ram_w<w>_lo`` for sets 0 to 127 and ``u_ram_w<w>_hi`` for sets 128 to 255, and a word holds
       flow, rule, offset and length (58 of 64 bits)
   * - replay ring
     - ``fakeram7_256x256``, single port, 33.25 x 84.0 um
     - 2
     - ``u_ring_b0`` holds the even beats and ``u_ring_b1`` the odd ones, 256 beats of 32 bytes each

The live and epoch bits of the 1,024 window entries are flops beside the macros (2,048 flops), so a reset or an
epoch tick clears them in one cycle and no macro contents survive either. A hit needs only the half that holds its
set, so the other half's read clock can stay gated. The regfiles' write masks are tied, because a
merge rewrites the whole word.

Every macro clock pin is driven by its own clock gate inside the wrapper. A regfile's read and write clocks are
gated by its read and write enables, and a ring macro's clock by its enable, 18 macro clock gates in all. Each is a sink of the
clock tree from the start, because a 25 fF macro clock pin hung on a leaf after the tree is built raises the leaf slew
past the 60 ps limit. The gates' test pin is ``scan_en``. The tree stops at a gate's clock input, so nothing
buffers the gate's output. In run R09 ring bank 1's ``ICGx1`` drove its pin at 314.6 ps at SS against the 320 ps
limit, although it stood within 5 um of the pin: an ``ICGx1`` alone gives about 235 ps into 25 fF at SS. From
release 1.1 each macro clock gate is an ``ICGx3``, whose clock input load equals that of ``ICGx1``, and is placed
beside its pin, just outside the halo, after global placement (``scripts/macro_clock_gates.tcl``).

All signal pins of both macros are on the left edge on M4. The regfile has its read data in the lowest 9 um, then
write data, addresses and write masks, with the clocks and enables at the top. The ring macro has its read data in
the lowest 37 um, write data from 40 to 76 um, and address, enables and clock in the top 5 um. Supply stripes run
across both on M4. The kit's model of ``fakeregfile_128x64`` has the wrong ports and the macro has no GDS, so we
write its simulation model and allow it an empty GDS.

Both macros have a typical view only. Sign-off derates their cells by 10% (late 1.10, early 0.90) on top of the 5%
on everything else, and every figure that rests on them is an estimate. Read data leaves 218 ps after the clock in
the view, 240 ps derated, and setup and hold at the inputs are 50 ps.

For IR analysis we add 3 mW per ``fakeregfile_128x64`` and 6 mW per ``fakeram7_256x256``, 36 mW in all, to the
power that the macros' Liberty already charges. That charge is 1.345 pJ per clock edge, about 2.4 mW per clock pin
at 900 MHz when the pin is never gated, so the ungated sum is 8 x (3 + 2 x 2.4) + 2 x (6 + 2.4) = 79 mW, of which
63 mW is in the window zone. Gating by enable lowers the Liberty part. The grid is sized for the ungated sum, so the
check is conservative.

Ring arbitration and read capacity
----------------------------------

Payload beat *n* goes to ring beat *n* mod 512, even beats to bank 0 and odd beats to bank 1. Each bank does one
access a cycle. A span read has priority over a new payload write to the same bank, and the write then waits in a
one-beat write buffer. A write that has waited one cycle has priority over any read, and the buffered and the
incoming beat may be written to the two banks in the same cycle. No write therefore waits more than one cycle and
the buffer never overflows, even when every read falls on the bank being written.

At full payload rate each bank is written every other cycle, so one bank is free each cycle, alternating. This
gives the capacity:

* One ring read per cycle in all, and at most half a read per cycle from each bank.
* A span of *n* output beats costs *n* reads if it starts on lane 0, else *n + 1*, because the sequencer reads two
  ring beats for the first output beat.
* Reads within a span alternate banks and run at one a cycle.
* A new span that starts on the bank where the previous span's last read fell loses a cycle, because each bank is
  free only every other cycle.

The ring time of a span is its reads plus one cycle for such a restart. Sustained intake of one hit per cycle holds
while the accepted hits need, on average after the window and the queue have coalesced them, at most one cycle of
ring time each, and so at most half a read per cycle from each bank. The bank bound matters on its own. Spans that
all start on one bank need one read per hit but get half a hit per cycle. A mean of one read per hit is not enough
either, since one-read spans in the bank order 0, 0, 1, 1 need 1.5 cycles of ring time each and give two hits in
three cycles. The dispatch port adds a weaker bound of one output beat per cycle.

The worst hits are unique, unaligned and short. Each needs two reads, so intake falls to about half a hit per cycle.
This is a limit of two single-port banks at full payload rate, and we accept it.

The sustained workload offers one hit and one payload beat every cycle. One quarter of its hits are new ranges of 8
to 32 bytes in fresh flows, starting on both banks in equal numbers, and three quarters are repeats that lie inside
a live entry (refreshed within the last 128 beats and at most 192 beats old). A new range needs at most two reads and
one restart, so the ring time is at most 0.25 x 3 = 0.75 of each cycle, the reads at most 0.5 a hit, and each bank
at most 0.25 reads a cycle. The engine models and report sink must not bind either. At a quarter of a span a cycle,
32 tags allow a mean of 128 cycles from queue entry to the tag's release, and one group at its default limit of 16
allows 64 cycles from pick to verdict. The run prints ``FIGURE hit_accept_pct`` and ``FIGURE beat_accept_pct``, which
must be 100, and ``FIGURE ring_reads_per_hit``, ``ring_reads_bank0_per_hit`` and ``ring_reads_bank1_per_hit``. With
one hit a cycle, a bank's reads per hit are its reads per cycle, which must stay at or below 0.5.

Window epochs and the hit age
-----------------------------

The ring is 512 beats. A window entry names a byte range by its ring address, so it is only correct while every byte
of the range was written in the current lap. We keep that true with two rules.

* The epoch ticks every 128 accepted payload beats (``EPOCH_BEATS``). An entry is stamped with the epoch bit when it
  is allocated or merged into, and each tick clears every live entry whose stamp equals the new epoch's bit, that
  is, every entry stamped two epochs back. An entry lives 128 to 256 beats after its last stamp. A repeat does not
  refresh the entry.
* A hit's first byte must be at most 192 beats (6 KB) old when the hit is first offered (``AGE_LIMIT``). While such a
  hit waits at the port, the intake holds ``pay_ready`` low as needed so that the hit is at most 196 beats old when it
  is taken (``AGE_DROP``). The intake judges the age from its input registers and registers ``pay_ready``, so up to
  four more beats can be taken after a hit is first offered. That is the gap from 192 to 196.

The proof that a live range lies within the current lap:

#. The hit that last stamped an entry was at most 196 beats old when it was taken.
#. The entry's range is that hit's range or a union of at most 256 bytes that contains it. The union starts at most
   255 bytes before the hit, which is at most 8 beats back. The entry's first byte was then at most 196 + 8 = 204
   beats old.
#. The entry is cleared by the second tick after the start of the epoch in which it was stamped, 2 x 128 = 256 beats
   after that start. A hit sees the live entries as they stand after the beats accepted up to and including the edge
   at which it is taken ("Oban-RCD interface", section "Window rules"). A hit taken at the edge that accepts the
   tick's beat already sees the entry cleared. The entry reads live for at most 255 beats after that start.
#. A live entry's first byte is therefore at most 196 + 8 + 255 = 459 beats old, and its last byte was written before
   any hit could name it. Every byte is in the current lap.
#. The stamp is written in cycle 3, but by the same rule it is the epoch at the edge at which the hit was taken. That
   edge is at or after the start of the stamp's epoch, and a tick between it and cycle 3 does not lengthen the
   entry's life.

The window compares ranges modulo 16 KB. A wrong repeat or merge would need a hit and a live entry whose first bytes
are nearly a lap apart (at least 504 beats, a lap less one union). The hit is at most 196 beats old and the entry at
most 459, so they are at most 458 beats apart, and 46 beats of margin remain.

A legal hit that waits is never dropped as an age error. It is at most 192 beats old when first offered, at most four
beats are taken before ``pay_ready`` falls, and no beat is taken while it waits with its age at the stop point. It is
taken at most 196 beats old and passes the age check. Holding payload cannot deadlock, because the tokens that the hit
waits for are returned by picks, verdicts and reports, none of which need payload. The ``+test=age_wait`` run checks
this case.

Payload stop and reservations
-----------------------------

Payload must not overwrite a beat that a span or a hit still needs. Hits between the port and the queue are covered
by the age rule. They are at most about 210 beats old (196, the 8 beats of a union, and the beats taken in the four
cycles to the queue), far from the 512 at which the write pointer would reach them.

A span is locked from the cycle it enters the queue until its tag is freed. The tracker compares the write pointer
with the first beat of every locked tag, ``(first - wptr) mod 512 < LOCK_MARGIN``, ORs the result over the 32 tags and
registers it as ``lock_stop``. The intake then registers ``pay_ready`` low. ``LOCK_MARGIN`` is 8 beats. The two
registers and the beat taken at the edge where ``pay_ready`` falls let at most three more beats in, so the write
pointer stops at least four beats short of a locked span. The rest of the margin allows one more pipeline stage in
the tracker's compare if placement needs it. The write pointer counts beats when they are taken, ahead of the
macro write, so the lag of the write path only adds margin. Widening moves a locked span's first beat back by at most
8 beats, to an age of about 210, which the stop reaches only after some 290 more beats.

A hit is taken only when a queue entry and a tag are reserved for it and for every hit ahead of it in the pipeline.
The intake keeps two token counts, starting at 16 (``QUEUE_DEPTH``) and 32 (``TAGS``), and an accepted hit takes one
of each. They return as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - end of a hit or span
     - signal
     - queue token
     - tag token
   * - dropped by the intake (disabled group, age)
     - intake
     - yes
     - yes
   * - repeat in the window
     - ``win_release``
     - yes
     - yes
   * - widened a queued span, or flushed or dropped for a disabled group
     - ``q_release``, ``t_release``
     - yes
     - yes
   * - picked
     - ``q_release``
     - yes
     - no
   * - tag freed by a no-match verdict or a taken report
     - ``t_free``
     - no
     - yes

At every cycle the queue tokens, the hits in flight and the queue entries in use add up to ``QUEUE_DEPTH``, and the tag tokens,
the hits in flight and the tags in use add up to 32. A span that reaches the queue therefore always finds an entry
and a tag. ``hit_ready`` is registered, so it is high only when both counts stay above 0 after the hit that may be
taken in the current cycle.

Counters
--------

Every accepted hit ends in exactly one counted way: dropped by the intake (disabled or age), dropped as a repeat, a
span that widened a queued one, a span flushed or dropped for a disabled group, or a span that was dispatched. A
queued span that later spans widened still counts once when its last beat leaves. This gives the identity of
"Oban-RCD interface", section "Registers"::

    HITS_ACCEPTED = HITS_REPEATED + HITS_DISABLED + HIT_AGE_ERRORS
                  + SPANS_WIDENED + SPANS_FLUSHED + SPANS_DISPATCHED + (in flight)

In flight counts the hits taken but not yet ended in the intake or window (at most four), the spans in the queue and
the picked spans whose last beat has not left. ``HITS_MERGED`` is not a term, because a merged hit still ends as a
span. The identity holds exactly whenever the block is idle, and the bench checks it at the end of every run.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 44

   * - clock
     - period
     - uncertainty (setup, hold)
     - domain
   * - ``core_clk``
     - 1,111 ps (900 MHz)
     - 30 ps, 8 ps
     - everything but the AHB slave
   * - ``fab_clk``
     - 2,000 ps (500 MHz)
     - 60 ps, 8 ps
     - ``oban_ahb`` and its side of ``oban_csr_bridge``

The clocks are asynchronous. Every crossing goes through ``oban_sync``, and the bridge moves each AHB access as a
four-phase request and acknowledge whose lines are synchronized and whose address, write flag and data are held
(a qualified crossing). Crossings get ``set_max_delay 1.0 ns -ignore_clock_latency`` with ``set_false_path -hold``,
never a clock group, so their delay stays bounded. No port is on a divided clock.

Resets
------

Each domain has its own reset, ``core_rst_n`` and ``fab_rst_n``, asserted asynchronously at ``oban_reset_sync`` and
released on the domain's clock after two edges. Every other flop resets synchronously, because ASAP7 has no scan flop
with an asynchronous reset. A reset must be held low for at least one period of its domain's clock. The clock may stop
while the reset is held low, and must run when the reset is released, so that the domain sees at least two edges of
reset.

A core reset alone holds ``hit_ready``, ``pay_ready``, ``dsp_valid`` and ``rpt_valid`` low from the first edge after
``core_rst_n`` falls and ignores verdicts and credit returns. It clears the window's live bits and bypass, the queue,
the tracker, the tokens, the group and engine counts and every register, and restarts the write pointer and the
epoch at 0. An AHB access that needs the core domain meanwhile ends with ERROR, and the bridge never waits on a
domain in reset. Accesses keep ending with ERROR for a while after ``core_rst_n`` rises when a reset cuts one in
flight: the fabric side gives up on a request only after 12 ``fab_clk`` cycles with ``core_up`` low, so that a
request raised on a stale ``core_up`` is never served; the core side raises ``core_up`` again only after it has seen
the request line low for three core cycles past its synchronizer, and the fabric side sees ``core_up`` two edges
later. That is 14 ``fab_clk`` and 5 ``core_clk`` cycles after the release, about 16.8 ``fab_clk`` cycles at the rated
clocks, and about 19.3 with one more edge at each of the three synchronizers (``core_up`` falling, the request
falling, ``core_up`` rising). The engines and the prefilter hold spans, credits and ring offsets that are only valid
with our state, so ``core_rst_n`` is the cluster's core reset, and the prefilter, the engines and our core domain are
reset together. Credits restart at the reset value of ``ENGINE_CREDIT`` (4).

A fab reset alone resets the AHB-Lite slave and its side of the bridge, and drives ``ahb_hreadyout`` high and
``ahb_hresp`` low. The held address, write flag and data are not reset by it and are reloaded only when a new access
starts, so an access that the core side has already taken completes there intact. Its response is dropped. The slave
takes an address phase in the first cycle after ``fab_rst_n`` rises and serves it. The flags that carry such an
address phase through the last edges of the reset have no reset. The first of them moves on only after the first
edge since the release, seen by a first stage of the synchronizer that has this one load, so a flag left from before
the reset or from power-up never starts an access.

After its own reset each side of the bridge waits to see the other side's line low before it starts, so a reset of
one side never leaves the handshake a phase out of step. In ``test_mode`` the reset synchronizers pass the port resets
straight through.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``core_clk`` 1,111 ps, ``fab_clk`` 2,000 ps
     - ``scan_en`` and ``test_mode`` at 0, port budgets as in "Ports and pins"
   * - ``shift``
     - both at 10 ns (100 MHz)
     - ``scan_en`` and ``test_mode`` at 1, every port at 4.0 ns of the period

There are 16 scan chains. Chains 0 to 14 are on ``core_clk`` and balanced, and chain 15 is on ``fab_clk``, so no chain
changes clock. Flops are swapped to SDFH cells after the floorplan and stitched by location after global placement,
and no chain ends on a synchronizer's first stage. Register banks with an enable (queue and tag entries, CSR banks,
window and ring datapath registers) are gated by ``oban_clock_gate`` (ICGx1), whose SE pin is ``scan_en``.

Floorplan
---------

The data flows west to east through five zones, and the floorplan follows it.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - zone
     - width
     - contents
   * - west port
     - 15 um
     - hit and payload port registers, hash, ``hit_ready`` and ``pay_ready``
   * - window
     - 65 um
     - four regfiles along the north edge and four along the south edge, each way's two halves facing each other
       across a 12 um channel that holds the way's half select and read data register, and a band of about 50 um
       between the rows for the bypass, compare and merge, which carries the hit and payload buses east on M4 and M6
   * - ring
     - 95 um
     - the two ring macros vertically centred, face to face across a 25 um channel that holds the write buffer, the
       read beat registers, the bank select and the aligner, with 16 um strips above and below for the read
       addresses to the macros' top pins and the north-south nets
   * - east
     - 60 um
     - dispatch queue, scheduler, credit and group counts, tracker, report order, and the port registers of
       ``dsp_*``, ``crd_*``, ``vrd_*`` and ``rpt_*``, so the credit and verdict loops stay short
   * - north strip
     - along the top
     - ``oban_ahb`` under its pins above the east zone, clock and scan pins in the middle, ``oban_csr`` beside the
       scheduler

A script finds the macros by name and sets their places, orientations and 2 um halos. The orientations turn every
pin edge toward the logic that uses it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - macros, west to east
     - row
     - orientation
     - pins face
   * - ``u_ram_w0_lo``, ``u_ram_w1_lo``
     - north
     - MY
     - east, into the way's channel, read data at the bottom
   * - ``u_ram_w0_hi``, ``u_ram_w1_hi``
     - north
     - R0
     - west, into the way's channel, read data at the bottom
   * - ``u_ram_w2_lo``, ``u_ram_w3_lo``
     - south
     - R180
     - east, into the way's channel, read data at the top
   * - ``u_ram_w2_hi``, ``u_ram_w3_hi``
     - south
     - MX
     - west, into the way's channel, read data at the top
   * - ``u_ring_b0``
     - centre
     - MY
     - east, into the ring channel, address at the top
   * - ``u_ring_b1``
     - centre
     - R0
     - west, into the ring channel, address at the top

Each way's lo macro lies west of its hi macro, so the north row reads w0_lo, w0_hi, w1_lo, w1_hi from the west, and
the south row likewise for ways 2 and 3. Every regfile's read data then faces the middle band. The payload bus
reaches the ring channel over bank 0 on M6, and the aligned beats leave over bank 1 on M6.

Ports and pins
~~~~~~~~~~~~~~

Every port has a register next to its pin, so the budgets cost no logic depth. Port drivers are BUFx4_ASAP7_75t_L
and loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 10 42

   * - interface
     - edge
     - layers
     - pins
     - budget
   * - hits, payload
     - west
     - M4, M6
     - 324
     - 450 ps in and out, ``core_clk``
   * - dispatch, credits
     - east
     - M4, M6
     - 317
     - 550 ps out and in, ``core_clk``
   * - verdicts
     - east
     - M4, M6
     - 7
     - 550 ps in, ``core_clk``
   * - reports
     - east
     - M4, M6
     - 66
     - 600 ps in and out, ``core_clk``
   * - AHB-Lite
     - north
     - M5, M7
     - 86
     - 900 ps in and out, ``fab_clk``
   * - clocks, resets
     - north
     - M5, M7
     - 4
     - resets bounded as crossings
   * - scan and test
     - north
     - M5, M7
     - 34
     - 4.0 ns in and out in ``shift``

The west edge holds 324 pins on two layers along about 117 um, one pin every 0.72 um of each layer (15 M4 tracks).
The east edge holds 390, one every 0.60 um. The AHB pins sit on the 60 um above the east zone, one every 1.4 um.

Power grid and clock
~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um for each net, M7 straps every 21.6 um, and an M8 and
M9 mesh with each net every 10.8 um, on which the block's supply pins lie. No signal routes above M7, so the M8 and
M9 straps are as dense as the drop needs. At least two M5 straps of each supply net cross every macro and meet its
M4 stripes. The grid keeps 1 um clear above and below each macro, inside the 2 um placement halo, so that the core's
M5 straps cross the rail of the row next to the macro, and the floorplan check holds the strap vias along every M2
rail to 12 um apart, a rail's end counting twice. The static drop limit is 3% per rail, 21 mV at the typical corner's 0.7 V where the check runs.

The cluster grid lands on the block through pads above M9. One rail's pads are 40 um apart in x and y, and the
other rail's are offset by half a pitch in both directions. Each pad is 10 um square, which leaves 10 um between
unlike pads, and sits on the nearest M9 strap of its net. Sign-off feeds each rail along that strap over the pad's
length (``scripts/power_sources.tcl`` writes the points into the sign-off configuration). The drops of the levels
add, so the block's share of the 3% is what it measures here, and the cluster and chip grids keep the rest.

The clock enters at the middle of the north edge. The tree is built from SLVT buffers and routed on M4 to M7. The macro clock gates are ordinary sinks of the register tree, so
the macros are not clocked apart from their flops. The port registers on each edge are balanced to the mean arrival,
against which the port budgets count.

Sizes and margins
-----------------

Outline
~~~~~~~

The core is sized so that the synthesized cell area plus the macro area is 52% of it. The macro area is
8 x 8.36 x 33.6 + 2 x 33.25 x 84.0 = 2,247 + 5,586 = 7,833 um2. With the planned estimate of 6,500 um2 of cells, the
core would have been (6,500 + 7,833) / 0.52 = 27,563 um2, or 235 um by 117 um. The first synthesis measured
9,515 um2 of cells at a queue depth of 16, so the core is (9,515 + 7,833) / 0.52 = 33,362 um2, and a core twice as
wide as tall is about 258 um by 129 um. The flow rounds it to whole rows and tracks and freezes it with the RTL.

The height holds the window's two regfile rows and the band between them (2 x 33.6 + 62 = 129 um) and the ring
macros with their strips (84 + 2 x 22 = 128 um). The zone widths add up to the width (15 + 65 + 95 + 83 = 258 um),
so the east zone, which holds the queue, the tracker and the east port registers, gains most.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - planned
     - measured at the first synthesis
   * - synthesized cells (``QUEUE_DEPTH`` 24)
     - about 50,000
     - 84,988
   * - synthesized cells (``QUEUE_DEPTH`` 16)
     -
     - 75,252
   * - cell area (``QUEUE_DEPTH`` 16)
     - 6,500 um2
     - 9,515 um2
   * - core
     - 235 x 117 um
     - about 258 x 129 um, frozen with the RTL
   * - ``QUEUE_DEPTH`` chosen
     - 24
     - 16

Timing
~~~~~~

A flop-to-flop path at SS has the period less the uncertainty, clock to Q and setup, with the 5% late derate on the
launch path and the early derate on the capture clock.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - ps
     - left
   * - period
     - 1,111
     - 1,111
   * - setup uncertainty
     - 30
     - 1,081
   * - clock to Q, SDFH at SS, derated
     - 74
     - 1,007
   * - setup, SDFH at SS
     - 25
     - 982
   * - derate on the clock branches apart (about 100 ps, 10% between late and early)
     - 10
     - 972
   * - 5% late derate on the logic and wire that fit
     - 46
     - 926

That leaves about 925 ps for logic and wire between flops. Into a macro pin, the 50 ps macro setup replaces the flop's
25 ps and leaves about 900 ps.

* The window loop (bypass select, range compare, way select, union) is the tightest path. It gets about 700 ps of
  logic and 200 ps of wire, which leaves 25 ps. Its placed slack at SS is the first figure we look at.
* The window read starts at the macro clock, 240 ps derated. That leaves 1,111 - 30 - 240 - 25 - 10 = 806 ps, or
  about 765 ps of logic and wire, for the half select, about 30 um of wire to the read data register in the way's
  channel, and the flow and rule compares.
* The ring read has the same macro delay, then the bank select and the register in the channel, with the same 765 ps.
  The aligner gets its own cycle.
* Every macro input needs 50 ps of hold at every corner, and the gated macro clock arrives late by a gate. This costs
  about one buffer on each driven macro input: 8 x 80 regfile inputs and 2 x 266 ring inputs, about 1,200 buffers.
* Hold at FF is repaired to 10 ps beyond the 8 ps uncertainty after the tree and at global route, then once more at
  global route on wire figures at 0.8 times the platform's, which track the extraction on short nets, leaving out
  nets with under 60 ps of setup slack. The ECO on the routed block takes every FF hold path to 8 ps with Vt swaps
  and hold buffers whose nets alone are routed. A net whose routed slew comes within 2 ps of the kit's 320 ps
  limit gets its driver on SLVT and its loads on RVT in the same ECO, since on a wide net the wire alone can pass
  it, and loads still that close are buffered. The top times the block flat, where hold inside a block can read
  4 to 6 ps worse than in the block alone, so the block's own worst FF hold is held at +6 ps or more.
* LVT is used for flops and logic, the clock tree's buffers are SLVT, and SLVT elsewhere only where repair needs
  it, at most 32% of cells. The ECO on the routed block may put a short hold path's launch flop and LVT cells on
  their RVT twins, which share the LVT outline (45 cells in run R09).

Size
~~~~

The dispatch queue depth is the sizing parameter, because every entry carries its own flow, rule and range compare.
It was planned at 24 and is accepted from 16 to 32. Each entry costs about 1,220 cells. At 24 the first synthesis
gave 84,988 cells, so we set the depth to 16, the nearest to the requirements' estimate of 50,000, which gives
75,252. The planned size is therefore corrected to 75,000 cells. The estimate left out the 12,000 flip-flops of the
window state, queue, tracker and ring path, and the buffers of a 900 MHz mapping. Run record R01 has the figures.

Spare cells
~~~~~~~~~~~

The chip's ECO plan expects every block to take a late logic fix in metal alone, so the base layers carry spare
cells from release 1.1 on. They are sized by the fixes that this RTL would need. A wrong next-state term or a
missed condition in a control unit (window epoch, scheduler pick, tracker, bridge) takes two to six gates and
sometimes a register, and a data-path fix on one bit takes a mux and an XOR. We therefore place small clusters
close together rather than a few large banks, because a metal fix is only as good as the wire it needs.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - cell
     - per cluster
     - serves
   * - ``INVx2``, ``INVx4``
     - 4, 2
     - inversions, the select of a mux, a stronger driver
   * - ``NAND2x1``, ``NAND2x2``, ``NOR2x1``, ``NOR2x2``
     - 3, 1, 3, 1
     - a new term or condition, a gated enable
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 2 each
     - a next-state term in one stage
   * - ``AO22x1``
     - 2
     - a 2:1 mux with a spare inverter on its select (ASAP7 has no mux cell)
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a compare or parity bit
   * - ``BUFx2``, ``BUFx4f``
     - 2 each
     - a repeater, or a hold delay on a changed path
   * - ``DFFHQNx1``
     - 4
     - a state bit or a pipeline register
   * - ``TIELOx1``
     - 1
     - holds every input of the cluster low

A cluster of 35 cells covers 4.48 um2. Clusters stand on a grid over the core, moved off the macros and their halos,
and more are added until every point of the standard-cell area lies within 20 um of a cluster centre, which leaves
room for legalization within the 25 um that the ECO plan asks for. That gives 50 clusters, 1,750 cells and
224 um2, or 2.1% of the standard-cell area at placement. The registers are on core_clk except in the two clusters
nearest the AHB slave, where two of the four are on fab_clk. ``scripts/spare_cells.tcl`` adds them after global
placement and before the tree, names them ``spare_cNN_*`` and lists each cluster's zone and place in the reports.
The gates, tie cells and tie nets are dont_touch. The registers are left free, since a dont_touch register stops
the tree builder, and they join the tree like any other sink. Their outputs are open and no path is timed through
them.

Protocol models
---------------

The replay ring's lock and release, and the window pipeline's read, bypass and write, are model-checked in Murphi.
``make model`` runs both with Rumur outside CI, and each finishes within five minutes. The ring model passed before
the replay and tracker RTL was written. The window model was finished after the window RTL, whose writer worked
from its draft, so its findings were checked against the RTL afterwards.

The ring model treats the block as messages. It holds payload acceptance with its stop lag, the write path and
the write buffer of both banks, the hit port with both age rules, hits in flight, the tokens, the queue with
widening and flushing, the tag states, the pick against a group limit and engine credits, dispatch, verdicts and
reports, and limit writes. It runs at the smallest size at which requests collide: an 8-beat ring of two banks,
hits and spans of up to 2 beats, 2 queue entries, 2 tags and 2 engines with one credit each. It checks that no
locked beat, waiting hit or hit in flight is overwritten, that every dispatched beat holds the current lap, that
spans leave whole and in pick order, that no engine gets more spans than credits, that verdicts come only for
outstanding tags, that a legal hit is never too old when taken, that the write buffer never overflows, that the
counts balance, and that every hit drains once traffic stops. It found no fault (16.0 million states, 100 s).

The window model runs one set of two ways cycle by cycle, with a 9-beat ring, a 2-beat epoch, hits of 1 and 2
beats, one flow and rule pair and a queue of one entry, beside a reference table that takes one hit at a time. It
passes (3.2 million states, 175 s). Its counterexamples fixed four rules, each now in this specification and in the
bench:

* The epoch tick clears every copy of the live bits as it is captured, the registered read data included.
* The lap relation needs a margin. A live entry's first byte is at most 459 beats old against 512.
* The re-enable clear reaches every copy, and the two limit writes of a disable and re-enable are many core cycles
  apart because each crosses the AHB bridge.
* When a widen lands on the span picked in the same cycle, the pick wins and the new span takes its own entry.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 58a1c23. Run R06 built the RTL of c95b454 from synthesis to GDS, and the frozen commit
adds only the one change that R06 called for (``ahb_hreadyout`` at power-up, see "Oban-RCD interface"). R06's
floorplan is frozen with it through ``OBAN_CORE_ROWS`` = 484: a die of 265.68 x 132.84 um (35,293 um2) and a core
of 263.52 x 130.68 um, inset 1.08 um on every side, at 58.8% utilization with the macros after routing.

After the freeze, an RTL change needs a reason from a report, a review or a failing test, and is recorded with it.
Flow and constraint changes go on as before and rebuild the database from the stage they touch. Late fixes on the
routed database are scripted ECO stages of the flow (``flow/eco.tcl``), so that ``make`` repeats them. The ECO
changes only what it must: new cells are legalized with every other cell locked, fill makes way only around them,
and only their nets are routed, with every other wire held (``flow/eco_route.tcl``). Sign-off's ``[frozen]`` check
holds each run's ECO to that against the routed database it starts from.

The window model leaves out a second flow and rule pair, more than one queue entry and more than one set, which ran
past five minutes. Two pairs matter only through the equality compare, which the window unit bench covers.
"model/NOTES.rst" lists the cuts, the runs and the broken copies that each check was seen to fail on.

Verification
------------

The self-checking testbench compares every output with the reference model. Each run ends by checking the counter
identity and that every tag and token has come back.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - ``+test=workload``
     - sustained hit and payload traffic with the hit mix above, which prints the acceptance figures and the reads per
       hit in all and of each bank, and gives the activity for power
   * - ``+test=latency``
     - the 12-cycle bound on every uncontended hit, with and without payload traffic
   * - ``+test=window``
     - back-to-back hits to one set (bypass hazards), repeats, merges, unions over 256 bytes, allocation order, epoch
       laps with one hit per 16 KB record at a fixed offset, ticks that expire the ways of every set in both epoch
       parities
   * - ``+test=ring``
     - back-to-back same-bank spans at full payload rate, a full queue and tracker with old offsets, widening under
       load, the older of two queued spans widened with spans queued ahead of and between them
   * - ``+test=groups``
     - credits, group limits, limit 0 written mid-traffic, engine enables
   * - ``+test=verdicts``
     - verdicts out of order, report back-pressure, repeated reports
   * - ``+test=ahb``
     - every register, word and non-word accesses, error responses, writes to every read-only word and to an
       unmapped word of every index, which change no register
   * - ``+test=core_reset``
     - core reset alone mid-traffic with the engine and prefilter models reset too, verdicts and credits during
       reset, the shortest pulse, a hit and a beat in the first cycle after it, the shortest pulse at each point of
       a write crossing to the core side, and the release in test mode two edges early
   * - ``+test=fab_reset``
     - fab reset alone during accesses, the shortest pulses on each side, an AHB access in the first cycle after it,
       a power-up and a restart with ``fab_clk`` started just before the release, and a reset that cuts an address
       phase taken in the first cycle
   * - ``+test=errors``
     - verdict errors, age errors, hits of disabled groups
   * - ``+test=age_wait``
     - a legal hit waiting at the port while payload runs, taken and processed
   * - ``+test=reenable``
     - a group disabled mid-traffic and enabled again, with hits inside its old ranges

The layout runs cover the rest: placed timing at SS (the flow through placement), sign-off's IR check, its clock slew
and skew checks, and the four-state reset simulation (``tests/xprop``), in which no control output is unknown after
reset. Its second run deposits a stale word write in the AHB slave's unreset flops and starts ``fab_clk`` just
before the release, and no access may follow. The release checks are the search for a 256x64 reference in every flow input and netlist, and the latency
run.
