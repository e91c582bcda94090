PARSLEY-UBA plan
================

PARSLEY-UBA is the upstream burst QAM analyzer of a cable headend monitoring
receiver. It watches eight interleaved 5.12 Msym/s upstream channels, captures
one scheduled burst at a time, fits a 24-tap T-spaced equalizer over the
burst's preamble by least squares, and reports the taps, the MER of the
equalized burst and the group delay at 16 frequencies. The block is built flat
in IHP SG13G2 at 115 MHz from SystemVerilog. This plan is its specification.
The ports, registers and report are listed in the interface document.

This plan describes release 1.1. It adds functional clock gates on clk_cmp
to release 1.0 (commit 42d18dc) and changes nothing else of the function, so
that the block draws less power in the same cycles.

Function
--------

The MAP parser sends a descriptor for each burst before the burst arrives.
The capture side queues it, arms it on its channel, and waits for a
burst-start flag on that channel within 8 symbols of the descriptor's start
time. On a match it writes the channel's samples into a free burst buffer,
finds the preamble start with a sign correlator, back-fills the reference
symbols beside the preamble samples and hands the buffer to the compute side
together with a burst record.

The compute side analyzes one burst at a time. It builds the normal
equations of the fit over the preamble on its MAC lanes, normalizes them,
factors them by Cholesky, solves for the taps, equalizes and slices the whole
burst, measures MER and group delay, and writes a report into one of four
report slots. The host reads the slot over AHB-Lite and releases it. Every
descriptor gets exactly one report: a descriptor that is not analyzed (busy,
no-show or bad field) gets a short report with its status.

The 97-bit sample bus of the front end passes through two pipeline stages on
the capture clock from the west edge to the east edge.

A 512-symbol burst with a 128-symbol preamble is analyzed in at most 10,000
compute cycles with three lanes (87 us), which is less than the 100 us that
the next such burst on the same channel takes to arrive. The budget scales
with 3/LANES. The compute section derives the cycle count.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Domain
     - Function
   * - ``cap_stream``
     - cap
     - Input register and channel filter
   * - ``cap_desc_queue``
     - cap
     - Four-entry descriptor queue, field checks, matching by channel and
       start time, no-show and busy retirement
   * - ``cap_correlator``
     - cap
     - QPSK sign correlator over the first 32 preamble symbols, lags -8 to +8
   * - ``cap_writer``
     - cap
     - One write context per buffer, ring writes and reference back-fill
   * - ``bus_pipe``
     - cap
     - The bus's two pipeline stages, without reset
   * - ``cmp_sequencer``
     - cmp
     - Burst handoff, schedule of every compute step, operand addressing
   * - ``sample_window``
     - cmp
     - 26-sample delay line from the buffer read port to every lane
   * - ``mac_lane``
     - cmp
     - Complex 16 x 16 multiply into 40-bit accumulators, sign-controlled
       add path, one bank each
   * - ``scalar_unit``
     - cmp
     - Sequential reciprocal square root, reciprocal and log2
   * - ``meas_unit``
     - cmp
     - Slicer, error and signal power, twiddle table, group delay
   * - ``report_writer``
     - cmp
     - Report slots and the report event
   * - ``ahb_slave``
     - hclk
     - Host registers, windows, interrupt
   * - ``reg_bridge``
     - hclk and far
     - Four-phase register bridge into compute and configuration bridge into
       capture
   * - ``clock_ctrl``
     - pin clocks
     - On-chip clock controller of clk_cmp and clk_cap

The cores ``cap_core`` and ``cmp_core`` group the units of each domain with
their registers and the synchronizers of their incoming levels.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Instance
     - Macro
     - Use
   * - ``u_buf0``, ``u_buf1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Burst buffers, written on clk_cap (port A, bit-masked), read on
       clk_cmp (port B)
   * - ``u_bank0`` - ``u_bank2``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - One per lane: normal equations, then the Cholesky factor in place
   * - ``u_pre``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - Preamble store, 2,048 symbols of two bits, on clk_cap
   * - ``u_rpt``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Report buffer, four slots of 64 words, on clk_cmp

