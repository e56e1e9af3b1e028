Release 2.3: sweep start for late beats, and a new layout
=========================================================

Release 2.3 starts the sweep of segment s with sample 512 s + 639 in place
of 512 s + 637, takes release 2.2's status page into the RTL and testbench,
and builds the layout again from synthesis with release 2.1's flow. This
record gives the fault, the runs that showed it and its cure, and the
sign-off of the new layout against release 2.2.

The fault
---------

Up to release 2.2 the sequencer started segment s's sweep on sample
512 s + 637 (``trigger`` at position 125 of quarter s + 1). Samples 636 and
637 sit in lane 6 of buffer word 32 s + 39, one word for each phase, and the
sample buffer queues a word for writing only with its lane 7 (samples 638
and 639). The r = 1 delay of each phase reads that word in its slot 31, in
the sweep's cycle 1,855 for phase 0 (delay 114) and 3,903 for phase 1 (delay
115) at C = 8. If the stream paused just after sample 637 or 638 for longer
than that, the SRAM returned the word from the circle's previous pass, and
delays 114 to 127 of that phase correlated stale samples: their reports and
the noise field came out wrong, and nothing showed it. At the full rate
samples 638 and 639 follow 18 and 36 cycles after 637, so no case of the
testbench saw it; its late-beat stream spaces beats 18 to 48 cycles apart.

The cure and its checks
-----------------------

- ``rtl/bp_sequencer.sv``: the trigger is position 127 of quarter s + 1,
  the last sample of the last word that the sweep reads. Every word that a
  sweep reads is then finished when it starts, at any beat spacing; the one
  that finishes at the start waits at most 96 cycles for a free slot. No
  other word that a sweep reads finishes after it starts (design review,
  Release 2.3 review, row L2).
- An assertion in the same unit, ``sweep_reads_written``, stops a simulation
  in which a read slot addresses the word still being collected at the write
  position or a word still in the write queue.
- The model's sweep start sample is 639, and the testbench's busy windows
  follow it. Every stream is two beats longer, so every case file was
  generated again (new noise draws; the cases' plans all held, with every
  planted preamble found at its delay and bin).
- Two new cases, run in ``+test=beat_positions`` (sign-off allows at most 12
  runs): ``late_pause`` (two segments, two searches, signature s at delay
  112 + s at 1.5 LSB rms a component in noise of 0.5 LSB rms, K = 0) with
  the stream paused for one sweep and 500 cycles (4,596 cycles at C = 8,
  8,692 at C = 4) after sample 637 or 638 of segment 0; and
  ``late_pause_segments`` (three segments, four searches) paused after
  512 s + 637 and 512 s + 638 of the middle (s = 1) and the last (s = 2)
  segment. Every report is compared with the model's, and the status after
  each search with the sweep length.

Seen failing before the cure, on 2026-12-22, in copies under ``/var/cache``
of the tree with the status page in the RTL (commit a772f45's RTL) and the
new cases and testbench, with the trigger at 125 and the model's and
testbench's sweep start at 637:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - the assertion kept, C = 8 (a first copy, which ran the pause cases
       in a run of their own, with the model's and testbench's sweep start
       already at 639)
     - the pause run stops: ``Assertion failed in
       bearing_prach_tb.dut.u_sequencer.sweep_reads_written``
   * - the assertion taken out, C = 8
     - ``+test=beat_positions`` BENCH FAIL, 20 errors, the first ``report 3
       of 32 (search 0) is 323902f08056: slot 3 signature 2 bin 0 delay 114
       peak 1505 noise 86``
   * - the assertion taken out, C = 4 (``scripts/bench_width.py``)
     - BENCH FAIL, 23 errors
   * - the same copies, the pause cases alone with no error limit
     - wrong reports in every paused search. C = 8: 14 and 7 in
       ``late_pause``, 14, 7, 14 and 7 in ``late_pause_segments``; C = 4:
       16 and 7, then 14, 7, 16 and 7. A pause after sample 638 hits phase
       1 only (7 reports).

With the cure both widths pass all 12 runs (``make bench``: 87 s,
``rtl_simulation_s`` 21.2; ``make bench-cpc4``: 93 s). The report latency
of ``+test=latency`` is 6,469 cycles at C = 8 (release 2.2: 6,433) and
10,565 at C = 4 (10,529); the segment time stays 4,096 and 8,192 cycles.

The status page in the RTL
--------------------------

