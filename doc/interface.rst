PARSLEY-UBA interface
=====================

PARSLEY-UBA takes one AXI4-Stream of eight interleaved upstream channels and a
stream of burst descriptors on the capture clock, and gives one report for every
descriptor through its AHB-Lite slave. This page lists what you see at the ports
and in the registers. The function behind it is in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``s_axis_tdata[31:0]``
     - in
     - clk_cap
     - Sample: I in [11:0] and Q in [23:12] (two's complement), channel in
       [26:24], burst-start flag in [27]. Bits [31:28] are ignored.
   * - ``s_axis_tvalid``
     - in
     - clk_cap
     - Sample valid.
   * - ``s_axis_tready``
     - out
     - clk_cap
     - High whenever the capture domain is out of reset. The block never
       stalls the stream.
   * - ``desc_data[63:0]``
     - in
     - clk_cap
     - Burst descriptor (layout below).
   * - ``desc_valid``
     - in
     - clk_cap
     - Descriptor valid.
   * - ``desc_ready``
     - out
     - clk_cap
     - Descriptor accepted when high with ``desc_valid``. Low in reset, while
       capture is disabled, until a ``desc_time_sync`` pulse has been received
       after the last capture reset, and while the queue holds four entries.
   * - ``desc_time_sync``
     - in
     - clk_cap
     - One-cycle pulse that clears the capture time counter.
   * - ``bus_in[96:0]``
     - in
     - clk_cap
     - Front end's sample bus to the spectrum analyzer.
   * - ``bus_out[96:0]``
     - out
     - clk_cap
     - ``bus_in`` delayed by exactly two clk_cap cycles, also across a
       capture reset.
   * - ``clk_cap``, ``rst_cap_n``
     - in
     -
     - Capture clock (81.92 MHz) and its reset, active low.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
       ``hwdata[31:0]``
     - in
     - hclk
     - AHB-Lite slave inputs. Only word accesses are supported. ``hburst``,
       ``hprot`` and ``hmastlock`` are ignored.
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs.
   * - ``irq``
     - out
     - hclk
     - Interrupt, active high level.
   * - ``hclk``, ``hresetn``
     - in
     -
     - Host clock (50 MHz) and reset, active low.
   * - ``clk_cmp``, ``rst_cmp_n``
     - in
     -
     - Compute clock (115 MHz) and reset, active low.
   * - ``scan_clk``
     - in
     -
     - Tester clock, 25 MHz, used in test mode only.
   * - ``scan_en``
     - in
     - scan_clk
     - Scan shift enable.
   * - ``test_mode``
     - in
     -
     - Test mode, static. Low in functional operation.
   * - ``test_occ_en[1:0]``
     - in
     -
     - Capture-pulse enable of the clk_cmp controller ([0]) and of the
       clk_cap controller ([1]), static during a pattern.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - Sixteen scan chains.

The three functional clocks are asynchronous to each other. Each reset asserts
asynchronously and is released inside the block on its own clock.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - start time
     - Symbol period in which the burst starts, on the capture time counter
   * - [23:16]
     - tag
     - Copied into the report
   * - [26:24]
     - channel
     - Channel 0 to 7
   * - [27]
     - power level
     - Copied into the report
   * - [30:28]
     - modulation
     - 0 QPSK, 1 8-QAM, 2 16-QAM, 3 32-QAM, 4 64-QAM, 5 128-QAM
   * - [31]
     - reserved
     - Ignored
   * - [41:32]
     - length
     - Burst length in symbols, 1 to 512
   * - [50:42]
     - preamble length
     - Preamble length in symbols, 32 to 511, at most the length
   * - [61:51]
     - preamble offset
     - First preamble symbol in the preamble store, 0 to 2,047
   * - [63:62]
     - reserved
     - Ignored

A descriptor with a field outside these ranges (or with offset plus preamble
length over 2,048) is accepted and retired at once with status "bad field".

The capture time counter counts symbol periods of 16 clk_cap cycles and is
cleared by ``desc_time_sync``. A burst-start flag on a channel matches the
queued descriptor of that channel whose start time lies within 8 symbols of
the flag's time. A descriptor whose window passes without a flag is retired
as a no-show. The MAP parser must send a ``desc_time_sync`` pulse after every
capture reset, because the block accepts no descriptor until it has one.

Address map
-----------

Every register is 32 bits wide and is accessed by word transfers
(``hsize`` = 2). Any other size, and any address outside the ranges below,
gets an ERROR response. An access to the compute or capture ranges while that
domain is in reset also gets an ERROR response, without waiting.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Address
     - Domain
     - Contents
   * - 0x000 - 0x0FC
     - hclk
     - Host registers
   * - 0x100 - 0x1FC
     - clk_cmp
     - Compute registers
   * - 0x200 - 0x2FC
     - clk_cap
     - Capture registers
   * - 0x400 - 0x7FC
     - clk_cap
     - Preamble store window, 256 words, data in [15:0]
   * - 0x800 - 0xBFC
     - clk_cmp
     - Report window, four slots of 64 words. Read-only. A write is answered
       OKAY and ignored.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Address
     - Register
     - Contents
   * - 0x000
     - ``HOST_ID``
     - Identification, 0x5055_4241
   * - 0x004
     - ``HOST_STATUS``
     - Compute and capture domains out of reset
   * - 0x008
     - ``SLOT_READY``
     - Report slots that hold a ready, unreleased report
   * - 0x00C
     - ``SLOT_RELEASE``
     - Write 1 to release a slot; reads the releases in progress
   * - 0x010
     - ``IRQ_ENABLE``
     - Interrupt enable
   * - 0x100
     - ``CMP_STATUS``
     - Analysis step, current buffer and LANES
   * - 0x104
     - ``CMP_CONFIG``
     - Diagonal-loading shift
   * - 0x108
     - ``CMP_CYCLES``
     - Compute cycles of the last analysis
   * - 0x10C
     - ``CMP_REPORTS``
     - Reports written
   * - 0x200
     - ``CAP_CTRL``
     - Capture enable, 0 after reset
   * - 0x204
     - ``CAP_STATUS``
     - Time valid, queue occupancy, buffer and correlator state
   * - 0x208
     - ``CAP_TIME``
     - Capture time counter
   * - 0x20C - 0x21C
     - ``CAP_ACCEPTED``, ``CAP_CAPTURED``, ``CAP_BUSY``, ``CAP_NO_SHOW``,
       ``CAP_BAD_FIELD``
     - Counts of descriptors taken, bursts handed over and retirements by
       status

Every other address inside a mapped range reads 0 and ignores writes. The
fields, reset values and access types are given in the plan's host, compute
and capture sections.

Report
------

The report buffer holds four slots of 64 words. Slot ``s`` is at
``0x800 + 256 s``. The compute side fills the slots in the order 0, 1, 2, 3, 0,
starting at slot 0 after a compute reset, and raises the slot's ready bit.
Software reads the slot and then releases it, and the slot is reused only
after its release.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents
   * - 0
     - [2:0] status (0 analyzed, 1 busy, 2 no-show, 3 bad field, 4 fit
       failed), [5:3] modulation, [6] power level, [10:8] channel, [23:16]
       tag, [31:24] sequence number (reports written since the compute reset,
       modulo 256)
   * - 1
     - [22:16] correlation peak, [28:24] correlator lag (signed symbols,
       preamble start minus flag)
   * - 2
     - [9:0] length, [24:16] preamble length
   * - 3
     - [15:0] MER (signed, 1/256 dB), [31:16] block exponent of the
       normalization (signed)
   * - 4
     - [15:0] compute cycles of this analysis
   * - 5, 6
     - Signal power and error power
   * - 8 - 31
     - Equalizer taps 0 to 23, I in [15:0] and Q in [31:16]
   * - 32 - 47
     - Group delay at the frequencies k/16 of the symbol rate, k = 0 to 15
   * - 7, 48 - 63
     - Zero

The formats of words 3 to 6 and 8 to 47 are given in the plan's compute
section. A retired descriptor's report (status 1 to 3) has word 0 set and
every other word zero. A failed fit (status 4) keeps words 1, 2 and 4 and the
block exponent, and its other words are zero.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
follows. The plan's sections give the mechanism.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Host read of the report window while the report writer writes
     - The writer goes first. The host read waits, with more wait states,
       and then returns the word as it is in the buffer.
   * - Host read of a slot whose ready bit is clear
     - Returns whatever the buffer holds there, which can be an older report
       or one being written. Read a slot only while its ready bit is set.
   * - Release of a slot that is not ready
     - Ignored.
   * - Host access to the preamble store during a capture
     - The correlator and the writers go first and the host access waits.
       A write can change the reference of the burst being captured partway,
       so write the store only while ``CAP_STATUS`` shows no capture.
   * - A descriptor offered while the queue holds four entries
     - Not taken: ``desc_ready`` is low until an entry is freed. Entries that
       wait for their retirement report to be taken still count.
   * - Two queued descriptors that match one flag
     - The older one takes the burst.
   * - A flag that matches while the correlator is busy, or with no free
       buffer
     - The burst is not captured and its descriptor is retired as busy.
   * - Both buffers full when the compute side is idle
     - The compute side takes the buffer that it did not take last, and
       buffer 0 first after a compute reset.
   * - A retirement and an analysis report ready together
     - The analysis report is written first.
   * - A capture reset
     - The queue, the write contexts and the time-valid state are cleared.
       The burst being captured and the queued descriptors get no report.
       A buffer held by compute stays with compute until it is released.
   * - A compute reset
     - The analysis in progress is abandoned without a report, and the
       report slots are empty afterwards. A buffer that capture filled and
       has not yet handed over is taken after the reset.
   * - A host reset
     - The host registers return to their reset values and ``irq`` is low.
       Reports that are ready stay ready and can be read after the reset.
