bearing-prach specification
===========================

bearing-prach searches one carrier's physical random access channel (PRACH)
for preambles. It takes the two antennas' samples from the receive front-end,
correlates them against the cell's preamble scrambling code at 128 half-chip
delays, separates the 16 signatures with a Hadamard transform, accumulates
energy over 2 to 16 segments of 256 chips, and reports each signature whose
peak stands above a programmable multiple of the mean cell energy. The block
is hardened flat on IHP SG13G2 as one level, ``bearing_prach``, which is also
the top module.

What you see at the ports and in the ring's registers, including the outcome
wherever two requests meet, is given in the Interface document. The review of
the plan and the faults found while writing this specification are in the
Design review document. The reference model in ``model/`` implements every
rule below bit for bit.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Drives
   * - ``clk_core``
     - 7.2338 ns (138.24 MHz, 36 cycles a chip, 18 a sample)
     - 40 ns
     - every datapath register and all eight SRAMs
   * - ``clk_ring``
     - 40 ns (25 MHz), asynchronous to ``clk_core``
     - 40 ns
     - the register ring

In mode ``func`` both clocks run at their full rates with ``scan_en`` and
``test_mode`` at 0. In mode ``shift`` both clocks run at 40 ns with
``test_mode`` at 1, and ``scan_en`` is timed as an input at 40% of the period
so that its tree to every scan enable is checked. Uncertainty is 217 ps for
setup and 50 ps for hold on both clocks in both modes, with 5% on-chip
variation on cells and nets. Setup is closed at the slow corner (1.08 V,
125 C) and hold at the slow and the fast corner.

Scan is full. Every flip-flop is a ``sg13g2_sdfrbpq_1`` after the floorplan,
stitched by location into eight chains: seven in ``clk_core`` and one in
``clk_ring``. No chain crosses a clock domain or ends on a synchronizer's
first stage. Clock gates (``sg13g2_slgcp_1``) take ``test_mode`` on their test
enable, so every gated clock runs during shift and capture. No register reads
its inverted output, so the scan flop without ``Q_N`` serves, which is 5.4 um2
smaller than ``sg13g2_sdfrbp_1``.

Timing exceptions
~~~~~~~~~~~~~~~~~

The constraints of the two modes hold 13 exceptions. They set the test pins
to constants, and they bound the paths between the clocks and from the reset
pins by a delay, with hold checks removed. No path is multicycle, and no clock
group or disabled arc is set. The table gives the endpoints that each
exception covers, counted as distinct register and clock-gate inputs, output
ports and SRAM pins. A path exception covers the endpoints of the paths that
it matches. A constant covers the endpoints that its pin reaches when it is
left free, because each of them loses those paths. The counts are those of
release 2.1's routed layout at C = 8 (below), whose 16 spare flops are scan
flops like the others.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Covers
     - Reason
     - Endpoints
   * - func
     - ``set_case_analysis 0`` on ``scan_en``
     - the scan enable (``SCE``) of every flop
     - scan shift is off in functional mode
     - 7,105
   * - func
     - ``set_case_analysis 0`` on ``test_mode``
     - the reset (``RESET_B``) of 7,000 flops through the bypass
       multiplexers, the test enables of the 63 clock gates, and the ring
       reset synchronizer into ``clk_core``
     - the reset synchronizers and clock gates run normally
     - 7,064
   * - func
     - ``set_max_delay`` of one ``clk_core`` period from ``clk_ring`` to
       ``clk_core``
     - the 42 configuration bits and the first stages of the update and ring
       reset synchronizers
     - the configuration words are held while the update toggle passes a
       two-stage synchronizer
     - 44
   * - func
     - ``set_false_path -hold`` from ``clk_ring`` to ``clk_core``
     - the same 44 inputs
     - hold is not checked between unrelated clocks
     - 44
   * - func
     - ``set_max_delay`` of one ``clk_core`` period from ``clk_core`` to
       ``clk_ring``
     - 56 bits of the ring's shift register and the first stages of the
       acknowledge and core ready synchronizers
     - the status snapshot is held until the acknowledge toggle passes a
       two-stage synchronizer
     - 58
   * - func
     - ``set_false_path -hold`` from ``clk_core`` to ``clk_ring``
     - the same 58 inputs
     - hold is not checked between unrelated clocks
     - 58
   * - func
     - ``set_max_delay`` of one ``clk_core`` period from ``rst_core_n`` and
       ``rst_ring_n``
     - the first stages of the three reset synchronizers, and the pin inputs
       of the three bypass multiplexers, where ``test_mode`` at 0 ends the
       path
     - both resets are asynchronous and reach only their synchronizers
     - 6
   * - func
     - ``set_false_path -hold`` from ``rst_core_n`` and ``rst_ring_n``
     - the first stages of the three reset synchronizers
     - an asynchronous pin has no hold relation to either clock
     - 3
   * - func
     - all eight
     - 108 endpoints under the path exceptions
     -
     - 14,276 of 21,918 timed
   * - shift
     - ``set_case_analysis 1`` on ``test_mode``
     - the same 7,064 endpoints as in func
     - ``test_mode`` opens every clock gate and hands the flops' resets to
       the pins
     - 7,064
   * - shift
     - ``set_max_delay 40`` from ``clk_ring`` to ``clk_core``
     - the 44 inputs of func, and the scan enable of the 6,977 flops in
       ``clk_core``
     - as in func
     - 7,021
   * - shift
     - ``set_false_path -hold`` from ``clk_ring`` to ``clk_core``
     - the same 7,021 endpoints
     - as in func
     - 7,008
   * - shift
     - ``set_max_delay 40`` from ``clk_core`` to ``clk_ring``
     - the 58 inputs of func, and the scan enable of the 128 flops in
       ``clk_ring``
     - as in func
     - 186
   * - shift
     - ``set_false_path -hold`` from ``clk_core`` to ``clk_ring``
     - the same 186 endpoints
     - as in func
     - 186
   * - shift
     - all five
     - 7,207 endpoints under the path exceptions
     -
     - 14,270 of 29,020 timed

Of the endpoints that ``test_mode`` reaches, only the 63 clock-gate test
enables leave timing. The others keep their paths from the synchronizers in
func and from the reset pins in shift. In func the scan enables leave timing
altogether. In shift ``scan_en`` has an input delay on each clock, so the
crossing bounds also take in the scan enable of every flop for the delay on
the other clock. The delay on the flop's own clock is timed for setup and
hold as usual.

Sign-off's ``excepted_endpoints`` figure (14,630 on release 2.1's layout) is
a different sum. It takes the ten path exceptions alone, counts an endpoint
once for every exception that matches it, so that each crossing counts
twice, and adds the two modes. On that basis this count gives 213 for func
and 14,414 for shift, 14,627 in all. The other 3 are in the hold exception
on the reset pins. Sign-off's audit file lists 6 endpoints for it, because
sign-off takes its setup paths as well, and the bound ends those at the three
multiplexer inputs. This count takes the hold paths alone and finds 3.
Sign-off's ``timed_endpoints`` figure (50,938) is likewise the sum of the two
modes' 21,918 and 29,020. On release 2.2's ECO layout and on release 2.3's
layout sign-off gives 14,634 and 50,940 (215 + 14,416 + 3, and 21,919 +
29,021).

The constraints have not changed since release 1.0, and the exceptions that
name clocks take in each release's flops. The counts of the six layouts:

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Release 1.1 (C = 4)
     - Release 1.2 (C = 4)
     - Release 2.0 (C = 8)
     - Release 2.1 (C = 8, spares)
     - Release 2.2 (C = 8, metal ECO)
     - Release 2.3 (C = 8)
   * - func
     - ``set_case_analysis 0`` on ``scan_en``
     - 6,901
     - 6,949
     - 7,089
     - 7,105
     - 7,105
     - 7,105
   * - func
     - ``set_case_analysis 0`` on ``test_mode`` (resets, gates and the ring
       reset synchronizer: 6,812, 67 and 1 in 1.1; 6,844, 67 and 1 in 1.2;
       6,984, 63 and 1 in 2.0; 7,000, 63 and 1 in 2.1; 6,999, 63 and 1 in 2.2,
       whose shadow bit takes a constant reset, and in 2.3)
     - 6,880
     - 6,912
     - 7,048
     - 7,064
     - 7,063
     - 7,063
   * - func
     - bound and hold exception from ``clk_ring`` to ``clk_core`` (26
       configuration bits in 1.1, 42 from 1.2, 43 from 2.2, and two
       synchronizer stages)
     - 28
     - 44
     - 44
     - 44
     - 45
     - 45
   * - func
     - bound and hold exception from ``clk_core`` to ``clk_ring``
     - 58
     - 58
     - 58
     - 58
     - 58
     - 58
   * - func
     - all eight: endpoints under the path exceptions, of all timed
     - 92 of 21,342
     - 108 of 21,470
     - 108 of 21,886
     - 108 of 21,918
     - 109 of 21,919
     - 109 of 21,919
   * - shift
     - bound and hold exception from ``clk_ring`` to ``clk_core`` (the func
       endpoints and the scan enable of every ``clk_core`` flop)
     - 6,820
     - 6,868
     - 7,008
     - 7,021
     - 7,022
     - 7,021
   * - shift
     - bound and hold exception from ``clk_core`` to ``clk_ring`` (the func
       endpoints and the scan enable of every ``clk_ring`` flop)
     - 167
     - 183
     - 183
     - 186
     - 186
     - 187
   * - shift
     - all five: endpoints under the path exceptions, of all timed
     - 6,987 of 28,240
     - 7,051 of 28,416
     - 7,191 of 28,972
     - 7,207 of 29,020
     - 7,208 of 29,021
     - 7,208 of 29,021

At C = 8 the design has 140 more ``clk_core`` flops than release 1.2 and 4
fewer clock gates (each correlator has 2 bank gates in place of 4). The
ring side is the same at both widths.

The layout flow's constraints after the clock tree are those of func with two
exceptions lifted. ``scan_en`` is left free so that repair buffers its tree,
and hold is timed from the reset pins. They are not a sign-off mode, and the
count stops on them.

