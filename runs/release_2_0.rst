Release 2.0: 8 chips per cycle, laid out to GDS in release 1.2's outline and pins
==================================================================================

Release 2.0 is release 1.2's function at 8 chips per cycle (a sweep of 4,096
cycles where release 1.2 takes 8,192), laid out from synthesis to GDS in the
frozen outline (die 1,907.52 x 1,534.68 um), with release 1.2's floorplan and
every signal pin where release 1.2 has it. This record gives what changed in
the layout and why, the placement draws, the closure by class with figures
before and after, and the runs that made the figures. Release 1.2's figures
come from its sign-off run (clean checkout of 6f89974, ``runs/release_1_2.rst``).

Goals set before the first route
--------------------------------

The specification's limits for release 2.0 were copied in unchanged
(``bench_segment_cycles`` at most 4,096, which closes design review row W3),
and these goals went into ``signoff/bearing_prach.toml`` (commit 61d4026)
before any layout at 8 chips per cycle was routed:

.. list-table::
   :header-rows: 1

   * - Goal
     - Value
     - Basis
   * - ``setup_slack_func_slow_1p08V_125C_ns``
     - at least +0.217 ns
     - release 1.0's signed-off margin, held by 1.1 and 1.2
   * - ``hold_slack_ns`` (every mode and corner)
     - at least +0.047 ns
     - the same
   * - ``cell_area_um2``
     - at most 750,000 um2
     - release 1.2's routed 714,006 um2 times the placed ratio of 8 to 4
       chips per cycle (690,290 / 670,865) is 734,700 um2; 2% above it
   * - ``power_mw`` at the workload
     - at most 32.4 mW
     - release 1.1's goal, carried

Changes to the layout
---------------------

Reset distribution (commits 4b6b936 and 8081c3d)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the first placement at 8 chips per cycle (``runs/release_2_0_placement.rst``,
``3_place.def`` MD5 ae4d311f) the synchronized core reset reached the
store's write registers through 28 buffers, 5.3 ns of the 7.23 ns period
(recovery +1.079 ns, ideal clocks). Read from that placement's netlists
after global placement, the net already had 1,228 buffers and was 16 deep:
timing-driven placement buffers it as a logical tree with no regard to where
its 6,855 reset pins sit, and the repairs after it lengthened the chains.

The loads' centroid is at (887, 937) um and the synchronizer sits between it
and the north reset pin, so the place of the synchronizer was not the cause.
``flow/reset_tree.tcl`` now takes the buffers off the net after global
placement and builds a tree from the placement: groups of at most 8 reset
pins found by cutting the spread in halves across its wider side, a leaf
buffer in the middle of each group, and the same grouping for each level
above, with a root buffer beside the bypass gate. Its buffers and nets are
marked do-not-touch; without that, the next repair rebuilt the tree into
chains 20 deep (seen on the first try). The specification (section Reset
distribution) gives the tree and the reason a retimed stage per region was
not taken.

.. list-table::
   :header-rows: 1

   * - Worst recovery check, slow corner
     - Before (placement ae4d311f)
     - After (released layout)
   * - Placement, ideal clocks (``make place-timing``)
     - +1.079 ns through 28 buffers
     - +3.086 ns through 5 (first placement with the tree)
   * - Global routing, propagated clocks (``make grt-report``)
     - +2.083 ns (that placement, routed globally at a7ac8bc)
     - +3.558 ns (draw 2)
   * - Routed, sign-off's extracted wires (``make routed-timing``)
     -
     - +3.774 ns slow and +5.655 ns fast; removal +0.982 ns slow and
       +0.351 ns fast (the ring reset's; the core tree's own is +0.64 ns)

The tree has 1,171 buffers (1,024 ``sg13g2_buf_2``, 128 ``sg13g2_buf_4``, 18
``sg13g2_buf_8``, 1 ``sg13g2_buf_16``; 11,618 um2), where placement had put
1,218 on the net. The first version left the new buffers' supply pins
unjoined until the final stage; CI's placed-design gate failed on it (10
listed), and 8081c3d joins them when they are made. The routed DEF was the
same before and after that change (MD5 d575f449).

Pins (commit 7ecbbc7)
~~~~~~~~~~~~~~~~~~~~~

Left to the pin placer inside the same stretches of edge as before, the
netlist at 8 chips per cycle moved 81 of the 97 signal pins (the first routed
layout at 8, ``make final`` at 4b6b936, compared with release 1.2's routed
DEF). ``flow/pins.tcl`` now places every signal pin from
``flow/pins_release_1_2.tsv``, which ``scripts/pin_table.py`` generates from
release 1.2's routed DEF (MD5 6c849407). ``make handoff-check`` reads the LEF
against the integration notes' pin table and against that file to the
nanometre (commit a2a51bb): release 1.2's LEF passes both checks, the first
routed LEF at 8 failed both (8 and 81 faults), and release 2.0's passes both.
The integration notes' pin table is unchanged against 6f89974.

