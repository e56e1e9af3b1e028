Release 2.2: the status page in metal alone on release 2.1's spares
===================================================================

Release 2.2 adds the status page (configuration frame bit 50; on page 1
status bits 49:34 return the signature exclusions in force) to release
2.1's routed layout (commit 54c1ce0, ``6_final.def`` MD5 88407149) without a
base-layer change. The plan, its mapping onto spares and its targets are in
the specification, section Release 2.2: the status page as a metal-only
ECO. This record gives the route trials that shaped the ECO stage, the
checks, and the figures against release 2.1.

Cause and plan
--------------

Up to release 2.1 a host confirms new exclusions with two frames and
disables the searcher for about 2.9 us between them, because the status
frame cannot show them. The plan (commit 6dffa80) was reviewed before the
patches were written (design review, section Release 2.2 review). Rows P1,
P2 and P6 were faults: the confirmation could pass on a refused frame, a
core reset after the snapshot leaves a true but stale status, and release
2.1's own exclusion case sets bit 50. The interface now has the host also
compare the bad-frame count and write the exclusions again after a core
reset; the testbench patch models the page in every status check.

The RTL patch (``eco/status_page_rtl.patch``) widens the shadow to 43 bits,
adds ``cfg_status_page`` beside the other configuration fields and selects
the snapshot's bits 45:30. Synthesis of the patched RTL gives 2 flops more
(7,091) and 81 cells more without buffers (26,509) than release 2.1's.

Mapping
-------

``make eco-map`` finds the registers, the hold gates and their load enables
and the free spares by query, and writes the mapping without routing. It
takes 23 spares: the ``clk_ring`` flop, a MUX2 and a NAND2 (constant reset)
of cluster 24, the ``clk_core`` flop and a MUX2 of cluster 28, two BUF4s and
16 MUX2s from 10 clusters, 5 to 342 um from what they serve. Its first form
changed 81 nets and that figure was the first goal.

Route trials
------------

Each trial ran ``make eco-final`` on release 2.1's routed database at 8
threads, about 20 to 30 s for the stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage
     - Result
     - Next
   * - 1
     - changed nets routed with the rest free to move (incremental global
       route from the flow's guides)
     - 0 router violations, 0 antennas, 0 cells changed, but 39 nets that
       the change does not touch rewired, among them
       ``clknet_0__00515_``, ``clknet_2_0__f__00523_`` and
       ``clknet_leaf_0__00516_``
     - hold every other net's wiring
   * - (scratch)
     - the same with every other net marked do-not-touch
     - 6 nets rewired, a clock leaf among them
     - not enough; not kept
   * - 2
     - every other net's shapes made special wiring during the route, its
       own wire put back after
     - stopped: ``[ERROR DRT-0073] No access point for
       spare_24_mux2_1_11/X``, and two warnings for cluster 30's MUX2 outputs.
       The X pin (x 1,187.73 to 1,188.19 um) lies under two Metal2 wires of
       ``_20263_`` and ``net9911`` that now stay, 0.22 um apart
     - take only spares whose pins a Via1 can still reach
   * - 3
     - spares whose joined pins are shut in by other wiring are skipped (17
       MUX2s and one BUF4)
     - 82 nets changed and routed again, 0 other nets rewired, 0 router
       violations, 0 antenna violations, 0 cells changed; wiring on Metal1
       to Metal4 only; longest net ``eco_status_page_select_1``, 986 um
     - goal 82, sign-off
   * - 3 again
     - the same inputs, a second run
     - ``6_final.def`` MD5 e3ee0ded both times
     -

The stage's own stops were seen failing on scratch copies of
``eco/status_page.tcl``: without the hold, ``[ERROR FLW-0989] status page
eco: 2 nets that the change does not touch were rewired``; with the reach
bound at 50 um, ``[ERROR FLW-0992]``; with a spare inverter moved after the
route, ``[ERROR FLW-0988] status page eco: 1 cells differ from the start``;
with the shadow's hold gate expected to load ``shift_reg[48]``, ``[ERROR
FLW-0986] status page eco: _40630_ loads u_ring.shift_reg\[49\], not
u_ring.shift_reg[48]`` (the check added at commit 078470a, with the mapping alone).
The antenna and upper-layer stops were seen failing later, on release 2.1's
layout in the release run's checkout (f22893b): with the route script
followed by a cumulative antenna ratio of 2 in place of the kit's 200 on
Metal2 to Metal4, ``[ERROR FLW-0990] status page eco: 22424 antenna
violations, and a diode would be a new cell``; with Metal4 counted as an
upper layer, ``[ERROR FLW-0991] status page eco: changed wiring on Metal4,
which the change is to keep``. The same route without the router's antenna
bridging also gave 0 antenna violations and 0 other nets rewired.