The counts come from ``scripts/count_exceptions.tcl`` in OpenROAD 26Q2, with
the kit's LEFs and the slow-corner Liberty and no parasitics: release 2.3's
on 2026-12-22 on the routed layout that ``make final`` built at commit
8d6ebc8 (``6_final.def``, MD5 1def06a3), release 2.2's on 2026-12-21 on the ECO layout that ``make eco-final`` built at commit
359a48c (``build/flow/results/ihp-sg13g2/bearing_prach/cpc8_metal/6_final.def``,
MD5 e3ee0ded), release 2.1's on 2026-12-21 on the routed layout that ``make final`` built from the layout
inputs of commit d5fe4a2 (``6_final.def``, MD5 88407149), release 2.0's on
2026-12-21 on the routed layout that ``make final`` built at commit 25eead0
(``6_final.def``, MD5 d575f449), release 1.1's on 2026-12-20 on the routed
layout of commit 2b99f42 from its sign-off run, and release 1.2's on the ECO
layout (``build/flow/results/ihp-sg13g2/bearing_prach/cpc4_eco/6_final.def``,
built by ``make eco-layout`` from commit 1fdb868 on 2026-12-20). You can run
it again for both modes with::

   P=$FLOW_HOME/platforms/ihp-sg13g2
   for mode in func shift; do
     LEF_FILES="$P/lef/sg13g2_tech.lef $P/lef/sg13g2_stdcell.lef $P/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
     CORNER_LIB_FILES="$P/lib/sg13g2_stdcell_slow_1p08V_125C.lib $P/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
     LAYOUT_DEF=build/flow/results/ihp-sg13g2/bearing_prach/cpc8/6_final.def \
     TIMING_SDC=constraints/bearing_prach_$mode.sdc \
       openroad -exit -no_init -threads 4 scripts/count_exceptions.tcl
   done

Sizing parameter
----------------

``CHIPS_PER_CYCLE`` (written C below) is a parameter of the top with the
values 8 and 4. It sets how many chips each correlator processes in a cycle
and so the cycles that one delay takes.

.. list-table::
   :header-rows: 1

   * - C
     - Cycles a delay
     - Sweep (128 delays)
     - Share of the 9,216-cycle segment
   * - 8
     - 32
     - 4,096
     - 44%
   * - 4
     - 64
     - 8,192
     - 89%

For releases 1.0 to 1.2 the rule was to take the value whose placed cell
count lies nearest the 31,000-cell estimate. The first placements of the full
design gave 41,590 placed cells at C = 4 and 42,492 at C = 8 (both with the 8
SRAMs, before the clock tree), so those releases were built at C = 4, whose
sweep takes 8,192 of the segment's 9,216 cycles.

Release 2.0 takes C = 8, which is the requirements' planned width, and the
top's default is now 8. At C = 8 the sweep ends after 44% of the segment, so a
report comes about 4,100 cycles sooner and the correlators idle for more than
half of each segment, where at C = 4 the sweep leaves only 1,024 cycles. The
rule of releases 1.x would still pick C = 4: the first placements of the
folded RTL (commit 3327c56) have 33,341 placed cells at C = 8 and 32,219 at
C = 4, 3.5% apart, against the 31,000 estimate. The choice of C = 8 rests on
the planned width and the shorter latency instead. Release 2.0 keeps release
1.2's outline and pins, so that the top can take either grade without a
change of floorplan. Its area goal (at most 750,000 um2) was set from release
1.2's routed area and the ratio of the first placements at the two widths,
and its power goal is release 1.1's 32.4 mW, both before its first route.
The RTL, the model and the case generator keep both widths, and the
testbench reads the width from the case files.

Release 2.0's routed layout (its sign-off run, run record of release 2.0)
has 27,698 synthesized cells with 7,089 flops and 63 clock gates, and 35,822
placed cells with the 8 SRAMs: 728,903 um2 of standard cells (51.7% of the
core with the SRAMs), against release 1.2's 35,234 cells and 714,006 um2 at
C = 4. Of the 35,822, 7,089 are scan flops, 15,728 multi-input gates from
synthesis, 1,251 hold cells, 1,293 clock-tree buffers and 1,171 buffers of the
core reset tree (``scripts/power_record.py`` on that run).

Release 2.1's (the same synthesis; its sign-off run on the working copy of
commit d5fe4a2's layout inputs, run record of release 2.1) has 36,343
placed cells with the 8 SRAMs: 738,038 um2 of standard cells (52.0% of the
core with the SRAMs). Of them, 7,105 are scan flops (16 of them spares), 576
spare gates and 192 spare tie cells, 15,174 multi-input gates from synthesis,
1,266 hold cells, 1,247 clock-tree buffers and 1,171 buffers of the core reset
tree.

Release 2.3's (its sign-off run, run record of release 2.3) has 27,644
synthesized cells with 7,091 flops and 63 clock gates, and 36,283 placed
cells with the 8 SRAMs: 736,249 um2 of standard cells (51.9% of the core
with the SRAMs), of which 7,105 are scan flops (14 of them spares).

Data path
---------

Every operation below is two's complement. Every narrowing truncates (drops
low bits) and every stored width saturates.

Samples
~~~~~~~

``s_axis_tdata`` carries antenna 0 in bits 7:0 and antenna 1 in bits 15:8.
Each byte holds Q in its high nibble and I in its low nibble, both 4-bit two's
complement. Beats alternate between the on-time and the half-chip-late sample
of each chip. The beat that carries the access-slot strobe (``s_axis_tuser``
bit 0) carries the on-time sample of the slot's first chip, so it is sample 0
of the slot. Sample n of the slot belongs to chip n/2 (rounded down) and has
phase n mod 2.

Scrambling code
~~~~~~~~~~~~~~~

The preamble scrambling code with number n (0 to 8,191) is the uplink long
scrambling code c\ :sub:`long,1,n` of the 3GPP spreading and modulation
specification (section on uplink scrambling codes). Two 25-stage sequences
are run:

* x(i + 25) = x(i + 3) xor x(i), started with x(0) to x(23) equal to the
  bits of n (x(0) its least significant bit) and x(24) = 1.
* y(i + 25) = y(i + 3) xor y(i + 2) xor y(i + 1) xor y(i), started with
  y(0) to y(24) all 1.

The code bit of preamble chip k is z(k) = x(k) xor y(k), and the code value
is +1 for z = 0 and -1 for z = 1. The preamble also turns by a quarter turn
each chip (the factor e\ :sup:`j(pi/4 + k pi/2)`), which the descrambler
removes.

The code generator keeps x and y for the first chip of the current segment
and restarts from them for every delay, so each delay sees chips 256 s to
256 s + 255 of the code. After the last delay it advances them by 256 chips
for the next segment.

Descrambling
~~~~~~~~~~~~

For antenna a, delay d (in half-chips, 0 to 127) and preamble chip k (0 to
4,095) the correlator takes sample 2 k + d of the slot, with components I and
Q, and forms

* u = I + Q and v = Q - I, which is the sample times (1 - j),
* the quarter turn removed by chip k mod 4: (u, v), (v, -u), (-u, -v) or
  (-v, u) for k mod 4 = 0, 1, 2 or 3,
* both components negated where z(k) = 1.

The result y(k) has 6-bit components in the range -16 to 16. The
correlator rotates each cycle's samples into chip order, so lane L of the
rotated window holds a chip with k mod 4 = L mod 4, and the quarter turn is
fixed for each lane of the window.

Position sums
~~~~~~~~~~~~~

Segment s covers preamble chips 256 s to 256 s + 255. Its first half is
chips 256 s to 256 s + 127 and its second half the rest. For each antenna,
delay and half the correlator sums y(k) by signature position p = k mod 16:

  X\ :sub:`h`\ [p] = sum of y(k) over the 8 chips k of half h with k mod 16 = p.

Each sum has 9-bit components (range -128 to 128).

Hadamard transform and bins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signatures are numbered as in the 3GPP preamble signature table, which is the
16-point Hadamard matrix in natural (Sylvester) order: signature s has the
value (-1)\ :sup:`popcount(s and p)` at position p. For each antenna and delay

  A[s] = sum over p of (-1)\ :sup:`popcount(s and p)` X\ :sub:`0`\ [p], and
  B[s] the same of X\ :sub:`1`.

A and B have 13-bit components (range -2,048 to 2,048). The halves are
combined at three frequency bins, each with 14-bit components:

.. list-table::
   :header-rows: 1

   * - Bin
     - Frequency
     - Value
     - I
     - Q
   * - 0
     - 0 Hz
     - A + B
     - A\ :sub:`I` + B\ :sub:`I`
     - A\ :sub:`Q` + B\ :sub:`Q`
   * - 1
     - +7.5 kHz
     - A - jB
     - A\ :sub:`I` + B\ :sub:`Q`
     - A\ :sub:`Q` - B\ :sub:`I`
   * - 2
     - -7.5 kHz
     - A + jB
     - A\ :sub:`I` - B\ :sub:`Q`
     - A\ :sub:`Q` + B\ :sub:`I`

A preamble turned by +7.5 kHz advances by a quarter turn between the two
halves, so it adds up in bin 1.

Energy and its scale
~~~~~~~~~~~~~~~~~~~~

The energy of a cell (antenna, delay, signature, bin) in one segment is

  e = min(2,047, (I\ :sup:`2` + Q\ :sup:`2`) >> 10).

The stage takes two cycles: the squares are formed and registered in the
first, and added, shifted and saturated in the second.

The shift is set by the strongest input that the front end passes. The front
end holds its output at 2 LSB rms on each component, noise and preambles
together, so the strongest preamble it can deliver has a complex amplitude
of 2.83 LSB (2 LSB on each component) and no noise. A preamble of 1 LSB on
each component in every chip gives a bin magnitude of 512, so that preamble
gives 1,024 (I\ :sup:`2` + Q\ :sup:`2` = 2\ :sup:`20`). After the shift
of 10 bits its true cell reads 1,024, half the saturation value, which
leaves 3 dB for the gain control's error. Every cell therefore keeps its own
value, and the peak is found at the preamble's own delay and bin.

Noise of 2 LSB rms on each component gives a variance of 512 x 4
LSB\ :sup:`2` on each bin component, so a mean energy of 4,096 before the
shift and 4 LSB after it. Truncation lowers that to a mean of 3.5 LSB: the
model's noise-only case reads 3.55 LSB for each segment and antenna, so the
noise field of a report, which sums 2 antennas over N segments, reads about
7 N. Set K with that bias in mind. Over the 4 to 32 values of a sum the
noise keeps enough levels for the threshold.

