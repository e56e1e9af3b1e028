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

Figures come from the first full pass to GDS at commit f2655bb, with the
RTL frozen at e8a4ee9 (run record `runs/first_full_pass.rst`, whole sign-off
run `make signoff`), and from the testbench at commit 9f5664c.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core`, func, setup at slow (1.08 V, 125 C) | 7.2338 ns with 0.217 ns uncertainty and 5% OCV | +0.649 ns worst slack, TNS 0 | sign-off, first full pass |
| Hold, func, slow and fast | 0.05 ns uncertainty | +0.093 ns and +0.023 ns | sign-off, first full pass |
| Scan shift mode at 40 ns, setup and hold | both corners | +18.854 ns, +0.023 ns | sign-off, first full pass |
| Clock insertion delay | at most 2.7 ns | 1.66 ns largest at slow, skew 0.20 ns | `make check-clock-tree` on the routed layout |
| SRAM clock branch ahead of its registers | about 0.8 ns | 0.59 to 0.74 ns (store), 1.1 to 1.2 ns (buffers) at slow | `make check-clock-tree` |
| Static IR drop per rail | 3% | 0.07% VDD, 0.12% VSS | sign-off, first full pass |
| Starting utilization, aspect | 52%, 1.25:1 | 51.9%, core 1,887.36 x 1,512.00 um (1.248) | `make check-floorplan` |
| Routing layers | signals Metal2 to Metal5, TopMetal1 at most, nothing on TopMetal2 | met; 0 router violations, 11 tracks of global-route overflow | sign-off, first full pass |
| DRC, LVS, antennas | no marker | none; LVS and antenna pass | sign-off, first full pass |
| Cells | about 31,000 (estimate), 62,000 ceiling | 48,156 routed (41,890 placed) | run record |
| Segment time, four-segment run | the chosen width's (8,192 at 4 chips per cycle); the locked limit says 4,096 | 8,192 cycles | `+test=workload` |
| Report latency | at most 36,864 cycles | 10,529 cycles | `+test=latency` |
| Coverage | 90% of lines and branches | 100% and 99.6% | sign-off coverage |
| Error injection | 85% of 30, 70% of 20 in control | 90% and 95% | sign-off mutants |
| Power at the workload | not limited | 35.95 mW (typical corner) | sign-off power |

## Status

The block is not signed off. The whole sign-off run on the routed layout
(`signoff run --record`, 03:08 to 04:08 UTC, on commit f2655bb's layout)
passes 28 checks. Its figures are now in `runs/signoff.csv`, so the only
item left is the pending row in `signoff/pending`:

- `goals:bench_segment_cycles`: the locked limit of 4,096 cycles is the
  segment time at 8 chips per cycle. The requirements accept 4 to 8 chips per
  cycle and ask for no more than the chosen width's segment time. The plan's
  rule chose 4 chips per cycle, whose placed count (41,590) lies nearer the
  31,000-cell estimate than that of 8 (42,492), and its sweep takes 8,192
  cycles. The limit misstates the requirement at this width, so the row stays
  open until the limit is settled.

Closed: the specification, interface and review table; the bit-exact model
and its generated cases; the full RTL, frozen at e8a4ee9; the ten-run
testbench with coverage and error injection in CI; constraints for both
modes; synthesis, floorplan, pins, power grid, scan, placement, clock tree,
routing, fill and GDS; the scan shift simulation, the four-state reset check
and the clock-tree check on the routed layout (`runs/scan_and_reset_checks.rst`).

Open or thin, with their figures in the run records:

- Global routing ends 11 tracks over the adjusted capacity on 11 edges in the
  energy store's column gap, each with free tracks left. Detailed routing
  ends clean.
- Hold into the store SRAMs' data pins at the fast corner is +0.023 ns.
- The sample-buffer SRAMs lead their registers by 1.1 to 1.2 ns, more than
  the 0.8 ns aimed at; their write paths keep setup slack.
- The antenna diodes at the SRAM pins are not seen by sign-off, and the
  stricter antenna deck was not run.
- Four error-injection survivors change no port in functional operation
  (`runs/verification.rst` gives each one's reason).
- The cases at 8 chips per cycle are not committed; the bench at 8 was run
  once on regenerated cases and passed.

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
OpenROAD-flow-scripts, Verilator, Python 3 with NumPy, and the IHP SG13G2
PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: what CI runs on every landing (`make ci`) |
| `make bench` | the lock, design and testbench checks on the RTL |
| `make coverage`, `make mutants` | coverage and error injection of the testbench |
| `make cases-check`, `make model-test` | the cases against their generator, and the model's own tests |
| `make ci-flow` | synthesis through detailed placement, the placed-design gate, the floorplan and scan check, equivalence with the RTL and the early sign-off run |
| `make final` | the layout to GDS |
| `make signoff` | the whole sign-off run on the routed layout, and the project's own checks |
| `make handoff` | GDS, LEF, netlist, SDC, SPEF and slow and fast Liberty in `build/handoff/` |

`build/` is where every result goes; it can be a link to a larger disk.
