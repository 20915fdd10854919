R08: closure run with the split clock leaves and the scan order by clock leaf
=============================================================================

``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of commit a3ff245 with an empty build folder, at 8 threads
(``FLOW_CORES=8``, ``JOBS=8``). The machine was replaced after a first attempt of this run had reached its finish
stage, so the whole run was made again from the committed files; the clock tree and global route gave the same
figures as in the first attempt. Synthesis to GDS took 2 h 30 min, detailed route 1 h 54 min of it, ``signoff run``
28 min and the own checks 5 min.

Changes since R07, all in the flow (the RTL is the frozen one of 58a1c23):

- ``scripts/scan_restitch.tcl``: the scan chains are stitched again by clock leaf after the tree, before repair
  (judged at global route in the R07 record).
- ``scripts/clock_split.tcl``: leaf clock nets over 30 um of load span or 16 loads are cut by median bisection,
  each group driven by a copy of the leaf buffer at its centre; leaf buffers more than 10 um from their loads'
  centre are moved to it.
- ``flow/eco_hold.tcl``: the hold-buffer round of the ECO stage is off by default (``OBAN_ECO_HOLD_CHAIN=0``),
  since its detailed route reworks the whole block (R07 record).
- ``flow/views.tcl``: the fast timing model's clock-to-output tables lowered to the early arrival, and the fast
  view written from constraints without ``set_load``.
- ``make flow-clock-slew`` (``scripts/clock_slew.tcl``): the register clock-pin slew at TT with estimated wires, a
  report for judging a tree before routing.

Verdict
-------

``SIGNOFF FAIL oban_rcd (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, slack; not applicable:
frozen, antenna, rebuilt, levels, record``. The project's own checks passed 7 of 7 (scan shift through all 16 chains
of the final netlist, four-state reset, Vt mix, floorplan, port clock, release check, latency bound); the faults
check saw its four planted faults caught.

Five of the six failures have one cause, a fault in ``scripts/scan_restitch.tcl``, new in this run:

- equiv: 525 of 12,103 registers' next states differ from the synthesized netlist, all in ``u_csr`` (read data,
  error, group limits, counters) and ``u_scheduler`` (``status_q``, ``eligible_q``, ``group_count``).
- rtl: 2,149 of 11,668 registers differ from the RTL.
- gatesim: the synthesized netlist passes 12 of 12 tests from all four starts; the final netlist fails all twelve,
  the first an AHB read of the ID register that ends ERROR.
- power and ir: the workload fails on the final netlist, so neither has a figure.

The restitch moves the input pin of the buffer next to each chain's last flop to the new last flop. At the ends of
chains 11 and 10 that buffer was a repair buffer of placement that also drove the old last flop's functional loads:
``wire15922`` (BUFx6f) carried ``u_bridge.csr_addr[4]`` to the scan_out path and to 40 load pins of the CSR's
address decode, and ``load_slew15929`` carried ``u_scheduler.group_count[0][103]`` to 7 load pins. After the
restitch those loads were driven by ``u_bridge.u_req_sync.q`` and ``u_scheduler.group_count[0][107]``. It was found
by tracing every input pin of the placed, tree and final databases back through buffers to its source: the 47 pins
are the only changes other than repair's pin swaps and clones, and no register's clock source changed. Scan shift
passes, since the chains themselves are whole.

The mend (commit 267ed77) moves only a buffer whose output feeds the way to the port alone, and the restitch now
compares every chain flop's functional loads, through buffers, before and after, and stops with FLW-0944 if any
differ. ``tests/scan/restitch.sh`` runs it on a placed database outside the flow: on R08's placed database it
passes, and with the old end-pin rule (``tests/faults/restitch_end_pin.patch``, now a ``[[fault]]`` of sign-off)
it stops with FLW-0944 on four flops. The mend has not been through a full run.

