R09: closing run, SIGNOFF PASS, and release 1.0
================================================

``SIGNOFF_RECORD=1 make signoff`` at 8 threads (``FLOW_CORES=8``, ``JOBS=8``) from a clean checkout with an empty
build folder. It started at 14:33 UTC on commit 4cfee53, which holds the restitch mend of 267ed77. Once detailed
route had written ``5_3_fillcell.odb`` (17:00), the make was stopped, the checkout moved to 9afc32a, and
``SIGNOFF_RECORD=1 make signoff`` was started again in the same folder at 17:01. 9afc32a adds the ECO's RVT step
(6fbe373) and empties ``signoff/pending``. Neither commit changes a file that any stage through detailed route
reads, and the stamps of those seven stages (synthesis to route) still held after the move, so the make kept them
and ran the ECO, the finish stage, ``signoff run`` and the own checks at 9afc32a. The stages up to route are the same
at both commits, so this is the result that a clean checkout of 9afc32a gives. This was not shown by a second run
from an empty folder.

Times: synthesis 2 min 23 s, global placement 3 min 54 s, clock tree and repair 10 min 43 s, global route 7 min 45 s,
detailed route 1 h 56 min; synthesis to ``5_3_fillcell`` 2 h 27 min; ECO, finish and the final checks 413 s;
``signoff run`` 1,829 s (views and pictures ran beside it at 4 and 2 threads); the own checks about 6 min.

Changes since R08 (the RTL is the frozen one of 58a1c23):

- ``scripts/scan_restitch.tcl`` (267ed77): at a chain end only a buffer that feeds the way to ``scan_out`` alone
  moves, and the restitch compares every chain flop's functional loads before and after (FLW-0944). R08's final
  netlist was not the design because of the old rule (runs/r08_closure).
- ``flow/eco.tcl`` (6fbe373): the RVT step, below. The ECO and finish stages read ``flow/config_eco.mk``, which
  adds the RVT views; the stages before them are as in R08.
- ``signoff/pending`` (9afc32a): emptied ahead of the run.

Verdict
-------

``SIGNOFF PASS oban_rcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``. The faults check
caught 5 of 5 planted faults.

The own checks passed 8 of 9 at 9afc32a: scan shift through all 16 chains of the final netlist, four-state reset,
Vt mix, floorplan, release check and latency bound passed, and sign-off's step passed. ``make flow-port-clock`` failed
without a result. The RVT libraries that 6fbe373 added to its library list include two SIMPLE RVT FF views in the
kit (the 211120 release that the flow reads, and a later 250407 one). The script's glob found both and stopped
(``FAIL 2 libraries for SIMPLE RVT FF``); ``make views`` stopped in the same way. Commit 27d3480 reads each library
group at the release that the platform lists. On the same build at 27d3480, ``make flow-port-clock`` passed
(clock arrival at the port registers, both corners) and ``make views`` ran (below).

.. list-table:: R08 to R09 by class of the closure plan
   :header-rows: 1
   :widths: 34 33 33

   * - class
     - R08
     - R09
   * - 1. clock-pin slew at TT (limit 60 ps)
     - 31.4 ps, 0 of 12,085 pins over
     - 30.3 ps on ``u_scheduler.g_entry[12].key_q[38]``, 0 of 12,085 over
   * - 1. core_clk insertion over all 11,964 register sinks, SS (R06: 405 ps mean, 73.4 ps skew)
     - 373.8 ps mean, 329.5 to 419.0 ps (89.6 ps)
     - 373.3 ps mean, 329.5 to 418.1 ps (88.6 ps); TT 287.3 ps (69.0 ps), FF 240.1 ps (57.9 ps)
   * - 2. static IR drop (limit 3%)
     - not measured (workload failed on the final netlist); R07 1.96% and 1.71%
     - VDD 1.96% (13.7 mV, ``u_window.u_ram_w3_lo``), VSS 1.71% (12.0 mV, ``u_window.u_ram_w0_hi``); 77.0 mW
   * - 3. setup, shift SS
     - +47.5 ps
     - +52.3 ps, ``core_rst_n`` to ``u_aligner.dsp_data[194]``
   * - 4. setup, func SS
     - +28.8 ps at a span gate enable
     - +30.1 ps, ``u_window.span_desc[9]`` to ``u_scheduler.g_entry[6].u_span_gate.u_icg/ENA``
   * - 5. hold, FF (both modes)
     - -7.0 ps on one scan link
     - +2.3 ps on the same link after the ECO's RVT step (-7.5 ps before it, in the flow's own timing); TT +12.7 ps,
       SS +19.6 ps; outputs +17.8 ps at FF
   * - 6. hold buffers in the final netlist
     - 4,479
     - 4,479 (4,269 after the tree, 210 at global route; 25 of them made RVT by the ECO)
   * - 7. scan-enable slew (limit 320 ps)
     - passes
     - passes; worst ``SE`` pin 293.6 ps at FF, 280 ps at TT
   * - 8. ``scan_out`` ports without a buffer
     - passes
     - passes (0 ports meet logic with no buffer)
   * - 9. gate-level simulation, four starts
     - synthesized netlist passes; final fails (restitch fault)
     - both netlists pass all twelve tests from all four starts
   * - equivalence and RTL
     - fail (restitch fault)
     - 12,103 of 12,103 registers equal to the synthesized netlist; 12,116 of 12,116 equal to the RTL
   * - core_clk port-register skew at SS (limit 55.6 ps)
     - 40.8 ps
     - 40.8 ps (TT 32.2 ps, FF 27.6 ps); fab_clk 8.1 ps
   * - routing, DRC, LVS
     - clean
     - clean: 0 router violations, 587,689 um of wire, 0 opens and shorts in 84,963 signal nets, 0 DRC
   * - cells: synthesis, final
     - 76,330, 84,425
     - 76,330, 84,428; standard-cell area 11,736 um2; SLVT 11.8%, RVT 45 cells

