Power and area recovery for release 1.1
=======================================

Release 1.0 of bearing-prach draws 36.05 mW at the typical corner with the
workload activity, and its standard cells cover 816,473 um2 beside the eight
256x64 SRAMs. This record gives the 1.0 figures that pointed at each change
of release 1.1 and what each change gained. The full tables by kind, master,
unit, register group, hold multiplexer, buffer cause, tie cell, SRAM access
and ``test_mode`` path are not kept in the repository. You regenerate them
as CSV files in the ``--out`` folder from a sign-off run, with ``PDK_ROOT``
set as for the flow::

   python3 scripts/power_record.py \
       --signoff build/signoff/full/cpc4 \
       --def build/flow/results/ihp-sg13g2/bearing_prach/cpc4/6_final.def \
       --out build/record

Release 1.0 figures come from the sign-off run of 2d75aa4 (its layout is that
of the clean-checkout run of 3e025d5) and its power table of 2026-12-20. The
candidate's come from ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of 2b99f42 beside the locked limits, started 17:19 UTC on
2026-12-20. Both were read with the command above on 2026-12-20, and again
with the script of 9716b8c to the same tables. Liberty areas fall 313 um2
(1.0) and 189 um2 (candidate) under the sign-off area, because the Liberty
area of ``sg13g2_a22oi_1`` is 0.038 um2 under its outline. Fill is left out.

Where release 1.0 spent its power and area
------------------------------------------

Half the power was in the 6,901 scan flops, almost all of it internal power
at the clock pins (17.53 of 18.24 mW), and the clock network took 8.50 mW.
The largest register groups were clocked far more often than they loaded.
Duty is the CLK toggle rate over that of ``clk_core``. The load rate is the
static probability of the load value on each enable flop's hold-multiplexer
select, over the bits where a select was found (counted when not all).

======================================  ====  ======  =====  =====  =======  ============
Group                                   Bits  Enable  mW     Duty   Q/cycle  Load rate
======================================  ====  ======  =====  =====  =======  ============
``u_correlator0.sums``                  576   576     1.365  0.577  0.0044   0.0090
``u_back_end.u_hadamard.row_sum``       176   0       0.626  0.270  0.108
``u_back_end.u_store.captured``         384   0       0.575  0.270  0.0024
``u_back_end.u_store.sram_write_data``  384   384     0.563  0.270  0.0033   0.018 (383)
``u_buffer0.write_queue``               128   128     0.487  1.000  0.0017   0.0034 (127)
``u_buffer0.staging``                   112   112     0.426  1.000  0.0017   0.0034
``u_control.status_snapshot``           56    56      0.332  1.000  0.0000   0.00004 (55)
``u_correlator0.previous_word``         64    64      0.304  0.577  0.139    0.282 (63)
``u_code.running_x``                    25    25      0.216  1.000  0.290    0.577
======================================  ====  ======  =====  =====  =======  ============

The other half of each correlator and buffer pair reads within 6 % of these.
The hold multiplexers took 6,061 cells in 63,501 um2, and the scan flops
475,805 um2 (the Q-only ``sg13g2_sdfrbpq_1`` is 5.44 um2 smaller). Of the
1,665 tie cells (12,084 um2), 1,651 drove a single pin, most of them SRAM
BIST and bit-mask pins.

The flow freed ``test_mode`` after the clock tree, so repair and the final
report saw a path through the reset bypass into the reset tree that no mode
of the design has::

   tns max -76.88
   wns max -0.84

These repeaters lie between ``test_mode``, the three bypass multiplexers and
6,812 ``RESET_B`` pins (the other 89 are tied), and carry the functional
reset as well:

=====================  ===========  =======  ===========
Segment                Prefix       Cells    Area (um2)
=====================  ===========  =======  ===========
Bypass to RESET_B      rebuffer     1,221    13,628
Bypass to RESET_B      load_slew    191      4,269
Bypass to RESET_B      fanout       166      1,938
test_mode to bypass    load_slew    7        151
=====================  ===========  =======  ===========

Changes and their gains
-----------------------

