# bearing-prach

bearing-prach is the PRACH preamble searcher of a WCDMA small-cell baseband,
hardened flat on IHP SG13G2. It correlates two antennas' samples against the
cell's preamble scrambling code at 128 half-chip delays, separates the 16
signatures with a Hadamard transform, accumulates energy in six SRAMs over 2
to 16 segments, and reports every signature whose peak stands above a
programmable multiple of the mean cell energy, leaving out the signatures
that the host excludes. It runs at 138.24 MHz (`clk_core`) with a 25 MHz
register ring (`clk_ring`) and eight 256x64 SRAMs.

The main line is ahead of the last release. It holds release 1.2's function
at 8 chips per cycle in each correlator, the grade planned for release 2.0,
in release 1.2's outline and pins: a sweep takes 4,096 cycles where releases
1.0 to 1.2, built at 4 chips per cycle, take 8,192. The main line is laid out
through placement only. Releases 1.0 to 1.2 rebuild from their own commits
and were judged with the limits file committed with them.

<img src="doc/layout_placed.png" alt="Main line placed at 8 chips per cycle, the eight SRAMs in green" width="320">

## Targets and results

| Release | Commit | Sign-off run of a clean checkout | Release run |
|---|---|---|---|
| 1.0 | 2d75aa4 | SIGNOFF PASS | nothing open |
| 1.1 | 4a44ff2 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 1.2 | 6f89974 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| main, 8 chips per cycle | 6e1e435 | not laid out beyond placement | |

The main line's figures come from two sources. The testbench, coverage,
error injection, power check and placement figures are those of CI on a
clean checkout of 6e1e435 (`env -i PATH=... bash .ci/run`, 2026-12-21, 6 min
46 s), whose placement (`3_place.def`, MD5 ae4d311f) equals the one measured
in the run record of the first release 2.0 placement
(`runs/release_2_0_placement.rst`), where the sizes and placed timing are
read. Release 1.2's figures come from its sign-off run (a clean checkout of
6f89974, `make signoff SIGNOFF_FLAGS=--record`, 2026-12-20,
`runs/release_1_2.rst`), on the ECO layout built from release 1.1's routed
database.

