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

=================================  ===============  ===============
Figure                             8 per cycle      4 per cycle
=================================  ===============  ===============
Synthesized cells                  36,274           35,516
of them buffers                    2,456            2,142
Flops                              6,976            6,836
Cells with scan flops (um2)        750,407          733,575
SRAMs (um2)                        745,444          745,444
Core (um)                          1896.5 x 1519.6  1885.9 x 1512.0
Utilization at the start           52.2%            52.2%
Placed cells, with the 8 SRAMs     42,585           41,728
Cell and macro area, placed (um2)  1,537,584        1,522,026
=================================  ===============  ===============

The core is the area of the synthesized cells, each flop counted as the scan
flop that replaces it, plus the SRAMs, over 0.52, cut at an aspect of 1.25 and
rounded up to whole sites and rows. At 8 per cycle that is 1,495,851 um2 over
0.52, or 2.877 mm2. The utilization at the start is measured on the floorplan
after the scan flops are in.

Both widths place more than 10,000 cells above the 31,000 of the estimate,
before the clock tree and hold repair add theirs, and they differ by only 857
placed cells. Four chips per cycle is the nearer of the two. Most of the
growth is in buffers and inverters: 14,862 of the 42,906 cells of the first
placement at 8 per cycle.

Worst slack by unit
-------------------

==========================  ===========  ===========
Unit                        8 per cycle  4 per cycle
==========================  ===========  ===========
u_back_end.u_queue          +0.494       +0.687
u_back_end.u_hadamard       +0.742       +0.832
u_back_end.u_energy         +0.749       +0.980
u_back_end.u_detector       +0.873       +1.119
u_buffer0                   +0.929       +0.910
u_buffer1                   +0.932       +0.906
u_back_end.u_store          +0.959       +0.942
u_correlator0               +1.234       +1.602
u_correlator1               +1.323       +1.540
u_sequencer                 +2.325       +2.386
==========================  ===========  ===========

TNS is 0 at both widths. The worst path starts at ``report_ready``, whose
input delay of 4.70 ns leaves 2.3 ns for the queue's count update::

    report_ready (in)                             0.037  4.737 ^
    _58958_/X (sg13g2_xor2_1)                     0.157  6.174 ^
    u_back_end.u_queue.count[3]/D                        6.174
    slack (MET)                                          0.494

The two-cycle energy stage leaves 0.75 ns. The SRAM read paths leave 0.93 ns
in the sample buffers, where an enable mux stands between the read pin and
the register, and 0.96 ns in the energy store::

    u_buffer0.u_ram.u_macro/A_DOUT[29]            5.427  5.427 ^
    rebuffer2861/X (sg13g2_buf_1)                 0.132  5.559 ^
    _56375_/Y (sg13g2_a22oi_1)                    0.109  5.667 v
    _56376_/Y (sg13g2_inv_1)                      0.083  5.751 ^
    u_buffer0.read_word[29]/D                            5.751
    slack (MET)                                          0.929

At global placement, before repair, 8 per cycle read -0.364 ns (TNS -1.7 ns,
the read-modify-write from ``schedule_index`` to ``sram_write_data``) and 4 per
cycle +0.479 ns.

Cause and fix
-------------

The first placement at 8 per cycle met timing (+0.067 ns), but the energy
store's capture registers sat near their readers, so the read path was the
worst in the design and the SRAMs' read pins drove up to 150 fF, past the
64 fF that the SRAM's delay tables reach::

    u_back_end.u_store.u_ram1.u_macro/A_DOUT[31]    0.00    0.15   -0.15 (VIOLATED)

The macro placement now puts every register that takes read data, with the
buffers and enable logic in front of it, in an exclusive 20 um band at the
SRAM's pin edge. With the band in one piece the read path rose to +0.69 ns,
but recovery of the reset tree to the bottom row, a chain of more than 30
small buffers, missed by 0.593 ns::

    u_back_end.u_store.captured[4][10]/RESET_B   6.76   7.35   -0.59 (VIOLATED)

A setup repair before detailed placement, with no logic rebuilt and no
register copied, closed it (+0.302 ns). The worst path was then still a read
path, where a flop had been placed 716 um along the band from its read pin.
Cutting the band into four slices, each holding the registers of the pins
above it, brought the read paths to +0.93 ns and the worst slack to +0.494 ns.
The read pins now drive at most 0.01 pF as reported.

===============================================  ==========  ==========
Run at 8 per cycle                               WNS (ns)    TNS (ns)
===============================================  ==========  ==========
first placement                                  +0.067      0.0
same, global placement not timing-driven         -2.654      -229.4
capture band, no repair                          -0.593      -7.6
capture band and repair                          +0.302      0.0
capture band in four slices and repair           +0.494      0.0
===============================================  ==========  ==========

Not checked
-----------

Hold was not repaired: the clocks are ideal until the tree is built. With
ideal clocks the SRAM inputs miss hold at the slow corner by up to 0.60 ns
(``u_back_end.u_store.u_ram0.u_macro/A_DIN[26]``), which the SRAM clock
branch and delay cells are meant to cover. Routing, congestion and IR drop
were not run. The SRAM's Liberty gives ``A_DOUT`` a maximum capacitance of
6.4e-14 with no unit, which reads as 0 pF, so all 512 read pins are listed as
capacitance violations whatever their load.