Fixing the pins cost the report path some slack at global routing: draw 1
went from +0.611 ns (free pins) to +0.548 ns, on ``report_ready`` to the
queue head both times.

Placement draws
---------------

Each draw is a seed of the placer (``GLOBAL_PLACEMENT_ARGS="-random_seed N"``
on the make command line; draw 1 has no seed given, the placer's own
default), built at 8 threads from the layout inputs of commit 25eead0 in a
work folder of its own (``FLOW_WORK=build/draws/...``), judged at global
routing with ``make grt-report`` and then routed to GDS. The same draws built
at 4 threads gave the same global-routing figures, and for draw 2 the same
DEFs after placement and after the clock tree. Overflow counts tracks over
the router's adjusted capacity on gcell edges; an edge "short of tracks" has
none left at all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Draw 1
     - Draw 2
     - Draw 3
   * - Overflow at the end of global routing
     - 1 edge over by 1 track, none short
     - 1 edge over by 1 track, none short
     - 1 edge over by 1 track, none short
   * - Tightest area (router's report)
     - 109% at (844, 605) um
     - 115% at (857, 617) um
     - 104% at (857, 630) um
   * - Setup, slow, global routing
     - +0.548 ns
     - +0.505 ns
     - +0.445 ns
   * - ``report_ready`` setup, slow
     - +0.548 ns
     - +0.505 ns
     - +0.470 ns
   * - Hold, slow / fast, global routing
     - +0.317 / +0.100 ns
     - +0.315 / +0.092 ns
     - +0.264 / +0.102 ns
   * - Recovery slow / removal fast, global routing
     - +3.370 / +0.367 ns
     - +3.558 / +0.376 ns
     - +3.408 / +0.255 ns
   * - Detailed routing, violations at the end
     - 0
     - 0
     - 0
   * - Flow's final setup (both corners loaded)
     - +0.60 ns
     - +0.54 ns
     - +0.53 ns
   * - Standard-cell area, routed
     - 726,187 um2
     - 728,903 um2
     - 722,768 um2
   * - Hold cells, routed
     - 1,457
     - 1,251
     - 1,175
   * - Sign-off setup slow / hold, every mode and corner
       (``signoff run --only slack``; draw 2 from the full run)
     - +0.445 / +0.106 ns
     - +0.500 / +0.105 ns
     - +0.477 / +0.102 ns

Draw 2 is the middle one on setup and on ``report_ready`` slack at global
routing and in the flow's final report, and in hold cells, and it was chosen
there, before detailed routing (``flow/config.mk`` sets its seed, commit
25eead0). Sign-off was run on the three routed draws afterwards, for this
record: there draw 2 has the best setup of the three, by 23 ps over draw 3,
within a spread of 55 ps, and the middle hold. The draws' sign-off runs of
draws 1 and 3 used copies of the configuration that point at their folders
(``build/draws/``), with the committed limits. The tightest area is the same in every draw: the west side
of the gap between the store's columns, at the mouth of the channel under
the top store row, which the floorplan record (``runs/routing_closure.rst``)
describes for release 1.1. With release 1.2's pins no draw left an edge short
of tracks; with free pins (draws at a7ac8bc's inputs and with the tree only)
two of three draws left one edge short by 1 to 3 tracks, and all still routed
clean.

Closure by class
----------------

Figures after are those of the released layout, from sign-off on the
working copy at commit 8081c3d's layout inputs (``signoff run
signoff/bearing_prach.toml -D cpc=8 -j 8 --out build/signoff/full/cpc8``,
2026-12-21, 23 min 7 s, on ``6_final.def`` MD5 d575f449) unless a row says
otherwise; the release run below gave the same figures.

Setup
~~~~~

No repair beyond the flow's own was needed. The worst path at every stage is
``report_ready`` to the report queue's head, the east port with its 4.70 ns
budget, as in every release since 1.1. Sign-off's slow setup is +0.500 ns
(release 1.2: +0.516 ns), against the goal of +0.217 ns; shift +19.531 ns.

Hold
~~~~

The flow repairs hold with a margin of 0.1 ns after the tree and again with
0.09 ns on its own extraction of the routed wires. On the released layout the
flow's extraction gives a worst fast-corner hold of +0.112 ns and sign-off's
+0.105 ns. Over the 5,178 endpoints within reach of both reports, sign-off
reads hold at most 0.041 ns below the flow (``u_sequencer.write_position[1]``,
scan data input) and 0.011 ns above on average. The repair target that
sign-off's fast extraction needs is therefore 0.047 + 0.041 = 0.088 ns, which
the routed margin of 0.09 ns covers, as it did in release 1.0 (0.039 ns). The
margins stay as they are.

Hold cells, by the endpoint at which each chain ends (``scripts/hold_cells.py``
on the routed DEFs; a cell whose chain ends at several kinds counts in equal
parts):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 1.2
     - Release 2.0
   * - scan data or enable of a flop (shift mode, ``scan_en`` free in the flow)
     - 594.5
     - 560.8
   * - SRAM inputs (write data, address, read enable)
     - 495.0
     - 450.5
   * - flop data
     - 199.5
     - 217.3
   * - output ports
     - 50.0
     - 17.0
   * - other
     - 3.0
     - 5.3
   * - All (masters: ``sg13g2_buf_1``, ``dlygate4sd3``, ``sd2``, ``sd1``,
       ``buf_4``, ``buf_2``)
     - 1,342 (982, 256, 62, 21, 10, 11)
     - 1,251 (863, 245, 75, 47, 14, 7)

The hold cells take 12,302 um2 and 0.019 mW (``scripts/power_record.py``).
Sign-off's worst hold is +0.105 ns at the fast corner and +0.355 ns at the
slow one, against the goal of +0.047 ns.

Slew
~~~~

The first placement at 8 (ae4d311f) showed two slew misses in the flow's
placement report, on ``u_store.u_ram0.u_macro/A_DIN[43]`` and ``[46]``
(0.92 and 0.80 ns against the SRAM pin's 0.60 ns), which OpenROAD did not see
on the same placement read from its DEF (0.23 ns). That placement was routed
at a7ac8bc (``make final`` in a clone; the reset tree was not yet in) and the
two nets traced on the routed layout, each with the flow's timer and
OpenROAD's, on its DEF and its extraction:

* Cause: timing repair after placement (``repair_timing`` in
  ``flow/repair_placed.tcl``) put the pin's driver, ``rebuffer8494`` (a
  ``sg13g2_buf_1``), at (602, 605) um, in the channel under the SRAM, whose
  data pins are on its top edge 134 um above. The SRAM blocks Metal2 to
  Metal4, so no vertical signal layer crosses it, and the wire must go round
  its east end. The flow's estimate at placement leads wires round such
  blocked areas (its report says so), which gives a net of some 600 um on a
  ``buf_1``: 0.92 ns. OpenROAD's estimate from the DEF draws a straight
  Steiner tree through the SRAM, 134 um: 0.23 ns. The flow's own timer read
  the same 0.23 ns from the DEF, so the difference is the estimate and not
  the timer.
* Routed: repair after global routing split the net at the SRAM's corner with
  ``load_slew11117`` (``sg13g2_buf_2`` at (786, 779) um): 471 um of routed
  wire from the old driver to it (0.52 ns at its input) and 228 um from it to
  the pin (0.17 ns at the pin). The route goes round the SRAM's east end as
  the flow's estimate had said.
* The miss comes and goes with the draw: of the three draws above, only draw
  3 shows one at placement (``u_ram2.u_macro/A_DIN[42]``, 1.01 ns), and none
  is left after global routing in any draw. Sign-off's electrical check
  passed on the released layout (19 of 19); the 512 SRAM read pins listed in
  the configuration are the only pins held to other limits.

Capacitance and fanout
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's electrical check passed. The SRAM read pins' capacitance limit
reads as 0 pF in their Liberty; ``make check-sram-reads`` finds the largest
routed load on a read pin 6.4 fF (``u_store.u_ram2.u_macro/A_DOUT[59]``)
against the 64 fF that the pin's tables reach, and the largest slew 0.071 ns
at a read pin and 0.087 ns at a capture register. The reset tree keeps every
net within the fanout of 8.

DRC and antennas
~~~~~~~~~~~~~~~~

Detailed routing ended with 0 violations in its 6th pass (832 after the
first). Sign-off's DRC passed (3 of 3, the kit's deck on the GDS). The
router's antenna repair found 110 violations after the first routing and 0
after its repair; sign-off's antenna check passed, and the strict deck of
``make antenna-strict`` checked 31 rules with 0 markers.

