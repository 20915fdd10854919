Oban-RCD design review
======================

The plan was reviewed before any design work, by reviewers who had only the requirements and the plan. They worked
concrete cases through it (ordinary operation, limits, errors and mode changes, and the budgets) and reported the
faults that they could show. Every finding below held for the plan, and the plan was fixed for each before the
specification was written. Each high and medium finding is covered by its own testbench run or a directed layout
check. The runs are those of "Oban-RCD specification", section "Verification".

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Short hits at random offsets that all miss need about 1.5 ring reads each, and a run of abutting hits of one
       flow and rule sends a growing union each time (eight hits cost 36 reads). Hit acceptance falls to 20 to 70%.
     - A span that overlaps or abuts a queued span of its flow and rule widens that span instead of taking an entry.
       The specification states the ring read capacity, the bound for sustained intake, the workload's hit mix, and
       that reports can repeat. Unique, unaligned short hits still get about half a hit per cycle, a stated limit of
       two single-port banks.
     - ``+test=workload`` (acceptance figures, reads per hit), ``+test=ring`` (widening under load)
   * - R2
     - high
     - Four spans in a row that read bank 0 keep a bank-0 payload write waiting four cycles. The span for that beat
       reads the previous lap's bytes, and the next bank-0 beat finds the write buffer full.
     - A write that has waited one cycle has priority over any read, and the buffered and the incoming beat can be
       written to the two banks in one cycle.
     - ``+test=ring`` (same-bank spans at full payload rate, bytes checked, no beat lost), ring message model
   * - R3
     - high
     - The 2-bit epoch repeats after 512 beats, one ring lap, so an untouched entry comes back to life and a fresh hit
       at the same offset in the next 16 KB record is dropped as a repeat.
     - Live and epoch bits per way in flops, cleared at each 128-beat tick, with the hit age rule. The specification
       proves that every live range lies in the current lap.
     - ``+test=window`` (epoch laps, one hit per record at a fixed offset), window pipeline model
   * - R4
     - high
     - With the queue and tracker full, a hit taken with its range 255 beats back waits while 262 more beats arrive
       and overwrite it. Its span then confirms the wrong bytes.
     - A hit is taken only with a queue entry and a tag reserved for it. Payload stops short of every locked span, and
       the age rule bounds every hit between the port and the queue.
     - ``+test=ring`` (full queue and tracker, old offsets, payload at full rate, bytes checked)
   * - R5
     - high
     - A core reset leaves the 1,024 entries in the window macros. A stale entry looks live after reset and drops a
       new hit inside its range, and at power-up the four-state simulation sees X on ``dsp_valid``.
     - The live bits are flops that the core reset clears, so no macro contents survive it.
     - ``+test=core_reset`` (mid-traffic, hit in the first cycle after), four-state reset simulation (tests/xprop)
   * - R6
     - high
     - A core reset alone while the engines keep working gives engine 5 a full credit count again and reuses tag 3.
       The engine's late credit and verdict then overrun it and release the wrong span.
     - ``core_rst_n`` is the cluster's core reset, which resets the prefilter, the engines and the block's core domain
       together. Verdicts and credits are ignored during reset, and credits restart from their register.
     - ``+test=core_reset`` (engine and prefilter models reset too, verdicts offered during reset)
   * - R7
     - medium
     - A two-cycle fab reset while the core side holds its acknowledge high for a read lets the next read see the old
       acknowledge and return the old data, and the handshake stays a phase out of step. A short core reset during a
       pending write causes the mirror fault.
     - After its own reset each side of the bridge waits to see the other side's line low before it starts.
     - ``+test=fab_reset`` and ``+test=core_reset`` (shortest pulses during an access, access in the first cycle
       after)
   * - R8
     - medium
     - Writing limit 0 to a busy group lets its spans fill the queue and lock the ring, which stops payload and so
       every group.
     - Limit 0 disables the group. Its new hits are dropped and counted, and its queued spans are flushed, which
       frees their entries and locks.
     - ``+test=groups`` (limit 0 mid-traffic, the other groups keep their throughput)
   * - R9
     - high
     - The loop budget left out clock to Q and setup (about 120 ps), and the loop drove the regfile write pins and
       the allocation order of 256 sets directly. About 780 ps of logic and 160 to 180 ps of wire and hold buffers
       do not fit in 925 ps. The south row's read pins faced the core edge.
     - The regfiles are written from the first bypass register of a three-deep bypass, the allocation update is
       registered, flow and rule are compared in cycle 2, the south row is placed MX and R180, and the budget is
       restated.
     - placed timing at SS (flow through placement) with the loop within 5% of the period, ``+test=window`` (set
       hazards), window pipeline model. Run R09, routed, at SS with sign-off's extraction: setup passes in both
       modes, +30.1 ps in func at a scheduler span gate's enable (+19.5 ps in R07, +28.8 ps in R08)
   * - R10
     - medium
     - The macros' Liberty already charges about 2.4 mW per clock pin, and sign-off adds the stated 3 and 6 mW to it,
       so macro power is about 80 mW, not 36, with 63 mW in the window zone. One M5 strap per net over a regfile gives
       about 20 mV of the 21 mV limit.
     - The stated figures stay as added power, which is conservative. Macro clocks are gated by their enables, and at
       least two M5 straps of each supply net cross every macro.
     - sign-off IR check at 3% per rail. Run R06 missed it (4.04% on VDD, 3.39% on VSS), with the drop in the upper
       mesh around point feeds. With M8 and M9 straps every 10.8 um and each feed modelled as a 10 um pad, runs R07
       and R09 passed (1.96% on VDD and 1.71% on VSS in R09) with 49 pads a rail, twice the documented landing
       (R08's final netlist failed the workload, so it has no figure). On the documented 28 VDD and 21 VSS pads,
       run R12 missed on VDD (3.01%, on the last row's rail under a ring macro, which no strap reached); with the
       grid's macro halo cut to 1 um above and below, run R13 passes: 2.33% on VDD and 2.17% on VSS, with 49.1 mW of
       the 78.0 mW workload power in the macros
   * - R11
     - medium
     - Macro clock pins (25 fF, 50 fF for a regfile) hung on leaves after the tree is built raise the leaf slew from
       36 ps to 86 to 130 ps, against the 60 ps limit.
     - Each macro clock pin is driven by its own clock gate in the wrapper, a sink of the tree from the start.
     - sign-off clock slew and skew checks. The register clock-pin limit was missed in R06 (78.1 ps on 42 pins) and
       R07 (129.2 ps on 89 pins) and is met since the leaf nets are cut after the tree: 31.4 ps in R08, 30.3 ps in
       R09, at TT, no pin over. Port-register skew in R09: 40.8 ps on core_clk and 8.1 ps on fab_clk at SS against
       55.6 ps. The macro clock pins pass the 320 ps slew limit, but ring bank 1's pin read 314.6 ps at SS in R09,
       from the ICGx1's own drive, so from release 1.1 each macro clock gate is an ICGx3 beside its pin
       (``make flow-macro-clock`` lists all 18)

Second review
-------------

The plan as fixed above was reviewed again in the same way. The five cases below held for it, and the fix given was
adopted in the specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The age was judged at acceptance. A legal hit offered 190 beats old waits at a full queue while payload runs,
       is past 192 beats when it is taken, and is dropped as an age error although it kept the rules.
     - The age is judged when the hit is first offered (at most 192 beats). While a legal hit waits, payload is held
       so that the hit is at most 196 beats old when it is taken, and only a hit older than that is dropped.
     - ``+test=age_wait``
   * - S2
     - high
     - Disabling a group flushes its spans but leaves their window entries live. When the group is enabled again,
       its hits inside those ranges are dropped as repeats and are never confirmed.
     - Writing a group's limit from 0 to a nonzero value clears every live bit and bypass copy of the window.
     - ``+test=reenable``
   * - S3
     - medium
     - A fab reset clears the bridge's held address and data while the core side captures them, so the core side
       writes the wrong register or value.
     - The held address, write flag and data are not reset by the fab reset and are loaded only when a new access
       starts.
     - ``+test=fab_reset``, sign-off crossing check (held data qualified by the synchronized request)
   * - S4
     - medium
     - An AHB access in the first cycle after the fab reset ends is acknowledged but lost.
     - The slave takes an address phase in the first cycle after ``fab_rst_n`` rises and serves it.
     - ``+test=fab_reset``
   * - S5
     - medium
     - The sustained bound was stated as one ring read per hit. Spans that all start on one bank get only half a read
       per cycle from it, so intake is half of what the bound promises.
     - The bound is stated per bank as well, at most half a read per cycle from each bank, and the workload run
       reports the reads of each bank.
     - ``+test=workload``

Later findings
--------------

These came after the review, from the protocol models and from the specification's own arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - medium
     - The per-bank bound of S5 is still not enough. Aligned one-read spans in the bank order 0, 0, 1, 1 meet it,
       but a span that starts on the bank where the previous one ended loses a cycle, so the ring serves two reads
       in three cycles and intake falls to about 67%.
     - The bound counts ring time: one cycle a read plus one for each such restart, at most one cycle a hit.
     - ``+test=workload`` (prints ``ring_time_per_hit``), replay unit bench (reads per cycle by pattern)
   * - M1
     - medium
     - The window pipeline model: an epoch tick that clears only the live flops leaves a dead entry live in the
       registered read data of the hit in flight, which then repeats or merges against it.
     - Every copy of the live bits (read data, bypass registers, flops) is cleared by the tick as it is captured.
     - window pipeline model, window unit bench (each copy cleared), ``+test=window`` (copies across the tick,
       although its reference model accepts either epoch for a hit within a few cycles of a tick and would not show
       this alone)
   * - M2
     - medium
     - The window pipeline model: with the lap relation met with no beat to spare (an 8-beat ring at its sizes), a
       merged, restamped entry is still live one lap later, and a fresh hit at the same offset is dropped.
     - The specification keeps a margin: a live entry's first byte is at most 459 beats old against 512.
     - window pipeline model, ``+test=window`` (worst lap age)
   * - M3
     - medium
     - The window pipeline model: a re-enable clear that misses the read data register or a bypass copy leaves a
       flushed range live when the two limit writes are one cycle apart.
     - The clear reaches every copy, and AHB accesses are many core cycles apart.
     - window pipeline model, window unit bench (``win_clear`` under load), ``+test=reenable`` (back-to-back limit
       writes; the AHB spacing empties the pipeline first, so this run alone would not show a missed copy)
   * - M4
     - high
     - The window pipeline model: when a widen lands on the queued span that is picked in the same cycle, the
       widened bytes are never dispatched and a later repeat of them is dropped.
     - The pick wins and the new span takes its own entry.
     - window pipeline model, scheduler unit bench, ``+test=groups`` (widen against pick)

Results
-------

The placed run R02 gives the window loop's first check (R9): core_clk WNS at SS is -2.8 ps after detailed
placement with ideal clocks, within 5% of the period. R9, R10 and R11 are checked by the sign-off runs after
routing. All three pass in run R09, which is signed off (SIGNOFF PASS). R10 has passed since R07 and R11 since R08.
Every bench run named above passes in R09 on the RTL and on both netlists from all four starts, the unit benches
pass, and both models pass (``make model``, last run at commit ccd4631).

