Testbench, coverage and error injection
=======================================

The eleven runs of the top-level testbench were run on the RTL of commit
77aba49 (the frozen RTL with the changes that the specification lists after
its freeze) with the testbench of commit ae6b1f1, through sign-off's bench,
coverage and mutants checks, at 4 chips per cycle, in CI's ``make ci`` on a
clean clone of commit a7db3e0.

========================  =======================================================
Check                     Result
========================  =======================================================
bench                     11 of 11 runs end BENCH PASS, 4.0 s of simulation in all
figures                   segment_cycles 8,192, report_latency_cycles 10,529
coverage                  lines 100% (774 of 774), branches 99.7% (292 of 293)
mutants, all              27 of 30 caught, 2 proved equivalent (90%, bar 85%)
mutants, control logic    19 of 20 caught (95%, bar 70%)
crossing unit test        passes (``make crossing-test``, 0.2 s)
gatesim                   22 of 22 items pass: every run on the synthesized and
                          the final netlist of commit 4d3f53b, with the
                          testbench of its whole sign-off run (commit 91a4a27)
                          and again with that of commit ae6b1f1 (``signoff
                          run --only gatesim`` on the same build)
========================  =======================================================

The frozen RTL (commit e8a4ee9, testbench of commit 9f5664c) had given 10 of
10 runs, lines 100% (753 of 753) and branches 99.6% (280 of 281), with the
same mutant figures.

The one branch that no run reaches is in ``bp_energy_store.sv`` (line 196 of
the frozen RTL). At 8 chips per cycle all ten runs also passed once, on cases
regenerated at that width in a scratch folder; those cases are not committed.

Better tests for survivors
--------------------------

Each survivor of an earlier draw got a sharper check at the ports:

=============================================  =================================================
Survivor                                       Check that now catches it
=============================================  =================================================
energy saturation stuck off                    saturation run sends its stream again with every
                                               odd chip negated, so a second energy lane
                                               saturates (peak 8,188 expected, 4,866 seen)
queue drop counted while full without a push   queue_full drains ten reports between the
                                               searches, so 5 drops are expected, not the
                                               counter's ceiling of 15
east reset bypass lost in test mode            queue_full pulls ``rst_core_n`` low between
                                               edges with ``test_mode`` high and expects
                                               ``report_valid`` low before the next edge
peak register stuck low                        noise run adds a weak burst whose cells hold at
                                               most 2
ring settle counter stuck                      ring_reset holds ``ring_update`` high through a
                                               ring reset and expects zeros shifted out
=============================================  =================================================

Survivors that no port-level test can reach
-------------------------------------------

- ``peak_value`` bit 3 inverted after its clear: the detector's gated clock
  always gives an even number of edges between a load and the next read, so
  the flips cancel. Only a search with ``test_mode`` high, which the interface
  allows for scan only, would show it.
- ``u_hadamard.row_sum`` never reset: the register is loaded on every edge of
  the update clock, which opens one cycle before the first update, so its reset
  value is never used.
- ``lane_total_valid`` stuck at 1 in the detector's busy term: it only keeps a
  clock gate open.
- A term of ``correlator_enable`` stuck at 1: a clock-gate enable that saves
  power only.

Earlier draws also left ``ram_address[7]`` of a sample buffer inverted (the
same bit of every read and write address, invisible at the ports) and the
load condition of ``sums_last_segment`` inverted (it differs only if a sweep
started a cycle before a delay's output, which needs beats closer than the
interface allows).

Faults found by the checks
--------------------------

- The ``strobe_rules`` case placed an ignored strobe 8 beats before the
  model's busy window ended but after the hardware's search had ended, so the
  hardware rightly started a search there. The model's busy window now ends
  240 beats after the last sweep starts at 8 chips per cycle (468 at 4), and
  the case's strobe stands well inside it.
- The RTL as the mutation reader took it failed the workload run while the
  back end was still being written. With the SRAM wrapper and the clock gate
  simulated as written (``[[mutants.keep]]``) and the committed back end,
  every run passes with no mutant on. The reader still warns about seven
  temporaries declared inside clocked blocks of the Hadamard and energy
  stages, which that pass shows to change no result.
- The four-state reset check on the routed netlist found the scan outputs
  unknown in functional mode. Each shows the last flop of a chain, and the
  chains end among the sample buffers' capture registers, which hold unwritten
  SRAM data until the first read. The check now leaves the scan outputs to the
  scan shift simulation, which passes on all eight chains.
- The scan shift target refused a netlist written from an older copy of the
  routed database, whose chain table no longer matched: 1 listed flop was not
  a scan flop. Writing the netlist again from the current database passed.

Cases from the second review of the plan
----------------------------------------

The testbench got a check for each case of rows C1 to C4 of the design
review, written from the specification:

=============================  ======================================================
Check                          What it catches
=============================  ======================================================
``set_level``                  the strongest preamble at the front end's set level,
                               at delay 20 in bin 1 and delay 21 in bin 2, reported
                               there with peaks of 6,039 and 6,095 (saturated would
                               be 16,376); at the old shift of 7 both came back
                               saturated in bin 0