The sixth failure is hold at FF, -7.0 ps on one of 25,711 endpoints in both modes: the scan link
``u_replay.write_data_b0[29]`` QN to ``u_scheduler.g_entry[5].span_q[9]/SI``. The ECO stage's hold-buffer round,
which would mend it on the routed database, is off. Sign-off's path (func, FF): the link joins two gated trees, the
replay's write gate and span gate 5 of the scheduler, whose branches part below ``clkbuf_1_1_0_core_clk``. The
launch clock arrives at 220.7 ps and the capture clock at 264.9 ps, since the capture branch carries five delay
buffers that the tree builder added; clock to QN is 39.8 ps and the wire 0.5 ps, and with 8.0 ps of uncertainty and
5.6 ps of library hold the link misses by 7.0 ps. Global route's repair, with estimated wires, read every hold
endpoint at +10.0 ps or better, so the routed clock wires moved this pair by about 17 ps. Two ways are open: the
ECO round, with its detailed route confined to the changed nets, or, in the restitch, an order of the leaves in each
chain from the latest clock arrival to the earliest, so that no link between leaves is a hold risk (its cost in
scan wire is to be judged at global route).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - class
     - R07
     - R08
   * - clock-pin slew at TT (limit 60 ps)
     - 129.2 ps, 89 pins
     - 31.4 ps, 0 of 12,085 pins over (closed)
   * - static IR drop (limit 3%)
     - VDD 1.96%, VSS 1.71%
     - not measured: the workload fails on the final netlist
   * - setup, func SS
     - +19.5 ps
     - +28.8 ps, ``u_window.span_desc[8]`` to ``u_scheduler.g_entry[1].u_span_gate.u_icg/ENA``
   * - setup, shift SS
     - +63.6 ps
     - +47.5 ps, ``core_rst_n`` to ``u_aligner.dsp_data[194]``
   * - hold, FF (both modes)
     - +0.9 ps
     - -7.0 ps, one scan link (above); outputs +18.2 ps
   * - hold buffers in the final netlist
     - 10,715
     - 4,479 (4,269 after the tree, 210 at global route)
   * - core_clk port-register skew at SS (limit 55.6 ps)
     - 40.2 ps
     - 40.8 ps; mean arrival at the port registers 373.8 ps
   * - fab_clk port-register skew at SS
     - 8.7 ps
     - 8.0 ps
   * - routing, DRC
     - clean
     - clean: 0 router violations, 587,640 um, 0 opens and shorts in 84,960 signal nets, 0 DRC
   * - equivalence, gate-level simulation of the final netlist
     - pass
     - fail (restitch fault, above)
   * - cells: synthesis, final
     - 76,330, 90,436
     - 76,330, 84,425; standard-cell area 11,736 um2

Timing at TT and FF in func: setup +180.8 and +245.8 ps, hold +2.5 ps (TT) on the same scan link. Reset recovery
passes by 599 ps at SS, outputs by 252 ps (setup, SS) and 18.2 ps (hold, FF).

The core_clk skew over all registers and the insertion delay at every register were not read in this run; the
mean above counts only the port registers.

Clock-pin slew (closed on the third attempt)
--------------------------------------------


