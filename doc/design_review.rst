bearing-prach design review
===========================

The faults below were shown with concrete failing cases in the architecture
plan before design work started (rows R1 to R12), while the specification
and the register ring were written (rows S1 to S5), and in a second reading
of the plan against the requirements after RTL freeze (rows C1 to C4). The fixes are part of
the Specification, where you find the rules themselves. The last column names
the testbench run (``+test=NAME``), sign-off check or run record that covers
the row.

Every testbench run named below passes on the RTL of commit 77aba49 with
the testbench of commit 60ff83b (``make bench``), and the crossing unit test
passes on the same RTL. The placement and the early sign-off run pass
in CI on every landing. The rows covered by the whole sign-off run (R4, R6,
R7 and R11) are judged in the run record of the first full pass, which also
lists what is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the slot's first chip at lane 2 of a buffer word, the last even
       delay holds both boundary registers until its 32nd cycle, and the
       first odd delay needs two new boundary words with one free port cycle,
       so the sweep takes 4,097 cycles. No port cycle was planned for reading
       each new last boundary word.
     - serious
     - The starting strobe re-anchors the write position, so the slot's
       first chip is lane 0 of a fresh word. The delay after each aligned one
       reads the new last word in its free cycle. The read schedule is given
       slot by slot (Specification, section Sample buffer).
     - ``+test=beat_positions``, ``+test=workload``
   * - R2
     - After an odd number of updates, a ring reset alone clears the ring's
       toggle. The core sees a change, loads the cleared shadow and disables
       the searcher. A core reset alone with the toggle at 1 loads the old
       configuration again. The status handshake has the same fault.
     - serious
     - Each reset is synchronized into the other domain. Each receiving edge
       detector follows its toggle without acting while either side is in
       reset and for three cycles after both are out of it.
     - ``+test=ring_reset``, ``+test=core_reset``
   * - R3
     - The crossings were constrained with ``set_max_delay -datapath_only``,
       which OpenSTA rejects, so every constraint file with a crossing stops
       when it is read.
     - serious
     - Crossings use ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``, each with a written reason.
     - ``signoff --early`` in CI, which reads the func and shift
       constraints
   * - R4
     - The asynchronous assertion of ``rst_core_n`` reaches
       ``report_valid`` and ``report_data`` untimed. A reset 0.5 ns after an
       edge clears the east flops 2.5 to 2.8 ns later, which with the 4.70 ns
       route can land across the neighbour's next edge, so valid is captured
       with some data bits already cleared.
     - serious
     - Both edges of each reset pass a two-stage synchronizer (the pin acts
       directly only in test mode), and the east output register has its own
       synchronizer flop at the east edge, so clearing is a timed path.
     - recovery and removal in sign-off timing, ``+test=core_reset``
   * - R5
     - A transfer in the first cycles after a reset is lost with no rule.
       The first two ring edges after ``rst_ring_n`` rises do not shift, so a
       frame sent from the first edge loses its first two bits. A strobe in
       the first two core cycles starts no search.
     - serious
     - The third rising edge after the pin rises is named as the first that
       accepts a transfer. The frame carries a check field (0xA5), and a
       frame whose field is wrong is ignored and counted (see also S5).
     - ``+test=ring_reset``, ``+test=core_reset``
   * - R6
     - Hold into the SRAM inputs fails at both corners. A register 20 um from
       the data pins misses hold by 0.75 ns at the slow corner, where the SRAM
       needs 1.04 ns, and by 0.28 ns at the fast one. About 1,180 delay cells
       would be needed, which neither the cell count nor the channels
       allowed.
     - serious
     - The SRAM clock pins get their own branch about 0.8 ns ahead of their
       registers, which also gives the read path that time. Delay cells cover
       the rest, in channels widened for them.
     - hold at the slow and fast corners in sign-off timing, and the SRAM
       clock advance that the clock-structure script reports
   * - R7
     - A one-cycle 14-bit I\ :sup:`2` + Q\ :sup:`2` stage sets the clock
       instead of the read-modify-write loop. It has about 0.5 ns to spare
       with an ideal clock tree, and is 0.31 ns short if synthesis builds two
       products and then an adder.
     - serious
     - The energy stage takes two cycles (squares, then add, shift and
       saturate), which the back end's 8 idle cycles a delay absorb.
     - placed slow-corner timing record in ``runs/``
   * - R8
     - The outline rested on too few flops, and the 31,000-cell estimate
       counts placed cells where the plan compared synthesized ones. Ties,
       clock buffers and hold cells add 8,000 to 10,000 cells on this process.
     - minor
     - Every register is counted, the core is sized with scan flops, and
       ``CHIPS_PER_CYCLE`` is chosen from the placed cell count.
     - first synthesis and placement record in ``runs/``
   * - R9
     - Channels of 80 um between stacked SRAMs hold no rows once a 40 um
       halo is kept on both sides.
     - minor
     - Channels are about 120 um wide, with the full halo only on the pin
       edge.
     - floorplan check in CI, global-route overflow in the runs table
   * - R10
     - The segment field had no rule for its range. A field of 0 with a
       "last = N - 1" compare runs 32 segments and loses the next slot.
     - minor
     - The field holds segments minus one, and 0 is taken as 1 (two
       segments).
     - ``+test=segments``
   * - R11
     - With ``scan_en`` held at 1 by case analysis in shift mode, its tree
       to every scan enable is untimed.
     - minor
     - Shift mode holds only ``test_mode``. ``scan_en`` is timed as an input
       at 40% of the period.
     - sign-off timing in mode shift
   * - R12
     - A dominant preamble saturates the neighbouring delays and bins at
       2,047 per update. With strictly greater peaks and even delays swept
       first, a true delay of 41 is reported as 40.
     - minor
     - The tie rule (the first cell in sweep order wins) is stated and the
       model follows it. Since C1 it applies only to input beyond the front
       end's set level.
     - ``+test=saturation``
   * - S1
     - The plan's third boundary register and the two priming reads of the
       odd phase cost a register and port cycles for nothing, because with
       lane-0 anchoring each phase starts with an aligned delay that reads its
       own first word.
     - minor
     - Two boundary registers, and the read schedule without priming reads.
     - ``+test=beat_positions``
   * - S2
     - The plan compared the final sum with the signature's peak in the same
       cycle as the addition, which puts a 16-bit compare into the
       read-modify-write loop that sets the clock.
     - serious
     - The compare uses the registered sum in the following cycle. A
       signature's peak changes at most once in 8 cycles, so no update is
       missed.
     - ``+test=saturation``, ``+test=workload``, placed slow-corner timing
       record in ``runs/``
   * - S3
     - The plan left the core reset out of the ring side. A core reset alone
       after an odd number of updates clears the acknowledge toggle, and the
       ring loads a status frame while ``ring_update`` is high, so the host
       takes a lost update for an applied one.
     - serious
     - The core reset is synchronized into ``clk_ring`` and masks the ring's
       acknowledge detector in the same way. The ring registers the change
       once before it acts, so the reset masks it even when the two cross one
       edge apart.
     - ``+test=core_reset``
   * - S4
     - The plan did not say what happens when ``ring_update`` falls before
       the status returns. The acknowledge then arrives while the host
       shifts, and a status load at that edge would overwrite part of the
       next frame.
     - minor
     - The status load is skipped, and the shift register keeps the frame
       that was shifted in. The host must hold ``ring_update`` high for 7
       edges, since the round trip takes 4 or 5.
     - ``+test=ring_reset``
   * - S5
     - The check field is the last byte shifted, so it cannot catch a frame
       whose first bits were lost. When a ring reset ends while the host is
       shifting, the bits that arrive land in their right places and the
       lower ones stay clear. When frame bit 18 is the first to shift after
       the reset, code number 0x666 loads as 0x640, with K and the segment
       field 0, and the check passes. A frame sent from the first edge after
       the pin rises loads K with bits 1:0 clear.
     - serious
     - The check field moved to bits 7:0, the first byte shifted, with the
       configuration in bits 33:8. A ring reset clears the shift register, so
       a frame that lost its first bits has bit 0 clear and is refused.
     - ``+test=ring_reset``
   * - C1
     - The plan's energy scale let noise read tens of LSBs, so a preamble at
       0 dB chip SNR saturated its true cell at 2,047. At delay 20 and
       +7.5 kHz the 0 Hz bin holds half the energy and saturates too, and
       bin 0 wins the tie. At delay 21 the neighbour at delay 20 saturates
       and is swept first. Both report a cell that is not the peak's own.
     - serious
     - 10 bits are dropped instead of 7, so the strongest preamble at the
       front end's set level (2 LSB rms on each component) reads 1,024 and
       every cell keeps its own value. Noise reads 3.5 LSB a value. The tie
       rule now applies only to input beyond the set level.
     - ``+test=set_level`` (the case generator's plan check reported bin 0
       for both preambles at the old scale), ``+test=saturation``
   * - C2
     - A ring reset alone clears the update toggle and crosses into
       ``clk_core`` through its own synchronizer, which can resolve one
       edge after the toggle's. The core would then load the cleared shadow
       and stop searching. Zero-delay simulation aligns the two and hides
       it.
     - serious
     - Already handled by the fix of R2 and S3: the synchronized ring
       reset, not the pin, crosses, and the toggle's change is registered
       once more before it is acted on, so the reset masks it.
     - ``+test=ring_reset`` with ring reset pulses across one and two ring
       edges during a search, and the crossing unit test
       (``make crossing-test``), which skews the toggle and the reset by one
       edge each way
   * - C3
     - With the check field shifted in last, a frame whose first bits were
       lost to a ring reset lands with the remaining bits in their right
       places and zeros below, so code 8,191 loads as 2,047 with a good
       check field.
     - serious
     - Already handled by the fix of S5: the check field is the first byte
       shifted in and its first bit is 1, so any lost leading bit leaves
       bit 0 clear and the frame is refused and counted.
     - ``+test=ring_reset`` with code 8,191 and 1, 2 and 10 bits lost, and
       a frame shifted one place too far
   * - C4
     - A core reset between an update and its acknowledge swallows the
       request, so no status returns. The frame left in the shift register
       has the check field's low nibble 0x5 in bits 3:0, which is the status
       marker, so the host reads its own frame as a status.
     - serious
     - The update clears bits 3:0, so a frame without a returned status
       reads marker 0. The ring keeps the request pending until its
       acknowledge, and issues it again when it has seen a core reset
       meanwhile. The core reset reaches the ring as a ready flag held low
       for 8 cycles after the reset, so a one-cycle reset is seen. The
       testbench then showed that a core reset just after the acknowledge
       cleared the snapshot while the ring loaded it, so the held data of
       both crossings (snapshot and shadow) has no reset.
     - ``+test=core_reset`` with an update inside a core reset, core resets
       one and two ring edges after the update edge, one-edge reset pulses
       0 to 18 core edges after it, and ``ring_update`` lowered before the
       status, and the crossing unit test

