R05: first full pass to GDS
===========================

Flow commit c4aacb1 (RTL unchanged since c95b454), 8 threads. ``make final`` ran from the clock tree to GDS in
108 minutes after the clock tree stage (25 minutes).

Results
-------

=========================================  ==========================================
Item                                       Figure (source)
=========================================  ==========================================
Global route overflow                      0 on M2 to M7 (5_1_grt log), 733,185 um
Detailed route violations                  0 after the last iteration (5_2_route log)
Antenna violations                         0 nets, 0 pins (5_2_route log)
core_clk setup, func, SS, flow SPEF        WNS -17.5 ps, TNS -25.3 ps, 5 endpoints
fab_clk setup, func, SS                    +703.6 ps
Hold after tree repair (both corners)      +9.7 ps against a 10 ps repair margin
Hold buffers inserted after the tree       5,397
Port-register skew, SS, after the tree     east 39.3, west 22.9, north (fab_clk) 12.9 ps
core_clk insertion, SS, after the tree     387 to 466 ps, mean 428.6 ps
=========================================  ==========================================

Every failing endpoint is the enable of a scheduler entry's span clock gate
(``u_scheduler.g_entry[*].u_span_gate``), reached from ``u_window.span_desc`` through the widen and allocate
logic. The tree places these gates about 125 ps ahead of the registers they gate, so the enable loses that much
against the ideal-clock placement (-2.8 ps).

The first tree run timed ``scan_en`` at the functional period. With the tree's mean arrival added to its 550 ps
input delay it read -190 ps and took most of the repair effort. Both sign-off modes hold ``scan_en`` by case
analysis, so the flow now gives it the shift budget after the tree (``flow/cts_post.tcl``).

Not run or unfinished
---------------------

The full ``signoff run`` on this database was started but had not finished when the session ended, so no
sign-off verdict, corner timing, DRC, LVS or IR figure exists for it yet. The scan shift simulation, four-state
simulation, Vt mix, floorplan and release checks of ``make signoff`` were not run on the final database.