| Target | Limit | Main line, 8 chips per cycle | Release 1.2, 4 chips per cycle |
|---|---|---|---|
| `clk_core`, func, setup at slow (1.08 V, 125 C) | 7.2338 ns with 0.217 ns uncertainty and 5% OCV; kept at least +0.217 ns | +0.742 ns at placement, ideal clocks (flow's report) | +0.516 ns, TNS 0 (sign-off) |
| Hold, func, slow and fast | 0.05 ns uncertainty; kept at least +0.047 ns | not measured (no clock tree) | +0.329 / +0.110 ns |
| Segment time, four-segment run | the chosen width's sweep: 4,096 cycles at 8 (the locked goal still allows 8,192) | 4,096 | 8,192 |
| Report latency | at most 36,864 cycles | 6,433 | 10,529 |
| Testbench at the other width | every run passes | 16 of 16 at 4 chips per cycle (`make bench-cpc4`) | |
| Coverage | 90% of lines and branches | 100% (798) and 99.7% (286 of 287) | 100% (798) and 99.7% (286 of 287) |
| Error injection | 85% of 30, 70% of 20 in control | 83% (25 of 30), `tool:` row; 95% | 83% (25 of 30), `tool:` row; 95% |
| Idle and search activity | no SRAM access or gate pulse while idle beyond the stream's and the ring's | power check passed on the RTL (CI), and on the synthesized and placed netlists (`make verify`), 71 monitors, 60 searches judged | passed on the RTL and both netlists |
| Equivalence, placed netlist against the RTL | proved | equivalent | equivalent (sign-off) |
| Outline and pins | fixed at RTL freeze: die 1,907.52 x 1,534.68 um | kept (floorplan check) | kept |
| Placed cells, with the 8 SRAMs | planned about 31,000; ceiling 62,000 | 33,341 at placement | 35,234 routed |
| Standard-cell area | at most 775,650 um2 (release 1.1's goal) | 690,290 um2 at placement | 714,006 um2 routed |
| Utilization of the core | | 50.3% at placement | |
| Power at the workload (typical corner) | at most 32.4 mW (release 1.1's goal) | not measured | 22.84 mW |
| Static IR drop, DRC, LVS, antennas | 3%; no marker | not run | 0.162%; clean |

### Release 1.1 against release 1.2

The tables below are the releases' records, at 4 chips per cycle.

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

### Main line

Closed on the main line:

- Release 1.2's RTL and testbench changes are part of `rtl/` and `tb/`, so
  the exclusions are the main line's function. The ECO scripts stay as the
  flow's ECO stage (`make eco-layout`), which takes its start in `ECO_START`
  and the change from patches in `eco/`, and stops while `eco/` holds none.
  Its edit script lost two steps that did nothing, and on release 1.2's
  commit with release 1.1's routed start it still builds release 1.2's
  routed DEF byte for byte (MD5 6c849407, `runs/release_2_0_placement.rst`).
- The top, the flow, sign-off's configuration and the case generator default
  to 8 chips per cycle, and the committed cases are at 8. The generator
  writes the cases of 4 chips per cycle into another folder.
- A design review of the 8-chips-per-cycle grade (design review, rows W1 to
  W6) found no fault in the RTL or the model. It found two testbench faults
  that failed CI at the new width, which are fixed, and a late-beat stream
  that no run sent, which is now a test.
- The testbench holds at both widths: `make bench` at 8 and `make
  bench-cpc4` at 4 both pass 16 of 16, and the power check expects the
  monitors that each width gives (71 at 8, 75 at 4). Every changed check
  was seen failing on a faulty copy (`runs/verification.rst`).
- The first synthesis and placement at 8 chips per cycle are measured beside
  release 1.2's RTL placed at 4 by the same flow
  (`runs/release_2_0_placement.rst`). On that placement the own checks of
  `make verify` passed: scan shift through all 8 chains, reset from unknown
  values, and the power check on the RTL, the synthesized and the placed
  netlists (`runs/verification.rst`).

Open on the main line:

- Nothing is laid out beyond placement, so hold, power, IR drop, DRC, LVS
  and the clock tree are not measured at 8 chips per cycle, and release
  2.0's area and power goals are not yet set. The review (row W5) asks for
  the power goal to be set from the first routed run, with the workload
  energy beside the power, since the run at 8 chips per cycle is shorter.
- Error injection counts 25 of 30 against 26 at 8 chips per cycle too.
  Three survivors change only power, and the power check fails each of them
  in all 12 runs, but sign-off's proofs that would set them aside stop at
  20 s of CPU and its bench rules refuse the monitors. Three change no port
  in functional operation. The `tb/pending` row gives the reason of the
  sign-off command (`tool:`), tried again with sign-off 1.6d at
  `patience = 4`.
- The locked throughput goal allows 8,192 cycles, the sweep at 4 chips per
  cycle. At 8 the requirements allow 4,096, which only the testbench holds
  today (review row W3).
- The reset recovery is the one path group that is clearly tighter at 8
  (+1.08 ns against +1.82 ns at placement), through a chain of placement
  buffers with no tree of its own.
- The flow's placement report lists two slew misses on store SRAM data pins
  at 8 that OpenROAD does not see on the same placement; the two readings
  were not reconciled.
- The specification's timing-exception endpoint counts are still those of
  the layouts at 4 chips per cycle.
- The run at 4 chips per cycle covers the testbench only; coverage and
  error injection run at 8, and the power check at 4 was run by hand.
- The late-beat stream replays 6 of its case's 16 searches, to stay inside
  the bench's 6 s a run, and its seed was picked with a probe on a copy of
  the RTL's write queue so that it reaches the longest waits. A word dropped
  from the write queue in that stream shows only in the power check, which
  CI runs and sign-off's bench does not.

### Releases

Release 1.2 is not signed off, for the same reason as release 1.1: error
injection counts 25 of 30 mutants against the 26 needed, and its `tb/pending`
row gives a reason of the sign-off command (`tool:`). Two survivors change
only power and are caught by the power check, one inverted bit shows only
with `test_mode` high, and two registers are loaded before every use. Its
other open items, and those of release 1.1, are listed in the run records
`runs/release_1_2.rst` and `runs/release_1_1.rst`:

- A core reset that failed to clear the exclusions would not be seen at the
  ports.
- The ECO adds isolation buffers by a rule of distance and start slack, not
  by timing repair, and left setup 25 ps below release 1.1's.
- Hold cells doubled in release 1.1 (658 to 1,342).
- The five placement draws of release 1.1 were judged by sign-off's slack
  check alone.
- An equivalence proof between releases 1.0 and 1.1 ran out of time.
- The pins of the west and east edges, the scan outputs and `test_mode`
  moved in release 1.1 (Integration notes).
- The power check runs the netlists from unknown values only, and counts no
  gate pulses inside a search.
- Sign-off leaves the SRAMs' insides and metal density unchecked.

Each release rebuilds from its commit: clone the repository beside the
locked limits, check out the commit and run `make signoff` (and `make
handoff`), as that commit's README says.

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
| `bash .ci/run` | the test command: what CI runs on every landing (`make ci`) | 6 min 46 s (clean checkout of 6e1e435, `env -i PATH=... bash .ci/run`) |
| `make bench` | the lock, design and testbench checks on the RTL at 8 chips per cycle | part of CI |
| `make bench-cpc4` | the design and testbench checks at 4 chips per cycle, on a copy of the top, cases, design description and sign-off configuration that `scripts/bench_width.py` writes under `build/cpc4` and `build/cases/cpc4` (the committed files stay at 8) | part of CI, 45 s |
| `make coverage`, `make mutants` | coverage and error injection of the testbench | part of CI |
| `make crossing-test` | the crossing unit test (synchronizer skew) | part of CI |
| `make power-check`, `make power-check-netlist` | the testbench with activity monitors on every clock gate and SRAM, on the RTL (part of CI), and on the synthesized and routed netlists (part of `make own-checks`) | 20 s on the RTL, about 45 s a netlist |
| `make cases-check`, `make model-test` | the cases against their generator, and the model's own tests | part of CI |
| `make ci-flow` | synthesis through detailed placement, the placed-design gate, the floorplan and scan check, equivalence with the RTL and the early sign-off run | part of CI, about 1.5 min |
| `make place-timing`, `make size-figures` | slow-corner timing of the placement, and cells by kind, area and utilization of the synthesized netlist and the placement | under a minute |
| `make final` | synthesis and the layout to GDS | not run at 8 chips per cycle |
| `make signoff` | `make final`, the whole sign-off run on the routed layout, then `make own-checks` (`SIGNOFF_FLAGS=--record` records the run's figures in `runs/signoff.csv`) | not run at 8 chips per cycle; 62 min 4 s for release 1.2 |
| `make own-checks` | the own checks on the routed layout: floorplan and scan targets, scan shift, reset from X, the power check on the netlists, clock trees, SRAM read loads and the strict antenna deck | about 15 min at release 1.1 |
| `make antenna-strict` | the strict antenna deck on the GDS, part of `make own-checks` | 9 min 40 s in the release 1.0 run |
| `make handoff` | `make final`, then the views into `build/handoff/cpc8/`: GDS, LEF, the netlist with and without supplies, each mode's SDC, one SPEF, and slow and fast Liberty models | 1 min 33 s at release 1.1, with `make handoff-check` |
| `make handoff-check` | reads the views back: the models in a wrapper against flat timing, the LEF against the integration notes and the GDS | 6 s |
| `make eco-layout` | the ECO stage: synthesis of the RTL with the patches in `eco/` applied (in `build/eco/src`), the patch found by simulating both netlists, its edit of the routed start in `ECO_START` (the main layout by default), then the final report and GDS in `.../cpc8_eco`; it stops while `eco/` holds no patch | about 40 s at release 1.2 |
| `make eco-own-checks`, `make eco-handoff` | the own checks and the hand-off views on the edited layout, its LEF compared with the start's | 13 min 27 s and 15 s at release 1.2 |
| `make eco-bench`, `make eco-mutants` | the patched sources' bench and error injection, with the edited layout's sign-off configuration in `ECO_CONFIG` | |
| `make layout-image`, `make eco-image` | `doc/layout_placed.png`, and a picture of an edited layout with its new cells marked | 5 s |

`build/` is where every result goes; it can be a link to a larger disk.
