# bearing-prach

bearing-prach is the PRACH preamble searcher of a WCDMA small-cell baseband,
hardened flat on IHP SG13G2. It correlates two antennas' samples against the
cell's preamble scrambling code at 128 half-chip delays, separates the 16
signatures with a Hadamard transform, accumulates energy in six SRAMs over 2
to 16 segments, and reports every signature whose peak stands above a
programmable multiple of the mean cell energy. It runs at 138.24 MHz
(`clk_core`) with a 25 MHz register ring (`clk_ring`), eight 256x64 SRAMs
and 4 chips per cycle in each correlator.

<img src="doc/layout_routed.png" alt="Routed layout" width="320">

## Targets and results

The block is signed off and released as 1.0, at commit 2d75aa4. The release
run (`signoff run signoff/bearing_prach.toml --release` on that run's
database, 12 min 19 s) ended SIGNOFF PASS with nothing open: 30 checks
passed, the record among them, and frozen, rebuilt, levels and faults had
nothing to judge. The hand-off views come from the same database with
`make handoff`, and the Integration notes give what the chip top needs.

Every figure below comes from one run: `make signoff SIGNOFF_FLAGS=--record`
in a clean checkout of commit 2d75aa4 placed beside the locked limits
(synthesis to GDS, the whole sign-off run and the project's own checks,
started 11:45 UTC on 2026-12-20, 39 min 41 s, exit 0), recorded in
`runs/routing_margin.rst` and `runs/signoff.csv`. The sign-off command ended
SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record
had nothing to judge), and every own check passed.

| Target | Limit | Measured |
|---|---|---|
| `clk_core`, func, setup at slow (1.08 V, 125 C) | 7.2338 ns with 0.217 ns uncertainty and 5% OCV | +0.217 ns worst slack, TNS 0 |
| Hold, func, slow and fast | 0.05 ns uncertainty | +0.134 ns and +0.047 ns |
| Scan shift mode at 40 ns, setup and hold | both corners | +19.412 ns, +0.047 ns |
| Clock insertion delay | at most 2.7 ns | 1.849 ns largest at slow, skew 0.169 ns |
| Port registers near their clock's mean arrival | within 0.5 ns (`clk_core`) | within 0.045 ns |
| SRAM clock branch ahead of its registers | about 0.8 ns | 0.77 to 0.90 ns (store), 1.34 to 1.35 ns (buffers), mean at slow |
| Static IR drop per rail | 3%, of which 1% for the block (Integration notes) | 0.196% VDD, 0.224% VSS |
| Starting utilization, aspect, outline | 52%, 1.25:1, die area at most 2,927,433 um2 (fixed at RTL freeze) | 52.3%, core 1,887.36 x 1,512.00 um (1.248), die 1,907.52 x 1,534.68 um |
| Routing layers | signals Metal2 to Metal5, TopMetal1 at most, nothing on TopMetal2 | met; 0 router violations |
| Global routing | no overflow | none, and none on four other placement draws |
| DRC, LVS, antennas | no marker | DRC (862 rules) clean, LVS and antenna pass; strict antenna deck: 31 rules, 0 markers |
| SRAM read pins | within the 64 fF of their delay tables | 6.2 fF largest load |
| Cells | about 31,000 (estimate) | 44,159 placed (35,386 synthesized) |
| Segment time, four-segment run | at most 8,192 cycles (4 chips per cycle) | 8,192 cycles |
| Report latency | at most 36,864 cycles | 10,529 cycles |
| Coverage | 90% of lines and branches | 100% (774) and 99.7% (292 of 293) |
| Error injection | 85% of 30, 70% of 20 in control | 90% and 95% |
| Power at the workload | not limited | 36.05 mW (typical corner) |

## Status

Signed off and released as 1.0 (above). Nothing is left in
`signoff/pending`. The segment-time goal is the chosen width's 8,192 cycles,
and the outline is held by the die-area goal.

