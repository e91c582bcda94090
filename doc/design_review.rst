PARSLEY-UBA design review
=========================

The plan was reviewed twice before the RTL was written, its floorplan again
at RTL freeze and its clock gating before the gates of release 1.1 were
written. Each review worked
concrete cases through the plan and reported only faults it could show. The
tables keep each failing case, its severity, the fix now in the plan (or the
reason for none) and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``). A covering entry marked "open" has no passing
run yet; the README's results table gives the state of each.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 512-word buffer written linearly from flag - 8 loses the last 8 to
       16 symbols when the preamble starts after the flag, and the fit's
       history before the preamble is missing. A 35 dB burst with 8 wrapped
       words measures about 23 dB.
     - high
     - Ring-addressed writes from flag - 8 that stop ``length`` samples after
       the preamble start P. The record carries the ring address of P. The
       fit and the equalizer are pre-windowed (samples before P read as
       zero), which also removes the new term of the shift update.
     - ``test=lags``: 512-symbol bursts at correlator lags -8, 0 and +8,
       every report compared with the model
   * - R2
     - Matching descriptors by channel alone reports an unnamed or no-show
       burst under the wrong tag, and every later report on that channel
       slips by one.
     - high
     - 16-bit start time in the descriptor, a capture time counter cleared by
       ``desc_time_sync``, each queue entry armed on its own channel and
       matched within 8 symbols; no-show and bad-field descriptors retired
       with their own status.
     - ``test=descriptors``: unnamed bursts between named ones, a no-show, a
       late descriptor and each bad field, one report per descriptor
   * - R3
     - One write context cannot serve back-to-back bursts, which overlap for
       up to 16 symbols, nor a burst on another channel that starts during a
       correlation.
     - medium
     - One write context per buffer. A burst whose search window overlaps a
       running correlation, or that finds no free buffer, is retired as
       busy.
     - ``test=workload`` (back-to-back bursts on one and two channels, no
       loss) and ``test=busy`` (busy status)
   * - R4
     - An AHB access to a domain in reset hangs, because the bridge waits for
       an acknowledge that the reset holds low, and a stale request is
       replayed after the reset.
     - medium
     - Reset state of each far domain synchronized into hclk and asserted at
       once; ERROR response while the target is in reset; the far half
       accepts a request only after seeing it low since its own reset;
       after a host reset the host half raises no request until the far
       half's busy level shows that a transfer taken before it has ended.
     - ``test=reset_alone`` and ``test=reset_bridge``: an access during each
       reset, a reset in each cycle of a bridge transfer, an access in the
       first cycle after each reset ends, and a host reset 50, 70 and 90 ns
       into a report window read that waits behind the report writer, with
       a register read or write in the first cycle after it
   * - R5
     - With the clock mux on raw ``scan_en`` and the gate behind a two-flop
       synchronizer, a 40 ns capture window cuts clk_cap's pulses short.
     - medium
     - Test protocol: ``scan_en`` low for at least three scan_clk periods
       (120 ns) per capture.
     - ``scripts/occ_sim.sh``: each controller with ``scan_en`` falling at
       every phase of its functional clock, two full pulses per capture,
       none in shift; the capture testbench (``test=capture``): clk_cap's
       two pulses counted at ``bus_out`` in six captures through the ports
   * - R6
     - A capture reset clears both bus stages, so about 18 words of zeros
       reach the spectrum analyzer as samples.
     - low
     - ``bus_pipe`` has no reset.
     - The bench compares ``bus_out`` with ``bus_in`` from two cycles earlier
       in every cycle of every run, across every capture reset
   * - R7
     - The compute spine had about 90 um of width. The sample window alone
       overfilled it, and about 300 signals had to cross it north to south.
     - high
     - Capture strip 250 um, spine 200 um beside the buffers, lane stack
       805 um, and the area above the buffers given to the sequencer, scalar
       and measurement units (scaled to the synthesized die).
     - First placement: density map and global-route congestion read
       against the region table, recorded in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With a "seen low" rule in every receiver, a compute reset while a
       filled buffer waits finds ``buf_full`` already high and never accepts
       it, so the buffer is lost; with both buffers lost every later burst is
       busy. A host reset while a report is ready locks its slot the same
       way.
     - high
     - The seen-low rule is kept only in the register and configuration
       bridges. The buffer handoff, the retired-descriptor crossing and the
       report event accept a level that is already high after the
       receiver's reset.
     - ``test=reset_alone``: a compute reset while a filled buffer waits,
       and a host reset while a report is ready
   * - S2
     - A 511-symbol preamble of full-scale samples gives a diagonal of the
       normal equations of about 2.3e9, which wraps the signed 32-bit bank
       field and spoils the pivots, taps and MER. The workload's 128-symbol
       preamble never shows it.
     - high
     - The normal equations are stored shifted right by one bit, with the
       shift update's products aligned to them, so the largest sum
       (511 x 2^22) fits the signed 32-bit field.
     - ``test=long_preamble``: preamble length 511 at full scale, compared
       with the model
   * - S3
     - A busy, no-show or bad-field descriptor has no path to the report
       writer in the compute domain, so its promised report either never
       appears or blocks the queue.
     - high
     - A separate four-phase crossing from ``cap_desc_queue`` to
       ``report_writer`` carries tag, channel and status, served during an
       analysis as well as between analyses.
     - ``test=descriptors`` and ``test=busy``: retired descriptors during an
       analysis get their reports
   * - S4
     - After a capture reset alone the time counter restarts from zero while
       the MAP parser's timebase runs on, so later descriptors match the
       wrong bursts until the next ``desc_time_sync``.
     - high
     - After every capture reset ``desc_ready`` stays low until a
       ``desc_time_sync`` pulse has been received, and the interface
       requires the MAP parser to send one after each capture reset.
     - ``test=reset_alone`` (after a capture reset) and ``test=registers``
       (after the first reset): ``desc_ready`` low until the pulse