New paths
---------

OpenSTA on the ECO layout with sign-off's parasitics (``report_checks
-through`` the input pins of the changed nets, func):

.. list-table::
   :header-rows: 1

   * - Path
     - Slow, setup
     - Fast, hold
   * - ``shadow_good`` to the page bit (crossing, one ``clk_core`` period)
     - +5.983 ns
     - excepted
   * - page bit to ``status_snapshot[36]`` (a select of 986 um)
     - +5.285 ns
     -
   * - ``longest_sweep[5]`` to ``status_snapshot[32]``
     -
     - +0.170 ns
   * - ``shift_reg[50]`` to the shadow bit (``clk_ring``)
     - +21.700 ns (from ``ring_update``)
     - +0.186 ns

Testbench
---------

The testbench patch (``eco/status_page_tb.patch``) adds its checks to four
of the twelve runs: ``strobe_rules`` (the exclusion case on page 1),
``ring_reset`` (page 1 with one, several, none and all 16 excluded, refused
frames with bit 50 set on either page, bits 63:51 set, ring resets 1 to 3
edges after an update), ``core_reset`` (a core reset in mid-search with
page 1 in force, updates on the first edge that can load them) and
``queue_full`` (bit 50 changed during a search, new exclusions on a starting
strobe, reports unchanged). Each new check was seen failing on a faulty copy
of the patched RTL:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing run and line
   * - exclusions and counter bits swapped on page 1
     - ``strobe_rules``: "exclusions during search 0: page 1 shows 0004,
       expected 0001"
   * - bit 51 taken as the page
     - ``ring_reset``: "bits 63:51 set on page 0: 7 searches completed,
       expected 3"
   * - page loaded by a refused frame
     - ``ring_reset``: "refused frame with bits 63:50 at 0 on page 1: shows
       1a00, expected 8a51"
   * - the first update after a core reset masked a cycle longer
     - ``core_reset``: "page 1 loaded on the first edge after a core reset:
       busy 0, expected 1"
   * - a core reset clears neither page nor exclusions
     - ``core_reset``: "refused frame on the first edge after a core reset:
       longest sweep 8224, expected 0"
   * - the core's page bit cleared by a ring reset
     - ``ring_reset``: "after a ring reset clearing 1 ring edges: shows 1a00,
       expected 0222"
   * - page 1 also excludes signature 0 from searches
     - ``queue_full``: search 1's reports wrong from signature 0 on
   * - page 1 shows the running search's exclusions
     - ``queue_full``: "page 1 with new exclusions at search 1's strobe:
       shows 0120, expected c003"

Two faults pass every run, because no port shows them in functional
operation: the page bit not cleared by a core reset (the reset also clears
the exclusions and the counters, so both pages read 0 until a good frame,
which loads the page), and the shadow's bit 42 cleared by a ring reset
(every load after a ring reset follows a new good update, which loads the
shadow again). Error injection on the patched RTL (``make eco-mutants``):
25 of 30, the same six survivors as release 2.1 (pending row
``bearing_prach_eco:mutants:all``), 19 of 20 in control; no mutant of the
page logic survives.

Equivalence
-----------

