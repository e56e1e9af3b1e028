# Releases 1.0 to 1.2 compared

The tables below compare the releases at 4 chips per cycle. They stood in
the README until release 2.0 and are kept here unchanged, with the runs that
made them. Release 1.0 is commit 2d75aa4, release 1.1 is commit 4a44ff2 and
release 1.2 is commit 6f89974; each rebuilds from its own commit with the
limits committed with it.

## Release 1.1 against release 1.2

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

## Release 1.0 against release 1.1

Release 1.0 figures come from its sign-off run (clean checkout of 2d75aa4,
recorded in `runs/routing_margin.rst`), the 1.1 figures from its sign-off run
(clean checkout of 4a44ff2, `runs/release_1_1.rst`).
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
