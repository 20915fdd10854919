# Oban-RCD

Oban-RCD is the regex confirmation dispatcher of one 200 Gb/s match cluster of a DPI accelerator. It takes one
prefilter hit and one 256-bit payload beat per cycle from the west, coalesces the hits in a 4-way, 256-set window,
keeps the payload in a 16 KB replay ring, and sends each surviving span, byte-aligned, to one of eight confirmation
engines to the east. Verdicts come back out of order and matches leave as 64-bit reports. A 32-bit AHB-Lite port on
the fabric clock sets limits and enables and reads counters. It is one flat block, `oban_rcd`, in ASAP7 at 900 MHz
(SS, 0.63 V, 100 C), with ten SRAM macros on a memory release without the 256x64 SRAM.

![Routed layout (run R07)](runs/oban_rcd_routed.png)

The picture is the routed block of run R07: window macros west, ring macros in the middle, queue, scheduler and
tracker east, signal wiring over the units' colours.

## Status

The design is **not signed off**. Run R07 (`make signoff` on the frozen RTL of 58a1c23; flow at commit 99e6127,
with the ECO stage's hold-buffer round switched off by `OBAN_ECO_HOLD_CHAIN=0`) gives SIGNOFF FAIL: 24 checks pass,
and the four that fail do so only because every miss of run R06 under `signoff/pending` now passes. Once those rows
are removed, one miss is left: the clock-pin slew at TT (129.2 ps against 60 on 89 pins), the one row of
`signoff/pending`. The project's own seven checks pass. Figures below come from run R07 unless another run is
named. Commit dbba6d8 after the run reorders the scan chains by clock leaf; it was judged through global route only.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 900 MHz at SS, setup and hold in both modes at every corner, routed, 5% OCV | setup +19.5 ps func SS, +63.6 ps shift SS; hold +0.9 ps at FF | R07 |
| fabric clock 500 MHz | passes at every corner | R07 |
| hit acceptance 100% | 100% | bench `test=workload` |
| payload beat acceptance 100% | 100% | bench `test=workload` |
| ring reads per hit (sustained workload) | 0.477 (0.239 bank 0, 0.238 bank 1) | bench `test=workload` |
| first dispatch beat at most 12 cycles after an uncontended hit | 11 cycles | bench `test=latency`, `make latency` |
| size, planned 75,000 cells (sign-off's bar 112,500) | 76,330 cells at synthesis (69,949 without buffers and ties), 90,436 placed with taps, fill and buffers | R07 |
| die 35,200 to 35,300 um2, twice as wide as tall | 265.68 x 132.84 um (35,293 um2), core 263.52 x 130.68 um, 58.4% after routing | R07 |
| SLVT at most 32% of cells | 10.8% | R07 |
| port-register skew within 5% of the period | 40.2 ps core_clk, 8.7 ps fab_clk, at SS (limit 55.6 ps) | R07 |
| clock-pin slew at most 60 ps | **129.2 ps on 89 pins (open)** | R07 |
| static IR drop 3% per rail | VDD 1.96%, VSS 1.71% | R07 |
| routing, DRC, LVS, antennas | clean | R07 |
| gate-level simulation from four starts, both netlists | passes | R07 |
| no 256x64 reference in any flow input or netlist | passes | R07 |
| coverage 90% of lines and branches | 877 of 877 lines, 325 of 325 branches | CI |

### Closed

- Full RTL, one module per file, with the macros, clock gates and synchronizers behind wrappers. RTL freeze at
  58a1c23, floorplan frozen at 484 rows (`OBAN_CORE_ROWS`).
- The top-level bench (twelve runs) passes on the RTL and on both netlists from four starts, and catches 30 of 30
  mutants and 20 of 20 in control logic; coverage is full and runs in CI.
- Both Murphi models pass (`make model`, outside CI). Every unit bench and the four-state reset run pass.
- Run R07 passes timing in both modes at SS, TT and FF, IR drop, electrical rules, routing, DRC, LVS, crossings,
  equivalence, power, port budgets and skew, the size and outline goals, and its own checks (scan shift through all
  16 chains of the final netlist, four-state reset, Vt mix, floorplan, port clock, release check, latency bound).
- Sign-off's faults check shows each own check failing on a planted fault (256x64 abstract in a flow input, two more
  window stages, a cut scan link, an unreset intake counter).
- `make views` writes the hand-off views and checks them (LEF size and pins, Liberty arcs, a one-instance wrapper
  against the block's own port timing); `make views-check-faults` shows that check failing on two bad copies.

### Open

- Clock-pin slew at TT: 89 register clock pins over 60 ps, the worst 129.2 ps on a leaf of the window's bypass1
  clock gate, where one BUFx8 drives 22 registers spread over 78 um. R06 missed it elsewhere (78.1 ps behind the
  scheduler span gates); with R07's clock wires on M4 to M7 and SLVT tree buffers the worst pin moved to a gated
  leaf that the tree builder clustered by load and not by distance. Fixes not yet run: BUFx12-only leaves and a split of long leaf nets after the
  tree (runs/r07_closure).
- The fast timing model's clock-to-output tables are lowered to the early arrival in flow/views.tcl, because
  `write_timing_model` writes them from the late path only; on R07's database the views check then passes every
  item (fast output hold 0.1 to 3.4 ps worse than the block, slow output setup 6.2 to 10.3 ps worse). The output
  transition tables are still those of the late path.
- The ECO stage's hold-buffer round (flow/eco_hold.tcl) has not finished a run: on a copy of R07's routed database
  it placed 15 buffers, and the router then reworked the whole block and was stopped with 2,496 violations after
  its second pass. R07 passed hold at sign-off without it. The scan order by clock leaf (dbba6d8) has been judged
  through global route only.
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
| `make signoff` | the block from a clean checkout to GDS, then `signoff run` with every check and the project's own checks (about four hours at 8 threads, two and a quarter of them in detailed route); `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, and `OBAN_ECO_HOLD_CHAIN=4` lets the ECO stage add hold buffers (off by default, see the open items) |
| `make flow-image-routed`, `make flow-congestion` | the routed picture and the global-route congestion map |
| `make flow-clock-slew` | the register clock-pin slew at TT on the clock tree and global-route databases, with estimated wires (a report for judging a tree before routing, not a check) |
| `make views` | the hand-off views of the routed block in `build/handoff/` (GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF, both SDC files), their SHA-256 in `MANIFEST.txt`, then `make views-check` |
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

runs/runs.rst has one row for each run that decided something, and a record of each beside it. Run R07
(runs/r07_closure) is the closure run of the frozen RTL, with each class of R06's misses before and after, the trials
of the feed model and of the scan order by clock leaf, and the congestion map.