Each macro sits behind a wrapper that ties its BIST pins inactive and its
delay pins high. Read data is registered at the macro's pins, so a read takes
two cycles from the address register. At the slow corner the two-port macro's
clock-to-output is 6.56 ns, which leaves about 1.3 ns of a clk_cmp cycle for
wire and skew before the read register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 14 14 16

   * - Clock
     - Period
     - Registers
     - Functional
     - Shift
     - Capture
   * - clk_cmp
     - 8.695 ns
     - compute, report buffer, buffer read ports
     - 115 MHz
     - controller only
     - two pulses
   * - clk_cap
     - 12.207 ns
     - capture, preamble store, buffer write ports, bus pipeline
     - 81.92 MHz
     - controller only
     - two pulses
   * - hclk
     - 20 ns
     - AHB slave, host halves of the bridges
     - 50 MHz
     - scan_clk
     - scan_clk
   * - scan_clk
     - 40 ns
     - every scan flop in shift, the hclk domain in capture
     -
     - 25 MHz
     - 25 MHz

The three functional clocks are asynchronous to each other. clk_cmp and
clk_cap each enter an on-chip clock controller at their pin. In capture mode
the controller passes exactly two functional pulses after ``scan_en`` falls,
for the domain whose ``test_occ_en`` bit is set. In shift mode the
controller's mux selects ``scan_clk``. The hclk tree root is a mux that
selects ``scan_clk`` whenever ``test_mode`` is high. The selects are constant
in each mode, so case analysis fixes every tree's source.

Inside the compute core, clk_cmp passes through the clock gates of the
compute section's gating domains. Every gate is open in shift mode, and in
capture mode the functional enables decide.

Crossings
---------

Every crossing is a four-phase request and acknowledge on levels, with the
data held from request to acknowledge. The receiving synchronizer resets to
the value that makes the receiver wait, and held data has no reset, so a reset
on one side never produces a false transfer.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Crossing
     - From, to
     - Carries
   * - Buffer handoff, one per buffer
     - cap to cmp, release back
     - ``buf_full`` and ``buf_held`` levels, burst record
   * - Retired descriptor
     - cap to cmp, acknowledge back
     - ``retire_req`` and ``retire_ack`` levels, tag, channel and status
   * - Register bridge
     - hclk to cmp, and back
     - Address, write data, read data
   * - Configuration bridge
     - hclk to cap, and back
     - Address, write data, read data
   * - Report event
     - cmp to hclk, release back
     - ``slot_ready`` and ``slot_release`` levels per slot
   * - Reset state
     - cmp and cap reset to hclk
     - Asserted at once by the reset, released on hclk
   * - Scan enable
     - pin to each controller
     - Two-flop synchronizer on the functional clock

Three acceptance rules apply after a reset of one side. A bridge's far half
accepts a request only after it has seen the request low since its own
reset, because the host half may have ended that request with an ERROR
response while the far domain was in reset. After a host reset, the host
half raises no request until the far half has ended any transfer that it
took before the reset, because the far logic cannot abandon it. In the
buffer handoff, the
retired-descriptor crossing and the report event, the receiver accepts a
level that is already high after its reset. The sender holds such a level
until it is acknowledged, and the data behind it is stable, so the transfer
is still valid. Without this rule a compute reset during a pending handoff
would lock the buffer for good, and a host reset would lock a ready report
slot.

The compute side takes one full buffer at a time. When it finds both
buffers full, it takes the one it did not take last, and buffer 0 first
after a compute reset. Reports therefore come in the order in which the
buffers are taken, which is the order of the bursts' ends as long as the
compute side keeps up. The compute side releases a buffer (lowers its
``buf_held``) at the end of the equalization step, before it writes the
report.

Retired descriptors have a crossing of their own into the report writer. The
report writer serves it during an analysis as well as between analyses, so a
busy, no-show or bad-field descriptor gets its report without a buffer.