R08's record gave 373.8 ps as the mean arrival at the port registers. That figure (sign-off's ``clock_latency_ns``)
is the mean over all register clock sinks. The port registers' mean, from sign-off's port-skew items, is
373.3 ps in R09. The skew over all registers (88.6 ps at SS) is larger than R06's 73.4 ps. It comes from the
gated subtrees and the leaf split. Sign-off sets no limit on it, and the hold repair and the ECO cover it. The
insertion delay is 32 ps shorter than R06's.

Timing at TT and FF in func: setup +183.8 and +247.9 ps. Reset recovery passes by 599.8 ps at SS, output setup by
247.9 ps at SS. Power on the workload at TT: 77.0 mW, 49.1 of it in the macros (the specification's 36 mW added to
what their Liberty charges, as in the integration notes), 10.6 mW in the clock network and 1.6 mW of leakage.

Hold at FF: the ECO's RVT step
------------------------------

The miss, from R08's record: the scan link from ``u_replay.write_data_b0[29]`` QN to
``u_scheduler.g_entry[5].span_q[9]/SI`` joins two gated trees, and its capture clock arrives 44 ps after its launch
clock. There is no cell between the two registers, so the ECO's SLVT-to-LVT swaps had nothing to swap. Its
hold-buffer round is off, because its detailed route reworks the whole block (R07 record).

Fix. ASAP7's RVT twin of a cell has the same outline, pins and blockages as the LVT one, so a swap needs no new
wire. ``flow/eco.tcl`` now has a third step. It runs once a round's setup and SLVT-to-LVT swaps find nothing left
to do. For every fast-corner hold path still under the 5 ps margin, it swaps the launch register and the LVT cells
on the path to RVT. A cell is swapped only where every output pin keeps the 60 ps setup guard, and for a register
its D and SI pins too, since the RVT register's setup time is longer. Latches, clock gates, macros and clock-tree
cells are never swapped. The RVT LEF is read into the routed database, and the RVT Liberty comes from
``flow/config_eco.mk``.

The in-session slack after the swaps was wrong. On the first trial the session read -1,406.6 ps of setup slack on
the scan-enable pin of a clock gate, whose 5,000 ps max-delay bound had been lost in the incremental update. A full
timing update in the same session gave +28.8 ps, as did extraction in a new session. Every round and report now
starts from a full update (``sta::find_timing_cmd 1``).

Trial on a copy of R08's routed database, at 4 threads: 59 swaps (6 registers, 53 buffers and gates), FF hold
-7.0 to +2.8 ps and SS setup +28.8 ps unchanged after extraction in a new session. ``signoff run --only timing`` on
that copy passed every slack item at +2.83 ps hold and +28.8 ps setup. The only failure was the then-stale pending
row.

In R09: the flow's timing before the ECO read FF hold -7.5 ps and SS setup +30.1 ps. There were 45 swaps in one
round: the six registers ``u_replay.write_data_b0[29]``, ``u_replay.high_data[91]``, ``u_replay.pend_flow[6]``,
``[8]`` and ``[17]``, and ``u_tracker.g_tag[13].key_q[29]``, 35 BUFx2 and four gates. After them the worst hold was
+2.3 ps at FF, with setup unchanged. Sign-off read the same figures.

This closes the target, but the margin is thin: 2.3 ps at FF on that link, against the flow's 10 ps repair margin.
The link's launch is RVT now, and the next step would be a slower launch register or a hold buffer. Sign-off has
no margin rule, and none is claimed here.

Release 1.0
-----------

After ``make signoff``, on the same build, with all nine stage stamps holding:

- ``make flow-port-clock`` at 27d3480: PASS (clock arrival at the port registers at both corners).
- ``make views`` at 27d3480, and again at 85ec197, whose ``MANIFEST.txt`` opens with the commit. The GDS's SHA-256
  was the same both times. ``make views-check``: PASS on every item. Size: the LEF is 265.68 x 132.84 um, the
  die. Pins: 838 signal pins on their edges and layers, and VDD and VSS on M8 and M9. Both models have an arc or a
  clock for every port that the block times. Model less block, without derates: slow setup -2.1 to +3.3 ps at the
  inputs and -10.7 to -6.6 ps at the outputs; fast hold -2.7 to -0.6 ps and -3.2 to +0.1 ps. All are within
  the check's -25 to +5 ps. R07's views failed one item, fast output hold reading 9.9 to 21.4 ps better than the
  block; R08 lowered the fast clock-to-output tables, 852 of them by 3.4 to 16.2 ps here.
- ``make views-check-faults`` at 27d3480: both bad copies fail as they must (a fast view with the slow delays, 13
  FAIL lines; a LEF with ``hit_valid`` on the east edge).
- ``make signoff-release`` (``signoff run --release``) at 27d3480: ``SIGNOFF PASS oban_rcd: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels``, with the faults check at 5 of 5 and the record check at 25 of 25
  against ``runs/signoff.csv`` of this run.

The views are not committed. ``make views`` rebuilds them from the final database.

Last, ``make signoff`` (without ``SIGNOFF_RECORD``) ran again at ccd4631 in the same build. Every stage was kept by
its stamp. It gave ``SIGNOFF PASS oban_rcd: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` (the
record check now compares with this run's ``runs/signoff.csv``), and all nine own checks passed, port clock among
them. R09's own report is kept beside it in the build folder, which is not committed.

Not run
-------

- A second full run from an empty folder at 9afc32a or later. The stages through route were kept from the run
  started at 4cfee53, with their input stamps unchanged.
- The ECO's hold-buffer round (off, as in R08).