IR drop
~~~~~~~

Sign-off's static drop is 0.175% (2.10 mV) on the worst rail with the supply
at the assumed chip crossings, against 3% per rail and the block's 1% share
(release 1.2: 0.162%).

Power, energy and area
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2
     - Release 2.0
   * - Power at the workload, typical corner
     - 22.84 mW
     - 22.88 mW
   * - Workload run
     - 411,144 ns
     - 381,463 ns
   * - Energy of the workload run
     - 9,390 nJ
     - 8,729 nJ (-7.0%)
   * - Flops / clock network / logic / SRAMs
     - 9.48 / 4.62 / 3.10 / 5.64 mW
     - 9.35 / 4.50 / 3.02 / 6.02 mW
   * - Standard-cell area
     - 714,006 um2
     - 728,903 um2 (goal 750,000)
   * - Placed cells with the SRAMs
     - 35,234
     - 35,822
   * - Utilization of the core
     - 51.1%
     - 51.7%
   * - Wire length
     - 2.508 m
     - 2.612 m

The workload case is generated from the same plan at both widths (one
search with the same segment count and three preambles; its stream length,
timing and noise draw follow the width, 2,842 beats against 3,070), so both
runs hold the same number of segments and the energy per segment is 7.0%
lower at 8 chips per cycle, well inside the
5% above release 1.2 that would have needed a cause by power group (review
row W5). The run is 7.2% shorter, because each sweep takes half the cycles
while the sample stream keeps its rate. Power is 0.2% higher: the SRAMs draw
0.38 mW more, because the same accesses fall in a shorter run, and the
flops, clock network and logic 0.34 mW less.

