R02: first placement of the full design
=======================================

The full RTL of commit c95b454 (``QUEUE_DEPTH`` 16) went through ``make place``: synthesis, the floorplan of the
specification, scan swap, global placement, scan stitch, setup repair at both corners and detailed placement, on
8 threads. Clocks are ideal, since the clock tree is not built yet. Timing is the flow's own report with the flow SDC
(``flow/oban_rcd.sdc``: the func constraints with ``scan_en`` free), at the slow corner with 5% derates, 10% on the
macros and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - core_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - floorplan (after scan swap)
     - 76,900
     - 9,735
     - +18.2
     - 0
     - -20.1
   * - global placement
     - 81,222
     - 10,784
     - -34.0
     - -1,751
     - -18.0
   * - repair at placement
     - 81,235
     - 10,789
     - -42.5 before, +1.8 after
     - 0
     - -14.6
   * - detailed placement
     - 81,238
     - 10,789
     - -2.8
     - -7.9
     - -14.9

The core is 263.52 x 130.68 um (die 265.68 x 132.84 um), 50.9% utilized at the floorplan. The row count is rounded up
to 4 modulo 8 so that the macros flush with the north and south edges have their pins on M4 tracks, which takes the
utilization just under the 52% of the specification. fab_clk has 719 ps of slack and the crossings 531 ps against
their 1.0 ns bound. SLVT is 8.1% of the placed cells.

The worst path runs from the window's span register to a tracker tag state, through the scheduler's widen and
allocate decision (about 25 cells and 300 ps of buffering across the ring zone)::

    Startpoint: u_window.span_desc[11]$_DFF_P_
    Endpoint: u_tracker.state[18][2]$_SDFFCE_PP0P_
         3    4.15   55.80   76.79   76.79 v u_window.span_desc[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         ...
         1    0.68   10.19   23.13 1061.49 v _132709_/Y (AND2x2_ASAP7_75t_SL)
                                   1061.53   data arrival time
                                   1058.68   data required time

The next group (32 endpoints, +7.4 ps) runs from the same span register to the clock gate enables of the queue
entries. Both will lose margin once the tree is built, because the scheduler's gates and the tracker's states sit
about 100 um east of the window's span register. The fix held in reserve is a transport register at the east side,
which the 12-cycle bound allows (the bench measures 11 cycles today). It was not needed to meet the placement target
of -55 ps, so the RTL was left as it is.

Stock synthesis (the platform's adder map, ABC without ``-noabc``) gave 8% less area but -420.8 ps after
placement, mostly in the 32-bit counters of ``u_csr``, so the project's settings stay.

Not run: clock tree, hold repair, routing and sign-off timing. Hold at ideal clocks (-14.9 ps) is for the tree step.
