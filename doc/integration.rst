bearing-prach integration notes
===============================

bearing-prach is delivered as a hard block for the chip top. One instance
serves one carrier and sits between the receive front-end to the west and
the AICH and message-demodulator block to the east. These notes give what
the top must provide and what it can rely on. The ports and their behaviour
are in the Interface document, and the floorplan and clocking are derived in
the Specification.

The measured figures below come from the sign-off run of release 1.1's
layout: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit 2b99f42 on 2026-12-20. It built synthesis to GDS and ended SIGNOFF
OPEN with 28 checks passed. Error injection was the only open item at that
time (25 of 30 mutants caught where 26 are needed), and the project's own
checks passed. This is called the sign-off run below. ``make final`` at
commit 6366e97, whose design, constraints and layout scripts are those of
43b5d33, rebuilt the same ``6_final.def`` (the same MD5) on 2026-12-20.
Figures given for release 1.0 come from its sign-off run (commit 2d75aa4,
SIGNOFF PASS).

Release 1.1 is commit 4a44ff2. Its own sign-off run, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of 4a44ff2 on 2026-12-20,
rebuilt the same layout (the same ``6_final.def``), gave the same figures
and ended SIGNOFF OPEN with the same open item, and ``make handoff
handoff-check`` passed on its views (20 of 20 interface comparisons, 7 of 7
layout checks). Release 1.1 is not signed off, because error injection stays
open (see the README).

Release 1.2
-----------

Release 1.2 adds the signature exclusions (configuration frame bits 49:34,
Specification section Signature exclusions) by a functional ECO on release
1.1's routed layout, with every start cell in place. The figures in the
sections below are release 1.1's unless they say otherwise. For the top, the
difference is:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
     - What the top does
   * - Outline, pins and supply straps
     - as below
     - the same: the LEF written from the ECO layout equals release 1.1's
       byte for byte
     - nothing
   * - Configuration frame bits 63:34
     - ignored
     - bits 49:34 exclude signatures, bits 63:50 are ignored
     - the host writes 0 in bits 63:34 unless it excludes signatures, and
       confirms a change of exclusions with the two frames of the Interface
       document (Register ring)
   * - Scan chains 5 and 7
     - 970 and 109 flip-flops
     - 1,002 and 125 (32 new ``clk_core`` flops in chain 5, 16 new
       ``clk_ring`` flops in chain 7)
     - shift 1,002 cycles on ``clk_core`` and 125 on ``clk_ring``, and
       generate the scan patterns again
   * - Timing models
     - release 1.1's views
     - views written from the ECO layout (``make eco-handoff``), read back
       with 20 of 20 interface comparisons passed
     - take the new views
   * - Power at the workload, typical corner
     - 22.81 mW
     - 22.84 mW
     - nothing
   * - Static drop, worst rail
     - 0.162%
     - 0.162%
     - nothing

The release 1.2 figures come from the ECO's sign-off run on the layout that
``make eco-layout`` built from release 1.1's routed database at commit
6f89974, where its sign-off configuration still stands. The run record of
release 1.2 gives the run.

Release 2.0
-----------

