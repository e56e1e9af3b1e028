First full pass to GDS
======================

The layout at 4 chips per cycle was built from synthesis through detailed
routing, fill and GDS with ``make final``, and judged by the clock-tree check
and the whole sign-off run in both modes at the slow and the fast corner.
Two passes were made:

- The first pass took the RTL of the working tree as it stood at 01:03 UTC,
  which already held uncommitted edits of the report queue and the sample
  buffer (its netlist has ``u_back_end.u_queue.head_data``). The files of
  commit 3535aa5 were meant to be used, but their exported copies carried the
  commit's time, so synthesis was not run again. This pass found the faults
  listed under Cause and fix.
- The second pass took the RTL of commit e8a4ee9, which holds the registered
  head entry of the report queue, the sample buffer's capture register
  without an enable and the later cleanups. This is the routed layout in
  ``build/flow`` and the one that sign-off judges.

Running the stages
------------------

=========================  ==========================================================
Stage                      Command
=========================  ==========================================================
Synthesis to placement     ``make place``
Clock tree and its repair  ``make cts``
Routing and fill           ``make route``
Final report and GDS       ``make final``
Clock-tree figures         ``make check-clock-tree`` (tree), or with
                           ``CLOCK_TREE_DEF`` and ``CLOCK_TREE_SPEF`` of 6_final
Sign-off                   ``make signoff`` (into ``build/signoff/full/cpc4``)
Hand-off views             ``make handoff`` (into ``build/handoff/cpc4``)
Routed picture             ``make layout-image-routed``
=========================  ==========================================================

Each stage writes its database and a DEF beside it. A changed clock-tree hook
or flow constraint restarts the layout from the tree, and a changed route hook
from global routing.

Clock tree
----------

The SRAM clock pins are taken off ``clk_core`` before the tree is built and
then hung on a branch of their own from the root: a buffer at the clock pin,
a leaf buffer for each sample buffer, and a spine down the store's column gap
to one stage at its middle row, which drives a leaf for each of the six store
SRAMs. After the branch is in, the functional constraints are read again, so
that the port budgets follow the tree, and setup and then hold are repaired at
both corners with a hold margin of 0.1 ns.

``make check-clock-tree`` on the second pass, with placement parasitics after
the tree and with the extracted parasitics of the routed layout:

======================================  =================  =================
Figure (ns)                             Tree, slow/fast    Routed, slow/fast
======================================  =================  =================
clk_core insertion, mean                2.003 / 1.036      1.588 / 0.686
clk_core insertion, largest             2.180 / 1.200      1.660 / 0.710
clk_core skew at the registers          0.370 / 0.290      0.200 / 0.070
clk_ring insertion, largest             0.760 / 0.410      0.570 / 0.260
Store SRAMs' lead, mean                 0.75 to 0.87       0.66 to 0.74
Store SRAMs' lead, least                0.63               0.59
Sample buffers' lead, mean              1.43 to 1.47       1.13 to 1.19
======================================  =================  =================

The leads in the table are at the slow corner. At the fast corner the store's
SRAMs lead by 0.25 to 0.32 ns and the sample buffers by about 0.5 ns on the
routed layout. Lines from the routed check::

    clock tree: slow clk_core registers 6788 insertion mean 1.588 max 1.660 ns skew 0.200 ns
    clock tree: slow u_back_end.u_store.u_ram0.u_macro clock 0.940 ns, 74 feeding registers, lead mean 0.658 least 0.590 ns
    clock tree: slow u_buffer0.u_ram.u_macro clock 0.400 ns, 139 feeding registers, lead mean 1.190 least 1.090 ns
    clock tree: passed at the slow corner

The sample buffers lead by more than the 0.8 ns that was aimed at, because
their leaves hang straight on the root. Their write paths keep their setup
slack, so this was left.

Routing
-------

The store's SRAMs block Metal2 to Metal4, so all wiring between its rows has
to go up the gap between its two columns and along the channels into that
gap. Global routing of the first layouts overflowed there, and the floorplan
was widened until it nearly cleared:

=========================================================  ==================  =========================
Run                                                        Overflow (tracks)   Tightest area
=========================================================  ==================  =========================
adjustments 0.65, 0.5, 0.15, 0.15 (Metal2 to Metal5)       3,090 on 1,757      114% at (1008, 428)
adjustments 0.45, 0.35, 0.15, 0.15                         1,372 on 984        116% at (1008, 428)
adjustments 0.3, 0.25, 0.1, 0.1                            337 on 300          115% at (1008, 428)
same, column gap 200 um                                    213 on 160          120% at (1033, 466)
same, column gap 200 um and channels 160 um                9 on 9              110% at (869, 580)
second pass                                                11 on 11            110% at (869, 630)
=========================================================  ==================  =========================

