# bearing-prach

bearing-prach is the PRACH preamble searcher of a WCDMA small-cell baseband,
hardened flat on IHP SG13G2. It correlates two antennas' samples against the
cell's preamble scrambling code at 128 half-chip delays, separates the 16
signatures with a Hadamard transform, accumulates energy in six SRAMs over 2
to 16 segments, and reports every signature whose peak stands above a
programmable multiple of the mean cell energy, leaving out the signatures
that the host excludes. It runs at 138.24 MHz (`clk_core`) with a 25 MHz
register ring (`clk_ring`) and eight 256x64 SRAMs.

Release 2.2 adds a status page to release 2.1's taped-out base in metal
alone: configuration frame bit 50 selects it, and on page 1 status bits 49:34
return the signature exclusions in force, so a host confirms new exclusions
in one frame. No base-layer cell is added, moved, resized or removed; 23 of
release 2.1's 784 spare cells do the work, and six masks change (Via1 to
Metal4). Release 2.1's RTL, testbench, constraints and flow stay as they
are, and `make final` still rebuilds its routed layout; the change is kept as
patches in `eco/` and made by a scripted stage on that layout (specification,
Release 2.2; integration notes, Release 2.2).

<img src="doc/layout_eco.png" alt="Release 2.2: the spares that the change uses in red, the others in blue, the eight SRAMs in yellow" width="320">

## Targets and results

Release 2.2 is commit f22893b, on release 2.1's layout (commit 54c1ce0,
`6_final.def` MD5 88407149). Its figures come from its sign-off run: a
clean checkout of f22893b beside the locked limits ran `make signoff
SIGNOFF_FLAGS=--record` on 2026-12-21 (102 min 27 s), which rebuilt release 2.1's
layout, ran the sign-off command and the own checks on it, then ran the ECO
stage, the sign-off command on its configuration `bearing_prach_eco` and the
own checks on the ECO layout (`runs/release_2_2.rst`). Release 2.1's
figures come from the same run's first half, which gave release 2.1's
figures again.

