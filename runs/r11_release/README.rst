R11: first full run of the release 1.1 flow, SIGNOFF FAIL on the spare cells
==========================================================================

``SIGNOFF_RECORD=1 make signoff`` at 8 threads (``FLOW_CORES=8``, ``JOBS=8``) from a clean clone of bbd64b3 with an
empty build folder, started at 05:31 UTC and not stopped: 3 h 27 min (flow 10,913 s, ``signoff run`` 1,467 s). Stage
times: synthesis 3 min, global placement 5 min 25 s, repair with spares and macro clock gates 3 min 48 s, clock
tree and repair 18 min 24 s, global route and both hold repairs 11 min 16 s, detailed route 2 h 7 min, final report
3 min. A CI dry run ran beside the first 15 minutes at the lowest priority.

The run was meant to release 1.1. It does not: ``make views`` and ``make signoff-release`` were not run on it, and
no tag was made.

Verdict
-------

``SIGNOFF FAIL oban_rcd (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen,
power, ir, parasitics, constrained, faults; not applicable: antenna, rebuilt, levels, record``. Own checks: 6 of 9
pass (xprop, Vt mix, floorplan, release, latency, and the flow); sign-off's step, the scan shift of the final
netlist and the port clock check fail.

Every failure has one of two causes, both in ``scripts/spare_cells.tcl`` as it was at bbd64b3:

1. **The spare registers had no clock.** The script joined a spare cell's input pins only where the LEF's use is
   SIGNAL. A register's ``CLK`` has the use CLOCK, so the branch that joins it to core_clk or fab_clk never ran, and
   all 200 spare registers came out with ``D`` tied and ``CLK`` open. Sign-off's ``constrained``: "200 register
   clock pins have no clock" in both modes; the port clock check: "195 more registers are reached by no clock".
2. **The tie net had its tie cell's name.** Each cluster's net and its TIELOx1 were both ``spare_cNN_tie``. The
   written Verilog netlist declares a wire and an instance of one name, which yosys ("Cannot add cell
   \spare_c00_tie because a signal with the same name was already created") and iverilog reject. That stopped
   ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``, ``ir``, ``frozen`` (on the database
   before the ECO), the clean run of the ``cut_scan_link`` fault, and the own scan shift. In the SPEF the tie nets'
   node names (``spare_c12_tie:539``) read as pins of the tie cell, so ``parasitics`` found 50 nets with partial
   parasitics.

Session 8's trials of the spares checked the supplies at global route (3,100 open supply pins, fixed in d112f5f),
but no netlist with spares went through the netlist checks before this run.

Fix (24091ae): the loop joins inputs whose use is SIGNAL or CLOCK, the tie net is ``spare_cNN_lo``, and the script
stops with FLW-0974 when a spare input is open, a spare register's ``CLK`` is on neither clock net, or a spare net
has an instance's name. On R11's globally placed database the fixed script joins 200 register clock pins and writes
a netlist with ``.CLK(core_clk)`` on every spare register; with the ``CLK`` join removed it stops with "200 input
pins of spare cells not joined", and with the old net name with the 50 clashing names.

Figures of the run
------------------

These are sign-off's figures for a netlist whose 200 spare registers are unclocked. Once they are clocked the tree
changes, so none of them is a release 1.1 figure.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - R09 (release 1.0)
     - R11
   * - setup, func SS
     - +30.1 ps
     - +15.4 ps (same endpoint: ``u_window.span_desc[14]`` to ``u_scheduler.g_entry[6].u_span_gate.u_icg/ENA``)
   * - setup, shift SS
     - +52.3 ps
     - +59.3 ps
   * - hold, FF (both modes); TT; SS
     - +2.3; +12.7; +19.6 ps
     - +8.0; +15.1; +28.3 ps
   * - flow's FF hold before the ECO
     - -7.5 ps
     - +3.1 ps
   * - ECO
     - 45 swaps (RVT step)
     - 69 swaps (9 to SLVT for setup, 60 to RVT for hold), 0 hold buffers, no wire changed
   * - hold buffers in the final netlist
     - 4,479 (4,269 at the tree, 210 at global route)
     - 6,160 (5,621 at the tree, 232 and 307 in the two global-route repairs)
   * - cells; standard-cell area
     - 84,428; 11,736 um2
     - 87,822 with 1,750 spare cells; 12,074.8 um2 with 223.8 um2 of spares
   * - SLVT share
     - 11.8%
     - 11.2% (9,879 of 87,822; 60 RVT)
   * - clock-pin slew at TT; core_clk skew over all registers at SS
     - 30.3 ps; 88.6 ps
     - 37.9 ps; 99.2 ps
   * - port-register skew, core_clk SS
     - 40.8 ps
     - 38.0 ps
   * - routing
     - 587,689 um, 0 violations
     - 595,646 um, 0 router violations, 0 DRC
   * - ``[frozen]`` (ECO against ``5_3_fillcell.odb``)
     - not applicable
     - did not run (the netlist fault above)

Setup. The worst func path is the one that bound R09 (a span descriptor through the scheduler's compare to a span
gate's enable, whose last NAND2x2 drives about 20 fF of wire into the ICG's ``ENA`` at a 136 ps slew). In R09 the
front of that path was SLVT; in R11 five of its first cells are LVT, and the ECO's setup step stopped at its 15 ps
margin. A trial on a copy of R11's routed database with the ECO's setup margin at 35 ps (``OBAN_ECO_SETUP_MARGIN_PS``)
made 121 swaps and reached +19.4 ps, with three endpoints still short and FF hold +8.0 ps. Its worst path then
(``u_window.span_desc[8]`` to the same gate) is SLVT from end to end but for the launch register and the gate. It is
bound by its last net: a NAND2x2 drives 20.9 fF, most of it wire, into the ICG's ``ENA`` (30.8 ps of wire delay,
a 159.9 ps slew at the pin and so a 57.1 ps setup time). R09's path ended on the same net (18.7 fF, 37.1 ps). Swaps
alone do not bring this path back to +30.1 ps; the enable net needs a buffer or the gate a place by its driver.
Why global route (+19.3 ps on the platform's wire figures, as in R09) led to a lower routed slack than in R09 was
not looked into.

Hold buffers. The tree's hold repair inserted 5,621 buffers against R09's 4,269. The macro clock gates are not the
cause that was checked first: at SS the worst hold path from ring bank 1 and from window RAM 0 has 212.7 and 299.8 ps
of slack (R10: 189.4 and 287.4 ps). The cause was not found.

Macro clock slew
----------------

``make flow-macro-clock`` on R11's final database with its extracted parasitics, all 18 macro clock pins, each
driven by an ICGx3 2.5 to 4.7 um from its pin. Before: run R10 (release 1.0 rebuilt), ICGx1 gates.

.. list-table::
   :header-rows: 1

   * - corner
     - R10 pins
     - R10 gate outputs
     - R11 pins
     - R11 gate outputs
   * - SS
     - 231.6 to 236.0 ps
     - 308.8 to 314.6 ps
     - 80.9 to 82.6 ps
     - 107.6 to 109.6 ps
   * - TT
     - see the R10 record
     - 198.6 to 203.9 ps
     - 53.1 to 54.8 ps
     - 70.5 to 72.2 ps

Spare cells
-----------

50 clusters of 35 cells (1,750 cells, 223.8 um2): west port 5, window 13, intake 1, ring 8, aligner 2, scheduler
and queue 9, tracker 7, bridge and CSR 5. The mix and the table by zone are in the specification and the
integration notes. In R11 the gates and ties are as planned; the
registers were not on a clock (above).

Trial of the fix at global route (R11b)
---------------------------------------

A clean clone of 24091ae, with R11's build copied up to global placement (synthesis, floorplan and global placement
do not read the spare script), ran the place, clock tree and global route stages at 8 threads. The spare script
joined 200 register clock pins, and all 200 spare registers are on the tree in ``4_cts.odb`` (181 on leaf buffers,
18 on split leaf copies, one on another tree buffer). The tree's hold repair inserted 5,530 buffers, the two
global-route repairs 134 and 285.

Sign-off's netlist checks on that database, copied in as the final database (``signoff run --only
equiv,rtl,structure,crossings,gatesim``), all pass with no new entry in ``signoff/oban_rcd.toml``: equivalence
12,103 of 12,103 registers with the synthesized netlist and 12,116 of 12,116 with the RTL, structure 7 of 7 (no
unlisted constant output, unread input or undriven pin), crossings 6 of 6, and gate-level simulation of both
netlists, all twelve tests from all four starts. This is not a sign-off result: the database is not routed.

Setup at global route is the open item. After the setup repair the stage read +20.0 ps; after both hold repairs,
on the platform's wire figures, -19.9 ps with -122.1 ps of TNS (R11: +19.3 ps). The worst path is again a span
descriptor into ``u_scheduler.g_entry[6].u_span_gate.u_icg/ENA``, and no hold buffer is on it (placement estimate,
-67.6 ps). The span-gate enable paths move by tens of picoseconds with small changes of placement, and the guard
of the second hold repair (nets whose driver has under 60 ps of setup slack are kept out) did not hold them here.
A trial of the same stage with one more setup repair on the platform's figures after both hold repairs resized 3
cells and cloned 1 (1.2 um of displacement) and read setup +20.0 ps, TNS 0, hold +10.0 ps on the platform's
figures. That repair is in ``flow/grt_post.tcl`` from acee724. Whether the routed slack of the span-gate paths
comes back to R09's +30.1 ps is not known until a routed run; R11's own route lost 5 ps from global route.

Next
----

The global-route stage of acee724 as committed, run once more on the same build at 8 threads, gave the same
figures, and hold on the measured-wire figures after the last setup repair read +10.0 ps. Next is one full run from a clean checkout, which is release 1.1's run. The rise in hold
buffers at the tree stays open until then.
