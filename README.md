# Oban-RCD

Oban-RCD is the regex confirmation dispatcher of one 200 Gb/s match cluster of a DPI accelerator. It takes one
prefilter hit and one 256-bit payload beat per cycle from the west, coalesces the hits in a 4-way, 256-set window,
keeps the payload in a 16 KB replay ring, and sends each surviving span, byte-aligned, to one of eight confirmation
engines to the east. Verdicts come back out of order and matches leave as 64-bit reports. A 32-bit AHB-Lite port on
the fabric clock sets limits and enables and reads counters. It is one flat block, `oban_rcd`, in ASAP7 at 900 MHz
(SS, 0.63 V, 100 C), with ten SRAM macros on a memory release without the 256x64 SRAM.

![Routed layout (run R09)](runs/oban_rcd_routed.png)

The picture is the routed block of run R09: window macros west, ring macros in the middle, queue, scheduler and
tracker east, signal wiring over the units' colours.

## Status

**Release 1.0: the block is signed off.** Run R09 (`SIGNOFF_RECORD=1 make signoff` at 8 threads from a clean
checkout with an empty build folder, on the frozen RTL of 58a1c23) gives `SIGNOFF PASS oban_rcd: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record`. The run started at commit 4cfee53. After detailed route it
was stopped and started again in the same folder at 9afc32a, which adds the ECO's RVT step and empties
`signoff/pending`; no stage input through route differs between the two, and the make kept those stages by their
stamps. `signoff/pending` is empty. On the same build, `make views` with its check (PASS, every item) ran at 27d3480
and again at 85ec197 (whose manifest names its commit), `make views-check-faults` (both bad copies fail) at 27d3480,
and `make signoff-release` at 27d3480 gives `SIGNOFF PASS oban_rcd: 30 passed; not applicable: frozen, antenna,
rebuilt, levels`. Those two commits change only the view, port-clock and manifest scripts, which no stage reads
(runs/r09_release). `make signoff` again at ccd4631 on the same build (every stage kept by its stamp) gives `SIGNOFF
PASS oban_rcd: 30 passed` and all nine own checks pass, port clock among them.