Input beyond the set level (a clipped or mis-set front end) saturates each
value at 2,047 rather than wrapping. A preamble that strong also saturates
its neighbouring delays and bins, and the peak then goes to the first
saturated cell in sweep order (see Detector), which can be one half-chip
before the true delay. The store's 16-bit saturation cannot be reached by
the specified settings: 16 segments of 2 antennas at 2,047 give at most
65,504. It is kept so that the stored width is safe by construction.

Energy store
~~~~~~~~~~~~

The energy store holds one 16-bit saturating sum for every cell (delay d,
signature s, bin b), 6,144 cells in six SRAMs with four cells in a word:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - SRAM
     - 2 b + s[3]
   * - Address (8 bits)
     - {d[6:0], s[2]}
   * - Lane (bits 16 x lane + 15 down to 16 x lane)
     - s[1:0]

Each cell is the sum over the search's segments and both antennas of e,
saturated at 65,535 after every addition. In the first segment the store's
old content is not read: the sum starts from 0, so no clearing pass is
needed.

For each delay the back end issues 24 word updates in the order bin (0, 1,
2), signature group s[3:2] (0 to 3), antenna (0, then 1), and then idles for 8
cycles. A word is read two cycles before antenna 0's addition. Antenna 1's
addition takes antenna 0's sum by forwarding in the next cycle, and the final
sum is written in the cycle after that. No two updates of a delay touch the
same word except the antenna pair, and each SRAM sees at most one access in a
cycle:

.. list-table::
   :header-rows: 1

   * - Cycle (relative)
     - SRAM 2 b (groups 0, 1)
     - SRAM 2 b + 1 (groups 2, 3)
   * - 8 b - 2
     - read group 0
     -
   * - 8 b
     - read group 1 (antenna 0 adds group 0)
     -
   * - 8 b + 2
     - write group 0 (antenna 0 adds group 1)
     - read group 2
   * - 8 b + 4
     - write group 1
     - read group 3 (antenna 0 adds group 2)
   * - 8 b + 6
     -
     - write group 2 (antenna 0 adds group 3)
   * - 8 b + 8
     -
     - write group 3

Detector
~~~~~~~~

In the last segment of a search each final cell value v (after both antennas)
goes to the detector:

* The total of all 6,144 final values is kept in 29 bits (it cannot
  overflow).
* Each signature keeps its peak value (16 bits), delay (7 bits) and bin
  (2 bits). A value replaces the peak only if it is strictly greater. Values
  arrive in sweep order: delays in the order of the sweep (see Sequencing),
  and within a delay bins 0, 1, 2. So on a tie the first cell in sweep order
  wins. The peak starts at value 0, delay 0, bin 0.

The comparison is made in the cycle after the final addition, from the
registered sum, because a signature's peak changes at most once in 8 cycles.

When the last segment's sweep has drained:

* noise = min(32,767, floor(total / 6,144)),
* threshold = floor(K x noise / 16), where K is the 8-bit unsigned threshold
  setting in Q4.4,
* for each signature from 0 to 15, a report is queued if its peak is strictly
  greater than the threshold and the search does not exclude the signature
  (release 1.2, see Signature exclusions).

The division by 6,144 is done as a shift by 11 followed by a sequential
division by 3, which is exact for integers.

Reports
~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``report_data`` bits
     - Field
   * - 47:44
     - slot number, from ``s_axis_tuser[4:1]`` of the strobe that started the
       search
   * - 43:40
     - signature
   * - 39:38
     - bin (0: 0 Hz, 1: +7.5 kHz, 2: -7.5 kHz)
   * - 37:31
     - delay in half-chips
   * - 30:15
     - peak cell energy
   * - 14:0
     - noise (the mean cell energy, saturated at 32,767)

Reports enter a 16-entry queue in signature order, one a cycle, behind the
east output register, which holds one more. A report that finds the queue
full is dropped and counted. ``report_valid`` and ``report_data`` come
straight from the output register's flops, and ``report_ready`` drives only
that register's enable and the queue's pop.

Signature exclusions
~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds this rule. A cell offers its UEs only some of the 16
signatures (the available signatures of the PRACH system information). A
detection on any other signature is a false alarm that the AICH must not
answer, and it would take a queue entry. Configuration frame bits 49:34 are
therefore the signature exclusions: with bit 34 + s set, signature s is never
reported.

* The exclusions are 0 after a core reset, so every signature is reported. In
  functional mode a frame whose bits 63:34 are all 0 gives exactly the
  behaviour of release 1.1, cycle for cycle at the ports. Bits 63:50 are
  ignored up to release 2.1; from release 2.2 bit 50 selects the status page
  and bits 63:51 are ignored. In scan shift the chains are longer (Release 1.2: the change and
  its ECO), so scan patterns of release 1.1 do not apply.
* A search samples the exclusions at its starting strobe, with the code
  number, segment count, threshold and slot number. An update during a search
  changes the exclusions in force at once, but never those of the running
  search.
* The detector still tracks the peak of every signature, and the total, noise
  and threshold do not depend on the exclusions.
* The report step keeps one cycle for each signature, 0 to 15, as in release
  1.1. In the cycle of an excluded signature nothing is queued: no report is
  written and, at a full queue, no drop is counted. The slot is kept empty,
  not skipped, so every report of a signature that is not excluded enters the
  queue in the same cycle as in release 1.1, and the search ends in the same
  cycle.
* Up to release 2.1 the status frame does not show the exclusions. From
  release 2.2 status page 1 returns them (section Register ring and
  crossings).

Sequencing
----------

Searches
~~~~~~~~

A search starts at a strobe (a beat with ``s_axis_tvalid`` and
``s_axis_tuser[0]`` high) while the searcher is enabled and idle. That strobe
samples the configuration in force (code number, segment count, threshold K,
and from release 1.2 the signature exclusions) and the slot number, and re-anchors the sample buffers' write position so
that the strobe's sample is sample 0, lane 0 of a fresh word. A strobe during
a search is ignored and counted, even if the searcher has been disabled
since the search started. A strobe while disabled and idle is ignored and not
counted. The stream is registered at the port, so the core acts on a strobe
one cycle after the edge that accepts it. The searcher is busy from the starting strobe until the last report
of the search has been queued or dropped.

The segment field F (4 bits) gives the number of segments as max(F, 1) + 1,
so 0 and 1 both mean two segments and 15 means sixteen.

Sweeps
~~~~~~

The sweep of segment s starts once sample 512 s + 639 of the slot has been
accepted. Delay 127 needs samples up to 512 s + 637, but that sample lies in
buffer word 32 s + 39 of phase 1, which is finished by sample 512 s + 639, so
every word that the sweep reads is finished when it starts (Sample buffer).
It takes 128 delays in the order 0, 2, 4, ..., 126 (phase 0) and then 1, 3, ...,
127 (phase 1), each in exactly 256 / C cycles with no stall, so a sweep takes
4,096 cycles at C = 8. The sequencer counts the cycles of each sweep from its
first read cycle to its last slot cycle inclusive and keeps the longest of the
search for the status register.

The next segment's sweep starts 9,216 cycles after the previous one, so
sweeps never overlap. With 16 segments the last sweep starts (128 - d) x 18
cycles after the last sample of a preamble at delay d, and its reports leave
about 4,180 to 6,470 cycles after the beat that carries the preamble's last
sample at C = 8 (8,280 to 10,570 at C = 4), well inside the 36,864-cycle
deadline.

Sample buffer
~~~~~~~~~~~~~

Each antenna has one SRAM holding 2,048 samples in a circle. A word holds the
8 samples of one phase for 8 consecutive chips, and sample n of the slot is
stored at address {chip[9:3], phase}, lane chip[2:0], where chip = n / 2 and
lane L occupies bits 8 L + 7 down to 8 L. A staging register per phase
collects a word, and a two-word write queue holds finished words until the
read schedule leaves the port free.

The read schedule below gives every delay exactly 256 / C cycles. Delay d has
phase p = d mod 2 and chip offset o = d / 2 (0 to 63). Write r = o mod 8 and
g = o / 8. For segment s the delay needs chips 256 s + o to 256 s + o + 255,
which lie in buffer words W(q) = 32 s + g + q of phase p, for q = 0 to 31 if
r = 0 and q = 0 to 32 otherwise. Word 0 and word 32 are then partial, and
they are the same words for all eight delays of one g: the aligned delay
(r = 0) reads word 0 and keeps it in the first boundary register, and the
delay with r = 1 reads word 32 in its spare cycle and keeps it in the last
boundary register. Every other delay reads only words 1 to 31.

Read slots at C = 8 (slot t = 0 to 31 of the delay):

.. list-table::
   :header-rows: 1

   * - r
     - t = 0 to 30
     - t = 31
   * - 0
     - word t (word 0 is also kept as the first boundary word)
     - word 31
   * - 1
     - word t + 1
     - word 32, kept as the last boundary word
   * - 2 to 7
     - word t + 1
     - free

Read slots at C = 4 (slot t = 0 to 63): for r = 0, word t / 2 at even t;
for r of 1 or more, word t / 2 + 1 at even t up to t = 60, and for r = 1 word
32 at t = 62. Every other slot is free.

Processing cycle j (0 to 256 / C - 1) of a delay covers chips k = C j to
C j + C - 1 of the window. At C = 8 it uses lanes r to 7 of word j and lanes 0
to r - 1 of word j + 1, rotated into chip order. Its chip k has position
k mod 16 = 8 (j mod 2) + lane, and belongs to the first half for j < 16, so
each cycle adds into 8 fixed position accumulators.

