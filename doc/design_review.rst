PARSLEY-UBA design review
=========================

The plan was reviewed twice before the RTL was written. Each review worked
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
       accepts a request only after seeing it low since its own reset.
     - ``test=reset_alone`` and ``test=reset_bridge``: an access during each
       reset, a reset in each cycle of a bridge transfer, and an access in
       the first cycle after each reset ends
   * - R5
     - With the clock mux on raw ``scan_en`` and the gate behind a two-flop
       synchronizer, a 40 ns capture window cuts clk_cap's pulses short.
     - medium
     - Test protocol: ``scan_en`` low for at least three scan_clk periods
       (120 ns) per capture.
     - ``scripts/occ_sim.sh``: each controller with ``scan_en`` falling at
       every phase of its functional clock, two full pulses per capture,
       none in shift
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