Closed: the specification, interface and review table (rows R1 to R12, S1
to S5 and C1 to C4); the bit-exact model and its generated cases; the RTL,
frozen at e8a4ee9 with the three changes after it that the specification
lists; the eleven-run testbench and the crossing unit test, with coverage and
error injection in CI; constraints for both modes; synthesis, floorplan,
pins, power grid, scan, placement, clock tree, routing, fill and GDS; the
scan shift simulation, the four-state reset check, the clock-tree check, the
SRAM read-pin check and the strict antenna check on the routed layout; the
hand-off views, read back in a wrapper, in KLayout and against the GDS
(`runs/handoff_views.rst`); the integration notes.

Open or thin:

- Setup slack at the slow corner is +0.217 ns, on the east input
  `report_ready` into the report queue's head register. The gap-side strip
  of the store moved the placement, and this path depends on where the queue
  lands at the east edge (`runs/routing_margin.rst`).
- Fast-corner hold into the store SRAMs' write data is +0.047 ns at sign-off,
  where the flow repairs it to 0.05 ns on its own extraction.
- The sample-buffer SRAMs lead their registers by about 1.35 ns, more than
  the 0.8 ns aimed at; their write paths keep setup slack.
- The flow's own timing view, which frees `test_mode`, reports -0.84 ns on
  the reset tree from `test_mode` at a functional input delay. Sign-off holds
  `test_mode` at 0 in func and at 1 in shift, where the same tree (from the
  reset synchronizer, and from `rst_core_n`) meets recovery by +2.086 ns and
  +18.413 ns at the slow corner.
- Four error-injection survivors change no port in functional operation
  (`runs/verification.rst` gives each one's reason).
- Sign-off leaves the SRAMs' insides and metal density unchecked; the
  Integration notes list all it leaves out.
- The cases at 8 chips per cycle are not committed.

## Using the repository

The documents are in `doc/`: the specification (with the floorplan and
clocking), the interface, the integration notes and the design review. The
RTL is in `rtl/`, the testbench in `tb/`, the reference model and its case
generator in `model/`, the generated cases in `tests/cases/`, constraints by
mode in `constraints/`, the layout settings and hook scripts in `flow/`, the
project's own checks in `scripts/` and `tests/`, and run records in `runs/`.
Which tool runs each step, and their versions, is in `tools/README.rst`.

The project needs the installed sign-off command `signoff`, which judges the
design against the limits in `signoff/`; only its SIGNOFF PASS is a sign-off.
It also needs the team's synthesis, layout, simulation and equivalence tools,
OpenROAD-flow-scripts, KLayout, Verilator, Python 3 with NumPy, and the IHP
SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does | Time on this machine |
|---|---|---|
| `bash .ci/run` | the test command: what CI runs on every landing (`make ci`) | 4 min 19 s (clean checkout of 2d75aa4) |
| `make bench` | the lock, design and testbench checks on the RTL | part of CI |
| `make coverage`, `make mutants` | coverage and error injection of the testbench | part of CI |
| `make crossing-test` | the crossing unit test (synchronizer skew) | part of CI |
| `make cases-check`, `make model-test` | the cases against their generator, and the model's own tests | part of CI |
| `make ci-flow` | synthesis through detailed placement, the placed-design gate, the floorplan and scan check, equivalence with the RTL and the early sign-off run | part of CI |
| `make final` | synthesis and the layout to GDS | about 1.5 min |
| `make signoff` | `make final`, then the whole sign-off run on the routed layout, then the project's own checks: floorplan and scan targets, scan shift and four-state reset simulations, clock trees, SRAM read-pin loads and the strict antenna deck (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) | 39 min 41 s from a clean checkout |
| `make antenna-strict` | the strict antenna deck on the GDS, part of `make signoff` | 9 min 40 s in the run above |
| `make handoff` | `make final`, then the views into `build/handoff/cpc4/`: GDS, LEF, the netlist with and without supplies, each mode's SDC, one SPEF, and slow and fast Liberty models | 1 min 33 s from a clean checkout, with `make handoff-check` |
| `make handoff-check` | reads the views back: the models in a wrapper against flat timing, the LEF against the integration notes and the GDS | 6 s |

`build/` is where every result goes; it can be a link to a larger disk.
