Routing margin at the store's gap mouths
========================================

Global routing of the flow's placement ended with no overflow after the
two-cut strap stacks (``runs/routing_closure.rst``), but three of five
placement draws on the same netlist still ended 1 to 3 tracks over, every
edge at a mouth of the store's column gap. A block that takes metal-only
changes after release needs more room there. Every layout below was built
with ``make final`` from the same netlist (35,386 synthesized cells), with
the placer's seed set through ``GLOBAL_PLACEMENT_ARGS="-random_seed N"``. The
flow's own draw is seed 1, and its layout is identical to the one built with
no seed given. Overflow is in tracks on gcell edges over the adjusted
capacity, at the first global route and at the last incremental one (after
timing repair and power recovery), which is what detailed routing starts
from.

What fills the mouths
---------------------

On the commit before the change (718b71a, layout as 4d3f53b), seed 3 ended
3 tracks over on three edges::

    comment: capacity:17 usage:18 congestion:1   bbox = (831.6000, 768.6000) - (837.9000, 774.9000)
    comment: capacity:8 usage:9 congestion:1     bbox = (1071.0000, 428.4000) - (1077.3000, 434.7000)
    comment: capacity:14 usage:15 congestion:1   bbox = (831.6000, 730.8000) - (837.9000, 737.1000)

Seeds 4 and 5 overflowed on the second of these edges and beside it. The
routing cells at x = 831.6 and 1,071.0 um straddle the gap side of an SRAM
(the west column ends at 833.44 um, the east column starts at 1,073.28 um),
so the SRAM blocks Metal2 to Metal4 over part of each cell, and its vertical
edges keep 8 to 14 tracks where a whole cell has 17 to 22. The edges lie
at the pin-edge corners of the top west SRAM (``u_ram0``, pin edge at
734.92 um) and of the middle east SRAM (``u_ram3``, pin edge at 432.52 um).
A TopMetal1 strap runs 4 to 9 um inside the west gap side (837.58 to
842.58 um), so its two-cut via stacks at every row take a little of the next
routing cell there. On the east side the nearest strap lies over the SRAM
(1,077.58 to 1,082.58 um), where the SRAM blocks the lower layers anyway.

The nets whose global route guides cross a 20 um square at each corner,
sorted by what they carry (traced through buffers to their source and
sinks):

=============================================  ================  ================
Nets through the corner                        ``u_ram0`` east   ``u_ram3`` west
=============================================  ================  ================
Read bits from the capture band to the mux     52                33
Write data into the SRAM                       36                28
Address and other SRAM inputs                  8                 3
Running sum and other store logic              6                 13
SRAM read pins to their capture registers      2                 3
Clock                                          3                 3
Hadamard and bin outputs into the energy path  36                0
Other logic                                    98                5
All                                            241               88
=============================================  ================  ================

A picture of the placed gap showed why the corners fill. The read multiplexer,
the adder and the write-data registers are packed in the gap's upper half
from one SRAM side to the other, with cells abutting the SRAM sides. Every
SRAM's 64 read bits leave its capture band along the channel and turn into
the gap at the corner, and its 64 write bits and address come back the same
way. The cells against the side also draw their own wires into the cells
that the SRAM cuts. At the top mouth the Hadamard and bin logic of the centre
spills into the gap as well.

Change
------

Commit f2d96c5 keeps a 10 um strip free of cells on the gap side of every
store SRAM, from its foot to the end of its 40 um pin halo (a hard placement
blockage, held by the floorplan check). The strip covers the cut routing
cell and most of the next one, so the read and write wires turn the corner
through cells that hold no pins. The gap loses 20 of its 240 um to cells.

Draws before and after
----------------------

===========  ==============  ==============  ==================  ==================
Seed         Before, first   Before, last    After, first        After, last
===========  ==============  ==============  ==================  ==================
1 (flow's)   2               0               2                   0
2            2               0               1                   0
3            4               3               0                   0
4            2               2               0                   0
5            1               1               1                   0
===========  ==============  ==============  ==================  ==================

No draw got worse, and every draw now ends global routing with no overflow.
Seeds 3 and 4 have none at any global route. Detailed routing ended with 0
violations on all ten layouts.

The flow's own report after routing (its constraints free ``test_mode`` and
``scan_en`` so that repair sees the shift paths):