Release 2.0 is release 1.2's function at 8 chips per cycle: a sweep takes
4,096 ``clk_core`` cycles where release 1.2 takes 8,192, and in the
testbench's latency run a report comes at most 6,433 cycles after the beat
that carries the last sample of its preamble's last chip, where release 1.2
takes 10,529 (release 2.3: 6,469, and 10,565 at 4 chips per cycle). It is a new layout from synthesis to GDS in the same
outline, with every signal pin where release 1.2 has it, so a top can take
either release without a change of its own. The run record of release 2.0
(``runs/release_2_0.rst``) gives the runs. For the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
     - What the top does
   * - Outline, pins and supply straps
     - as below
     - the same: every signal pin's layer, centre and size equal release
       1.2's to the nanometre (``make handoff-check``), and the LEF differs
       from release 1.2's only in the pins' antenna areas, which follow the
       wiring inside
     - nothing at the floorplan; the top's antenna check reads the new LEF
   * - Configuration frame, ports and their behaviour
     - Interface document
     - the same; results come sooner, as above
     - nothing
   * - ``clk_core`` insertion, slow corner: all registers, mean and largest
     - 1.646 and 1.740 ns
     - 1.746 and 1.842 ns, against 2.7 ns at most
     - nothing
   * - ``clk_core`` port registers (125), mean arrival, slow and fast
     - 1.596 and 0.705 ns
     - 1.719 and 0.746 ns
     - nothing, or balance to the new mean (below)
   * - ``clk_ring`` port registers (114), mean arrival, slow and fast
     - 0.672 and 0.286 ns
     - 0.685 and 0.293 ns
     - nothing
   * - Worst slack inside the block, slow corner, setup and hold: west
       inputs, ``report_ready``, east outputs
     - 2.547 and 0.419, 0.550 and 0.604, 1.392 and 0.428 ns
     - 2.490 and 0.383, 0.516 and 0.668, 1.400 and 0.391 ns
     - nothing
   * - The same at the fast corner
     - 3.253 and 0.145, 1.595 and 0.209, 1.928 and 0.152 ns
     - 3.225 and 0.145, 1.571 and 0.239, 1.936 and 0.129 ns
     - nothing
   * - Scan chains 0 to 6 (``clk_core``) and 7 (``clk_ring``)
     - 970 or 971 (chain 5: 1,002) and 125 flops
     - 994 to 996 and 125 flops (996, 995, 995, 994, 995, 995, 994)
     - shift 996 cycles on ``clk_core``, and generate the scan patterns
       again
   * - Timing models and netlists
     - release 1.2's views
     - views written from the release 2.0 layout, read back with 20 of 20
       interface comparisons and 9 of 9 layout checks passed
     - take the new views
   * - Power at the workload, typical corner
     - 22.84 mW (9,390 nJ in a 411 us run)
     - 22.88 mW (8,729 nJ in a 381 us run)
     - nothing
   * - Static drop, worst rail
     - 0.162%
     - 0.175%
     - nothing
   * - Standard-cell area
     - 714,006 um2
     - 728,903 um2
     - nothing

The port registers are those that a port reaches without passing another
register; the port budgets count from their mean arrival. A top balanced to
release 1.2's mean sees release 2.0's port registers 123 ps later at the slow
corner and 41 ps later at the fast one. That moves slack from input hold and
output setup to input setup and output hold by the same amounts, and every
such slack above is larger (the smallest, west input hold at the fast corner,
would be +0.104 ns), so the top needs no change. A top that balances to the
new mean keeps the slacks as listed.

The arrival figures come from the project's clock-tree check
(``make check-clock-tree``) on each release's routed layout: release 2.0's on
the layout of its sign-off run, release 1.2's on the ECO layout with the
flow's extraction (the same insertion figures as its sign-off run). The
slacks come from ``make handoff-check``'s flat timing of each routed block
under the port budgets, release 1.2's from ``make eco-handoff``. The rest of
these notes give release 1.1's figures where they give figures, unless they
say otherwise.

Release 2.1
-----------

