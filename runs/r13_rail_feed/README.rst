R13: full run with the rail feed mend and the second AHB slave mend, then a slew ECO on its routed database, SIGNOFF PASS
========================================================================================================================

The flow (``SIGNOFF_RECORD=1 make signoff``, ``JOBS=8``, ``FLOW_CORES=8``) ran from a clean clone of 88d01c5 with an
empty build folder, 04:07 to 07:12 UTC (11,142 s, not stopped), and its sign-off took 2,047 s. It is the first layout
of the AHB slave's second reset mend (a8e333d) and of the grid's 1 um macro halo (88d01c5). Sign-off failed on one
net's slew, so the ECO stage gained a slew step, and the same checkout was moved twice: to c015325 (R13b, slew
buffers) and to aa2c48e (R13c, Vt swaps first). The changes since 88d01c5 touch only the ECO scripts, the floorplan
check, ``signoff/pending`` and documents. ``SIGNOFF_RECORD=1 make signoff`` there kept every stage through detailed
route by its stamps, ran the ECO and finish stages again (620 s in R13b, 544 s in R13c) and then sign-off (2,415 s
and 2,517 s).

Rail feed
---------

R12's worst VDD drop (21.1 mV, 3.01%) lay along the whole row just under ring macro 0, at y = 22.41 um. That row's
VDD rail had no M2 to M5 via stack for 43.2 um: the core's M5 straps stopped at the grid's 2 um macro halo, short of
the last rail below the macro, so the rail was fed only from its far ends. Two VSS rails at the window macros' edges
had 21.6 um gaps. The macro grids now keep 1 um clear above and below a macro (inside the 2 um placement halo), and
the straps cross every rail. The floorplan check holds the strap vias along each M2 rail to 12 um apart, a rail's
end counting twice. It fails on R12's placed database::

    FAIL VDD rail at y = 22.410 um has no strap via for 43.2 um from x = 77.172 um
    FAIL VSS rail at y = 96.120 um has no strap via for 21.6 um from x = 33.780 um
    FAIL VSS rail at y = 36.720 um has no strap via for 21.6 um from x = 33.780 um

and passes on R13's global placement, detailed placement and final database. The feed points did not move
(regenerated from the new floorplan database, 168 VDD and 126 VSS points as before). R13's IR item then read VDD
2.33% (16.3 mV, at the regfile ``u_window.u_ram_w3_lo``) and VSS 2.17% (15.2 mV, at ``u_window.u_ram_w2_hi``), and
failed only because the pending row for IR had nothing left under it. The row is removed.

Slew ECO
--------

R13's first sign-off: ``SIGNOFF FAIL oban_rcd (not signed off): 27 passed; failed: ir, electrical``. Besides the
pending row, electrical failed at FF in both modes::

    fail slew/func/FF: 29 pins over; worst _098263_/A2 0.3304 ns (at most 0.32), _098261_/B 0.3303 ns (at most 0.32)

All 29 pins are loads of ``net13007``, a BUFx10 with 95 loads and 15.6 fF of wire, which runs from just under ring
macro 0 to a cluster 10 to 15 um south-east of it. Its driver output reads 32 ps at FF and its far pins 330 ps (317 ps
at SS), so the slew comes from the wire, and an SLVT driver (tried on a copy) gave 328 ps. The ECO stage now buffers the
input pins of any signal net that comes within 20 ps of the kit's 320 ps limit on its extracted wires, with a BUFx6f
at the nearest run of fill cells to the point halfway between the driver and those pins, placed and routed like the
hold buffers. ``flow/eco_verify.tcl`` fails on any input pin over 320 ps. On R13's first routed database it read
"29 input pins over 320 ps of slew, worst 330.4 ps at _098263_/A2" and make stopped.

Two tries failed in the legalizer (DPL-0036) before the buffers took fill runs: the first put a buffer on a macro,
the second in a packed spot. The third placed all three::

    slew   net13007               eco_slew_1 at 95.58 16.2 um, 34 loads, worst 330.4 ps
    slew   _015312_               eco_slew_2 at 181.818 44.01 um, 1 loads, worst 314.4 ps
    slew   u_intake.wr_data\[82\] eco_slew_3 at 127.602 81.27 um, 2 loads, worst 304.6 ps
    OBAN: extracted after the ECO: 0 input pins over 320 ps of slew, worst 298.5 ps at u_replay.high_data[159]$_DFF_P_/D

Setup and hold did not move (setup +26.5 ps at SS, hold +8.0 ps at FF, before and after).

Since those routes broke corner spacing (see the verdict of R13b below), the slew step now puts the net's driver
on SLVT and its loads on RVT, whose inputs take less capacitance, and buffers only loads still within 2 ps of the
limit. The margin is small because the stage's extraction gave exactly sign-off's slew on this net. In R13c it
swapped place13008 to BUFx10_ASAP7_75t_SL and the 95 loads to their RVT twins, changed no wire, and read::

    OBAN: extracted after the ECO: 0 input pins over 320 ps of slew, worst 315.2 ps at _098263_/A2

