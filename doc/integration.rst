Oban-RCD integration notes
==========================

Oban-RCD (``oban_rcd``) is one flat hard block in each of the four match clusters, with the prefilter to its west
and the eight confirmation engines to its east. It runs on ``core_clk`` (900 MHz) and serves an AHB-Lite port on
``fab_clk`` (500 MHz). These notes give what chip integration needs to place it and connect it. The behaviour at the
ports is in "Oban-RCD interface", and the plan and its margins in "Oban-RCD specification".

Hand-off views
--------------

``make views`` builds the views from the flow's routed database (``6_final``) into ``build/handoff/``, lists them
with their SHA-256 in ``MANIFEST.txt`` there, and then checks them (``make views-check``, below). It fails when a view
is missing or empty. ``MANIFEST.txt`` opens with the commit of the checkout. The figures below come from ``make
views`` on the final database of run R09, the signed-off run of release 1.0 (views written at commit 85ec197). The
SPEF holds the flow's one extraction corner, and ASAP7 has one set of RC rules, so the fast model is timed on the
same wire parasitics as the slow one.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - view
     - contents and source
     - figures
   * - GDS (``oban_rcd.gds``)
     - the flow's final GDS, copied. ``fakeregfile_128x64`` and ``fakeram7_256x256`` are empty references in it,
       because the kit has no layout of them, and the memory release fills them at chip assembly.
     - die 265.68 x 132.84 um, 120 MB
   * - abstract LEF (``oban_rcd.lef``)
     - written from the final database by OpenROAD's ``write_abstract_lef -bloat_occupied_layers``. It holds the
       outline, the signal pins on their edges and layers, ``VDD`` and ``VSS`` pins on the M8 and M9 straps, and an
       obstruction over the block's shapes on every layer from M1 to M9 and on the threshold-voltage implant layers.
     - ``SIZE 265.68 BY 132.84``, 838 signal pins and ``VDD``, ``VSS``
   * - Liberty (``oban_rcd_slow.lib``, ``oban_rcd_fast.lib``)
     - timing models at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF), written by OpenROAD's
       ``write_timing_model`` in flow/views.tcl, as described below
     - clock tree path, slow: ``core_clk`` 302 to 403 ps, ``fab_clk`` 95 to 120 ps; fast: 186 to 264 ps and 67
       to 85 ps (rising edge, without derates)
   * - netlist (``oban_rcd.v``)
     - the flow's final Verilog netlist with the scan chains stitched, copied
     - 84,428 cells and the ten macros
   * - SPEF (``oban_rcd.spef``)
     - the parasitics that the flow's finish stage extracted with OpenRCX, copied
     - none
   * - SDC (``oban_rcd_func.sdc``, ``oban_rcd_shift.sdc``)
     - the block's constraints for the ``func`` and ``shift`` modes, copied from constraints/, with the port budgets
       below
     - none

Each timing model is written in an openroad session of its own, which loads only that corner's Liberty: the ASAP7
LVT, SLVT and RVT libraries at SS or at FF (the flow's ECO puts a few cells on RVT), and the typical views of the
two macros. With both corners loaded in one
session, the fast model would get the slow corner's clock-to-output delays. The session reads the final database,
its SPEF and the ``func`` constraints with propagated clocks.

The ``set_driving_cell`` line is removed from the ``func`` constraints as they are read, because
``write_timing_model`` keeps a port's driving cell. The delay of the buffer on each clock port would otherwise be
counted into every arc. The tool sets the port delays and derates of the constraints aside, so the model holds the
block alone, and the top level applies its own derates. It gives setup and hold of each input against its clock,
clock to output tables over the output load, and the insertion delay of each clock (``min_clock_tree_path`` and
``max_clock_tree_path``). ``scan_en`` and ``test_mode`` are held low in ``func`` and have no arcs, nor has the
unread ``ahb_htrans[0]``. ``VDD`` and ``VSS`` appear in the model as input pins without arcs.

``write_timing_model`` takes every clock-to-output table from the late arrival at the port, which in the fast
view would read hold at the top level too well. The fast session therefore lowers each clock-to-output table by
its port's late less early arrival, measured in the same session without derates (852 tables, lowered by 3.4 to
16.2 ps in R09), and it reads the constraints without their ``set_load`` lines too: with the port load in place the
fast model still read output hold 4.6 to 7.0 ps better than the block, and without it 0.1 to 3.4 ps worse (R07's
database). The slow session keeps the load,
with which its model reads output setup 6.2 to 10.3 ps worse than the block, against 5.2 to 8.7 ps better without
it. The step stops and deletes the Liberty if any port's arc, arrival or table can't be read. The output
transition tables stay those of the late path.