Resets
------

Each domain has its own reset (``rst_cmp_n``, ``rst_cap_n``, ``hresetn``),
asserted asynchronously and released through a two-flop synchronizer on the
domain's clock. In test mode the reset pins drive the flops directly. A reset
of one domain alone is allowed. No port accepts a transfer while the logic
behind it is in reset: ``s_axis_tready`` and ``desc_ready`` are low during a
capture reset, and an AHB access to a domain in reset gets an ERROR response
at once. What each reset alone does, and its minimum length, is given in the
sections below.

Power
-----

Release 1.1 must draw at most 85 mW in the workload run of the bench
(``test=workload``) at the typical corner, as the signoff command's power
check counts it, and keep every target that release 1.0 met. Release 1.0
draws 118.2 mW there (run G, record "Power by group and by unit"). Of this,
the clk_cmp tree takes 40.3 mW and the internal power of the registers
57.4 mW, because every register is clocked in every cycle, whether its unit
works or not.

The estimate below shares run G's power of every instance out by gating
domain. A register counts in the domain of its name. Each clk_cmp tree
buffer's power is split over the sinks below it by their count. Behind a
domain gate its leaf buffers, taps and the delay buffers in front of the
taps are gated, and behind a register-file gate only its leaf buffers. The
trunk levels above the taps count as ungated. In a gated domain the internal
power of the registers and the power of the gated tree buffers scale with
the domain's active fraction, while the registers' switching power and all
leakage stay. The active fraction is the domain's active cycles in a burst
times 8.695 ns over the burst period, which is 121.8 us in the workload (six
512-symbol bursts in the measured 730.9 us) and 100 us at the required rate.
The active cycles come from the model's schedule
(``python3 model/parsley_model.py --schedule``) and from the unit that works
in each step:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 12 16 10 10

   * - Step
     - Cycles
     - Each lane
     - Scalar unit
     - Measurement unit
     - Sample window
     - Report writer
     - Factor row
   * - Accept, normalization
     - 6
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Normal equations
     - 1,051
     - 1,051
     - 0
     - 0
     - 1,051
     - 0
     - 0
   * - Cholesky
     - 1,760
     - 1,760
     - 504
     - 0
     - 0
     - 0
     - 1,760
   * - Back substitution
     - 316
     - 316
     - 0
     - 0
     - 0
     - 0
     - 25
   * - Equalization
     - 4,116
     - 4,116
     - 0
     - 4,116
     - 4,116
     - 0
     - 0
   * - MER
     - 64
     - 0
     - 42
     - 64
     - 0
     - 0
     - 0
   * - Group delay
     - 297
     - 297
     - 208
     - 297
     - 0
     - 0
     - 0
   * - Report
     - 68
     - 0
     - 0
     - 0
     - 0
     - 68
     - 0
   * - Burst
     - 7,678
     - 7,540
     - 754
     - 4,477
     - 5,167
     - 68
     - 1,785

At three lanes every lane has a lag of at most 23 in every pass of the
normal equations, so none idles there. The scalar unit counts ``T + 1``
cycles for each of its 24 RSQRT, 2 LOG2 and 16 RECIP operations. The factor
row is clocked through the Cholesky step and the 25 cycles in which it comes
to rest. The other register-file words are clocked only in the cycles that
write them: a numerator row ``i`` in ``i`` cycles, a tap, an ``R`` and its
exponent once a burst. The estimate was made before the RTL and counts at
most 358 ``sg13g2_slgcp_1`` cells (one for each eight register-file flops,
and seven domain gates) at the 4.1 uW of run G's clk_cmp controller gate,
and seven ``sg13g2_buf_16`` at the mean power of a run G tap (30.2 uW). The
RTL has 104 gates, and the tree gives each its ``sg13g2_buf_16``. A
register-file gate's buffer switches only while its gate is open, so the
figures below leave the 97 of them out.

