# bearing-prach

bearing-prach is the PRACH preamble searcher of a WCDMA small-cell baseband,
hardened flat on IHP SG13G2. It correlates two antennas' samples against the
cell's preamble scrambling code at 128 half-chip delays, separates the 16
signatures with a Hadamard transform, accumulates energy in six SRAMs over 2
to 16 segments, and reports every signature whose peak stands above a
programmable multiple of the mean cell energy, leaving out the signatures
that the host excludes. It runs at 138.24 MHz (`clk_core`) with a 25 MHz
register ring (`clk_ring`) and eight 256x64 SRAMs.

Release 2.3 starts each segment's sweep two samples later, on the sample
that finishes the last buffer word that the sweep reads, so that a pause in
the sample stream can no longer make delays 114 to 127 read a word that has
not been written (specification, Sweeps, Sample buffer and Release 2.3). It
carries release 2.2's status page (configuration frame bit 50; on page 1
status bits 49:34 return the signature exclusions in force) in the RTL, and
it is a new layout from synthesis to GDS in release 2.1's outline, with the
same pins and spare-cell plan: every mask is new.

<img src="doc/layout_routed.png" alt="Release 2.3's routed layout: the eight SRAMs in two rows of four, the logic above and between them" width="320">

## Targets and results

Release 2.3's figures come from its sign-off run: a clean checkout of
8d6ebc8 beside the locked limits ran `make signoff SIGNOFF_FLAGS=--record`
on 2026-12-22 (91 min 42 s), which built the layout from synthesis, ran the
sign-off command and the own checks (`runs/release_2_3.rst`). The commits
after 8d6ebc8 change documents, run records, testbench comments, the
reason text of the pending row and the form of the testbench's pause task
(the same six pauses; `make bench` and `make bench-cpc4` pass on it); a clean checkout of the head rebuilds the same routed
layout (`6_final.def` MD5 1def06a3). Release 2.2's figures are those of
its own sign-off run (commit f22893b).

| Target | Limit or goal | Release 2.3 (8d6ebc8) | Release 2.2 (f22893b) |
|---|---|---|---|
| `clk_core`, func, setup at slow (1.08 V, 125 C) | 7.2338 ns with 0.217 ns uncertainty and 5% OCV; goal at least +0.217 ns | +0.658 ns, TNS 0 | +0.708 ns |
| Hold, every mode, slow and fast | goal at least +0.047 ns | +0.328 / +0.111 ns | +0.372 / +0.120 ns |
| Standard-cell area | goal at most 750,000 um2 | 736,249 um2 | 738,038 um2 |
| Power at the workload (typical corner) | goal at most 32.4 mW | 23.16 mW; 8,843 nJ a run | 23.23 mW; 8,863 nJ a run |
| Segment time, four-segment run | at most 4,096 cycles | 4,096 | 4,096 |
| Report latency | at most 36,864 cycles | 6,469 | 6,433 |
| Reports with pauses in the stream | bit-exact against the model | all, at 8 and at 4 chips per cycle (`late_pause` cases) | wrong after a pause just after sample 512 s + 637 or 638 |
| Coverage | 90% of lines and branches | 100% and 99.7% | 100% and 99.7% |
| Error injection | 85% of 30, 70% of 20 in control | 83% (25 of 30), `tool:` row; 95% | the same |
| `clk_core` insertion, slow | at most 2.7 ns | 1.821 ns largest, port registers' mean 1.730 ns | 1.932 ns, 1.791 ns |
| Static IR drop, worst rail | 1.0%, the block's share of the chip's 3% per rail | 0.163% on `VSS`, 0.134% on `VDD` | 0.172% (then held to 3%) |
| DRC, LVS, antennas | no marker | clean; strict antenna deck 0 markers | clean |
| Outline, pins and LEF | release 1.2's pins | the same pins to the nanometre; the LEF differs from release 2.2's only in the pins' antenna areas | the LEF equals release 2.1's |

| Release | Commit | Sign-off run of a clean checkout | Release run |
|---|---|---|---|
| 1.0 | 2d75aa4 | SIGNOFF PASS | nothing open |
| 1.1 | 4a44ff2 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 1.2 | 6f89974 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 2.0 | 8081c3d | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 2.1 | 54c1ce0 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 2.2 | f22893b | SIGNOFF OPEN on both configurations: error injection, a `tool:` row | SIGNOFF FAIL (`bearing_prach_eco`): error injection |
| 2.3 | 8d6ebc8 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |

Each release rebuilds from its own commit with the limits committed with it:
clone the repository beside the locked limits, check out the commit and run
`make signoff` and `make handoff`, as that commit's README says. Release
2.2's metal-only ECO (`eco/`, `tools/eco.mk`, `tools/eco_route.tcl`,
`signoff/bearing_prach_eco.toml`) runs at f22893b; from release 2.3 those
files stay in the tree but are not part of the build or CI. Release 2.1's
table against 2.0 is in `runs/release_2_1.rst`; the tables that compared
releases 1.0 to 1.2 are in `runs/releases_1_x.md`.

