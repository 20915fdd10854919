R03: the project's own checks on bad inputs
===========================================

Each check that the project writes was run once on a bad input and failed. The bad inputs were scratch copies, and
none of them is kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed or did
   * - ``scripts/check_placed.tcl`` (after global placement)
     - a placed database without ``global_connect`` after the scan stitch
     - failed on 11,966 supply pins on no net, which was a real fault of the flow and led to the fix
   * - ``scripts/check_placed.tcl``
     - an SDC with a misspelled port, an SDC with an output delay removed, a macro supply disconnected, a macro
       moved and left unfixed
     - failed on each
   * - ``scripts/check_floorplan.tcl``
     - ``MAX_ROUTING_LAYER = M9`` in the flow settings; a ring macro rotated; a scan chain cut; a scratch database with
       a macro in the wrong orientation, cells in a halo and a pin on the wrong edge
     - failed on each
   * - ``scripts/check_release.sh``
     - the stock kit, which still has the 256x64 abstract
     - failed
   * - ``scripts/netlist_cells.py``
     - a three-cell netlist with two SLVT cells against a planned size of 1
     - failed on both the size and the Vt mix
   * - ``tests/xprop/run.sh``
     - ``ahb_hresp`` without its reset
     - failed with exit 1
   * - ``model/run.sh`` (both models)
     - broken copies of each model: a lock margin below the stop lag, no hold for a waiting hit, no reservation, a
       buffered write left waiting, no flush, an epoch tick that clears only the flops, a ring one beat too short,
       a bypass two deep, a clear that misses a copy, a widen into the picked span
     - each failed with its property, or as a deadlock
   * - unit benches (``tests/unit``)
     - planted faults in copies of each unit: 18 of 20 in the replay and aligner (the two survivors change nothing
       in functional mode), 10 of 10 in the intake, 32 of 32 in the window, 14 of 15 in the scheduler (the clamp of
       a limit above 32, then removed as redundant), 6 of 6 in the tracker, 7 of 7 in the control path
     - failed on each caught fault
   * - top-level bench
     - a fault wrapper between bench and design: a flipped data bit, a dropped report, a dropped hit, a lost
       verdict, nonzero ``dsp_*`` while idle, a three-cycle dispatch delay, a bad report offset, a wrong AHB read
       and stalls without cause
     - each caught by several runs

The top-level bench is also held to the sign-off mutant draw (26 of 30, and at least 14 of 20 in control logic),
which runs in CI.