Release 1.2 review
------------------

The plan of release 1.2 (signature exclusions as an ECO on the release 1.1
layout, Specification section Release 1.2: the change and its ECO, at commit
d12d5e6) was read against the requirements, the Specification and the
Interface document before the RTL patch was written, and the faults below
were shown with failing cases. The review read the release 1.1 RTL of the
ring, control, sequencer, detector and report queue, the constraints, the
sign-off configuration and the routed release 1.1 layout (its DEF and scan
chain report), and quoted timing from the release 1.1 sign-off reports. It
ran no timing analysis, simulation or ECO. It found no fault in an update on
a strobe's edge, a core reset in mid-search and the first update after it,
the request issued again after a core reset, a ring reset while a frame is
applied, queue order and drop counting, the constraints' coverage of the new
crossing paths, the slew of the new long nets, or the power rules.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - X1
     - A frame that changes only the exclusions is refused after a ring
       reset in mid-shift. The status still has marker 0x5 and bits 29:4
       equal to the frame's bits 33:8, so the planned confirmation passes
       while the old exclusions stay in force. The bad-frame count can read
       the same value again after the ring reset, and saturates at 15.
     - serious
     - The status cannot show the exclusions. A change is confirmed by two
       frames with the new exclusions, the enable bit at 0 and then at 1,
       each status showing its enable bit (Specification, Register ring
       and crossings; Interface, Register ring).
     - Interface procedure; ``+test=ring_reset`` (a frame that changes
       only the exclusions cut by a ring reset, then the two frames with
       each first try cut)
   * - X2
     - With ``report_ready`` low, a report after an excluded one leaves one
       cycle earlier than in release 1.1, and a report that 1.1 drops at a
       full queue can be kept. The plan's Interface text said the other
       reports leave in the same cycles.
     - moderate
     - The Interface now says the reports enter the queue in the same
       cycles, and can leave earlier and be dropped less under
       back-pressure. The Specification was right.
     - ``+test=queue_full`` (reports held behind an excluded signature,
       and the drops at a full queue)
   * - X3
     - Both leaves under the search-settings clock gate already drive 8
       flops, the Liberty fanout limit, and the ``clk_ring`` leaves near the
       new shadow bits have one spare pin each, so joining each new flop to
       the nearest leaf breaks the limit.
     - serious
     - The ECO takes a leaf with room within 60 um of the nearest one, or
       adds a leaf buffer of the same cell under the same parent net. The
       run added two leaves under the search-settings gate, one under the
       configuration gate and two under a ``clk_ring`` trunk net.
     - sign-off electrical and clocks checks on the ECO layout;
       ``make eco-own-checks`` (clock trees at both corners)
   * - X4
     - The configuration muxes' select nets, the detector's ``step`` nets,
       the tie cells of the no-reset flops and many reset and scan-enable
       nets are at fanout 8, and the plan had no buffering step, so reusing
       them breaks the limit.
     - serious
     - The ECO keeps every net within 8 loads: a new pin takes a net with
       room (keeping the last load of a start net for a buffer), an
       isolation buffer at the carrier, a branch buffer beside a full
       buffer, or a new tie cell. Far pins on nets with less than 3 ns of
       slack in the start's timing take an isolation buffer.
     - sign-off electrical check (max fanout, slew, capacitance) on the
       ECO layout
   * - X5
     - Inserting a new flop after its nearest chained flop can put it
       between a synchronizer's two stages, four pairs of which lie in chain
       5 beside the new configuration flops.
     - moderate
     - A new flop is inserted only after a flop whose output does not feed
       the next flop's data pin, and never after a chain's last flop, so no
       synchronizer pair is split and no chain end moves.
     - sign-off crossings check; ``make eco-own-checks`` (scan shift)
   * - X6
     - The plan wrote no new chain report, so the scan shift check would stop
       on 48 scan flops in no chain.
     - moderate
     - The ECO writes ``scan_chains.tsv`` beside its database. Chain 5 grows
       from 970 to 1,002 flops and chain 7 from 109 to 125.
     - ``make eco-own-checks`` (scan shift, 8 chains, 6,949 flops)
   * - X7
     - The reference model and the case generator were not in the change,
       so an exclusion case could have no generated expected file.
     - moderate
     - Both take the exclusions, and every committed case stays the same
       byte for byte with none.
     - ``make cases-check``, ``make model-test``
   * - X8
     - The plan promised the release 1.2 exception counts and the ECO's own
       targets but gave neither.
     - minor
     - Both are in the Specification (Timing exceptions; ECO targets). The
       counts equal the ones the review derived by arithmetic.
     - ``scripts/count_exceptions.tcl`` on the ECO layout
   * - X9
     - The crossing list ``u_ring.shadow_config*`` covers the new shadow
       bits only if the ECO keeps their synthesized names.
     - minor
     - New registers take their names from the patched synthesis, and the
       Specification says so.
     - sign-off crossings check on the ECO layout
   * - X10
     - A host written for release 1.1 that pads bits 63:34 with 1s now
       excludes every signature.
     - minor
     - The Interface, the integration notes and the README say bits 63:34
       must be 0.
     - documents only
   * - X11
     - "Cycle for cycle at the ports" is false in scan shift, because two
       chains grow.
     - minor
     - The Specification says functional mode, and the integration notes
       give the new chain lengths.
     - documents; ``make eco-own-checks`` (scan shift)
   * - X12
     - The plan had no step that measures or repairs hold and skew on the
       changed clock leaves. The new hop ``cfg_exclusions`` to
       ``exclusions`` has a release 1.1 twin with 0.181 ns of fast hold.
     - minor
     - The ECO times every path through its new cells on the extracted
       routed wires and prints setup and hold. Sign-off times both modes at
       every corner. No hold repair was needed (ECO layout: fast hold
       +0.110 ns).
     - sign-off slack check on the ECO layout