Commit a772f45 applies release 2.2's patches (``eco/status_page_rtl.patch``
and ``eco/status_page_tb.patch``) to ``rtl/`` and ``tb/`` unchanged, so the
testbench's page checks (four of the twelve runs) now run on the main RTL.
The Makefile no longer includes ``eco/eco.mk`` and ``tools/eco.mk``, so CI
no longer runs ``eco-bench`` and ``eco-mutants`` and ``make signoff`` no
longer runs the ECO's sign-off; those files run at commit f22893b.

Sign-off of release 2.3
-----------------------

A clean clone of commit 8d6ebc8 beside the locked limits (the limits with
``ir_drop_pct = 1.0``) ran ``make signoff SIGNOFF_FLAGS=--record`` on
2026-12-22 from 04:31 UTC (91 min 42 s at 8 threads, with other jobs
beside it: a build of release 2.1's layout and hand-off views, the power
checks of the survivors, the testbench runs of a probe and the release run
below): synthesis to GDS, the
sign-off command and the own checks. Its ``6_final.def`` has MD5 1def06a3,
as the working copy's two ``make final`` runs at 8 threads. The sign-off
command ended::

   PASS  slack        42 of 42 items passed, 636 s
   PASS  rtl          7 of 7 items passed, 910 s
           note: not a full proof: 146 of 23579 compare points rest on 20000 random cycles (u_back_end.u_energy.square_i[0][10], ...)
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  lvs          10 of 10 items passed, 1296 s
   OPEN  mutants      3 of 4 items passed, 1526 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3083 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7.3625e+05 wire_length_um=2.7198e+06 power_mw=23.164 period_ns=7.2338 setup_slack_ns=0.65754 hold_slack_ns=0.11097 timed_endpoints=50940 exceptions=13 excepted_endpoints=14634 ...
   SIGNOFF OPEN bearing_prach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, equiv,
