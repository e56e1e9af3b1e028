# bearing-prach

bearing-prach is the PRACH preamble searcher of a WCDMA small-cell baseband,
hardened flat on IHP SG13G2. It correlates two antennas' samples against the
cell's preamble scrambling code at 128 half-chip delays, separates the 16
signatures with a Hadamard transform, accumulates energy in six SRAMs over 2
to 16 segments, and reports every signature whose peak stands above a
programmable multiple of the mean cell energy. It runs at 138.24 MHz
(`clk_core`) with a 25 MHz register ring (`clk_ring`), eight 256x64 SRAMs
and 4 chips per cycle in each correlator. Release 1.2 lets the host exclude
the signatures that its cell does not offer (configuration frame bits
49:34), added as a functional ECO on release 1.1's routed layout with no
start cell moved. Release 1.1 took a third of the power and an eighth of the
standard-cell area out of release 1.0.

<img src="doc/layout_eco.png" alt="Release 1.2 layout, the ECO's 156 new cells in red" width="320">

## Targets and results

| Release | Commit | Sign-off run of a clean checkout | Release run |
|---|---|---|---|
| 1.0 | 2d75aa4 | SIGNOFF PASS | nothing open |
| 1.1 | 4a44ff2 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 1.2 | 6f89974 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |

Release 1.2 is released at commit 6f89974 but, like release 1.1, is **not
signed off**: error injection counts 25 of 30 mutants against the 26 needed
(see Status). Its figures come from one run: `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of 6f89974 placed beside the
locked limits, started 23:24 UTC on 2026-12-20 (62 min 4 s). It rebuilt
release 1.1's routed layout (the same `6_final.def` as release 1.1) and its
sign-off run again ended SIGNOFF OPEN with 28 passed. It then built the ECO
(`make eco-layout`), and sign-off on the ECO layout
(`signoff/bearing_prach_eco.toml`) ended SIGNOFF OPEN: 29 checks passed,
the equivalence checks, the frozen start and all goals among them, and the
one open item is error injection, whose `tb/pending` row gives a `tool:`
reason. Every own check on the ECO layout passed: scan shift through all 8
chains with the 48 new flops, the four-state reset check on the patched RTL
and the ECO netlist, the power check on the patched RTL and both netlists,
the clock trees, the SRAM read pins and the strict antenna deck. The release
run on the same layout (`signoff run signoff/bearing_prach_eco.toml
--release`, 9 min 7 s) ended SIGNOFF FAIL with 30 passed, the record among
them, and error injection failed, because a release counts no pending row.
`make handoff-views` and `make eco-handoff` wrote the ECO layout's views and
read them back (20 of 20 interface comparisons, 7 of 7 LEF and GDS checks),
and its LEF equals release 1.1's byte for byte. The run record is
`runs/release_1_2.rst`. Later commits change records and documents, and
mend the ECO script after a last review (a carrier net that the layout lacks
now stops the edit, where it was created empty, and one procedure finds
branch points); `make eco-layout` at 02fcb35 rebuilt the same `6_final.def`
(MD5 6c849407) and the same picture.
Release 1.1's figures below come from its own sign-off run, a clean checkout
of 4a44ff2 on 2026-12-20 (`runs/release_1_1.rst`), which the rebuilt release
1.1 layout of this run repeats.

| Target | Limit | Release 1.1 | Release 1.2 |
|---|---|---|---|
| `clk_core`, func, setup at slow (1.08 V, 125 C) | 7.2338 ns with 0.217 ns uncertainty and 5% OCV; kept at least +0.217 ns | +0.541 ns | +0.516 ns, TNS 0 |
| Hold, func, slow and fast | 0.05 ns uncertainty; kept at least +0.047 ns | +0.374 / +0.117 ns | +0.329 / +0.110 ns |
| Scan shift mode at 40 ns, setup and hold | both corners | +17.820 / +0.117 ns | +17.819 / +0.110 ns |
| Clock insertion delay, skew (slow) | at most 2.7 ns | 1.732 ns, 0.175 ns | 1.740 ns, 0.183 ns |
| SRAM clock branch ahead of its registers | serves the SRAM inputs' hold | 0.77 to 0.82 ns (store), 1.25 to 1.28 ns (buffers) | 0.77 to 0.82 ns, 1.25 to 1.28 ns |
| Static IR drop, worst rail | 3%, of which 1% for the block (Integration notes) | 0.162% | 0.162% |
| Outline, pins, supply straps | fixed at RTL freeze | core 1,887.36 x 1,512.00 um, die 1,907.52 x 1,534.68 um | unchanged, LEF equal to 1.1's byte for byte |
| Routing layers | signals Metal2 to Metal5, nothing on TopMetal2 | met, 0 router violations | met, 0 router violations |
| DRC, LVS, antennas | no marker | clean; strict antenna deck 31 rules, 0 markers | clean; strict antenna deck 31 rules, 0 markers |
| SRAM read pins | within the 64 fF of their delay tables | 6.4 fF | 6.4 fF |
| Segment time, four-segment run | at most 8,192 cycles | 8,192 | 8,192 |
| Report latency | at most 36,864 cycles | 10,529 | 10,529 |
| Coverage | 90% of lines and branches | 100% and 99.7% | 100% (798) and 99.7% (286 of 287) |
| Error injection | 85% of 30, 70% of 20 in control | 83% (25 of 30), `tool:` row; 95% | 83% (25 of 30), `tool:` row; 95% |
| Idle and search activity | no SRAM access or gate pulse while idle beyond the stream's and the ring's | power check passed, RTL and both netlists | power check passed, RTL and both netlists, 51 searches judged in each |
| Power at the workload (typical corner) | at most 32.4 mW | 22.81 mW | 22.84 mW |
| Standard-cell area | at most 775,650 um2 | 709,989 um2 | 714,006 um2 |
| ECO: cells added, moved | at most 202 added, none moved (Specification, ECO targets) | | 156 added, 0 moved |

### Release 1.1 against release 1.2

Release 1.2's layout is release 1.1's routed database with the ECO's edit
(`runs/release_1_2.rst`). Sign-off's `[frozen]` check compares it with
release 1.1's routed DEF.

| | Release 1.1 | Release 1.2 |
|---|---|---|
| Registers | 6,901 | 6,949 (48 new: 16 shadow bits, 16 configuration, 16 the search's copy) |
| Cells added | | 156: 89 gates and 48 flops from the patch, one join gate, 5 clock leaf buffers, 6 reset and scan-enable branch buffers, 6 data isolation and branch buffers, 2 tie cells |
| Cells moved, removed, resized | | 0, 0, 0 |
| Nets rerouted | | 253 |
| `[frozen]` items kept | | ports, pins, pin order, outline, placement, clock tree (its only changes the 48 new sinks and 5 new leaves) |
| Scan chains 5 and 7 | 970, 109 flops | 1,002, 125 flops |
| Setup, slow | +0.541 ns | +0.516 ns |
| Hold, slow / fast | +0.374 / +0.117 ns | +0.329 / +0.110 ns |
| Power at the workload | 22.81 mW | 22.84 mW |
| Standard-cell area | 709,989 um2 | 714,006 um2 |
| Wire length | 2.480 m | 2.508 m |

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

Release 1.2 is not signed off, for the same reason as release 1.1: error
injection counts 25 of 30 mutants against the 26 needed, and its `tb/pending`
row gives a reason of the sign-off command (`tool:`). The patched design
draws the same five survivors as release 1.1, and the one mutant drawn in
the exclusion logic is caught. Two survivors change only power (an SRAM
enabled while idle, the detector's gate held open); the power check catches
them with activity monitors that sign-off's bench may not use, and sign-off's
own proofs that would set them aside stop at 20 s of CPU. One inverted bit
shows only with `test_mode` high (traced in simulation), and two registers
are loaded before every use (`runs/verification.rst`). The `tool:` rows were
tried again with sign-off 1.6d: `make mutants` on release 1.1's RTL and
testbench still ends at 25 of 30 with the same survivors, and no mutant is
set aside.

Closed in 1.2: the signature exclusions in the specification, the interface
and the model, with a generated case of 19 searches; the review of the plan
before the patch (design review, rows X1 to X12) and its fixes; the
testbench patch, whose added phases were each seen failing on a faulty copy;
the ECO flow (`make eco-layout`), which computes the patch by simulating both
netlists, keeps every start cell in place, holds the fanout limit with new
leaf, branch and isolation buffers, stitches the new flops into their
domain's chain, and routes only the changed nets, repeating exactly at 8
threads; the ECO's own sign-off configuration with its `[frozen]` start and
targets; the release 1.2 exception counts; the own checks and hand-off views
on the ECO layout.

Open or thin in 1.2:

- Error injection, above.
- A core reset that failed to clear the exclusions would not be seen at the
  ports, because only a good frame enables the searcher again and it loads
  the exclusions with the other fields (`runs/verification.rst`).
- The ECO adds isolation buffers by a rule of distance and start slack, not
  by timing repair, and left the design's worst setup 25 ps below release
  1.1's. The new shadow flops sit up to 76 um from where the patch aimed
  them, because the ring around them is full.
- The cell ceiling of 202 was derived after the first trial edits, not
  before every ECO run (Specification, ECO targets).
- The release 1.1 layout's own open items stand (below).

Open from release 1.1:

- Hold cells doubled (658 to 1,342), the price of the routed margin of
  0.09 ns and of the second repair at the SRAM inputs.
- The five placement draws of release 1.1 were judged by sign-off's slack
  check alone.
- Release 1.1 is cycle-identical to release 1.0 in functional operation, as
  the testbench shows; an equivalence proof between the two ran out of time.
- The pins of the west and east edges, the scan outputs and `test_mode` moved
  in release 1.1 (Integration notes); release 1.2 keeps them where 1.1 has
  them.
- The power check runs the netlists from unknown values only, and counts no
  gate pulses inside a search.
- Sign-off leaves the SRAMs' insides and metal density unchecked; the
  Integration notes list all it leaves out.
- The cases at 4 chips per cycle are not committed; `make bench-cpc4` writes
  them from the generator for each run.

Release 1.0 stays buildable from its commit: clone the repository beside the
locked limits, check out 2d75aa4 and run `make signoff` and `make handoff`,
as its own README says. Release 1.1 likewise from 4a44ff2. The locked limits
of today equal those both were judged with.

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
| `bash .ci/run` | the test command: what CI runs on every landing (`make ci`), release 1.2's patched sources included | 7 min 20 s (clean checkout of 7fbb09e, `env -i PATH=... bash .ci/run`) |
| `make bench` | the lock, design and testbench checks on the RTL | part of CI |
| `make bench-cpc4` | the design and testbench checks at 4 chips per cycle, on a copy of the top, cases, design description and sign-off configuration that `scripts/bench_width.py` writes under `build/cpc4` and `build/cases/cpc4` (the committed files stay at 8) | part of CI, 45 s |
| `make coverage`, `make mutants` | coverage and error injection of the testbench | part of CI |
| `make crossing-test` | the crossing unit test (synchronizer skew) | part of CI |
| `make power-check`, `make power-check-netlist` | the testbench with activity monitors on every clock gate and SRAM, on the RTL (part of CI), and on release 1.1's synthesized and routed netlists (part of `make own-checks`) | 20 s on the RTL, about 45 s a netlist |
| `make cases-check`, `make model-test` | the cases against their generator, and the model's own tests | part of CI |
| `make ci-flow` | synthesis through detailed placement, the placed-design gate, the floorplan and scan check, equivalence with the RTL and the early sign-off run | part of CI |
| `make final` | synthesis and the layout to GDS | about 1.5 min |
| `make signoff` | `make final`, the whole sign-off run on release 1.1's routed layout, `make eco-layout`, the whole sign-off run on the ECO layout (`signoff/bearing_prach_eco.toml`), then `make eco-own-checks` (`SIGNOFF_FLAGS=--record` records both runs' figures in `runs/signoff.csv`) | 62 min 4 s from a clean checkout of 6f89974 |
| `make own-checks` | the own checks on release 1.1's layout: floorplan and scan targets, scan shift, reset from X, the power check on the netlists, clock trees, SRAM read loads and the strict antenna deck | about 15 min |
| `make antenna-strict` | the strict antenna deck on the GDS, part of `make signoff` | 9 min 40 s in the release 1.0 run |
| `make handoff` | `make final`, then the views into `build/handoff/cpc4/`: GDS, LEF, the netlist with and without supplies, each mode's SDC, one SPEF, and slow and fast Liberty models | 1 min 33 s from a clean checkout, with `make handoff-check` |
| `make handoff-check` | reads the views back: the models in a wrapper against flat timing, the LEF against the integration notes and the GDS | 6 s |
| `make eco-bench`, `make eco-mutants` | release 1.2's patched RTL and testbench (`eco/`, applied to `build/eco/src`): lock, design, bench, and error injection | part of CI |
| `make eco-layout` | synthesis of the patched RTL, the patch, its edit of release 1.1's routed database (`build/flow/results/.../cpc4`), then the final report and GDS in `.../cpc4_eco` | about 40 s after `make final` |
| `make eco-own-checks` | scan shift, reset from X, the power check (patched testbench, RTL and both netlists), clock trees, SRAM read loads and the strict antenna deck on the ECO layout | 13 min 27 s |
| `make eco-handoff` | the ECO layout's views into `build/handoff/cpc4_eco/`, read back, and its LEF compared with release 1.1's (`make handoff` first) | about 15 s |
| `make eco-image` | `doc/layout_eco.png`, the ECO layout with its new cells marked | 5 s |

`build/` is where every result goes; it can be a link to a larger disk.