Release 2.1 is release 2.0's RTL and function laid out again as a base for
later changes in metal alone: 784 spare cells stand in the base layers, and
the scan chains are ordered again once the clock tree stands. The outline,
floorplan, pins and ports are release 2.0's. The run record of release 2.1
(``runs/release_2_1.rst``) gives the runs. For the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
     - What the top does
   * - Outline, pins and supply straps
     - as below
     - the same: every signal pin equal to release 1.2's to the nanometre
       (``make handoff-check``), and the LEF differs from release 2.0's only
       in the pins' antenna areas
     - nothing at the floorplan; the top's antenna check reads the new LEF
   * - Configuration frame, ports and their behaviour
     - Interface document
     - the same
     - nothing
   * - Spare cells
     - none
     - 48 clusters of 12 gates and 4 tie cells, 16 of them with a scan flop
       (13 on ``clk_core``, 3 on ``clk_ring``): 9,725 um2 and 136 nW of
       leakage; where they stand and why is in the specification, section
       Spare cells, and in ``doc/layout_spares.png``
     - a later change to the block in metal alone uses them; the top takes
       the block's new views then
   * - ``clk_core`` insertion, slow corner: all registers, mean and largest
     - 1.746 and 1.842 ns
     - 1.819 and 1.915 ns, against 2.7 ns at most
     - nothing
   * - ``clk_core`` port registers (125), mean arrival, slow and fast
     - 1.719 and 0.746 ns
     - 1.791 and 0.772 ns
     - nothing, or balance to the new mean (below)
   * - ``clk_ring`` port registers (114), mean arrival, slow and fast
     - 0.685 and 0.293 ns
     - 0.717 and 0.306 ns
     - nothing
   * - Worst slack inside the block, slow corner, setup and hold: west
       inputs, ``report_ready``, east outputs
     - 2.490 and 0.383, 0.516 and 0.668, 1.400 and 0.391 ns
     - 2.505 and 0.414, 0.750 and 0.513, 0.946 and 0.581 ns
     - nothing
   * - The same at the fast corner
     - 3.225 and 0.145, 1.571 and 0.239, 1.936 and 0.129 ns
     - 3.240 and 0.149, 1.665 and 0.186, 1.765 and 0.220 ns
     - nothing
   * - Scan chains 0 to 6 (``clk_core``) and 7 (``clk_ring``)
     - 994 to 996 and 125 flops
     - 996 or 997 and 128 flops (997, 997, 997, 996, 997, 997, 996)
     - shift 997 cycles on ``clk_core`` and 128 on ``clk_ring``, and
       generate the scan patterns again; the chains' order is new
   * - Timing models and netlists
     - release 2.0's views
     - views written from the release 2.1 layout, read back with 20 of 20
       interface comparisons and 9 of 9 layout checks passed
     - take the new views
   * - Power at the workload, typical corner
     - 22.88 mW
     - 23.22 mW (8,858 nJ in a 381 us run): 0.34 mW more, of which the
       spare flops and their clock leaves are most (run record of release
       2.1)
     - nothing
   * - Static drop, worst rail
     - 0.175%
     - 0.172%
     - nothing
   * - Standard-cell area
     - 728,903 um2
     - 738,038 um2, of which 9,725 um2 are spares
     - nothing

A top balanced to release 2.0's port-register mean sees release 2.1's 72 ps
later at the slow corner and 26 ps later at the fast one. That takes as
much from input hold and output setup and gives it to input setup and
output hold; the smallest such slack above, west input hold at the fast
corner, would be +0.123 ns, so the top needs no change. The arrival figures
come from ``make check-clock-tree`` on each release's routed layout with the
flow's extraction, the slacks from ``make handoff-check``'s flat timing
under the port budgets.

Release 2.2
-----------

Release 2.2 adds the status page (Interface document, section Register ring)
to release 2.1's routed layout in metal alone. Every base-layer cell, the
clock tree, the pins, Metal1 and the masks from Via4 up are release 2.1's;
82 nets are routed again on Metal2 to Metal4 and join 23 spare cells into the
change (Specification, section Release 2.2: the status page as a metal-only
ECO). The run record of release 2.2 (``runs/release_2_2.rst``) gives the
runs. For the top and the host:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
     - What the top or the host does
   * - Base layers (wells, diffusion, poly, contacts), Metal1, Via4,
       Metal5, TopVia1, TopMetal1
     - as taped out
     - unchanged: Metal1 by the GDS comparison (``make eco-masks``), the
       rest also by sign-off's frozen check against release 2.1's routed
       layout
     - re-release the six masks that change, Via1, Metal2, Via2, Metal3,
       Via3 and Metal4 (``make eco-masks``: Metal1 and every other layer
       of the GDS are the same)
   * - Outline, pins, ports and supply straps
     - as below
     - the same: the LEF equals release 2.1's byte for byte (``make
       eco-handoff``)
     - nothing
   * - Configuration frame bit 50
     - ignored
     - selects the status page; bits 63:51 stay ignored
     - write bit 50 as 0 for release 2.1's status, or as 1 to read the
       exclusions back; a host that wrote 1s there now gets page 1
   * - Status bits 49:34
     - searches completed bits 4:0 and longest sweep bits 13:3
     - the same on page 0; the exclusions in force on page 1
     - confirm exclusions in one frame (Interface document); the two-frame
       procedure of release 2.1 still works
   * - Scan chains
     - 996 or 997, and 128 flops
     - the same chains and order; two spare flops now capture live data, and
       the shadow bit's flop is not cleared by ``rst_ring_n`` in
       ``test_mode``
     - generate the scan patterns again
   * - Timing models and netlists
     - release 2.1's views
     - views written from the ECO layout, read back with 20 of 20 interface
       comparisons and 9 of 9 layout checks passed
     - take the new views
   * - ``clk_core`` insertion, slow corner: all registers, mean and largest
     - 1.819 and 1.915 ns
     - 1.821 and 1.932 ns: the tree's cells and wires are release 2.1's, and
       the new wires beside it add up to 17 ps on the flow's extraction
     - nothing
   * - ``clk_core`` port registers (125), mean arrival, slow and fast
     - 1.791 and 0.772 ns
     - the same
     - nothing
   * - Power at the workload, typical corner, and standard-cell area
     - 23.22 mW, 738,038 um2
     - 23.23 mW, the same cells
     - nothing

