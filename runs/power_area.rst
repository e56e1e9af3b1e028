Power and area recovery for release 1.1
=======================================

Release 1.0 of bearing-prach uses 36.05 mW at the typical corner with the
workload activity, and its standard cells cover 816,473 um2 beside the eight
256x64 SRAMs. This record shows where those cells and that power go, by kind
of cell, by unit and by cause, so that every change in release 1.1 can be
measured against it on the new layout.

You regenerate the tables with the same command on any sign-off run::

   python3 scripts/power_record.py \
       --signoff /var/cache/bearing-prach/run_build/signoff/full/cpc4 \
       --def /var/cache/bearing-prach/run_build/flow/results/ihp-sg13g2/bearing_prach/cpc4/6_final.def \
       --out /var/cache/bearing-prach/record/full

The script reads the power table and the activity of the sign-off run, the
final DEF for connectivity and the PDK's typical liberty files for areas,
pin directions and cell functions. It writes the CSV files named below into
``--out`` and prints a summary. It stops with an error on a missing input, a
line it cannot parse, a layout instance without a power row or an instance it
cannot classify (those are listed in ``unclassified.csv`` first). The CSV
files are not kept in the repository.

Release 1.0
-----------

All figures come from the sign-off run of the 1.0 layout (commit 2d75aa4,
the layout identical to the clean-checkout run of 3e025d5), sign-off power
table of 2026-12-20, read by the command above on 2026-12-20. The sum over
all instances is 36.051 mW, as in the sign-off report. Areas are liberty
areas. They add up to 816,160 um2, which is 313 um2 below the sign-off
figure, because the liberty area of ``sg13g2_a22oi_1`` (10.849 um2) is smaller
than its cell outline (10.886 um2). None of the 149,500 instances was left
unclassified.

Cells by kind
~~~~~~~~~~~~~