Sample words are written only in free slots and outside sweeps. In a sweep at
C = 8 the longest run without a free slot is 95 cycles (delays r = 0, 1 and 2
of one g), in which at most 6 beats arrive. With a beat every 18 cycles a
finished pair of words (one each phase, samples 16 m + 14 and 16 m + 15, one
beat apart) waits at most 95 cycles in the two-word queue. Beats that come
later than every 18 cycles are handled too, because sweeps are keyed to sample
counts, but a word can then finish just after a free slot: its wait is then up
to 96 cycles, and the second word of its pair can wait for the next free slot
after that, 32 cycles on. A probe on a copy of the RTL, counting from the
cycle that takes a word's last sample to the cycle that issues its write
(one cycle more than the wait in the queue), measured at most 82 and 96 cycles for the two words of a pair in every run
at 18 cycles a beat, and 96 and 107 in the testbench's late-beat stream
(beats 18 to 48 cycles apart) and pause cases; at C = 4, 2 cycles. The next
pair comes at least 288 cycles later, so the queue never overflows at any beat
spacing. A sweep starts with the sample that finishes its last word, so every
word that it reads is finished, and written or in the queue, when it starts,
however late the beats come; a word still in the queue at the start is
written within 96 cycles. Counted from 0 at the sweep's first read, the last
word is first read in cycle 1,855 in phase 0 (delay 114) and 3,903 in phase 1
(delay 115) at C = 8 (3,710 and 7,806 at C = 4), and every other word earlier in the sweep was finished at
least 16 beats before the start. The RTL asserts in every simulation that no
read slot addresses a word still being collected or still in the queue.

Because the slot's first chip is lane 0 of a word, each phase starts with an
aligned delay, which reads its own first word. Two boundary registers are
therefore enough, and no delay waits for a boundary word.

Register ring and crossings
---------------------------

The ring is a 64-bit shift register clocked by ``clk_ring``. On each rising
edge with ``ring_update`` low it shifts right, taking ``ring_si`` into bit 63,
and ``ring_so`` is bit 0. The host shifts a configuration frame in least
significant bit first, and in the same 64 edges shifts out the status frame
that the last update returned.

An update is taken on the first rising edge with ``ring_update`` high after
an edge with it low. While ``ring_update`` stays high the ring holds. If the
frame's check field is right, the frame's configuration is copied into the
shadow register. In either case the update toggle flips, telling the core
side, a frame with a wrong check field is counted, and the status marker
(bits 3:0 of the shift register) is cleared. The core side synchronizes the
toggle, loads the shadow into its configuration if the check was right,
takes a status snapshot in the next cycle, and flips the acknowledge toggle.
The ring side synchronizes that toggle and loads the status frame into the
shift register on the edge after the one at which it sees the change, if
``ring_update`` is still high. The round trip takes 4 or 5 edges of
``clk_ring``, so you must hold ``ring_update`` high for at least 7 edges.
A frame read back with a marker other than 0x5 carries no status: the
status did not return while ``ring_update`` was high, and the bits above the
marker are what was shifted in. Repeat the update to get a status.

A request that meets a core reset is not lost. The ring side marks a
request as pending from its update until its acknowledge reaches the ring,
whether or not the status is loaded. When
it sees a core reset while a request is pending, it flips the update toggle
again once its masking of the core has ended, and the core then loads the
shadow (if its frame was good), takes the snapshot and acknowledges as for
an update. If ``ring_update`` is still high when that status returns, it is
loaded as usual. If not, the frame read back carries no status. A new update
on the same edge as the repeated request gives a single flip, and the core
loads the newer frame.

A core reset that begins after the core's acknowledge meets a round trip
already answered. If the acknowledge reaches the ring's detector before the
reset does, the ring loads the snapshot taken before the reset, and the reset
then returns the configuration to its defaults. If the reset reaches the
detector first, the acknowledge is masked and the request is issued again,
so the frame is applied after the reset. Either way the status that is loaded
is a true snapshot, because a reset never changes held data (below).

Both edge detectors register the change of their synchronized toggle once
before acting on it. A reset clears the toggle, and the reset itself crosses
through its own synchronizer from a flop cleared at the same instant, so the
two can arrive one edge apart. The extra stage lets the reset mask the
toggle's change. From the ring, the synchronized ring reset crosses. From the
core, a ready flag crosses, which the core reset clears and which rises 8
cycles after the reset ends. It is low for at least 9 ``clk_core`` cycles
(65 ns), so the ring sees even a one-cycle core reset, and it rises only
after the core's own masking of the update toggle has ended.

Configuration frame:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Default after a core reset
   * - 7:0
     - check field, must be 0xA5
     -
   * - 15:8
     - threshold K, unsigned Q4.4
     - 0x40 (4.0)
   * - 19:16
     - segments minus one (0 taken as 1)
     - 0
   * - 32:20
     - code number (0 to 8,191)
     - 0
   * - 33
     - enable
     - 0
   * - 49:34
     - signature exclusions: bit 34 + s set excludes signature s (release
       1.2; release 1.1 ignores these bits)
     - 0
   * - 50
     - status page: 0 for the status frame of release 2.1, 1 for the
       exclusions in bits 49:34 (release 2.2; earlier releases ignore it)
     - 0
   * - 63:51
     - not used, ignored
     -

The check field is the first byte shifted in, and its first bit is 1. A
ring reset clears the shift register, and the bits that arrive after it land
in their right places, so a frame that lost any of its first bits to a ring
reset has bit 0 clear and is refused. A frame shifted one place too far has
bit 0 of the check field (0xA5 has bit 1 clear) in bit 0 and is refused as
well.

Status frame (page 0, and every bit but 49:34 of page 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - status marker, 0x5 (any other value: no status returned)
   * - 29:4
     - the configuration in force in the core, in the order of frame bits
       33:8 (K in 11:4, segments field in 15:12, code in 28:16, enable in 29)
   * - 30
     - busy: a search was in progress when the snapshot was taken
   * - 44:31
     - longest sweep of the last completed search, in cycles (0 before the
       first)
   * - 51:45
     - searches completed, modulo 128
   * - 55:52
     - strobes ignored during a search, saturating at 15
   * - 59:56
     - reports dropped at a full queue, saturating at 15
   * - 63:60
     - frames ignored for a wrong check field, saturating at 15

Status page. From release 2.2 configuration frame bit 50 selects what status
bits 49:34 carry. The core holds the bit as a configuration field like the
others: a good frame loads it in the same cycle as its other fields, a
refused frame leaves it, a core reset clears it to 0, and a ring reset
leaves it (and its copy in the shadow, which has no reset). It changes no
search. The snapshot that answers an update is taken in the cycle after that
update's load, so it shows the page and the exclusions that the update left
in force:

.. list-table::
   :header-rows: 1

   * - Status bits
     - Page 0 (bit 50 in force at 0)
     - Page 1 (bit 50 in force at 1)
   * - 49:34
     - bits 4:0 of the searches completed (49:45) and bits 13:3 of the
       longest sweep (44:34), as in the table above
     - the signature exclusions in force in the core, bit 34 + s for
       signature s, in the order of configuration frame bits 49:34
   * - 51:50
     - bits 6:5 of the searches completed
     - the same: the searches completed shows only its bits 6:5
   * - 33:31
     - bits 2:0 of the longest sweep
     - the same: the longest sweep shows only its bits 2:0
   * - every other bit
     - as in the table above
     - the same as page 0

While page 0 is in force (from a core reset until a good frame with bit 50
set), a frame with bits 63:50 at 0 therefore behaves exactly as in release
2.1, cycle for cycle at the ports. Once a good frame has set page 1, a
refused frame's status shows page 1, which release 2.1 never returns. A host
confirms new exclusions in one frame: it writes them with bit 50 set, and the
status, if its marker is 0x5, shows in bits 49:34 the exclusions that the
core holds after the update. No status bit shows the page itself, so a
refused frame is told by its bad-frame count (bits 63:60), which rises unless
it stands at 15: a refused frame leaves the page and the exclusions as they
were, and on page 0 bits 49:34 show counter and sweep bits that can equal any
pattern. The confirmation holds until the next core reset, which the status
frame of an earlier snapshot cannot show. It covers every search whose
starting strobe comes after the load, and a search that started in the
load's cycle or before keeps the exclusions that it sampled.
Up to release 2.1 the status frame has no room for the exclusions, and a
change of exclusions is confirmed only by a change of the enable bit that the
status shows: two frames carry the new exclusions, the first with the enable
bit at 0 and the second with it at 1, and each status must show its frame's
enable bit. That procedure still holds from release 2.2, and the Interface
document gives both.

Both directions cross as held data qualified by a toggle through a two-stage
synchronizer: the shadow configuration (43 bits from release 2.2, 42 from release 1.2, 26
before)
with the update toggle, and the
status snapshot with the acknowledge toggle. The held data changes only at
the next update or snapshot, and the host starts an update only after the
previous round trip has ended, so the receiver always reads it stable. The
held registers have no reset, because the receiver can still load them after
a reset of the sending side has begun. While
either side is in reset, and for three cycles of the receiving clock after
both are out of it, the receiving edge detector follows the synchronized
toggle without acting on it, so a reset of one domain never produces an
update or a snapshot. The ring side takes ``ring_update`` as high while in
reset, so after a ring reset an update needs an edge with ``ring_update`` low
first: the earliest update is on the fourth edge after the pin rises. Each crossing is bounded in the constraints by one
``clk_core`` period with hold checks removed.

Resets
------

Each domain has its own active-low reset pin, ``rst_core_n`` and
``rst_ring_n``. Both edges of each pin pass a two-stage synchronizer in its
own domain, so every flop is cleared and released on a clock edge and every
port changes only on a timed path. The east output register has its own
synchronizer flop at the east edge. The ring reset is also synchronized into
``clk_core``, and the core's ready flag into ``clk_ring``, for the crossings'
edge detectors. In ``test_mode`` the synchronizers are bypassed, so the pin
controls the reset.

The clock must run for a reset to act. The domain's registers are cleared
just after the second rising edge after the pin falls, and released just
after the second rising edge after it rises, so the third rising edge after
the pin rises is the first on which a port of that domain accepts a
transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - core alone
     - the search, the write position and staging registers, the code
       generator, correlators, back end and energy-store control, the
       detector, the report queue and output register, the status counters,
       and the core's configuration (back to its defaults, searcher disabled,
       no signature excluded, status page 0), with the search's own copy of
       the settings
     - the SRAM contents (never read before being written or re-anchored),
       the last status snapshot, and the whole ring side, which issues a
       pending request again
   * - ring alone
     - the shift register, the bad-frame counter, the pending request and the
       ring's toggles
     - the shadow configuration (with the status page bit), and the core,
       which keeps running with the configuration it holds

