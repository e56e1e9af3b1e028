Release 2.1: a base with spare cells, laid out to GDS at release 2.0's targets
==============================================================================

Release 2.1 is release 2.0's RTL, testbench, function, outline, floorplan
and pins, laid out again with 784 spare cells in the base layers, so that a
later change of a few gates and registers can be made in metal alone, and
with the scan chains ordered again once the clock tree stands. This record
gives the goals, the spare cells and what they cost, the scan-path hold
cells and their cause, the placement draws, the closure by class against
release 2.0, and the runs that made the figures. Release 2.0's figures come
from its sign-off run (clean checkout of 8081c3d, run record of release 2.0)
unless a row says otherwise.

Goals
-----

The four goals of release 2.0 stand in ``signoff/bearing_prach.toml``
unchanged (commit 0971923 names release 2.1 in their comment; the values have
stood there since release 2.0's commit 61d4026), so they were in place before
any layout with spares was routed:

.. list-table::
   :header-rows: 1

   * - Goal
     - Value
     - Basis
   * - ``setup_slack_func_slow_1p08V_125C_ns``
     - at least +0.217 ns
     - release 1.0's signed-off margin, held since
   * - ``hold_slack_ns`` (every mode and corner)
     - at least +0.047 ns
     - the same
   * - ``cell_area_um2``, spares included
     - at most 750,000 um2
     - release 2.0's goal; the spares come out of its 21,097 um2 of room
   * - ``power_mw`` at the workload
     - at most 32.4 mW
     - carried

Every locked limit is the same as release 2.0's; ``signoff/`` holds the
locked limits unchanged.

Spare cells (commits 2f44b4c and d5fe4a2)
-----------------------------------------

The plan and its reasons are in the specification, section Spare cells.
``flow/spare_cells.tcl`` runs first in the hook after global placement and
finds what it needs by query: the SRAMs and their pin edges, the store's
column gap, the registers of the control and report units, the registers on
``clk_core``'s ungated branch, and each domain's clock port and reset nets.

The set was first built with a scan flop in every one of the 48 clusters.
Sign-off's power run on that layout (placement draw 2, ``signoff run ...
--only power``) read 24.054 mW where release 2.0 reads 22.882 mW. The same
spares on the same draw with the 48 flops' clocks tied off the tree and the
flops left out of the chains (a scratch copy of the hooks, not kept) read
22.902 mW, so the flops on the tree cost 1.15 mW:
0.29 mW in the flops' own clock pins and 0.81 mW in the clock tree, whose
buffers grew from 24,434 to 26,334 um2 (``scripts/power_record.py``, clock
buffers of 1,322 and 1,291 cells). The ungated branch of ``clk_core`` runs
only where the sample buffers, the sequencer, control and the report queue
have their ungated registers; a spare flop in the store's channels or among
the correlators stretched it over the whole core. The hook now gives a
``clk_core`` flop only to clusters within 100 um of that branch's registers
(13 clusters) and a ``clk_ring`` flop to the 3 nearest the ring's registers:
23.221 mW on the same draw.

Measured on the released layout with ``make spare-report``
(``scripts/spare_distance.py`` on ``6_final.def``; leakage from the typical
Liberty; distances are Manhattan, between cell centres):

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Area, um2
     - Leakage, nW
     - Largest distance from a cell to the nearest, um
   * - ``sg13g2_nand2_2``
     - 96
     - 1,045.1
     - 15.4
     - 307.3
   * - ``sg13g2_nor2_2``
     - 96
     - 1,045.1
     - 15.9
     - 314.9
   * - ``sg13g2_a21oi_1``
     - 48
     - 435.5
     - 5.5
     - 324.2
   * - ``sg13g2_o21ai_1``
     - 48
     - 435.5
     - 6.1
     - 326.6
   * - ``sg13g2_xor2_1``
     - 48
     - 696.7
     - 8.9
     - 334.0
   * - ``sg13g2_xnor2_1``
     - 48
     - 696.7
     - 9.3
     - 329.8
   * - ``sg13g2_mux2_1``
     - 96
     - 1,741.8
     - 23.6
     - 299.1
   * - ``sg13g2_inv_4``
     - 48
     - 522.5
     - 12.1
     - 307.3
   * - ``sg13g2_buf_4``
     - 48
     - 696.7
     - 16.2
     - 305.9
   * - ``sg13g2_sdfrbpq_1`` on ``clk_core``
     - 13
     - 825.6
     - 9.4
     - 1,370.9 from any cell; 370.3 from the registers of the units that
       hold the ungated branch's registers
   * - ``sg13g2_sdfrbpq_1`` on ``clk_ring``
     - 3
     - 190.5
     - 2.2
     - 132.1 from the ring's registers
   * - ``sg13g2_tielo``
     - 192
     - 1,393.5
     - 11.1
     - 296.8
   * - All
     - 784
     - 9,725.2
     - 135.7
     -