Release 2.0 review
------------------

The plan of release 2.0 (the main line at C = 8 with release 1.2's function,
in release 1.2's outline, pins and floorplan, Specification section Sizing
parameter) was read against the requirements, the Specification and the
Interface document at commit d1ff766, together with the RTL, the testbench,
the model and case generator, the sign-off configuration and its locked
limits. The first C = 8 synthesis and placement (``make ci-flow`` on the RTL
of commit 3327c56, 2026-12-21) was read from its reports and from the run
record of the first release 2.0 placement (commit 210e40b).

All runs were made on 2026-12-21. At C = 8 on commit d1ff766 the review ran
``make bench``, ``make power-check``, ``make coverage``, ``make
reset-xcheck``, ``make crossing-test``, ``make cases-check`` and ``make
model-test``, and on the C = 8 placement ``make scan-shift`` and ``make
reset-xcheck-netlist``. Copies of the testbench, kept in the build folder,
carried the test fixes of rows W1 and W2, probes on the buffer port and the
back end, or beats sent 18 to 48 cycles apart. The copy with the fixes also
ran at C = 4, on a copy of the RTL with the top's default at 4 and on cases
generated at 4. OpenROAD timed the east port on the placed DEFs of both
widths, with ideal clocks and placement parasitics.

No RTL or model fault was found at C = 8. These were worked through and found
sound:

