# bearing-prach

bearing-prach is the PRACH preamble searcher of a WCDMA small-cell baseband,
hardened flat on IHP SG13G2. It correlates two antennas' samples against the
cell's preamble scrambling code at 128 half-chip delays, separates the 16
signatures with a Hadamard transform, accumulates energy in six SRAMs over 2
to 16 segments, and reports every signature whose peak stands above a
programmable multiple of the mean cell energy, leaving out the signatures
that the host excludes. It runs at 138.24 MHz (`clk_core`) with a 25 MHz
register ring (`clk_ring`) and eight 256x64 SRAMs.

Release 2.1 is release 2.0's design (8 chips per cycle, RTL and testbench
unchanged) laid out again as a base for later changes in metal alone: 784
spare cells in 48 clusters stand in the base layers, and the scan chains are
ordered by clock-tree leaf once the tree stands. Outline, floorplan and every
pin are release 2.0's, so a top takes either without a change of its own
(integration notes, Release 2.1). Where the spares stand is drawn in
`doc/layout_spares.png` (`make spare-map`).

<img src="doc/layout_routed.png" alt="Release 2.1 routed, the eight SRAMs in green" width="320">

## Targets and results

Release 2.1 is commit 54c1ce0. Its figures come from its sign-off run: a
clean checkout of 54c1ce0 beside the locked limits ran `make signoff
SIGNOFF_FLAGS=--record` on 2026-12-21 (46 min 5 s), which built synthesis to
GDS (placement draw 2, `6_final.def` MD5 88407149), ran the sign-off command
and the own checks (`runs/release_2_1.rst`). The testbench, coverage and
error-injection figures are the same in CI on a clean checkout of 54c1ce0
(8 min 20 s). Release 2.0's come from its sign-off run (clean checkout of
8081c3d, `runs/release_2_0.rst`).

| Target | Limit | Release 2.1 (54c1ce0), with spares | Release 2.0 (8081c3d) |
|---|---|---|---|
| `clk_core`, func, setup at slow (1.08 V, 125 C) | 7.2338 ns with 0.217 ns uncertainty and 5% OCV; goal at least +0.217 ns | +0.710 ns, TNS 0 | +0.500 ns |
| Hold, every mode, slow and fast | 0.05 ns uncertainty; goal at least +0.047 ns | +0.383 / +0.120 ns | +0.355 / +0.105 ns |
| Shift mode, `clk_core` and `clk_ring` at 40 ns | met | +18.760 ns setup | +19.531 ns |
| Segment time, four-segment run | at most 4,096 cycles | 4,096 | 4,096 |
| Report latency | at most 36,864 cycles | 6,433 | 6,433 |
| Coverage | 90% of lines and branches | 100% (798) and 99.7% (286 of 287) | the same |
| Error injection | 85% of 30, 70% of 20 in control | 83% (25 of 30), `tool:` row; 95% | the same |
| Outline and pins | die 1,907.52 x 1,534.68 um, release 1.2's pins | kept, every pin to the nanometre | kept |
| Spare cells | | 48 clusters: 576 gates, 16 scan flops (13 `clk_core`, 3 `clk_ring`), 192 ties; 9,725 um2, 0.14 uW leakage | none |
| Placed cells, with the 8 SRAMs | ceiling 62,000 | 36,343 | 35,822 |
| Standard-cell area, spares included | goal at most 750,000 um2 | 738,038 um2 | 728,903 um2 |
| Power at the workload (typical corner) | goal at most 32.4 mW | 23.22 mW; 8,858 nJ a run | 22.88 mW; 8,729 nJ |
| `clk_core` insertion, slow | at most 2.7 ns | 1.915 ns largest, port registers' mean 1.791 ns | 1.842 ns, 1.719 ns |
| Static IR drop, worst rail | 3% | 0.172% | 0.175% |
| DRC, LVS, antennas | no marker | clean; strict antenna deck 0 markers | clean |
| Hold cells | | 1,266 (223.5 at scan inputs) | 1,251 (560.8) |
| Utilization of the core | | 52.0% | 51.7% |

| Release | Commit | Sign-off run of a clean checkout | Release run |
|---|---|---|---|
| 1.0 | 2d75aa4 | SIGNOFF PASS | nothing open |
| 1.1 | 4a44ff2 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 1.2 | 6f89974 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 2.0 | 8081c3d | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |
| 2.1 | 54c1ce0 | SIGNOFF OPEN: error injection, a `tool:` row | SIGNOFF FAIL: error injection |

Each release rebuilds from its own commit with the limits committed with it:
clone the repository beside the locked limits, check out the commit and run
`make signoff` (and `make handoff`), as that commit's README says. The tables
that compared releases 1.0 to 1.2 are in `runs/releases_1_x.md`; release
2.0's record is `runs/release_2_0.rst`.

## Status

Closed in release 2.1 (`runs/release_2_1.rst`):

