Release 1.1 sign-off run
========================

Release 1.1 is commit 4a44ff2. It adds to the candidate 2b99f42 the tests of
the power function (specification, Idle and search activity), the floorplan
check that holds the frozen outline, and records, so its layout is the
candidate's. A clean checkout of 4a44ff2 placed beside the locked limits ran
``make signoff SIGNOFF_FLAGS=--record`` on 2026-12-20 from 18:51 to 19:36 UTC
(44 min 47 s, synthesis to GDS, the whole sign-off run and the own checks).
Its ``6_final.def`` has the MD5 of the candidate's (9f7347c3...), the routed
picture came out byte for byte the same, and ``--record`` wrote the same
``runs/signoff.csv``.

The sign-off command ended::

   OPEN  mutants      3 of 4 items passed, 536 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=7.0999e+05 ... power_mw=22.81 period_ns=7.2338 setup_slack_ns=0.54069 hold_slack_ns=0.11653 ...
   SIGNOFF OPEN bearing_prach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same database, ``signoff run
signoff/bearing_prach.toml --release -j 8`` (9 min 50 s), counts no pending
row::

   FAIL  mutants      3 of 4 items passed, 584 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bearing_prach (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore not signed off. The mutants, the survivors and the
three attempts on the bar are in the verification record (Release 1.1: tests
of the power function).

The own checks that ``make signoff`` runs after the sign-off command all
passed. From its log::

   check: info utilization at the start 48.2%, outline set at 52%
   check: ok   core 1887.36 x 1512.00 um, frozen 1887.36 x 1512.00, grid 0.48 x 3.78
   scan: PASS, 8 chains
   xcheck: PASS, 1644 output checks, none unknown
   power-check: test=beat_positions passed (16 searches judged)
   power-check: PASS
   clock tree: slow clk_core registers 6792 insertion mean 1.645 max 1.732 ns skew 0.175 ns
   clock tree: fast clk_core registers 6792 insertion mean 0.719 max 0.748 ns skew 0.068 ns
   sram reads: 512 read pins, largest load 6.4 fF at u_back_end.u_store.u_ram3.u_macro/A_DOUT[8] (limit 64.0 fF)
   antenna: 31 rules checked, 0 markers

The four-state reset check passed on the RTL and on the routed netlist, and
the power check passed on the RTL, the synthesized netlist and the routed
netlist, judging 30 searches in each.

``make handoff handoff-check`` on that layout (24 s after the run) wrote the
views and read them back::

   20 passed, 0 failed
   layout: pass VDD and VSS as TopMetal1 pins under every crossing: 69 strap shapes, 42 crossings
   7 passed, 0 failed

The README's tables give the figures of this run against release 1.0.
