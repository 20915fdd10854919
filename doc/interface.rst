Oban-RCD interface
==================

This note gives what is seen at the ports and registers of ``oban_rcd``, fully enough to verify the block from it.
Every number that a testbench needs is stated here once. The plan and its derivations are in the specification.

Conventions
-----------

* Every interface but AHB-Lite is on ``core_clk``. A transfer on a valid/ready port takes place at a rising edge
  of its clock at which both valid and ready are high. Cycle numbers below count rising edges of ``core_clk``.
* Every output is driven by a register next to its pin. Every input is registered next to its pin, and a valid or
  ready input meets at most one gate on its way to the port register's load.
* An offered hit or payload beat is held unchanged until it is taken.
* A byte address in the ring has 14 bits (16,384 bytes). Bits 13:5 give the beat (512 beats of 32 bytes) and bits 4:0
  the byte lane. Address arithmetic wraps modulo 16,384, and beat arithmetic modulo 512.
* Byte lane ``i`` of a 256-bit word is bits ``8*i+7`` to ``8*i``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``fab_clk``
     - in
     - 1
     - fabric clock for the AHB-Lite port, 500 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous assertion
   * - ``fab_rst_n``
     - in
     - 1
     - fabric-domain reset, active low, asynchronous assertion
   * - ``hit_valid``
     - in
     - 1
     - a prefilter hit is offered
   * - ``hit_ready``
     - out
     - 1
     - the block can take a hit
   * - ``hit_data``
     - in
     - 64
     - the hit (format below)
   * - ``pay_valid``
     - in
     - 1
     - a payload beat is offered
   * - ``pay_ready``
     - out
     - 1
     - the block can take a payload beat
   * - ``pay_data``
     - in
     - 256
     - 32 payload bytes, the first in lane 0
   * - ``dsp_valid``
     - out
     - 1
     - a dispatch beat is on ``dsp_*``
   * - ``dsp_engine``
     - out
     - 3
     - engine that takes the span
   * - ``dsp_tag``
     - out
     - 5
     - tracker tag of the span
   * - ``dsp_first``
     - out
     - 1
     - first beat of the span
   * - ``dsp_last``
     - out
     - 1
     - last beat of the span
   * - ``dsp_bytes``
     - out
     - 6
     - number of valid bytes in the beat, 1 to 32, from lane 0 up
   * - ``dsp_flow``
     - out
     - 20
     - flow of the span
   * - ``dsp_rule``
     - out
     - 16
     - rule of the span
   * - ``dsp_data``
     - out
     - 256
     - span bytes, byte-aligned to lane 0
   * - ``crd_return``
     - in
     - 8
     - bit ``e`` high for one cycle returns one credit of engine ``e``
   * - ``vrd_valid``
     - in
     - 1
     - a verdict is offered (no ready; always taken)
   * - ``vrd_tag``
     - in
     - 5
     - tag of the span judged
   * - ``vrd_match``
     - in
     - 1
     - the engine found a match in the span
   * - ``rpt_valid``
     - out
     - 1
     - a match report is offered
   * - ``rpt_ready``
     - in
     - 1
     - the report sink takes it
   * - ``rpt_data``
     - out
     - 64
     - the report (format below)
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs on ``fab_clk`` (``ahb_hready`` is the bus HREADY)
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs on ``fab_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs (chains are stitched in the layout)
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs; 0 in the RTL, where no chain is stitched yet

Hit and report format
---------------------

``hit_data`` and ``rpt_data`` have the same layout.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 63:44
     - flow
     - flow identifier
   * - 43:28
     - rule
     - rule identifier
   * - 27:22
     - group
     - rule group, 0 to 63; every hit of one rule carries the same group
   * - 21:8
     - offset
     - ring byte address of the first byte of the range
   * - 7:0
     - length
     - number of bytes minus one (1 to 256 bytes)

The range of a hit covers ``length + 1`` bytes from ``offset``, wrapping at the end of the ring.

Payload and the ring
--------------------

The n-th payload beat accepted since the core domain left reset (n counts from 0) is written to ring beat
``n mod 512``. The write pointer ``W`` is the number of beats accepted up to and including the current cycle, modulo
512. The age of a byte address ``b`` is ``(W - b[13:5]) mod 512``, in beats. A byte with an age of 1 to 511 has been
written in the current lap of the ring.

A hit must follow two interface rules, judged in the first cycle in which it is offered:

1. The beat that holds its last byte has been accepted, in that cycle or earlier (its age is at least 1).
2. Its first byte is at most 192 beats old (6 KB).