Release 2.3
-----------

Release 2.3 starts each segment's sweep two samples later (Specification,
section Release 2.3), so that a pause in the sample stream can no longer
corrupt delays 114 to 127, and carries release 2.2's status page in the
RTL. It is a new layout from synthesis to GDS in the same outline, with every
signal pin where release 1.2 has it. The run record of release 2.3
(``runs/release_2_3.rst``) gives the runs. For the top and the host:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2
     - Release 2.3
     - What the top or the host does
   * - Masks
     - release 2.1's, with six changed (Via1 to Metal4)
     - every mask new
     - take the new GDS
   * - Outline, pins, ports and supply straps
     - as below
     - the same: every signal pin equal to release 1.2's to the nanometre
       (``make handoff-check``); the LEF differs from release 2.2's only in
       the pins' antenna areas
     - nothing at the floorplan; the top's antenna check reads the new LEF
   * - Sample stream
     - beats at least 18 cycles apart; a pause just after sample
       512 s + 637 or 638 of a segment that lasted past the first read of
       buffer word 32 s + 39 (sweep cycle 1,855 or 3,903 at C = 8) gave
       wrong reports for delays 114 to 127
     - beats at least 18 cycles apart, with pauses of any length
     - nothing
   * - Report timing
     - latest report 6,433 cycles after the beat that carries the last
       sample of its preamble's last chip (latency run)
     - every sweep and report 36 cycles later: 6,469 cycles, against 36,864
     - nothing
   * - Configuration frame and status page
     - Interface document
     - the same
     - nothing
   * - Spare cells
     - release 2.1's 784, 23 of them used by the status page
     - 782 in 48 clusters, 14 with a scan flop (11 on ``clk_core``, 3 on
       ``clk_ring``), all free: 9,598 um2 and 134 nW of leakage
     - nothing
   * - Scan chains 0 to 6 (``clk_core``) and 7 (``clk_ring``)
     - release 2.1's chains and order
     - 996 or 997 and 129 flops (997, 997, 996, 997, 996, 997, 996), the
       status page's two registers among them
     - shift 997 cycles on ``clk_core`` and 129 on ``clk_ring``, and
       generate the scan patterns again; the chains' order is new
   * - Timing models and netlists
     - views of the ECO layout
     - views written from the release 2.3 layout, read back with 20 of 20
       interface comparisons and 9 of 9 layout checks passed
     - take the new views
   * - ``clk_core`` insertion, slow corner: all registers, mean and largest
     - 1.821 and 1.932 ns
     - 1.741 and 1.821 ns, against 2.7 ns at most
     - nothing
   * - ``clk_core`` port registers (125), mean arrival, slow and fast
     - 1.791 and 0.772 ns
     - 1.730 and 0.752 ns
     - nothing, or balance to the new mean
   * - Worst slack inside the block, slow corner, setup and hold: west
       inputs, ``report_ready``, east outputs
     - release 2.1's layout: 2.505 and 0.414, 0.750 and 0.513, 0.946 and
       0.581 ns
     - 2.528 and 0.350, 0.689 and 0.581, 1.259 and 0.511 ns
     - nothing
   * - The same at the fast corner
     - release 2.1's layout: 3.240 and 0.149, 1.665 and 0.186, 1.765 and
       0.220 ns
     - 3.245 and 0.125, 1.645 and 0.207, 1.886 and 0.187 ns
     - nothing
   * - Power at the workload, typical corner, and standard-cell area
     - 23.23 mW, 738,038 um2
     - 23.16 mW (8,843 nJ), 736,249 um2
     - nothing
   * - Static drop, worst rail
     - 0.172%
     - 0.163% (``VSS``; ``VDD`` 0.134%), against the block's 1.0%
     - nothing

