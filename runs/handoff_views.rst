Hand-off views read back
========================

The hand-off views of the routed block were built and then read back the way
the chip top reads them: the LEF and Liberty as an instance in a timer, and
the LEF against the GDS in KLayout. Every figure below comes from one set of
runs at commit ee99ef7, in a build folder of its own, with four threads:

.. code-block:: sh

   make final FLOW_WORK=/var/cache/bearing-prach/hbuild/flow FLOW_THREADS=4
   make handoff FLOW_WORK=... FLOW_THREADS=4 HANDOFF_DIR=/var/cache/bearing-prach/hbuild/handoff
   make handoff-check FLOW_WORK=... FLOW_THREADS=4 HANDOFF_DIR=/var/cache/bearing-prach/hbuild/handoff

``make final`` ran at commit 718b71a (synthesis reused, floorplan to GDS in
111 s). Commit ee99ef7 changes only the hand-off scripts, so ``make handoff``
found the layout up to date and took 26 s. ``make handoff-check`` took 6 s.

What was built
--------------

``make handoff`` wrote the GDS, the LEF, the netlist without and with
supplies, the resolved SDC of the func and shift modes, one SPEF and a
Liberty model at the slow and at the fast corner. The Integration notes,
section Hand-off views, list the files.

The flow extracts with one rule set, the PDK's nominal OpenRCX rules, and the
sign-off run's extraction reads the same file. The PDK also holds minimum
and maximum rule files made with open tools. A trial by hand on the same
routed database with the maximum rules moved the mean ``clk_core`` register
arrival at the slow corner from 1.528 to 2.066 ns, and the west input setup
slack from 2.684 to 2.293 ns. Views from those rules would disagree with the
signed-off block, so one SPEF of the flow's extraction serves both corners,
and no second extraction was written.

Interface slack, model against flat
-----------------------------------

The flat timing reads ``6_final.odb`` and the hand-off SPEF with
``constraints/bearing_prach_func.sdc``, one corner a session. The model is
an instance of ``tests/handoff/bearing_prach_chip.v``, read with the LEF and
one Liberty view in OpenROAD, under the specification's port budgets, its
drivers and loads, its uncertainty and its 5% derates. Because the budgets
count from the block's registers, the wrapper moves each budget by the
model's largest clock insertion delay. The flat timing counts them from the
reference register that ``at_mean_arrival`` picks (late arrival for setup,
early for hold). The column "insert" gives the part of the difference that
this alone explains, and "resid" what is left. The check fails on a change of
sign or a residual above 50 ps.

======  ============  =====  ========  ========  ========  ========  ========
Corner  Interface     Check  Flat      Model     Diff      Insert    Resid
======  ============  =====  ========  ========  ========  ========  ========
slow    west inputs   setup    2.6840    2.7233    0.0393    0.0380    0.0013
slow    west inputs   hold     0.3419    0.4710    0.1291    0.1148    0.0143
slow    report_ready  setup    0.7089    0.7476    0.0387    0.0380    0.0007
slow    report_ready  hold     0.6465    0.7606    0.1141    0.1148   -0.0007
slow    east outputs  setup    1.6082    1.6804    0.0722    0.1148   -0.0426
slow    east outputs  hold     0.2756    0.2752   -0.0004    0.0380   -0.0384
slow    ring inputs   setup   19.4165   19.4589    0.0424    0.0471   -0.0047
slow    ring inputs   hold     0.5389    0.5529    0.0140    0.0094    0.0046
slow    ring output   setup   22.7130   22.6914   -0.0216    0.0094   -0.0310
slow    ring output   hold     0.7675    0.7857    0.0182    0.0471   -0.0289
fast    west inputs   setup    3.3237    3.3499    0.0262    0.0256    0.0006
fast    west inputs   hold     0.1200    0.1735    0.0535    0.0406    0.0129
fast    report_ready  setup    1.6491    1.6752    0.0261    0.0256    0.0005
fast    report_ready  hold     0.2416    0.2817    0.0401    0.0406   -0.0005
fast    east outputs  setup    2.0312    2.0531    0.0219    0.0406   -0.0187
fast    east outputs  hold     0.0770    0.0857    0.0087    0.0256   -0.0169
fast    ring inputs   setup   21.9831   22.0004    0.0173    0.0217   -0.0044
fast    ring inputs   hold     0.1894    0.1972    0.0078    0.0036    0.0042
fast    ring output   setup   23.3481   23.3375   -0.0106    0.0036   -0.0142
fast    ring output   hold     0.2797    0.2881    0.0084    0.0217   -0.0133
======  ============  =====  ========  ========  ========  ========  ========