The other two nets that R13b buffered (314.4 and 304.6 ps) lie outside the 2 ps margin and were left as routed.

Verdict
-------

At 88d01c5 (R13): ``SIGNOFF FAIL oban_rcd (not signed off): 27 passed; failed: ir, electrical; not applicable:
lock, antenna, rebuilt, levels, record``. The lock was not compared there, as the checkout had no lock folder beside
it; it was for the next verdict. Own checks 8 of 9.

At aa2c48e (R13c, Vt swaps): ``SIGNOFF PASS oban_rcd: 30 passed; not applicable: antenna, rebuilt, levels,
record``. Own checks 9 of 9. ``[frozen]`` against ``5_3_fillcell.odb``: 0 cells added, 0 moved, 0 removed, 165
resized (69 for hold, 96 for slew), 0 nets rerouted.

At c015325 (R13b, slew buffers): ``SIGNOFF FAIL oban_rcd (not signed off): 28 passed; failed: routing, drc; not
applicable: antenna, rebuilt, levels, record``. Own checks 8 of 9 (the flow, scan shift, both four-state runs, Vt
mix, floorplan with the rail feed item, port clock, release, latency)::

    fail rules/Corner_Spacing/M2: 4 ... _000107_ and u_intake.wr_data[82] at 127.608 81.369 um,
         _034483_ and eco_slew_net_1 at 102.974 8.811 um, _036988_ and net13007 at 97.249 17.991 um and 1 more
    fail rules/Corner_Spacing/M3: 2 ... _038540_ and net13007 at 95.499 19.914 um, _069608_ and net13007 at ...
    fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (127.61, 81.37)

Every violation is between a net that the ECO routed again and a neighbour that it held as fixed wiring, and the
router reported its six nets clean, so it does not see corner spacing against the held wires. Electrical, IR,
crossings, frozen (3 cells added, 0 moved, 69 resized, 6 nets rerouted), slack and every other item passed. The ECO
now tries Vt swaps on such a net before any buffer (aa2c48e): on R13's routed database, RVT loads alone take
net13007 from 330.4 to 317.7 ps at FF.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - R12
     - R13c
   * - setup, func SS; shift SS
     - +16.4; +47.8 ps
     - +26.5; +39.7 ps
   * - hold, FF (both modes); TT; SS
     - +8.0; +15.9; +22.7 ps
     - +8.0; +15.8; +29.7 ps
   * - global route, after the last setup repair
     - setup +20.3 ps, hold +9.2 ps (+8.2 ps on measured wires)
     - setup +19.4 ps, hold +10.0 ps (+9.7 ps on measured wires)
   * - flow before the ECO: setup SS; hold FF
     - +9.3 ps; +2.5 ps
     - +26.5 ps; +1.1 ps
   * - ECO
     - 245 swaps, 0 hold buffers
     - 165 swaps (1 for hold, 68 in the RVT step, 96 for slew), no buffer, no wire changed
   * - ``[frozen]`` against ``5_3_fillcell.odb``
     - 0 added, 0 moved, 245 resized, 0 rerouted
     - 0 added, 0 moved, 165 resized, 0 rerouted
   * - hold buffers in the final netlist
     - 5,833
     - 7,083 (6,557 at the tree)
   * - cells placed; standard-cell area
     - 86,577; 11,981 um2
     - 88,003 with 1,750 spare cells; 12,088 um2
   * - static IR drop at TT, VDD; VSS; power
     - 3.01%; 2.17%; 77.3 mW
     - 2.33%; 2.17%; 78.0 mW
   * - clock-pin slew; core_clk skew; port skew
     - 50.3; 81.4; 47.9 ps
     - 29.4; 83.1; 39.9 ps
   * - routing
     - 599,068 um, 0 DRC
     - 607,917 um, 0 router violations, 0 DRC

The worst setup path at SS in R12 was the span-gate enable path that bound R09 and R11
(``u_window.span_desc[8]`` to ``u_scheduler.g_entry[3].u_span_gate.u_icg/ENA``), bound by a NAND2x2 that drives
15.4 fF into ENA (113.8 ps of slew, 55.7 ps of setup time). The hold repair inserted more buffers again, 6,557 at
the tree against 5,621 in R11; the cause was not looked into.

On R13b's database, ``make views`` passed its check, ``make views-check-faults`` saw all three bad copies fail,
and ``make flow-macro-clock`` reported the 18 macro clock pins at 81.0 to 83.9 ps at SS and 53 to 55 ps at TT (gate
outputs 107.7 to 110.8 ps at SS). On R13c's database ``make views`` at aa2c48e wrote the hand-off views (its manifest names that commit) and passed its check. ``make signoff-release`` was not
run. The routed picture ``oban_rcd_routed.png`` is R13b's; R13c has the same cells and wires and differs only in
the masters of 96 cells and the three buffers.