A top balanced to release 2.2's port-register mean sees release 2.3's 61 ps
earlier at the slow corner and 20 ps earlier at the fast one. That takes as
much from input setup and output hold; the smallest such slacks above,
``report_ready`` setup at the slow corner and east output hold at the fast
corner, would be +0.628 and +0.167 ns, so the top needs no change. The
slacks come from ``make handoff-check``'s flat timing under the port
budgets, the insertion figures from ``make check-clock-tree`` on the routed
layout with the flow's extraction.

Outline and pins
----------------

The outline is a rectangle of 1,907.52 x 1,534.68 um (Specification,
Floorplan), with the origin at its lower left corner. The pins sit on three
edges, 0.72 um deep. The exact shapes are the ``PIN`` entries of
``bearing_prach.lef``, and the positions below are their centres:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
     - Release 1.0 (um)
   * - west
     - ``s_axis_tdata[15:0]``
     - Metal3
     - y = 1,296.48 to 1,355.04
     - y = 1,346.40 to 1,360.80
   * - west
     - ``s_axis_tvalid``
     - Metal3
     - y = 1,236.96
     - y = 1,244.64
   * - west
     - ``s_axis_tuser[4:0]``
     - Metal3
     - y = 986.40 to 1,152.48
     - y = 946.08 to 1,064.16
   * - east
     - ``report_data[47:0]``
     - Metal3
     - y = 847.20 to 1,040.16
     - y = 775.20 to 1,054.56
   * - east
     - ``report_ready``, ``report_valid``
     - Metal3
     - y = 933.60, 931.68
     - y = 954.72, 955.68
   * - north
     - ``scan_in[7:0]``, ``scan_en``
     - Metal2
     - x = 805.14 to 811.02, 847.98
     - the same
   * - north
     - ``scan_out[7:0]``
     - Metal2
     - x = 949.62 to 960.54
     - x = 1,072.26 to 1,091.58
   * - north
     - ``clk_core``
     - Metal2
     - x = 958.02, between ``scan_out[5]`` and ``scan_out[1]``
     - x = 958.02
   * - north
     - ``test_mode``
     - Metal2
     - x = 1,097.46
     - x = 1,036.14
   * - north
     - ``rst_ring_n``, ``rst_core_n``, ``ring_update``, ``ring_so``,
       ``ring_si``, ``clk_ring``
     - Metal2
     - x = 1,098.30 to 1,102.50, in that order, 0.84 um apart
     - the same

The positions were read from the routed layout of the sign-off run, and the
hand-off LEF gives the same 97 signal pins. The router's pin placer chooses
the positions within fixed stretches of each edge, and in release 1.1 it
placed every west and east pin, the scan outputs and ``test_mode`` anew. The
outline, the edges and layers, the scan inputs, ``scan_en``, ``clk_core``
and the ring and reset pins are where release 1.0 had them. If your top was
routed to release 1.0, reroute the pins that moved.

Signals inside the block use Metal2 to Metal5. TopMetal1 carries only the
block's supply straps, and TopMetal2 is left free for the chip grid over the
whole block.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1
straps (5 um wide, 60 um pitch, alternating nets). The chip grid must join
them from TopMetal2. The block's static drop was computed with the chip
feeding it at these crossings, which the top must provide at least:

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 strap at y (um)
     - Crossings at x (um)
   * - ``VDD``
     - 100, 500, 900, 1,300
     - 60.08 + 300 k, k = 0 to 5
   * - ``VSS``
     - 300, 700, 1,100
     - 30.08 + 300 k, k = 0 to 5

The straps, their shapes in the LEF and the crossings are those of release
1.0. Inside the block, release 1.1 has no rail via stacks within 25 um of the
gap sides of the store's columns (Specification, Power and clocks), where
release 1.0's layout had 63 of them. The rails there are fed from the next
straps, and nothing changes at the block's edge.

The specification allows 3% of the supply on each rail from the chip's
supply to any cell. The drops of the two levels add, so the 3% is shared out
as follows:

.. list-table::
   :header-rows: 1

   * - Level
     - Share of each rail
     - Measured
   * - the block, from the crossings above to its cells
     - 1.0%
     - 0.134% on ``VDD``, 0.163% on ``VSS`` in release 2.3 (0.196% and
       0.224% in release 1.0)
   * - the chip, from its supply to the crossings
     - 2.0%
     - your grid's own analysis