* Buffer port. The longest run of reads is 95 cycles, as planned. At the
  specified beat rate a finished word waited at most 78 cycles in phase 0 and
  92 in phase 1, and no finished word met its phase's queue entry still
  waiting. The strobe's re-anchoring, a core reset in mid-sweep and a strobe
  on the first edge after a reset behave as specified (``+test=core_reset``,
  ``+test=beat_positions``, ``+test=segments`` with the late strobe).
* Store. Delays reach the back end exactly 32 cycles apart, the back end has
  drained at least 2 cycles before each new delay, and the store's
  assertions held in every run.
* Hadamard, bins and detector. With the fix of row W1, every report of the
  12 runs equals the model's, with preambles in all three bins, at odd delays and beyond the
  set level. A search ends 4,178 cycles after its last sweep starts, about
  870 beats after its last segment's first sample, where the model's busy
  window ends at 877.
* Clock gates. With the count of row W2 corrected, every idle and schedule
  rule held in all 12 runs on the RTL, the synthesized netlist and the placed
  netlist (54 searches judged in each).
* Report latency. At most 6,433 cycles (``+test=latency``), against 36,864.
* Resets and scan. Reset from unknown values left no control output unknown
  on the RTL, the synthesized netlist and the placed netlist (1,644 checks
  each), and all 8 chains of the placement shifted without a wrong bit.