An update made while the core is in reset, or one whose acknowledge had not
reached the ring when a core reset began, is issued again after the reset
(see Register ring and crossings). A frame whose first bits were lost to a
ring reset that ended in mid-frame is ignored and counted, because its check
field's first bit reads 0, rather than loading a wrong code number.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronized core reset clears 6,855 flops spread over the whole core,
from the correlators under the sample buffers to the store's write and
capture registers in the channels between the store's SRAM rows. Left to
placement and timing repair, it became a chain of buffers: 16 deep after
global placement and 28 deep after repair, 5.3 ns of the 7.23 ns period to
the store's write registers at the slow corner (recovery +1.08 ns at
placement, first release 2.0 placement). Release 2.0 gives it a tree of its
own, built from the placement after global placement
(``flow/reset_tree.tcl``):

* The synchronizer ``u_reset_core`` stays where placement puts it, between
  the north reset pin and its loads (at (1,228, 1,145) um in the released
  layout; the loads' centroid is at (887, 937) um). Its two stages and the
  test-mode bypass gate are unchanged, so the reset is still cleared and
  released on the second rising edge after the pin changes.
* The buffers that placement had put on the net are removed. The reset pins
  are split in halves across the wider side of their spread until each group
  holds at most 8, the Liberty fanout limit, and a leaf buffer stands at the
  middle of each group. The leaves are grouped the same way, level by level.
  The tree has 1,024 ``sg13g2_buf_2`` leaves, 128 ``sg13g2_buf_4``, 16 and
  then 2 ``sg13g2_buf_8``, and a ``sg13g2_buf_16`` root beside the bypass
  gate: 1,171 buffers, where placement had 1,218, and every reset pin is five
  buffers from the gate.
* The tree's buffers and nets are marked do-not-touch. Legalization still
  moves the buffers, but repair leaves the tree as built, because an
  unprotected tree was rebuilt into chains 20 deep by the next repair.

A retimed stage per region, the other usual choice, was not taken. One more
register stage would release every region a cycle later and move the edge
on which a port first accepts a transfer (section Resets), and copies of the
second stage fed from one first stage could release two regions on different
edges after a metastable first stage. The tree keeps the synchronizer and
needs only timing. On the released layout, with sign-off's extracted wires
(``make routed-timing``), the worst recovery check of the block is +3.774 ns
at the slow corner (a store address register at the end of the core tree)
and +5.655 ns at the fast one, and the worst removal check +0.982 and
+0.351 ns. The fast removal figure is the ring reset's; the core tree's own
worst removal at the fast corner is +0.64 ns. The ring reset (125 flops on
``clk_ring`` at 40 ns) and the east output register's own synchronizer have
few loads and keep the buffering that placement gives them.

Release 2.1's tree also takes in the reset pins of the 13 ``clk_core`` spare
flops (section Spare cells): 6,868 reset pins on the same 1,171 buffers and
five levels. On its released layout, with sign-off's extracted wires, the
worst recovery check is +3.665 ns at the slow corner and +5.614 ns at the
fast one, and the worst removal check +0.967 and +0.348 ns.

Floorplan
---------

The block is a rectangle of 1.25:1 (width to height) whose core is sized at
52% utilization of the standard cells, counted with every flop at the size of
the scan flop that replaces it, and the eight SRAMs:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells with scan flops (6,895 flops)
     - 736,013 um\ :sup:`2`
   * - SRAMs, 8 x 784.48 x 118.78 um
     - 745,444 um\ :sup:`2`
   * - Core at 52%
     - 1,887.36 x 1,512.00 um (site 0.48 um, row 3.78 um), aspect 1.248
   * - Margin for the pins
     - 21 sites (10.08 um) each side, 3 rows (11.34 um) top and bottom
   * - Die
     - 1,907.52 x 1,534.68 um, 2,927,433 um\ :sup:`2`

The figures are from the synthesis of the frozen RTL (commit e8a4ee9) at the
chosen width, recorded in the run record of the first full pass.

Data flows from north and west to south and east:

* North edge: both sample buffers in one row, in orientation R0 so their pins
  face down into the core, antenna 0 in the west corner and antenna 1 in the
  east corner. The gap between them carries the north pins (ring, scan,
  clocks and resets).
* Below the buffers: the correlators, each under its own buffer, and the
  code generator between them. The Hadamard, bins and energy stages sit in
  the centre.
* South: the six energy-store SRAMs in three rows of two, mirrored (MX) so
  that their pins face up. Each of the upper two rows stands 180 um above
  the row below it, so that every row's capture and write registers, hold
  cells and ties have a channel at its pin edge, and the columns stand 240 um
  apart. The SRAMs block Metal2 to Metal4, so the store's wiring between rows
  runs up the gap between the columns and along the channels. The plan's
  120 um left global routing 15% to 20% short of tracks there (run record of
  the first full pass). The full halo is kept only on the pin edge. On the
  gap side each SRAM keeps a 14 um strip free of cells, from its foot to the
  end of its pin halo. The routing cells that the SRAM's side cuts part-way
  keep only 8 to 14 of their tracks, and with cells packed against the side
  the wires at the gap's mouths overflowed there.
* The registers that take an SRAM's read data are placed in a 20 um band at
  its pin edge, so that no read pin drives a long wire.
* East edge: the report queue and the output register. The queue's head,
  the output register and the read pointer, which ``report_ready`` reaches in
  the same cycle, are held in a band 60 um wide beside the report pins, so
  every placement keeps that path short. West edge: the sample staging
  registers.
* The constant pins of the SRAMs (``A_BM``, ``A_BIST_*``, ``A_DLY``) are tied
  in groups of at most eight pins within two bit pitches (22 um) of each
  other, one tie cell a group, so that no tie net runs along the pin row.

Spare cells
~~~~~~~~~~~

From release 2.1 the base layers carry spare cells, so that a later change
of a few gates and registers can be made in metal alone. A change the size
of release 1.2's (89 gates and 48 flops) still needs new base layers: the
spares are sized for fixes in control and status logic, not for new
function. They are added by ``flow/spare_cells.tcl`` after global placement,
which finds the SRAMs, the registers and the nets it needs by query.

Every cluster holds the same gates, and some a flop:

.. list-table::
   :header-rows: 1

   * - Cell
     - A cluster
     - For
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - control and status terms, enables, an inversion of a condition; the
       drive of 2 reaches a few hundred um of new wire
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a three-input term (set or clear of a flag, an enable with a
       condition) in one cell
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - comparisons (a bit of an equality compare) and counters (a bit's
       toggle); the kit has no larger drive of either
   * - ``sg13g2_mux2_1``
     - 2
     - a multiplexed field, a bit a cell; with the clusters nearby, a field of
       up to about eight bits
   * - ``sg13g2_inv_4``, ``sg13g2_buf_4``
     - 1 each
     - an inverted signal, or a new net's driver where a gate's output would
       be too weak for the wire
   * - ``sg13g2_sdfrbpq_1``
     - 1 in a cluster within 100 um of a register on ``clk_core``'s ungated
       branch (``clk_core``), and in the 3 clusters nearest the ring's
       registers (``clk_ring``)
     - a register in each clock domain (below)
   * - ``sg13g2_tielo``
     - 4
     - the inputs' tie, at most 8 pins a cell (the Liberty fanout limit):
       26 gate inputs, and the flop's D where there is one

There are 48 clusters: 576 gates, 16 flops (13 on ``clk_core``, 3 on
``clk_ring``) and 192 tie cells, 784 spare cells and 9,725 um\ :sup:`2` in
release 2.1's layout (a cluster's gates and ties are 181.4 um\ :sup:`2`, a
flop 63.5). Release 2.0 left 21,097 um\ :sup:`2` below the area goal of
750,000 um\ :sup:`2`; the spares take 46% of it, and the rest covers the
spread of routed area between placement draws (6,135 um\ :sup:`2` over
release 2.0's three) and the clock and reset leaves of the spare flops.

Placement. The clusters are spread farthest first: each new cluster goes
to the free place nearest the standard cell that is then farthest from every
cluster, and distances inside the control zone count double, so that
clusters there stand about twice as close. The control zone is the middle
90% in x and y of the registers of the control, sequencer, ring, code,
detector and report queue units (1,080 to 1,846 um by 506 to 1,201 um in
release 2.1's placement). The first cluster goes nearest the cells'
centroid. Free places are centres of placed cells that keep:

* 15 um from every SRAM, and 55 um from its pin edge (the 40 um pin halo
  with the capture band, and a row of room);
* 60 um from the store's column gap on either side, from the foot of the
  store to 100 um above its top row: the gap carries the store's wiring and
  its mouths are where the routing record shows the tightest edges
  (release 2.0's draws at (844 to 857, 605 to 630) um);
* 20 um from the core's edges (the pins), and 75 um from the east edge,
  where the report stage's 60 um band lies.

The cells of a cluster are set down in two rows from its place, and
legalization then puts them on free sites nearby.

Inputs and outputs. Every gate input and every flop's D are tied low through
the cluster's own tie cells, and every output is left open, so no spare
drives a net. A gate whose inputs are all low gives a known output (a NAND2
gives a 1, which an ECO may also use as a constant). The gates, the tie cells
and the tie nets are marked do-not-touch, so that repair neither removes nor
rebuffers them.

Spare flops:

* Clock: each flop is joined to its domain's clock port before the tree is
  built, so the tree builder hangs it on the ungated branch and balances it
  with the other registers. An ECO then needs no new clock wiring, which
  could not be balanced in metal alone. The registers on ``clk_core``'s
  ungated branch are the sample buffers' (north), the sequencer's and
  control's (centre) and the report queue's (east); the correlators, the
  Hadamard and energy stages and the store are all behind clock gates. A
  first layout with a flop in every cluster stretched the ungated branch
  over the whole core: against the same spares with the 48 flops left off
  the tree, the tree's buffers grew from 24,434 to 26,334 um\ :sup:`2` and
  sign-off's workload power rose from 22.902 to 24.054 mW. So only clusters within
  100 um of that branch carry a ``clk_core`` flop, and the three clusters
  nearest the ring's registers a ``clk_ring`` flop. The correlators, the
  Hadamard and energy stages and the store therefore have no spare flop
  within reach, which is a weakness of the release 2.1 base: a spare flop in
  a gated region could have been joined, when the base was built, to that
  region's gated clock leaf, balanced with its neighbours and clocked only
  while the gate is open, and a later change there could then have used it.
  A register that such a change needs now takes new base layers.
* Reset: each flop takes the reset net of the nearest register of its
  domain, so the core's flops join the core reset tree when it is built
  (section Reset distribution). The tree's leaves drive up to 8 pins, the
  limit, so an ECO cannot count on room for a reset load on one; a register
  that must not be reset takes its reset from a spare NAND2's output
  instead.
* Scan: the flops are scan flops like every other and are stitched into the
  chains of their domain, so the scan shift test covers them and an ECO
  that uses one keeps it in a chain without new scan wiring. With D tied
  low and the reset applied, each holds 0 in function and never toggles.
* They are not marked do-not-touch: the tree builder stops on a
  do-not-touch register, and repair does not remove a register.

The largest distance from a standard cell to the nearest spare of each kind
is measured on the routed layout by ``scripts/spare_distance.py`` (``make
spare-report``); the figures are in the run record of release 2.1.

A change in metal alone frees the spares' inputs from their tie net, joins
the spares into the nets that the change needs, removes the old wiring of
every changed net and routes those nets again, with no cell added, moved,
resized or removed; antenna diodes would be new cells, so the new nets must
pass the antenna rules by their wiring alone. Release 2.1 rehearsed this
with a change that kept the function (run record of release 2.1, section
Metal-only rehearsal), and release 2.2 makes its status page so (section
Release 2.2: the status page as a metal-only ECO).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit e8a4ee9, after the first full pass to GDS. The
outline above is fixed from then on: core 1,887.36 x 1,512.00 um, die
1,907.52 x 1,534.68 um (die_area_um2 2,927,433). An RTL change after the
freeze needs a reason from a report, a review finding or a failing test,
named in its commit. These changes were made after the freeze, from the
second review of the plan (rows C1 to C4 of the design review), a test
that failed on the first of them, and, for release 1.1, lines of the
sign-off power run of release 1.0 (typical corner, the testbench workload,
flop power, clock duty and Q toggles a cycle of each register group):

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - dfaf3a5
     - energy shift of 10 bits instead of 7
     - C1: a preamble at the front end's set level saturated and was
       reported in the wrong bin
   * - 911ab4a
     - status marker cleared at the update, lost requests issued again,
       core ready flag into ``clk_ring``
     - C4: a core reset swallowed a request, and the frame read back looked
       like a status
   * - 77aba49
     - no reset on the shadow configuration and the status snapshot
     - ``+test=core_reset`` failed: a core reset just after the acknowledge
       cleared the snapshot while the ring loaded it
   * - 2c1df0b
     - clock gates in place of the load enables of each correlator's sums,
       half sums, four banks of position sums, previous word and boundary
       words
     - ``u_correlator0.sums``: 576 flops, 1.365 mW at clock duty 0.58, Q
       toggles 0.004 a cycle. ``half_i`` and ``half_q``: 144 flops, 0.34 mW,
       0.004. ``sum_i`` and ``sum_q``: 144 flops, 0.46 mW, 0.046.
       ``previous_word``: 64 flops, 0.30 mW, 0.139. ``first_boundary`` and
       ``last_boundary``: 64 flops, 0.15 mW, 0.001 (each alike in
       ``u_correlator1``)
   * - 94a885f
     - a clock gate for each staging lane and phase and each write queue
       word of the sample buffers
     - ``u_buffer0.staging``: 112 flops, 0.426 mW at clock duty 1.00, Q
       toggles 0.002 a cycle. ``write_queue``: 128 flops, 0.487 mW, 0.002
       (alike in ``u_buffer1``)
   * - 318081e
     - a clock gate for each SRAM's write data in the energy store
     - ``u_back_end.u_store.sram_write_data``: 384 flops, 0.563 mW at clock
       duty 0.27, Q toggles 0.003 a cycle
   * - ce924fe
     - clock gates on the code generator's segment and running registers
     - ``u_code.segment_x``: 25 flops, 0.11 mW at clock duty 1.00, Q toggles
       0.000 a cycle. ``running_x``: 25 flops, 0.21 mW, 0.26 (alike for y)
   * - 4e7703e
     - clock gates on the sequencer's search settings and longest sweep
     - ``u_sequencer.longest_sweep``: 14 flops, 0.08 mW at clock duty 1.00.
       ``threshold_k``: 8 flops, about 0.05 mW, Q toggles 0
   * - b9e4d97
     - clock gates on the core's configuration and status snapshot, with
       their load conditions kept
     - ``u_control.status_snapshot``: 56 flops, 0.332 mW at clock duty 1.00,
       Q toggles 0.000 a cycle. ``cfg_code`` and ``cfg_threshold``: 13 and
       8 flops, about 0.05 mW each, Q toggles 0
   * - a772f45
     - release 2.2's status page patches applied to ``rtl/``
     - release 2.2's function, taken into the base layers of release 2.3's
       new layout
   * - 5695f8e
     - the sweep of segment s starts with sample 512 s + 639
     - the ``late_pause`` cases failed: a pause just after sample
       512 s + 637 or 638 let delays 114 to 127 read an unwritten word

Power and clocks
----------------

The power grid stops at TopMetal1, because TopMetal2 belongs to the chip
grid. It has Metal1 rails on every row, Metal5 straps over the SRAMs that
cross their Metal4 supply stripes, and vertical TopMetal1 straps (5 um wide,
60 um pitch) that are the block's supply pins. Within 25 um of the gap
sides of the store's columns, the straps have no rail via stacks in the
SRAMs' pin halos, because each stack takes a track of Metal2 to Metal5 in
its routing cell, and at the gap's mouths those cells have none to spare.
The rails there are fed from the next straps. Each rail joins a strap through
a via stack two cuts wide (0.7 um). A stack as wide as the strap would leave
Metal2 and Metal4 only two tracks in each routing cell under the straps, and
global routing overflowed there. The chip's TopMetal2 straps
are assumed to cross them at the points that the Integration notes give,
and the static drop is judged from those points against the block's 1.0%
share of the 3% per rail (Integration notes, Power).

Both clock trees start at their pins in the north gap. The ``clk_core`` tree
runs its trunk straight to the centre and keeps the insertion delay at most
2.7 ns at the slow corner, which the top matches at the east neighbour. The
eight SRAM clock pins hang on their own branch from the root, ahead of the
registers that drive them (0.77 to 0.82 ns at the store and 1.25 to 1.28 ns
at the sample buffers, means at the slow corner), because the SRAM inputs
need about 0.93 ns of hold at the slow corner and 0.37 ns at the fast one.
The read data, which appears about 5.25 ns after the SRAM clock, needs no
lead: it met setup with 0.7 ns to spare at the store and 0.9 ns at the
sample buffers even without one. Hold is repaired to 0.1 ns on the estimated
wires before routing, then once more at the SRAM inputs with 0.13 ns more
uncertainty on their clock pins, because the estimates put those inputs up to
0.13 ns safer than the routed layout. On the extracted routed wires it is
repaired to 0.09 ns, because sign-off's extraction at the fast corner reads
up to 0.039 ns less than the flow's.
Clock gates
~~~~~~~~~~~

Clock gates stop the correlators, the back end and the report queue's
storage between sweeps. Within those, and in the sample buffers and the
control, every register group that holds for long stretches has a gate of
its own in place of its load enable, so its flops see a clock edge only
when they load and lose their hold multiplexers. A gate's enable is a
register or a short function of registers in ``clk_core``, because the gate
sits earlier in the clock tree than its flops. Every gate takes ``test_mode``
on its test enable. The scan shift simulation and the four-state reset check
run on the routed netlist, so they take in every gate (67 at C = 4, 63 at
C = 8), and both passed in the sign-off run of commit 2b99f42 (8 chains
shifted with no wrong bit, 1,644 output checks with none unknown) and again
on release 2.0's routed netlist at C = 8.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Share of flops
     - Gate enable
     - Why gated
   * - ``u_correlator*.sums``
     - 1,152
     - 16.7%
     - ``output_load``
     - loads once a delay (256 / C cycles)
   * - ``u_correlator*.half_i``, ``half_q``
     - 576
     - 8.3%
     - ``hold_load``
     - loads once a delay
   * - ``u_correlator*.sum_i``, ``sum_q``, one gate per bank (16 / C banks of
       18 C flops)
     - 576
     - 8.3%
     - ``bank_enable``
     - each bank loads one cycle in 16 / C
   * - ``u_correlator*.previous_word``
     - 128
     - 1.9%
     - ``capture_load``
     - loads on SRAM reads only
   * - ``u_correlator*.first_boundary``, ``last_boundary``
     - 256
     - 3.7%
     - ``first_boundary_load``, ``last_boundary_load``
     - load once in eight delays
   * - ``u_buffer*.staging``, one gate per lane and phase
     - 224
     - 3.2%
     - beat, phase and lane
     - each byte loads once in 16 beats
   * - ``u_buffer*.write_queue``, one gate per phase
     - 256
     - 3.7%
     - beat at lane 7 of the phase
     - each word loads once in 16 beats
   * - ``u_back_end.u_store.sram_write_data``, one gate per SRAM
     - 384
     - 5.6%
     - ``write_due``
     - loads on its SRAM's writes only
   * - ``u_code.segment_x``, ``segment_y``
     - 50
     - 0.7%
     - search start, or a step at the sweep's end
     - loads once a segment
   * - ``u_code.running_x``, ``running_y``, ``code``
     - 54
     - 0.8%
     - ``code_step``
     - stands still between sweeps
   * - ``u_control.cfg_*``
     - 26
     - 0.4%
     - the configuration request
     - loads on an update only
   * - ``u_control.status_snapshot``
     - 56
     - 0.8%
     - ``snapshot_load``
     - loads on a status read only
   * - ``u_sequencer.last_segment``, ``threshold_k``, ``slot_number``
     - 16
     - 0.2%
     - search start
     - loads once a search
   * - ``u_sequencer.longest_sweep``
     - 14
     - 0.2%
     - search end
     - loads once a search

Together these are 3,768 of the 6,901 flops (54.6%), behind 62 gates. With
the five gates that were there before, 6,309 flops (91.4%) sit behind one
of 67 gates. The counts are from the synthesized netlist of commit b9e4d97
(``make synth``, 2026-12-20), at C = 4. The table's groups keep their flop
counts at C = 8, where each correlator has 2 bank gates in place of 4. The
synthesized netlists of commit 3327c56 (``make synth`` at both widths,
2026-12-21), which hold release 1.2's registers too, put 6,489 of 7,089 flops
(91.5%) behind one of 63 gates at C = 8, and 6,341 of 6,949 (91.3%) behind
one of 67 at C = 4.

The new gates hang on the free clock, beside the correlator and back-end
gates rather than behind them. Every correlator load falls in a cycle that
the correlator's gate lets through, and a write due keeps the store busy
and so the update gate open. Assertions in the sequencer and the store
check both in every testbench run.

Because ``test_mode`` opens every gate, a register whose gate replaced its
load enable loads on every edge while ``test_mode`` is high. The status
snapshot must hold while it crosses, and the configuration must come only
from a good frame, so both keep their load conditions behind their gates.
The report queue's entries keep their enable behind the storage gate,
because the queue's head must stay a copy of its entry through a reset in
test mode. The testbench's reset in test mode passes unchanged.

With the gates in place the block draws a third less at the workload
(typical corner). The release 1.0 figures are those of its sign-off power
run, the release 1.1 figures those of the sign-off run of commit 2b99f42
(2026-12-20), and the release 2.0 figures (C = 8) those of its sign-off run
(run record of release 2.0).

.. list-table::
   :header-rows: 1

   * - Power at the workload
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Total
     - 36.05 mW
     - 22.81 mW
     - 22.88 mW
   * - Flops
     - 18.24 mW
     - 9.47 mW
     - 9.35 mW
   * - Clock network (buffers, SRAM branch and gates)
     - 8.50 mW
     - 4.61 mW, of which 0.18 mW in the 67 gates
     - 4.50 mW, of which 0.15 mW in the 63 gates

Some groups are left as they were. The read-data capture registers, the
Hadamard row sums and the correlator windows load on every edge of their
clock and have no enable to take. The queue's head and output registers
load on ``report_ready``, an input, which must not reach a gate's enable.
The store's SRAM addresses (8 flops per SRAM) and the sequencer's pending
words and sweep counters are too small or load too often to pay for a
gate.

Idle and search activity
~~~~~~~~~~~~~~~~~~~~~~~~

A search runs from the ``clk_core`` edge after the one that accepts its
starting strobe until its last report has been queued or dropped. Outside
every search (after a reset and between searches) and with ``test_mode`` low,
the block must draw only what the stream and the register ring need:

* none of the six store SRAMs is enabled,
* a sample buffer SRAM is enabled only to write a finished word,
* no clock gate passes an edge, except the sample buffers' 28 lane gates and 4
  queue gates, which follow the stream's beats, and the control's
  configuration and snapshot gates, which follow ring updates and status
  reads.

During a search of S segments each SRAM is enabled in exactly these cycles:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Reads
     - Writes
   * - Each store SRAM
     - 256 (S - 1)
     - 256 S
   * - Each sample buffer SRAM
     - 4,000 S
     - one for each finished word

A store SRAM holds two words of each delay, which are written once in every
segment and read once in every segment after the first (Energy store). A
sample buffer SRAM is read 250 times for each eight delays at either width,
32 times for each of the delays with r = 0 and r = 1 and 31 times for each of
the other six (Sample buffer). It is written once for each finished word,
whether or not a search runs: a word is finished by each beat whose sample
falls at position 14 or 15 of its group of 16, counted from the last starting
strobe or from the reset.

The testbench judges these rules wherever an activity monitor is bound to
every clock gate cell (``sg13g2_slgcp_1``) and every SRAM macro, by module
name, so the same runs serve the RTL and both netlists. It takes the end of
each search as the end of the busy window against which it already checks the
reports, 216 cycles (12 beats of 18 cycles) after the last sweep's nominal
end, counted from the edge at which the beat that starts that sweep was sent.
``make power-check`` binds the monitors for the RTL, and ``make power-check-
netlist`` for the synthesized and the routed netlists. The sign-off bench is
built without them, because its rules keep the testbench outside the design,
so it does not judge these rules. The two reset runs are judged only until
their stream starts, because a reset ends a search early.

Figures the testbench prints
----------------------------

The workload run is one search of four segments with preambles present, at
the full sample rate. It prints ``FIGURE segment_cycles N``, the longest sweep
read from the status frame after the search. It must be at most the sweep
of the chosen width (8,192 at C = 4, 4,096 at C = 8). A run of 16
segments prints ``FIGURE report_latency_cycles N``, the largest number of
``clk_core`` cycles from the beat carrying the last sample of a preamble's
last chip to the edge at which its report is first valid (at most 36,864).

Release 1.2: the change and its ECO
-----------------------------------

Release 1.2 added the signature exclusions (Data path, section Signature
exclusions) to the routed layout of release 1.1 by a functional ECO. At
release 1.2 (commit 6f89974) the RTL, testbench, constraints and flow of
release 1.1 stayed as they were, and the change was kept as patches in
``eco/`` that the build applied to a copy of the sources. The main line has
since taken the change into ``rtl/`` and ``tb/``, and release 1.2 rebuilds
from its own commit. The ECO stage below stays in the flow for a later
change: you put that change's patches in ``eco/`` and name the routed start
in ``ECO_START``, and ``make eco-layout`` stops when ``eco/`` holds no
patch.

RTL change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - New registers
   * - ``bp_ring``
     - the shadow configuration takes frame bits 49:8 (42 bits) under the
       same load condition as before (an update edge with a good check field)
     - 16 in ``clk_ring``, no reset, like the other shadow bits
   * - ``bp_control``
     - ``cfg_exclusions`` is loaded with the other fields on a request with a
       good frame, under the existing configuration clock gate, and cleared
       to 0 by the core reset
     - 16 in ``clk_core``
   * - ``bp_sequencer``
     - ``exclusions`` is taken at the starting strobe with the threshold and
       slot number, under the existing search-settings clock gate, and
       cleared by the core reset
     - 16 in ``clk_core``
   * - ``bp_back_end``, ``bp_detector``
     - the exclusions pass to the detector. In the report step a
       candidate is valid only if its peak exceeds the threshold and its
       signature is not excluded; nothing else in the step changes
     - none; the next state of ``candidate_valid`` changes

The reference model and the case generator take the exclusions as well, so
that exclusion cases have generated expected files. With no exclusion every
committed case stays the same byte for byte (``make cases-check``).

No port, clock, clock gate, SRAM connection or status bit changes. The
detector keeps its exclusion term (``signature_allowed``) as a net of its own,
so that the ECO can join it to the comparison's existing logic by one gate. The new
configuration bits cross from ``clk_ring`` to ``clk_core`` as held data
qualified by the update toggle, exactly like the old ones, so the crossing
rules, the constraints (which name clocks, not registers) and the sign-off
crossing list (``u_ring.shadow_config*``) cover them unchanged. The timing
exceptions' endpoint counts grow by the new configuration registers (section
Timing exceptions gives the counts of each release).

The ECO
~~~~~~~

The ECO stage starts from release 1.1's routed database and changes it as a
block owner would by hand, with no step of the full flow run again:

1. Synthesize the patched RTL with the synthesis settings of release 1.1.
2. Compare the two synthesized netlists and list the registers that the
   patch adds or whose next state it changes. Copy each such register's
   fan-in cone, up to register outputs, SRAM outputs and ports, into the
   database. Where a gate of the cone computes the same function of the same
   database nets as a gate that is already there (through buffers and
   sizing), the existing gate is used instead of a copy.
3. Move each changed register's data pin to its new cone, and remove the
   gates that then drive nothing (the dead part of the old cone).
4. Swap every new flop for the scan flop, join it to its clock (the net of
   the clock-tree leaf buffer or clock gate output nearest to it, in the
   right gated branch) and its reset, and insert it into the scan chain of
   its clock domain next to its nearest chained flop.
5. Place the new cells legally near their connections with every start cell
   fixed, so no start cell moves. Fill is taken out around them and put
   back.
6. Route the changed nets incrementally, repair antennas, fill, and write
   the database, DEF, netlist and GDS. Thread counts are pinned, so a second
   run from the same inputs gives the same database.

New cells take their instance names from the patched synthesized netlist (new
registers keep the names that synthesis gives them, such as
``u_ring.shadow_config[26]``), and the other new cells and nets start with
``eco_``. The crossing list, the equivalence checks, the scan check and the
activity monitors all find the new registers by those names.

The ECO's sign-off configuration freezes the start's pins, pin order,
outline and placement, and names each cell that it removes.

ECO targets
~~~~~~~~~~~

Synthesis of the patched RTL with release 1.1's settings gives 48 flops more
(6,949) and 154 cells more without buffers (25,640 against 25,486; 48 flops
and 106 gates, part of it the synthesis choosing other gates away from the
change). An ECO copies only the changed cones, but the new flops need branches
of the clock, reset and scan-enable trees, because the leaves next to them are
at the fanout limit of 8. The targets are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``
     - at most 202
     - the synthesized difference without buffers (154 cells), and one
       branch buffer for every new flop (48)
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - setup slack
     - at least +0.217 ns
     - release 1.1's bar
   * - fast-corner hold slack
     - at least +0.047 ns
     - release 1.1's bar
   * - power
     - at most 32.4 mW
     - release 1.1's goal
   * - standard-cell area
     - at most 775,650 um\ :sup:`2`
     - release 1.1's goal

The cell ceiling was written into the ECO's sign-off configuration before its
first sign-off run. It was derived after the first trial placements of the
edit (commit 1fdb868 and before), not before every ECO run. The patch
computation itself, a count of the cones to copy, gave 137 cells before any
placement.

Release 2.2: the status page as a metal-only ECO
------------------------------------------------

Release 2.2 adds the status page (section Register ring and crossings) to
release 2.1's routed layout (commit 54c1ce0) in metal alone: no base-layer
cell is added, removed, moved or resized, and spare cells (section Spare
cells) do the work. At release 2.2 (commit f22893b) the RTL, testbench,
constraints and flow of release 2.1 stayed as they were, ``make final``
rebuilt release 2.1's routed layout, and the change was kept as patches in
``eco/`` that the build applied to a copy of the sources. The main line has
since taken the change into ``rtl/`` and ``tb/`` (section Release 2.3), and
release 2.2 rebuilds from its own commit; the patches, ``eco/eco.mk``, the
ECO stage and its sign-off configuration stay in the tree for the record, but
they are not part of the build from release 2.3 on.

RTL change of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - New registers
   * - ``bp_ring``
     - the shadow configuration takes frame bits 50:8 (43 bits) under the
       same load condition as before (an update edge with a good check field)
     - ``shadow_config[42]`` in ``clk_ring``, no reset, like the other shadow
       bits
   * - ``bp_control``
     - ``cfg_status_page`` is loaded from ``shadow_config[42]`` with the other
       fields on a request with a good frame, under the existing configuration
       clock gate, and cleared to 0 by the core reset. The snapshot takes
       ``cfg_exclusions`` in place of bits 4:0 of the searches completed and
       bits 13:3 of the longest sweep (snapshot bits 45:30, status bits 49:34)
       when ``cfg_status_page`` is 1
     - ``cfg_status_page`` in ``clk_core``
   * - ``bearing_prach``
     - the shadow configuration bus between the two units is 43 bits wide
     - none

No port, clock, clock gate, SRAM connection or search changes. The new bit
crosses from ``clk_ring`` to ``clk_core`` as held data qualified by the
update toggle, exactly like the other configuration bits, so the crossing
rules and the constraints (which name clocks, not registers) cover it
unchanged; the sign-off crossing list names the spare flop that holds it.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL (``make eco-synth``) shows the difference: two
registers with a hold gate each (an AOI22 and an inverter with the load
enable and its complement, as for every register with a load condition), and
a two-way selection by the page in each of the 16 snapshot bits (an AOI22 a
bit ahead of the snapshot's hold). It has 2 flops more than release 2.1's
synthesis (7,091) and 81 cells more without buffers (26,509), most of them
synthesis choosing other gates away from the change. The logic is
mapped by hand onto spares as below, and ``eco/status_page.tcl`` finds the
registers, nets and the nearest free spares of each kind by query on the
routed database:

* The shadow bit: the ``clk_ring`` spare flop nearest the shadow registers;
  its D from a spare MUX2 of its cluster that selects ``shift_reg[50]`` when
  the shadow's existing load enable is 1 and the flop's own output
  otherwise. Its reset pin leaves the ring reset net for a constant 1, the
  output of a spare NAND2 of its cluster whose inputs stay tied low (section
  Spare cells), so the bit has no reset, like the rest of the shadow.
* The status page bit: the ``clk_core`` spare flop nearest the control's
  configuration registers, on the ungated branch; its D from a spare MUX2 of
  its cluster that selects the shadow bit when the configuration's existing
  load enable is 1. The enable is the one that the synthesized netlist
  already gives the configuration registers' hold gates, so the load happens
  in the same cycle as the other fields'; on the ungated clock the hold
  multiplexer does the clock gate's work, which the equivalence check proves
  as an enable. It keeps the core reset net that it has.
* The page multiplexers: 16 spare MUX2s, one a status bit, in the clusters
  nearest the snapshot registers. Each takes the snapshot register's
  present data input (the counter or sweep bit) on A0 and the exclusion bit
  on A1, and its output goes to the pin of the snapshot's hold gate that the
  counter or sweep bit drove. The page bit reaches their selects through two
  spare BUF4s, each driving at most 8 selects (the Liberty fanout limit).

The spare flops keep their clock, scan enable and chain connections, so
their chains are as long and in the same order as in release 2.1, and the
scan shift test covers them. In capture they now take live data, and the
shadow bit's flop is no longer cleared by ``rst_ring_n`` in ``test_mode``, so
scan patterns made for release 2.1 do not apply. In a four-state simulation
the shadow bit is unknown until the first good frame, like the other shadow
bits. The flops keep the spares' names, and the sign-off crossing list names
the shadow bit's. Which clusters serve, the fan-outs and the longest new net are
in the mapping table below, which the stage writes before it routes.

The mapping that ``make eco-map`` writes (commit 359a48c, on release 2.1's
routed layout, ``6_final.def`` MD5 88407149) is below. The distance is
between cell centres, Manhattan, from the spare to the register or hold gate
that it serves.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare (cluster)
     - Serves
     - Distance
   * - shadow bit (``clk_ring``, no reset)
     - ``sdfrbpq_1`` (24)
     - ``u_ring.shadow_config``
     - 59 um
   * - its hold multiplexer
     - ``mux2_1`` (24)
     - the same
     - 36 um
   * - its constant reset (1)
     - ``nand2_2`` (24), inputs tied low
     - the shadow bit's ``RESET_B``
     - 5 um
   * - page bit (``clk_core``)
     - ``sdfrbpq_1`` (28)
     - ``u_control.cfg_enable``
     - 63 um
   * - its hold multiplexer
     - ``mux2_1`` (28)
     - the same
     - 78 um
   * - page selects
     - ``buf_4`` (21), ``buf_4`` (28)
     - 8 multiplexers each
     - 26, 28 um
   * - status bits 34 to 49
     - ``mux2_1`` in clusters 28, 21, 21, 23, 14, 23, 14, 41, 38, 34, 34, 22,
       22, 17, 26, 26
     - the snapshot's hold gates
     - 79 to 342 um

The status bits' multiplexers are paired with their bits shortest first, by
the sum of the distances to the hold gate, the counter or sweep bit and the
exclusion bit. Clusters 24 and 28 give their second MUX2 to the hold
multiplexers, so the 16 bits take MUX2s from 10 clusters. A spare is used
only if a Via1 still fits on each pin that the change joins, with the
spacing of its Metal2 pad to other nets' Metal2 and of its cut to their
Metal1, because every other net keeps its wiring: 17 MUX2s and one BUF4 are
shut in so, among them the second MUX2 of cluster 24 and both of cluster 30,
which the first mapping had taken (three of their outputs gave the router no
way in). The stage stops if a spare stands over 400 um from what it serves,
since the clusters were spread so that every cell has each kind within 334 um.

Fan-outs after the change, against the Liberty limit of 8: each page select
drives 8 multiplexer selects; the shadow and configuration load enables
(``net2805`` and ``net2635``, the copies of the enable at the hold gates of
``shadow_config[41]`` and ``cfg_enable``) go from 6 to 7; an exclusion bit or
a counter bit drives 4, a sweep bit 2, the page bit 4 (its hold multiplexer,
the two buffers and the next flop's scan input) and the shadow bit 3. The
ring reset net that the shadow bit leaves keeps 3 loads. The longest new
net, routed, is a page select of 986 um; the other new nets are at most
about 400 um. Every new net is a single-cycle path of ``clk_core`` or a path
of ``clk_ring``, except the shadow bit into the page bit's multiplexer, which
is a crossing under the constraints' bound of one ``clk_core`` period.

The ECO of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

``make eco-final`` runs ``eco/status_page.tcl`` on release 2.1's routed
database, as a change in metal alone:

1. Find the registers, the hold gates and their load enables, and the free
   spares by query, and map the change as above.
2. Free the chosen spares' inputs from their tie nets, join them into the
   change's nets, and take out the old wiring of every changed net (the new
   nets, the nets that gain or lose a pin, and the tie nets that lose pins).
3. Hold the wiring of every other net: its shapes stand as special wiring
   while the changed nets are routed, because the router otherwise moves
   routed neighbours and clock trunks to make way (39 nets in the first
   trial, three clock nets among them). Route the changed nets on Metal2 to
   Metal4, with antennas cured by metal bridges alone, and put the held
   wiring back as it was.
4. Stop if any cell differs from the start (master, place or orientation),
   if any other net's wiring differs, if an antenna violation remains, or if
   the changed wiring reaches Metal5 or above.
5. Write the database; the flow's final report, DEF and GDS follow. Fill
   cells stay as they are. The thread count is pinned, and a second run gives
   the same DEF (MD5 e3ee0ded, twice on 2026-12-21).

Masks: the stage routes the changed nets on Metal2 to Metal4 and reaches
the cells' Metal1 pins by Via1. The GDS layers compared with release 2.1's
(``make eco-masks``, run record of release 2.2) show six masks changed:
Via1, Metal2, Via2, Metal3, Via3 and Metal4; the Metal1 mask shows no
difference. Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 stay, and the sign-off configuration freezes them with
the base layers, the clock tree, the ports, pins, pin order and outline of
release 2.1's routed layout. Metal1 is left out of that list because
sign-off's frozen check counts a new Via1's bottom enclosure as a Metal1
change (73 of the nets in a trial with Metal1 listed).

ECO targets of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - a change in metal alone
   * - ``nets_rerouted``
     - at most 82
     - the nets whose connections the mapping changes: 21 new, 38 that gain or
       lose a pin, and 23 spare tie nets that lose pins
   * - setup slack, func, slow corner
     - at least +0.217 ns
     - release 2.1's goal
   * - hold slack, every mode and corner
     - at least +0.047 ns
     - release 2.1's goal
   * - standard-cell area
     - at most 750,000 um\ :sup:`2`
     - release 2.1's goal (the spares were counted in it)
   * - power at the workload
     - at most 32.4 mW
     - release 2.1's goal

The first mapping, before any route, changed 81 nets, and that figure was
the first goal. The first route trials found three spare outputs shut in by
wiring that must stay, the stage then took only spares with open pins, and
that mapping changes 82. The goal was set to 82 then, before the first
sign-off run of the ECO layout.

Release 2.3: sweep start and a new layout
-----------------------------------------

Release 2.3 starts the sweep of segment s with sample 512 s + 639 in place
of 512 s + 637 (sections Sweeps and Sample buffer), so that every word that
a sweep reads is finished when it starts, at any beat spacing. Every sweep,
busy window and report comes 2 beats (36 cycles) later than in release 2.2;
the segment time stays 4,096 cycles at C = 8.

The status page of release 2.2 is in ``rtl/`` and ``tb/``, and release 2.3
is a new layout from synthesis to GDS with release 2.1's flow, floorplan,
outline, pins and spare-cell plan (section Spare cells): every mask is new.
Its spares are 782 cells in 48 clusters, 14 of them with a flop (11 on
``clk_core``, 3 on ``clk_ring``), 9,598 um\ :sup:`2` and 134 nW of leakage
(``make spare-report``): in this placement 11 clusters lie within 100 um of
a register on ``clk_core``'s ungated branch, against 13 in release 2.1's.
The run record of
release 2.3 (``runs/release_2_3.rst``) gives the runs and figures.