The block's figure is the static drop at the workload's power (23.16 mW at
the typical corner, against 36.05 mW in release 1.0), from the sign-off run,
which holds the block to its 1.0% share. Your grid must keep the crossings above within 2% of the supply, and must
join every one of them.

Clocks and resets
-----------------

``clk_core`` (138.24 MHz) and ``clk_ring`` (25 MHz) are asynchronous to each
other and enter at the north edge. The block's insertion delay is at most
2.7 ns at the slow corner. The port budgets count from the mean clock arrival
at the block's port registers (the registers that a port reaches without
passing another register), so you balance your own tree to the east
neighbour against that mean. Release 2.3's sign-off run measured, in the
functional mode with the extracted wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean arrival (ns)
     - Largest arrival (ns)
     - Largest in the whole tree (ns)
     - Mean arrival in release 1.0 (ns)
   * - ``clk_core``
     - slow
     - 125
     - 1.730
     - 1.750
     - 1.821
     - 1.784
   * - ``clk_core``
     - fast
     - 125
     - 0.752
     - 0.763
     - 0.803
     - 0.774
   * - ``clk_ring``
     - slow
     - 115
     - 0.567
     - 0.570
     - 0.570
     - 0.596
   * - ``clk_ring``
     - fast
     - 115
     - 0.242
     - 0.243
     - 0.243
     - 0.259

These figures come from the project's clock-tree check, which ``make
signoff`` runs on the run's layout and extracted wires after the sign-off
command (``make check-clock-tree``). The same check measured a skew of
0.175 ns over the 6,976 ``clk_core`` registers and 0.005 ns over the 129
``clk_ring`` registers at the slow corner (0.083 and 0.002 ns at the fast
corner). Against release 1.0 the mean arrival is 54 ps earlier on
``clk_core`` at the slow corner and 22 ps earlier at the fast one, and 29 ps
and 17 ps earlier on ``clk_ring``; against release 2.2 see section Release
2.3.

The sign-off command finds its port registers by its own rule (139 on
``clk_core`` and 116 on ``clk_ring``) and puts their mean at 1.752 and
0.564 ns at the slow corner and 0.757 and 0.233 ns at the fast corner, every
one within 0.089 ns of it. Either mean serves to balance against, because
they differ by 22 ps at most (``clk_core`` at the slow corner), well inside
the port slack below.

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the pins and
synchronized inside, so the top needs no reset synchronizer of its own.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - west inputs
     - 3.26 ns of the 7.2338 ns period (45%)
   * - east outputs and ``report_ready``
     - 4.70 ns each way (65%), for the unpipelined route across the die
   * - ring
     - 16 ns of the 40 ns period each way (40%)
   * - scan and test ports in shift
     - 16 ns of the 40 ns period each way (40%)

Inputs are timed with a ``sg13g2_buf_4`` driver, outputs with a 10 fF load,
and the east outputs with 20 fF. The budgets are those of release 1.0.

The table gives the worst slack inside the block at each interface in the
functional mode, under these budgets: release 2.3's from ``make
handoff-check``'s flat timing of its routed layout with the flow's
extraction, and release 1.0's from the slack of every endpoint in its
sign-off run, inputs by startpoint and outputs by endpoint:

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Release 1.0 setup and hold (ns)
   * - west inputs
     - slow
     - 2.528
     - 0.350
     - 2.699 and 0.387
   * - west inputs
     - fast
     - 3.245
     - 0.125
     - 3.315 and 0.131
   * - ``report_ready``
     - slow
     - 0.689
     - 0.581
     - 0.217 and 0.565
   * - ``report_ready``
     - fast
     - 1.645
     - 0.207
     - 1.454 and 0.200
   * - east outputs
     - slow
     - 1.259
     - 0.511
     - 1.526 and 0.523
   * - east outputs
     - fast
     - 1.886
     - 0.187
     - 2.017 and 0.165
   * - ring inputs
     - slow
     - 19.667
     - 0.564
     - 19.412 and 0.538
   * - ring inputs
     - fast
     - 22.080
     - 0.198
     - 22.098 and 0.175
   * - ring output
     - slow
     - 22.783
     - 0.747
     - 22.805 and 0.743
   * - ring output
     - fast
     - 23.375
     - 0.274
     - 23.418 and 0.246

Release 1.1 holds the report queue's head, output register and read pointer,
which ``report_ready`` reaches in the same cycle, in a band 60 um wide beside
the report pins (Specification, Floorplan), so that path stays short in every
placement. Release 1.0 placed them freely.

