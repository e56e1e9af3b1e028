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

``make handoff`` builds the layout if it is missing or stale and writes the
views from the routed database into ``build/handoff/cpc4/`` (set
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
the same layout, the maximum rules moved the mean ``clk_core`` arrival at the
slow corner from 1.53 to 2.07 ns, so views built from them would not match
the block that was signed off.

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
handoff-check`` at commit ee99ef7, on the layout built at 718b71a, which that
commit leaves unchanged:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Largest insertion in the model (ns)
     - Reference register, early and late (ns)
   * - slow
     - ``clk_core``
     - 1.566
     - 1.452 and 1.604
   * - slow
     - ``clk_ring``
     - 0.546
     - 0.537 and 0.593
   * - fast
     - ``clk_core``
     - 0.670
     - 0.629 and 0.696
   * - fast
     - ``clk_ring``
     - 0.244
     - 0.240 and 0.265

``make handoff-check`` reads the views back as your top would. It times each
model with its LEF as an instance of a small wrapper
(``tests/handoff/bearing_prach_chip.v``) under the port budgets above, and
compares the slack at each interface with flat timing of the routed block.
It also holds the LEF to this section and to the pin shapes and outline of
the GDS. Its results are in the run record Hand-off views read back.
