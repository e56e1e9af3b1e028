bearing-prach integration notes
===============================

bearing-prach is delivered as a hard block for the chip top. One instance
serves one carrier and sits between the receive front-end to the west and
the AICH and message-demodulator block to the east. These notes give what
the top must provide and what it can rely on. The ports and their behaviour
are in the Interface document, and the floorplan and clocking are derived in
the Specification.

Outline and pins
----------------

The outline is a rectangle of 1,907.52 x 1,534.68 um (Specification,
Floorplan). Pins are placed by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``
     - Metal2 to Metal5
   * - east
     - ``report_data``, ``report_valid``, ``report_ready``
     - Metal2 to Metal5
   * - north
     - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,
       ``ring_si``, ``ring_update``, ``ring_so``, ``scan_in``, ``scan_out``,
       ``scan_en``, ``test_mode``
     - Metal2 to Metal5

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

The block's own share of the drop must stay within 3% of the supply on each
rail. In the chip the top's grid adds its own drop, so the 3% is shared out
between the levels and the top must budget for the block's figure given in
the README.

Clocks and resets
-----------------

``clk_core`` (138.24 MHz) and ``clk_ring`` (25 MHz) are asynchronous to each
other and enter at the north edge. The block's insertion delay is at most
2.7 ns at the slow corner. The port budgets count from the mean clock arrival
at the block's registers, so the top must balance its own tree to the east
neighbour against that insertion delay (the README gives the measured
figures). ``rst_core_n`` and ``rst_ring_n`` are asynchronous at the pins and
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
and the east outputs with 20 fF.

Scan
----

Scan is full, with eight chains stitched by location: chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_ring``. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. In shift, hold ``test_mode`` at 1 (clock gates open, reset
synchronizers bypassed), raise ``scan_en`` and run both clocks at 40 ns or
slower. The chain lengths are in the scan chain report that the flow writes
beside the layout.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``: GDS, LEF, the
netlist, the SDC of each mode, SPEF, and Liberty timing views for the slow
and the fast corner. Each Liberty view is written in a session that loads
only its own corner, from constraints without the input driver cells, so
that the fast view carries fast delays.