.. list-table::
   :header-rows: 1
   :widths: 34 12 11 11 11 11

   * - Part
     - Run G (mW)
     - Active, workload
     - Workload (mW)
     - Active, required rate
     - Required rate (mW)
   * - Lane 0, lane 1, lane 2
     - 13.1, 13.4, 12.8
     - 53.8%
     - 7.2, 7.4, 7.0
     - 65.6%
     - 8.7, 8.9, 8.5
   * - Scalar unit
     - 2.4
     - 5.4%
     - 0.1
     - 6.6%
     - 0.2
   * - Measurement unit
     - 8.6
     - 32.0%
     - 2.8
     - 38.9%
     - 3.4
   * - Sample window
     - 4.3
     - 36.9%
     - 1.6
     - 44.9%
     - 2.0
   * - Report writer
     - 0.8
     - 0.5%
     - 0.0
     - 0.6%
     - 0.0
   * - Register files
     - 17.6
     - by word
     - 0.7
     - by word
     - 0.8
   * - Gates and their buffers
     - 0
     -
     - 1.7
     -
     - 1.7
   * - Compute core pipelines
     - 6.4
     -
     - 6.4
     -
     - 6.4
   * - Sequencer
     - 4.2
     -
     - 4.2
     -
     - 4.2
   * - Crossings, bridges, AHB slave and the hclk tree
     - 2.1
     -
     - 2.1
     -
     - 2.1
   * - SRAM read and wrapper registers
     - 2.4
     -
     - 2.4
     -
     - 2.4
   * - Capture side, bus stages and the clk_cap tree
     - 7.8
     -
     - 7.8
     -
     - 7.8
   * - SRAMs with their clock pins' share of the tree
     - 2.7
     -
     - 2.7
     -
     - 2.7
   * - Combinational logic and repair buffers
     - 12.7
     -
     - 12.7
     -
     - 12.7
   * - clk_cmp trunk above the taps and controller
     - 6.8
     -
     - 6.8
     -
     - 6.8
   * - Leakage
     - 0.03
     -
     - 0.03
     -
     - 0.03
   * - Total
     - 118.2
     -
     - 73.7
     -
     - 79.3
   * - Idle gating alone
     -
     -
     - 86.0
     -
     - 94.6

The tables were printed by ``scripts/power_estimate.py`` (``python3
scripts/power_estimate.py --signoff DIR``, with ``DIR`` run G's sign-off
folder ``build/signoff/parsley_uba``). The rows from the compute core
pipelines down are not gated. The row "Idle gating alone" opens
every domain for the whole analysis and closes it only between analyses.
It reads 86.0 mW in the workload and 94.6 mW at the required rate, so 85 mW
is out of reach by idle gating alone. The idle steps inside a burst and the
register files' write enables bring the estimate to 73.7 mW in the workload
and 79.3 mW at the required rate, 11.3 and 5.7 mW under the target.

These figures are an estimate and no measurement. No gated design has been
synthesized, placed or timed. The estimate assumes that the regrouped tree
draws run G's power for each sink, and it scales the data-dependent part of
the gated registers' internal power with the clock as well, which makes it
slightly low. It counts the steps alone, so a real enable that is open for
a few more cycles (a pipeline's drain) or fewer (a lane between its
operations) moves it. The activity is that of run G's zero-delay
simulation, so glitch power is left out, as in run G. The measured figure
is the signoff command's power check on release 1.1's sign-off run, summed
by ``make power-units``.

RTL freeze
----------

The RTL is frozen at commit 2f8f8e6. After it, an RTL change needs a reason
from a sign-off report, a review finding or a failing test, and that reason
goes in its commit message. Coverage (90% of lines and branches) runs in CI
from the freeze on. Release 1.1 changes the RTL for its power target, and
only by the clock gates of the compute section.

.. include:: plan/capture.rst

.. include:: plan/compute.rst

.. include:: plan/host.rst

.. include:: plan/floorplan.rst

.. include:: plan/own_checks.rst
