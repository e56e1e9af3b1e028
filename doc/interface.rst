bearing-prach interface
=======================

This document gives everything that you see at the ports of
``bearing_prach`` and in its ring registers. The arithmetic behind the
reported figures is in the Specification, sections Data path and Detector.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Budget in func
   * - west
     - ``s_axis_tdata``
     - in
     - 16
     - ``clk_core``
     - input 3.26 ns
   * - west
     - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - input 3.26 ns
   * - west
     - ``s_axis_tuser``
     - in
     - 5
     - ``clk_core``
     - input 3.26 ns
   * - east
     - ``report_data``
     - out
     - 48
     - ``clk_core``
     - output 4.70 ns
   * - east
     - ``report_valid``
     - out
     - 1
     - ``clk_core``
     - output 4.70 ns
   * - east
     - ``report_ready``
     - in
     - 1
     - ``clk_core``
     - input 4.70 ns
   * - north
     - ``ring_si``, ``ring_update``
     - in
     - 1 each
     - ``clk_ring``
     - input 16 ns (40%)
   * - north
     - ``ring_so``
     - out
     - 1
     - ``clk_ring``
     - output 16 ns (40%)
   * - north
     - ``clk_core``, ``clk_ring``
     - in
     - 1 each
     -
     -
   * - north
     - ``rst_core_n``, ``rst_ring_n``
     - in
     - 1 each
     - asynchronous
     -
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - both (shift only)
     - 40% of the clock in shift
   * - north
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - both
     - 40% of the clock in shift

Port delays count from the mean clock arrival at the registers. Every input is
driven by ``sg13g2_buf_4``. Outputs carry 10 fF, and the east outputs 20 fF.
Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.

Sample stream (west)
--------------------

A beat is accepted on a rising edge of ``clk_core`` with ``s_axis_tvalid``
high. There is no ``tready``: the block takes every beat that arrives while
its core is out of reset. Beats come at 7.68 MS/s, one every 18 cycles, and
must never come closer than 18 cycles. They may come later, with pauses of
any length: a sweep starts on a sample count, once every word that it reads
has been finished (Specification, section Sample buffer). Each beat holds one sample for each
antenna:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``s_axis_tdata[3:0]``
     - antenna 0, I
   * - ``s_axis_tdata[7:4]``
     - antenna 0, Q
   * - ``s_axis_tdata[11:8]``
     - antenna 1, I
   * - ``s_axis_tdata[15:12]``
     - antenna 1, Q
   * - ``s_axis_tuser[0]``
     - access-slot strobe
   * - ``s_axis_tuser[4:1]``
     - access-slot number (0 to 14; 15 is passed through)

Beats alternate between the on-time and the half-chip-late sample of each
chip. The strobe marks the beat that carries the on-time sample of the slot's
first chip. ``s_axis_tuser`` is read only on a beat.

A strobe starts a search if the searcher is enabled and idle. It is ignored
and counted (status bits 55:52) if a search is in progress, and ignored
without a count if the searcher is disabled.

Reports (east)
--------------

``report_valid`` and ``report_data`` follow the usual valid and ready rules.
A report is transferred on a rising edge of ``clk_core`` at which both
``report_valid`` and ``report_ready`` are high. While ``report_valid`` is high
and ``report_ready`` low, ``report_data`` holds. ``report_valid`` never falls
without a transfer, except at a core reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - access-slot number of the search
   * - 43:40
     - signature (0 to 15)
   * - 39:38
     - bin: 0 for 0 Hz, 1 for +7.5 kHz, 2 for -7.5 kHz (3 is never sent)
   * - 37:31
     - delay in half-chips (0 to 127)
   * - 30:15
     - peak cell energy, the sum over segments and antennas
   * - 14:0
     - noise, the mean cell energy of the search saturated at 32,767

A search sends at most 16 reports, in increasing signature order, after its
last segment's sweep. A report whose peak is not strictly greater than the
threshold is not sent. From release 1.2, a report of a signature that the
search excludes (configuration frame bits 49:34) is not sent either, and
never counts as dropped. The reports of the other signatures enter the queue
in the same cycles as they would with no exclusion. While ``report_ready``
holds reports back, those after an excluded one can leave earlier, and fewer
are dropped at a full queue. Reports of one search all carry the same slot number
and noise.

Register ring (north)
---------------------

The ring is clocked by ``clk_ring``. The shift register is 64 bits wide.

.. list-table::
   :header-rows: 1

   * - ``ring_update`` at the edge
     - Action
   * - 0
     - shift right: bit 63 takes ``ring_si``, ``ring_so`` shows the new bit 0
   * - 1, and 0 at the previous edge
     - update: hold, check the frame, copy it to the shadow configuration if
       the check field is 0xA5, else count it; flip the update toggle and
       clear bits 3:0
   * - 1, and 1 at the previous edge
     - hold; load the status frame when the acknowledge arrives

