First placement at 8 and 4 chips per cycle
==========================================

Both correlator widths were synthesized and placed with ``make ci-flow``,
which also runs the gate on the placed design, the floorplan and scan check,
the equivalence proof against the RTL and the early sign-off run. All of them
passed at both widths on the RTL of commit 5d082bd, the first with the whole
back end. The runs that led to the present floorplan, listed under Cause and
fix, used earlier versions of the back end from the working tree.

Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5%
early and late derates and the 0.217 ns setup uncertainty, read from the
functional constraints, with placement parasitics.

Sizes
-----

=================================  ===============  ===============
Figure                             8 per cycle      4 per cycle
=================================  ===============  ===============
Synthesized cells                  36,093           35,350
of them buffers                    2,465            2,274
Flops                              6,986            6,846
Cells with scan flops (um2)        750,327          732,784
SRAMs (um2)                        745,444          745,444
Core (um)                          1896.5 x 1519.6  1885.4 x 1512.0
Utilization at the start           52.3%            52.2%
Placed cells, with the 8 SRAMs     42,492           41,590
of them buffers and inverters      14,561           14,167
Cell and macro area, placed (um2)  1,539,384        1,519,184
=================================  ===============  ===============

The core is the area of the synthesized cells, each flop counted as the scan
flop that replaces it, plus the SRAMs, over 0.52, cut at an aspect of 1.25 and
rounded up to whole sites and rows. At 8 per cycle that is 1,495,771 um2 over
0.52, or 2.876 mm2. The utilization at the start is measured on the floorplan
after the scan flops are in.

Both widths place more than 10,000 cells above the 31,000 of the estimate,
before the clock tree and hold repair add theirs, and they differ by only 902
placed cells. Four chips per cycle is the nearer of the two. A third of the
placed cells are buffers and inverters.

Worst slack by unit
-------------------

==========================  ===========  ===========
Unit                        8 per cycle  4 per cycle
==========================  ===========  ===========
u_back_end.u_queue          +0.279       +0.225
u_back_end.u_hadamard       +0.609       +0.523
u_back_end.u_energy         +0.757       +0.569
u_back_end.u_detector       +0.798       +0.786
u_buffer0                   +0.900       +0.841
u_back_end.u_store          +0.926       +0.504
u_buffer1                   +0.928       +0.916
u_correlator0               +1.062       +0.750
u_correlator1               +1.222       +0.673
==========================  ===========  ===========

TNS is 0 at both widths. The worst path starts at ``report_ready``, whose
input delay of 4.70 ns leaves 2.3 ns, and runs through the queue's read
selection into the east output register::

    report_ready (in)                             0.038  4.738 v
    _30573_/Y (sg13g2_nand4_1)                    0.212  6.332 v
    u_back_end.u_queue.report_data[38]/D                 6.332
    slack (MET)                                          0.279

The two-cycle energy stage (Hadamard bins into the squares) leaves 0.76 ns at
8 per cycle and 0.57 ns at 4. The read-modify-write into the write data
registers leaves 0.93 ns and 0.50 ns. The SRAM read paths leave 0.90 ns and
0.84 ns, the worst of them in the sample buffers, where an enable mux stands
between the read pin and the register::

    u_buffer0.u_ram.u_macro/A_DOUT[37]            5.427  5.427 ^
    rebuffer2973/X (sg13g2_buf_1)                 0.156  5.584 ^
    _56030_/Y (sg13g2_a22oi_1)                    0.125  5.709 v
    _56031_/Y (sg13g2_inv_1)                      0.073  5.782 ^
    u_buffer0.read_word[37]/D                            5.782
    slack (MET)                                          0.900

At global placement, before repair, 8 per cycle read +0.111 ns and 4 per
cycle +0.159 ns.

Cause and fix
-------------

These runs were made at 8 per cycle on the back end before it was
committed. The first placement met timing (+0.067 ns), but the energy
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
same, on the committed back end                  +0.279      0.0
===============================================  ==========  ==========

The committed back end moved the worst path from the queue's counter to its
read selection, which now takes ``report_ready`` into the data of the output
register.

Not checked
-----------

Hold was not repaired: the clocks are ideal until the tree is built. With
ideal clocks the SRAM inputs miss hold at the slow corner by up to 0.60 ns
(``u_back_end.u_store.u_ram0.u_macro/A_DIN[26]``, on the back end before it
was committed), which the SRAM clock branch and delay cells are meant to
cover. Routing, congestion and IR drop were not run. The SRAM's Liberty gives
``A_DOUT`` a maximum capacitance of 6.4e-14 with no unit, which reads as 0 pF,
so all 512 read pins are listed as capacitance violations whatever their load.
