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
reference register that ``at_mean_arrival`` picks. The flow's timer launches
an input budget at that register's late arrival for setup and its early one
for hold, and it captures an output budget at the early arrival for setup
and the late one for hold. The column "insert" gives the part of the
difference that this alone explains, and "resid" what is left. The check
fails on a change of sign or a residual above 50 ps.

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
sign-off, which the next section takes apart.

Flow's flat timing against sign-off
-----------------------------------

Both flat timings read the same layout and the same functional SDC. The
effective SDC that sign-off wrote at each corner (``effective.sdc`` in its
corner folder) and the flow's resolved ``bearing_prach_func.sdc`` were
compared line by line. They differ only in the reference pin of every port
budget and in the unit of the loads (20 fF on ``report_*`` and 10 fF on the
other outputs in both). Both give each budget ``-add_delay`` on the rising
edge of its clock, with propagated clocks and no clock latency.

Four things are then left between the two figures. They were changed one at
a time, in the order of the table, in sessions run by hand at commit 3e025d5
on 2026-12-20 with four threads:

#. Reference register. The flow's timer and sign-off's timer run different
   versions of the sign-off SDC procedures and see different wires, so
   ``at_mean_arrival`` picks ``u_back_end.u_energy.square_q[0][14]`` in the
   flow at slow and ``u_correlator0.half_q[9][3]`` in sign-off. The flow's
   timer was run with sign-off's registers.
#. Timer. OpenROAD 26Q2, whose OpenSTA is sign-off's timer, ran the same
   script on the LEFs and ``6_final.def``, because it cannot read the flow's
   database.
#. Extraction. Sign-off's own SPEF at nominal capacitance (its typical-corner
   file, whose body is the same as the slow and fast files) replaced the
   flow's.
#. Capacitance factor. Sign-off writes the factor (1.12 at slow, 0.88 at
   fast) as the ``*C_UNIT`` of its SPEF.

To hold the reference registers, the two ``at_mean_arrival`` calls in a
copy of ``bearing_prach_func.sdc`` were replaced by a named
``-reference_pin``. With sign-off's SPEF and registers, OpenROAD gave all 20
of sign-off's figures in the table above, to the fourth decimal. Each step
below is the change in slack in ps, and the four steps add up to the last
column to within 1 ps:

======  ============  =====  =========  ========  ========  =====  ==========  ======  ========
Corner  Interface     Check  Sign-off   Flow      Register  Timer  Extraction  Factor  Sign-off
                                        flat                                           less flow
======  ============  =====  =========  ========  ========  =====  ==========  ======  ========
slow    west inputs   setup     2.6992    2.7479         9     -1         -19     -38       -49
slow    west inputs   hold      0.3870    0.3735        -8      0           8      13        14
slow    report_ready  setup     0.2167    0.2392         9      0          -2     -30       -22
slow    report_ready  hold      0.5655    0.5059        -8     39          17      10        60
slow    east outputs  setup     1.5259    1.3812        10    113          34     -12       145
slow    east outputs  hold      0.5229    0.4053        26    112         -29       8       118
slow    ring inputs   setup    19.4117   19.5106         0      1          54    -154       -99
slow    ring inputs   hold      0.5378    0.5289         0      0          -8      18         9
slow    ring output   setup    22.8052   22.8169         0     25           9     -46       -12
slow    ring output   hold      0.7427    0.6896         1     25          -7      34        53
fast    west inputs   setup     3.3149    3.3185        11      0         -35      20        -4
fast    west inputs   hold      0.1307    0.1306       -10      0          16      -7         0
fast    report_ready  setup     1.4537    1.4560        11      0         -30      17        -2
fast    report_ready  hold      0.2000    0.1715       -10     16          26      -4        28
fast    east outputs  setup     2.0166    1.9318        -3     48          36       3        85
fast    east outputs  hold      0.1650    0.1337        18     48         -33      -2        31
fast    ring inputs   setup    22.0979   22.0282         0      0          11      59        70
fast    ring inputs   hold      0.1754    0.1858         0      0          -3      -7       -10
fast    ring output   setup    23.4178   23.3881         0     11           1      18        30
fast    ring output   hold      0.2461    0.2498         0     11          -1     -14        -4
======  ============  =====  =========  ========  ========  =====  ==========  ======  ========