Every port arc of the timing model starts or ends at a port register, so no arc rests on the macros' typical-only
views.

The check of the views (``scripts/check_views.tcl``) compares the LEF's size with the die, puts every pin on the
edge and layer that flow/pins.tcl gives it and the supply pins on M8 and M9, loads both Liberty files and finds an
arc for every signal port, and times a one-instance wrapper on the LEF and each Liberty under the ``func``
constraints against the block's own netlist and SPEF at the same corner, without OCV derates. The model may read a
port up to 25 ps worse than the block, because it lumps an output's wire onto its driver, and at most 5 ps better,
because a better reading can hide a miss at the top. On R09's views every item passes. The model less the block,
without derates: slow setup at the inputs -2.1 to +3.3 ps and at the outputs -10.7 to -6.6 ps; fast hold at the
inputs -2.7 to -0.6 ps and at the outputs -3.2 to +0.1 ps. The LEF is 265.68 x 132.84 um, its 838 signal pins are
on their edges and layers, and ``VDD`` and ``VSS`` lie on M8 and M9. The wrapper's own slacks count the clock from
the block's clock pin, without the balance at the neighbours' port registers that the budgets assume, so only the
differences above are judged. ``make views-check-faults`` shows the check failing on a fast view with the slow
delays (13 FAIL lines) and on a LEF with ``hit_valid`` moved to the east edge.

Port budgets
------------

Every port has a register next to its pin. The budgets count from the mean arrival of the block's clock at its port
registers, which the clock tree balances on each edge. An input must arrive at the pin within its budget after the
clock edge and must not change before the edge (minimum delay 0). An output is valid at the pin by the period less
its budget, and the neighbour has the budget for its wire and setup.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - ports
     - edge
     - clock
     - budget
     - meaning
   * - ``hit_valid``, ``hit_data``, ``pay_valid``, ``pay_data``
     - west
     - ``core_clk``
     - 450 ps
     - prefilter's data at the pin by 450 ps
   * - ``hit_ready``, ``pay_ready``
     - west
     - ``core_clk``
     - 450 ps
     - valid at the pin by 661 ps
   * - ``dsp_*``
     - east
     - ``core_clk``
     - 550 ps
     - valid at the pin by 561 ps
   * - ``crd_return``, ``vrd_*``
     - east
     - ``core_clk``
     - 550 ps
     - engines' data at the pin by 550 ps
   * - ``rpt_valid``, ``rpt_data``
     - east
     - ``core_clk``
     - 600 ps
     - valid at the pin by 511 ps
   * - ``rpt_ready``
     - east
     - ``core_clk``
     - 600 ps
     - at the pin by 600 ps
   * - ``ahb_*``
     - north
     - ``fab_clk``
     - 900 ps
     - inputs at the pin by 900 ps, outputs valid by 1,100 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - north
     - both
     - 4.0 ns
     - in and out in ``shift`` (10 ns period), 550 ps in ``func``

Drivers are taken as BUFx4_ASAP7_75t_L and loads as 5 fF. A neighbour that drives a pin harder or loads it more must
say so, because the block was timed with these. The reset inputs are bounded as crossings and have no budget.

Clocks and resets
-----------------

Both clocks enter at the middle of the north edge. They are asynchronous to each other and need no phase relation.
No port is on a divided clock. The clock insertion delay to the port registers is in the Liberty model, and the
cluster's clock tree should reach the prefilter's and engines' port registers at the same time, because the budgets
above count from that arrival.

``core_rst_n`` is the cluster's core reset. The prefilter, the engines and this block's core domain must be reset
together, because the engines and the prefilter hold spans, credits, tags and ring offsets that are only valid with
this block's state. After the reset the engines hold their credit count at the value of ``ENGINE_CREDIT`` (4), with
no span and no verdict owed. ``fab_rst_n`` resets the AHB-Lite side alone and may be asserted on its own at any time.

A core reset alone holds ``hit_ready``, ``pay_ready``, ``dsp_valid`` and ``rpt_valid`` low from the first
``core_clk`` edge after ``core_rst_n`` falls until the core domain has left reset, ignores verdicts and credit
returns meanwhile, and ends every AHB access that needs the core domain with ERROR. A fabric reset alone holds
``ahb_hreadyout`` high and ``ahb_hresp`` low from the first ``fab_clk`` edge after ``fab_rst_n`` falls, and the core
side's ports carry on. The details are in "Oban-RCD interface", section Resets.

