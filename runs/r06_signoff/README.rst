R06: first make signoff, end to end
===================================

``make route`` from an empty build folder, then ``SIGNOFF_RECORD=1 make signoff``, which found the stages through
detailed route current and ran the ECO, the finish stage, ``signoff run`` and the project's own checks. Both at 8
threads, on flow commit 0479cf7 with the RTL of c95b454, in about 3 h 40 min: synthesis to detailed placement
12 min, clock tree 20 min, global route 9 min, detailed route 2 h 03 min, ECO and finish 6 min, ``signoff run``
35 min and the own checks 14 min. The stages up to the clock tree gave run R05's figures again (after the tree and
repair: setup -12.4 ps, TNS -32.1 ps, hold +9.7 ps; global route 733,185 um).

The sign-off run found that the ECO stage had stripped the router's patch wires (below). The ECO was fixed in
cd13c23, and ``make signoff`` was run again (R06b), which rebuilt only the ECO and finish stages, since no earlier
stage's inputs had changed. The figures below are R06b's unless marked.

Verdict
-------

``SIGNOFF FAIL``: 23 checks passed, 5 failed (gatesim, ir, slack, clocks, electrical), 6 not applicable. Each miss
is a row of signoff/pending. The project's own checks passed 8 of 8: scan shift through all 16 chains of the final
netlist, the four-state reset run, the Vt mix, floorplan and scan targets, port-register clock arrival, both release
checks.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - R06 (ECO extracted in the writing session)
     - R06b (ECO extracts in a session of its own)
   * - routing (LEF rules)
     - 15 of 20 failed: 21,037 M2 and 1,624 M3 minimum-area, 9,152 corner-spacing
     - 6 of 6 passed
   * - DRC (76 of 378 windows)
     - 6 of 8 failed: V1.M2.EN.2 20,495, M3.S.6 1,854, M2.S.6 283 and three more
     - 3 of 3 passed
   * - LVS
     - 13 M2 wire ends of the database missing from the GDS
     - 7 of 7 passed (no open among 92,804 nets, no short)
   * - antenna
     - N/A (the kit has no antenna rules); the router's own check found 0
     - same

The routing check noted that no wire had a patch. ``extract_parasitics`` drops them, and the ECO wrote 5_route.odb
in the session that had extracted. Now flow/eco_extract.tcl writes only the SPEF, and flow/eco.tcl reads it.

Timing by mode and corner
-------------------------

Slack in ps from sign-off's extraction, 5% OCV, worst path of each check (``report/timing/MODE/CORNER``).

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 74

   * - mode
     - corner
     - slack
     - worst path
   * - func
     - SS
     - setup -1.4
     - ``u_window.span_desc[9]`` to ``u_scheduler.g_entry[9].u_span_gate.u_icg/ENA`` (1 endpoint)
   * - func
     - SS
     - hold +3.0
     - ``pay_data[22]`` to ``u_intake.pay_data_q[22]``
   * - func
     - TT
     - setup +159.3, hold +2.9
     - ``rpt_ready`` to ``u_tracker.state[11][0]``; ``pay_data[22]``
   * - func
     - FF
     - setup +231.1
     - ``rpt_ready`` to ``u_tracker.state[11][0]``
   * - func
     - FF
     - hold -3.6
     - ``pay_data[22]`` and ``pay_data[11]`` to their port registers (2 endpoints)
   * - shift
     - SS
     - setup -138.7
     - ``core_rst_n`` through the reset bypass to ``u_csr.g_counter[6].count[13]`` (724 endpoints)
   * - shift
     - SS, TT
     - hold +3.0, +2.9
     - ``pay_data[22]``
   * - shift
     - TT, FF
     - setup +180.0, +338.3
     - ``core_rst_n`` to synchronously reset registers
   * - shift
     - FF
     - hold -3.6
     - ``pay_data[22]`` and ``pay_data[11]`` (2 endpoints)

fab_clk and every output path pass. The reset recovery checks pass by 561 ps at SS.

ECO
---

flow/eco.tcl swapped 136 LVT cells to SLVT in eight rounds (setup margin 15 ps), on the flow's own extraction::

    OBAN: before the ECO: slow setup WNS -17.5 ps, hold WNS -0.8 ps
    OBAN: after the ECO: slow setup WNS -1.4 ps, hold WNS -0.8 ps
    OBAN: after the ECO: fast setup WNS 232.9 ps, hold WNS -5.7 ps

