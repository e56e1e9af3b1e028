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

| Release | Commit | Sign-off run of a clean checkout | Release run |
|---|---|---|---|
| 1.0 | 2d75aa4 (tag `1.0` where the clone has it) | SIGNOFF PASS | nothing open |
| 1.1 | 4a44ff2 (tag `1.1` where the clone has it) | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |

Release 1.1 is released at commit 4a44ff2 but is **not signed off**: error
injection counts 25 of 30 mutants against the 26 needed (see Status). Its
figures below come from one run: `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of 4a44ff2 placed beside the locked limits (synthesis to GDS,
the whole sign-off run and the project's own checks, started 18:51 UTC on
2026-12-20, 44 min 47 s). The sign-off command ended SIGNOFF OPEN: 28 checks
passed, and the one open item is error injection, listed in `tb/pending`.
Frozen, rebuilt, levels and faults had nothing to judge, and record wrote
`runs/signoff.csv`. Both release 1.1 goals in `signoff/bearing_prach.toml`
passed. Every own check passed: the floorplan and scan targets, scan shift
through all 8 chains, the four-state reset check on the RTL and the routed
netlist, the power check on the RTL and both netlists, the clock trees at both
corners, the SRAM read pins and the strict antenna deck. The release run on
the same database (`signoff run signoff/bearing_prach.toml --release`)
ended SIGNOFF FAIL with 29 passed, the record among them, and error injection
failed, because a release counts no pending row. `make handoff
handoff-check` on that layout passed (20 of 20 interface
comparisons, 7 of 7 LEF and GDS checks). The layout is byte for byte
that of the 1.1 candidate 2b99f42 (same `6_final.def`), whose figures it
repeats. Later commits change records and documents, and rework the power
check's script and testbench text (one busy-window function, the simulator
settings taken from the verify make file) without changing what they judge;
the bench, coverage and power checks passed again on them. Excerpts of the
run's reports are in `runs/release_1_1.rst`.

| Target | Limit | Measured (release 1.1) |
|---|---|---|
| `clk_core`, func, setup at slow (1.08 V, 125 C) | 7.2338 ns with 0.217 ns uncertainty and 5% OCV; 1.1 keeps at least +0.217 ns | +0.541 ns worst slack (`report_ready` into the queue head), TNS 0 |
| Hold, func, slow and fast | 0.05 ns uncertainty; 1.1 keeps at least +0.047 ns | +0.374 ns and +0.117 ns |
| Scan shift mode at 40 ns, setup and hold | both corners | +17.820 ns, +0.117 ns |
| Clock insertion delay | at most 2.7 ns | 1.732 ns largest at slow, skew 0.175 ns |
| Port registers near their clock's mean arrival | within 0.5 ns (`clk_core`) | within 0.077 ns |
| SRAM clock branch ahead of its registers | serves the SRAM inputs' hold | 0.77 to 0.82 ns (store), 1.25 to 1.28 ns (buffers), mean at slow |
| Static IR drop per rail | 3%, of which 1% for the block (Integration notes) | 0.147% VDD, 0.162% VSS |
| Outline, aspect | the outline fixed at RTL freeze for 52% starting utilization, within a placement grid step; 1.25:1; die area at most 2,927,433 um2 | core 1,887.36 x 1,512.00 um (1.248), die 1,907.52 x 1,534.68 um; starting utilization 48.2% (reported) |
| Routing layers | signals Metal2 to Metal5, TopMetal1 at most, nothing on TopMetal2 | met; 0 router violations |
| Global routing | no overflow, on five placement draws | none on any of the five |
| DRC, LVS, antennas | no marker | DRC (862 rules) clean, LVS and antenna pass; strict antenna deck: 31 rules, 0 markers |
| SRAM read pins | within the 64 fF of their delay tables | 6.4 fF largest load |
| Cells | about 31,000 (estimate) | 35,078 placed (26,868 synthesized) |
| Segment time, four-segment run | at most 8,192 cycles (4 chips per cycle) | 8,192 cycles |
| Report latency | at most 36,864 cycles | 10,529 cycles |
| Coverage | 90% of lines and branches | 100% (794) and 99.7% (286 of 287) |
| Error injection | 85% of 30, 70% of 20 in control | 83% (25 of 30), open with a `tool:` reason; 95% |
| Idle and search activity (specification, Idle and search activity) | no SRAM access or gate pulse while idle beyond the stream's and the ring's; scheduled SRAM accesses in a search | power check passed on the RTL, the synthesized and the routed netlists, 30 searches judged in each |
| Power at the workload (typical corner) | release 1.1 goal: at most 32.4 mW | 22.81 mW |
| Standard-cell area | release 1.1 goal: at most 775,650 um2 | 709,989 um2 |

### Release 1.0 against release 1.1

Release 1.0 figures come from its sign-off run (clean checkout of 2d75aa4,
recorded in `runs/routing_margin.rst`), the 1.1 figures from the run above.
Cells by kind are read from each run with `scripts/power_record.py`
(`runs/power_area.rst`, which also gives each change's expected and measured
gain). The five draws are the flow's placement seed 1 and seeds 2 to 5, built
from the candidate 2b99f42, whose layout release 1.1 repeats, and judged by
sign-off's slack check (`runs/runs.csv`).

| | Release 1.0 | Release 1.1 |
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
| Fast hold over the five draws | +0.047 ns (sign-off, seed 1), 0.050 to 0.106 ns (flow's report, seeds 2 to 5) | +0.051 to +0.117 ns (sign-off) |
| Error injection, all / control | 90% / 95% | 83% / 95% |

## Status

Release 1.0 stays buildable from its commit: clone the repository beside the
locked limits, check out 2d75aa4 (or the tag `1.0` where the clone has it) and
run `make signoff` and `make handoff`, as its own README says. The locked
limits of today equal those it was signed off with.

Release 1.1 is not signed off. Every check of the table passes but error
injection, which counts 25 of 30 mutants against 26 (`tb/pending`,
`runs/verification.rst`). The clock gates changed the text that the draw
follows. Of the five survivors, two change only what the block draws (an
SRAM enabled while idle, the detector's gate held open), as does the control
draw's one survivor. The specification now states the power function
(Idle and search activity), and the power check (`make power-check`, `make
power-check-netlist`) runs the testbench with monitors on every clock gate
and SRAM and catches all three. Sign-off's bench may not look inside the
design, so it does not count them, and sign-off's own proofs that would set
such mutants aside stop at 20 s of CPU, which `patience` does not lengthen.
The row therefore gives a reason of the sign-off command (`tool:`). The other
two survivors are registers loaded before every use, and one inverted bit that
shows only with `test_mode` high.

Closed in 1.1: the power and area record of release 1.0 and its comparison
(`runs/power_area.rst`); 62 clock gates on register groups that hold
(specification, Clock gates) and the rule of idle and search activity that
tests them; the Q-only scan flop; tie cells shared by load group; the flow's
timing view with `test_mode` held (the flow's report and sign-off now agree
in sign) and the reset pins' hold timed; hold repaired to sign-off's
extraction; the report stage held at the east pins; the gap mouths cleared of
rail via stacks, with no overflow on five draws; the two hand-off read-back
differences traced (`runs/handoff_views.rst`); the timing exceptions of each
mode with the endpoints each covers (specification, Timing exceptions); the
floorplan check holding the frozen outline; the integration notes on the
released layout.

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
- The pins of the west and east edges, the scan outputs and `test_mode` sit
  at new positions (Integration notes), so a top placed against 1.0 must move
  its routes to them.
- The power check runs the netlists from unknown values only, and counts no
  gate pulses inside a search (`runs/verification.rst`).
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
| `bash .ci/run` | the test command: what CI runs on every landing (`make ci`) | 4 min 52 s (clean checkout of e31c7db, `env -i PATH=... bash .ci/run`) |
| `make bench` | the lock, design and testbench checks on the RTL | part of CI |
| `make coverage`, `make mutants` | coverage and error injection of the testbench | part of CI |
| `make crossing-test` | the crossing unit test (synchronizer skew) | part of CI |
| `make power-check`, `make power-check-netlist` | the testbench with activity monitors on every clock gate and SRAM, on the RTL (part of CI), and on the synthesized and routed netlists (part of `make signoff`) | 20 s on the RTL, about 45 s a netlist |
| `make cases-check`, `make model-test` | the cases against their generator, and the model's own tests | part of CI |
| `make ci-flow` | synthesis through detailed placement, the placed-design gate, the floorplan and scan check, equivalence with the RTL and the early sign-off run | part of CI |
| `make final` | synthesis and the layout to GDS | about 1.5 min |
| `make signoff` | `make final`, then the whole sign-off run on the routed layout, then the project's own checks: floorplan and scan targets, scan shift and four-state reset simulations, the power check, clock trees, SRAM read-pin loads and the strict antenna deck (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) | 44 min 47 s from a clean checkout of 4a44ff2 |
| `make antenna-strict` | the strict antenna deck on the GDS, part of `make signoff` | 9 min 40 s in the release 1.0 run |
| `make handoff` | `make final`, then the views into `build/handoff/cpc4/`: GDS, LEF, the netlist with and without supplies, each mode's SDC, one SPEF, and slow and fast Liberty models | 1 min 33 s from a clean checkout, with `make handoff-check` |
| `make handoff-check` | reads the views back: the models in a wrapper against flat timing, the LEF against the integration notes and the GDS | 6 s |

`build/` is where every result goes; it can be a link to a larger disk.
