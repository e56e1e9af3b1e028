Release 1.2: the signature exclusions as an ECO
===============================================

Release 1.2 adds the signature exclusions (Specification, Signature
exclusions) to release 1.1's routed layout by a functional ECO. The patches
in ``eco/`` change four RTL units and the testbench. ``make eco-layout``
synthesizes the patched copy with release 1.1's script, computes the patch
(``scripts/eco_patch.py``), applies it to release 1.1's routed database
(``flow/eco_apply.tcl``), and writes the final report and GDS with the
flow's own last steps. The edit runs in 10 s at 8 threads, and the whole
stage in about 40 s.

Cause and fix
-------------

The patch is found by simulating both netlists, the new synthesis and the
routed layout, on 4,096 random patterns, with every port and register output
drawn by name. A register whose inputs take other values is changed, and a
net of the new netlist whose values some layout net carries is taken from
the layout. The first try matched gates by structure instead. Synthesis of
the patched RTL chose other gates in much of the design, and repair had
resized, buffered and cloned the layout's, so 3,312 registers looked changed
and 14,257 gates would have been copied. Simulation finds the 48 new
registers and one changed one (``u_back_end.u_detector.candidate_valid``),
and no other.

The first layouts copied the whole new cone of ``candidate_valid``, with the
comparison's last gates in the new synthesis's form, and joined far new
loads to a decoder inverter of the report step. Sign-off's slack check read
-0.835 ns on ``step[1]`` to ``candidate_valid``. The patch now keeps the old
cone: the new value is the old one and the exclusion term, so one AND gate
joins them. The RTL patch keeps that term as a net of its own
(``signature_allowed``), because synthesis had merged it into the comparison
and no net of the new netlist carried it. The same path then read +0.96 ns in
the ECO's own timing of the routed wires, and the design's worst setup is
+0.516 ns, 25 ps below release 1.1's.