All slacks are in ns and every sign agrees. Four differences exceed 50 ps:
west input hold, ``report_ready`` hold and east output setup at slow, and
west input hold at fast. The clock insertion explains each of them to within
43 ps. The model's largest insertion of ``clk_core`` at slow is 1.566 ns,
while the reference register is clocked at 1.452 ns early and 1.604 ns late. The
report reads::

   compare: slow clk_core reference arrival 1.4516 early and 1.6044 late, model insertion 1.5664 ns
   compare: fast clk_core reference arrival 0.6293 early and 0.6955 late, model insertion 0.6699 ns
   compare: each check needs the same sign, and 50 ps at most left once the insertion is taken out
   20 passed, 0 failed

The first wrapper had no derates. The model then read about 60 to 140 ps
more slack at the outputs than the flat timing, once the insertion was taken
out. A flat run by hand with the derates set to 1.0 matched the model's outputs to
within 6 ps, while its inputs came out 24 to 212 ps better than the model.
The writer therefore keeps the 5% on-chip variation in the input checks and
leaves it out of the clock-to-output arcs. The wrapper now derates like the
specification, as a top with a design-wide derate does, and the residuals
fell to 43 ps at most. The Integration notes tell the top to derate the
instance's cell delays.

LEF and GDS
-----------

``scripts/handoff_layout.py`` reads the LEF, the platform's stream layer map
and the GDS. The LEF as written needed no post-processing::

   layout: LEF outline 1907.52 x 1534.68 um, 99 pins, 6 obstruction shapes
   layout: pass signal pin names: 97 of 97
   layout: pass signal pins on their edges and layers: layers Metal2, Metal3
   layout: pass VDD and VSS as TopMetal1 pins under every crossing: 69 strap shapes, 42 crossings
   layout: pass obstructions Metal1 to TopMetal1 over the block, TopMetal2 free
   layout: pass GDS outline equals the LEF size: 1907.52 x 1534.68 um
   layout: pass signal pin names, layers and shapes, GDS against LEF: 97 shapes equal
   layout: pass supply strap shapes, GDS against LEF: 69 shapes equal, labels VDD, VSS
   7 passed, 0 failed

Shapes are compared exactly, in nanometres. The GDS carries one label for
each of ``VDD`` and ``VSS``, so the supply straps are compared as a set of
shapes, and each label must stand on a strap that the LEF gives to its net.
The OpenROAD session also holds the LEF's signal pins to the Liberty cell's
(97 in both).

Checks seen to fail
-------------------

Each check was run once on a bad input at commit ee99ef7, with
``HANDOFF_LEF``, ``HANDOFF_FAST_LIB`` or a copied report folder pointing at
it. Every run exited non-zero.

==============================================  ==============================================
Bad input                                       What failed
==============================================  ==============================================
LEF with ``report_valid`` 20 um up its edge     GDS against LEF: the pin in one, not the other
LEF with ``s_axis_tvalid`` 5 um off the edge    edges and layers, GDS against LEF
LEF with a TopMetal2 obstruction                obstructions, TopMetal2 free
LEF with the height 1,540.00 um                 edges (25 pins), obstructions (6), outline
LEF without ``scan_en``                         the LEF and Liberty pin lists in the timer;
                                                run alone, pin names and GDS against LEF
LEF with one VDD strap 10 um to the east        4 crossings without a strap, supply shapes
the slow model given as the fast one            8 of 10 fast rows (residual up to 2.2 ns)
a report pair whose signs differ in one row     sign and residual of that row
a report missing, a report line unreadable      the comparison stops with FAIL
==============================================  ==============================================

On the signed-off layout
------------------------

The figures above were made on the layout of 718b71a, before the store's
gap-side strip. In the clean checkout of 2d75aa4 whose ``make signoff``
ended SIGNOFF PASS, ``make handoff handoff-check`` then ran on the same
database (20 s, the layout being built) and passed again::

   compare: slow clk_core reference arrival 1.5909 early and 1.7584 late, model insertion 1.7167 ns
   compare: fast clk_core reference arrival 0.6925 early and 0.7654 late, model insertion 0.7690 ns
   20 passed, 0 failed
   layout: pass signal pin names, layers and shapes, GDS against LEF: 97 shapes equal
   layout: pass supply strap shapes, GDS against LEF: 69 shapes equal, labels VDD, VSS
   7 passed, 0 failed

