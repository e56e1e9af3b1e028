# bearing-prach

bearing-prach is the PRACH preamble searcher of a WCDMA small-cell baseband,
hardened flat on IHP SG13G2. It correlates two antennas' samples against the
cell's preamble scrambling code at 128 half-chip delays, separates the 16
signatures with a Hadamard transform, accumulates energy in six SRAMs over 2
to 16 segments, and reports every signature whose peak stands above a
programmable multiple of the mean cell energy, leaving out the signatures
that the host excludes. It runs at 138.24 MHz (`clk_core`) with a 25 MHz
register ring (`clk_ring`) and eight 256x64 SRAMs.

Release 2.0 (commit 8081c3d) is the grade of 8 chips per cycle: a
sweep takes 4,096 cycles where release 1.2, at 4 chips per cycle, takes
8,192. It is laid out from synthesis to GDS in release 1.2's outline, with
every pin where release 1.2 has it, so a top can take either release
without a change of its own (integration notes, Release 2.0).

<img src="doc/layout_routed.png" alt="Release 2.0 routed, the eight SRAMs in green" width="320">

## Targets and results

Release 2.0's figures come from its sign-off run: a clean checkout of
8081c3d beside the locked limits ran `make signoff SIGNOFF_FLAGS=--record`
on 2026-12-21 (43 min 8 s), which built synthesis to GDS, ran the
sign-off command and the own checks (`runs/release_2_0.rst`). The testbench,
coverage and error-injection figures are the same in CI on a clean checkout
of 8081c3d (7 min 19 s). Release 1.2's come from its sign-off run (clean checkout of
6f89974, `runs/release_1_2.rst`).

| Target | Limit | Release 2.0, 8 chips per cycle | Release 1.2, 4 chips per cycle |
|---|---|---|---|
| `clk_core`, func, setup at slow (1.08 V, 125 C) | 7.2338 ns with 0.217 ns uncertainty and 5% OCV; goal at least +0.217 ns | +0.500 ns, TNS 0 | +0.516 ns |
| Hold, every mode, slow and fast | 0.05 ns uncertainty; goal at least +0.047 ns | +0.355 / +0.105 ns | +0.329 / +0.110 ns |
| Shift mode, `clk_core` and `clk_ring` at 40 ns | met | +19.531 ns setup | +17.819 ns |
| Segment time, four-segment run | at most 4,096 cycles | 4,096 | 8,192 (its limit then) |
| Report latency | at most 36,864 cycles | 6,433 | 10,529 |
| Coverage | 90% of lines and branches | 100% (798) and 99.7% (286 of 287) | the same |
| Error injection | 85% of 30, 70% of 20 in control | 83% (25 of 30), `tool:` row; 95% | 83%, `tool:` row; 95% |
| Equivalence, routed netlist against the RTL | proved | equivalent (96 of 23,573 compare points on 20,000 random cycles, not proofs) | equivalent |
| Outline and pins | die 1,907.52 x 1,534.68 um, release 1.2's pins | kept, every pin to the nanometre | |
| Placed cells, with the 8 SRAMs | ceiling 62,000 | 35,822 | 35,234 |
| Standard-cell area | goal at most 750,000 um2 | 728,903 um2 | 714,006 um2 |
| Power at the workload (typical corner) | goal at most 32.4 mW | 22.88 mW; 8,729 nJ a run (-7.0%) | 22.84 mW; 9,390 nJ |
| `clk_core` insertion, slow | at most 2.7 ns | 1.842 ns largest, port registers' mean 1.719 ns | 1.740 ns, 1.596 ns |
| Static IR drop, worst rail | 3% | 0.175% | 0.162% |
| DRC, LVS, antennas | no marker | clean; strict antenna deck 0 markers | clean |
| Utilization of the core | | 51.7% | 51.1% |

| Release | Commit | Sign-off run of a clean checkout | Release run |
|---|---|---|---|
| 1.0 | 2d75aa4 | SIGNOFF PASS | nothing open |
| 1.1 | 4a44ff2 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 1.2 | 6f89974 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 2.0 | 8081c3d | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |

Each release rebuilds from its own commit with the limits committed with it:
clone the repository beside the locked limits, check out the commit and run
`make signoff` (and `make handoff`), as that commit's README says. The tables
that compared releases 1.0 to 1.2 are in `runs/releases_1_x.md`.

## Status

Closed in release 2.0:

- Layout at 8 chips per cycle to GDS, with scan, clock gating, the power
  grid, the clock tree, routing and fill, in the frozen outline and
  floorplan. Every signal pin is placed from release 1.2's routed layout,
  and `make handoff-check` reads the LEF against the integration notes' pin
  table, which is unchanged.
- The core reset has a tree of its own, built from the placement: five
  buffers from the synchronizer to each of 6,855 reset pins, where placement
  had made chains 28 deep. Recovery is +3.77 ns at the slow corner and
  removal +0.35 ns at the fast one on the routed layout (specification,
  Reset distribution).
- Three placement draws were judged at global routing and all routed clean;
  the released layout is the middle one at global routing, chosen before
  detailed routing (`runs/release_2_0.rst`).
- Every goal set before the first route holds (setup, hold, area, power),
  and the energy of the workload is 7% below release 1.2's (review row W5).
- Hold cells by kind, the hold margin that sign-off's extraction needs, and
  the two placement slew misses on SRAM data pins traced to their cause
  (`runs/release_2_0.rst`).
- The specification's exception counts and the integration notes' insertion
  delay, port timing, power and area are those of the 2.0 layout; the
  hand-off views are built and read back (20 of 20 interface comparisons, 9
  of 9 layout checks).
- The locked segment limit is 4,096 cycles at 8 chips per cycle (review row
  W3).

Open:

- Error injection counts 25 of 30 against 26. Three survivors change only
  power, and the power check fails each of them in all 12 runs, but
  sign-off's proofs that would set them aside stop at 20 s of CPU and its
  bench rules refuse the monitors. Three change no port in functional
  operation. The `tb/pending` row gives the reason of the sign-off command
  (`tool:`); it was tried again with sign-off 1.6d in the release run.
  Releases 1.1, 1.2 and 2.0 are not signed off for this reason alone.
- The run at 4 chips per cycle covers the testbench only; coverage and error
  injection run at 8.
- The late-beat stream replays 6 of its case's 16 searches, to stay inside
  the bench's 6 s a run, and its seed was picked with a probe on a copy of
  the RTL's write queue. A word dropped from the write queue in that stream
  shows only in the power check, which CI runs and sign-off's bench does
  not.
- Sign-off leaves the SRAMs' insides and metal density unchecked, and no
  dynamic IR drop was computed.
- The open items of releases 1.1 and 1.2 that still apply are listed in
  their run records (`runs/release_1_1.rst`, `runs/release_1_2.rst`): a core
  reset that failed to clear the exclusions would not be seen at the ports;
  the power check runs the netlists from unknown values only.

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
| `bash .ci/run` | the test command: what CI runs on every landing (`make ci`) | 7 min 19 s (clean checkout of 8081c3d, `env -i PATH=... bash .ci/run`) |
| `make bench`, `make bench-cpc4` | the lock, design and testbench checks on the RTL at 8 chips per cycle, and the testbench at 4 on a copy under `build/` | part of CI |
| `make coverage`, `make mutants`, `make crossing-test`, `make power-check` | coverage, error injection, the crossing unit test and the activity check of the testbench | part of CI |
| `make ci-flow` | synthesis through placement, the placed-design gate, the floorplan and scan check, equivalence with the RTL and the early sign-off run | part of CI, about 1.5 min |
| `make grt`, `make grt-report` | global routing, and its overflow and timing at both corners, for judging a placement draw | about a minute |
| `make final` | synthesis and the layout to GDS | about 1.5 min |
| `make signoff` | `make final`, the whole sign-off run on the routed layout, then `make own-checks` (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) | 43 min 8 s for release 2.0, own checks included |
| `make own-checks` | floorplan and scan targets, scan shift, reset from X, the power check on both netlists, clock trees, SRAM read loads and the strict antenna deck | 11 min |
| `make routed-timing` | setup, hold, recovery and removal of the routed layout on sign-off's extracted wires, one corner a session | under a minute |
| `make handoff`, `make handoff-check` | the views into `build/handoff/cpc8/`, and reading them back: models against flat timing, the LEF against the integration notes and the GDS | about 25 s after `make final` |
| `make place-timing`, `make size-figures`, `make layout-image-routed` | placed timing, cells by kind and the routed picture | under a minute |
| `make eco-layout` | the ECO stage, for a change in `eco/` on the routed layout in `ECO_START`; it stops while `eco/` holds no patch | |

`build/` is where every result goes; it can be a link to a larger disk.