Sign-off's equiv check proves every one of the 7,091 registers and 50
outputs of the ECO netlist equal to the resynthesized patched RTL, with no
point left to simulation. Its rtl check against the patched RTL proves 6,991
registers' next states and leaves the rest of its 23,579 compare points to
random runs of 20,000 cycles: 100 in the working copy's run and 149 in the
release run (below), all in the energy stage's squarers,
``u_back_end.u_energy.square_i`` and ``square_q``, which the change does not
touch. Release 2.1's check in the same release run leaves 151 of its 23,573
there. The count is not the same from run to run of one netlist (100 and
149 on the ECO's). The team's equivalence tool was tried as a stand-in for those points (``make eco-equivalence``, commit 3fd93ad): it
ended ``INCONCLUSIVE (exit 2): budget-exhausted`` at its 600 s budget,
pairing no register with ``spare_28_sdfrbpq_1_clk_core_12``, whose clock is
the ungated branch where the RTL's ``cfg_status_page`` is behind the
configuration clock gate. The same check on the placed netlist of release
2.1 against its own RTL ends EQUIVALENT in 31 s.

Sign-off of release 2.2
-----------------------

Release 2.2 is commit f22893b. A clean clone of it beside the locked limits
ran ``make signoff SIGNOFF_FLAGS=--record`` on 2026-12-21 at 8 threads in
102 min 27 s (one job on the machine): synthesis to GDS of release 2.1, the
sign-off command on ``signoff/bearing_prach.toml`` and the own checks, then
``make eco-final``, the sign-off command on ``signoff/bearing_prach_eco.toml``
and the own checks on the ECO layout. Release 2.1's ``6_final.def`` came out
with MD5 88407149 and the ECO's with e3ee0ded, both as in the working copy.
Release 2.1's part ended as release 2.1's own clean-checkout sign-off run
did::

   PASS  slack        42 of 42 items passed, 240 s
   PASS  rtl          7 of 7 items passed, 674 s
           note: not a full proof: 151 of 23573 compare points rest on 20000 random cycles (u_back_end.u_energy.square_i[0][10], ...)
   OPEN  mutants      3 of 4 items passed, 878 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1964 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... cell_area_um2=7.3804e+05 wire_length_um=2.6922e+06 power_mw=23.221 period_ns=7.2338 setup_slack_ns=0.71012 hold_slack_ns=0.12048 timed_endpoints=50938 exceptions=13 excepted_endpoints=14630 ...
   SIGNOFF OPEN bearing_prach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The ECO configuration::

   PASS  frozen       12 of 12 items passed, 190 s
   PASS  slack        42 of 42 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  gatesim      24 of 24 items passed, 568 s
   PASS  lvs          10 of 10 items passed, 613 s
   PASS  rtl          7 of 7 items passed, 687 s
           note: not a full proof: 149 of 23579 compare points rest on 20000 random cycles (u_back_end.u_energy.square_i[0][10], ...)
   OPEN  mutants      3 of 4 items passed, 891 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1855 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: ... cell_area_um2=7.3804e+05 wire_length_um=2.7052e+06 power_mw=23.234 period_ns=7.2338 setup_slack_ns=0.70786 hold_slack_ns=0.12048 timed_endpoints=50940 exceptions=13 excepted_endpoints=14634 ...
   SIGNOFF OPEN bearing_prach_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Every other check of both configurations passed. The frozen check's 12
items are ports, pins, pin order, outline, base layers and the clock tree
with 0 changes each, and the layers Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 with 0 changes each. The report's figures for the
ECO: cells added, removed, moved and resized 0, nets rerouted 82, setup
+0.708 ns (func, slow), hold +0.372 ns slow and +0.120 ns fast, power
23.234 mW and 8,863 nJ for the workload (release 2.1: 23.221 mW, 8,858 nJ),
IR drop 0.172%, wire length 2,705,240 um (release 2.1: 2,692,210). The
error-injection rows of ``tb/pending`` were tried again in this run with
sign-off 1.6d: the same 25 of 30 and the same survivors on both
configurations. In the mutants folder of an earlier run of this session on
release 2.1's configuration (``make mutants``, 6 min), the proofs of
survivors 22, 29 and 97 end with empty logs under ``prlimit --cpu=20``, as
that row says; the ECO draw's proof logs (its control survivor is 98) were
not read.

The own checks on the ECO layout, from the same log: scan shift through the
8 chains (1,029 or 1,030 bits each, 0 wrong, 0 unknown), reset from X on the
RTL and the routed netlist (1,644 output checks, none unknown), the power
check on the patched RTL and the ECO netlist (12 runs each), the clock trees
(``clk_core`` insertion 1.821 mean and 1.932 ns largest at the slow corner,
against release 2.1's 1.819 and 1.915 in the same run; port registers 1.791
ns in both), the SRAM read loads (largest 6.6 fF) and 0 markers of the
strict antenna deck (31 rules).

The release run in the same checkout, ``signoff run
signoff/bearing_prach_eco.toml --release -j 8 --out build/signoff/release_eco``
(13 min 29 s), counts no pending row::

   PASS  frozen       12 of 12 items passed, 197 s
   PASS  drc          3 of 3 items passed, 736 s
   FAIL  mutants      3 of 4 items passed, 805 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bearing_prach_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Release 2.2 is therefore not signed off, for the reason that releases 1.1
to 2.1 are not. In the same checkout ``make handoff handoff-check`` (31 s)
and ``make eco-handoff`` (14 s) gave 20 of 20 interface comparisons and 9
of 9 layout checks on each layout, and ``eco-handoff: bearing_prach.lef
equals the start's`` (against a copy of the start's LEF with its width
changed to 1907.04 and a space added in one antenna line, the same target
printed ``eco-handoff: bearing_prach.lef differs from the start's`` and the
diff). ``make eco-masks`` (6 min) found 6 layers changed: Metal2 (338.6 um2 of XOR), Via1 (5.3), Via2 (12.9), Metal3 (1,558.1), Via3
(6.2) and Metal4 (1,222.3); every other layer of the GDS, Metal1, Via4,
Metal5, TopVia1 and TopMetal1 among them, is the same. ``make eco-image``
drew ``doc/layout_eco.png`` byte for byte as committed, and the recorded
``runs/signoff.csv`` came out byte for byte as committed.