Runs
----

Release 2.0 is commit 8081c3d. A clean checkout of it, placed beside the
locked limits, ran ``make signoff SIGNOFF_FLAGS=--record`` on 2026-12-21 from
05:23 to 06:06 UTC (43 min 8 s at 8 threads, with CI running beside it for
the first 7 minutes): synthesis to GDS, the whole sign-off run and the own
checks. Its ``6_final.def`` has the MD5 of the working copy's (d575f449...),
its routed picture is byte for byte the committed ``doc/layout_routed.png``,
and ``--record`` wrote the figures now in ``runs/signoff.csv`` (the rows of
release 1.2's ECO configuration, which left main with the fold, were taken
out). The sign-off command ended::

   PASS  slack        42 of 42 items passed, 255 s
   PASS  lvs          10 of 10 items passed, 459 s
   PASS  rtl          7 of 7 items passed, 501 s
   OPEN  mutants      3 of 4 items passed, 659 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7.289e+05 wire_length_um=2.6116e+06 power_mw=22.882 period_ns=7.2338 setup_slack_ns=0.4996 hold_slack_ns=0.10507 timed_endpoints=50858 exceptions=13 excepted_endpoints=14598 ...
   SIGNOFF OPEN bearing_prach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, placement, antenna,
equiv, crossings, grid, bench, coverage, macros, parasitics, electrical,
corners, constrained, clocks, exceptions, sdc, routing, power, gatesim and
ir. The error-injection row of ``tb/pending`` was tried again in this run
with sign-off 1.6d and gave the same 25 of 30 and the same six survivors (4,
5, 6, 22, 29 and control 97), so its reason still holds. Tried once more
afterwards with ``patience = 4`` at the top of a copy of the configuration
(``signoff run ... --only mutants``, 2 min 47 s), it gave the same 25 of 30
and the same survivors.

The own checks, from the same log::

   check: 0 failures
   scan: PASS, 8 chains
   xcheck: PASS, 1644 output checks, none unknown      (RTL, then the routed netlist)
   power-check: PASS                                   (RTL, synthesized and routed netlists, 71 monitors)
   clock tree: slow clk_core registers 6964 insertion mean 1.746 max 1.842 ns skew 0.204 ns
   clock tree: slow clk_core port registers 125 arrival mean 1.719 least 1.649 largest 1.742 ns
   clock tree: fast clk_core registers 6964 insertion mean 0.755 max 0.839 ns skew 0.122 ns
   clock tree: fast clk_core port registers 125 arrival mean 0.746 least 0.719 largest 0.773 ns
   sram reads: PASS
   antenna: 31 rules checked, 0 markers

Then, in the same checkout, ``make handoff handoff-check`` (26 s) wrote the
views and read them back: 20 of 20 interface comparisons and 9 of 9 layout
checks, among them the pins against the integration notes' table and
against release 1.2's pins to the nanometre. ``make routed-timing`` there
gave the recovery and removal figures of the reset section above.

The release run in the same checkout, ``signoff run
signoff/bearing_prach.toml --release -j 8 --out build/signoff/release``
(10 min 50 s), counts no pending row::

   PASS  drc          3 of 3 items passed, 533 s
   FAIL  mutants      3 of 4 items passed, 643 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bearing_prach (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 2.0 is therefore not signed off, for the reason that releases 1.1 and
1.2 are not: error injection, whose ``tb/pending`` row gives a reason of the
sign-off command (``tool:``). Everything else passed, and the figures matched
the recorded ones (record 17 of 17).

CI on a clean clone of 8081c3d (``env -i PATH=... bash .ci/run``) was green
in 7 min 19 s, beside the release run.

What went unchecked
-------------------

* Sign-off does not run the density rules or look inside the SRAMs.
* The scan chains were flushed by the project's own simulation, not by
  sign-off, and no ATPG was run.
* Dynamic IR drop was not computed.
* The draws were three; the spread of a larger set is not known.
