# Oban-RCD

Oban-RCD is the regex confirmation dispatcher of one 200 Gb/s match cluster of a DPI accelerator. It takes one
prefilter hit and one 256-bit payload beat per cycle from the west, coalesces the hits in a 4-way, 256-set window,
keeps the payload in a 16 KB replay ring, and sends each surviving span, byte-aligned, to one of eight confirmation
engines to the east. Verdicts come back out of order and matches leave as 64-bit reports. A 32-bit AHB-Lite port on
the fabric clock sets limits and enables and reads counters. It is one flat block, `oban_rcd`, in ASAP7 at 900 MHz
(SS, 0.63 V, 100 C), with ten SRAM macros on a memory release without the 256x64 SRAM.

![Routed layout (run R08)](runs/oban_rcd_routed.png)

The picture is the routed block of run R08: window macros west, ring macros in the middle, queue, scheduler and
tracker east, signal wiring over the units' colours.

## Status

The design is **not signed off**, and release 1.0 has not been made. Run R08 (`SIGNOFF_RECORD=1 make signoff` from a
clean checkout of commit a3ff245 at 8 threads, on the frozen RTL of 58a1c23) gives `SIGNOFF FAIL oban_rcd (not
signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, slack`. The clock-pin slew, open since R06, passes
(31.4 ps at TT against 60). Five failures come from one fault of the flow: the scan restitch after the clock tree
gave the functional loads of two flops (`u_bridge.csr_addr[4]`, 40 pins, and `u_scheduler.group_count[0][103]`, 7
pins) to other flops, so the final netlist is not the design. Commit 267ed77 mends the restitch and makes it check
every chain flop's loads; that has not yet been through a full run. The sixth is hold at FF, -7.0 ps on one scan
link. Each is a row of `signoff/pending`. The project's own seven checks pass. Figures below come from run R08
(runs/r08_closure) unless another run is named; R07's figures stand for the IR drop and power, which R08 could not
measure.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 900 MHz at SS, setup and hold in both modes at every corner, routed, 5% OCV | setup +28.8 ps func SS, +47.5 ps shift SS; **hold -7.0 ps at FF on one scan link (open)** | R08 |
| fabric clock 500 MHz | passes at every corner | R08 |
| hit acceptance 100% | 100% | bench `test=workload` |
| payload beat acceptance 100% | 100% | bench `test=workload` |
| ring reads per hit (sustained workload) | 0.477 (0.239 bank 0, 0.238 bank 1) | bench `test=workload` |
| first dispatch beat at most 12 cycles after an uncontended hit | 11 cycles | bench `test=latency`, `make latency` |
| size, planned 75,000 cells (sign-off's bar 112,500) | 76,330 cells at synthesis, 84,425 in the final netlist with taps, fill and buffers | R08 |
| die 35,200 to 35,300 um2, twice as wide as tall | 265.68 x 132.84 um (35,293 um2), core 263.52 x 130.68 um | R08 |
| SLVT at most 32% of cells | 11.8% (9,951 of 84,425 cells) | R08 |
| port-register skew within 5% of the period | 40.8 ps core_clk, 8.0 ps fab_clk, at SS (limit 55.6 ps) | R08 |
| clock-pin slew at most 60 ps | 31.4 ps, no pin over | R08 |
| static IR drop 3% per rail | VDD 1.96%, VSS 1.71% in R07; **not measured in R08 (open)** | R07 |
| final netlist equal to the synthesized netlist and the RTL | **fails (open): restitch fault, mended in 267ed77** | R08 |
| routing, DRC, LVS, antennas | clean | R08 |
| gate-level simulation from four starts, both netlists | synthesized passes; **final fails (open), same cause** | R08 |
| no 256x64 reference in any flow input or netlist | passes | R08 |
| coverage 90% of lines and branches | 877 of 877 lines, 325 of 325 branches | CI |

### Closed

- Full RTL, one module per file, with the macros, clock gates and synchronizers behind wrappers. RTL freeze at
  58a1c23, floorplan frozen at 484 rows (`OBAN_CORE_ROWS`).
- The top-level bench (twelve runs) passes on the RTL and on the synthesized netlist from four starts, and catches 30
  of 30 mutants and 20 of 20 in control logic; coverage is full and runs in CI.
- Both Murphi models pass (`make model`, outside CI). Every unit bench and the four-state reset run pass.
- Clock-pin slew: the leaf clock nets are cut by span and load after the tree (`scripts/clock_split.tcl`); R08 has
  no register clock pin over 60 ps at TT (129.2 ps on 89 pins in R07, 78.1 ps on 42 in R06).
- Hold buffers: the scan chains are put in order by clock leaf after the tree; 4,479 hold buffers in R08's final
  netlist against 10,715 in R07's.
- Run R08 passes setup in both modes at every corner, hold at SS and TT, electrical rules, routing, DRC, crossings,
  port budgets and skew, clocks, the size and outline goals, and its own checks (scan shift through all 16 chains of
  the final netlist, four-state reset, Vt mix, floorplan, port clock, release check, latency bound). IR drop passed
  in R07 (1.96%).
- Sign-off's faults check shows each own check failing on a planted fault (256x64 abstract in a flow input, two more
  window stages, a cut scan link, an unreset intake counter, and from 267ed77 the restitch's old end-pin rule).
- `make views` writes the hand-off views and checks them (LEF size and pins, Liberty arcs, a one-instance wrapper
  against the block's own port timing); on R07's database it passes every item, and `make views-check-faults` shows
  it failing on two bad copies. It has not been run on R08, whose netlist is not the design.

### Open

- The final netlist of R08 is not the design (equiv, rtl, gatesim; power and IR have no figure): the restitch fault
  above. Commit 267ed77 mends it; `tests/scan/restitch.sh` passes on R08's placed database with the mend and stops
  (FLW-0944) with the old end-pin rule. A full run is needed (about four hours at 8 threads).
- Hold at FF: -7.0 ps on the scan link `u_replay.write_data_b0[29]` to `u_scheduler.g_entry[5].span_q[9]/SI`, the
  only endpoint of 25,711 that misses. The ECO stage's hold-buffer round (flow/eco_hold.tcl) would mend it but is
  off, since its detailed route reworks the whole block (an hour or more; runs/r07_closure).
- Release 1.0: the views, the release run and the integration notes' figures wait for a final database whose
  netlist is the design. doc/integration.rst still gives R07's figures.
- The fast timing model's output transition tables are those of the late path (flow/views.tcl lowers only the
  clock-to-output tables).
- One added pipeline stage between hit and dispatch stays within the latency bound (11 of 12 cycles), so the
  latency fault plants two.
- Two window model counterexamples (the tick and the re-enable clear reaching the registered read data) cannot be
  seen at the ports within the interface's open edge around a tick; the bench runs them and the window unit bench
  checks the copies directly.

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
| `make signoff` | the block from a clean checkout to GDS, then `signoff run` with every check and the project's own checks (about three hours at 8 threads, two of them in detailed route); `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, and `OBAN_ECO_HOLD_CHAIN=4` lets the ECO stage add hold buffers (off by default, see the open items) |
| `make signoff-release` | `signoff run --release` on the same build, after `make signoff`: nothing may be open |
| `make flow-image-routed`, `make flow-congestion` | the routed picture and the global-route congestion map |
| `make flow-clock-slew` | the register clock-pin slew at TT on the clock tree and global-route databases, with estimated wires (a report for judging a tree before routing, not a check) |
| `make views` | the hand-off views of the routed block in `build/handoff/` (GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF, both SDC files), the commit and their SHA-256 in `MANIFEST.txt`, then `make views-check` |
| `make views-check`, `make views-check-faults` | the own check of the views, and the same check on two bad copies, which it must fail |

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

runs/runs.rst has one row for each run that decided something, and a record of each beside it. Run R08
(runs/r08_closure) is the latest closure run: the clock-pin slew closed on its third attempt, with the trials that
chose the leaf split, the restitch fault that failed it and its mend, and the congestion map. Run R07
(runs/r07_closure) has the feed-model and scan-order trials.

From a clean clone at a3ff245 with an empty HOME, on 4 threads beside run R08: `make unit` (54 s), `make xprop`,
`make bench` (222 s), `make model` (269 s, with Rumur installed), `make place` (12 min), `make scan`, `make early`,
`make release-check` and `make flow-ci` each passed. `.ci/run` passed from a clean clone of 9e42358 with an empty
HOME in 20 minutes (5 of 5 steps), beside a clock tree and global route trial at 6 threads. The later stage targets,
`make signoff` and the pictures ran in the clean checkout of run R08. `make latency` reads the last sign-off run's
report, so it runs only after `make signoff`.