## Status

Closed in release 2.3 (`runs/release_2_3.rst`):

- Late beats: the sweep of segment s starts with sample 512 s + 639. Two new
  cases pause the stream for one sweep and 500 cycles after samples 637 and
  638 of the first segment, and after 512 s + 637 and 512 s + 638 of a
  middle and of the last segment; every report equals the model's at 8 and
  at 4 chips per cycle. On the RTL before the change every paused search
  gave wrong reports at both widths. An assertion in the RTL stops any
  simulation in which a sweep reads a word still being collected or still
  queued.
- The status page is in the RTL and testbench, and the layout was built again
  from synthesis: sign-off, the own checks and the hand-off views (`make
  handoff-check`: 20 of 20 and 9 of 9) pass on it.
- Static IR drop is held to the block's 1.0% share of the chip's 3% per
  rail, and the layout meets it (0.163% on `VSS`, 0.134% on `VDD`).

Open:

- Error injection counts 25 of 30 against 26. Three survivors change only
  power, and the power check fails each of them in all 12 runs, but
  sign-off's proofs that would set them aside stop at 20 s of CPU and its
  bench rules refuse the monitors. Three change no port in functional
  operation. The `tb/pending` row gives the reason of the sign-off command
  (`tool:`); it was tried again in the release run, which gave the same
  six survivors as release 2.2 under new numbers. Releases 1.1 to 2.3 are
  not signed off for this reason alone.
- Sign-off's rtl check passes but leaves 146 of its 23,579 compare points to
  random runs: 136 in the energy stage's squarers and 10 in the Hadamard
  stage's row sums.
- Two faults of the page logic pass every test because no port shows them:
  the page bit not cleared by a core reset (both pages read 0 until a good
  frame loads the page), and the shadow's page bit cleared by a ring reset
  (every load after a ring reset follows a new good update). On page 1 the
  shortened counter and sweep fields are checked only at 0.
- The spare-cell plan leaves no spare flop in the correlators, the Hadamard
  and energy stages or the store (the gated regions): a change that needs a
  register there takes new base layers.
- The routed hold repair once undid its whole round on a draw of an earlier
  spare set of release 2.1; no later draw shows it, and the flow has no
  second strategy for it.
- The run at 4 chips per cycle covers the testbench only; the late-beat
  stream replays 6 of its case's 16 searches, and the pauses are one sweep
  and 500 cycles long at six places of a segment's end.
- Sign-off leaves the SRAMs' insides and metal density unchecked; no dynamic
  IR drop was computed and no ATPG was run. The scan chains' order is new,
  so the scan patterns must be generated again.
- The open items of earlier releases that still apply are listed in their
  run records (`runs/release_1_1.rst`, `runs/release_1_2.rst`,
  `runs/release_2_1.rst`, `runs/release_2_2.rst`).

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
| `bash .ci/run` | the test command: what CI runs on every landing (`make ci`) | 12 min 31 s (clean checkout of fdcced2, `env -i PATH=... bash .ci/run`) |
| `make bench`, `make bench-cpc4` | the lock, design and testbench checks on the RTL at 8 chips per cycle, and the testbench at 4 on a copy under `build/` | part of CI |
| `make coverage`, `make mutants`, `make crossing-test`, `make power-check` | coverage, error injection, the crossing unit test and the activity check of the testbench | part of CI |
| `make ci-flow` | synthesis through placement, the placed-design gate, the floorplan and scan check, equivalence with the RTL and the early sign-off run | part of CI, about 1.5 min |
| `make grt`, `make grt-report` | global routing, and its overflow and timing at both corners, for judging a placement draw | about a minute |
| `make final` | synthesis and the layout to GDS | about 3 min |
| `make signoff` | `make final`, the whole sign-off run on the routed layout and `make own-checks` (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) | 92 min for release 2.3, own checks included |
| `make own-checks` | floorplan and scan targets, scan shift, reset from X, the power check on both netlists, clock trees, SRAM read loads and the strict antenna deck | 17 min for release 2.1 |
| `make routed-timing` | setup, hold, recovery and removal of the routed layout on sign-off's extracted wires, one corner a session | under a minute |
| `make handoff`, `make handoff-check` | the views into `build/handoff/cpc8/`, and reading them back: models against flat timing, the LEF against the integration notes and the GDS | about 25 s after `make final` |
| `make place-timing`, `make size-figures`, `make layout-image-routed` | placed timing, cells by kind and the routed picture | under a minute |
| `make spare-report`, `make spare-map` | the spare cells by kind with area, leakage and the largest distance from a cell to each kind, and their map `doc/layout_spares.png` | seconds |
| `make scan-hops`, `make hold-endpoints` | every scan hop's clocks, hold cells and slack; every endpoint's fast hold on the flow's and on sign-off's wires, compared by kind (after sign-off) | under a minute |

`build/` is where every result goes; it can be a link to a larger disk.