Frozen layers
~~~~~~~~~~~~~

A first release run, of commit 8ec7d35 (101 min 8 s), ended as the one
above, with the same figures, frozen 10 of 10 and the release run SIGNOFF
FAIL on error injection alone. Its configuration froze Via4, Metal5, TopVia1 and
TopMetal1, but not TopVia2 and TopMetal2, which the change needs no more
than those. A trial in that run's checkout with Metal1, TopVia2 and
TopMetal2 added (``signoff run signoff/bearing_prach_eco.toml --only frozen
--out build/signoff/frozen_try``) gave::

   FAIL  frozen       12 of 13 items passed, 71 s
           fail layer/Metal1: 73 changes: eco_shadow_page_d (Via1_YY new at 1200.79 912.64), eco_shadow_page_reset_n (Via1_XY new at 1205.82 908.37), ...
           pass layer/TopVia2: 0 changes
           pass layer/TopMetal2: 0 changes

so the check counts each new Via1's bottom enclosure as a Metal1 change,
though the Metal1 mask is the same (``make eco-masks``). The configuration
now freezes TopVia2 and TopMetal2 as well and leaves Metal1 out with that
reason (commit f22893b), and the release was run again on that commit
(above).

What was not checked
--------------------

- 149 compare points of the rtl check (release run) rest on random runs,
  and the team's equivalence tool gave no answer on the ECO netlist
  (above).

- On page 1 the searches-completed bits 6:5 and the longest-sweep bits 2:0
  are checked only at 0: no run completes 32 searches, and every sweep is a
  multiple of 8 cycles.
- The two faults above are not seen by any test.
- The mapping's distances are between cell centres; the router's lengths
  are in the stage's report for the longest net only.