``ring_reset``, ring pulses    ring reset across one and across two ring edges while a
                               search runs with the update toggle at 1: all reports
                               arrive and the configuration stays, enable at 1
``ring_reset``, cut frames     code-8191 frames that lose their first 1, 2 or 10 bits,
                               and a frame shifted one place too far, are refused
                               and counted
``core_reset``                 an update inside a core reset, core resets one and two
                               ring edges after the update edge, one-edge pulses 0
                               to 18 core edges after it, and ``ring_update``
                               lowered before the status (marker 0 read back)
crossing unit test             the toggle and the reset that cross beside it skewed
                               by one receiving edge, each way, in both directions
=============================  ======================================================

The ring as it was before commit 911ab4a fails 25 checks of ``core_reset``,
and a copy without the extra registered stage of the edge detectors fails 8.
The ring pulses in ``ring_reset`` do not catch the missing stage, because
zero-delay simulation lines the two synchronizers up. The crossing unit test
does: on a copy without ``update_changed`` and ``ack_changed`` it failed with
4 errors (``crossing: ERROR at 7333.1 ns: a status was loaded after a core
reset with skew 1``).

``core_reset`` first failed on commit 911ab4a in four checks (``status core
reset 2 ring edges after the update: configuration 0000000, expected
2bb2223``). The core had acknowledged, and a core reset then cleared the
status snapshot while the acknowledge crossed, so the ring loaded the cleared
snapshot. Commit 77aba49 took the reset off the held data of both crossings,
and every run passes since.

The noise and negated-saturation streams, which have no case file, are now
checked bit-exactly against reports that the testbench computes from the
specification's arithmetic. The saturation run first compares that
computation with the case file on the plain stream.

Core reset inside a round trip
------------------------------

The two loops of ``core_reset`` that reset the core inside an update's round
trip wrote the frame again right after the reset, so they passed whichever
configuration was in force afterwards. Testbench commit 91a4a27 checks which
of the two outcomes that the Interface document allows (section Where
requests meet) each trial gave. A trial now:

1. writes a configuration that differs from the trial frame in K, starts a
   search that no beat follows, so that it stays busy until the reset, and
   sends one more strobe, which is ignored and counted,
2. makes the update and the core reset as before, and reads the status that
   the round trip loaded while shifting in a frame with a wrong check field,
3. applies that refused frame, which leaves the configuration alone, and
   reads the configuration in force from the status that it returns.

=======================  =========================================  ===========================
Configuration in force   Status loaded by the round trip            Allowed when
=======================  =========================================  ===========================
defaults                 the frame, busy 1, 1 ignored strobe and    the core clears after its
                         the other counters from before the reset   fifth edge after the update
                                                                    edge or a later one
the trial frame          the frame, busy 0, every core counter 0    always
anything else                                                       never
=======================  =========================================  ===========================

The fifth core edge is the earliest on which the core can acknowledge (two
synchronizer stages, the registered change, the load and the snapshot), and
the core clears just after the second edge after ``rst_core_n`` falls. The
one-edge pulses now also fall 1 and 2 core edges after the update edge, so
three trials (clear after core edges 2, 3 and 4) must give the repeated
request.

On the RTL of commit 77aba49, through sign-off's bench with 4 jobs, all 11
runs end BENCH PASS with segment_cycles 8,192 and report_latency_cycles
10,529. Of the 11 trials, 4 left the defaults in force (the reset 2 ring
edges after the update, and the one-edge pulses 12, 15 and 18 core edges
after it) and 7 had the frame issued again, so both outcomes occur:

.. code-block:: text

   core_reset: one-edge core reset 15 core edges after the update: clear after core edge 17, defaults in force, so the status loaded must be the snapshot from before the reset
   status one-edge core reset 15 core edges after the update: 801000006de73345 (configuration 2de7334, busy 1, longest sweep 0, searches 0, ignored 1, dropped 0, bad frames 8)
   core_reset: 4 resets inside a round trip left the defaults in force, 7 the frame issued again

Which outcome a trial gives depends on where the ring edges fall against the
core edges, so a change to the stimulus ahead of a trial can move it. The
testbench of commit 91a4a27 gave 3 and 8, with the pulse 12 core edges after
the update issued again. The ring reset that now comes before the pulses
(below) moved it. ``core_reset`` now ends at 1,017 us of simulated time, after
969 us with the testbench of commit 91a4a27 and 892 us before it.

Three faulty copies of the RTL, kept outside the repository, were built with
the bench's own recorded command and run with ``+test=core_reset`` and the
testbench of commit 91a4a27:

=========================================  ==========  ============================
Fault                                      Old cases   New cases
=========================================  ==========  ============================
pending request cleared 3 ring edges late  BENCH PASS  6 errors
configuration cleared by the ring reset    11 errors   17 errors
lost request never issued again            not run     25 errors (the run's limit)
=========================================  ==========  ============================

The first fault keeps the request pending for 3 ring edges after the ring
acted on its acknowledge. A reset in that window loads the snapshot from
before the reset and then issues the request again as well, so the frame is
in force after a status that was taken before the reset. Only the new checks
see it:

.. code-block:: text

   core_reset: core reset 2 ring edges after the update: clear after core edge 14, frame in force, so the status loaded must be a snapshot from after the reset
   ERROR at 845313.100 ns: status core reset 2 ring edges after the update: busy 1, expected 0
   ERROR at 845313.100 ns: status core reset 2 ring edges after the update: 1 strobes ignored, expected 0
   core_reset: 0 resets inside a round trip left the defaults in force, 11 the frame issued again

The same two lines follow for the pulses 15 and 18 core edges after the
update. The second fault clears the core's configuration with the ring's
synchronized reset, so it survives a core reset. It adds the same kind of
line for three trials to the old cases' failures. The third fails the early
pulses on the outcome rule:

.. code-block:: text

   ERROR at 870033.100 ns: core_reset: one-edge core reset 0 core edges after the update: defaults in force after a reset that cleared the core after edge 2, before it could acknowledge

Core reset after the status returned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the ring has loaded the status of a round trip, no request is pending.
A core reset from then on must return the configuration to its defaults and
issue nothing again (Interface, section Resets and the first transfer).
Three trials after the one-edge pulses check this. Each holds a search busy
as above, makes the update, and requires the status by the fifth ring edge
after the update edge, the latest that the Interface document allows. The
core reset then comes at one of these points:

=====  ==============================  =========================================
Trial  Core reset                      ``ring_update``
=====  ==============================  =========================================
1      200 ns, 1 ring edge after the   high
       load
2      one core edge, 3 ring edges     high
       after the load
3      200 ns, 2 ring edges after      low, the status is being shifted out
       ``ring_update`` fell
=====  ==============================  =========================================

A request issued again would leave the ring about 0.3 us after the reset ends
and return its status at most 5 ring edges later, 13 ring edges in all. In
trials 1 and 2 the testbench holds ``ring_update`` high for 26 ring edges
after the reset, twice that bound, and then reads the frame. It must still be
the snapshot from before the reset (busy 1, 1 strobe ignored), because a
repeated request would have loaded one from after it (busy 0, none ignored).
In trial 3 the read-out goes on for 57 ring edges after the reset ends, and
the frame read must also be the earlier snapshot. Every trial then reads the
configuration in force with a refused frame and expects the defaults:

.. code-block:: text

   status 200 ns core reset 1 ring edges after the status, ring_update high: 1010000075b15365 (configuration 35b1536, busy 1, longest sweep 0, searches 0, ignored 1, dropped 0, bad frames 1)
   status 200 ns core reset 1 ring edges after the status, ring_update high, read with a refused frame: 2000000000000405 (configuration 0000040, busy 0, longest sweep 0, searches 0, ignored 0, dropped 0, bad frames 2)
   core_reset: 3 resets after the status returned left the defaults in force

The status was loaded on the fourth ring edge after the update in trial 1 and
on the fifth in trials 2 and 3.

Bad-frame count
~~~~~~~~~~~~~~~

Every probe is a refused frame, so with the testbench of commit 91a4a27 the
bad-frame count (status bits 63:60) reached its ceiling of 15 at the last
check of ``core_reset``, and a stray refusal there could not show. A ring
reset clears the count and leaves the core's configuration (Specification,
section Resets). ``core_reset`` now resets the ring, across two ring edges,
at two points where no request is pending and no search runs: after the 1 us
reset and after the one-edge pulses. After each it sends a refused frame and
expects the configuration from before the ring reset and a count of 1. Every
later refused frame is checked against the count as before.

==============================  ===============  ===========
Bad-frame count in core_reset   Commit 91a4a27   Now
==============================  ===============  ===========
highest                         15               10
at the last check               15               5
ring resets that clear it       0                2
==============================  ===============  ===========

Faulty copies for the new checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four more faulty copies of ``rtl/``, kept outside the repository, each with
one fault in the ring, were built with the bench's recorded build command and
run with ``+test=core_reset``. The run stops at 25 errors.

