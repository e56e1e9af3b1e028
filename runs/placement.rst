First placement at 8 and 4 chips per cycle
==========================================

Both correlator widths were synthesized and placed with ``make ci-flow``,
which also runs the gate on the placed design, the floorplan and scan check,
the equivalence proof against the RTL and the early sign-off run. All of them
passed at both widths. The RTL was that of commit 3ae8141 with the back end
(``bp_back_end``, ``bp_energy``, ``bp_energy_store``, ``bp_hadamard_bins``,
``bp_detector``, ``bp_report_queue``) taken from the working tree before it was
committed.

Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5%
early and late derates and the 0.217 ns setup uncertainty, read from the
functional constraints, with placement parasitics.

Sizes
-----

=================================  ==============  ==============
Figure                             8 per cycle     4 per cycle
=================================  ==============  ==============
Synthesized cells                  36,274          35,516
of them buffers                    2,456           2,142
Flops                              6,976           6,836
Placed cells, with the 8 SRAMs     42,500          41,967
Cell and macro area (um2)          1,536,858       1,522,202
Core (um)                          1898.9 x 1519.6 1885.9 x 1512.0
Utilization at the start           52.2%           52.2%
=================================  ==============  ==============

Both widths place about 11,000 cells above the 31,000 of the estimate, before
the clock tree and hold repair add theirs, and they differ by only 533 placed
cells. Four chips per cycle is the nearer of the two. Most of the growth is
in buffers and inverters: 14,862 of the 42,906 cells of the first placement
at 8 per cycle.

Worst slack by unit
-------------------

==========================  ===========  ===========
Unit                        8 per cycle  4 per cycle
==========================  ===========  ===========
u_back_end.u_store          +0.302       +0.474
u_back_end.u_queue          +0.497       +0.669
u_back_end.u_hadamard       +0.663       +0.840
u_back_end.u_energy         +0.757       +0.806
u_back_end.u_detector       +0.757       +0.969
u_buffer0                   +0.863       +0.853
u_buffer1                   +0.927       +0.924
u_correlator0               +1.361       +1.180
u_correlator1               +1.298       +1.381
u_sequencer                 +2.423       +1.941
==========================  ===========  ===========

The worst path at both widths is the energy store's read: the SRAM's read
data, 5.42 ns after its clock, into a capture register::

    u_back_end.u_store.u_ram0.u_macro/A_DOUT[0]  5.420  5.420 ^
    rebuffer2449/X (sg13g2_buf_1)                 0.646  6.066 ^
    u_back_end.u_store.captured[0][0]/D           0.103  6.169 ^
    slack (MET)                                          0.302

The two-cycle energy stage leaves 0.76 ns at 8 per cycle. The queue's worst
path starts at ``report_ready`` with its 4.70 ns input delay. At global
placement, before repair, 8 per cycle read -0.083 ns (TNS -0.1 ns) and 4 per
cycle +0.483 ns.

Cause and fix
-------------

The first placement at 8 per cycle met timing (+0.067 ns), but the capture
registers of the energy store sat near their readers and the SRAMs' read pins
drove up to 150 fF, past the 64 fF that the SRAM's delay tables reach::

    u_back_end.u_store.u_ram1.u_macro/A_DOUT[31]    0.00    0.15   -0.15 (VIOLATED)

The macro placement now puts every register that takes read data, with the
buffers and enable logic in front of it, in an exclusive 20 um band at the
SRAM's pin edge. That alone brought the read path to +0.69 ns but left the
reset tree to the bottom row as a chain of about 40 small buffers, and
recovery missed by 0.593 ns::

    u_back_end.u_store.captured[4][10]/RESET_B   6.76   7.35   -0.59 (VIOLATED)

A setup repair before detailed placement, with no logic rebuilt and no
register copied, closed it. The read pins now drive at most 0.01 pF as
reported.

=============================================  ==========  ==========
Run at 8 per cycle                             WNS (ns)    TNS (ns)
=============================================  ==========  ==========
first placement                                +0.067      0.0
same, global placement not timing-driven      -2.654      -229.4
capture band, no repair                        -0.593      -7.6
capture band and repair                        +0.302      0.0
=============================================  ==========  ==========

Not checked
-----------

Hold was not repaired: the clocks are ideal until the tree is built. With
ideal clocks the SRAM inputs miss hold at the slow corner by up to 0.60 ns
(``u_back_end.u_store.u_ram0.u_macro/A_DIN[26]``), which the SRAM clock
branch and delay cells are meant to cover. Routing, congestion and IR drop
were not run. The SRAM's Liberty gives ``A_DOUT`` a maximum capacitance of
6.4e-14 with no unit, which reads as 0 pF, so all 512 read pins are listed as
capacitance violations whatever their load.