crossings, antenna, bench, placement, grid, coverage, parasitics,
electrical, corners, macros, power, routing, exceptions, constrained,
gatesim, clocks and sdc. Figures against release 2.2's sign-off run
(f22893b, its ECO configuration):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - setup, func, slow (worst path ``report_ready`` to the queue's head)
     - +0.708 ns
     - +0.658 ns
   * - hold, slow and fast
     - +0.372 and +0.120 ns
     - +0.328 and +0.111 ns
   * - standard-cell area, placed cells
     - 738,038 um2, 36,343
     - 736,249 um2, 36,283
   * - synthesized cells
     - 27,698 (release 2.1's synthesis)
     - 27,644
   * - wire length
     - 2,705,240 um
     - 2,719,833 um
   * - power and energy at the workload, typical corner
     - 23.234 mW, 8,863 nJ
     - 23.164 mW, 8,843 nJ
   * - static drop, ``VDD`` and ``VSS``
     - 0.172% worst
     - 0.134% and 0.163% (limit now 1.0%)
   * - coverage, lines and branches
     - 100% and 99.7%
     - 100% (803 of 803) and 99.65% (286 of 287)
   * - error injection, all and control
     - 83.3% (25 of 30), 95%
     - 83.3% (25 of 30), 95% (19 of 20)
   * - report latency, segment time
     - 6,433 and 4,096 cycles
     - 6,469 and 4,096 cycles

The error-injection row of ``tb/pending`` was tried again: 25 of 30, with
the same six survivors as release 2.2's draw under new numbers: 4, 5 and 6
(no port in functional operation), 23 (``lane_total_valid`` stuck at 1),
30 (``u_store.sram_enable[2]`` stuck at 1) and control 98 (a term of
``u_sequencer.correlator_enable`` stuck at 1). Their proof logs in that
run's mutants folder (``proofs/proof23.log``, ``proof30.log``,
``proof98.log``) are empty under ``prlimit --cpu=20``. The row's reason at
8d6ebc8 still gave release 2.2's numbers (22, 29, 97); the row now gives
this draw's. The power check on that run's ``mutated.v`` (with
``rtl/bp_clock_gate.sv`` and ``rtl/bp_sram.sv``), one mutant at a time by
``POWER_PLUSARGS=+signoff_mutant=N``: with none selected all 12 runs pass;
with 23, 30 or 98 all 12 runs fail (``clock gate
bearing_prach_tb.dut.u_back_end.u_detector_gate.u_gate.u_power_monitor
passed an edge while no search runs``; ``SRAM
bearing_prach_tb.dut.u_back_end.u_store.u_ram2.u_macro.u_power_monitor is
enabled for a read while no search runs``; ``clock gate
bearing_prach_tb.dut.u_correlator0.u_clock_gate.u_gate.u_power_monitor
passed an edge while no search runs``).

The own checks, from the same log: 0 floorplan failures (7,105 of 7,105
flops in chains); scan shift through the 8 chains (997, 997, 996, 997, 996,
997, 996 and 129 flops; 0 wrong, 0 unknown); reset from X on the RTL and
the routed netlist (1,644 output checks each, none unknown); the power check
on the RTL, synthesized and routed netlists; the clock trees (``clk_core``
registers 6,976, insertion 1.741 mean and 1.821 ns largest, skew 0.175 ns
at the slow corner; 0.755 and 0.803 ns at the fast; port registers 1.730
and 0.752 ns); the SRAM read loads (largest 6.0 fF against 64 fF, slew
0.071 ns at a read pin) and 0 markers of the strict antenna deck (31
rules).

The release run in the same checkout, ``signoff run
signoff/bearing_prach.toml --release -j 8 --out build/signoff/release``
(23 min 13 s, beside the own checks), counts no pending row::

   PASS  drc          3 of 3 items passed, 1286 s
   PASS  ir           2 of 2 items passed, 1290 s
   PASS  rtl          7 of 7 items passed, 1320 s
   FAIL  mutants      3 of 4 items passed, 1379 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bearing_prach (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 2.3 is therefore not signed off, for the reason that releases 1.1
to 2.2 are not: error injection, whose ``tb/pending`` row gives a reason of
the sign-off command (``tool:``). Everything else passed, and the figures
matched those that the run before recorded (record 17 of 17); the recorded
``runs/signoff.csv`` is that run's. In the same checkout ``make handoff
handoff-check`` (51 s) gave 20 of 20 interface comparisons and 9 of 9
layout checks, and its LEF equals the working copy's byte for byte. Against
release 2.1's LEF (``make final handoff`` in a clean checkout of f22893b,
``6_final.def`` MD5 88407149; release 2.2's LEF equals it) it differs only
in ``ANTENNA`` lines. ``make layout-image-routed`` drew
``doc/layout_routed.png`` byte for byte as committed.

Queue waits after the change
----------------------------

The sweep start moves where finished words fall against the free slots. A
probe in a copy of ``rtl/bp_sequencer.sv`` under ``/var/cache`` printed
each new largest count from the cycle that takes a word's last sample to
the cycle that issues its write, per phase, in all 12 runs at both widths
on 2026-12-22 (the working copy after commit df9f89d). C = 8: 82 and 96
cycles in every run at 18 cycles a beat; in ``+test=beat_positions`` 96 and
107, both in the late-beat stream (seed 6), none larger in the pause cases.
C = 4: 2 and 2. The specification (Sample buffer) and the testbench's
comments give these; the two-word queue's bound and the assertion
``write_queue_free`` are unchanged.

What was not checked
--------------------

- The pauses are one sweep and 500 cycles long, at samples 637 and 638 of
  the first, a middle and the last segment; other pause places and lengths
  are covered by the schedule argument (design review, row L2) and the
  assertion, not by a case each.
- 146 compare points of the rtl check rest on random runs: 136 in the
  energy stage's squarers and 10 in ``u_hadamard.row_sum``
  (``rtl/points.txt`` of the sign-off run).
- The two page faults of release 2.2's record are still seen by no test,
  and page 1's shortened fields are checked only at 0.
- No dynamic IR drop, metal density, SRAM insides or ATPG; the scan
  patterns must be generated again for the new chains.

CI
--

``env -i PATH=... bash .ci/run`` on a clean clone of df9f89d (the last
commit before the documents of this release; its RTL, testbench, cases and
flow are the head's, whose later testbench change is in comments only) was
green in 15 min 17 s, with the mutants check OPEN on its ``tool:`` row as
in sign-off.

A clean clone of 500b11f (documents after 8d6ebc8) ran the same command
green in about 14 min 40 s (from the clone's file times), and then ``make
final`` in it rebuilt ``6_final.def`` with MD5 1def06a3, the sign-off run's.

After that, the testbench's ``run_pause_case`` was rewritten to take the
first paused segment as an argument instead of testing the case's name. Its
log lists the same six pauses (beats 657, 2110, 1169, 3134, 5609 and 7574),
and ``make bench`` (12 runs, latency 6,469) and ``make bench-cpc4`` (12
runs, latency 10,565) pass on it in the working copy.

CI on a clean clone of fdcced2, with that rewrite, was green in 12 min 31 s
(mutants OPEN on the ``tool:`` row).
