PARSLEY-UBA plan
================

PARSLEY-UBA is the upstream burst QAM analyzer of a cable headend monitoring
receiver. It watches eight interleaved 5.12 Msym/s upstream channels, captures
one scheduled burst at a time, fits a 24-tap T-spaced equalizer over the
burst's preamble by least squares, and reports the taps, the MER of the
equalized burst and the group delay at 16 frequencies. The block is built flat
in IHP SG13G2 at 115 MHz from SystemVerilog. This plan is its specification.
The ports, registers and report are listed in the interface document.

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
compute side keeps up.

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

RTL freeze
----------

The RTL is frozen at commit 2f8f8e6. After it, an RTL change needs a reason
from a sign-off report, a review finding or a failing test, and that reason
goes in its commit message. Coverage (90% of lines and branches) runs in CI
from the freeze on.

.. include:: plan/capture.rst

.. include:: plan/compute.rst

.. include:: plan/host.rst

.. include:: plan/floorplan.rst

.. include:: plan/own_checks.rst