| Target | Limit or goal | Release 2.2 (f22893b) | Release 2.1 (54c1ce0) |
|---|---|---|---|
| `clk_core`, func, setup at slow (1.08 V, 125 C) | 7.2338 ns with 0.217 ns uncertainty and 5% OCV; goal at least +0.217 ns | +0.708 ns, TNS 0 | +0.710 ns |
| Hold, every mode, slow and fast | goal at least +0.047 ns | +0.372 / +0.120 ns | +0.383 / +0.120 ns |
| Cells added, moved, removed, resized | goal 0 each | 0, 0, 0, 0 | |
| Nets routed again | goal at most 82 (the mapping's) | 82 | |
| Masks changed (layer by layer against release 2.1's GDS) | | Via1, Metal2, Via2, Metal3, Via3, Metal4 | |
| Frozen against release 2.1's layout | ports, pins, pin order, outline, base layers, clock tree, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 | 0 changes | |
| Standard-cell area | goal at most 750,000 um2 | 738,038 um2 (the same cells) | 738,038 um2 |
| Power at the workload (typical corner) | goal at most 32.4 mW | 23.23 mW; 8,863 nJ a run | 23.22 mW; 8,858 nJ |
| Segment time, four-segment run | at most 4,096 cycles | 4,096 | 4,096 |
| Report latency | at most 36,864 cycles | 6,433 | 6,433 |
| Coverage | 90% of lines and branches | 100% and 99.7% | the same |
| Error injection | 85% of 30, 70% of 20 in control | 83% (25 of 30), `tool:` row; 95% | the same |
| `clk_core` insertion, slow | at most 2.7 ns | 1.932 ns largest, port registers' mean 1.791 ns | 1.915 ns, 1.791 ns |
| Static IR drop, worst rail | 3% | 0.172% | 0.172% |
| DRC, LVS, antennas | no marker | clean; strict antenna deck 0 markers | clean |
| Outline, pins and LEF | release 1.2's pins | the LEF equals release 2.1's | kept |

| Release | Commit | Sign-off run of a clean checkout | Release run |
|---|---|---|---|
| 1.0 | 2d75aa4 | SIGNOFF PASS | nothing open |
| 1.1 | 4a44ff2 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 1.2 | 6f89974 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 2.0 | 8081c3d | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 2.1 | 54c1ce0 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 2.2 | f22893b | SIGNOFF OPEN on both configurations: error injection, a `tool:` row | SIGNOFF FAIL (`bearing_prach_eco`): error injection |

Each release rebuilds from its own commit with the limits committed with it:
clone the repository beside the locked limits, check out the commit and run
`make signoff` (and `make handoff`, `make eco-handoff`), as that commit's
README says. Release 2.1's table against 2.0 is in `runs/release_2_1.rst`;
the tables that compared releases 1.0 to 1.2 are in `runs/releases_1_x.md`.

## Status

Closed in release 2.2 (`runs/release_2_2.rst`):

- The status page, specified with its confirmation rules, reviewed before
  the patches were written (design review, Release 2.2 review: 15 rows, each
  with the test or run that covers it), and tested in four of the twelve
  testbench runs; eight faulty copies of the RTL each fail a new check.
- The change mapped onto spares by a scripted stage on release 2.1's routed
  database (`make eco-final`): it finds registers, hold gates, load enables
  and free spares by query, holds every other net's wiring while the 82
  changed nets are routed on Metal2 to Metal4, cures antennas with metal
  alone, and stops on a changed cell, a rewired net, an antenna or an upper
  mask. A second run gives the same DEF.
- Sign-off's frozen check keeps every base-layer cell, the clock tree, the
  pins and the masks from Via4 up; equivalence with the resynthesized and
  with the patched RTL, LVS, DRC, gate-level simulation and every goal pass.
  The hand-off views of the ECO layout pass `make handoff-check` (20 of 20
  and 9 of 9), and the LEF equals release 2.1's.

Open:

- Error injection counts 25 of 30 against 26 on both configurations. Three
  survivors change only power, and the power check fails each of them in
  all 12 runs, but sign-off's proofs that would set them aside stop at 20 s
  of CPU and its bench rules refuse the monitors. Three change no port in
  functional operation. The `tb/pending` rows give the reason of the
  sign-off command (`tool:`); they were tried again in the release run,
  which gave the same survivors.
  Releases 1.1 to 2.2 are not signed off for this reason alone.
- Two faults of the page logic pass every test because no port shows them:
  the page bit not cleared by a core reset (both pages read 0 until a good
  frame loads the page), and the shadow's page bit cleared by a ring reset
  (every load after a ring reset follows a new good update). On page 1 the
  shortened counter and sweep fields are checked only at 0.
- Sign-off's rtl check of the ECO netlist passes but leaves 149 of its
  23,579 compare points, all in the energy stage's squarers, to random runs
  (release 2.1's leaves 151 in the same run). The team's equivalence tool,
  tried on the ECO netlist as a stand-in, ended inconclusive at its 600 s
  budget (`make eco-equivalence`, not part of the own checks).
- The release 2.1 base has no spare flop in the correlators, the Hadamard
  and energy stages or the store (the gated regions): a spare flop there
  could have been joined to its region's gated leaf when the base was
  built. A change that needs a register there takes new base layers.
- 17 spare MUX2s and one BUF4 of the base are shut in by wiring that a
  metal-only change must keep; 18 of the 96 MUX2s are now used, and
  clusters 14, 21, 22, 23, 24, 26, 28, 30 and 34, around the control and
  status registers, have no usable MUX2 left.
- The routed hold repair once undid its whole round on a draw of an earlier
  spare set; no draw of the final set shows it, and the flow has no second
  strategy for it.
- The run at 4 chips per cycle covers the testbench only; the late-beat
  stream replays 6 of its case's 16 searches.
- Sign-off leaves the SRAMs' insides and metal density unchecked; no dynamic
  IR drop was computed and no ATPG was run.
- The open items of earlier releases that still apply are listed in their
  run records (`runs/release_1_1.rst`, `runs/release_1_2.rst`,
  `runs/release_2_1.rst`).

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
| `bash .ci/run` | the test command: what CI runs on every landing (`make ci`) | 11 min 35 s (clean checkout of 2a0f472, `env -i PATH=... bash .ci/run`) |
| `make bench`, `make bench-cpc4` | the lock, design and testbench checks on the RTL at 8 chips per cycle, and the testbench at 4 on a copy under `build/` | part of CI |
| `make coverage`, `make mutants`, `make crossing-test`, `make power-check` | coverage, error injection, the crossing unit test and the activity check of the testbench | part of CI |
| `make ci-flow` | synthesis through placement, the placed-design gate, the floorplan and scan check, equivalence with the RTL and the early sign-off run | part of CI, about 1.5 min |
| `make grt`, `make grt-report` | global routing, and its overflow and timing at both corners, for judging a placement draw | about a minute |
| `make final` | synthesis and the layout to GDS | about 1.5 min |
| `make signoff` | `make final`, the whole sign-off run on the routed layout and `make own-checks`, then `make eco-signoff` on the ECO layout (`SIGNOFF_FLAGS=--record` records both configurations' figures in `runs/signoff.csv`) | 102 min for release 2.2, both layouts and own checks included |
| `make own-checks` | floorplan and scan targets, scan shift, reset from X, the power check on both netlists, clock trees, SRAM read loads and the strict antenna deck | 17 min for release 2.1 |
| `make routed-timing` | setup, hold, recovery and removal of the routed layout on sign-off's extracted wires, one corner a session | under a minute |
| `make handoff`, `make handoff-check` | the views into `build/handoff/cpc8/`, and reading them back: models against flat timing, the LEF against the integration notes and the GDS | about 25 s after `make final` |
| `make place-timing`, `make size-figures`, `make layout-image-routed` | placed timing, cells by kind and the routed picture | under a minute |
| `make spare-report`, `make spare-map` | the spare cells by kind with area, leakage and the largest distance from a cell to each kind, and their map `doc/layout_spares.png` | seconds |
| `make scan-hops`, `make hold-endpoints` | every scan hop's clocks, hold cells and slack; every endpoint's fast hold on the flow's and on sign-off's wires, compared by kind (after sign-off) | under a minute |
| `make eco-sources`, `make eco-bench`, `make eco-mutants` | the patched copy of the sources under `build/eco/src`, and its lock, design, testbench and error-injection checks | part of CI, about 4.5 min |
| `make eco-map`, `make eco-final` | release 2.2's mapping onto spares without routing; the metal-only ECO on the routed layout in `ECO_START`, with the final report, DEF and GDS | 4 s; about 30 s after `make final` |
| `make eco-signoff`, `make eco-own-checks` | the ECO layout, the sign-off run of `signoff/bearing_prach_eco.toml` and the own checks on it (part of `make signoff`) | |
| `make eco-handoff`, `make eco-image`, `make eco-masks` | the ECO layout's views and their read-back with the LEF compared with the start's; its picture with the used spares marked; the masks that differ from the start's GDS | about a minute; seconds; 6 min |
| `make eco-layout` | the ECO stage that adds cells (new base layers), for a change that spares cannot make | |

`build/` is where every result goes; it can be a link to a larger disk.