At the east outputs the timer step is the cause. It is 113 ps for setup and
112 ps for hold at slow. The two timers take opposite edges of the reference
pin for an output budget. The flow's timer treats the pin as the capture
clock, with its early arrival for setup and its late one for hold, and it
credits the clock reconvergence pessimism between the pin and the launching
register. OpenSTA adds the pin's arrival on the data path's own side, late
for setup and early for hold, with no such credit. On the flow's SPEF,
``half_q[9][3]`` arrives at 1.5832 ns early and 1.7499 ns late, and the
worst paths (``report_data[16]`` for setup, ``report_data[14]`` for hold)
read::

   flow's timer, setup
     0.0763    0.0003    8.8170 ^ u_correlator0.half_q[9][3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)
                         0.0542    8.6542   clock reconvergence pessimism
                                   1.3911   slack (MET)
   OpenSTA, setup
     0.0763    0.0003    8.9835 ^ u_correlator0.half_q[9][3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)
                         0.0000    8.7665   clock reconvergence pessimism
                                   1.5037   slack (MET)
   flow's timer, hold
     0.0763    0.0003    1.7499 ^ u_correlator0.half_q[9][3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)
                        -0.0542    1.7457   clock reconvergence pessimism
                                   0.4315   slack (MET)
   OpenSTA, hold
     0.0763    0.0003    1.5830 ^ u_correlator0.half_q[9][3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)
                         0.0000    1.6330   clock reconvergence pessimism
                                   0.5438   slack (MET)

The step is therefore the spread of 167 ps less the credit of 54 ps, in both
checks. The ring outputs take a step of 25 ps at slow and 11 ps at fast,
which fits the spread less the credit at the flow's ring register (57 less
32 ps at slow, 25 less 14 ps at fast). On sign-off's own SPEF and registers
the flow's timer reads 1.4065 and 0.4033 ns at the slow east outputs, 119
and 120 ps below sign-off. That is the spread there (176 ps) less the credit
(56 ps).

The flow's timer is the more pessimistic of the two at every output. The
model is compared with the flow's flat timing under the flow's convention,
so the 20 comparisons hold as they are. Their output residuals (31 to
39 ps at slow, 13 to 18 ps at fast) match the credit that the flat timing
gives on the worst output paths (37 and 32 ps at slow on the east and ring
outputs, 17 and 14 ps at fast). The model has no reference pin and cannot
get that credit. Sign-off's figures remain the signed-off ones.

Two more findings came out of the table and were not traced:

- The extraction step is not zero. The flow's SPEF and sign-off's come from
  the same rule file, but the flow's holds 380.2 pF in all and its resistors
  add up to 1.86 MOhm, while sign-off's holds 364.9 pF and 7.96 MOhm. Note
  that sign-off sets the cut resistances before it extracts. The step
  reaches 54 ps (ring inputs' setup at slow), so the capacitance factor
  alone does not explain the differences, as this record first said.
- The timer step of 39 ps on ``report_ready`` hold at slow comes mostly from
  one cell. On the same path to ``report_data[23]`` the min delay of
  ``_29428_`` (``sg13g2_a22oi_1``) is 0.0916 ns in the flow's timer and
  0.1247 ns in OpenSTA, 33 of the 38 ps of data arrival between them.

Reading the wires once
----------------------

The constraints pick each clock's reference register while they are read,
because ``at_mean_arrival`` runs inside ``read_sdc``.
``flow/interface_timing.tcl`` read the SPEF before the constraints and
again after them, and then called ``at_mean_arrival`` once more to write the
reference register's arrival for the comparison. The order of the reads was
varied in the flow's timer at commit 3e025d5 on 2026-12-20:

========================  ======================  ========================  ============
SPEF read                 Budgets count from      Report writes arrival of  Compare
                          (fast, ``clk_core``)    (fast, ``clk_core``)
========================  ======================  ========================  ============
before and after the SDC  ``captured[0][18]``     ``captured[0][18]``       20 passed
before the SDC only       ``captured[0][18]``     ``captured[0][18]``       20 passed
after the SDC only        ``lane_total[17]``      ``captured[0][18]``       18 passed
========================  ======================  ========================  ============

The first read alone gives all 20 flat figures of both reads, at both
corners, to the fourth decimal. The second read alone leaves the pick to a
timer that has no wire annotated yet. It picks
``u_back_end.u_detector.lane_total[17]`` at fast,
``u_back_end.u_energy.square_q[3][11]`` at slow and ``u_ring.ack_changed``
for ``clk_ring``. The later call, on the extracted wires, picks
``u_back_end.u_store.captured[0][18]`` and writes its arrival, so the report
names a register that the budgets do not count from. On the extracted wires
``lane_total[17]`` arrives at 0.7413 ns early and 0.8193 ns late against
0.6925 and 0.7654 ns, so the west inputs launch 54 ps later and their setup
falls from 3.3185 to 3.2645 ns. The comparison then read::

   fast   report_ready  setup    1.4021    1.4531   0.0510  -0.0036   0.0546  FAIL residual
   fast   east_outputs  setup    1.9875    1.9905   0.0030   0.0765  -0.0735  FAIL residual
   18 passed, 2 failed

The second read was the wrong one: alone it gives the wrong pick, and with
the first it changes nothing. The annotation is complete after every
variant. Without the SPEF the timer reports 51,606 unannotated drivers, and
after either read 6,901, all of them unconnected ``Q_N`` pins of flip-flops.
The SPEF's divider is ``/``, the timer's default, and each session holds one
corner, so neither was varied. The SDC sets the loads and drivers before it
calls ``at_mean_arrival``, and the first read alone, which comes before
them, gives the same figures, so the order of loads and wires does not
matter in the flow's timer.

``flow/interface_timing.tcl`` now reads the SPEF once, ahead of the
constraints. It takes the reference pins from the budgets as the timer holds
them (through ``write_sdc``), and it stops when they are not the register
that ``at_mean_arrival`` picks on the extracted wires. With the read moved
after the constraints it stopped at both corners, at fast with::

   interface: the clk_core budgets count from u_back_end.u_detector.lane_total[17]$_DFF_PP0_/CLK, but the register nearest the mean arrival is u_back_end.u_store.captured[0][18]$_DFF_PP0_/CLK

After the fix, at commit 6f1981c on 2026-12-20, the views were rebuilt and
read back in this build folder in 11 s::

   make -o final handoff handoff-check FLOW_THREADS=4

``-o final`` keeps make from rebuilding the layout, whose files in the build
folder are older than the checkout. The run ended with ``20 passed, 0
failed`` and ``7 passed, 0 failed``, and its four timing reports are the
same, byte for byte, as those of the run at 3e025d5, so the figures in the
tables above stand.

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
- ``flow/write_views.tcl`` still reads the SPEF before and after the
  constraints. Its first read precedes them, so its reference registers see
  the wires, but a model written with one read was not compared.
- The comparison with sign-off's flat timing was made once, by reading its
  per-endpoint slack of the run above. It is not part of ``make
  handoff-check``.
- Of the PDK's other rule files only the maximum rules were tried, at the
  slow corner.

Release 1.1 candidate
---------------------

``make handoff`` wrote the views of the layout of commit 2b99f42 in its
sign-off run (2026-12-20). ``make handoff-check`` then failed 2 of 20
interface comparisons: the east outputs at the slow corner were left 70 and
66 ps off once the model's insertion delay was taken out, over the 50 ps
bound. The flat timer credits the common part of the launching register's and
the reference register's clock paths (clock reconvergence pessimism), which a
timing model cannot carry across its pins, and the gated tree made that part
longer. The interface report now writes each path's credit, and the
comparison takes it out together with the insertion (commit 019ac83). On the
same views (``make -o final handoff-check``) all 20 comparisons pass with
residuals of 12 ps at most, and the 7 LEF and GDS checks pass:

.. code-block:: text

   slow   east_outputs  setup    1.4221    1.4695   0.0474   0.0498  -0.0024  pass
   slow   east_outputs  hold     0.4596    0.4331  -0.0265  -0.0284   0.0019  pass
   20 passed, 0 failed
   7 passed, 0 failed

A model report with 0.1 ns added to one slack and a flat report without one
credit line each fail the comparison.
