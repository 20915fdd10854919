Runs
====

One row for each run that decided something. Timing is core_clk at the slow corner; hold is the worst hold slack.
Runs that stopped before a stage leave its columns empty. The area column holds the standard-cell area in um2 (R01 to
R06 printed it labelled as cells), and the hold buffers are the instances that the flow's hold repair inserted,
counted in the final netlist (the repairer's own message restarts its count within a round and printed 5,397 after
the tree in R06). The record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - standard-cell area (um2)
     - hold buffers
     - record
   * - R01 depth 24
     - 611f587
     - synthesis
     -
     -
     -
     -
     -
     - 10,742
     -
     - r01_first_synthesis.rst
   * - R01 depth 16
     - 611f587 with depth 16
     - synthesis
     -
     -
     -
     -
     -
     - 9,515
     -
     - r01_first_synthesis.rst
   * - R02
     - c95b454
     - detailed placement
     - -2.8
     - -7.9
     - -14.9 (ideal clocks)
     -
     -
     - 10,789 in a core of 34,437
     -
     - r02_first_placement.rst
   * - R03
     -
     - own checks on bad inputs
     -
     -
     -
     -
     -
     -
     -
     - r03_own_checks.rst
   * - R04
     - c95b454
     - scan shift simulation of the placed netlist
     -
     -
     -
     -
     -
     -
     -
     - r04_scan_shift.rst
   * - R05
     - c95b454
     - GDS (sign-off run not finished)
     - -17.5
     - -25.3
     - +9.7 (after the tree)
     - 0
     - 0 (router)
     - 18,622 with the macros, 54% of the core
     - not counted (the repairer printed 5,397 after the tree)
     - r05_first_full_pass/README.rst
   * - R06
     - c95b454
     - make signoff (SIGNOFF FAIL, 23 of 28 checks pass)
     - -1.4 (after ECO)
     - -1.4
     - -3.6 (FF)
     - 0
     - 0 (R06b; R06 had 20,495 DRC markers from the ECO)
     - 12,253, 58.8% of the core with the macros
     - 12,916 in the final netlist
     - r06_signoff/README.rst
   * - R07
     - 58a1c23 (frozen)
     - make signoff (SIGNOFF FAIL, 24 checks pass; every miss but the clock-pin slew passes)
     - +19.5 (after ECO)
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 12,142, 58.4% of the core with the macros
     - 10,715 in the final netlist
     - r07_closure/README.rst
   * - R08
     - 58a1c23 (frozen)
     - make signoff (SIGNOFF FAIL, 23 checks pass; the final netlist is not the design, restitch fault)
     - +28.8
     - 0
     - -7.0 (FF, one scan link)
     - 0
     - 0
     - 11,736
     - 4,479 in the final netlist
     - r08_closure/README.rst
   * - R09
     - 58a1c23 (frozen)
     - make signoff (SIGNOFF PASS, 29 checks pass), then make views and the release run; release 1.0
     - +30.1 (after ECO)
     - 0
     - +2.3 (FF, after the ECO's RVT step)
     - 0
     - 0
     - 11,736
     - 4,479 in the final netlist
     - r09_release/README.rst
   * - R10
     - 58a1c23 (frozen), release 1.0 (82b8709) rebuilt
     - make route from a clean clone, v1.0's ECO and finish, signoff run --only timing
     - +30.1 (after ECO)
     - 0
     - +2.3 (FF, func and shift; -7.5 before the ECO, 45 RVT swaps as in R09)
     - 0
     - 0 (router)
     - not measured
     - 4,479 in the final netlist
     - r10_hold_study/README.rst
   * - R10 ECO trial
     - 58a1c23 (frozen), R10's routed database, ECO of 5066161
     - incremental ECO at an 8 ps hold margin, signoff run --only frozen,timing
     - +30.1
     - 0
     - +8.0 (FF, func and shift; 238 RVT swaps, 1 SLVT to LVT, 1 hold buffer)
     -
     - 0 (router, 2 nets)
     - not measured
     - 4,479 and 1 ECO buffer
     - r10_hold_study/README.rst
   * - R11
     - 58a1c23 (frozen), release 1.1 flow at bbd64b3
     - make signoff from a clean clone (SIGNOFF FAIL, 19 checks pass; spare registers unclocked and the netlist
       illegal, fixed in 24091ae)
     - +15.4 (after ECO; shift +59.3)
     - 0
     - +8.0 (FF, func and shift; +3.1 before the ECO, 60 RVT swaps)
     - 0
     - 0
     - 12,075 with 224 of spare cells
     - 6,160 in the final netlist
     - r11_release/README.rst
   * - R11 ECO trial
     - R11's routed database, ECO setup margin 35 ps
     - ECO stage only, on a copy
     - +19.4 (3 endpoints short of 35)
     - 0
     - +8.0 (FF)
     -
     - not routed (swaps only)
     - not measured
     - 6,160
     - r11_release/README.rst
   * - R11b
     - 58a1c23 (frozen), 24091ae, R11's build through global placement
     - clock tree and global route, then signoff run --only equiv,rtl,structure,crossings,gatesim on the global-route
       database (all pass)
     - -19.9 (global route, platform wire figures; +20.0 before the hold repairs)
     - -122.1
     - +10.0 (global route)
     - 0
     -
     - not measured
     - 5,949 (5,530 at the tree, 134 and 285 at global route)
     - r11_release/README.rst
   * - R12
     - 1e0b424 (AHB slave mend of c409fe6), sign-off at 7b71392
     - make signoff from a clean clone (SIGNOFF FAIL, 28 checks pass; crossings on the mend's use of a first stage,
       ir 3.01% on the documented pad landing)
     - +16.4 (after ECO; shift +47.8)
     - 0
     - +8.0 (FF, func and shift; +2.5 before the ECO, 219 RVT swaps)
     - 0
     - 0
     - 11,981 with spare cells
     - 5,833 in the final netlist
     - r12_fabric_reset/README.rst
   * - R12 grid trial
     - R12's final database, M8 and M9 straps 3.2 um wide
     - signoff run --only power,ir on a copy (VDD 2.73%, VSS 1.70%)
     -
     -
     -
     -
     -
     - 11,981
     - 5,833
     - r12_fabric_reset/README.rst
   * - R13
     - 88d01c5 (second AHB mend of a8e333d, grid macro halo 1 um)
     - make signoff from a clean clone (SIGNOFF FAIL, 27 checks pass; ir only on its pending row, electrical on one
       net's slew at FF, 330.4 ps)
     - +26.5 (shift +39.7)
     - 0
     - +8.0 (FF, func and shift; +1.1 before the ECO, 69 swaps)
     - 0
     - 0
     - 12,088 with spare cells
     - 7,083 in the final netlist
     - r13_rail_feed/README.rst
   * - R13b
     - R13's build at c015325 (ECO slew buffers)
     - ECO and finish again, then sign-off (SIGNOFF FAIL, 28 checks pass; routing and drc on corner spacing at the
       buffers' routes)
     - +26.5 (shift +45.4)
     - 0
     - +8.0 (FF)
     - 0
     - 6 corner-spacing violations, 1 DRC marker
     - 12,089
     - 7,083
     - r13_rail_feed/README.rst
   * - R13c
     - R13's build at aa2c48e (ECO slew step by Vt swaps)
     - ECO and finish again, then sign-off (SIGNOFF PASS, 30 checks pass; own checks 9 of 9)
     - +26.5 (shift +39.7)
     - 0
     - +8.0 (FF, func and shift; 165 swaps)
     - 0
     - 0
     - 12,088
     - 7,083
     - r13_rail_feed/README.rst
