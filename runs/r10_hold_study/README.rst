Run R10: release 1.0 rebuilt, the hold study and the first incremental ECO
==========================================================================

R10 rebuilds release 1.0 (tag v1.0, commit 82b8709) from a clean clone with an empty build folder: ``make route``
at 8 threads, then the ECO and finish stages of that commit at 4 threads and ``signoff run --only timing``. It
serves three purposes: the figures behind the hold study, the macro clock slews before the fix, and a routed
database for the first trial of the incremental ECO. Its sign-off timing equals R09's: setup +30.1 ps (func, SS),
+52.3 ps (shift, SS), hold +2.3 ps at FF in both modes on the same scan link, and the same worst slew
(``u_replay.u_ring_b1.u_clock_gate.u_icg/GCLK``, 314.6 ps at SS).

A second clean run of release 1.0 to the end (fresh clone of 82b8709, empty build, ``make signoff`` at 8 threads)
gave ``SIGNOFF PASS oban_rcd: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` and 9 of 9 own checks,
with every figure equal to R09's, in 3 h 31 min (flow 10,249 s, sign-off 2,059 s). Its logs are not kept here. It
closes the open item of release 1.0 on a clean run at the final commit.

Why the 10 ps hold margin became -7.5 ps
-----------------------------------------

The flow repairs hold to 10 ps at the clock tree and again at global route, on estimated wires. After detailed
route R09 read -7.5 ps at FF. We timed the same netlist three ways with ``scripts/hold_paths.tcl`` at FF, in both
modes, and joined the paths by endpoint with ``scripts/hold_compare.py``: the global-route database with its
global-route parasitics, the routed database with the flow's extraction (the ECO's SPEF), and the routed database
with sign-off's own SPEF. The last two agree to 0.1 ps on every endpoint. The change from global route is split
into clock skew (capture less launch arrival) and data delay (data arrival less launch arrival).

.. list-table:: Worst 100 FF hold endpoints at sign-off, change from global route (ps, mean and range)
   :header-rows: 1

   * - mode, paths
     - count
     - slack
     - clock skew
     - data delay
   * - func, register to register
     - 82
     - -3.5 (-17.7 to -0.4)
     - +0.8 (-4.2 to +7.3)
     - -2.0 (-10.7 to +1.6)
   * - func, from an input port
     - 18
     - -5.5 (-10.3 to -2.9)
     - -17.4 (capture latency)
     - -22.7 (with the input delay)
   * - shift, register to register
     - 12
     - -1.1 (-2.4 to -0.4)
     - -1.3 (-2.7 to +0.1)
     - -1.2 (-2.5 to -0.9)
   * - shift, from an input port
     - 88
     - -1.8 (-10.7 to +2.4)
     - -16.6 (capture latency)
     - -18.4 (with the input delay)

The worst path, the scan link from ``u_replay.write_data_b0[29]`` to ``u_scheduler.g_entry[5].span_q[9]/SI``:

.. list-table::
   :header-rows: 1

   * - parasitics
     - slack
     - launch clock
     - capture clock
     - skew
     - data delay
   * - global route
     - +10.2
     - 239.6
     - 280.3
     - 40.7
     - 55.4
   * - extraction (flow and sign-off)
     - -7.5
     - 220.4
     - 264.9
     - 44.5
     - 44.7

The clock estimate is not what moves hold. Extraction makes every clock arrival earlier, by about 17 ps at the
port registers, and the skew of the worst register paths changes by -4.2 to +7.3 ps. R07's 46.7 ohm/um for the
extracted clock nets counts each sink's via stack into a per-micron figure; that resistance lies in series with
one pin only and adds little delay. The larger part is the data delay: global route overrates short nets (its
wire length is 743,232 um against 587,689 um routed, 26% more), so the repair stops with the data path 2 ps short
on average and 10.7 ps short on the worst link, whose skew also grew by 3.8 ps. Input paths lose 5.5 ps because
their port budget counts from the mean clock arrival, which moves with the tree, while the data path shrinks
more.

The estimate, corrected
-----------------------

With every layer's wire R and C at 0.8 times the platform's figures (``HOLD_RC_SCALE``), the same comparison on
the func paths found at both stages gave a mean slack change of +0.8 ps (-13.2 to +14.1) and a data delay change
of -1.1 ps (-5.3 to +3.6), against -3.9 ps and -5.7 ps (-25.2 to +1.6) with the platform's figures. At 0.65 the
estimate overshot (+3.2 ps mean). The worst link read +5.7 ps at 0.8 against -7.5 ps after extraction, so the
corrected estimate still misses about 6 ps of skew on links between gated subtrees.

The same factor does not serve setup. On the span gate enable, the setup-critical path, it read +76.5 ps against
+5.4 ps on the platform's figures, where the extraction gains about 10 ps over global route. A first trial of
hold repair on the corrected figures at global route (the design of release 1.1, 4 threads) added 309 hold
buffers and took the platform-figure setup WNS from +20.0 to +5.4 ps, because one buffer went on the QN net of
``u_window.span_desc[14]``, which also starts the critical path. The repair at global route
(``flow/grt_post.tcl``) therefore keeps every net whose driver has too little setup slack on the platform's
figures out of the hold repair; the ECO handles those endpoints on extracted wires. With a 40 ps guard (2,531 nets
kept out) it added 310 hold buffers, took the corrected-figure hold WNS from -7.8 to +10.0 ps, and left the
platform-figure setup WNS at +18.1 ps (+20.0 before it) and hold at +9.9 ps. With the guard at 60 ps, the ECO's
own setup guard for hold fixes, 6,735 nets were kept out and the repair added 307 hold buffers (232 in the stage's
own repair before it); corrected-figure hold went from -7.8 to +10.0 ps, and on the platform's figures setup read
+19.3 ps and hold +9.9 ps. That setting is the flow's (``OBAN_GRT_HOLD_SETUP_GUARD_PS``). At that global route the
spare cells had every supply pin connected, and the macro clocks read 81.9 to 86.3 ps at the pins and 108.9 to
113.7 ps at the gates' outputs at SS (``ICGx3``, 2.5 to 4.7 um from the pins).

The incremental ECO on a routed copy
------------------------------------

The ECO's hold-buffer round now routes only its own nets (``flow/eco_route.tcl``): every other net's wire is shown
to the detailed router as special wiring, fill makes way only within 3 um of a new buffer, and every other cell is
locked while the buffers are legalized. First trial on a copy of R10's routed database, with the ECO of commit
5066161 and a hold margin of 8 ps (8 threads):

.. code-block:: text

   OBAN: before the ECO: fast setup WNS 251.3 ps, hold WNS -7.5 ps
   OBAN: round 2: RVT step, 76 hold endpoints short of margin, 238 swaps
   OBAN: 1 fast-corner hold endpoints short of 8 ps, buffering them
   OBAN: 1 buffers placed, 32 fill cells taken out around them, 2 nets released for routing
   OBAN: ECO route: 2 nets to route, 84849 nets held
   OBAN: 1 hold buffers, 2 nets routed clean with every other wire held, 0.8 min
   OBAN: extracted after the ECO: fast setup WNS 251.3 ps, hold WNS 8.0 ps

``signoff run --only frozen,timing`` on that copy's final database, with ``[frozen]`` against the routed database
the ECO started from:

.. list-table::
   :header-rows: 1

   * - item
     - before the ECO (R10)
     - after the trial ECO
   * - hold, FF, func and shift
     - +2.3 ps after v1.0's ECO (-7.5 before it)
     - +8.0 ps (``u_scheduler.g_entry[11].key_q[36]`` to ``g_entry[12].key_q[13]/SI``)
   * - setup, SS, func and shift
     - +30.1, +52.3 ps
     - +30.1, +52.3 ps
   * - ``[frozen]`` keeps: ports, pins, pin order, outline, clock tree, placement
     -
     - all pass
   * - cells added, removed, resized, moved
     -
     - 1, 0, 239, 0
   * - nets rerouted
     -
     - 2

The trial buffered one endpoint only. A second copy was run with a 12 ps hold margin to give the buffer round more
to do (4 threads): 1,716 RVT swaps in the RVT step, then 8 hold buffers in two passes, 151 fill cells taken out
around them and 15 nets routed with 84,843 held, in 4.0 minutes; FF hold +12.0 ps and SS setup +30.1 ps after
extraction. ``signoff run --only frozen,routing,antenna`` on it: ``[frozen]`` passes every keep with 8 cells added,
0 removed, 1,734 resized, 0 moved and 15 nets rerouted, and routing passes (0 violations, 0 shorts, 0 opens in
84,971 signal nets). Sign-off notes that nets with a non-default rule were held to the LEF's spacing; the held
clock nets reach the router as plain special wiring, so new wires keep the LEF's spacing from them, not the rule's.

``make views`` on the second copy, with the views check now held to release 1.0's abstract (rebuilt from tag v1.0
through global placement): ``PASS reference: size 265.68 BY 132.84 and 838 signal pins, layers and shapes equal``
the reference, and every other item passed except slow setup at two scan inputs, where the model read 5.4 and
5.6 ps more slack than the block (``scan_in[12]``, ``scan_in[14]``) against the check's +5 ps bound. On that copy
1,734 cells had been swapped at the 12 ps margin. The cause was not looked into; the views of the release run
will show whether it recurs. ``make views-check-faults`` on those views: all three bad copies fail on the line
they must (the slow model as the fast one, ``hit_valid`` moved to the east edge, and the same moved pin against
release 1.0's abstract: ``FAIL reference: pin hit_valid differs from oban_rcd_v1.0.lef``).

Macro clock slew before the fix
-------------------------------

``make flow-macro-clock`` on R10's final database with sign-off's SPEF: every macro clock gate is an ``ICGx1``
within 2.4 to 5.2 um of its pin, and the drive sets the slew.

.. list-table::
   :header-rows: 1

   * - pins
     - SS, at the pin
     - SS, at the gate's output
     - TT, at the pin
     - TT, at the gate's output
   * - two ring clocks
     - 234.0 to 236.0
     - 311.9 to 314.6
     - 151.4 to 153.1
     - 201.7 to 203.9
   * - sixteen regfile clocks
     - 231.6 to 234.8
     - 308.8 to 313.0
     - 149.0 to 152.4
     - 198.6 to 202.9

With ``ICGx3`` gates beside the pins, the design of release 1.1 reads 81.9 to 86.3 ps at the pins and 108.9 to
113.7 ps at the gates' outputs at SS after global route (estimated wires); the figures after routing come with
the release run.

Not done here
-------------

The corrected hold repair has been judged at global route only; whether it leaves the ECO fewer swaps after
detailed route is seen in the release run. The ECO trials buffered 1 and 8 endpoints; their DRC in the GDS and
their timing at every corner were not run beyond the checks named above (the first trial's timing group passed).