The design review's rows X3 and X4 were met on the first edits. The leaves
of the search-settings clock gate and the nets that the new muxes share were
already at the Liberty fanout of 8 (FLW-0947, 'every carrier ... is at the
fanout limit'). Each new pin now takes a carrier with room. A clock, reset or
scan-enable pin takes a new leaf buffer beside a full leaf, and a data pin
far from a net with less than 3 ns of slack takes an isolation buffer at
that net. A trial that let ``repair_design`` and ``repair_timing`` work on
placement estimates, with every start cell held, inserted 56 buffers and took
out 11 of the new ones, on paths that only the estimates made late, so
repair was dropped for this rule.

The new cells' places are the mean of what they connect to. Targets that
fell on the store SRAM of the detector's cone were legalized up to 102 um
away. Such targets are now moved beside the macro, and all fill is taken
out before legalization and placed again after routing, which left the
largest move at 76 um (new shadow flops, which all aim at one point of the
ring).

Runs
----

Release 1.2 is commit 6f89974. A clean checkout of it, placed beside the
locked limits, ran ``make signoff SIGNOFF_FLAGS=--record`` on 2026-12-20
from 23:24 to 00:26 UTC (62 min 4 s at 8 threads). It rebuilt release 1.1's
routed database with the ``6_final.def`` of release 1.1 (MD5 9f7347c3...),
ran sign-off on it (SIGNOFF OPEN, 28 passed, as release 1.1), built the ECO,
ran sign-off on the ECO layout and ran the own checks on it. The ECO's
``6_final.def`` (MD5 6c849407...) is the one that the working copy built
from the same inputs, and a second ``make eco-layout`` there gave the same
DEF, database and netlist, and a GDS equal under ``strmcmp`` (its stream
carries the time it was written).

The ECO's edit, from ``eco.txt`` of the run::

   patch_cells 137
   patch_scan_flops 48
   buffer_added eco_clock_buffer_8 on clknet_0__00547_
   buffer_added eco_clock_buffer_14 on clknet_0__00516_
   tie_added eco_tie_10
   cells_removed 0
   largest_legalization_move_um 76.2
   chain 5 flops 1002
   chain 7 flops 125
   nets_rerouted 224
   cells_added 156

The patch is 89 gates and 48 flops copied from the new synthesis and one
AND gate that joins ``candidate_valid``'s old cone to the exclusion term.
The edit added 5 clock leaf buffers (2 under the search-settings gate, 1
under the configuration gate, 2 on a ``clk_ring`` trunk), 6 reset and
scan-enable branch buffers, 6 data isolation and branch buffers and 2 tie
cells. The edit counts 224 nets to route again, sign-off counts 253, with the
new nets of the new cells.

Sign-off on the ECO layout (``signoff/bearing_prach_eco.toml``)::

   PASS  equiv        6 of 6 items passed, 110 s
   PASS  frozen       7 of 7 items passed, 128 s
           note: clock_tree: frozen.except allows 53 changes
   PASS  slack        42 of 42 items passed, 150 s
   PASS  rtl          7 of 7 items passed, 410 s
   OPEN  mutants      3 of 4 items passed, 606 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1430 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... cell_area_um2=7.1401e+05 wire_length_um=2.5079e+06 power_mw=22.839 period_ns=7.2338 setup_slack_ns=0.51581 hold_slack_ns=0.11008 timed_endpoints=49886 exceptions=13 excepted_endpoints=14318 ...
   SIGNOFF OPEN bearing_prach_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The frozen check kept the ports, pins, pin order, outline, placement and
clock tree of release 1.1's routed DEF, with ``cells_added`` 156,
``cells_moved``, ``cells_removed`` and ``cells_resized`` 0 and
``nets_rerouted`` 253. The equivalence checks proved the ECO netlist equal to
the patched RTL's synthesis (equiv) and to the patched RTL (rtl).

The own checks on the ECO layout, from the same log::

   scan: PASS, 8 chains
   xcheck: PASS, 1644 output checks, none unknown
   power-check: PASS
   clock tree: slow clk_core registers 6824 insertion mean 1.646 max 1.740 ns skew 0.183 ns
   clock tree: slow clk_ring registers 125 insertion mean 0.671 max 0.688 ns skew 0.046 ns
   clock tree: fast clk_core registers 6824 insertion mean 0.719 max 0.751 ns skew 0.066 ns
   sram reads: PASS
   antenna: 31 rules checked, 0 markers

The reset check passed on the patched RTL and the ECO netlist, and the power
check on the patched RTL, its synthesis and the ECO netlist, judging 51
searches in each.

The release run on the same layout, ``signoff run
signoff/bearing_prach_eco.toml --release -j 8`` (9 min 7 s), counts no
pending row::

   FAIL  mutants      3 of 4 items passed, 542 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bearing_prach_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Release 1.2 is therefore not signed off, for the reason that release 1.1 is
not (verification record). ``make handoff-views`` wrote release 1.1's views
and ``make eco-handoff`` the ECO layout's, read them back and compared the
LEFs (14 s)::

   20 passed, 0 failed
   7 passed, 0 failed
   eco-handoff: bearing_prach.lef equals release 1.1's

The table compares the sign-off runs of release 1.1 (clean checkout of
4a44ff2) and release 1.2 (this run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, slow (func)
     - +0.541 ns
     - +0.516 ns
   * - Hold, slow and fast
     - +0.374 and +0.117 ns
     - +0.329 and +0.110 ns
   * - Shift setup and hold
     - +17.820 and +0.117 ns
     - +17.819 and +0.110 ns
   * - Power at the workload
     - 22.81 mW
     - 22.84 mW
   * - Standard-cell area
     - 709,989 um2
     - 714,006 um2
   * - Wire length
     - 2,479,895 um
     - 2,507,872 um
   * - Flops, placed cells
     - 6,901, 35,078
     - 6,949, 35,234
   * - Clock insertion and skew, slow ``clk_core``
     - 1.732 and 0.175 ns
     - 1.740 and 0.183 ns
   * - Error injection, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

After the release commit, a review of the ECO script found that a carrier
net missing from the layout would have been created empty and joined, not
reported. Commit 02fcb35 stops the edit there (FLW-0944, seen on a patch that
names ``no_such_net``) and puts the two copies of the branch-point search
into one procedure. ``make eco-layout`` at that commit rebuilt the same
``6_final.def`` (MD5 6c849407...), and ``make eco-image`` the same picture.
The sign-off runs above were not repeated on it.

What went unchecked
-------------------

- The patch rests on simulation of 4,096 random patterns, which can take
  two functions for one. The equivalence checks of the ECO netlist against
  the patched synthesis and the patched RTL are the proof that it did not.
- No start gate became dead in the final edit, so its sweep of dead gates
  removed nothing. The sweep ran in the trials that copied the whole cone,
  where it removed 2 gates and sign-off's frozen check listed them.
- The ECO has no hold or setup repair. Its buffers come from the fanout rule
  and the rule of distance and start slack (25 um, 60 um and 3 ns, set by
  judgement, not swept). Its own timing of the routed wires reports the paths
  through new cells, and sign-off judges them.
- The ECO was built at 4 chips per cycle only.
- A core reset that failed to clear the exclusions is caught by no test, and
  the survivors of error injection stand (verification record).