Fill cells (105,333 instances, 1,210,149 um2) are excluded from every table.
The layout has no tap cells. Repair cells are sorted by the prefix of the
name that the repair step gave them (``kind.csv``, by master in
``kind_master.csv``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
     - Share
   * - Scan flops (``sg13g2_sdfrbp_1``)
     - 6,901
     - 475,805
     - 18.239
     - 50.6 %
   * - Clock tree (``clkbuf*``)
     - 1,357
     - 21,357
     - 8.164
     - 22.6 %
   * - SRAM macros
     - 8
     - 745,444
     - 5.638
     - 15.6 %
   * - Multi-input logic (synthesis)
     - 19,053
     - 199,927
     - 2.055
     - 5.7 %
   * - ``rebuffer`` buffers
     - 4,351
     - 36,606
     - 0.655
     - 1.8 %
   * - ``rebuffer`` inverters
     - 2,343
     - 13,543
     - 0.451
     - 1.3 %
   * - Inverters (synthesis)
     - 6,403
     - 35,267
     - 0.346
     - 1.0 %
   * - ``sram_clock_buffer``
     - 11
     - 325
     - 0.317
     - 0.9 %
   * - ``fanout`` buffers
     - 821
     - 6,706
     - 0.141
     - 0.4 %
   * - Clock gates (``sg13g2_slgcp_1``)
     - 5
     - 154
     - 0.019
     - 0.1 %
   * - ``hold`` buffers and delay cells
     - 658
     - 6,160
     - 0.009
     -
   * - ``load_slew`` buffers
     - 398
     - 6,456
     - 0.008
     -
   * - ``remap`` logic and inverters
     - 94
     - 979
     - 0.004
     -
   * - Port and scan port buffers (``input``, ``output``, ``scan_port_buffer``)
     - 93
     - 757
     - 0.005
     -
   * - Tie cells
     - 1,665
     - 12,084
     - 0.000
     -
   * - ``max_cap`` buffer, ``ANTENNA`` diodes
     - 6
     - 36
     - 0.000
     -

Half the power is in the flops, and almost all of it is internal power
(17.53 mW internal against 0.70 mW switching), most of which is drawn at the
clock pins. The clock tree, the SRAM clock buffers and the clock gates take
8.50 mW, which is the sign-off clock power. No ``wire`` or ``split`` cells are
in the layout.

Units
~~~~~

A flop, clock gate, SRAM or tie cell belongs to the unit in its name (the
top-level instance, and the sub-unit below ``u_back_end``). The three reset
synchronizers form the unit "resets". Every other cell belongs to the units
of the endpoints found by a forward walk through logic, buffers and
inverters, where an endpoint is any input pin of a flop, clock gate or SRAM
or an output port. A cell whose walk reaches more than one unit is counted
under "several units" (the combinations are in ``unit_several.csv``). Clock
tree cells are attributed the same way and shown in their own column
(``unit.csv``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flop power (mW)
     - Clock tree (mW)
     - SRAM (mW)
     - Logic cells
     - Logic (mW)
     - Buffers and inverters
     - Buffer power (mW)
     - Total (mW)
   * - ``u_correlator0``
     - 1,424
     - 4.272
     - 1.873
     - 0
     - 2,605
     - 0.387
     - 1,651
     - 0.134
     - 6.671
   * - ``u_correlator1``
     - 1,424
     - 4.286
     - 1.847
     - 0
     - 2,568
     - 0.388
     - 1,673
     - 0.114
     - 6.640
   * - ``u_buffer0``
     - 312
     - 1.493
     - 0.543
     - 2.024
     - 328
     - 0.001
     - 585
     - 0.051
     - 4.112
   * - ``u_back_end.u_store``
     - 934
     - 1.495
     - 0.832
     - 1.590
     - 1,112
     - 0.031
     - 2,593
     - 0.145
     - 4.093
   * - ``u_buffer1``
     - 312
     - 1.464
     - 0.516
     - 2.024
     - 330
     - 0.001
     - 607
     - 0.033
     - 4.038
   * - several units
     - 0
     - 0
     - 1.778
     - 0
     - 70
     - 0.012
     - 3,162
     - 0.673
     - 2.464
   * - ``u_back_end.u_hadamard``
     - 290
     - 1.086
     - 0.154
     - 0
     - 5,107
     - 0.890
     - 878
     - 0.258
     - 2.388
   * - ``u_sequencer``
     - 226
     - 1.275
     - 0.315
     - 0
     - 331
     - 0.025
     - 169
     - 0.010
     - 1.626
   * - ``u_back_end.u_energy``
     - 228
     - 0.531
     - 0.052
     - 0
     - 2,612
     - 0.245
     - 502
     - 0.147
     - 0.976
   * - ``u_code``
     - 104
     - 0.682
     - 0.161
     - 0
     - 251
     - 0.047
     - 95
     - 0.002
     - 0.891
   * - ``u_back_end.u_queue``
     - 877
     - 0.646
     - 0.178
     - 0
     - 1,761
     - 0.000
     - 1,597
     - 0.001
     - 0.827
   * - ``u_control``
     - 112
     - 0.663
     - 0.091
     - 0
     - 127
     - 0.000
     - 124
     - 0.000
     - 0.754
   * - ``u_back_end.u_detector``
     - 530
     - 0.179
     - 0.072
     - 0
     - 1,719
     - 0.025
     - 1,150
     - 0.042
     - 0.318
   * - ``u_ring``
     - 107
     - 0.116
     - 0.047
     - 0
     - 184
     - 0.000
     - 155
     - 0.000
     - 0.163

The rest is ``u_back_end`` itself (15 flops, 0.063 mW), the resets (6 flops,
0.026 mW), 105 buffers in front of output ports and the five antenna diodes,
which drive nothing and form the row "no load". Of the "several units"
buffers, 1,871 (0.611 mW) reach both correlators and nothing else. In the
queue, the 768 entry bits sit behind a clock gate that runs on 0.01 % of the
cycles, and most of its 0.65 mW is in ``head_data`` and ``report_data`` (96
bits, 0.57 mW), which are clocked on every cycle. The detector's clock runs
on 5.5 % of the cycles.

Register groups
~~~~~~~~~~~~~~~

A register group is a flop's RTL name without its bit indices. Clock duty is
the mean CLK toggle rate of the group over that of ``clk_core``, and Q
transitions are counted per ``clk_core`` cycle and per bit. The load rate of
an enable flop (``$_DFFE_`` in its name) is found from its hold multiplexer.
That is the cell driving D (through buffers and inverters) together with any
cell directly in front of it that also sees the flop's own Q or Q_N, through
buffers or inverters. Every other net entering that multiplexer is tried as
the select, from the cell functions in the liberty. A net is the select when
at one value the multiplexer output does not depend on Q for any value of
the other inputs, and at the other value it follows Q for every value of
them. The static probability of the load value in ``activity.tcl`` is the
load rate, and a group gets the mean over its bits (``register_group.csv``).

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Enable bits
     - Power (mW)
     - Clock duty
     - Q per cycle
     - Load rate
   * - ``u_correlator0.sums``
     - 576
     - 576
     - 1.365
     - 0.577
     - 0.0044
     - 0.0090
   * - ``u_correlator1.sums``
     - 576
     - 576
     - 1.360
     - 0.577
     - 0.0044
     - 0.0090 (574 bits)
   * - ``u_back_end.u_hadamard.row_sum``
     - 176
     - 0
     - 0.626
     - 0.270
     - 0.108
     -
   * - ``u_back_end.u_store.captured``
     - 384
     - 0
     - 0.575
     - 0.270
     - 0.0024
     -
   * - ``u_back_end.u_store.sram_write_data``
     - 384
     - 384
     - 0.563
     - 0.270
     - 0.0033
     - 0.018 (383 bits)
   * - ``u_buffer0.read_word``
     - 64
     - 0
     - 0.540
     - 1.000
     - 0.139
     -
   * - ``u_buffer0.write_queue``
     - 128
     - 128
     - 0.487
     - 1.000
     - 0.0017
     - 0.0034 (127 bits)
   * - ``u_correlator1.sum_i``
     - 144
     - 144
     - 0.462
     - 0.577
     - 0.046
     - 0.144 (138 bits)
   * - ``u_buffer0.staging``
     - 112
     - 112
     - 0.426
     - 1.000
     - 0.0017
     - 0.0034
   * - ``u_correlator0.half_q``
     - 144
     - 144
     - 0.344
     - 0.577
     - 0.0044
     - 0.0090 (142 bits)
   * - ``u_control.status_snapshot``
     - 56
     - 56
     - 0.332
     - 1.000
     - 0.0000
     - 0.00004 (55 bits)
   * - ``u_correlator0.previous_word``
     - 64
     - 64
     - 0.304
     - 0.577
     - 0.139
     - 0.282 (63 bits)
   * - ``u_back_end.u_queue.head_data``
     - 48
     - 48
     - 0.285
     - 1.000
     - 0.0000
     - 0.0001 (30 bits)
   * - ``u_code.running_x``
     - 25
     - 25
     - 0.216
     - 1.000
     - 0.290
     - 0.577

The other halves of each correlator and buffer pair read the same within
6 %. Of the 181 groups, 93 have no enable flops. For the 88 with enable
flops, the select was found on every bit of 27 groups and on some bits of 31
(the mean of those bits is given). In 29 groups a feedback path was found but
no single select net (for example ``u_ring.shift_reg``, ``u_code.segment_x``
and ``u_back_end.u_detector.peak_value``, whose multiplexers choose between
more than two sources), and in one group no feedback was found. For those
groups the Q transitions per cycle are the only figure, and they are a lower
bound on the load rate. The load rate is a static probability over the whole
workload and is not taken conditional on the gated clock running.

Hold multiplexers
~~~~~~~~~~~~~~~~~

The multiplexers found above hold the value of the enable flops. There are
6,061 such cells in 63,501 um2 (7.8 % of the standard-cell area), and they
draw 0.086 mW (``hold_mux.csv``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Power (mW)
   * - ``u_correlator0``
     - 1,403
     - 15,112
     - 0.033
   * - ``u_correlator1``
     - 1,391
     - 14,931
     - 0.030
   * - ``u_back_end.u_queue``
     - 1,087
     - 10,954
     - 0.000
   * - ``u_back_end.u_detector``
     - 560
     - 5,868
     - 0.001
   * - ``u_back_end.u_store``
     - 449
     - 4,805
     - 0.002
   * - ``u_buffer0``, ``u_buffer1``
     - 529
     - 5,512
     - 0.001
   * - Other units
     - 642
     - 6,318
     - 0.020

Buffers and inverters by cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and delay cell outside the clock tree is walked
upstream through buffers and inverters to its root driver. Cells named
``hold*`` count as hold repair. A root is the reset tree when it is a reset
synchronizer's ``stage2`` flop, one of the three reset bypass multiplexers
(``_29374_``, ``_29577_``, ``_56013_``, found as the cells fed by both
``test_mode`` and a ``stage2`` flop), or the ports ``test_mode``,
``rst_core_n`` and ``rst_ring_n``. Other roots are the ``scan_en`` port, a tie
cell, a ``u_code`` flop (code chips), a correlator ``window`` or ``chip_*``
flop or a buffer ``read_word`` flop (sample window), a clock tree cell, an
SRAM output, another flop, another input port or other logic
(``repeater_cause.csv``, by root register in ``repeater_root.csv``).

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Area (um2)
     - Power (mW)
     - Main prefixes
   * - Other registers
     - 4,086
     - 26,543
     - 1.039
     - ``rebuffer`` 2,477, synthesis 1,043, ``fanout`` 326
   * - Other logic
     - 6,764
     - 38,698
     - 0.455
     - synthesis 5,308, ``rebuffer`` 1,286
   * - Sample window
     - 59
     - 425
     - 0.068
     - ``rebuffer`` 20, synthesis 22, ``fanout`` 12
   * - SRAM outputs
     - 512
     - 3,716
     - 0.025
     - ``rebuffer`` 512
   * - Code chips
     - 37
     - 212
     - 0.017
     - synthesis 28, ``rebuffer`` 8
   * - Hold repair
     - 658
     - 6,160
     - 0.009
     - ``hold`` 658
   * - Reset tree
     - 1,601
     - 20,169
     - 0.001
     - ``rebuffer`` 1,224, ``load_slew`` 210, ``fanout`` 166
   * - Scan enable
     - 1,312
     - 9,272
     - 0.000
     - ``rebuffer`` 1,159, ``fanout`` 152
   * - Input ports
     - 43
     - 330
     - 0.002
     - ``input`` 25, ``scan_port_buffer`` 8

The reset tree and the scan enable tree hold 29,441 um2 of buffers that do
not switch in the workload. The largest power roots are
``u_sequencer.bank_enable`` (266 cells, 0.337 mW) and
``u_back_end.issue_index`` (337 cells, 0.222 mW). No buffer is fed by a tie
cell or by the clock tree.

There are 1,665 tie cells (1,128 ``sg13g2_tielo``, 537 ``sg13g2_tiehi``) in
12,084 um2. Each drives its pins directly (``tie_fanout.csv``,
``tie_pins.csv``).

=====================  ===========
Loads per tie cell     Tie cells
=====================  ===========
1                      1,651
2                      4
6                      1
8                      9
=====================  ===========

=====================================================  ==========
Tied pin                                               Pins
=====================================================  ==========
SRAM ``A_BIST_DIN``, ``A_BM``, ``A_BIST_BM``           512 each
Flop ``RESET_B`` (flops without reset)                 89
SRAM ``A_BIST_ADDR``                                   64
SRAM ``A_DLY`` and the single-bit ``A_BIST_*`` pins    8 each
=====================================================  ==========

No flop D pin is tied, so no register was kept as a constant.

SRAM access
~~~~~~~~~~~

Each SRAM's clock runs on every ``clk_core`` cycle. The access rate is the
clock rate times the static probability of ``A_MEN`` times that of
``A_WEN`` or ``A_REN``, which treats the pins as independent
(``sram.csv``). The liberty gives 49.6 pJ for a read edge and 63.4 pJ for a
write edge, which is the right size for the estimates below.

=================================  =========  =======  =======  ============  ==============
SRAM                               Power      A_MEN    A_REN    Accesses/us   Energy/access
=================================  =========  =======  =======  ============  ==============
``u_buffer0``, ``u_buffer1``       2.024 mW   0.288    0.993    39.8          50.8 pJ
``u_back_end.u_store.u_ram0..5``   0.265 mW   0.032    0.982    4.36          60.8 pJ
=================================  =========  =======  =======  ============  ==============

The two sample buffers are read on 29 % of the cycles and take 4.05 mW
together, and the six store SRAMs take 1.59 mW.

The test_mode path
~~~~~~~~~~~~~~~~~~

In release 1.0 the flow's constraints after the clock tree free
``test_mode`` (``unset_case_analysis [get_ports test_mode]``), so repair
after the clock tree and the final report see the path from ``test_mode``
through a bypass multiplexer into the reset tree. The final report shows::

   tns max -76.88
   wns max -0.84

No mode of the design has that path, because ``test_mode`` is held at 0 in
function and at 1 in shift. The walk below goes forward through buffers and
inverters from the ``test_mode`` port to the bypass multiplexers, and from the
multiplexers to flop RESET_B pins (``test_mode_path.csv``). The multiplexers
reach 6,812 of the 6,901 RESET_B pins, and the other 89 are tied.

=====================  ===========  =======  ===========  ===========
Segment                Prefix       Cells    Area (um2)   Power (mW)
=====================  ===========  =======  ===========  ===========
Bypass to RESET_B      rebuffer     1,221    13,628       0.0004
Bypass to RESET_B      load_slew    191      4,269        0.0001
Bypass to RESET_B      fanout       166      1,938        0.0001
test_mode to bypass    load_slew    7        151          0.0000
=====================  ===========  =======  ===========  ===========

These 1,585 buffers (19,986 um2) carry the functional reset from the
``stage2`` flops as well. The table cannot tell how many of them only the
``test_mode`` path needed, so that share is known only once the path is
removed from the flow's timing and the layout is rebuilt.

Limits of this record
~~~~~~~~~~~~~~~~~~~~~

* The load rate rests on static probabilities, so it assumes that the select
  net is independent of the clock gate's enable.
* For 30 of the 88 enable groups no load rate was found, and for 31 it is the
  mean over part of the bits.
* SRAM access rates assume that ``A_MEN``, ``A_WEN`` and ``A_REN`` are
  independent.
* The unit of a logic cell follows its loads. Shared logic in front of two
  units is counted once under "several units".

Changes
-------

Each change below was made at a cause that the tables above show, with its
gain expected from them. The measured figures come from the sign-off run of
the release 1.1 candidate: ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit 2b99f42 placed beside the locked limits (2026-12-20,
started 17:19 UTC), read with the command above on its folder and its
``6_final.def``.

The run's verdict, its goals and the release run on the same database::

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

The own checks of the same run::

   check: 0 failures
   scan: PASS, 8 chains
   xcheck: PASS, 1644 output checks, none unknown
   clock tree: slow clk_core registers 6792 insertion mean 1.645 max 1.732 ns skew 0.175 ns
   sram reads: 512 read pins, largest load 6.4 fF at u_back_end.u_store.u_ram3.u_macro/A_DOUT[8] (limit 64.0 fF)
   antenna: 31 rules checked, 0 markers

.. list-table::
   :header-rows: 1

   * - Change
     - Expected (from this record)
     - Measured
   * - 62 clock gates in place of load enables (RTL, 3,768 flops, specification: Clock gates)
     - 8.0 mW of flop clock power (group by group, the sum of the flops' clock duty saved), and most hold multiplexers
     - flops 18.24 to 9.47 mW, clock network (buffers, SRAM branch and gates) 8.50 to 4.61 mW, hold multiplexers 6,061 to 2,004 cells (63,501 to 20,873 um2), multi-input logic 199,927 to 157,546 um2
   * - Q-only scan flop ``sg13g2_sdfrbpq_1``
     - 37,567 um2 (6,901 x 5.44)
     - 475,805 to 438,241 um2 (37,563)
   * - Tie cells by load group
     - about 8,000 um2 (1,665 cells to about 550)
     - 1,665 to 548 cells, 12,084 to 3,977 um2
   * - ``test_mode`` held in the flow's view
     - up to 19,986 um2 of the reset tree's 1,585 repeaters
     - reset-tree repeaters 1,585 to 1,279 cells, 19,986 to 10,057 um2; the flow's report and sign-off now agree in sign (no -0.84 ns path)
   * - Hold margins for sign-off's extraction (routed 0.09 ns, SRAM inputs once more at the tree)
     - sign-off fast hold at or above the flow's 0.05 ns target
     - +0.117 ns (func and shift); hold cells 658 to 1,342 (6,160 to 12,757 um2)
   * - Report stage held at the east pins
     - ``report_ready`` setup above +0.217 ns on every draw
     - +0.472 to +0.716 ns over five draws, the worst path on four of them
   * - Gap mouths: no rail via stacks, 14 um strip, ties within 22 um, density 0.55
     - no global-route overflow on five draws
     - 0 on all five draws

Power by unit, 1.0 against 1.1 (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0
     - 1.1
     - Gated groups (expected saving, mW)
   * - ``u_correlator0`` and ``u_correlator1``
     - 13.31
     - 5.35
     - sums, half sums, banks, boundaries, previous word (5.34)
   * - ``u_buffer0`` and ``u_buffer1``
     - 8.15
     - 5.66
     - staging lanes and write queue (1.70)
   * - ``u_back_end.u_store``
     - 4.09
     - 3.60
     - write data of each SRAM (0.34)
   * - ``u_control``
     - 0.75
     - 0.21
     - configuration and status snapshot (0.31)
   * - ``u_code``
     - 0.89
     - 0.49
     - segment and running registers (0.28)
   * - ``u_sequencer``
     - 1.63
     - 1.48
     - search settings and longest sweep (0.11)
   * - several units
     - 2.46
     - 1.58
     - the clock trunk above the gates
   * - all
     - 36.05
     - 22.81
     - 

The gates saved more than their flops' share because each gated group has
its own subtree, whose leaf buffers now switch only when it loads: the
clock network fell by 3.9 mW where the estimate counted only flop pins.
Standard-cell area fell from 816,473 to 709,989 um2 and the placed cells
from 44,159 to 35,078.

Two costs came with it. Hold cells doubled, because the routed repair now
aims at 0.09 ns and the SRAM inputs are repaired once more before routing
(6,597 um2 more). The clock gates' own subtrees add 112 clock buffers
(21,357 to 26,414 um2), though they switch far less.

The five placement draws of the routing-margin record (seed set through
``GLOBAL_PLACEMENT_ARGS="-random_seed N"``; seed 1 is the flow's own draw,
the layout of the run above; seeds 2 to 5 were built with ``make final`` in
scratch copies of the same commit and judged with ``signoff run --only
slack``). Overflow is read at the last incremental global route:

=====  ==============  ===============  ==========================  =========
Seed   Global-route    Setup, slow      ``report_ready`` setup      Hold,
       overflow        (ns)             (ns)                        fast (ns)
=====  ==============  ===============  ==========================  =========
1      0               +0.541           +0.541                      +0.117
2      0               +0.715           +0.716                      +0.088
3      0               +0.512           +0.512                      +0.051
4      0               +0.472           +0.472                      +0.101
5      0               +0.625           +0.625                      +0.102
=====  ==============  ===============  ==========================  =========

In release 1.0 the same path ranged from +0.02 to +0.76 ns in the flow's own
report. Seed 3's hold, 0.051 ns at the fast corner on ``s_axis_tuser[0]``
into the sequencer, is the lowest of the five. Before the reset pins' hold
was timed in the flow's view, that draw read 0.041 ns on ``rst_core_n`` into
the core's reset synchronizer in shift.

The attempts at the gap mouths, five draws each with the clock gates in the
netlist (tracks over at the last global route; detailed routing ended with no
violation on every draw):

==============================================  ===============
Change                                          Seeds 1 to 5
==============================================  ===============
10 um strip, ties in groups of eight            2 0 1 2 0
14 um strip, ties within 22 um                  1 1 1 1 0
energy stage held above the store               10 56 49 78 29
store lifted onto the routing cells' grid       2 0 1 1 0
straps 15 um from the gap sides                 1 0 0 0 1
the same at placement density 0.55              1 0 1 0 0
no rail vias at the gap mouths                  0 1 0 0 1
the same at placement density 0.55 (kept)       0 0 1 0 0
as kept, with pads removed, reset hold timed    0 0 0 0 0
==============================================  ===============

Not changed, and why:

* The SRAM clock branch. With the gated tree the store's SRAMs lead their
  registers by 0.77 to 0.82 ns and the sample buffers by 1.25 to 1.28 ns
  (means at the slow corner, clock-tree check of the run). The lead serves
  the SRAM inputs' hold (0.93 ns at the slow corner). The read paths need
  none: in release 1.0 they met setup by 1.53 ns (store) and 2.28 ns (sample
  buffers) with their leads. A shorter lead would only move hold cells onto
  the SRAM inputs, so the branch stays as it is.
* The report queue's head and output registers, the read-data capture
  registers, the Hadamard row sums and the correlator windows, which have
  no enable to gate, or load on ``report_ready``.