**Current design: signed off (run R13c), not released.** Since release 1.0 the block has gained spare cells, an ECO
stage that routes only the nets it changes and stops on negative slack or a slew over the limit, stronger macro
clock gates, a mend of the AHB slave (which started an access that no master made after a fabric reset seen on two
edges only), and a grid whose M5 straps reach the rail of the last row at each macro edge. Sign-off's IR check feeds
the block on the documented pad landing (28 VDD and 21 VSS pads). Run R13 (runs/r13_rail_feed) built the block from
a clean clone of 88d01c5 with an empty build folder, not stopped, and failed sign-off on one wide net's slew at FF
(330.4 ps against 320 ps) and on the IR pending row, which had nothing left under it. In the same checkout, moved to
aa2c48e, `SIGNOFF_RECORD=1 make signoff` kept every stage through detailed route by its stamps, ran the ECO stage
again (the net's driver to SLVT and its 95 loads to RVT, no wire changed) and the finish stage, and gives `SIGNOFF
PASS oban_rcd: 30 passed; not applicable: antenna, rebuilt, levels, record`, with all nine own checks passing (R13c).
The commits between 88d01c5 and aa2c48e change only the ECO scripts, the floorplan check, `signoff/pending` and
documents; after it, 0443a1c changes one log line of the ECO stage and later commits change documents only.
`signoff/pending` is empty. An intermediate try with slew buffers (R13b, c015325) failed routing and DRC on corner
spacing at the buffers' routes. Release 1.0 stays as tagged (v1.0 at 82b8709). Release 1.1 has no `make
signoff-release` verdict or tag. The table gives R13c's figures and release 1.0's (R09).

| target (specification) | R13c at aa2c48e (SIGNOFF PASS) | R09 (release 1.0) |
| --- | --- | --- |
| core clock 900 MHz at SS, setup and hold in both modes at every corner, routed, 5% OCV | setup +26.5 ps func SS, +39.7 ps shift SS; hold +8.0 ps at FF, +15.8 ps TT, +29.7 ps SS | setup +30.1 ps func, +52.3 ps shift; hold +2.3 ps FF, +12.7 ps TT, +19.6 ps SS |
| fabric clock 500 MHz | passes at every corner | passes at every corner |
| hit acceptance 100% | 100% (bench `test=workload`) | 100% |
| payload beat acceptance 100% | 100% (bench `test=workload`) | 100% |
| ring reads per hit (sustained workload) | 0.477 (0.239 bank 0, 0.238 bank 1) | 0.477 |
| first dispatch beat at most 12 cycles after an uncontended hit | 11 cycles (bench `test=latency`, `make latency`) | 11 cycles |
| size, planned 75,000 cells (sign-off's bar 112,500) | 75,978 cells at synthesis, 88,003 placed with 1,750 spare cells, taps, fill and buffers | 76,330; 84,428 |
| die 35,200 to 35,300 um2, twice as wide as tall | 265.68 x 132.84 um (35,293 um2), core 263.52 x 130.68 um | the same |
| SLVT at most 32% of cells | passes (own Vt mix check) | 11.8% |
| port-register skew within 5% of the period | 39.9 ps (limit 55.6 ps) | 40.8 ps |
| clock-pin slew at most 60 ps | 29.4 ps | 30.3 ps at TT |
| slew at most 320 ps (kit) | passes (315.2 ps worst on the ECO's extraction, `net13007`) | passes |
| static IR drop 3% per rail, on the documented pad landing | VDD 2.33%, VSS 2.17%, 78.0 mW at TT | VDD 1.96%, VSS 1.71% on twice the pads |
| final netlist equal to the synthesized netlist and the RTL | equal | equal |
| reset crossings through two-stage synchronizers | passes | passes |
| routing, DRC, LVS, antennas | clean (the kit has no antenna rules) | clean |
| gate-level simulation from four starts, both netlists | all twelve tests pass | all twelve pass |
| no 256x64 reference in any flow input or netlist | passes | passes |
| coverage 90% of lines and branches | 99.8% of lines, 99.7% of branches | 877 of 877 lines, 325 of 325 branches |

### Closed

- Full RTL, one module per file, with the macros, clock gates and synchronizers behind wrappers. RTL freeze at
  58a1c23, floorplan frozen at 484 rows (`OBAN_CORE_ROWS`).
- The top-level bench (twelve runs) passes on the RTL and on both netlists from four starts, and catches 30 of 30
  mutants and 20 of 20 in control logic; coverage is full and runs in CI.
- Both Murphi models pass (`make model`, outside CI). Every unit bench and the four-state reset run pass.
- Sign-off: SIGNOFF PASS in run R09 (release 1.0) and in run R13c (current design), with nothing pending. Its faults check shows each own check failing on a
  planted fault (256x64 abstract in a flow input, two more window stages, a cut scan link, an unreset intake
  counter, the restitch's old end-pin rule).
- Clock-pin slew: the leaf clock nets are cut by span and load after the tree (`scripts/clock_split.tcl`); 30.3 ps
  at TT (129.2 ps on 89 pins in R07, 78.1 ps on 42 in R06).
- Hold buffers: the scan chains are put in order by clock leaf after the tree; 4,479 hold buffers in the final
  netlist against 10,715 in R07.
- Hold at FF: the ECO's RVT step swaps the launch register and the LVT cells of a hold path that is still short to
  their RVT twins, with no wire changed; -7.5 ps before it, +2.3 ps after it in R09 (45 swaps).
- A second clean run of release 1.0 (fresh clone of 82b8709, empty build folder, `make signoff` at 8 threads) gave
  `SIGNOFF PASS oban_rcd: 30 passed` and 9 of 9 own checks, with every figure equal to R09's, in 3 h 31 min. Run
  R10 rebuilt the same commit through route here and matched R09's timing (runs/r10_hold_study).
- The ECO's hold-buffer round routes only its own nets, every other wire held (`flow/eco_route.tcl`). Sign-off's
  `[frozen]` check now measures the ECO against the routed database it starts from; on the trial copy it added 1
  cell, moved none and rerouted 2 nets.
- The own checks on R09's build: scan shift through all 16 chains of the final netlist, four-state reset, Vt mix,
  floorplan, port clock, release check and latency bound, all nine passing in `make signoff` at ccd4631 (see Open
  for the first attempt).
- `make views` on R09's database writes the hand-off views, and `make views-check` passes every item (LEF size and
  pins, supply pins, Liberty arcs at both corners, a one-instance wrapper within -25 to +5 ps of the block);
  `make views-check-faults` shows it failing on both bad copies.

- AHB slave after a two-edge fabric reset: the early flags take the release from a first stage of their own, and
  the bench's fabric reset run and the second four-state run fail before the mend and pass after it. Sign-off's
  crossings check passes on R13's layout.
- The ECO stage stops on negative setup or hold slack, and on a slew over 320 ps, on its own figures and on the
  wires extracted after it (seen failing on copies of R12's and R13's routed databases).
- Static IR drop on the documented pad landing: R12's 3.01% on VDD came from the last row's rail under ring macro 0,
  which no strap reached for 43 um. The macro grids keep 1 um clear above and below a macro, the floorplan check
  holds every rail's strap vias to 12 um apart (it fails on R12's database), and R13 reads 2.33% on VDD and 2.17% on
  VSS. `signoff/pending` is empty. `runs/r12_fabric_reset/widen_straps.tcl`, a metal trial on R12's routed database
  (commit 1e0b424's build), stays with that record and is not part of the flow.

### Open

- Release 1.0's FF hold margin is thin: +2.3 ps on the scan link `u_replay.write_data_b0[29]` to
  `u_scheduler.g_entry[5].span_q[9]/SI`, and hold inside a block can read 4 to 6 ps worse in the top's flat timing.
  The cause is the global-route estimate, which overrates short data wires (runs/r10_hold_study). Release 1.1
  repairs hold at global route once more on corrected wire figures and lets the ECO buffer what is left with an
  8 ps margin; on a copy of R10's routed block the ECO alone gave +8.0 ps at sign-off with setup unchanged.
- In R09 `make flow-port-clock` failed without a result at 9afc32a. The RVT libraries added a second SIMPLE RVT FF
  view of the kit to its glob, and it stopped. Fixed in 27d3480; it passes on the same build there and at ccd4631.
- Slew at FF on `net13007` (95 loads from one BUFx10 just under ring macro 0): the ECO's Vt swaps take it from
  330.4 to 315.2 ps against 320 ps, a thin margin that holds only because the stage's extraction equals sign-off's
  on this net. The net would better be split before detailed routing. The ECO's buffer path remains for loads still
  within 2 ps of the limit, and its incremental routes broke corner spacing against held wires in R13b, which the
  router does not report.
- Setup at SS is +26.5 ps in R13 against release 1.0's +30.1 ps. The worst path in R09, R11, R12 and R13 is a
  span-gate enable path (`u_window.span_desc` to a `u_scheduler.g_entry[N].u_span_gate.u_icg/ENA`); in R12 it is
  bound by a NAND2x2 driving 15.4 fF into ENA. The hold repair inserts more buffers with each run (7,083 in R13's final netlist,
  5,833 in R12's, 4,479 in R09's); the cause was not found (runs/r11_release, runs/r13_rail_feed).
- The mended slave can still give one cycle of low `ahb_hreadyout` with no transfer if the bus loops the slave's
  own `ahb_hreadyout` back as `ahb_hready` from power-up, with no default slave or reset multiplexer in between
  and the flop powering up low. The interface's bus holds HREADY high in reset, which the benches model.
- Release 1.1 (spares, incremental ECO, hold margin, macro clock gates) has no `make signoff-release` verdict or
  tag. On R13c's database `make views` at aa2c48e wrote the hand-off views and passed its check (PASS, every item). On R13b's database (same placement and routing,
  without the swaps), `make views-check-faults` saw all three bad copies fail and `make flow-macro-clock` reported
  the 18 macro clock pins at 81.0 to 83.9 ps at SS (53 to 55 ps at TT).
- The fast timing model's output transition tables are those of the late path (flow/views.tcl lowers only the
  clock-to-output tables).
- One added pipeline stage between hit and dispatch stays within the latency bound (11 of 12 cycles), so the
  latency fault plants two.
- The interface gives a hit the window entries and the epoch as they stand after the beats accepted up to and
  including the edge at which it is taken, but the top-level bench's reference model accepts either epoch for a hit
  within a few cycles of a tick. The bench would therefore not show the window model's tick counterexample (the tick
  reaching the registered read data). The re-enable clear counterexample cannot be seen at the ports, because AHB
  accesses are far apart. The bench runs both cases, and the window unit bench checks the copies directly.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design
off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys (with its built-in slang reader), Verilator 5,
Icarus Verilog, KLayout, ImageMagick's `convert` for the committed pictures, and Rumur for the protocol models
(`apt-get install rumur`, outside CI).

## Use

| command | what it does |
| --- | --- |
| `make test` | the CI suite: function with mutants, the flow through global placement with its checks, the early sign-off check on the placed database and the release check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make unit` | the unit benches |
| `make xprop` | the four-state reset simulation in Icarus |
| `make model` | both Murphi models (about five minutes) |
| `make scan` | scan shift simulation through every chain of the placed netlist (about five minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages to GDS; each reruns only when its inputs' content changes |
| `make flow-ci` | the flow through global placement and its checks |
| `make signoff` | the block from a clean checkout to GDS, then `signoff run` with every check and the project's own checks (about three hours at 8 threads, two of them in detailed route); `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, and `OBAN_ECO_HOLD_CHAIN` sets the ECO's hold-buffer passes (4 by default, 0 for none) |
| `make signoff-release` | `signoff run --release` on the same build, after `make signoff`: nothing may be open |
| `make flow-image-routed`, `make flow-spares-image`, `make flow-congestion` | the routed picture, the spare-cell map (fails when the database has no spare cell) and the global-route congestion map |
| `make flow-macro-clock` | the slew at every macro clock pin and at its gate's output, at SS and TT, on the final database with its extracted parasitics (a report) |
| `make flow-clock-slew` | the register clock-pin slew at TT on the clock tree and global-route databases, with estimated wires (a report for judging a tree before routing, not a check) |
| `make views` | the hand-off views of the routed block in `build/handoff/` (GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF, both SDC files), the commit and their SHA-256 in `MANIFEST.txt`, then `make views-check` |
| `make views-check`, `make views-check-faults` | the own check of the views, against release 1.0's pins and size too, and the same check on three bad copies, which it must fail; the first call builds release 1.0's abstract from tag v1.0 through global placement (about 10 minutes) |

`build/` is a scratch folder; link it to a cache folder if you like. CI starts from an empty one.

## Layout

| folder | contents |
| --- | --- |
| `rtl/` | the design |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the top-level bench and its reference model |
| `tests/` | unit benches, the four-state run, shared test scripts |
| `model/` | Murphi models of the ring lock and the window pipeline |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings and hooks: floorplan, pins, macros, power grid, repair, clock tree, ECO, views |
| `scripts/` | platform copy, scan swap and stitch, layout and release checks, test runner |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | run table and records |

## Runs

runs/runs.rst has one row for each run that decided something, and a record of each beside it. Run R13
(runs/r13_rail_feed) holds the rail feed mend and the ECO's slew step. Run R10
(runs/r10_hold_study) rebuilt release 1.0 and holds the hold study, the macro clock slews before their fix and the
first trial of the incremental ECO. Run R09
(runs/r09_release) is the signed-off run of release 1.0: the table of R08 to R09 by class, the ECO's RVT step and
its trial on R08's database, and the release steps. Run R08 (runs/r08_closure) has the clock-pin slew trials and the
restitch fault; run R07 (runs/r07_closure) the feed-model and scan-order trials.

From a clean clone of adec3e3 with an empty HOME, at the lowest priority beside run R13's flow at 8 threads, `.ci/run`
passed in 13 minutes (767 s; 5 of 5 steps: function 694 s beside flow through global placement 685 s, early 72 s,
restitch 2 s, release 4 s).

From a clean clone of ee99f23 with an empty HOME and nothing else running, `.ci/run` passed in 13 minutes (804 s; 5 of
5 steps: function 713 s beside flow through global placement 716 s, early 78 s, restitch 3 s, release 4 s).

`.ci/run` runs the function step beside the flow steps since 8eb7051. From a clean clone of 8eb7051 with an empty
HOME, at the lowest priority beside run R11's flow at 8 threads, it passed in 15 minutes (914 s; 5 of 5 steps: function
768 s beside flow through global placement 808 s, early 95 s, restitch 3 s, release 5 s). From a clean clone of
878a570 at normal priority, beside a global-route trial at 6 threads, it passed in 16 minutes (961 s; function 844 s
beside flow 868 s, early 83 s, restitch 3 s, release 4 s). With the steps in a row it
had taken 31 minutes at 4ed2ebe (function 873 s, flow 854 s, early 99 s, restitch 4 s, release 5 s), over the
25-minute aim. The place stage gained the spare cells and macro clock gates since 54dce1e, which may account for
the flow step's rise (750 to 854 s); neither that nor the function step's rise (672 to 873 s, with no change to the
RTL or bench) was measured by stage.

Earlier, `.ci/run` passed from a clean clone of 54dce1e with an empty HOME in 25 minutes (5 of 5 steps: function 672 s, flow
through global placement 750 s, early 89 s, restitch 4 s, release 5 s), with nothing else running; from 9afc32a it
also passed in 25 minutes beside R09's detailed route. The later stage targets, `make signoff`, `make views`, `make
views-check-faults`, `make signoff-release` and the pictures ran in the checkout of run R09. `make latency` reads
the last sign-off run's report, so it runs only after `make signoff`.

From a fresh clone of ccd4631 with no HOME, at 4 threads beside a sign-off run, each passed: `make unit` (85 s),
`make xprop` (2 s), `make bench` (359 s), `make model` (326 s), `make place` (997 s), `make scan` (274 s), `make
early` (86 s), `make release-check` (4 s) and `make flow-ci` (101 s).