The 1,371 um runs from a cell in the core's south-west corner, beside the
store, to the nearest ``clk_core`` spare flop: the correlators, the Hadamard and energy stages and the store
have no register on the ungated branch, so no spare flop stands there (the
specification gives the reason). The gates reach every cell within 335 um.

Scan-path hold cells (commit bb0fa80)
-------------------------------------

Release 2.0's layout (``6_final.def`` MD5 d575f449) was read hop by hop with
``make scan-hops`` (``scripts/scan_hops.tcl``: fast corner, the flow's
extraction and constraints, ``scan_en`` free). Of its 7,081 hops (a flop's
Q to the next flop's scan input), 534 carried hold cells, 640 in all.
Grouped by where the two flops hang on the clock tree:

.. list-table::
   :header-rows: 1

   * - Hop
     - Hops
     - With hold cells
     - Cells
     - Length, median
     - Slack without the cells, median and least
   * - both flops on one leaf net
     - 2,339
     - 0
     - 0
     - 15.3 um
     - +0.195, +0.172 ns
   * - one clock gate, two leaves
     - 1,285
     - 12
     - 13
     - 19.6 um
     - +0.189, +0.085 ns
   * - two clock gates (or a gate and the ungated branch)
     - 3,457
     - 522
     - 627
     - 19.1 um
     - +0.153, +0.073 ns

The hops are short (the held ones 18.7 um at the median) and the two flops'
clocks arrive at the same time on the median (the capturing flop's late
arrival less the launching flop's: 0.000 ns at the median and at most
+0.058 ns). A hop gets its slack from the flop's clock-to-output (0.340 ns at
the fast corner, ``u_buffer0.read_word[1]``) and the scan input's negative
hold time (-0.153 ns), less the 0.05 ns uncertainty and the 5% early and late
derates on the two clock paths where they differ. On one leaf the paths are
one and the derates cancel; under two gates they part near the root, so about
0.7 ns of clock path is derated both ways, and the slack falls by some
0.04 ns at the median and by up to 0.1 ns. That is below the flow's repair
targets (0.1 ns after the tree on estimated wires, 0.09 ns on the routed
ones), so about one such hop in seven got cells. The chain order caused it: the
chains were stitched after global placement, by location alone, before the
tree existed, so neighbouring flops under different gates followed each
other.

The fix is to order each chain again once the tree stands
(``flow/scan_reorder.tcl``, ``SCAN_REORDER = 1``): each chain keeps its flops
and takes them leaf by leaf, nearest leaf first. Runs of flops that shift in
function were first kept together; they cross leaves as often as not (a
staging register and its queue word stand under two gates) and left 2,111
hops under two gates on release 2.0's placement, so the order takes every
flop on its own. On the released layout (placement draw 2 with spares):

.. list-table::
   :header-rows: 1

   * - Draw 2 with spares
     - Placement's order
     - Ordered by leaf
   * - Hops on one leaf / one gate, two leaves / two gates
     - 2,319 / 1,311 / 3,467
     - 5,917 / 472 / 708
   * - Hops with hold cells, their cells
     - 861, 926
     - 216, 237
   * - Scan wire (sum of hop lengths, centre to centre)
     - 155.9 mm
     - 197.7 mm

Hold cells of the whole layout by the endpoint at which each chain ends
(``scripts/hold_cells.py``; a cell whose chain ends at several kinds counts
in equal parts), for the three placement draws with the final spares, the
chains in the placement's order (``SCAN_REORDER=0``) and ordered by leaf, each
built with ``make final grt-report`` at 8 threads in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Draw
     - Order
     - All
     - Scan data or enable
     - Flop D
     - SRAM inputs
     - Output ports, other
   * - 1
     - placement
     - 1,319
     - 526.0
     - 285.5
     - 420.0
     - 75.0, 12.5
   * - 1
     - by leaf
     - 1,317
     - 191.5
     - 576.0
     - 458.5
     - 82.0, 9.0
   * - 2
     - placement
     - 1,459
     - 773.5
     - 266.0
     - 417.5
     - 1.0, 1.0
   * - 2 (released)
     - by leaf
     - 1,266
     - 223.5
     - 560.5
     - 476.5
     - 2.0, 3.5
   * - 3
     - placement
     - 1,322
     - 594.5
     - 307.5
     - 411.5
     - 7.0, 1.5
   * - 3
     - by leaf
     - 1,135
     - 170.0
     - 513.5
     - 426.5
     - 24.0, 1.0