The clock gates are 62 new gates on 3,768 flops (specification, Clock
gates). The hold margin is 0.09 ns after routing, with the SRAM inputs
repaired again at the clock tree. The report stage is held at the east pins.
At the gap mouths the rail via stacks are gone, with a 14 um strip, ties
within 22 um and placement density 0.55.

==================  ===============================  ===============================================
Change              Expected                         Measured
==================  ===============================  ===============================================
Clock gates         8.0 mW of flop clock power (the  flops 18.24 to 9.47 mW, clock network 8.50 to
                    clock duty saved), most hold     4.61 mW, hold multiplexers 6,061 to 2,004 cells
                    multiplexers                     (63,501 to 20,873 um2), multi-input logic
                                                     199,927 to 157,546 um2
Q-only scan flop    37,567 um2 (6,901 x 5.44)        475,805 to 438,241 um2 (37,563)
Shared tie cells    about 8,000 um2 (1,665 cells     1,665 to 548 cells, 12,084 to 3,977 um2
                    to about 550)
``test_mode`` held  up to 19,986 um2                 1,585 to 1,279 repeaters, 19,986 to 10,057 um2,
                                                     and the flow's report agrees with sign-off in
                                                     sign (no -0.84 ns path)
Hold margins        sign-off fast hold at or above   +0.117 ns (func and shift), hold cells 658 to
                    the flow's 0.05 ns target        1,342 (6,160 to 12,757 um2)
Report stage        ``report_ready`` setup above     +0.472 to +0.716 ns, the worst path on four
                    +0.217 ns on every draw          draws (release 1.0: +0.02 to +0.76 ns)
Gap mouths          no global-route overflow on      0 on all five draws
                    five draws
==================  ===============================  ===============================================

The gates saved more than their flops' share because each gated group has its
own clock subtree, whose leaf buffers switch only when the group loads. The
estimate counted flop clock pins alone, and the clock network fell by 3.9 mW
besides. Power by unit, in mW:

====================================  =====  =====  ========================================================
Unit                                  1.0    1.1    Gated groups (expected saving, mW)
====================================  =====  =====  ========================================================
``u_correlator0``, ``u_correlator1``  13.31  5.35   sums, half sums, banks, boundaries, previous word (5.34)
``u_buffer0``, ``u_buffer1``          8.15   5.66   staging lanes and write queue (1.70)
``u_back_end.u_store``                4.09   3.60   write data of each SRAM (0.34)
``u_control``                         0.75   0.21   configuration and status snapshot (0.31)
``u_code``                            0.89   0.49   segment and running registers (0.28)
``u_sequencer``                       1.63   1.48   search settings and longest sweep (0.11)
several units                         2.46   1.58   the clock trunk above the gates
====================================  =====  =====  ========================================================

Seed 1 of the draws is the run's layout. Seeds 2 to 5 were built with ``make
final`` in scratch copies of 2b99f42, with the seed set through
``GLOBAL_PLACEMENT_ARGS="-random_seed N"``. Eight earlier gap-mouth layouts
on the same draws (strips alone, the energy stage above the store, straps
moved off the gap sides, and the kept layout before the pads between its rail
vias were removed) left 1 to 78 tracks over on some draw. Detailed routing
ended with no violation on every draw.

Release 1.0 against the candidate
---------------------------------

==============================  ======  ======  =========  =========  ======  ======
Kind                            Cells   Cells   um2        um2        mW      mW
\                               1.0     1.1     1.0        1.1        1.0     1.1
==============================  ======  ======  =========  =========  ======  ======
Scan flops                      6,901   6,901   475,805    438,241    18.239  9.465
Clock-tree buffers              1,357   1,211   21,357     26,414     8.164   4.116
SRAM clock buffers              11      11      325        325        0.317   0.314
Clock gates                     5       67      154        2,067      0.019   0.176
Multi-input logic               19,053  14,935  199,927    157,546    2.055   1.976
Inverters (synthesis)           6,403   3,128   35,267     17,318     0.346   0.228
``rebuffer`` repeaters          6,694   5,729   50,148     41,105     1.106   0.745
``fanout`` buffers              821     763     6,706      5,882      0.141   0.120
``load_slew`` buffers           398     329     6,456      3,259      0.008   0.007
``hold`` buffers, delay cells   658     1,342   6,160      12,757     0.009   0.019
Tie cells                       1,665   548     12,084     3,977      0.000   0.000
Ports, remap, diodes, other     193     114     1,772      909        0.008   0.006
SRAM macros                     8       8       745,444    745,444    5.638   5.637
All but fill                    44,167  35,086  1,561,604  1,455,245  36.051  22.810
==============================  ======  ======  =========  =========  ======  ======

