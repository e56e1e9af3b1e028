Testbench, coverage and error injection on the frozen RTL
=========================================================

The ten runs of the top-level testbench were run on the frozen RTL (commit
e8a4ee9) with the testbench of commit 9f5664c, through sign-off's bench,
coverage and mutants checks, at 4 chips per cycle.

========================  =======================================================
Check                     Result
========================  =======================================================
bench                     10 of 10 runs end BENCH PASS, 5.2 s of simulation in all
figures                   segment_cycles 8,192, report_latency_cycles 10,529
coverage                  lines 100% (753 of 753), branches 99.6% (280 of 281)
mutants, all              27 of 30 caught, 2 proved equivalent (90%, bar 85%)
mutants, control logic    19 of 20 caught (95%, bar 70%)
gatesim                   all runs on the synthesized and the final netlist, from
                          three random starts and from all ones
========================  =======================================================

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

Not checked
-----------

- The extra saturation and weak-burst streams check properties, not the
  model's exact values: the model has no case for them yet.
- Error injection ran at 4 chips per cycle only.