While a hit that follows the rules waits at the port, the block holds ``pay_ready`` low as needed so that the hit is
at most 196 beats old when it is accepted, and only once the hit is at least 192 beats old. A hit whose first byte is
more than 196 beats old when it is accepted is dropped and counted in ``HIT_AGE_ERRORS``. A hit that is 193 to 196
beats old when first offered may be processed or dropped.

``pay_ready`` also falls before the write pointer would overwrite a beat of a locked span (see Tracker and reports).
Payload is otherwise never back-pressured, and hits and beats are accepted every cycle while there is room.

Window rules
------------

Hits are processed in the order in which they are accepted, each as if the previous ones had been fully processed.

1. A hit of a group whose limit is 0 when it is accepted is dropped and counted in ``HITS_DISABLED``.
2. A hit that breaks the age rule is dropped and counted in ``HIT_AGE_ERRORS``.
3. Otherwise the window set is ``flow[7:0] ^ flow[15:8] ^ {4'b0, flow[19:16]}``. Each of the 256 sets has four ways.
   A way holds a flow, a rule, a range and a live bit. Only live ways with the hit's flow and rule are considered.

For a hit H and such an entry E, let ``d = (H.offset - E.offset) mod 16384`` read as a signed 14-bit number, and let
``lh`` and ``le`` be their lengths in bytes.

* H is a repeat of E when ``d >= 0`` and ``d + lh <= le``. It is dropped and counted in ``HITS_REPEATED``.
* H overlaps or abuts E when ``-lh <= d <= le``. If the union, from ``min(0, d)`` to ``max(le, d + lh)``, is at most
  256 bytes, H merges: E takes the union, E is refreshed, the union is the span of the hit, and ``HITS_MERGED``
  counts it.
* Otherwise H misses. It takes the lowest-numbered way that is not live, or else the way of the set allocated longest
  ago. A merge does not change the allocation order. The way takes H's range, and H's own range is its span.

Where several entries qualify, a repeat wins over a merge, and the lowest way wins among equals.

A live entry is cleared by the epoch rule. The epoch ticks every 128 accepted payload beats. An entry allocated or
refreshed in one epoch stays live through the next epoch and is cleared at the tick after that, so it lives 128 to
256 beats. A hit sees the live entries, and takes the epoch, as they stand after the beats accepted up to and
including the edge at which it is taken. Every entry is cleared by a core reset and when a group's limit is written
from 0 to a nonzero value.

Dispatch queue
--------------

A span of the window enters the dispatch queue (16 entries). If the queue holds a span of the same flow and rule that
has not been picked and that the new span overlaps or abuts (the same test as above), and the union is at most 256
bytes, the queued span is widened to the union and the new span takes no entry. ``SPANS_WIDENED`` counts this. The
oldest such queued span is widened. Otherwise the span takes a queue entry and a tracker tag.

While a group's limit is 0, its queued spans are removed from the queue and their tags freed, and its spans that reach
the queue are dropped. ``SPANS_FLUSHED`` counts every such span. A new limit reaches the spans already queued within
``QUEUE_DEPTH`` cycles of the write, and the spans that reach the queue at once.

Each cycle the scheduler picks at most one span: the oldest queued span whose group has fewer outstanding spans than
its limit, given to the next engine in round-robin order (after the engine picked last) that is enabled and holds a
credit, or after a reset to the lowest-numbered such engine. A span is outstanding from its pick until its verdict
arrives. A pick in one cycle counts against its group and engine in the next cycle, and a credit returned on
``crd_return`` in one cycle counts for the next cycle's pick. A group limit above 32 acts as 32. Because ``hit_ready``
is registered, it is high only when a queue entry and a tag remain after the hit that may be taken in the current
cycle. With a single entry or a single tag left, it is therefore high every other cycle. All ``QUEUE_DEPTH`` entries
and all 32 tags can be used.

Dispatch port
-------------

A span of ``L`` bytes leaves as ``ceil(L / 32)`` beats on ``dsp_*``, in order. ``dsp_first`` marks the first beat and
``dsp_last`` the last (both for a one-beat span). Every beat but the last has ``dsp_bytes`` = 32. Lane 0 of the first
beat holds the byte at the span's offset, and bytes above ``dsp_bytes`` are 0. ``dsp_engine``, ``dsp_tag``,
``dsp_flow`` and ``dsp_rule`` are the same on every beat of a span. Beats of one span may have idle cycles between
them, but spans never interleave. Every ``dsp_*`` output is 0 in a cycle in which ``dsp_valid`` is low.

An engine holds a number of credits, one for each span that it can take. The scheduler counts them from the value of
``ENGINE_CREDIT`` at reset (4). The engine returns a credit after it has taken the last beat of a span, at the
earliest in the cycle after ``dsp_last``.

Verdicts
--------

An engine judges each span once and returns its verdict on ``vrd_*``, in any order, at the earliest in the cycle after
the span's last beat. A verdict for a tag that is not outstanding (free, queued, or whose last beat has not left) is
dropped and counted in ``VERDICT_ERRORS``. A verdict taken at the edge of the span's last beat counts as after it. A
verdict with ``vrd_match`` = 0 frees the tag and its ring lock. A verdict with ``vrd_match`` = 1 queues a report.

Tracker and reports
-------------------

A span is locked in the ring from the cycle it enters the queue until its tag is freed. The block holds ``pay_ready``
low while the first beat of a locked span lies less than 8 beats ahead of the write pointer, so a locked span is never
overwritten. Hits between the port and the queue are protected by the age rule, since they are at most about 210
beats old.

A report carries the span as dispatched (flow, rule, group, offset and length) in the hit format. Reports leave in
the order in which their verdicts arrived. ``rpt_valid`` stays high until the report is taken. ``rpt_data`` holds
while ``rpt_valid`` is high and ``rpt_ready`` low, and is 0 while ``rpt_valid`` is low. The tag and its lock are freed
when the report is taken. Because a union span can contain a range that an earlier span of the same entry already
carried, one match can be reported more than once.

Throughput and latency
----------------------

Hits and payload beats are taken one each per cycle, sustained, while the accepted hits need at most one cycle of
ring time each on average after coalescing. Ring time counts one cycle for each read and one more whenever a span
starts on the bank where the previous span ended, and each bank serves at most half a read per cycle. A span of
``n`` beats that starts on lane 0 needs ``n`` reads, otherwise ``n + 1``.

A hit is uncontended when it is not dropped, no other hit was accepted in the 32 cycles before it, every earlier
accepted hit has been dispatched or dropped, no dispatch beat is on ``dsp_*`` in the cycle it is accepted, its group is
below its limit, and an enabled engine holds a credit. If the hit is accepted at edge ``t``, the first beat of its
span is on ``dsp_*`` at edge ``t + 12`` or earlier. Payload traffic does not count as contention.

The sustained workload offers one hit and one payload beat every cycle. Its hits are one quarter new ranges of 8 to 32
bytes in fresh flows, spread evenly over both banks, and three quarters repeats that lie inside a live entry. Both
``hit_accept_pct`` and ``beat_accept_pct`` must be 100.

Registers
---------

Every register is 32 bits wide and is reached by word accesses on the AHB-Lite port. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 12 42

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4F42_0100
     - block identifier and version
   * - 0x004
     - ``ENGINE_ENABLE``
     - RW
     - 0x0000_00FF
     - bit ``e`` enables engine ``e`` for picks
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bits 5:0 queued spans, bits 13:8 tags in use, bit 16 epoch
   * - 0x020 + 4e
     - ``ENGINE_CREDIT[e]``
     - RW
     - 4
     - bits 3:0 credits engine ``e`` holds now. A write sets them, and credit returns still owed add to the written
       value modulo 16, so a write must leave room for them.
   * - 0x040
     - ``HITS_ACCEPTED``
     - RW
     - 0
     - hits accepted at ``hit_*``
   * - 0x044
     - ``HITS_REPEATED``
     - RW
     - 0
     - hits dropped as repeats
   * - 0x048
     - ``HITS_MERGED``
     - RW
     - 0
     - hits merged into a window entry
   * - 0x04C
     - ``SPANS_WIDENED``
     - RW
     - 0
     - spans that widened a queued span
   * - 0x050
     - ``HITS_DISABLED``
     - RW
     - 0
     - hits dropped because their group's limit was 0
   * - 0x054
     - ``SPANS_FLUSHED``
     - RW
     - 0
     - spans removed or dropped because their group's limit was 0
   * - 0x058
     - ``HIT_AGE_ERRORS``
     - RW
     - 0
     - hits dropped by the age rule
   * - 0x05C
     - ``VERDICT_ERRORS``
     - RW
     - 0
     - verdicts for tags that were not outstanding
   * - 0x060
     - ``SPANS_DISPATCHED``
     - RW
     - 0
     - spans whose last beat has left
   * - 0x064
     - ``REPORTS``
     - RW
     - 0
     - reports taken at ``rpt_*``
   * - 0x068
     - ``PAYLOAD_BEATS``
     - RW
     - 0
     - payload beats accepted
   * - 0x100 + 4g
     - ``GROUP_LIMIT[g]``
     - RW
     - 16
     - bits 5:0 outstanding limit of group ``g``; 0 disables the group
   * - 0x200 + 4g
     - ``GROUP_OUTSTANDING[g]``
     - RO
     - 0
     - bits 5:0 spans of group ``g`` outstanding now

The counters are 32 bits and wrap. A write sets a counter to the written value. When an AHB write and an update of
the same counter or credit fall in the same core cycle, the write wins and the update is lost. Counters move in the
cycle of their event. A read returns the value that the register held in some core cycle between the access's address
phase and its end.

At any time, counted from a reset with no counter written since::

    HITS_ACCEPTED = HITS_REPEATED + HITS_DISABLED + HIT_AGE_ERRORS
                  + SPANS_WIDENED + SPANS_FLUSHED + SPANS_DISPATCHED + (spans in flight)

where spans in flight are those between the window and the last dispatch beat. It holds exactly when the block is idle.

AHB-Lite port
-------------

The slave takes an address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high at a rising edge
of ``fab_clk``. Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses of the register map are served. Any
other transfer, and any transfer while the core domain is in reset, ends with the two-cycle ERROR response and has no
effect. A served access holds ``ahb_hreadyout`` low while it crosses to the core domain and back, and ends with
``ahb_hreadyout`` high and ``ahb_hresp`` low (OKAY). Read data is on ``ahb_hrdata`` in that last cycle and is 0 in
every other cycle. A write to a read-only register is ignored and ends OKAY. Idle and busy transfers end at once with
OKAY. Outside a data phase of its own, ``ahb_hreadyout`` is high and ``ahb_hresp`` low.

Accesses are served one at a time in the order taken. Back-to-back accesses are allowed.

Resets
------

Each domain has its own reset, asserted asynchronously at a reset synchronizer and released on the domain's clock.

A core reset alone:

* holds ``hit_ready``, ``pay_ready``, ``dsp_valid`` and ``rpt_valid`` low from the first edge after ``core_rst_n``
  falls until the core domain has left reset, and ignores verdicts and credit returns meanwhile;
* clears the window, the queue, the tracker, the group and engine counts and every register to its reset value, and
  restarts the write pointer at beat 0 and the epoch at 0;
* ends every AHB access that needs the core domain with ERROR while it lasts and for at most 20 ``fab_clk`` cycles
  after ``core_rst_n`` rises. An access that a core reset cuts ends either with ERROR and no effect, or with OKAY
  and its effect.

``core_rst_n`` is the cluster's core reset. The prefilter, the engines and this block's core domain are reset together,
because the engines and the prefilter hold spans, credits and ring offsets that are only valid with this block's state.

A fabric reset alone resets the AHB-Lite slave and its side of the bridge. ``ahb_hreadyout`` is high and
``ahb_hresp`` low from the first ``fab_clk`` edge after ``fab_rst_n`` falls until it rises. As the AHB-Lite reset
rules give, the slave expects ``ahb_htrans`` IDLE and ``ahb_hready`` high while ``fab_rst_n`` is low. An access that the core side has already taken completes there
intact, and its response is dropped. An access in the first cycle after ``fab_rst_n`` rises is taken and served.
After a reset of either side, the bridge starts a new access only when it sees the other side idle, so a reset of one
side never leaves the handshake out of step.

In ``test_mode`` the reset synchronizers pass the port resets straight through. With ``scan_en`` high every clock
gate is open.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - back-to-back hits to one set
     - each hit sees the result of every hit accepted before it, as if processed one at a time
   * - a widen and a pick on one queue entry
     - the pick wins, even when another queued span also qualifies. The new span then takes its own entry and does
       not widen that other span.
   * - a verdict and a flush on one tag
     - a flushed span has not left, so the verdict is a verdict error; the flush frees the tag
   * - a credit return and a pick on one engine
     - both count: the return adds one from the next cycle, the pick takes one from the next cycle
   * - an AHB write and a counter update on one register
     - the write wins and the update is lost
   * - an AHB write and a credit update of one engine
     - the write wins
   * - a hit and a payload write on one ring beat
     - a hit offered in the cycle in which the beat holding its last byte is accepted reads that beat's new bytes
   * - a group re-enabled while its hits are in flight
     - hits accepted while the limit was 0 are dropped; AHB accesses are far apart in core cycles, so every hit in flight
       at the first write has left the window before the second
   * - a verdict and a report taken in one cycle
     - both free their tags in that cycle