* Size. The placement has 33,341 cells and a core utilization of 50.3% in
  the frozen outline (48.9% at the start), with the floorplan check passed
  and no setup path failing.
* East port. At placement, ``report_ready`` to the queue head keeps
  +0.74 ns and the output register to the east pins +1.58 ns, against
  +0.71 ns and +1.58 ns for release 1.1's RTL placed at C = 4.

Power at the workload was argued, not measured, because no routed C = 8
layout exists. Each segment makes the same SRAM accesses at both widths, as
the power check judged (4,000 buffer reads, 256 store reads and 256 store
writes for each SRAM and segment), and the correlators clock twice the
window and chip registers for half the time. Coverage and error injection
were not judged at C = 8, because the bench fails (row W1).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - ``make bench`` at C = 8 fails in ``+test=ring_reset``. Its second
       phase expects every report of search 0, though that search runs
       with signatures 6 and 7 excluded (``RING_EXCLUSIONS_OLD``). The C = 8
       case ``reset_recovery`` has a noise report of signature 6 in search 0
       (delay 107, bin 2, peak 65), which the design rightly leaves out, so
       the next 7 reports are compared one place off and 8 of 9 arrive. The
       cases at C = 4 had no such report, because the generator's noise
       draw follows the stream's length and so the width. ``make coverage``
       fails on the same run. The design is right.
     - serious
     - The testbench expects search 0's reports less
       ``RING_EXCLUSIONS_OLD``, as it does for search 1. A copy with this
       change passed all 12 runs at C = 8, and all 12 at C = 4 on cases
       generated at 4.
     - ``+test=ring_reset``, then ``make coverage`` and ``make mutants``
   * - W2
     - ``make power-check`` at C = 8 fails all 12 runs with "71 activity
       monitors, expected 75". Each correlator has 16 / C bank clock gates,
       so C = 8 has 63 gates, but the testbench's count is fixed at 67 gates
       and 8 SRAMs and the power check script looks for that line. Runs with
       several phases stop at their next error check, so the check judged 0
       of ``queue_full``'s 6 searches and 2 of ``strobe_rules``' 21. The
       Specification's Clock gates section (67 gates, 64 cycles a delay,
       banks of 72 flops loaded one cycle in four) and its endpoint counts
       in Timing exceptions describe C = 4 only.
     - serious
     - The testbench expects 59 + 2 x 16 / C gates and 8 SRAMs, with C from
       the case, and the power check script accepts the count that the
       testbench judges with. The Specification gives the gate figures for
       both widths. With both test changes on copies, all 12 runs passed on
       the C = 8 RTL, synthesized netlist and placed netlist.
     - ``make power-check``, ``make power-check-netlist``
   * - W3
     - The locked goal ``bench_segment_cycles`` allows 8,192 cycles, the
       sweep at C = 4. At C = 8 the requirements allow 4,096, so sign-off
       would pass a C = 8 design whose sweep took twice its time.
     - minor
     - The locked goal needs 4,096 for release 2.0, and the project does not
       edit the locked limits. Until then the testbench holds the sweep to
       exactly 32,768 / C cycles of the case's width. Closed: the
       specification's limits for release 2.0 set the goal to at most 4,096
       cycles, and they are copied in unchanged.
     - ``+test=workload`` (longest sweep in the status after the search),
       then sign-off's goal check
   * - W4
     - The Sample buffer section says beats later than every 18 cycles are
       handled and a finished pair waits at most 95 cycles, but no run sends
       a late beat. At exactly 18 cycles the trigger sample (637, 13 modulo
       16) fixes where finished words fall against the free slots, so the
       runs see waits of 78 and 92 cycles only. With beats 18 to 48 cycles
       apart (``latency`` case, three seeds), the reports stayed right and
       the sweep took 4,096 cycles, but a pair's first word waited up to 96
       cycles and its second up to 109. After the free slot of an r = 7
       delay the next comes 96 cycles later.
     - minor
     - No overflow is possible, because the next word of a phase comes at
       least 288 cycles later. The Specification gives the waits seen with
       late beats (96 cycles, and 109 or 110 for a pair's second word), and
       the testbench gets a stream with late beats.
     - ``+test=beat_positions``, second stream: the case's first six
       searches again with beats 18 to 48 cycles apart, judged by their
       reports, the longest sweep after each search and, under ``make
       power-check``, the buffer writes and SRAM reads
   * - W5
     - The plan sets release 2.0's power goal from the first C = 8
       synthesis and placement, which give no power figure. With no window
       in the sign-off configuration, ``power_mw`` is the workload run's
       energy over its whole length, and the C = 8 run is shorter, because
       its stream ends 400 beats after the last sweep at its own width
       (2,842 beats and 381 us, against 3,070 beats and 411 us at C = 4).
       The generator also draws other noise at each width.
       Equal energy therefore reads about 8% more power at C = 8, and a C = 8
       figure set beside release 1.2's 22.84 mW overstates the change.
     - minor
     - The power goal is set from the first routed C = 8 sign-off run, and
       the widths are compared by sign-off's ``workload_energy_nj`` beside
       ``power_mw``.
     - sign-off's power check on the release 2.0 layout, both figures in
       its run record
   * - W6
     - The Sizing parameter section says the two widths' cell counts differ
       by about 2%, so the rule that chose C = 4 (placed cells nearest the
       31,000 estimate) no longer separates them. The 2% come from the
       placements before the clock gates. The first release 2.0 placements
       give 33,341 placed cells at C = 8 and 32,219 at C = 4 (3.5% apart,
       27,706 and 26,858 synthesized), and the rule still picks C = 4.
     - minor
     - The section gives the present figures and rests the choice of C = 8
       on the requirements' planned width and the shorter report latency.
     - run record of the first release 2.0 placement

After the review, rows W1 and W2 were fixed in the testbench and the power
check (commits 8cc8a63, 84c1da1 and a68ce02), and the Specification took the
C = 8 figures of rows W2, W4 and W6 (commits ec00171 and later). The late-beat
stream of row W4 is commit 6a2459e. With these, ``make bench`` at C = 8 and
``make bench-cpc4`` at C = 4 pass 16 of 16, and ``make power-check`` passes 12
of 12 with 71 monitors (``runs/verification.rst``). Rows W3 and W5 stayed
open until release 2.0: the locked goal was not the project's to change, and
no C = 8 layout had been routed. Release 2.0's limits set the segment goal to
4,096 cycles (row W3), and its sign-off run measured the workload at
22.88 mW and 8,729 nJ against release 1.2's 22.84 mW and 9,390 nJ, 7.0% less
energy for the same segments (row W5, run record of release 2.0).

Release 2.2 review
------------------

The plan of release 2.2 (the status page in metal alone on release 2.1's
spares, Specification section Release 2.2: the status page as a metal-only
ECO, at commit 6dffa80) was read against the requirements, the
Specification and the Interface document before the RTL and testbench
patches were written, in a review kept apart from the writing of the change.
The review read the release 2.1 RTL of the ring and control units, the
constraints, the sign-off crossing list, and the routed release 2.1 layout
(DEF and netlist) with scripts of its own: spare inventory, the spare flops'
resets and chains, the hold gates' enables and their fan-outs, distances and
a trial assignment of the multiplexers. It ran no timing analysis,
simulation, route or sign-off, and its cases were worked from the RTL by
hand. It found sound: the core reset nets of the 13 ``clk_core`` spare flops
(all on the core reset tree), the ring reset net that the shadow bit leaves
(3 loads remain), and a constant 1 from a spare NAND2 as a reset like the
other shadow flops' tie.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - No status bit shows the page. After a core reset the counters are 0;
       a frame with exclusions 0 and bit 50 set is refused, page 0 stays,
       and status bits 49:34 read 0, equal to the frame's, so the planned
       one-frame check passes. The bad-frame count hides the refusal at 15.
     - serious
     - The confirmation also needs bits 63:60 equal to the previous
       status's, and a ring reset clears a count at 15 (Interface, Register
       ring). Echoing the page in another status bit was not done, because
       every status bit but 49:34 must stay as in release 2.1.
     - ``+test=ring_reset`` (refused frames with bit 50 set on page 0
       and on page 1, their bad-frame counts)
   * - P2
     - A core reset after the snapshot: the ring loads the page 1 status of
       the new exclusions, and the core is back at page 0 with none.
     - serious
     - The confirmation is bounded by the next core reset, which the status
       cannot show; the host writes the exclusions again after one
       (Specification and Interface).
     - ``+test=core_reset`` (page 1 in force, a core reset in mid-search,
       a refused frame after it reads page 0 with no exclusion)
   * - P3
     - An update on a starting strobe's cycle: page 1 shows the new
       exclusions while that search keeps the old ones for up to 16
       segments.
     - moderate
     - The confirmation covers searches whose strobe comes after the load;
       the Specification and Interface say so.
     - ``+test=queue_full`` (new exclusions with bit 50 on the next
       search's starting strobe, every report and its timing unchanged)
   * - P4
     - The ring-reset row did not say when the toggle fails to cross.
     - minor
     - The Interface names the window (a ring reset that clears on the
       first edge after the update edge) and says the core holds the whole
       old or the whole new configuration.
     - ``+test=ring_reset`` (ring resets 1 to 3 edges after an update with
       bit 50)
   * - P5
     - "A frame with bits 63:50 at 0 behaves as in release 2.1" is false
       after a page 1 frame: a refused frame then returns page 1.
     - minor
     - Qualified: while page 0 is in force. A host that wrote 1s into bit 50
       now gets page 1 (Interface, integration notes).
     - ``+test=ring_reset`` (a page 1 frame, then a refused frame with bits
       63:50 at 0)
   * - P6
     - Release 2.1's exclusion case writes bits 63:34 = 0x3fffffff, so bit
       50 is 1, and its status check and the segment figure read status
       bits 49:31 as page 0.
     - serious
     - The testbench patch models the page in force in every status check
       and refuses the segment figure on page 1.
     - ``+test=strobe_rules`` (the exclusion case on page 1) and every run
       of ``make eco-bench``
   * - P7
     - Two MUX2s a cluster: 18 are needed, from 9 or more clusters up to
       about 340 um away, and the plan had no mapping table.
     - moderate
     - The Specification gives the mapping, distances and fan-outs; the
       stage stops on a spare over 400 um from what it serves.
     - ``make eco-map``; the stage's reach stop, seen failing on a copy
       with a 50 um bound
   * - P8
     - The two select nets drive 8 pins each, the limit, over about 1 mm.
     - risk
     - Kept at two BUF4s; the longest routed select is 986 um.
     - sign-off electrical and slack checks on the ECO layout
   * - P9
     - "The existing load enable" is 14 copies, 8 of them at fan-out 8.
     - risk
     - The stage takes the copy at the hold gate of ``shadow_config[41]``
       and of ``cfg_enable`` (its polarity from the gate's load pair) and
       stops on a fan-out over 8; both go from 6 to 7.
     - the stage's fan-out check; sign-off equiv and electrical
   * - P10
     - New runs of 270 to 340 um end on small gate inputs, and no diode may
       be added.
     - risk
     - The route cures antennas with metal bridges alone, and the stage
       stops on any violation.
     - the stage (0 violations); sign-off antenna; strict antenna deck on
       the ECO GDS (0 markers)
   * - P11
     - The exception counts change (45 endpoints from ``clk_ring``, 6,999
       resets through the bypass).
     - minor
     - Release 2.2's counts are in the Specification.
     - ``scripts/count_exceptions.tcl`` on the ECO layout
   * - P12
     - The crossing list ``u_ring.shadow_config*`` does not name the spare
       flop that holds the new shadow bit.
     - moderate
     - The ECO's configuration names ``spare_24_sdfrbpq_1_clk_ring_12`` in
       the qualified crossing.
     - sign-off crossings check on the ECO layout
   * - P13
     - The RTL's new registers and the netlist's spares have other names.
     - risk
     - No register map was needed: sign-off's equivalence matched them.
       The testbench checks the page at the ports only.
     - sign-off equiv and rtl checks (7,091 of 7,091 registers)
   * - P14
     - Two spare flops now capture live data in scan, and the shadow bit's
       flop is no longer cleared by ``rst_ring_n`` in ``test_mode``.
     - minor
     - The Specification and integration notes say that release 2.1's scan
       patterns do not apply; chain lengths and order are unchanged.
     - ``make eco-own-checks`` (scan shift, 8 chains; reset from X)
   * - P15
     - The new paths' setup and hold were unmeasured.
     - risk
     - Timed on the ECO layout with sign-off's parasitics: setup through
       the change at least +5.285 ns (slow), hold at least +0.170 ns (fast).
     - sign-off slack check on the ECO layout

Release 2.3 review
------------------

The sweep start of release 2.3 (Specification, sections Sweeps and Sample
buffer) was checked against the read schedule of the sample buffer at both
widths, by working through the schedule and by simulation; no review apart
from the writing of the change was held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Up to release 2.2 a sweep started with sample 512 s + 637, before
       buffer word 32 s + 39 was finished (lane 7, samples 638 and 639). A
       pause of the stream just after sample 637 or 638 that lasted past
       the word's first read (sweep cycle 1,855 in phase 0 and 3,903 in
       phase 1 at C = 8; 3,710 and 7,806 at C = 4) let delays 114 to 127
       read that word before it was written, and their reports and the noise
       field were wrong.
     - serious
     - The sweep starts with sample 512 s + 639, which finishes the last
       word that it reads.
     - ``late_pause`` and ``late_pause_segments`` in ``+test=beat_positions``
       at C = 8 and C = 4; assertion ``sweep_reads_written``
   * - L2
     - Another word with the same cause: a word that a sweep reads and that
       finishes, or waits in the queue, after the sweep starts.
     - none found
     - With the new start every word that a sweep reads (32 s to 32 s + 39)
       is finished when it starts. Words that finish during a run of read
       slots are 32 s + 40 on, which the sweep does not read; a word that
       the sweep reads and is still queued at its start is written within
       96 cycles, and the earliest read of such a word comes in the sweep's
       cycle 1,855.
     - assertion ``sweep_reads_written`` in every run, the late-beat
       stream and the pause cases
   * - L3
     - Every sweep, busy window and report comes 2 beats (36 cycles) later.
     - minor
     - The model and testbench take sample 639; the segment time stays
       4,096 cycles and the report latency is 6,469 cycles at C = 8 (10,565
       at C = 4), against 36,864.
     - ``+test=latency``, ``+test=workload``
