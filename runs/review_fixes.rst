Review fixes, store floorplan and a sign-off run from a clean checkout
=====================================================================

A second reading of the plan gave four cases (rows C1 to C4 of the design
review). Two of them failed on the frozen RTL and were fixed in the RTL, and
a third RTL change followed from a testbench run that failed on the first
fix. The new netlist was taken to GDS from clean clones of the repository,
the store's floorplan was widened twice for global routing, the antenna
diodes at the SRAM pins were dropped, the outline was pinned to the one fixed
at RTL freeze, and the whole sign-off run was made by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 4944a73.
Every layout here was built with ``make final`` at 8 threads (4 or 3 for the
trials), in about 3 to 5 minutes.

RTL changes
-----------

=========  ===========================================================  ==========================================
Commit     Change                                                       Shown by
=========  ===========================================================  ==========================================
dfaf3a5    energy shift of 10 bits instead of 7                         case generator's plan check on the new
                                                                        ``set_level`` case: bin 0 for both
                                                                        preambles at 7, their own bins at 10
911ab4a    status marker cleared at the update, lost requests issued    review case C4 (the frame read back after
           again, core ready flag into ``clk_ring``                     a swallowed request carried marker 0x5)
77aba49    no reset on the shadow configuration and status snapshot     ``+test=core_reset``: 4 checks failed
                                                                        after 911ab4a
=========  ===========================================================  ==========================================

Cases C2 and C3 passed on the frozen RTL, and the design was left as it was
for them. The testbench's checks for all four are described in the record of
the testbench (``runs/verification.rst``).

Store floorplan and global routing
----------------------------------

Every layout of the new RTL ended detailed routing with no violation, but
global routing stayed over the adjusted capacity. The congestion reports put
the overflow where a store row's channel meets the column gap. There each
SRAM's captured data turns into the gap, and on one layout the detector's peak
registers had settled there as well. The trials below used one netlist each
and changed one thing at a time:

==========================================  ============  =========================  ======================
Layout (netlist)                            Overflow      Setup at the flow's        Cells
                                                          final report
==========================================  ============  =========================  ======================
gap 200 um, channels 160 um (a873fcb)       13 on 12      +0.60 ns                   48,663
gap 240 um (a873fcb)                        5 on 5        +0.77 ns                   48,195
gap 240 um, channels 180 um (a873fcb)       3 on 3        +0.53 ns                   49,007
gap 280 um (a873fcb)                        5 on 5        +0.76 ns                   49,208
gap 240 um, no SRAM-pin diodes (a873fcb)    3 on 3        +0.76 ns                   44,623
gap 240 um, channels 160 um (6446f14)       92 on 92      +0.63 ns                   44,687
same, placement density 0.58 (6446f14)      15 on 15      +0.53 ns                   44,952
gap 240 um, channels 180 um (6446f14)       4 on 4        +0.56 ns                   43,907
==========================================  ============  =========================  ======================

Overflow is in tracks on gcell edges, each edge with free tracks left. The
gap went to 240 um (commit 5c4d4ed), which leaves 39 um beside each column.
On the netlist of 6446f14 the same floorplan overflowed by 92 tracks, 74 of the
listed edges in the channel between rows 0 and 1 at x 1,050 to 1,150 um, with
``u_back_end.u_detector.peak_value`` on most of them::

    [INFO GRT-9010] 92 gcell edges exceed the adjusted capacity by 92 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (932.4, 390.6) (957.6, 415.8) um: 114% of what detailed routing can fill; 0.7% of the die is above 100%.

The channels went to 180 um (commit fae4836), which adds horizontal tracks
where the overflow was. A lower placement density spread the cells but left
15 tracks.

Outline
-------

The clean-checkout layout of commit fae4836 was one site wider than the
outline fixed at RTL freeze (core 1,887.84 x 1,512.00 um), because the
floorplan step derived the outline again from the new netlist, whose 35,386
synthesized cells needed a little more room at 52%. Its whole sign-off run
passed every check but the pending goal. Commit 4944a73 places the frozen
outline (core 1,887.36 x 1,512.00 um, die 1,907.52 x 1,534.68 um), still
reports the derived one, and the floorplan check compares the placed core and
die with the frozen ones. On the fae4836 layout that check fails::

    check: FAIL core 1887.84 x 1512.00 um, frozen 1887.36 x 1512.00
    check: FAIL die 1908.00 x 1534.68 um, frozen 1907.52 x 1534.68

