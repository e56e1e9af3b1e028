First placement of release 2.0 at 8 chips per cycle
====================================================

Release 2.0 is the main line at 8 chips per cycle, with release 1.2's
function. Before any layout beyond placement, the folded RTL was synthesized
and placed at both widths by the same flow, so that release 2.0's area and
power goals can be set from the difference. Both placements use the frozen
outline, pins and floorplan of release 1.2.

The runs were ``make ci-flow``, ``make place-timing`` and ``make
size-figures``, with ``CHIPS_PER_CYCLE=4`` for the second column, on the RTL
of commit 3327c56, on 2026-12-21. Every step of ``ci-flow`` passed at both
widths, the equivalence proof of the placed netlist against the RTL and the
early sign-off run included. The C = 4 column is release 1.2's RTL, placed
afresh by the main line's flow; the last column is release 1.2's routed
layout from its sign-off run (commit 6f89974), for scale.

Before the width changed, release 1.2's patches were applied to ``rtl/`` and
``tb/`` (commit befdd0c), and ``make bench`` at C = 4 passed 16 of 16 on the
folded sources. The same commit took two steps out of the ECO stage's edit
script, a do-not-touch mark set on every cell and net and cleared with
nothing between, and a second legalization that only a dropped repair step
had used. A clone of release 1.2's landing commit (a5ec7d0) with the new
script and release 1.1's routed start ran ``make eco-layout`` on
2026-12-21 (26 s) and wrote the same ``6_final.def`` as release 1.2 (MD5
6c849407), 156 cells added and none moved.

Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5%
early and late derates and the 0.217 ns setup uncertainty, read from the
functional constraints, with placement parasitics.

Sizes
-----

==========================================  ===========  ===========  =============
Figure                                      C = 8        C = 4        1.2, routed
==========================================  ===========  ===========  =============
Synthesized cells                           27,706       26,858
of them flops                               7,089        6,949
of them clock gates                         63           67
of them buffers and inverters               4,816        4,623
of them other logic                         15,728       15,209
Synthesized standard-cell area (um2)        546,016      531,441
Placed cells, with the 8 SRAMs              33,341       32,219       35,234
of them buffers and inverters               9,901        9,431
of them tie cells                           550          550
Placed standard-cell area (um2)             690,290      670,865      714,006
Utilization of the core, SRAMs included     50.3%        49.6%
Utilization outside the SRAMs               32.7%        31.8%
Global placement overflow                   0.105        0.105
==========================================  ===========  ===========  =============

The core is 2,853,688 um2 at both widths and the SRAMs take 745,444 um2 of
it. C = 8 adds 140 flops, 848 synthesized cells and 19,425 um2 (2.9%) of
placed cell area to C = 4. The correlators take 80 flops more each and the
code generator 4, while the sequencer has 8 fewer. Each correlator has one
bank clock gate a bank, and the banks fall from 4 to 2 (16 / C), so C = 8
has 4 clock gates fewer.

Sign-off's size check on the C = 8 synthesized netlist (``signoff run
signoff/bearing_prach.toml --only size``, same date) passed, with 26,418 of
the 62,000 cells planned and a ``synth_cells`` figure of 27,698. Sign-off
counts the cells in its own way, so its figures differ a little from the
table's.

Release 1.2's routed area is 6.4% above the C = 4 placement, from the clock
tree, hold cells and the ECO. The same growth puts C = 8 at about 734,500
um2 routed, 5% under the 775,650 um2 goal that releases 1.1 and 1.2 carried.
That is an estimate from one width's growth, not a measurement.

Worst paths
-----------

Worst slack by unit, from ``3_place_timing.rpt.units``:

==========================  ===========  ===========
Unit                        C = 8        C = 4
==========================  ===========  ===========
u_back_end.u_queue          +0.742       +0.710
u_back_end.u_energy         +0.896       +0.902
u_back_end.u_store          +0.962       +0.869
u_back_end.u_detector       +0.979       +0.936
u_back_end.u_hadamard       +0.985       +0.965
u_buffer0                   +1.110       +1.113
u_correlator0               +1.364       +1.442
u_correlator1               +1.496       +1.268
==========================  ===========  ===========