R06 missed the 60 ps limit at TT on 42 register clock pins (78.1 ps, behind the scheduler's span gates). R07 put the
clock wires on M4 to M7 and built the tree from SLVT buffers, and missed on 89 pins (129.2 ps, on a leaf of the
window's bypass1 gate). R08 is the third attempt.

Cause, read on R07's routed database. The worst leaf of R07 was one BUFx8 driving 21 registers over 37 x 10 um with
136 um of wire. The buffer's output slew was 29 ps and the wire took it to 118 ps at the last sink. Sign-off's
extraction gives the clock nets 46.7 ohm/um and 0.156 fF/um with their vias (the TT SPEF, averaged over the clock
nets), and 56% of the clock wire lay on M2 and M3, under the M4 to M7 guides' access stubs. The tree builder stops
its H-tree at 15 sinks or fewer a branch, and clusters the sinks of a gated net by the buffer's load only, so a
leaf's length is not bounded; its leaves reached 40 to 100 um. No buffer at the root of such a leaf meets the limit.

Fix. ``scripts/clock_split.tcl``, sourced first in the clock tree stage's post-tree hook, before the constraints are
read again, the scan chains are restitched and timing is repaired. It cuts every leaf clock net whose loads span
more than 30 um (half perimeter) or that has more than 16 loads into groups by recursive median bisection, and
drives each group with a copy of the leaf buffer at its centre, fed from the leaf buffer's input net, so the tree
keeps its depth. Leaf buffers more than 10 um from their loads' centre move to it. A second pass must cut nothing
(error FLW 951). The tree is still built with M5's wire figures (``set_wire_rc -clock -layer M5``): with the
measured figures the tree builder added delay buffers and the setup TNS before repair rose five to nine times.

Trials, each from R07's placed database through the clock tree at 8 threads, judged before repair with placement
parasitics. The slew is ``scripts/clock_slew.tcl`` at TT with estimated wires, which on R07's routed tree read 151
pins over 60 ps (worst 139 ps) where sign-off read 89 (worst 129.2 ps); setup is at SS with R07's port budgets.

.. list-table::
   :header-rows: 1

   * - trial
     - register pins over 60 ps
     - worst tree pin (ps)
     - setup WNS, TNS before repair
   * - R07 tree (M5 wire figures)
     - 152
     - 261
     - -217 ps, -16.8 ns
   * - measured wire figures only (60 buffers moved)
     - 1
     - 312
     - -208 ps, -137 ns
   * - measured figures, cut at 20 um or 12 loads (523 nets, 734 copies)
     - 17, then 0 once leaf buffers were moved to their loads (one BUFx8 stood 60 um from them)
     - 462
     - -246 ps, -161 ns
   * - the same with an extra level on nets above the leaves over 45 um
     - 0
     - 222
     - flow -237 ps, -252 ns; 361 ps of setup skew (up to four buffers stacked on one branch)
   * - the tree builder's own clustering at 12 to 20 um
     - 0
     - 365
     - -246 ps, -98 ns
   * - M5 figures, cut at 20 um or 12 loads
     - 0
     - 331
     - -271 ps, -30.6 ns
   * - M5 figures, cut at 30 um or 16 loads (chosen)
     - 0
     - 283
     - -252 ps, -25.6 ns

In R08 the split cut 138 leaf nets with 232 copies and moved 21 leaf buffers. The estimate read no register pin over
60 ps after the tree (worst tree pin 140.2 ps, 12,085 register pins) and after global route (worst 138.1 ps).

Sign-off reads the worst register clock pin at 31.4 ps at TT, on ``u_scheduler.g_entry[12].key_q[38]``, with no
pin over 60 ps, against 129.2 ps on 89 pins in R07 and 78.1 ps on 42 pins in R06.

Hold buffers
------------

The scan order by clock leaf, judged at global route in the R07 record, took the hold buffers in the final netlist
from 10,715 to 4,479. The restitch gave 2,288 links between clock leaves, against 8,777 in the placement's order.

After the run
-------------

- ``signoff run --only faults`` on R08's build at 267ed77: 5 of 5 faults caught, the restitch's old end-pin rule
  among them (FLW-0944).
- The clock tree stage again, at 267ed77, from R08's placed database in a copy of its build, at 6 threads: the
  restitch's own check passed, with the same 2,288 links between clock leaves and the same slack before and after
  repair (-193.6 and -64.0 ps, then -2.6 and +6.3 ps). Every input pin and output port was traced back through
  buffers to its source in the placed database and in the new tree database: apart from repair's pin swaps and
  clones, the only sources that changed are those of four scan_out ports (chains 8 to 11), which now show their
  chains' new last flops, and the 47 pins that R08 had moved keep their flops.
- Global route after that tree, same copy: the same figures as R08 (735,872 um, no overflow; setup +18.7 ps and
  hold +10.0 ps after repair, 210 hold buffers). The flow's hold repair there reads every endpoint at least 10 ps
  above zero with estimated wires, where sign-off, after detailed routing and extraction, reads -7.0 ps on one scan
  link; that link's wire after routing was not read.

Not run
-------

- A full run with the mended restitch (267ed77): the equivalence, RTL, gate-level, power and IR checks have no
  result on a correct final netlist of this flow.
- The ECO stage's hold-buffer round.
- The core_clk skew over all registers and the insertion delay at each register.
- ``make views`` and the release run on this database, since its netlist is not the design.