Both resets are active low, asserted asynchronously and released inside the block after two edges of their clock.
A reset must be held low for at least one period of its clock. The clock may stop while the reset is held low and
must run when the reset is released. In ``test_mode`` the resets pass straight through, so the tester controls them
directly.

Interface rules
---------------

The block relies on its neighbours for the rules below. A broken rule is not always detected, so the neighbours must
keep every one.

Prefilter:

* The n-th payload beat after the core reset is ring beat n mod 512, and a hit's offset is a byte address in that
  ring.
* A hit is offered no earlier than the cycle in which the beat that holds its last byte is taken.
* A hit's first byte is at most 192 beats (6 KB) old when the hit is first offered. A hit that waits then stays
  legal, because the block holds payload for it.
* An offered hit or beat is held unchanged until it is taken.
* Every hit of one rule carries the same rule group.

Engines:

* An engine takes every ``dsp_*`` beat addressed to it, one per cycle, with no back-pressure. Each credit stands for
  room for one whole span of up to 256 bytes (8 beats).
* A credit is returned on ``crd_return`` only after the span's last beat, at the earliest in the next cycle.
* An engine returns one verdict for each span, on its tag, at the earliest in the cycle after the span's last beat.

Report sink:

* It may hold ``rpt_ready`` low as long as it needs, but a held report keeps its tag and ring lock, and payload stops
  once the locks reach the write pointer.
* A match can be reported more than once, because a merged span can contain a range already reported.

AHB-Lite master:

* Only word accesses at word-aligned register addresses are served. Any other access ends with ERROR.
* ``ahb_htrans`` is IDLE while ``fab_rst_n`` is low, as AHB-Lite requires of a master in reset.
* An access during a core reset ends with ERROR and has no effect.

IR drop
-------

The block's supply pins are the M8 and M9 straps, each net every 10.8 um on both layers. We assume that the cluster
grid lands on them through pads above M9: one rail's pads 40 um apart in x and y, the other rail's offset by half a
pitch in both directions, each pad 10 um square and joined to the M9 strap of its net under it over its whole
length. Sign-off feeds each rail in that way (``scripts/power_sources.tcl``), at the typical corner's 0.7 V.

On that landing (28 VDD and 21 VSS pads on this die) the block's own static drop in run R13 is 2.33% on VDD
(16.3 mV, at the window regfile ``u_window.u_ram_w3_lo``) and 2.17% on VSS (15.2 mV, at ``u_window.u_ram_w2_hi``),
with 78.0 mW of workload power at TT. The block therefore takes 2.4% of the 3% budget, and the cluster and chip grids
must keep their drops to the 0.6% left.

The macro power in that figure is 49.1 mW (R13). Sign-off adds the specification's 3 mW per ``fakeregfile_128x64`` and
6 mW per ``fakeram7_256x256`` (36 mW) to the 13.1 mW that the macros' Liberty charges at the workload's activity,
so the estimate is conservative.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - edge
     - ports
     - layers
     - pins
   * - west
     - ``hit_*``, ``pay_*``
     - M4, M6
     - 324
   * - east
     - ``dsp_*``, ``crd_return``, ``vrd_*``, ``rpt_*``
     - M4, M6
     - 390
   * - north
     - ``ahb_*`` above the east end, clocks, resets and scan in the middle
     - M5, M7
     - 124

Signals use M1 to M7, so the level above routes no signal over the block. The supply pins ``VDD`` and ``VSS`` lie on
the M8 and M9 mesh, where the cluster grid connects.

Scan
----

