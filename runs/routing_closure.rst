Global routing under the supply straps, and hold on the routed wires
====================================================================

The layout of commit 4944a73 ended global routing 3 tracks over the adjusted
capacity on 3 gcell edges, and its thinnest margin was fast-corner hold into
the store SRAMs' write data (+0.036 ns at sign-off). Both had a cause in the
layout, and both were fixed there. The netlist is the one of the frozen RTL
with the changes of the review fixes (35,386 synthesized cells), and every
layout below was built with ``make final``.

Via stacks under the TopMetal1 straps
-------------------------------------

The congestion report of the 4944a73 layout listed vertical edges with a
capacity of 2 tracks at x = 1,317 to 1,323 um::

    violation type: Vertical congestion
        srcs: net:_02303_ net:_05158_ net:u_back_end.u_detector.peak_value\[1\]\[9\]
        comment: capacity:2 usage:3 congestion:1
        bbox = (1316.7000, 516.6000) - (1323.0000, 522.9000) on Layer -

A TopMetal1 strap runs there (x = 1,317.58 to 1,322.58 um), and the power grid
joined each Metal1 rail to it through a via stack of 12 cuts a layer, 4.8 um
wide on Metal2 to Metal5. A stack sits at every rail of the strap's net, one
each 7.56 um, so Metal2 and Metal4 kept only the tracks beside the stacks in a
6.3 um routing cell under each strap. Reading the grid's shapes at that rail
before and after the change::

    VDD via1_2_5000_440_1_12_410_410 4.80 um wide     (4944a73)
    VDD via1_2_5000_440_1_2_410_410 0.70 um wide      (ccff4f5)

Commit ccff4f5 gives the connection two cuts a layer (``-max_columns 2``), so
each stack is 0.7 um wide and the same cells have 17 to 18 tracks. TopVia1
keeps two cuts on the 5 um strap. On the same netlist global routing then
ended with no overflow, where it had ended with 3 tracks::

    [WARNING GRT-1279] This global route stored no congestion markers. ...

The static drop rose from 0.080% to 0.20% on VDD and from 0.126% to 0.23% on
VSS (sign-off's ``ir``, against 3%).

Placement draws
---------------

The overflow that was left after the fix is a track or two in some placement
draws. The placer's seed was changed to see it (the flow's default is seed 1),
and three other floorplans were tried against the same draws. Overflow is in
tracks on gcell edges at the end of global routing, every edge with free
tracks left:

=====================================  ======  ======  ======  ======  ======
Layout                                 Seed 1  Seed 2  Seed 3  Seed 4  Seed 5
=====================================  ======  ======  ======  ======  ======
4944a73 (full-width stacks)            3       -       -       -       -
Two-cut stacks (ccff4f5)               0       0       3       2       1
Two-cut stacks, straps 15 um east      1       -       -       -       -
Same, and SRAM edges on routing cells  0       0       2       1       1
Two-cut stacks, SRAM edges on cells    7       2       2       -       -
Two-cut stacks, column gap 260 um      2       2       3       1       5
=====================================  ======  ======  ======  ======  ======

Every edge left over lies at a mouth of the store's column gap, where an upper
SRAM's pin edge meets the gap. There each SRAM's 64 read bits leave its capture
band for the shared read multiplexer in the gap, and its write data and
address come back. In the draws with two-cut stacks alone, some of those edges
belong to routing cells that an SRAM edge cuts part-way (capacity 8 and 14
where a whole cell has 17 to 22). Moving the store so that each pin edge and
gap edge lies less than 1 um into a routing cell removed those, but on its own
it left 7 tracks at seed 1, along a strap that then ran beside the east
column's edge. With the straps also moved 15 um east, the draws came out a
little better than with two-cut stacks alone (0, 0, 2, 1, 1 against 0, 0, 3,
2, 1), which is within what the draws vary. Neither change was kept: the
straps are the block's supply pins, and the floorplan keeps the plainer
placement. A column gap 20 um wider did worse on three draws, the same on one
and better on one, so the overflow at the mouths does not come from the gap's
width. The setup slack at the flow's final report ranged from +0.02 to
+0.76 ns over these layouts (``runs/runs.csv``).

Hold on the routed wires
------------------------