- Spare cells designed for metal-only changes of control and status logic,
  comparisons and counters, a multiplexed field and a register in each
  clock domain (specification, Spare cells), set down by a hook after global
  placement that finds its objects by query, and measured on the routed
  layout: every cell has each spare gate kind within 335 um; `clk_core`
  spare flops stand only where the ungated clock branch runs (370 um from
  any register of its units), because a flop in every cluster cost 1.15 mW.
- Scan-path hold cells traced to their cause: hops between flops under two
  different clock gates, whose derated clock paths share little. Chains are
  ordered by leaf once the tree stands; hold cells ending at scan inputs fell
  from 773.5 to 223.5 on the released draw, all hold cells by 193 (13%).
- A change in metal alone rehearsed on the routed layout (`make spare-eco`):
  two spares put in a control register's data path by wiring only, 4 nets
  routed again, no cell changed; sign-off's frozen check keeps every cell,
  place and the clock tree, and equivalence, LVS and DRC pass.
- Three placement draws judged at global routing, all routed clean; the
  middle one on setup is released. Every goal holds, and the routed hold
  margin was read again against sign-off's extraction (0.079 ns needed on
  2.1, 0.088 ns on 2.0; the margin stays 0.09 ns).
- The specification's sizes and exception counts, the integration notes and
  the hand-off views are release 2.1's; `make own-checks` and `make handoff
  handoff-check` pass on the routed layout.

Open:

- Error injection counts 25 of 30 against 26. Three survivors change only
  power, and the power check fails each of them in all 12 runs, but
  sign-off's proofs that would set them aside stop at 20 s of CPU and its
  bench rules refuse the monitors. Three change no port in functional
  operation. The `tb/pending` row gives the reason of the sign-off command
  (`tool:`); it was tried again in the release run. Releases 1.1 to 2.1 are
  not signed off for this reason alone.
- The metal-only rehearsal keeps the function; a change of function must be
  mapped onto the spares by hand, since no tool here maps a patch onto
  spares. A register in a gated region (correlators, Hadamard, energy,
  store) has no spare flop nearer than 1,371 um.
- The routed hold repair once undid its whole round on a draw of an earlier
  spare set (write data of one store SRAM left at +0.027 ns on the flow's
  wires); no draw of the final set shows it, and the flow has no second
  strategy for it.
- The run at 4 chips per cycle covers the testbench only; the late-beat
  stream replays 6 of its case's 16 searches, and its seed was picked with a
  probe on a copy of the RTL's write queue.
- Sign-off leaves the SRAMs' insides and metal density unchecked; no dynamic
  IR drop was computed and no ATPG was run.
- The open items of releases 1.1 and 1.2 that still apply are listed in
  their run records (`runs/release_1_1.rst`, `runs/release_1_2.rst`).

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
| `bash .ci/run` | the test command: what CI runs on every landing (`make ci`) | 8 min 20 s (clean checkout of 54c1ce0, `env -i PATH=... bash .ci/run`) |
| `make bench`, `make bench-cpc4` | the lock, design and testbench checks on the RTL at 8 chips per cycle, and the testbench at 4 on a copy under `build/` | part of CI |
| `make coverage`, `make mutants`, `make crossing-test`, `make power-check` | coverage, error injection, the crossing unit test and the activity check of the testbench | part of CI |
| `make ci-flow` | synthesis through placement, the placed-design gate, the floorplan and scan check, equivalence with the RTL and the early sign-off run | part of CI, about 1.5 min |
| `make grt`, `make grt-report` | global routing, and its overflow and timing at both corners, for judging a placement draw | about a minute |
| `make final` | synthesis and the layout to GDS | about 1.5 min |
| `make signoff` | `make final`, the whole sign-off run on the routed layout, then `make own-checks` (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) | 46 min 5 s for release 2.1, own checks included |
| `make own-checks` | floorplan and scan targets, scan shift, reset from X, the power check on both netlists, clock trees, SRAM read loads and the strict antenna deck | 17 min for release 2.1 |
| `make routed-timing` | setup, hold, recovery and removal of the routed layout on sign-off's extracted wires, one corner a session | under a minute |
| `make handoff`, `make handoff-check` | the views into `build/handoff/cpc8/`, and reading them back: models against flat timing, the LEF against the integration notes and the GDS | about 25 s after `make final` |
| `make place-timing`, `make size-figures`, `make layout-image-routed` | placed timing, cells by kind and the routed picture | under a minute |
| `make spare-report`, `make spare-map` | the spare cells by kind with area, leakage and the largest distance from a cell to each kind, and their map `doc/layout_spares.png` | seconds |
| `make spare-eco`, `make spare-eco-signoff` | a change in metal alone rehearsed on the routed layout, and its sign-off against the layout as the frozen start | 18 s; 28 min |
| `make scan-hops`, `make hold-endpoints` | every scan hop's clocks, hold cells and slack; every endpoint's fast hold on the flow's and on sign-off's wires, compared by kind (after sign-off) | under a minute |
| `make eco-layout` | the ECO stage, for a change in `eco/` on the routed layout in `ECO_START`; it stops while `eco/` holds no patch | |

`build/` is where every result goes; it can be a link to a larger disk.