===========  =========================  =========================
Seed         Before: setup / hold (ns)  After: setup / hold (ns)
===========  =========================  =========================
1 (flow's)   +0.760 / +0.099            -0.843 / +0.063
2            +0.736 / +0.094            +0.677 / +0.105
3            +0.016 / +0.065            +0.647 / +0.106
4            +0.616 / +0.102            +0.659 / +0.050
5            +0.560 / +0.079            +0.481 / +0.066
===========  =========================  =========================

The -0.843 ns of seed 1 is a recovery path in the flow's view alone: from
the ``test_mode`` input, timed at the functional input delay of 2.89 ns,
through the reset bypass multiplexer and about 40 buffers of the reset
tree to the write-data registers of ``u_ram5``. Sign-off holds ``test_mode``
at 0 in func, where the same tree starts at the reset synchronizer, and at 1
in shift, where it starts at ``rst_core_n``. Sign-off's timing of that layout
(``signoff run --only timing``, before it was committed) passed every item:
recovery +2.086 ns at the slow corner, setup +0.217 ns on ``report_ready``
into the report queue's head register, and hold +0.047 ns at the fast corner
on the write data of ``u_ram3``. The layout is the draw that the sign-off
run below judges.

Setup slack at the slow corner fell from +0.697 to +0.217 ns. The worst path
is the same east input as before (``report_ready`` into
``u_back_end.u_queue.head_data``), which depends on where the placer puts
the report queue at the east edge, not on the store. Before the change the
flow's own setup figure already ranged from +0.02 to +0.76 ns over the five
draws.

SRAM read pins
--------------

Sign-off excepts the SRAM read pins (``A_DOUT``) from their own capacitance
limit, which reads as 0 pF in the SRAM's Liberty, on the grounds that each
pin drives only its capture register in the band at its pin edge. The new
own check ``make check-sram-reads`` reads the routed layout with the flow's
extracted parasitics at the slow corner and reports the load on all 512
read pins and the slew at every register that each pin reaches through
buffers and gates. It fails above 64 fF, the largest load in the pin's delay
tables. It failed as it should with the limit set to 5 fF (472 pins over).

Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 2d75aa4
placed beside the locked limits, so the lock check ran. It built synthesis to
GDS (the layout is the flow's draw above, identical to seed 1 of the change),
ran the whole sign-off command and then the project's own checks. The
command ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1604 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bearing_prach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is that run's record.

===========================================  ====================  ====================
Figure                                       4d3f53b               2d75aa4
===========================================  ====================  ====================
Verdict                                      OPEN (goal pending)   PASS
Setup, func, slow                            +0.697 ns             +0.217 ns
Hold, func, slow / fast                      +0.285 / +0.097 ns    +0.134 / +0.047 ns
Setup, shift, slow                           +19.342 ns            +19.412 ns
Global-route overflow (flow's draw)          0                     0
Router violations, DRC markers               0, 0                  0, 0
Wire length                                  2.68 m                2.71 m
IR drop, VDD / VSS                           0.20% / 0.23%         0.196% / 0.224%
Power at the workload (typical)              35.89 mW              36.05 mW
clk_core insertion, largest, slow            1.690 ns              1.849 ns
Store SRAMs' lead, mean, slow                0.64 to 0.76 ns       0.77 to 0.90 ns
Sample buffers' lead, mean, slow             1.15 ns               1.34 to 1.35 ns
===========================================  ====================  ====================

The worst hold path is now the write data of ``u_ram3``
(``sram_write_data[3][47]`` into ``A_DIN[47]``), which the post-route hold
repair took to its 0.05 ns margin on the flow's extraction. The sign-off
extraction at the fast corner (0.88 of the nominal capacitance) leaves
+0.047 ns.

The same run's own checks: floorplan and scan targets pass (utilization at
the start 52.3%, column gaps 239.8 um, channels 183.6 um, the 10 um gap-side
strip on all six store SRAMs), scan shift through 8 chains (0 and 3 of 971
flops, 1, 2, 4, 5 and 6 of 970, chain 7 on ``clk_ring`` of 109) with no
wrong bit, the four-state reset check on the RTL and the routed netlist
(1,644 output checks each, none unknown), the clock-tree check at both
corners, and the read-pin check::

    sram reads: 512 read pins, largest load 6.2 fF at u_back_end.u_store.u_ram2.u_macro/A_DOUT[62] (limit 64.0 fF)
    sram reads: largest slew 0.071 ns at a read pin, 0.220 ns at a capture register (u_back_end.u_store.captured[0][47]$_DFF_PP0_/D)
    sram reads: PASS

The largest extracted load on any read pin is 6.2 fF, a tenth of the 64 fF
that the pin's tables reach. The slew is at most 0.071 ns at any read pin
and 0.220 ns at any capture register (behind a buffer or the enable gate),
which bounds the slew at the registers behind ``A_DOUT[62]`` of ``u_ram2``;
the check reports the largest figures, not that pin's own.

The routed picture of this layout is ``doc/layout_routed.png`` (``make
layout-image-routed`` on the run's database).

The strict antenna deck on the GDS, the last own check, ended::

    antenna: 31 rules checked, 0 markers
    antenna: PASS

The release run (``signoff run signoff/bearing_prach.toml --release``) then
ran on the same database, started once the record was written, and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bearing_prach: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not checked
-----------

- The draws were judged by the flow's own global routing and final report.
  Only seed 1 was judged by sign-off.
- The strip was tried at one width. A narrower strip, or one only at the
  pin-edge corners, was not tried.
- The read-pin check uses the flow's extraction at nominal RC, not sign-off's
  extraction with its 1.12 maximum RC factor. The largest load stands a
  factor of about nine under the limit.