To write a configuration and read the status, you:

1. drive ``ring_si`` with bit i of the configuration frame before edge i,
   i = 0 to 63, with ``ring_update`` low, and read ``ring_so`` before each
   edge: before edge i it shows bit i of the status frame that the last
   update returned,
2. raise ``ring_update`` for at least 7 edges, then lower it,
3. take the frame read out as a status only if its bits 3:0 are 0x5.

``clk_ring`` may stop between frames once the status of the last update has
returned. It must run while a request is pending.

Frame layouts are in the Specification, section Register ring and crossings.

From release 1.2, frame bits 49:34 exclude signatures: set bit 34 + s for
each signature s that the cell does not offer (the PRACH available
signatures), and write bits 63:51 as 0. From release 2.2, frame bit 50
selects the status page: at 1, status bits 49:34 return the exclusions in
force in the core, in the same places as in the configuration frame. A frame with bits 63:34 at 0 behaves
exactly as in release 1.1. A host written for release 1.1 must write 0 in
bits 63:34, because 1s there now exclude signatures. After a core reset no
signature is excluded.

From release 2.2, to change the exclusions and confirm them in one frame,
you:

1. write a frame with the new exclusions in bits 49:34 and bit 50 at 1,
2. check that its status has marker 0x5 and that status bits 49:34 equal
   frame bits 49:34, bit for bit.

If the previous status shows 15 in bits 63:60, reset the ring first and
expect 0 there.

A good frame loads every field, the page bit with them, in the same cycle,
and the status is taken after that load, so equal bits show that the new
exclusions are in force. No status bit shows the page, so you must also
check that bits 63:60 (frames refused) equal those of the previous status: a
refused frame leaves the exclusions and the page as they were, so its status
shows the old exclusions if the page was already 1, or page 0 if it was 0,
where bits 49:34 hold counter and sweep bits that can equal any pattern. Its
count in bits 63:60 rises by one, unless it stands at 15: a ring reset
clears the count and keeps the configuration. Repeat a refused frame. The
searcher need not be disabled. A search whose starting strobe came in the
update's cycle or before keeps the exclusions that it sampled. The
confirmation holds until the next core reset, which returns the core to page
0 with no exclusion and which a status taken before it cannot show: after a
core reset, write the exclusions again. On page 1 the searches-completed field shows only its bits 6:5
(status 51:50) and the longest sweep only its bits 2:0 (status 33:31): write
a frame with bit 50 at 0 to read them whole. After a core reset the page is
0 again. While page 0 is in force, a frame with bits 63:50 at 0 behaves
exactly as in release 2.1. A host written for release 2.1 that wrote 1s into
bit 50, which release 2.1 ignored, now gets page 1.

Up to release 2.1, and for a host written for it, the status frame does not
carry the exclusions, so a status that matches your frame does not show that
its exclusions were taken: a refused frame that differs from the one in
force only in bits 49:34 returns the same status. To change the exclusions
that way, you:

1. write a frame with the new exclusions and the enable bit at 0, and check
   that its status has marker 0x5 and shows the searcher disabled (bit 29 at
   0), then
2. write the same frame with the enable bit at 1, and check that its status
   shows the searcher enabled.