Every edge that remains over the adjusted capacity still has free tracks,
and detailed routing ended with no violation in every run (on the second
pass 1,139 markers after its first iteration, none after its sixth). Antenna
repair at global routing and after detailed routing found no violation.
2,778 antenna diodes stand beside the SRAMs' inputs and the gates that
their outputs drive, since the SRAM's abstract states no antenna areas.

Sign-off
--------

The whole run (``make signoff``, 53 minutes with the extra DRC rules) on the
second pass ended::

    SIGNOFF FAIL bearing_prach (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels, faults

The only failure was the record check, because ``runs/signoff.csv`` held no
row yet. A second whole run on the same layout with ``--record`` (03:08 to
04:08 UTC) passed the same 28 checks, wrote ``runs/signoff.csv`` and failed
the record check only on its then-pending row, which reads::

    fail pending/*: nothing fails under the pending row bearing_prach:record: remove the row

The row is removed and the figures are committed, so the open item left is
the goal on the segment time, which was already pending.

=================  =======  ==========================================================
Check              Verdict  Figures and notes
=================  =======  ==========================================================
lock, design       PASS
bench              PASS     14 runs
coverage           PASS     lines 100%, branches 99.6%
mutants            PASS     90% of all, 95% in control logic
gatesim            PASS     synthesized and final netlist, 20 items
size               PASS     35,335 synthesized cells, 33,125 without buffers and ties
structure          PASS
equiv              PASS     with scan_en at 0
rtl                PASS     145 of 22,991 points on random cycles (see below)
crossings          PASS     scan paths not searched
placement          PASS     48,148 placed cells, utilization 55.5%
macros, grid       PASS
routing            PASS     no router violation, 2,655,966 um of signal wire
antenna            PASS
power              PASS     35.95 mW at the typical corner (SRAMs 5.66, clock 8.16)
ir                 PASS     1.50 mV (0.12%) at most
drc                PASS     main and extra rules, no marker; density not checked
lvs                PASS     SRAMs as the kit's black boxes
corners            PASS
parasitics         PASS
slack              PASS     setup +0.649 ns, hold +0.023 ns (worst of all)
clocks             PASS     latency 1.59 ns, skew 0.18 ns, clock slew 64 ps
electrical         PASS     512 SRAM read pins listed under [[timing.macro_pin]]
sdc, constrained   PASS
exceptions         PASS     13 exceptions
goals              OPEN     segment time 8,192 cycles against 4,096 (pending)
record             PASS     figures in runs/signoff.csv from the --record run
=================  =======  ==========================================================

Worst paths by mode and corner, from sign-off's extracted timing:

=====  ======  =====================================================  ===========  =========================================================  ==========
Mode   Corner  Worst setup (start, end)                               Setup (ns)   Worst hold (start, end)                                    Hold (ns)
=====  ======  =====================================================  ===========  =========================================================  ==========
func   slow    ``report_ready``, ``u_queue.report_data[41]``          +0.649       ``u_store.sram_write_data[5][63]``, ``u_ram5`` A_DIN       +0.093
func   fast    ``report_ready``, ``u_queue.report_data[31]``          +1.641       ``u_store.sram_write_data[5][63]``, ``u_ram5`` A_DIN       +0.023
shift  slow    ``ring_update``, ``u_ring.shift_reg[26]``              +18.854      ``u_store.sram_write_data[5][63]``, ``u_ram5`` A_DIN       +0.093
shift  fast    ``ring_update``, ``u_ring.shift_reg[26]``              +21.875      ``u_store.sram_write_data[5][63]``, ``u_ram5`` A_DIN       +0.023
=====  ======  =====================================================  ===========  =========================================================  ==========

TNS is 0 in every mode and corner. The functional setup path still starts at
``report_ready``, whose 4.70 ns input budget leaves 2.3 ns for the queue's
read selection::

                              4.7000    6.3712 v input external delay
     1   29.1423    0.0570    0.0345    6.4057 v report_ready (in)
     8   34.4857    0.1853    0.2342    7.2093 v rebuffer13807/X (sg13g2_buf_1)
                    0.0440    0.0002    7.4618 v u_back_end.u_queue.report_data[41]$_DFFE_PP0P_/D (sg13g2_sdfrbp_1)
                                        0.6489   slack (MET)

The thinnest hold is at the fast corner into a store SRAM's data pin, where
the SRAM clock arrives 0.42 ns after the edge and the write data register's
0.64 ns::

    0.2676 ^ sram_clock_buffer4/X (sg13g2_buf_16)
    0.4162 ^ u_back_end.u_store.u_ram5.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
    0.3735    0.8397   library hold time
    0.0229   slack (MET)

Static IR drop at the workload's power, with the supplies fed at the 24 VDD
and 18 VSS crossings under the chip's TopMetal2 straps in ``[power]``, is
0.88 mV (0.07%) on VDD and 1.50 mV (0.12%) on VSS, against the
specification's 3%.

Sizes
-----

====================================================  ===============
Figure                                                Second pass
====================================================  ===============
Synthesized cells (without buffers and ties)          35,335 (33,125)
Flops                                                 6,895
Placed cells, with the 8 SRAMs                        41,890
Cells after the tree                                  43,197
Routed cells, with the SRAMs, without fill            48,156
of them antenna diodes at the SRAMs                   2,778
Cell and macro area, routed (um2)                     1,582,888
Utilization of the core                               55.5%
Signal wire, detailed route (um)                      2,655,966
====================================================  ===============

The routed layout holds 48,156 cells against the 31,000 of the estimate, and
under the 62,000 that the specification plans as a ceiling. The tree, the SRAM
branch and the repairs after them took the 41,890 placed cells to 43,197, with
592 hold buffers among them. Global routing added about 4,950 more: the 2,778
antenna diodes, 1,648 buffers behind tie cells that held too many pins, and
533 repair and hold buffers.

Cause and fix
-------------

In the first tree run one buffer at the clock pin drove a leaf for every
SRAM across the die. Its long net left the store's SRAMs only 0.39 ns ahead
of their write registers at the slow corner, hold into them missed by
0.54 ns before repair, and hold repair took 1,139 buffers. A spine with one
stage per row of the store then gave 0.99 ns to the top row but only 0.58 ns
to the bottom one. One stage at the middle row for all six SRAMs, with
repeaters 600 um apart, gave 0.73 to 0.79 ns at the slow corner after the
tree on the first pass and 0.75 to 0.87 ns on the second, where hold repair
took 592 buffers.

The first sign-off run could not read the final netlist, because each SRAM
branch buffer had the name of the net it drove::

    ERROR: Cannot add cell `\sram_clock_0' because a signal with the same name was already created

and the same 11 nets showed no parasitics. The buffers are now named apart
from their nets. The same run found six scan ports wired straight to flops
(``scan_in[0]``, ``scan_in[6]``, ``scan_in[7]``, ``scan_out[4]``,
``scan_out[5]`` and one more), because ports get their buffers before the
chains are stitched. Every scan port that meets a cell other than a buffer
now gets one after the tree.

Not checked or not met
----------------------

- Global routing of the second pass ends 11 tracks over the adjusted
  capacity on 11 gcell edges, each of which still has free tracks, so the
  aim of no overflow is not met. The tightest area, at (869, 630) in the
  store's column gap beside ``u_ram0``, needs 110% of what detailed routing
  can fill there. Detailed routing is clean, and no further floorplan change
  was tried.
- Hold into the store's SRAM data pins is the thinnest margin at the fast
  corner (+0.023 ns), although the flow repaired to 0.1 ns on its own
  parasitics.
- The sample buffers are clocked 1.1 to 1.2 ns ahead of their registers on
  the routed layout, more than the 0.8 ns aimed at.
- The antenna diodes at the SRAM pins are not seen by sign-off's antenna
  check, which reads only the LEF's rules, and the stricter copy of the
  kit's antenna deck was not run.
- The rtl check rests 145 of 22,991 compare points (the energy stage's
  squares) on 20,000 random cycles, not on a proof.
- Power leaves glitches out, because the workload's activity comes from a run
  without cell delays. IR drop is static, and current density was not judged.
- The first pass's sign-off run was stopped during its DRC, once the second
  pass was routed, so that layout has no DRC verdict. Its other checks
  passed but for rtl, where three registers of the detector
  (``candidate_valid``, ``search_done``, ``state[0]``) differed from the RTL
  that had been committed since.
- ``make equivalence`` was not run on the routed netlist; sign-off's equiv
  and rtl checks stand in for it.