========================================  ===============  ===========================
Fault                                     Commit 91a4a27   Now
========================================  ===============  ===========================
a core reset marks a request lost when    7 errors         16 errors
none is pending
the bad-frame count has no ring reset     BENCH PASS       25 errors (the run's limit)
one more registered stage on the          BENCH PASS       1 error
acknowledge change
``ring_so`` held low while the core is    2 errors         4 errors
away
========================================  ===============  ===========================

The first fault issues the last request again after every core reset.
Trials 1 to 3 fail with 7 of its errors:

.. code-block:: text

   ERROR at 981673.100 ns: status 200 ns core reset 1 ring edges after the status, ring_update high: busy 0, expected 1
   ERROR at 984593.100 ns: status 200 ns core reset 1 ring edges after the status, ring_update high, read with a refused frame: configuration 35b1536, expected 0000040
   ERROR at 1008393.100 ns: status 200 ns core reset 2 ring edges after ring_update fell, read with a refused frame: configuration 292aa3b, expected 0000040

The second fault keeps counting across ring resets. It fails first at the new
check after the first ring reset (``status after a ring reset and a refused
frame: 6 bad frames, expected 1``). The ``ring_reset`` run also catches it,
with 11 errors, but the old ``core_reset`` did not.

The third fault makes the round trip 5 or 6 ring edges instead of 4 or 5.
All 11 runs of the testbench of commit 91a4a27 pass on it, because every
update there waits longer for its status. The status deadline of the new
trials catches it in trial 2 (``no status by ring edge 5 after the
update``).

The fourth fault reads zeros from the ring while the core is away. The
read-out of trial 3 fails (``configuration 292aa00, expected 292aa3b``), and
so do the two ring read-backs that the old checks already compared and the
status of the pulse 18 core edges after the update, whose timing the ring
resets moved (``marker 4, expected 5``).

Still not checked
~~~~~~~~~~~~~~~~~

- In trials 1 and 2, a request issued again more than 26 ring edges after
  the reset would show only in the configuration that the probe reads, and
  one issued after the probe's update would not show at all.
- In trial 3 only the configuration can show a repeated request, because a
  status that returns with ``ring_update`` low is not loaded.
- Each trial after the status returned places the ring and core edges one
  way only, and all of them ran at 4 chips per cycle.

Not checked
-----------

- The noise bursts and the negated saturation stream are checked against the
  testbench's own computation, not against a case from the model.
- Error injection ran at 4 chips per cycle only.

Release 1.1: clock gates
------------------------

The clock gates of release 1.1 (specification, Clock gates) keep every port
cycle for cycle, and the locked testbench passes on them unchanged. They also
changed the text of the correlator, the sequencer and the energy store, and
the draw of 30 mutants, which follows each expression's text, moved there.
On the testbench as it was, the draw caught 24 of 30 (80%, bar 85%). These
are the survivors of the new draw:

==========================================================  =================================================
Survivor                                                    Reason
==========================================================  =================================================
``u_sequencer.waiting`` inverted                            starts a sweep before any strobe once the stream
                                                            passes sample 637 after a reset, which no run did
``u_correlator1.last_boundary`` never reset                 the register is loaded before every use
``u_store.sram_enable[2]`` stuck at 1                       adds idle reads of an address that no output uses
``peak_value`` bit 3 inverted after its clear               as in release 1.0 (above)
``u_hadamard.row_sum`` never reset                          as in release 1.0
``lane_total_valid`` stuck at 1 in the detector's busy      as in release 1.0
==========================================================  =================================================

The first has a better test: a twelfth run of the testbench,
``+test=segments +cases=tests/cases/late_strobe``, sends the
``segments_zero`` search with its strobe at beat 700, after the first
segment's start sample, from cases that the model generates
(``tests/cases/README.rst``). It passes on the design and catches the mutant
(``signoff run --only bench,mutants``, 2026-12-20: 16 of 16 bench items, 25
of 30 mutants). The other five change no port in functional operation, so
the check stays at 25 of 30 (83%). The control-logic draw catches 19 of 20
(95%, bar 70%), its survivor a clock-gate enable term of
``correlator_enable`` held at 1. Two of the five, and the control survivor,
change only what the block draws, which the next section tests.

Release 1.1: tests of the power function
----------------------------------------

Two survivors of the draw, ``u_store.sram_enable[2]`` stuck at 1 and
``lane_total_valid`` stuck at 1 in the detector's busy term, and the control
survivor, a term of ``correlator_enable`` stuck at 1, leave an SRAM enabled or
a clock gate open while the block has nothing to do. No run checked that
function. The specification now states it (Idle and search activity): while
no search runs, no store SRAM is enabled, a sample buffer SRAM only takes
writes of finished words, and only the sample buffers' and the control's
gates pass edges; during a search each SRAM is enabled in the scheduled
number of cycles.

The testbench judges that rule where an activity monitor is bound to every
clock gate cell and SRAM macro (``tests/power/monitors.sv``). Each monitor
counts its gate's pulses or its SRAM's reads and writes, and reports an
access or a pulse that falls outside every search while ``test_mode`` is low.
The testbench follows each search's window from the strobe that starts it to
the end of the busy window that it already checks reports against, checks the
store and sample buffer SRAM accesses of each search against the schedule
when the window closes, checks at the end of each run that each sample buffer
SRAM took exactly one write for each finished word, and fails a run that ends
inside a window or finds other than 75 monitors. The two reset runs are
judged only until their stream starts.

Sign-off's bench may not reach inside the design, and its design check
refuses the ``bind`` (``fail bench/inside: 2 places where the bench reaches
inside the design``, ``signoff run --only design,bench``, 2026-12-20). The
sign-off bench is therefore built without monitors and prints ``power: no
activity monitors in this build, so the idle and schedule rules are not
judged``. The power check runs all twelve runs in the team's simulator with
the monitors bound: ``make power-check`` on the RTL, and ``make
power-check-netlist`` on the synthesized and the routed netlists, from
unknown values with the kit's cell and SRAM models. On the netlists of the
candidate's sign-off run (commit 2b99f42) every run passed, in 20 s on the
RTL, 32 s on the synthesized netlist and 43 s on the routed one, and judged
30 searches in the ten runs that are not reset runs (16 of them in
``beat_positions``).

Each check was seen to fail on a bad input. The mutants were run from
sign-off's mutated netlist of the candidate's run, selected with
``+signoff_mutant=N`` (with no mutant selected every run passed), and the
other inputs were copies of the RTL or the testbench with one line changed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Report (workload run unless named)
   * - no store SRAM access while idle, and the store schedule
     - mutant 30, ``sram_enable[2]`` stuck at 1
     - ``SRAM bearing_prach_tb.dut.u_back_end.u_store.u_ram2.u_macro.u_power_monitor
       is enabled for a read while no search runs``, ``power: search at beat
       40 read store SRAM 2 46514 times and wrote it 1024 times, expected 768
       and 1024``
   * - no gate pulse while idle
     - mutant 22, ``lane_total_valid`` stuck at 1 in ``busy``
     - ``clock gate bearing_prach_tb.dut.u_back_end.u_detector_gate.u_gate.u_power_monitor
       passed an edge while no search runs``
   * - no gate pulse while idle
     - control mutant 97, a term of ``correlator_enable`` stuck at 1
     - ``clock gate bearing_prach_tb.dut.u_correlator0.u_clock_gate.u_gate.u_power_monitor
       passed an edge while no search runs``
   * - no sample buffer read while idle, and the buffer read schedule
     - the sequencer's ``ram_enable`` also set whenever no sweep runs
     - ``SRAM bearing_prach_tb.dut.u_buffer0.u_ram.u_macro.u_power_monitor is
       enabled for a read while no search runs``, ``power: search at beat 40
       read sample buffer SRAM 0 30672 times, expected 16000``
   * - one buffer write for each finished word
     - the sequencer also writes on every beat outside a read slot
     - ``power: sample buffer SRAM 0 took 3452 writes since the reset, 382
       words were finished``
   * - every gate and SRAM monitored
     - the synthesized netlist of release 1.0, with 5 gates
     - ``power: 13 activity monitors, expected 75 (67 clock gates and 8
       SRAMs)``
   * - no run ends inside a search
     - the noise run stopped when its second stream ends
     - ``power: the run ends inside the search at beat 0, whose accesses are
       not judged`` (noise run)

The power check catches all three power-only survivors on the RTL in every
run. Sign-off's error injection still counts 25 of 30, because its bench is
the one without monitors. These were the attempts on the bar of 26:

#. A run with a late strobe (previous section) catches ``u_sequencer.waiting``
   inverted. It is part of the sign-off bench and counts.
#. The power rules above catch the three power-only survivors, but only with
   monitors that sign-off's bench rules refuse, so they do not count there.
   Moving the monitors into a model of the SRAM and the clock gate cell would
   bring the same observation into the bench by another route, so it was not
   done.
#. Sign-off sets a mutant aside by proof when all it changes is an SRAM's
   pins while idle or a gate enable whose extra loads nothing uses. Its
   proofs of the three stop at 20 s of CPU (``prlimit --cpu=20`` in each
   proof's command) and leave them undecided. With ``patience = 4`` in a
   scratch copy of the configuration, the mutant run (196 s, 2026-12-20)
   still gave every proof ``--cpu=20`` and ended at 25 of 30.

The row in ``tb/pending`` therefore gives a reason of the sign-off command.
The survivors that remain, with their reasons:

==========================================================  =================================================
Survivor                                                    Reason
==========================================================  =================================================
``u_store.sram_enable[2]`` stuck at 1                       power only; caught by the power check
``lane_total_valid`` stuck at 1 in the detector's busy      power only; caught by the power check
``correlator_enable`` term stuck at 1 (control draw)        power only; caught by the power check
``u_correlator1.last_boundary`` never reset                 loaded before every use
``u_hadamard.row_sum`` never reset                          loaded before every use
``peak_value`` bit 3 inverted after its clear               shows only with ``test_mode`` high
==========================================================  =================================================

Not judged by the power check: the activity of the registers that are not
behind a gate, the gates' pulse counts during a search (only SRAM accesses
are counted there), the runs with ``test_mode`` high, the reset runs after
their stream starts, and the netlists from any start but unknown values (the
check runs one start a netlist, where sign-off's gate-level runs take three
random starts and all ones without monitors).


Release 1.2: tests of the signature exclusions
----------------------------------------------

Release 1.2 adds the signature exclusions (specification, Signature
exclusions) as a patch of the RTL, and its tests as a patch of the
testbench, both applied by ``make eco-sources`` to a copy under
``build/eco/src``. The bench keeps its twelve runs. Five of them end with
added phases after their own checks, which stay as they were:

.. list-table::
   :header-rows: 1

   * - Run
     - Added phase
     - What it checks
   * - ``strobe_rules``
     - the ``exclusions`` case, 19 searches with three preambles each, from
       the model (Test cases document)
     - each signature excluded alone with its preamble present, all 16
       excluded, none, and frame bits 63:50 set in ten frames. The frame of
       each search is written while the search before it runs, so every
       search must keep the exclusions that its strobe sampled. Every report
       must equal the model's, and must be first valid a fixed number of
       edges after its strobe plus one edge for each signature before its
       own, the number taken from the run's first report, which comes from
       a search with nothing excluded. The status after each update must
       count the searches before it, the one with all 16 excluded included
   * - ``queue_full``
     - the ``queue_full`` stream again with signatures 3, 12 and 14
       excluded, three reports let out between the searches, and a frame
       that excludes all 16 reaching the core in the cycle in which it acts
       on the second search's strobe
     - the second search keeps the three exclusions from before that
       update. The first search drops nothing, and the second meets a full
       queue from signature 8 on, so 6 reports are dropped and the excluded
       12 and 14 count nothing. The 20 reports kept leave in order
   * - ``core_reset``
     - the ``reset_recovery`` stream again with signatures 6, 7, 8, 12, 13
       and 15 excluded, and a core reset alone in search 0 with an update
       of a frame excluding signature 10 made inside it
     - no report of search 0, the configuration of the reissued frame in
       force after the reset, search 1 reported without signature 10 but
       with 6, 7, 12 and 15, and search 2, whose frame (nothing excluded) is the
       first update made after the reset, reported in full
   * - ``queue_full``
     - the ``queue_full`` stream a third time, nothing excluded in search 0
       and signature 5 in search 1, with ``report_ready`` held low until 4
       beats after each search's busy window
     - once ``report_ready`` rises, the output shows the search's first
       report, and report i of the search leaves on the i-th edge after the
       first edge with ``report_ready`` high. Signature 6 therefore leaves 5
       edges after that edge in search 1 and 6 in search 0, and the bench
       checks that it leaves exactly one edge earlier
   * - ``ring_reset``
     - the ``reset_recovery`` stream again with signatures 6 and 7 excluded.
       During search 0 a frame that excludes 6, 12 and 13 instead, and
       changes nothing else, loses its first two bits to a ring reset. During
       search 1 the exclusions are changed to 6, 12 and 13 with the
       Interface's two-frame procedure, the first try of each step cut the
       same way
     - the cut frame returns a status with marker 0x5 whose bits 29:4 equal
       the frame's bits 33:8, and search 1 is reported with the old
       exclusions. Each step of the procedure must see its cut try refused
       (the enable bit where it was) and its repeat taken, and search 2 is
       reported with the new exclusions
   * - ``saturation``
     - a search on an all-zero stream (slot 9, K 0x40) right after the
       negated stream's search, with no reset between
     - the bench's own search arithmetic gives a total of 0 and no report,
       no report arrives in the 500 beats after the stream, and the status
       counts 3 searches

The expected reports of the added ``queue_full``, ``core_reset`` and
``ring_reset`` phases are those of their case files less the excluded
signatures.

Both benches passed on commit 8302eda, which holds the final RTL patch of
commit 65e8ce8 (with the detector's exclusion term as a net of its own) and
the testbench patch with the added ``queue_full``, ``ring_reset`` and
``saturation`` phases (run on 2026-12-20 with ``JOBS=4``). The times are the
simulator's wall times in the runs' logs under ``build/signoff``:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Simulation time of the 12 runs
   * - ``make eco-bench``
     - lock 1 of 1, design 14 of 14, bench 16 of 16 items, every run BENCH
       PASS
     - 10.3 s (``strobe_rules`` 2.5 s, ``beat_positions`` 1.9 s,
       ``core_reset`` 1.0 s, ``ring_reset`` 0.9 s, ``queue_full`` 0.8 s,
       ``saturation`` 0.7 s)
   * - ``make bench`` (release 1.1 RTL and testbench)
     - lock 2 of 2, design 14 of 14, bench 16 of 16 items
     - 6.7 s

On commit 65e8ce8, before the added phases of commit 8302eda, the same
commands gave 9.3 s and 5.7 s.

``make cases-check`` and ``make model-test`` (23 tests) passed on commit
65e8ce8, and every case file other than the three of ``exclusions`` is
unchanged.

Faulty copies
~~~~~~~~~~~~~

Seven copies of the patched RTL of commit 65e8ce8 under ``build/``, each with
one fault, were built with the sign-off bench's recorded build command and
run with all 12 runs of the patched testbench (2026-12-20). A run stops at 25
errors.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail (errors)
     - First error
   * - the detector ignores the exclusions
     - ``strobe_rules`` (25), ``queue_full`` (19), ``core_reset`` (11)
     - ``report 5 of 58 (search 1) is 105400de0012: slot 1 signature 0 bin
       1 delay 40 peak 444 noise 18``
   * - the detector reads the exclusions in force, not the search's own
     - ``strobe_rules`` (25), ``core_reset`` (11), ``queue_full`` (2)
     - ``report 1 of 58 (search 0) is 034700248012: slot 0 signature 3 bin
       1 delay 14 peak 73 noise 18``
   * - an excluded signature that meets a full queue is counted as dropped
     - ``queue_full`` (1)
     - ``status exclusions with the queue full: 8 reports dropped, expected
       6``
   * - an excluded signature's report slot is skipped when it follows
       another's
     - ``strobe_rules`` (23)
     - ``exclusions: report 8 (search 2, signature 6) is first valid 28948
       edges after its strobe, expected 28949``
   * - frame bits 63:50 are ORed into exclusions 13:0
     - ``strobe_rules`` (25)
     - ``report 5 of 58 (search 1) is 1e6580270012: slot 1 signature 14 bin
       1 delay 75 peak 78 noise 18``
   * - neither exclusion register is cleared by the core reset
     - none
     -
   * - the search's copy takes the exclusions one cycle after the strobe
     - ``queue_full`` (2)
     - ``status exclusions with the queue full: 0 reports dropped, expected
       6``

The first fault's ``queue_full`` phase also shows ``12 reports dropped,
expected 6``, and its ``core_reset`` phase reports signature 10 in search 1.
With the second fault, search 0 loses signature 0, which the frame written
during it excludes, and the second search of the ``queue_full`` phase takes
the frame that excludes all 16 (``0 reports dropped, expected 6``). The fourth fault leaves every report's value right
and moves only its cycle, so the report timing is its one check. The fifth
fails from search 1 on, the first with bits 63:50 set, and the run stops at
its limit in search 8, because every later report then meets the wrong
expected one.

The sixth fault is not caught, and no port-level test can catch it. A core
reset disables the searcher, and only a good frame enables it again, which
loads the exclusions in the same cycle, and a search copies them at its
strobe. Whatever a reset leaves in either register is therefore overwritten
before any search can use it. The ``core_reset`` phase checks what the reset
rules let you see: the search that the reset ends sends no report, and the
frame issued again after the reset brings its own exclusions.

The seventh fault lets the second search of the ``queue_full`` phase take
the frame that arrives with its strobe, so it reports nothing, drops
nothing, and only 13 of the 20 expected reports arrive. The patched RTL
passes the same run, so the update lands in the strobe's own cycle.

The testbench's checks on its own inputs were seen to fail as well, on the
patched RTL with the ``strobe_rules`` run. An ``exclusions.cfg`` without its
last frame word gives ``exclusions.cfg: frame word of search 18 is missing or
has bits above 29``, and one with a word too many gives ``exclusions.cfg:
more frame words than the 19 searches`` (each from a copy of the case folder
under ``build/``, run with ``+cases=``). A copy of the patched testbench that
writes each frame 620 beats after the strobe, not 300, gives 18 errors of the
form ``exclusions: the frame for search 1 came after search 0's first sweep
started``, and its reports still pass, because the report step comes later.

The checks of the phases added in commit 8302eda were seen to fail on
these copies under ``build/``, each built from that commit's patched sources
with one change and run with the simulator (2026-12-20). A run that has
already failed stops before its next phase, so where an earlier phase fails
first, a copy of the bench whose run holds only the added phase was used as
well.

.. list-table::
   :header-rows: 1

   * - Copy
     - Run (errors)
     - First error of the added phase
   * - RTL: the search end's clear leaves 8 in every peak value, not 0
     - ``saturation`` (17)
     - ``zero stream: report 1 after a search on zeros: slot 9 signature 0
       bin 0 delay 0 peak 8 noise 0``
   * - RTL: the exclusions of a refused frame are loaded (the ring copies
       bits 49:34 on every update, and the core loads them on every
       request)
     - ``ring_reset`` (2), ``core_reset`` (11)
     - ``report 2 of 9 (search 1) is b7598020800f: slot 11 signature 7 bin
       1 delay 51 peak 65 noise 15``
   * - testbench: the exclusions are changed with one frame, enable bit at
       1, and a status that shows the frame's bits 33:8 is taken as
       accepted
     - ``ring_reset`` (4)
     - ``report 8 of 9 (search 2) is cd7200218010: slot 12 signature 13 bin
       1 delay 100 peak 67 noise 16``
   * - RTL: the check field is not checked, with a bench whose
       ``ring_reset`` run holds only the added phase
     - ``ring_reset`` (8)
     - ``status after a cut frame that changes only the exclusions: 0 bad
       frames, expected 1``, then ``ring_reset exclusions: step 1 took a
       frame cut by a ring reset as written``
   * - RTL: an excluded signature is queued as an all-zero entry that the
       output register loads with ``report_valid`` low, with a bench whose
       ``queue_full`` run holds only the added phase
     - ``queue_full`` (11)
     - ``held reports: search 1's report 6 (signature 6) left at edge
       60579, expected 60578``, and at the end ``held reports: signature 6
       left 6 edges after report_ready rose with signature 5 excluded, 6
       with none, expected one edge earlier``

The last copy fails the full bench too, in the earlier ``queue_full`` phase
(``status exclusions with the queue full: 11 reports dropped, expected 6``),
and passes the ``noise``, ``ring_reset``, ``core_reset`` and
``strobe_rules`` runs (the others were not run on it), because with
``report_ready`` high the empty entry leaves the queue before the next report
arrives. Only the held phase sees the cycle it costs. The first copy fails
the ``noise`` run's own burst check as well (``noise: 16 reports arrived, 12
computed``).

Error injection
~~~~~~~~~~~~~~~

``make eco-mutants`` on commit 65e8ce8 (2026-12-20, 155 s at 8 jobs) caught
25 of 30, with 2 proved equivalent (83.3%, bar 85%), and 19 of 20 in control
logic (95%, bar 70%). The survivors are the five of release 1.1 and its
control survivor, with the same reasons (section Release 1.1: tests of the
power function). None lies in the logic that the change touches. The draw
took one mutant there, control mutant 102 (the load condition of
``u_control.cfg_exclusions`` inverted), and the ``queue_full`` run caught
it.

``make eco-mutants JOBS=4`` on commit 8302eda (2026-12-20, 268 s) gives the
same result, 25 of 30 with 2 proved equivalent (83.3%, bar 85%), so the
draw's check still fails. Survivor 4, bit 3 of a peak value inverted at the
output of the clear's multiplexer (``u_back_end.u_detector.peak_value``),
is not caught by the added zero-stream search. The mutant lies in signature
7's peak only, and it inverts the bit on every edge of the detector's gated
clock without a win, not at the clear alone. A copy of the patched RTL with
the same change, traced with the simulator in the ``noise`` and
``saturation`` runs, showed the clear writing 8 and the edge of the
search-done cycle, in which the gate is still open, turning it back to 0.
Every comparison of signature 7 and its report step then saw the true peak,
as the release 1.0 analysis above says, and both runs passed. The clear that
leaves 8 in every peak (first copy of the table above) is caught by the
zero-stream search.

Two other draws for a review (``signoff run signoff/bearing_prach_eco.toml
--only mutants -j 8 --seed 2``, then ``--seed 3``, on the RTL and testbench
patches of commit 8a542e2, same date) took one mutant each in the logic that the change
touches, both in control logic (``frame_good`` stuck at 0 in the shadow's
load, and the configuration's load condition stuck at 1), and both were
caught. Each draw caught 23 of 30. Their survivors lie in release 1.1's
code, which this change leaves as it was, and are not answered here:

- seed 2: a term of ``u_sequencer.last_boundary_load`` stuck at 1,
  ``u_correlator0.sum_i``, ``u_back_end.last_segment`` and
  ``u_store.final_group`` never reset, a store write gate's test pin stuck
  at 0, the store's ``read_due`` term stuck at 1, bit 7 of the queue's next
  head entry stuck at 0, and in control ``window_valid`` stuck at 1 and the
  sequencer's ``pending`` phase compare inverted,
- seed 3: ``u_sequencer.write_position``, ``u_correlator1.sum_i``,
  ``u_correlator1.sums`` never reset, a lane gate's clock inverted, the
  energy saturation test stuck at 0, ``strobes_ignored[2]`` stuck at 0 (no
  run ignores more than 3 strobes), a correlator gate's test pin stuck at 0,
  and in control ``lane_total_valid`` stuck at 1 in the detector's busy,
  ``u_back_end.last_segment`` never reset and ``window_valid`` stuck at 1.

Power check
~~~~~~~~~~~

The power check ran on the patched RTL and testbench of commit 65e8ce8
(2026-12-20), as the ECO's own checks run it, with ``POWER_TB_DIR`` and
``POWER_DESIGN_JSON`` naming the patched copy, ``XCHECK_RTL_FILES`` its RTL and
``POWER_JOBS=4``. All 12 runs passed and judged 51 searches, 21 of them in the
added phases (19 in ``strobe_rules``, 2 in ``queue_full``), in 39 s.

Not tested
~~~~~~~~~~

- Exclusions left by a core reset, for the reason above.
- The noise of the search with all 16 signatures excluded, which no port
  shows. The noise field of every other search is checked against the
  model's, which ignores the exclusions.
- Report cycles are judged in the ``exclusions`` phase with ``report_ready``
  high, and as transfer edges in the held ``queue_full`` phase with the
  queue holding at most 16 reports. At a full queue only the order and the
  drop count are judged.
- The two-frame procedure is judged with a refused try only, cut by a ring
  reset. A frame lost to ``ring_update`` falling early (marker 0x0) is not
  part of that phase.
- The zero-stream search uses one K (0x40). Bit 3 of signature 7's peak
  inverted after its clear (error-injection survivor 4) stays uncaught, see
  Error injection.
- The runs were made at 4 chips per cycle only.