Scan
----

Scan is full, with eight chains stitched by location. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
   * - 0, 1, 3 and 5
     - ``clk_core``
     - 997
   * - 2, 4 and 6
     - ``clk_core``
     - 996
   * - 7
     - ``clk_ring``
     - 129

The lengths are release 2.3's, from the scan chain report of the sign-off
run's layout, and its scan shift simulation passed a pattern through every
chain of the routed netlist with no wrong bit. To shift:

#. Hold ``test_mode`` at 1. This opens every clock gate and hands the
   flip-flops' resets to ``rst_core_n`` and ``rst_ring_n`` directly, so hold
   both high.
#. Raise ``scan_en`` and run both clocks at a period of 40 ns or longer,
   with the scan ports within 16 ns of the clock each way.
#. Shift 997 cycles on ``clk_core`` and 129 on ``clk_ring`` to load or
   unload every chain, then lower ``scan_en`` for the capture cycle.

Sign-off times the shift mode with ``bearing_prach_shift.sdc``.

What sign-off leaves out, and the exceptions
--------------------------------------------

The sign-off run checked the block with the installed sign-off command and
the project's own checks. These were not checked inside the block:

- The SRAMs' insides. DRC and LVS take them as black boxes, and the SRAMs'
  own layout is the PDK's.
- Metal density. The sign-off DRC does not run the density rules, so your
  top's fill and density check must cover the block's area.
- Some ``LEF58_ENCLOSURE`` rules, which the router's own checker skips. The
  KLayout DRC deck that sign-off runs on the GDS found no marker.
- Extraction corners. The PDK has one nominal extraction rule set, so the
  slow and fast corners scale its capacitance by 1.12 and 0.88.
- Glitch power. The power figure uses activity from a simulation without
  cell delays.
- The scan outputs in the equivalence check, which compares the netlists
  with ``scan_en`` at 0. The scan shift simulation covers the chains. Of the
  RTL's 23,009 compare points, 96 rest on 20,000 random cycles rather than a
  proof.
- Paths along the scan chains in the crossing check, which holds
  ``scan_en`` and ``scan_in`` at 0, and the ``rst_core_n`` crossing, which
  it lists with its reason but does not verify.
- Dynamic IR drop. The drop above is static, with ideal supplies at the
  crossings.

Every timing exception of the block, with its reason:

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``scan_en`` held at 0, ``test_mode`` held at 0
     - func
     - scan shift is off, and the reset synchronizers and clock gates run
       normally
   * - ``test_mode`` held at 1
     - shift
     - every clock gate is open and the flip-flops' resets come from the
       pins
   * - maximum delay of one ``clk_core`` period, without clock latency,
       between ``clk_ring`` and ``clk_core`` each way, and no hold check
     - func and shift
     - the configuration words and the status snapshot are held while a
       toggle passes a two-stage synchronizer, so only the data's own delay
       is bounded
   * - maximum delay of one ``clk_core`` period from ``rst_core_n`` and
       ``rst_ring_n``, and no hold check
     - func
     - both resets are asynchronous and reach only their two-stage
       synchronizers
   * - SRAM read pins held to the SDC's capacitance limit instead of their
       own
     - func and shift
     - the SRAM's Liberty gives ``A_DOUT`` a limit of 6.4e-14 with no unit,
       which reads as 0 pF. Each read pin drives only its capture register
       in the band at its pin edge. The largest extracted load on a read
       pin is 6.4 fF, against the 64 fF that the pin's delay tables reach
       (``make check-sram-reads``)

The crossings that the sign-off command's crossing check accepts are named
in ``signoff/bearing_prach.toml``, each with its synchronizer.

Hand-off views
--------------

``make handoff`` builds the layout if it is missing or stale and writes the
views from the routed database into ``build/handoff/cpc8/`` (set
``HANDOFF_DIR`` for another folder):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bearing_prach.gds``
     - the layout, with the SRAMs merged in
   * - ``bearing_prach.lef``
     - the abstract: signal pins on Metal2 and Metal3 at their edges,
       ``VDD`` and ``VSS`` as the TopMetal1 straps, obstructions on Metal1 to
       TopMetal1 over the whole outline and nothing on TopMetal2
   * - ``bearing_prach.v``
     - the netlist without supplies and without fill, tap and antenna cells
   * - ``bearing_prach.pg.v``
     - the netlist with supply connections and every instance
   * - ``bearing_prach_func.sdc``, ``bearing_prach_shift.sdc``
     - each mode's constraints as the block was timed, with the port budgets
       written against the reference register that was chosen at the slow
       corner
   * - ``bearing_prach.spef``
     - the routed wires, one extraction for both corners
   * - ``bearing_prach_slow.lib``, ``bearing_prach_fast.lib``
     - timing models at 1.08 V and 125 C, and at 1.32 V and -40 C