The starting utilization in the frozen outline is 51.9% by the floorplan
step's count and 52.3% by the floorplan check's.

Antenna diodes at the SRAM pins
-------------------------------

The strict antenna check (``make antenna-strict``) runs a run-time copy of the
kit's deck that counts a diode only where it sits on the net. On the layout of
commit 5c4d4ed, with a diode at each of the 2,768 SRAM pins, it found no
marker in 22 minutes. A layout of the same netlist without the diodes also
gave no marker, and routed with less overflow, so commit c3b01ea dropped them.
The check was seen to fail on a GDS with one 0.13 um\ :sup:`2` gate on a
200 um\ :sup:`2` Metal1 wire (7 markers, one on each metal's cumulative rule).

Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 4944a73
built synthesis to GDS, ran the whole sign-off command and then the
project's own checks, from 07:00 to 08:19 UTC, and exited 0. The sign-off
command ended with::

    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_segment_cycles: 8192 (at most 4096) [open: 8,192 against 4,096: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bearing_prach (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads N/A there, because the clone has no locked copy beside
it. ``runs/signoff.csv`` is that run's record.

===========================================  ====================  ====================
Figure                                       First full pass       This run
                                             (e8a4ee9 / f2655bb)   (4944a73)
===========================================  ====================  ====================
Setup, func, slow                            +0.649 ns             +0.525 ns
Hold, func, slow / fast                      +0.093 / +0.023 ns    +0.047 / +0.036 ns
Setup and hold, shift                        +18.854 / +0.023 ns   +19.325 / +0.036 ns
Global-route overflow                        11 tracks on 11       3 tracks on 3
Router violations, DRC markers               0, 0                  0, 0
Routed cells (placed check)                  48,148                43,821
Synthesized cells                            35,335                35,386
Utilization of the placed core               55.5%                 54.6%
Wire length                                  2.66 m                2.71 m
IR drop, VDD / VSS                           0.07% / 0.12%         0.080% / 0.126%
Power at the workload (typical)              35.95 mW              36.10 mW
===========================================  ====================  ====================

The worst setup path runs in the detector's control (``u_back_end.u_detector.step``
to ``candidate_valid``). The worst hold path is still the write data into a
store SRAM (``sram_write_data[3][61]`` into ``u_ram3``) at the fast corner.

The project's own checks in the same run:

- Floorplan and scan targets (``make check-floorplan``): every check passes,
  utilization at the start 52.3%, core and die equal to the frozen outline,
  store column gaps 239.8 um, channels 183.6 um.
- Scan shift simulation: 8 chains (7 on ``clk_core`` of 970 or 971 flops, 1
  on ``clk_ring`` of 109), 0 wrong bits.
- Four-state reset check on the RTL and on the routed netlist: 1,644 output
  checks each, none unknown.
- Clock tree on the routed layout with extracted parasitics:

  ======================================  =================
  Figure (ns)                             slow / fast
  ======================================  =================
  clk_core insertion, mean                1.626 / 0.719
  clk_core insertion, largest             1.720 / 0.750
  clk_core skew at the registers          0.230 / 0.080
  clk_ring insertion, largest             0.560 / 0.250
  Store SRAMs' lead, mean                 0.64 to 0.76 / 0.23 to 0.35
  Store SRAMs' lead, least                0.61 / 0.22
  Sample buffers' lead, mean              1.14 / 0.51
  ======================================  =================

- Strict antenna check on the GDS: 31 rules, 0 markers.

Not checked or still open
-------------------------

- ``goals:bench_segment_cycles`` stays pending: the locked limit of 4,096
  cycles is the segment time at 8 chips per cycle, and the design runs at 4.
- Global routing ends 3 tracks over the adjusted capacity on 3 edges. The two
  listed edges have a capacity of 2 tracks at x = 1,320 um, where a TopMetal1
  supply strap runs. No further floorplan change was tried.
- Fast-corner hold into the store SRAMs' write data is the thinnest margin
  (+0.036 ns), though the flow repairs to 0.1 ns on its own parasitics.
- Sign-off's DRC leaves the SRAMs' insides and density unchecked (its own
  notes). Error injection ran at 4 chips per cycle only.
- The trials in the table of the store floorplan were judged at the flow's
  own final report, not by sign-off.