===============================  ===========  ===========  ===================
Sign-off figure                  1.0          1.1          Release 1.1 goal
===============================  ===========  ===========  ===================
Power at the workload (typical)  36.05 mW     22.81 mW     at most 32.4 mW
Standard-cell area               816,473 um2  709,989 um2  at most 775,650 um2
Placed cells                     44,159       35,078
Setup, func, slow                +0.217 ns    +0.541 ns
Hold, func, slow                 +0.134 ns    +0.374 ns
Hold, func, fast                 +0.047 ns    +0.117 ns
===============================  ===========  ===========  ===================

The candidate's run, and the release run on the same database below it::

   PASS  slack        42 of 42 items passed, 188 s
   PASS  power        4 of 4 items passed, 279 s
   OPEN  mutants      3 of 4 items passed, 558 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN bearing_prach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   (signoff run signoff/bearing_prach.toml --release)
   FAIL  mutants      3 of 4 items passed, 500 s
   SIGNOFF FAIL bearing_prach (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The project's own checks of the same run::

   check: 0 failures
   scan: PASS, 8 chains
   xcheck: PASS, 1644 output checks, none unknown
   clock tree: slow clk_core registers 6792 insertion mean 1.645 max 1.732 ns skew 0.175 ns
   sram reads: 512 read pins, largest load 6.4 fF at u_back_end.u_store.u_ram3.u_macro/A_DOUT[8] (limit 64.0 fF)
   antenna: 31 rules checked, 0 markers

Costs, open items and what was not checked
------------------------------------------

* Error injection is open (25 of 30 caught where 85 % is needed), so the
  run is not signed off and the release run failed.
* Hold cells doubled (658 to 1,342, 6,597 um2 more) for the routed margin and
  the second repair at the SRAM inputs. The clock tree has 146 fewer buffers
  than in release 1.0, but larger ones (21,357 to 26,414 um2).
* Seeds 2 to 5 had ``signoff run --only slack`` alone. Seed 3 has the lowest
  hold, 0.051 ns at the fast corner on ``s_axis_tuser[0]`` into the sequencer.
  Before the reset pins' hold was timed in the flow's view, it read 0.041 ns
  on ``rst_core_n`` into the core's reset synchronizer in shift.
* The scan enable tree was not changed. It held 1,312 repeaters (9,272 um2)
  in release 1.0, idle in the workload, and holds 1,476 in the candidate.
* The SRAM clock branch was not changed. The store's SRAMs lead their
  registers by 0.77 to 0.82 ns and the sample buffers by 1.25 to 1.28 ns
  (slow-corner means, clock-tree check of the run), which serves the SRAM
  inputs' hold (0.93 ns at the slow corner). The read paths met setup by 1.53
  and 2.28 ns in release 1.0, so a shorter lead would only move hold cells.
* The queue's head and output registers, the read-data capture registers, the
  Hadamard row sums and the correlator windows are not gated. They have no
  enable, or they load on ``report_ready``.
* The load rate is a static probability over the whole workload, not taken
  conditional on the gated clock running. It assumes that the select net is
  independent of the clock gate's enable. Of release 1.0's 88 enable groups,
  30 have none (29 with no single select, one with no feedback found) and 31
  have the mean over part of the bits. For those 30 the Q transitions per
  cycle only bound the load rate from below.
* SRAM access rates (``sram.csv``) assume that ``A_MEN``, ``A_WEN`` and
  ``A_REN`` are independent.
* A logic cell's unit follows its loads, so logic in front of two units is
  counted once, under "several units".
