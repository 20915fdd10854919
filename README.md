# Oban-RCD

Oban-RCD is the regex confirmation dispatcher of one 200 Gb/s match cluster of a DPI accelerator. It takes one
prefilter hit and one 256-bit payload beat per cycle from the west, coalesces the hits in a 4-way, 256-set window,
keeps the payload in a 16 KB replay ring, and sends each surviving span, byte-aligned, to one of eight confirmation
engines to the east. Verdicts come back out of order and matches leave as 64-bit reports. A 32-bit AHB-Lite port on
the fabric clock sets limits and enables and reads counters. It is one flat block, `oban_rcd`, in ASAP7 at 900 MHz
(SS, 0.63 V, 100 C), with ten SRAM macros on a memory release without the 256x64 SRAM.

![Routed layout (run R06)](runs/oban_rcd_routed.png)

The picture is the routed block of run R06: window macros west, ring macros in the middle, queue, scheduler and
tracker east, signal wiring over the units' colours.

## Status

The design is **not signed off**. `make signoff` has run end to end once (run R06, flow commit cd13c23 after its ECO
fix, RTL of c95b454): `signoff run` gives SIGNOFF FAIL with 23 checks passing and 5 failing, and the project's own
eight checks pass. Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit 58a1c23,
which adds the one fix that R06 called for (HREADYOUT at power-up). Neither it nor the flow fixes for R06's other
misses (6260be9) has been through layout yet. Figures below come from run R06 unless another run is named.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 900 MHz at SS, setup and hold in both modes at every corner, routed, 5% OCV | func SS setup -1.4 ps (1 endpoint), shift SS setup -138.7 ps (reset bypass, 724 endpoints), hold -3.6 ps at FF (2 endpoints); every other check passes | R06 |
| fabric clock 500 MHz | passes at every corner | R06 |
| hit acceptance 100% | 100% | bench `test=workload` |
| payload beat acceptance 100% | 100% | bench `test=workload` |
| ring reads per hit (sustained workload) | 0.477 (0.239 bank 0, 0.238 bank 1) | bench `test=workload` |
| first dispatch beat at most 12 cycles after an uncontended hit | 11 cycles | bench `test=latency`, `make latency` |
| size, about 50,000 cells (planned size corrected to 75,000) | 76,310 cells at synthesis, 92,239 placed with taps, fill and buffers | R06 |
| outline twice as wide as tall from 52% utilization | die 265.68 x 132.84 um (35,293 um2), core 263.52 x 130.68 um, 58.8% after routing | R06 |
| SLVT at most 32% of cells | 7.6% | R06 |
| port-register skew within 5% of the period | 25.4 ps core_clk, 8.0 ps fab_clk, at SS | R06 |
| clock-pin slew at most 60 ps | 78.1 ps on 42 pins | R06 |
| static IR drop 3% per rail | VDD 4.04%, VSS 3.39% | R06 |
| routing, DRC, LVS, antennas | clean (DRC on the 76 windows that sign-off draws) | R06 |
| no 256x64 reference in any flow input or netlist | passes | R06 |
| coverage 90% of lines and branches | 877 of 877 lines, 325 of 325 branches | CI |

### Closed

- Full RTL, one module per file, with the macros, clock gates and synchronizers behind wrappers. RTL freeze at
  58a1c23; the frozen floorplan is R06's (484 rows, `OBAN_CORE_ROWS`).
- The top-level bench (twelve runs) passes on the RTL and catches 30 of 30 mutants and 20 of 20 in control logic;
  coverage is full and runs in CI.
- Both Murphi models pass (`make model`, outside CI). Every unit bench and the four-state reset run pass.
- The flow from RTL to GDS, with scan, clock trees, an ECO stage and the hand-off views (`make views`, written once
  from run R06's final database; figures in doc/integration.rst).
- Run R06: routing, DRC, LVS, crossings, equivalence, the RTL match, power, port budgets and exceptions pass in
  sign-off; the scan shift simulation flushes all 16 chains of the final netlist.

### Open

- Gate-level simulation from random starts fails at power-up on R06's netlists (HREADYOUT low in the first two
  `fab_clk` edges of reset). The fix is in the frozen RTL and passes gatesim on its own synthesized netlist only.
- Setup, hold, clock-pin slew, scan-enable slew, seven unbuffered `scan_out` ports and IR drop, as listed in
  `signoff/pending`. Commits 6260be9 and a78e7df carry flow fixes for the shift reset paths, setup, scan-enable slew and
  the `scan_out` buffers; they need the next full run. The two hold misses are left to a hold ECO, and the clock-pin
  slew and the IR drop have no fix yet.
- Hand-off views of the frozen RTL, which follow its first full run.
- Two window model counterexamples (the tick and the re-enable clear reaching the registered read data) cannot be
  seen at the ports within the interface's open edge around a tick; the bench runs them and the window unit bench
  checks the copies directly.
- The locked limits give `cells = 100000`, which sign-off reads as the planned size; the requirements plan about
  50,000 and the specification now plans 75,000. `scripts/netlist_cells.py --planned 75000` stands in for the planned
  size (own row in `signoff/pending`).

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
| `make signoff` | the block from a clean checkout to GDS, then `signoff run` with every check and the project's own checks (about four hours at 8 threads, two of them in detailed route); `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make flow-image-routed`, `make flow-congestion` | the routed picture and the global-route congestion map |
| `make views` | the hand-off views of the routed block in `build/handoff/` (GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF, both SDC files) and their SHA-256 in `MANIFEST.txt` |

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

runs/runs.rst has one row for each run that decided something, and a record of each beside it. Run R06
(runs/r06_signoff) is the first `make signoff` with the worst path of each mode and corner, the congestion map and
the ECO's effect.