The flow extracts with one set of rules, the PDK's nominal OpenRCX rules,
which the PDK's own LibreLane set-up also names as its only rule set. The
PDK ships minimum and maximum rule files as well, made with open tools and
left out of that set-up, and the sign-off run's extraction reads the nominal
rules too. The one SPEF therefore serves both corners. In a trial by hand on
the layout of the sign-off run (OpenROAD's extraction and timer, 2026-12-20),
the maximum rules moved the mean ``clk_core`` register arrival at the slow
corner from 1.69 ns with the nominal rules to 2.19 ns, so views built from
them would not match the block that sign-off timed.

Each model is written in a session that loads only its own corner, so the
fast view carries fast delays. Both time the functional mode. They are
written from the functional constraints without the input driver cells,
because your top brings its own drivers. A model holds setup and hold of
every input against its own clock and the clock-to-output of every output.
The specification's 5% on-chip variation is already in the input checks but
not in the clock-to-output arcs, so your top must derate the instance's cell
delays by its own 5%, as a derate set for the whole design does. There is no
model of the shift mode. Time shift with the netlist, the SPEF and
``bearing_prach_shift.sdc``.

Scan and test pins appear in the functional models as follows:

.. list-table::
   :header-rows: 1

   * - Pin
     - In the model
   * - ``scan_en``, ``test_mode``
     - capacitance only, because both are held at 0
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_in[7]``
     - setup and hold against ``clk_core`` and ``clk_ring`` respectively.
       These checks stay in although ``scan_en`` is 0, and they bind nothing
       in functional operation.
   * - ``scan_out[0]`` to ``scan_out[7]``
     - clock-to-output from the chain's clock
   * - ``rst_core_n``, ``rst_ring_n``
     - setup only, against the domain's clock, from the bound of one core
       period. They carry no hold check.

The clock insertion delay is in the models as clock tree paths on
``clk_core`` and ``clk_ring``. The timer reads them as internal clock latency
(``report_clock_latency -include_internal_latency``) and adds nothing to the
paths, because every setup, hold and clock-to-output arc already counts from
the clock pin. The port budgets, however, count from the mean arrival at the
block's registers, which a model cannot hold. Balance your tree to the east
neighbour against the reference register's arrival below, not against the
largest insertion in the model. These figures come from ``make
handoff-check`` on the views that ``make handoff`` wrote from the sign-off
run's layout (timer of the layout tool, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Largest insertion in the model (ns)
     - Reference register, early and late (ns)
     - Reference register in release 1.0 (ns)
   * - slow
     - ``clk_core``
     - 1.605
     - 1.488 and 1.644
     - 1.591 and 1.758
   * - slow
     - ``clk_ring``
     - 0.566
     - 0.600 and 0.663
     - 0.539 and 0.596
   * - fast
     - ``clk_core``
     - 0.691
     - 0.650 and 0.719
     - 0.693 and 0.765
   * - fast
     - ``clk_ring``
     - 0.243
     - 0.255 and 0.282
     - 0.234 and 0.259

``make handoff-check`` reads the views back as your top would. It times each
model with its LEF as an instance of a small wrapper
(``tests/handoff/bearing_prach_chip.v``) under the port budgets above, and
compares the slack at each interface with flat timing of the routed block.
It also holds the LEF to this section and to the pin shapes and outline of
the GDS. On the views of the sign-off run it passes all 20 interface
comparisons, with 12 ps at most left over, and the 7 LEF and GDS checks
(``make -o final handoff-check`` at commit 019ac83). At commit 2b99f42
itself it failed the east outputs at the slow corner, with 70 and 66 ps left
over against the 50 ps allowed, because it did not yet take out the flat
path's clock reconvergence credit, which a model cannot carry. Its results
are in the run record Hand-off views read back.