Both frames carry the new exclusions, and a good frame loads every field in
the same cycle, so the second status shows that they are in force. A refused
frame at either step leaves the enable bit where the status shows it, and you
repeat that step. The searcher is disabled for one round trip (about 72
``clk_ring`` edges, 2.9 us), and a strobe in that time starts no search.
The configuration takes effect in the core about 4 ``clk_core`` cycles after
the core first sees the update toggle's change, and at the latest before the
third ``clk_ring`` edge after the update edge. The status frame is loaded on
the fourth or fifth edge after the update edge. A search samples the
configuration at its starting strobe, so a new configuration never changes
a search in progress.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Strobe during a search
     - Ignored, and counted in status bits 55:52 (saturating at 15). The
       search in progress is not disturbed.
   * - Strobe while disabled
     - Ignored, not counted, if no search is in progress. A search in
       progress decides: a strobe during it is counted even if the searcher
       was disabled after it started.
   * - A configuration update reaches the core in the same cycle as a
       starting strobe
     - The search uses the configuration from before that cycle's update.
       The update takes effect for the next search.
   * - Update while a search runs
     - The configuration in force changes at once, and the running search
       keeps the configuration that its strobe sampled, exclusions included.
   * - Queue full with ``report_ready`` low
     - The queue holds 16 reports and the output register one more. Each
       further report is dropped and counted in status bits 59:56
       (saturating at 15). Queued reports are kept and leave in order once
       ``report_ready`` rises.
   * - Both antennas updating one energy word
     - Antenna 0 adds first, antenna 1 adds to its sum in the next cycle, and
       each addition saturates at 65,535. The result is the same as one
       saturating sum of both.
   * - Two sample words finished while the sweep owns the buffer port
     - Both wait in the two-word write queue. No beat is lost at the
       specified rate.
   * - Frame with a wrong check field
     - Ignored and counted in status bits 63:60. The configuration in force
       does not change. The update toggle still flips, so a fresh status
       frame is returned.
   * - Update while the core is in reset, or a core reset before the
       update's acknowledge reaches the ring
     - Issued again by the ring once it sees the core ready, about 0.3 us
       after the core reset ends. The core then loads the frame (if its check
       field was good) and returns a status. If ``ring_update`` has fallen by
       then, the frame read back has bits 3:0 other than 0x5 and carries no
       status, and you repeat the update for one.
   * - Core reset after the core acknowledged, before the ring acted on it
     - Either the ring loads the snapshot taken before the reset (and the
       configuration is at its defaults after the reset), or the reset masks
       the acknowledge and the request is issued again as above. The status
       that you read is a true snapshot in both cases.
   * - ``ring_update`` falls before the status returns
     - The status is not loaded. The update cleared bits 3:0, so the frame
       read back has a marker of 0x0 (no status), with the rest of the frame
       that was shifted in above it. The request is then complete, and a
       later core reset does not issue it again.
   * - Ring reset while a search runs
     - The search runs to its end with the configuration that it sampled,
       and the core keeps its configuration.
   * - Frame with a wrong check field and bit 50 set (release 2.2)
     - Ignored and counted like any refused frame: neither the page nor the
       exclusions in force change, and the status returned shows the page
       that was in force before it.
   * - Core reset between an update with bit 50 set and its status (release
       2.2)
     - As for any core reset before or after the acknowledge: either the
       status taken before the reset returns (page 1, the frame's
       exclusions) and the reset then returns the core to page 0 with no
       exclusion, or the request is issued again and the frame is applied
       after the reset, with its status. After a core reset, write the
       exclusions again and confirm them.
   * - Ring reset between an update with bit 50 set and its status (release
       2.2)
     - The shadow keeps the frame's bits (a good frame loads all 43 in the
       update edge's cycle). The core loads the frame about four
       ``clk_core`` cycles after the update toggle flips, so a ring reset
       that clears on the second edge after the update edge or later finds
       it loaded. One that clears on the first edge after the update edge
       can leave the toggle's change too short to cross, and the core then
       keeps what it held: either way the core holds the whole old or the
       whole new configuration, never a mix. The status does not return (the
       ring reset clears the shift register), so the frame read back carries
       no status: repeat the update, and its status shows what is in
       force.
   * - Update with bit 50 changed while a search runs (release 2.2)
     - The page in force changes at once. The running search, its reports
       and their timing do not change: the page selects only what the
       status frame shows.

Resets and the first transfer
-----------------------------

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the pins and
synchronized in two stages inside. The clock of the domain must run for a
reset to act.

.. list-table::
   :header-rows: 1

   * - Event (counting rising edges of the domain's clock)
     - Core domain
     - Ring domain
   * - Pin falls, edges 1 and 2
     - A transfer on edge 1 or 2 completes at the port, but what it
       delivered is then cleared.
     - Shifts and updates on edges 1 and 2 still happen.
   * - Just after edge 2
     - Every register is cleared. ``report_valid`` falls, queued reports are
       lost, any search stops, the configuration returns to its defaults
       (disabled).
     - The shift register, bad-frame count and toggles are cleared, so
       ``ring_so`` is 0. The shadow configuration is kept.
   * - While the pin is low
     - Beats are dropped, ``report_valid`` is 0, ``report_ready`` is not
       read.
     - The ring does not shift or update.
   * - Pin rises, edges 1 and 2
     - Still in reset: a beat on edge 1 or 2 is dropped, and a strobe on it
       starts nothing.
     - Still in reset: no shift or update on edges 1 and 2.
   * - Edge 3 after the pin rises
     - First edge on which a beat (and a strobe) is accepted.
     - First edge that shifts. The ring takes ``ring_update`` as high during
       reset, so the earliest update is on edge 4, after an edge with it
       low.

A reset of one domain alone does not disturb the other. After a ring reset
the core keeps its configuration. After a core reset the ring keeps its
shift register and shadow, and the core's configuration is back at its
defaults until the next update. The exception is a request still pending at
the ring when the core reset began: the ring issues it again, so its frame
is applied after the reset. A request whose status had already returned is
not applied again.

In ``test_mode`` the synchronizers are bypassed and the pins clear the
registers directly. This serves scan only.