With two-cut stacks the flow's final report showed slow-corner hold into the
store SRAM write data at -0.03 ns, where global routing had estimated it at
the 0.1 ns margin. The SRAM data inputs need about 0.9 ns of hold at the slow
corner, and the estimate put them up to 0.13 ns safer than the extracted
routed wires. The flow now repairs hold once more after detailed routing, on
extracted parasitics, and routes the changed nets again (commits ba3a532 and
4d3f53b)::

    Routed: setup slack 0.760, total 0.000, hold slack -0.025, pins at or over limits 512.
    Found 12 endpoints with hold violations.
    Inserted 75 hold buffers.
    Round 1 kept: setup slack 0.760, total 0.000, hold slack 0.099, pins at or over limits 512.

The 512 pins are the SRAM read pins, whose capacitance limit reads as 0 in
their Liberty (sign-off lists them). A margin of 0.1 ns there, the flow's
margin before routing, inserted 1,167 buffers across the logic and left global
routing 2 tracks over in the repair's incremental routing. The 0.05 ns margin
left none, and detailed routing ended with 0 violations.

Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 4d3f53b
built synthesis to GDS, ran the whole sign-off command and then the project's
own checks, from 09:35 to 10:24 UTC, and exited 0. The sign-off command ended with::

    PASS  drc          3 of 3 items passed, 1874 s
    OPEN  goals        1 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bearing_prach (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads N/A there, because the clone has no locked copy beside
it. ``runs/signoff.csv`` is that run's record.

===========================================  ====================  ====================
Figure                                       4944a73               4d3f53b
===========================================  ====================  ====================
Setup, func, slow                            +0.525 ns             +0.697 ns
Hold, func, slow / fast                      +0.047 / +0.036 ns    +0.285 / +0.097 ns
Setup, shift, slow                           +19.325 ns            +19.342 ns
Global-route overflow                        3 tracks on 3         0
Router violations, DRC markers               0, 0                  0, 0
Placed cells                                 43,821                43,970
Utilization of the placed core               54.6%                 54.6%
Wire length                                  2.71 m                2.68 m
IR drop, VDD / VSS                           0.080% / 0.126%       0.20% / 0.23%
Power at the workload (typical)              36.10 mW              35.89 mW
===========================================  ====================  ====================

The worst setup path now starts at the input ``report_ready`` and ends at the
report queue's head register (``u_back_end.u_queue.head_data[44]``). The worst
fast-corner hold path runs from a correlator sum into the Hadamard stage
(``u_correlator0.sums[186]`` to ``u_back_end.u_hadamard.row_sum[0][0][2][9]``),
and the worst slow-corner one is an SRAM address (``sram_address[3][0]`` into
``u_ram3``, +0.285 ns).

The project's own checks in the same run:

- Floorplan and scan targets: every check passes, utilization at the start
  52.3%, core and die equal to the frozen outline, store column gaps 239.8 um,
  channels 183.6 um.
- Scan shift simulation: 8 chains (7 on ``clk_core`` of 970 or 971 flops, 1
  on ``clk_ring`` of 109), 0 wrong bits.
- Four-state reset check on the RTL and on the routed netlist: 1,644 output
  checks each, none unknown.
- Clock tree on the routed layout with extracted parasitics:

  ======================================  =================
  Figure (ns)                             slow / fast
  ======================================  =================
  clk_core insertion, mean                1.605 / 0.696
  clk_core insertion, largest             1.690 / 0.720
  clk_core skew at the registers          0.180 / 0.060
  clk_ring insertion, largest             0.600 / 0.270
  Store SRAMs' lead, mean                 0.64 to 0.76 / 0.23 to 0.34
  Store SRAMs' lead, least                0.61 / 0.21
  Sample buffers' lead, mean              1.15 / 0.50
  ======================================  =================

- Strict antenna check on the GDS: 31 rules, 0 markers.

Not checked or still open
-------------------------

- ``goals:bench_segment_cycles`` stays pending: the locked limit of 4,096
  cycles is the segment time at 8 chips per cycle, and the design runs at 4.
- Global routing ends with no overflow for the flow's placement (seed 1). Of
  four other placement draws, one ended with none and three with 1 to 3
  tracks at the store's gap mouths, so the margin there is small.
- The floorplan trials were judged at the flow's own final report, not by
  sign-off.
- Sign-off's DRC leaves the SRAMs' insides and density unchecked (its own
  notes).
