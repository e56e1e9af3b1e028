# bearing-prach

bearing-prach is the PRACH preamble searcher of a WCDMA small-cell baseband,
hardened flat on IHP SG13G2. It correlates two antennas' samples against the
cell's preamble scrambling code at 128 half-chip delays, separates the 16
signatures with a Hadamard transform, accumulates energy in six SRAMs over 2
to 16 segments, and reports every signature whose peak stands above a
programmable multiple of the mean cell energy. It runs at 138.24 MHz
(`clk_core`) with a 25 MHz register ring (`clk_ring`), eight 256x64 SRAMs
and 4 chips per cycle in each correlator. Release 1.1 takes a third of the
power and an eighth of the standard-cell area out of release 1.0, at the same
function and targets, mostly with clock gates on the registers that hold.

<img src="doc/layout_routed.png" alt="Routed layout" width="320">

## Targets and results

Release 1.0 is signed off and released at commit 2d75aa4 (tag `1.0`). The
release 1.1 candidate is commit 2b99f42. Its figures below come from one run:
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of 2b99f42 placed
beside the locked limits (synthesis to GDS, the whole sign-off run and the
project's own checks, started 17:19 UTC on 2026-12-20). The sign-off command
ended SIGNOFF OPEN: 28 checks passed, and the one open item is error
injection, listed in `tb/pending` (25 of 30 mutants caught against 26; see
Status). Frozen, rebuilt, levels and faults had nothing to judge, and record
wrote `runs/signoff.csv`. Both release 1.1 goals in
`signoff/bearing_prach.toml` passed. Every own check passed: the floorplan and
scan targets, scan shift through all 8 chains, the four-state reset check on
the RTL and the routed netlist, the clock trees at both corners, the SRAM read
pins and the strict antenna deck. The run took 34 min 58 s. The release run on
the same database (`signoff run signoff/bearing_prach.toml --release`, 8 min
24 s) ended SIGNOFF FAIL with 29 passed, the record among them, and error
injection failed, because a release counts no pending row. `make handoff`
wrote the views of this layout, and `make handoff-check` passes on them (20 of
20 interface comparisons, 7 of 7 LEF and GDS checks) since commit 019ac83,
which counts the flat paths' clock reconvergence credit
(`runs/handoff_views.rst`). Later commits change records, documents, the
hand-off check and one clock-tree script, whose layout `make final` showed to
be byte for byte that of the run (same `6_final.def`).

| Target | Limit | Measured (1.1 candidate) |
|---|---|---|
| `clk_core`, func, setup at slow (1.08 V, 125 C) | 7.2338 ns with 0.217 ns uncertainty and 5% OCV; 1.1 keeps at least +0.217 ns | +0.541 ns worst slack (`report_ready` into the queue head), TNS 0 |
| Hold, func, slow and fast | 0.05 ns uncertainty; 1.1 keeps at least +0.047 ns | +0.374 ns and +0.117 ns |
| Scan shift mode at 40 ns, setup and hold | both corners | +17.820 ns, +0.117 ns |
| Clock insertion delay | at most 2.7 ns | 1.732 ns largest at slow, skew 0.175 ns |
| Port registers near their clock's mean arrival | within 0.5 ns (`clk_core`) | within 0.077 ns |
| SRAM clock branch ahead of its registers | serves the SRAM inputs' hold | 0.77 to 0.82 ns (store), 1.25 to 1.28 ns (buffers), mean at slow |
| Static IR drop per rail | 3%, of which 1% for the block (Integration notes) | 0.147% VDD, 0.162% VSS |
| Starting utilization, aspect, outline | 52% at most, 1.25:1, die area at most 2,927,433 um2 (fixed at RTL freeze) | 48.2%, core 1,887.36 x 1,512.00 um (1.248), die 1,907.52 x 1,534.68 um |
| Routing layers | signals Metal2 to Metal5, TopMetal1 at most, nothing on TopMetal2 | met; 0 router violations |
| Global routing | no overflow, on five placement draws | none on any of the five |
| DRC, LVS, antennas | no marker | DRC (862 rules) clean, LVS and antenna pass; strict antenna deck: 31 rules, 0 markers |
| SRAM read pins | within the 64 fF of their delay tables | 6.4 fF largest load |
| Cells | about 31,000 (estimate) | 35,078 placed (26,868 synthesized) |
| Segment time, four-segment run | at most 8,192 cycles (4 chips per cycle) | 8,192 cycles |
| Report latency | at most 36,864 cycles | 10,529 cycles |
| Coverage | 90% of lines and branches | 100% (794) and 99.7% (286 of 287) |
| Error injection | 85% of 30, 70% of 20 in control | 83% (25 of 30), open; 95% |
| Power at the workload (typical corner) | release 1.1 goal: at most 32.4 mW | 22.81 mW |
| Standard-cell area | release 1.1 goal: at most 775,650 um2 | 709,989 um2 |

### Release 1.0 against the 1.1 candidate

Release 1.0 figures come from its sign-off run (clean checkout of 2d75aa4,
recorded in `runs/routing_margin.rst`), the 1.1 figures from the run above.
Cells by kind are read from each run with `scripts/power_record.py`
(`runs/power_area.rst`, which also gives each change's expected and measured
gain).

| | Release 1.0 | 1.1 candidate |
|---|---|---|
| Scan flops | 6,901 `sg13g2_sdfrbp_1`, 475,805 um2, 18.24 mW | 6,901 `sg13g2_sdfrbpq_1`, 438,241 um2, 9.47 mW |
| Clock gates | 5 | 67 (2,067 um2) |
| Clock-tree buffers | 1,357 (21,357 um2), 8.16 mW | 1,211 (26,414 um2), 4.12 mW |
| Multi-input logic | 19,053 (199,927 um2) | 14,935 (157,546 um2) |
| Inverters from synthesis | 6,403 (35,267 um2) | 3,128 (17,318 um2) |
| Repair buffers and inverters (`rebuffer`, `fanout`, `load_slew`) | 7,913 (63,310 um2) | 6,821 (50,246 um2) |
| Hold cells | 658 (6,160 um2) | 1,342 (12,757 um2) |
| Tie cells | 1,665 (12,084 um2) | 548 (3,977 um2) |
| Placed cells | 44,159 | 35,078 |
| Standard-cell area | 816,473 um2 | 709,989 um2 (-13.0%) |
| Power at the workload | 36.05 mW: flops 18.24, clock 8.50, logic 3.67, SRAMs 5.64 | 22.81 mW (-36.7%): flops 9.47, clock 4.61, logic 3.10, SRAMs 5.64 |
| Setup, slow | +0.217 ns | +0.541 ns |
| Hold, slow / fast | +0.134 / +0.047 ns | +0.374 / +0.117 ns |
| Global-route overflow, five draws | 0 0 0 0 0 | 0 0 0 0 0 |
| `report_ready` setup over the five draws | +0.02 to +0.76 ns (flow's report) | +0.472 to +0.716 ns (sign-off) |
| Error injection, all / control | 90% / 95% | 83% / 95% |

## Status

Release 1.0 stays the released block. To build it again, check out its tag
(`git checkout 1.0`) in a clone placed beside the locked limits and run
`make signoff` and `make handoff`, as its own README says; the locked files
of today equal those it was signed off with.

Release 1.1 is not released. Everything in the table above passes but error
injection: the clock gates changed the text of the correlator, the sequencer
and the store, the draw of 30 mutants moved there, and the locked testbench
catches 25 of them where 26 are needed (`runs/verification.rst`). A new run of
the unchanged testbench with a late strobe (`tests/cases/late_strobe`)
catches one new survivor. Two change no port (a lost reset of a register
loaded before every use, idle SRAM reads), and three are those of release
1.0. The testbench is locked for this release, so the item stands in
`tb/pending`, and a release run cannot end with nothing open.

Closed in 1.1: the power and area record of release 1.0 and its comparison
(`runs/power_area.rst`); 62 clock gates on register groups that hold
(specification, Clock gates); the Q-only scan flop; tie cells shared by load
group; the flow's timing view with `test_mode` held (the flow's report and
sign-off now agree in sign) and the reset pins' hold timed; hold repaired to
sign-off's extraction; the report stage held at the east pins; the gap
mouths cleared of rail via stacks, with no overflow on five draws; the two
hand-off read-back differences traced (`runs/handoff_views.rst`).

Open or thin:

- Error injection, above.
- Hold cells doubled (658 to 1,342), the price of the routed margin of
  0.09 ns and of the second repair at the SRAM inputs.
- The five draws were judged by sign-off's slack check alone; only the
  flow's draw had the whole sign-off run.
- The design is cycle-identical to release 1.0 in functional operation, as
  the testbench shows; an equivalence proof between the two releases ran out
  of time. With `test_mode` high, a gated register loads on every edge where
  it used to hold.
- The floorplan check now accepts a starting utilization below its 52%
  target (48.2% here), where it used to ask for 52% within 1%: the outline is
  frozen and the scan flop is smaller. It still fails above the target.
- The integration notes still give release 1.0's measured figures; the 1.1
  candidate's pins, straps and budgets are those of the same constraints.
- Four error-injection survivors of release 1.0 change no port in functional
  operation (`runs/verification.rst`).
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
| `bash .ci/run` | the test command: what CI runs on every landing (`make ci`) | 4 min 2 s (clean checkout of eae0378) |
| `make bench` | the lock, design and testbench checks on the RTL | part of CI |
| `make coverage`, `make mutants` | coverage and error injection of the testbench | part of CI |
| `make crossing-test` | the crossing unit test (synchronizer skew) | part of CI |
| `make cases-check`, `make model-test` | the cases against their generator, and the model's own tests | part of CI |
| `make ci-flow` | synthesis through detailed placement, the placed-design gate, the floorplan and scan check, equivalence with the RTL and the early sign-off run | part of CI |
| `make final` | synthesis and the layout to GDS | about 1.5 min |
| `make signoff` | `make final`, then the whole sign-off run on the routed layout, then the project's own checks: floorplan and scan targets, scan shift and four-state reset simulations, clock trees, SRAM read-pin loads and the strict antenna deck (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) | 34 min 58 s from a clean checkout of 2b99f42 |
| `make antenna-strict` | the strict antenna deck on the GDS, part of `make signoff` | 9 min 40 s in the release 1.0 run |
| `make handoff` | `make final`, then the views into `build/handoff/cpc4/`: GDS, LEF, the netlist with and without supplies, each mode's SDC, one SPEF, and slow and fast Liberty models | 1 min 33 s from a clean checkout, with `make handoff-check` |
| `make handoff-check` | reads the views back: the models in a wrapper against flat timing, the LEF against the integration notes and the GDS | 6 s |

`build/` is where every result goes; it can be a link to a larger disk.