TNS is 0 at both widths, and each path group's worst is:

=======================  ===========  ===========  ==============================================
Group                    C = 8        C = 4        Path at C = 8
=======================  ===========  ===========  ==============================================
clk_core                 +0.742       +0.710       ``report_ready`` to ``u_queue.head_data[39]``
asynchronous (recovery)  +1.079       +1.821       ``u_reset_core.stage2`` to ``u_store.sram_write_data[0][29]``
clk_ring                 +19.341      +19.064      ``ring_update`` to ``u_ring.shift_reg[36]``
=======================  ===========  ===========  ==============================================

The east port path is the worst at both widths, as it was on every routed
draw of release 1.1 (+0.472 to +0.716 ns). Its input delay of 4.70 ns leaves
2.3 ns for the queue's read selection, nine cells deep::

    report_ready (in)                             0.040  4.740 v
    _21693_/X (sg13g2_or2_2)                      0.255  5.384 v
    _21953_/Y (sg13g2_inv_8)                      0.083  5.467 ^
    rebuffer10478/X (sg13g2_buf_8)                0.155  5.712 v
    u_back_end.u_queue.head_data[39]/D                   5.902
    slack (MET)                                          0.742

It needs nothing at 8 chips per cycle, since the queue does not change with
the width. It has no register to spare under the interface's handshake, so
any later logic on ``report_ready`` comes out of this path.

The back end's internal paths change little with the width. The energy stage
(``u_hadamard.bin_i`` to ``u_energy.square_i``) leaves 0.90 ns, the store's
SRAM reads into ``captured`` 0.96 ns, and the detector's running sum into
``lane_total`` about 1 ns. Synthesis's own estimate was tighter at C = 8
(0.04 ns to spare, latest path ``bin_i`` to ``square_i``) than at C = 4 (0.10
ns, the Hadamard row sums), but placement reads 0.9 ns on the same path.

The reset recovery is the one group that is clearly worse at C = 8: 1.08 ns
against 1.82 ns. The synchronized core reset reaches the store's write
registers through a chain of about 30 placement buffers (5.3 ns), because the
flow builds no tree for it. It would need a buffered reset tree of its own if
the routed chain loses more than a nanosecond.

Sign-off excerpts
-----------------

The early sign-off run on the C = 8 placement, from CI on a clean checkout
of e6c0abc (``signoff run signoff/bearing_prach.toml -D cpc=8 --early``)::

   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  19 of 19 items passed, 27 s
   PASS  exceptions   3 of 3 items passed, 27 s
   PASS  sdc          21 of 21 items passed, 27 s
   figures: timed_endpoints=50858 exceptions=13 excepted_endpoints=14598 max_delays_ns=47.234

Error injection in the same CI run stays open under its ``tool:`` row::

   OPEN  mutants      3 of 4 items passed, 174 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Electrical rules
----------------

The flow's placement report at C = 8 lists two slew misses on the store's
SRAM data inputs (``u_store.u_ram0.u_macro/A_DIN[43]`` and ``[46]``, 0.91
and 0.80 ns against 0.60 ns). OpenROAD, reading the DEF of the same
placement with the same estimate, gives 0.23 ns on that pin: a 130 um net
from a ``sg13g2_buf_1``. The two readings were not reconciled; the flow's
later repairs act on slew, and the routed layout is where it is judged. The
other listed misses at both widths are the SRAM read pins, whose Liberty
capacitance limit reads as 0 pF (the sign-off configuration lists them).

What was not measured
---------------------

No clock tree, routing or power analysis was run at C = 8, so power at the
workload is not measured. The C = 4 power of release 1.2 is 22.84 mW at
sign-off. At C = 8 each segment's correlator and store work is the same
(twice the rate for half the time), so the energy per segment should change
by about the added cells' share, but that is an expectation, not a figure.