One enable path was left with no LVT cell to swap. No hold swap was made: the short hold paths run through LVT
input buffers only. SLVT is 7.6% of the final netlist's 92,239 cells (7,041).

Clocks, power and layout
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - port-register skew, sign-off (limit 55.6 ps core_clk)
     - core_clk 25.4 ps SS, 17.7 ps FF; fab_clk 8.0 ps SS
   * - core_clk mean arrival at registers
     - 405 ps SS, 301 ps TT, 241 ps FF; skew over all registers 73.4 ps SS
   * - clock-pin slew at TT (limit 60 ps)
     - 78.1 ps, 42 pins behind scheduler span gates over
   * - scan-enable slew (Liberty limit 320 ps)
     - 354 ps SS, 379 ps FF, 55 to 62 pins over
   * - static IR drop (limit 3%)
     - VDD 4.04% (28.3 mV), VSS 3.39%, both at window regfiles
   * - power, workload at TT
     - 74.8 mW (macros 49.1, clock 8.0, leakage 1.5)
   * - global route
     - no overflow; usage M2 42.5%, M3 36.9%, M4 23.9%, M5 10.4%, M6 18.1%, M7 0.7%
   * - detailed route
     - 0 violations after the third optimization pass, 582,172 um
   * - die, core, utilization
     - 265.68 x 132.84 um, 263.52 x 130.68 um, 58.8% with macros (sign-off placement)
   * - cells
     - 76,310 synthesized; 92,239 final, 70,383 of them logic

The congestion map (``make flow-congestion``) is congestion.png beside this record, and the routed picture
(``make flow-image-routed``) is ../oban_rcd_routed.png.

Gate-level simulation at power-up
---------------------------------

Every bench run failed on both netlists from two of the three random starts and from all ones::

    fail synth/test=ahb: fails from seed2, seed3, ones: BENCH FAIL: ahb_hreadyout low or ahb_hresp high during
    fab reset (core cycle 2, 2370)

The AHB slave's ``early`` flags, which keep an address phase taken in the first cycle after ``fab_rst_n`` rises,
have no reset. In reset ``ahb_hreadyout`` is loaded with ``!(take || early[1] || early[2])``, so for the first two
``fab_clk`` edges after power-up it follows the flags' random state. The RTL bench starts from zeros and never sees
it. The fix counts the flags only while ``ahb_hready`` is low, which in reset happens only in the data phase that
such an early address phase opened. On its own, outside this run, it passed the bench, the unit benches, the
four-state run, 30 of 30 and 20 of 20 mutants with full line and branch coverage, and gatesim from all four starts
on its synthesized netlist.

Causes and fixes for the next run
---------------------------------

- Shift setup: the flow held ``test_mode`` at 0, so the reset ports' bypass paths were never timed. Their 1 ns bound
  counts from the mean clock arrival (405 ps), which leaves about 600 ps for a reset tree of BUFx2 stages at
  fanouts up to 76. flow/oban_rcd.sdc now leaves ``test_mode`` free, with the shift budget on the port itself.
- Hold on ``pay_data``: these port registers are clocked 17 ps after the mean arrival at FF. The flow's 10 ps hold
  margin was spent by routing. Setup is now repaired to 20 ps; for hold see the trial below.
- Scan-enable slew: the flow's estimate kept these pins under the limit, so repair now keeps 20% slew margin.
- scan_out ports without a buffer: the stitch replaced the tie cell of seven ports that drove them directly.
- Clock slew behind the span gates and the IR drop over the window regfiles have no fix in hand yet.

A trial of these fixes with the frozen RTL ran through global route outside this record, before the ``test_mode``
hold exception was added. On placement parasitics at SS, the shift reset paths passed with +46.6 ps and func
setup and hold with +8.3 and +7.8 ps, and all 16 ``scan_out`` ports had a buffer. The 20 ps hold margin, however,
cost 22,010 hold buffers by global route, mostly on scan QN to SI paths, against 81,550 cells at placement. The hold
margin is back at 10 ps, and the two ``pay_data`` hold misses are left to an ECO on the routed block.

Not run
-------

DRC ran on 76 of 378 windows, as sign-off draws them. No hand-off view was written from this database
(``make views``). In R06 the floorplan, port-clock, release and latency checks ran on the database already rebuilt
with the ECO fix, because the rebuild happened between R06's checks.