Release 2.0 (placement order, no spares): 1,251 in all, 560.8 at scan inputs,
217.3 at flop D, 450.5 at SRAM inputs.

The cells counted at scan inputs fall by 335 to 550 in every draw, but those
at flop D rise by 250 to 290, so the whole count falls by 2, 193 and 187
cells (0.2%, 13% and 14%). The rise at flop D has a cause too: in the
placement's order a flop that feeds the next one in function also fed its
scan input, and one hold cell served both pins and counted half at each. In
release 2.0, 163 cells served a D and a scan input together; ordered by leaf
those paths keep their cells for D alone. The cells that exist only for shift
are the ones that go. The order costs 42 mm of scan wire (1.5% of the
block's), and sign-off's workload power on release 2.0's placement read
22.950 mW ordered by leaf against 22.882 mW (``--only power``, the order's
Q loads). Release 2.1 keeps it: 193 fewer hold cells on the released draw,
and every shift hop between flops on one leaf has at least +0.167 ns.

Placement draws
---------------

The three seeds of release 2.0 (draw 1: the placer's default; draws 2 and 3:
``GLOBAL_PLACEMENT_ARGS="-random_seed N"``), at the layout inputs of commit
d5fe4a2, each in its own work folder at 8 threads, judged at global routing
with ``make grt-report`` and then routed to GDS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Draw 1
     - Draw 2
     - Draw 3
   * - Overflow at the end of global routing
     - 2 edges over by 2 tracks, none short
     - 1 edge over by 1 track, none short
     - 4 edges over by 4 tracks, none short
   * - Setup, slow, global routing
     - +0.510 ns
     - +0.658 ns
     - +0.679 ns
   * - ``report_ready`` setup, slow
     - +0.510 ns
     - +0.714 ns
     - +0.685 ns
   * - Hold, slow / fast, global routing
     - +0.285 / +0.103 ns
     - +0.220 / +0.089 ns
     - +0.292 / +0.100 ns
   * - Recovery slow / removal fast, global routing
     - +3.382 / +0.354 ns
     - +3.515 / +0.365 ns
     - +3.518 / +0.323 ns
   * - Detailed routing, violations at the end
     - 0
     - 0
     - 0
   * - Routed hold repair (flow's extraction)
     - round kept, +0.107 ns
     - round kept, +0.132 ns
     - round kept, +0.110 ns
   * - Standard-cell area, routed (flow's report less the SRAMs)
     - 736,327 um2
     - 738,038 um2
     - 735,088 um2
   * - Hold cells, routed
     - 1,317
     - 1,266
     - 1,135

Draw 2 is the middle one on setup at global routing and stays the released
draw (its seed is in ``flow/config.mk``). It has the lowest fast hold at
global routing of the three, which the routed repair then brings to the
highest. Its ``6_final.def`` (MD5 88407149) is the same from the draw's
folder and from the working copy.

An earlier set of spares (a flop in each of the 48 clusters) was judged on
the same three seeds; there the third draw ordered by leaf lost its routed
hold repair: the round added 618 cells, gained nothing at the worst end and
was undone, leaving +0.027 ns on the flow's wires, with 58 write-data pins
of the store's ``u_ram4`` below 0.09 ns. On the tree stage's estimated
wires the least of those pins had read +0.115 ns. That layout was not kept,
and no draw of the final set shows it; it is listed below as a weakness of
the repair.

Closure by class
----------------

Figures after are those of the released layout (draw 2, ``6_final.def`` MD5
88407149) from its sign-off run (clean checkout of 54c1ce0, section Runs),
which gave the same figures as the working copy's, and before are release
2.0's, unless a row says otherwise.

Setup
~~~~~

No repair beyond the flow's own. The worst path is ``report_ready`` to the
report queue's head, as in every release since 1.1: +0.710 ns at the slow
corner (release 2.0: +0.500 ns) against the goal of +0.217 ns; shift
+18.760 ns (+19.531 ns).

Hold
~~~~

Sign-off's worst hold is +0.120 ns at the fast corner and +0.383 ns at the
slow one (release 2.0: +0.105 and +0.355 ns), against the goal of +0.047 ns;
the worst path is a correlator's sum into its sums register, a flop's D.
Hold cells: 1,266 against release 2.0's 1,251, and 193 fewer than the same
draw in the placement's chain order (section Scan-path hold cells above).

The routed margin was read again with ``make hold-endpoints``: every
endpoint's fast-corner hold on the flow's wires and on sign-off's, each in a
session of its own, under the flow's constraints. For the endpoints below
+0.15 ns on the flow's wires (the ones that repair works on), sign-off reads
at most 0.030 ns lower (a scan input) and 0.029 ns (a flop's D); below
+0.2 ns, at most 0.032 ns. On release 2.0's layout the same comparison
gives 0.041 ns at a scan input and 0.039 ns at a flop's D below +0.15 ns,
and nothing at the SRAM inputs. The goal needs a routed margin of 0.047 +
0.041 = 0.088 ns over the two layouts, so ``ROUTED_HOLD_MARGIN`` stays at
0.09 ns; on 2.1's layout alone 0.079 ns would have served.

Slew, capacitance and fanout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's electrical check passed (19 of 19). ``make check-sram-reads``
passed: the largest routed load on an SRAM read pin and the slews at the
read pins and capture registers are in the own checks below. The spare
gates drive nothing, and their tie cells drive 8 pins at most.

DRC and antennas
~~~~~~~~~~~~~~~~

Detailed routing ended with 0 violations. Sign-off's DRC passed (3 of 3) and
its antenna check passed; the strict deck of ``make antenna-strict`` is in
the own checks below.

IR drop
~~~~~~~

Sign-off's static drop is 0.172% (2.06 mV) on the worst rail (release 2.0:
0.175%).

Power, energy and area
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.0
     - Release 2.1
   * - Power at the workload, typical corner (goal at most 32.4 mW)
     - 22.88 mW
     - 23.22 mW
   * - Energy of the workload run (381,463 ns in both)
     - 8,729 nJ
     - 8,858 nJ (+1.5%)
   * - Flops / clock network / logic / SRAMs
     - 9.35 / 4.50 / 3.02 / 6.02 mW
     - 9.46 / 4.64 / 3.10 / 6.02 mW
   * - Standard-cell area (goal at most 750,000 um2)
     - 728,903 um2
     - 738,038 um2, of which 9,725 um2 spares
   * - Placed cells with the SRAMs
     - 35,822
     - 36,343
   * - Utilization of the core
     - 51.7%
     - 52.0%
   * - Wire length
     - 2.612 m
     - 2.692 m

Against the first spare set with its 48 flops left off the tree (22.902 mW,
section Spare cells), the flops draw 0.08 mW more (9.38 to 9.46 mW, 16 of
them now clocked) and the clock tree's buffers 0.14 mW more (4.02 to
4.16 mW, ``scripts/power_record.py``); the chain order by leaf took 0.07 mW
on release 2.0's placement. The spares' leakage is 0.14 uW in all at the
typical corner. The area grew by 9,135 um2, less than the spares' 9,725 um2:
timing repair's buffers, inverters and hold cells took 3,642 um2 less than in
release 2.0 (46,833 against 50,475 um2), which is within the spread between
draws.


Metal-only rehearsal
--------------------

``make spare-eco`` (``eco/spare_eco.tcl`` on the routed database) makes a
change of wiring only, which keeps the function, to show that the spares can
be used without new base layers: the data input of one control register is
fed through the nearest cluster's INV4 and its NAND2 with both inputs joined
(an inverter), so the register sees the same value. The script frees the two
spares' inputs from their tie net, joins them into the register's data net
and two new nets, removes the old wiring of the changed nets, routes them
again incrementally, and checks antennas without repairing them (a diode
would be a new cell). It then compares every cell's master, place and
orientation with the start and stops if any differ. ``make
spare-eco-signoff`` runs sign-off on the result with the routed layout as
the frozen start.

On release 2.1's layout (2026-12-21, 18 s for the change, routing included)::

   target u_control.status_snapshot\[52\]$_DFFE_PP_/D on net _20540_, driven by _41077_
   spares spare_30_inv_4_0 and spare_30_nand2_2_2 of cluster 30, 12.7 um from the register
   nets_rerouted 4: _20540_ spare_30_tielo_0_net spare_eco_inverted spare_eco_restored
   antenna_violations 0
   cells_changed 0

Detailed routing ended with 0 violations. The register's data path lost
0.168 ns of setup at the slow corner (+5.028 to +4.860 ns) and gained hold
(+0.206 to +0.266 ns at the fast corner); the block's worst setup and hold
stayed +0.710 and +0.120 ns. Sign-off on the rehearsal (``make
spare-eco-signoff``, the checks that wiring can move)::

   PASS  bench        16 of 16 items passed, 66 s
   PASS  slack        42 of 42 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  frozen       6 of 6 items passed, 163 s
   PASS  power        4 of 4 items passed, 210 s
   PASS  routing      6 of 6 items passed, 298 s
   PASS  lvs          10 of 10 items passed, 473 s
   PASS  rtl          7 of 7 items passed, 474 s
   PASS  drc          3 of 3 items passed, 1708 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... cell_area_um2=7.3804e+05 wire_length_um=2.6922e+06 power_mw=23.221 period_ns=7.2338 setup_slack_ns=0.71012 hold_slack_ns=0.12048
   SIGNOFF PARTIAL bearing_prach_spare_eco (not signed off): 19 passed; not run: design, coverage, mutants, gatesim, size, crossings, macros, grid, sdc, constrained, exceptions, rebuilt, levels, faults, record

with ``cells_added``, ``cells_moved``, ``cells_removed`` and ``cells_resized``
0 and ``nets_rerouted`` 4 in its figures (28 min 37 s at 8 threads; lock,
structure, placement, antenna, parasitics, electrical, corners, clocks and
ir passed as well). Gate-level simulation, crossings, the constraint checks,
the macros and grid checks, coverage and error injection were not run on the
rehearsal; gate-level simulation would read its changed netlist. A first run without the bench and power left the goals check without their
figures and failed it; the target now runs both.

The frozen check passed with the start's ports, pins, pin order, outline,
placement and clock tree kept, so the base layers are those of release 2.1;
equiv and rtl prove the changed netlist equal to the synthesized netlist and
to the RTL, and LVS and DRC pass on the new GDS. The rehearsal's layout is
not a release: it shows the route from a spare to a change, not a change the
design needs.

Runs
----

Release 2.1 is commit 54c1ce0. A clean checkout of it, placed beside the
locked limits, ran ``make signoff SIGNOFF_FLAGS=--record`` on 2026-12-21 from
10:11 to 10:57 UTC (46 min 5 s at 8 threads, with CI running beside it for
8 minutes and the release run for the last 6): synthesis to GDS, the whole
sign-off run and the own checks. Its ``6_final.def`` has the MD5 of the
working copy's and of draw 2's folder (88407149...), its routed picture is
byte for byte the committed ``doc/layout_routed.png``, and ``--record``
wrote the figures now in ``runs/signoff.csv``. The sign-off command ended::

   PASS  slack        42 of 42 items passed, 315 s
   PASS  lvs          10 of 10 items passed, 594 s
   PASS  rtl          7 of 7 items passed, 668 s
   OPEN  mutants      3 of 4 items passed, 836 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1753 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7.3804e+05 wire_length_um=2.6922e+06 power_mw=23.221 period_ns=7.2338 setup_slack_ns=0.71012 hold_slack_ns=0.12048 timed_endpoints=50938 exceptions=13 excepted_endpoints=14630 ...
   SIGNOFF OPEN bearing_prach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, placement, antenna,
equiv, crossings, grid, bench, coverage, macros, parasitics, electrical,
corners, constrained, clocks, exceptions, sdc, routing, power, gatesim and
ir. The error-injection row of ``tb/pending`` was tried again in this run
with sign-off 1.6d and gave the same 25 of 30 and the same survivors, so its
reason still holds. The own checks, from the same log, gave the figures of
the working copy's (above): 0 floorplan failures, scan shift on 8 chains,
reset from X on the RTL and the routed netlist, the power check on the RTL,
synthesized and routed netlists, the clock trees (``clk_core`` insertion
1.819 mean and 1.915 ns largest at the slow corner, port registers 1.791 ns),
the SRAM read loads and 0 markers of the strict antenna deck. ``make handoff
handoff-check`` in the same checkout (28 s): 20 of 20 interface comparisons
and 9 of 9 layout checks.

The release run in the same checkout, ``signoff run
signoff/bearing_prach.toml --release -j 8 --out build/signoff/release``
(11 min 18 s), counts no pending row::

   PASS  drc          3 of 3 items passed, 616 s
   FAIL  mutants      3 of 4 items passed, 671 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bearing_prach (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 2.1 is therefore not signed off, for the reason that releases 1.1 to
2.0 are not: error injection, whose ``tb/pending`` row gives a reason of the
sign-off command (``tool:``). Everything else passed, and the figures
matched the recorded ones (record 17 of 17).

CI on a clean clone of 54c1ce0 (``env -i PATH=... bash .ci/run``) was green
in 8 min 20 s, beside the sign-off run.

Working copy
~~~~~~~~~~~~

Before the release commit, on 2026-12-21, at the layout inputs of commit
d5fe4a2 (the later flow change, 00a5dff, rebuilt the same DEF), ``make
signoff`` rebuilt the layout at 8
threads (``6_final.def`` MD5 88407149, the same as draw 2's folder) and ran
sign-off (``build/signoff/full/cpc8``)::

   PASS  slack        42 of 42 items passed, 252 s
   PASS  lvs          10 of 10 items passed, 684 s
   OPEN  mutants      3 of 4 items passed, 794 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       14 of 17 items passed, 0 s
           fail excepted_endpoints: 14630, recorded as 14598 (within 0.02)
           fail setup_slack_ns: 0.71012, recorded as 0.4996 (within 0.145)
           fail wire_length_um: 2.6922e+06, recorded as 2.6116e+06 (within 5.22e+04)
   figures: ... cell_area_um2=7.3804e+05 wire_length_um=2.6922e+06 power_mw=23.221 period_ns=7.2338 setup_slack_ns=0.71012 hold_slack_ns=0.12048 timed_endpoints=50938 exceptions=13 excepted_endpoints=14630 ...
   SIGNOFF FAIL bearing_prach (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed. The record check compares with the figures
recorded for release 2.0 in ``runs/signoff.csv``; the clean-checkout run
above recorded release 2.1's. ``make own-checks`` then passed (17 min 15 s)::

   check: 0 failures
   scan: PASS, 8 chains                                (997, 997, 997, 996, 997, 997, 996 and 128 flops)
   xcheck: PASS, 1644 output checks, none unknown      (RTL, then the routed netlist)
   power-check: PASS                                   (RTL, synthesized and routed netlists, 71 monitors)
   clock tree: slow clk_core registers 6977 insertion mean 1.819 max 1.915 ns skew 0.198 ns
   clock tree: slow clk_core port registers 125 arrival mean 1.791 least 1.747 largest 1.833 ns
   clock tree: fast clk_core registers 6977 insertion mean 0.790 max 0.848 ns skew 0.108 ns
   clock tree: fast clk_core port registers 125 arrival mean 0.772 least 0.754 largest 0.792 ns
   sram reads: 512 read pins, largest load 6.6 fF at u_back_end.u_store.u_ram2.u_macro/A_DOUT[60] (limit 64.0 fF)
   sram reads: largest slew 0.072 ns at a read pin, 0.099 ns at a capture register
   antenna: 31 rules checked, 0 markers

``make handoff-views handoff-check`` passed: 20 of 20 interface comparisons
and 9 of 9 layout checks, among them every signal pin against the
integration notes' table and against release 1.2's pins to the nanometre;
the LEF differs from release 2.0's only in pin antenna lines. ``make
equivalence`` (the placed netlist against the RTL, scan held off) ended
EQUIVALENT with the spares in the netlist, and sign-off's equiv, rtl and lvs
checks passed with them. The scan shift check on the placed netlist passes
with the placement's chain order and fails with the clock tree's order
(``chain 0 position 7 holds 0, expected 1``), as it should.



What went unchecked
-------------------

* The metal-only rehearsal keeps the function. A change of function in metal
  alone needs its logic mapped onto the spares by hand; the project has no
  tool that maps a patch onto spares, and the ECO stage of ``eco/`` adds
  cells, which needs new base layers.
* The routed hold repair can undo its whole round when it gains nothing at
  the worst end (seen on one draw of an earlier set, above); the flow has no
  second strategy for that case.
* Sign-off does not run the density rules or look inside the SRAMs.
* The scan chains were flushed by the project's own simulation, not by
  sign-off, and no ATPG was run.
* Dynamic IR drop was not computed.
* The draws were three.