The block has 16 scan chains, stitched by location at placement and put in order by clock leaf once the clock tree
is built (``scripts/scan_restitch.tcl``), so that each chain keeps its flops and ports and the flops of one leaf
follow each other. No chain changes clock, and every stage inverts, because the scan flop has only an inverted
output. Shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` high, and every scan port has 4.0 ns of
the 10 ns period. In functional operation ``scan_en`` and
``test_mode`` must be held low. The lengths below are those of run R09's stitched netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - flops in each
   * - 0 to 14
     - ``core_clk``
     - ``scan_in[0:14]``, ``scan_out[0:14]``
     - 797 (chains 0, 1, 3, 5, 7, 9, 11, 13) or 798 (2, 4, 6, 8, 10, 12, 14)
   * - 15
     - ``fab_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 119

Macros and memory release
-------------------------

The block holds ten macros of the memory release without the 256x64 SRAM: eight ``fakeregfile_128x64`` in the
window zone (``u_window.u_ram_w0_lo`` to ``u_ram_w3_hi``) and two ``fakeram7_256x256`` in the middle
(``u_replay.u_ring_b0``, ``u_ring_b1``). The GDS holds them as empty references, which chip assembly fills from the
release. ``make release-check`` and the flow's release check find no reference to the 256x64 abstract in the
platform copy, the flow's inputs, any netlist or any database. Both macros have a typical timing view only, which
serves both corners with sign-off's 10% derate.

Spare cells
-----------

From release 1.1 the base layers hold 50 clusters of spare cells for metal-only fixes, 35 cells each, so that
every standard-cell point of the core lies within 20 um of a cluster centre. Each cluster has four ``INVx2``, two
``INVx4``, three ``NAND2x1``, one ``NAND2x2``, three ``NOR2x1``, one ``NOR2x2``, two each of ``AOI21x1``,
``OAI21x1``, ``AOI22x1``, ``OAI22x1`` and ``AO22x1`` (the 2:1 mux with an inverter on its select), one ``XOR2x1``,
one ``XNOR2x1``, two ``BUFx2``, two ``BUFx4f``, four ``DFFHQNx1`` and one ``TIELOx1``, all LVT. Every input but
a register's clock is on the cluster's tie cell ``spare_cNN_tie`` through the net ``spare_cNN_lo``, and every output
is open. The instances are named ``spare_cNN_KIND_N`` (for example
``spare_c07_nand_2``), and the cluster list with places is ``spare_cells.txt`` among the flow's reports.

.. list-table:: Clusters by zone, from the placed database of commit d112f5f
   :header-rows: 1

   * - zone (unit with the most cells within 12 um)
     - clusters
     - gates
     - registers on core_clk
     - registers on fab_clk
   * - west port register columns (within 15 um of the west edge)
     - 5
     - 150
     - 20
     - 0
   * - window
     - 13
     - 390
     - 52
     - 0
   * - intake
     - 1
     - 30
     - 4
     - 0
   * - ring (replay)
     - 8
     - 240
     - 32
     - 0
   * - aligner
     - 2
     - 60
     - 8
     - 0
   * - scheduler and queue
     - 9
     - 270
     - 36
     - 0
   * - tracker
     - 7
     - 210
     - 28
     - 0
   * - bridge and CSR
     - 5
     - 150
     - 16
     - 4
   * - all
     - 50
     - 1,500
     - 196
     - 4

Gate counts leave out the tie cells, one a cluster. The east port registers have no column of their own; the clusters at 252 um
(tracker and aligner) stand within 12 um of the east edge. A metal fix joins a spare's inputs to real nets by
cutting it from the tie net, and a spare register's clock pin is already on a leaf of the tree (all 200 on the
tree at the clock tree stage of commit 24091ae; in run R11, before that commit, they were left open).

Sign-off and open items
-----------------------

Release 1.0 is signed off: run R09 gives ``SIGNOFF PASS oban_rcd: 29 passed``, with ``signoff/pending`` empty.
The views above are those of R09's final database. Clock latency at the port registers, mean and spread, from
sign-off's port-skew items: ``core_clk`` 373.3 ps at SS with 40.8 ps of skew (TT 287.3 ps and 32.2 ps, FF
240.1 ps and 27.6 ps); ``fab_clk`` 132.8 ps with 8.1 ps (TT 101.3 ps and 6.0 ps, FF 83.8 ps and 5.1 ps). These
figures include sign-off's derates; the Liberty's clock tree paths above do not.

Items that the top level should know:

* Release 1.1 holds the block's worst FF hold at +6 ps or more beyond its 8 ps hold uncertainty, so that the 4 to
  6 ps that flat timing at the top can take from hold inside a block leaves it met. That is the block's share of
  flat hold; the top keeps its own margin for its clock skew to the block's pins. The release 1.1 figures come with
  its run; the figures below are release 1.0's.
* The worst hold slack inside the block is +2.3 ps at FF, on one scan link between two gated clock trees
  (``u_replay.write_data_b0[29]`` to ``u_scheduler.g_entry[5].span_q[9]``). It is met, but a top level that adds
  clock uncertainty at this block's clock pins beyond the block's own 8 ps of hold uncertainty should time the block
  from its netlist and SPEF, not from the Liberty model, which holds only the port paths.
* Output hold at FF has 17.8 ps of slack in the block (``dsp_data[117]``), against the 5 fF load and the 0 ps
  minimum delay of the budgets above.
* The fast model's output transition tables are those of the late path.
* The macros have typical views only, so every path through them is an estimate at SS and FF (sign-off's note),
  and their power is the specification's figure added to their Liberty's.