The same views were also held against the sign-off command's own flat
timing of that run. Its timer writes the worst slack of every endpoint with
its startpoint (``timing/func/<corner>/sta.tsv`` in the run's folder), and
the interfaces were taken from it by port name: inputs by startpoint,
outputs by endpoint, setup and hold rows only. All slacks in ns:

======  ============  =====  =========  ========  ========  ========
Corner  Interface     Check  Sign-off   Flow      Model     Model
                                        flat                less
                                                            sign-off
======  ============  =====  =========  ========  ========  ========
slow    west inputs   setup     2.6992    2.7479    2.7730    0.074
slow    west inputs   hold      0.3870    0.3735    0.4975    0.111
slow    report_ready  setup     0.2167    0.2392    0.2819    0.065
slow    report_ready  hold      0.5655    0.5059    0.6306    0.065
slow    east outputs  setup     1.5259    1.3812    1.4680   -0.058
slow    east outputs  hold      0.5229    0.4053    0.4124   -0.111
slow    ring inputs   setup    19.4117   19.5106   19.5495    0.138
slow    ring inputs   hold      0.5378    0.5289    0.5517    0.014
slow    ring output   setup    22.8052   22.8169   22.8029   -0.002
slow    ring output   hold      0.7427    0.6896    0.6970   -0.046
fast    west inputs   setup     3.3149    3.3185    3.3007   -0.014
fast    west inputs   hold      0.1307    0.1306    0.2063    0.076
fast    report_ready  setup     1.4537    1.4560    1.4531   -0.001
fast    report_ready  hold      0.2000    0.1715    0.2473    0.047
fast    east outputs  setup     2.0166    1.9318    1.9905   -0.026
fast    east outputs  hold      0.1650    0.1337    0.1144   -0.051
fast    ring inputs   setup    22.0979   22.0282   22.0452   -0.053
fast    ring inputs   hold      0.1754    0.1858    0.1974    0.022
fast    ring output   setup    23.4178   23.3881   23.3818   -0.036
fast    ring output   hold      0.2461    0.2498    0.2531    0.007
======  ============  =====  =========  ========  ========  ========

Every sign agrees with sign-off. Ten differences exceed 50 ps. Each splits
into the model against the flow's flat timing, which the clock insertion
explains to within 43 ps (table above), and the flow's flat timing against
sign-off:

- Sign-off times the slow corner with 1.12 times the extracted capacitance
  and the fast corner with 0.88 times, where the flow and the models use the
  nominal extraction. This accounts for the ring inputs' setup at slow
  (99 ps of the 138, on the long wires from the north pins), the west and
  ``report_ready`` setup and hold at slow (13 to 60 ps of each), and the ring
  inputs' setup at fast (70 ps the other way).
- At the east outputs the flow's timer reads 145 ps less setup slack and
  118 ps less hold slack at slow than sign-off. This part was not traced.
  Its size is close to the spread between the reference register's early
  and late arrival (167 ps), which suggests that the two timers take
  different edges of the reference pin for the output budgets, but that was
  not confirmed.

Not checked
-----------

- There is no shift-mode model. ``bearing_prach_shift.sdc`` was written but
  not read back into a timer, nor was ``bearing_prach_func.sdc``.
- The models' arcs at ``rst_core_n``, ``rst_ring_n``, ``scan_in`` and
  ``scan_out``, their pin capacitances and their slew and load limits were
  not compared with the flat timing.
- The netlists were not read back, simulated or compared with the layout;
  ``bearing_prach.v`` matched the flow's ``6_final.v`` line for line apart
  from its first line.
- The LEF's antenna figures were not checked.
- ``flow/interface_timing.tcl`` reads the SPEF before the constraints and
  again after them. With only the second read, on the signed-off layout, the
  flat slack moved by up to 54 ps at the fast corner and two comparisons
  failed (``report_ready`` and east output setup at fast). The cause was not
  traced, so both reads stay and the figures above are from the script as it
  stands.
- The comparison with sign-off's flat timing was made once, by reading its
  per-endpoint slack of the run above. It is not part of ``make
  handoff-check``.
- Of the PDK's other rule files only the maximum rules were tried, at the
  slow corner.
