Channel blockages in the energy store
=====================================

The first placements at 8 chips per cycle put partial placement blockages
over the two lower channels of the energy store and over the gap between its
columns, to keep room there for capture registers, write registers and hold
cells. Legalization then moved cells far out of those areas and most of the
placed slack was lost.

What ran
--------

The layout flow through detailed placement, on one netlist of the RTL before
the back end was committed (36,624 synthesized cells), three times: with the
channels at a maximum density of 50%, at 70%, and with no partial blockage.
The 40 um soft halos on the SRAM pin edges stayed in all three.

Cause
-----

With the 50% blockages, global placement still packed the column gap and the
channels, and detailed placement moved 2,924 cells by more than 50 um (the
largest move 257 um, the mean 12.5 um, each as the sum of x and y). The moved
cells were buffers and write registers of the read-modify-write path, which
then drove long wires::

    rebuffer2659 sg13g2_buf_1 (926,337) -> (840,166)
    u_back_end.u_store.sram_write_data[2][61] (907,309) -> (764,389)

    u_back_end.u_store.sram_write_data[0][63]/D   6.46   8.78   -2.32 (VIOLATED)

Before legalization the same run had +0.15 ns of slack.

Fix
---

The partial blockages are gone. The soft halos on the pin edges alone keep the
channels open: after placement without partial blockages the channel over the
bottom row holds 13% cell area, the channel over the middle row 34% and the
column gap 34%.

========================  ==========  ==========  =================  ==================
Channels                  WNS (ns)    TNS (ns)    mean move (um)     largest move (um)
========================  ==========  ==========  =================  ==================
partial blockage, 50%     -2.316      -304.7      12.5               256.9
partial blockage, 70%     -13.486     -1758.1     13.6               406.7
none                      +0.238      0.0         2.3                67.4
========================  ==========  ==========  =================  ==================

The moves of the 50% run are measured between the databases before and after
detailed placement; the other two are the detailed placer's own figures.

Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates and the setup uncertainty, from the functional constraints. Hold,
routing and congestion in the channels were not judged.