Floorplan review at RTL freeze
------------------------------

The redesigned floorplan (the lane stack sized from the unit areas, each
bank at the edge of its lane's band) was reviewed before its first run from
the requirements and the floorplan plan alone. The review worked the areas,
the tracks past each macro, the bus corridor, the longest broadcast and
bank nets and the clock pin through the plan. Its cases that worked out are
kept in the plan's figures: the stack width of 1,098 um, 328 tracks on each
of Metal2 and Metal4 at each end of the bank pair, 97 of the corridor's 262
Metal5 tracks for the bus, and the spacing, halos, orientations and pin
edges.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The netlist has 91,000 cells and 12,634 flops against the estimate of
       32,000 and 5,000, so the core is 1.76 times the planned area and the
       longest nets grow from about 1.3 mm to 1.7 to 2.8 mm.
     - high
     - None in the layout. The RTL is frozen and the outline is a locked
       goal. The cell count stays a listed weakness in the README.
     - The runs table (cell area of each run)
   * - P2
     - After a repair growth of 14% the compute side reaches 0.593 against
       the placer's target density of 0.60, so a region that grows by more
       than 15.5% overflows, and the outline has no room for a fourth lane.
     - medium
     - None in the plan. The outline is fixed at three lanes, and a change
       of lane count needs a new outline. The capture strip's free rows
       (P3) take the overflow, because the placer keeps no region.
     - Lane cells outside their band in ``check_floorplan`` and the
       density of each placement run
   * - P3
     - The capture strip holds about 110,000 um2 in 376,600 um2 of rows,
       0.29 at the start, while the rest of the block is at 0.52.
     - low
     - None. The strip's width is set by ``u_pre``, and the placer can use
       its free rows for compute logic, since no region is enforced.
     - Placement picture of each run
   * - P4
     - The operand broadcast from the compute area to the far end of lane
       2 is 2.4 to 2.8 mm, about 1.4 ns with repeaters, which fails if it
       feeds the 6.8 ns multiply in the same cycle.
     - medium
     - None in the plan. The lanes register their operands in the compute
       core's operand stores (``g_operand``), which now count as part of
       each lane and are placed with it.
     - Worst setup paths of each placement and global-route run
   * - P5
     - A bank data pin at one end of the 784.48 um pin edge is up to
       1,321 um from its band's far corner, and a read feeding the
       multiply in the same cycle would leave no time for the SRAM access.
     - high
     - None needed in the plan. Each bank wrapper registers its read data
       (``dout``) and the lane registers its write data (``bank_din``), so
       a bank net spans one cycle from a register.
     - Worst setup paths of each placement and global-route run
   * - P6
     - The clk_cmp pin is not placed by the plan, and from the middle of
       the host strip the farthest clk_cmp flop is 3,040 um away, which
       puts the 2.7 ns insertion limit at risk.
     - medium
     - The pin is placed at the x of the compute core's register centroid
       (1,523 um on P11's netlist), at the west edge of the lane stack.
     - The clock tree check on each routed run
   * - P7
     - The bands are not whole rows: 369 um is 97.6 rows.
     - low
     - None. The banks are placed on whole rows, and a band is whatever
       rows lie between a bank's halo and the next.
     - ``check_floorplan`` (each band's edge within a row of its bank's
       halo)

Release 1.1 review
------------------

The clock gating of release 1.1 (the compute section's Clock gating, the
floorplan's gated clk_cmp tree and the power estimate) was reviewed from the
requirements and the plan alone, for faults in ordinary operation, at limits
and mode changes, and against the budgets. Its cases that worked out: release
1.0's power sum and its 55% busy share in the workload, about 6 ns left for a
domain gate's enable path after uncertainty, OCV and the gate's setup, hold
at the gate met because its clock is about 1.5 ns early, every gate open in
shift with ``scan_en`` on its test enable, both capture pulses using enables
timed at 8.695 ns, and no gated clock glitch from an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The report writer's gate, enabled by the report step, blocks the
       report-slot handshake. The host releases a slot through a
       synchronizer while the compute side idles, and the slot's ready level
       falls only at the next report step, up to about 120 us later in the
       workload and never after the last burst. With all four slots full and
       a report waiting, the release never completes and the compute side
       stops.
     - high
     - No register loaded from a synchronizer or a bridge is gated, the
       slots' ready and release state among them. The table's enables yield
       to the rule that an enable covers every change of every register
       behind it.
     - Open: ``scripts/lockstep_sim.sh`` against release 1.0 with a slot
       released while the compute side idles and a slot freed while all
       four are full and a report waits. It has not run yet.
   * - C2
     - The tree budget understated a gate. At the slow corner an
       ``sg13g2_slgcp_1`` driving an ``sg13g2_buf_16`` takes 0.27 to
       0.31 ns, so a gated path at release 1.0's 2.514 ns reaches 2.78 to
       2.83 ns, over 2.7 ns. A register-file gate driving a 32-bit word
       directly takes 0.66 ns, 0.33 to 0.44 ns later than its ungated
       neighbours. Read registers gated apart from their SRAM's clock pin
       lose about 0.15 ns of OCV on the two-port read's 1.3 ns.
     - medium
     - Budget of 0.3 ns for a domain gate and 0.27 ns for a new
       ``sg13g2_buf_16``, paid for by buffer levels, trunk length or delay
       buffers. Register-file gates fed from the level above the leaves and
       driving a leaf buffer, direct drive only for about eight registers.
       SRAM read registers ungated in their macro's tap group.
     - Open: ``make clock-tree`` (``scripts/check_clock_tree.sh``) on the
       routed release 1.1 design in func and capture at both corners, and
       the signoff command's setup check of the SRAM read paths. Neither
       has run on a gated design.
   * - C3
     - Nothing checked the gating rule. A gate that opens too often passes
       every bench run and only raises power. One that closes too early is
       caught only where a run drives the register that it misses. A mutant
       that holds an enable high survives when the command's proof does not
       finish.
     - medium
     - Assertions in each gated unit that no register's own enable is high
       while its gate's enable is low. A lockstep check against release 1.0
       on the bench's cases and on cases that the bench lacks, which must
       fail on an enable one cycle late.
     - Open: ``scripts/lockstep_sim.sh``, seen to fail on an enable one cycle
       late, the assertions in every bench run, and the mutants at the
       release bars with the locked bench, survivors listed. None has run
       on release 1.1.
   * - C4
     - The power estimate counted ungated logic as saved. The trunk above
       the gates, the sequencer and the crossings keep running, and at the
       required rate of one burst per 100 us the compute side idles 33%, not
       the workload's 45%, so idle gating alone cannot reach 85 mW.
     - low
     - An estimate per domain from run G's power by instance and the
       model's active cycles, given at the workload and at the required
       rate, with the ungated remainder shown. The register files' write
       enables and the idle steps inside a burst carry the rest.
     - The plan's Power section (``scripts/power_estimate.py`` on run G):
       idle gating alone 86.0 mW in the workload and 94.6 mW at the
       required rate, with the steps and write enables 73.7 and 79.3 mW.
       Open: the signoff command's power check with ``make power-units``
       on release 1.1's sign-off run, by group and by unit.
