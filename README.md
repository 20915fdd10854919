# Oban-RCD

Oban-RCD is the regex confirmation dispatcher of one 200 Gb/s match cluster of a DPI accelerator. It takes one
prefilter hit and one 256-bit payload beat per cycle from the west, coalesces the hits in a 4-way, 256-set window,
keeps the payload in a 16 KB replay ring, and sends each surviving span, byte-aligned, to one of eight confirmation
engines to the east. Verdicts come back out of order and matches leave as 64-bit reports. A 32-bit AHB-Lite port on
the fabric clock sets limits and enables and reads counters. It is one flat block, `oban_rcd`, in ASAP7 at 900 MHz
(SS, 0.63 V, 100 C), with ten SRAM macros on a memory release without the 256x64 SRAM.

![Placed layout (run R02)](runs/oban_rcd_placed.png)

The picture is the placed design of run R02: window macros west, ring macros in the middle, queue, scheduler and
tracker east.

## Status

The design is **not signed off**. The RTL, its testbench, the protocol models, the constraints and the flow through
detailed placement are done; clock tree, routing, GDS and the full sign-off run are not built yet. Figures below come
from the RTL of commit c95b454 (unchanged since) and the runs named.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 900 MHz at SS, WNS within 5% of the period after placement | -2.8 ps (ideal clocks, detailed placement) | R02 |
| fabric clock 500 MHz | +719 ps | R02 |
| hit acceptance 100% | 100% | bench `test=workload` |
| payload beat acceptance 100% | 100% | bench `test=workload` |
| ring reads per hit (sustained workload) | 0.477 (0.239 bank 0, 0.238 bank 1) | bench `test=workload` |
| first dispatch beat at most 12 cycles after an uncontended hit | 11 cycles | bench `test=latency` and every run |
| size, about 50,000 cells (planned size corrected to 75,000) | 75,252 cells at synthesis, `QUEUE_DEPTH` 16 | R01 |
| outline twice as wide as tall from 52% utilization | 263.52 x 130.68 um core, 50.9% | R02 |
| SLVT at most 32% of cells | 8.1% placed | R02 |
| no 256x64 reference in any flow input or netlist | passes `scripts/check_release.sh` | R02 |
| static IR drop 3% per rail | not measured yet | |
| setup and hold in both modes at every corner, routed | not measured yet | |

### Closed

- Full RTL, one module per file, with the macros, clock gates and synchronizers behind wrappers.
- The top-level bench (twelve runs, with the protocol models' counterexamples) passes on the RTL under
  `signoff run --only lock,design,bench,mutants`, which catches 29 of 30 mutants and 18 of 20 in control logic.
- Both Murphi models pass (`make model`, outside CI).
- Every unit bench passes (`make unit`), and the four-state reset run passes (`make xprop`).
- The scan shift simulation flushes a pattern through all 16 chains of the placed netlist (`make scan`, run R04).
- Constraints for `func` and `shift`; the flow through detailed placement; `signoff run --early` on the placed
  database passes lock, placement, constrained, exceptions and sdc in both modes.

### Open

- Mutant survivors: the draw catches 29 of 30 and 18 of 20 in control logic, but three survive and each needs a
  better test: an epoch stamp bit of one window set (`u_window.g_set[161]`, tested in one epoch parity only), one
  bit of the oldest-widen select in `u_scheduler`, and `is_limit` stuck at 1 in `u_csr`.
- Two window model counterexamples (the tick and the re-enable clear reaching the registered read data) cannot be
  seen at the ports within the interface's open edge around a tick; the bench runs them and the window unit bench
  checks the copies directly.
- Clock tree, hold repair, routing, fill, GDS, IR drop and the full `make signoff` run.
- Coverage in CI, which follows RTL freeze.
- The locked limits give `cells = 100000`, which sign-off reads as the planned size; the requirements plan about
  50,000 and the specification now plans 75,000. `scripts/netlist_cells.py --planned 75000` stands in for the planned
  size (own row in `signoff/pending`).

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design
off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys (with its built-in slang reader), Verilator 5,
Icarus Verilog, KLayout, and Rumur for the protocol models (`apt-get install rumur`, outside CI).

## Use

| command | what it does |
| --- | --- |
| `make test` | the CI suite: function with mutants, the flow through global placement with its checks, the early sign-off check on the placed database and the release check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make unit` | the unit benches |
| `make xprop` | the four-state reset simulation in Icarus |
| `make model` | both Murphi models (about five minutes) |
| `make scan` | scan shift simulation through every chain of the placed netlist (about five minutes) |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns only when its inputs' content changes |
| `make flow-ci` | the flow through global placement and its checks |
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
| `flow/` | flow settings and hooks: floorplan, pins, macros, power grid, repair |
| `scripts/` | platform copy, scan swap and stitch, layout and release checks, test runner |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | run table and records |

## Full pass (run R05)

The flow now runs from RTL to GDS (`make final`, then `make signoff` for every check). Run R05 (commit c4aacb1)
routed with no global-route overflow, no detailed-route violations and no antenna violations. core_clk setup at SS
reads -17.5 ps (TNS -25.3 ps, five scheduler clock-gate enables) on the flow's own extraction. The full sign-off
run on this database has not finished yet, so its verdict, DRC, LVS, IR and per-corner figures are open, and
RTL freeze is not yet declared. See runs/r05_first_full_pass.
