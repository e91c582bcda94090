Host
----

The host side runs on hclk. ``ahb_slave`` decodes every AHB-Lite access,
serves the host registers itself and passes the compute and capture ranges to
two instances of ``reg_bridge``: the register bridge into clk_cmp and the
configuration bridge into clk_cap. It also receives the report event from the
compute side and drives ``irq``. The clock controllers, clock muxes and reset
synchronizers of all three domains are described at the end of this section.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

An address phase is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high
at a rising edge of hclk. SEQ and NONSEQ transfers are treated alike, and
``haddr[1:0]``, ``hburst``, ``hprot`` and ``hmastlock`` are ignored. Only word
transfers (``hsize`` = 2) are supported. Transfers complete one at a time and
in order. The slave decodes ``haddr[11:8]``:

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - ``haddr``
     - Target
     - Data phase
   * - 0x000 - 0x0FC
     - host registers
     - No wait state. Read data comes from the registers as they are in the
       data phase, so a read right after a write sees the new value.
   * - 0x100 - 0x1FC, 0x800 - 0xBFC
     - register bridge (clk_cmp)
     - ``hreadyout`` low until the bridge answers
   * - 0x200 - 0x2FC, 0x400 - 0x7FC
     - configuration bridge (clk_cap)
     - ``hreadyout`` low until the bridge answers
   * - 0x300 - 0x3FC, 0xC00 - 0xFFC
     - none
     - ERROR

A transfer with ``hsize`` other than 2 gets an ERROR response whatever its
address, and it reaches no bridge. Every ERROR response takes the two cycles
of the AHB-Lite protocol: ``hresp`` high with ``hreadyout`` low, then
``hresp`` and ``hreadyout`` high. The slave leaves ``hresp`` low in every
other cycle.

A bridged access raises the bridge's ``reg_valid`` (or ``cfg_valid``) for the
first data-phase cycle, with ``reg_addr`` = ``haddr[11:2]`` and
``reg_wdata`` taken from ``hwdata`` in that cycle. The data phase ends in the
cycle in which the bridge raises ``reg_done``. With ``reg_error`` low it ends
with OKAY and ``hrdata`` = ``reg_rdata``, otherwise that cycle is the first
cycle of an ERROR response. The number of wait states depends on the phase
of the far clock and on the far logic. It is at least 5, about 6 to 8 when
the far logic answers in its first cycle, and it grows with the far logic's
answer time. ``hrdata`` is 0 while the slave waits and in the data phase of
every write and ERROR response.

Host registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``HOST_ID``
     - RO
     - 0x5055_4241 (the ASCII characters "PUBA")
   * - 0x004
     - ``HOST_STATUS``
     - RO
     - [0] ``CMP_ALIVE``, [1] ``CAP_ALIVE``: the compute or capture domain is
       out of reset, as seen in hclk
   * - 0x008
     - ``SLOT_READY``
     - RO
     - [3:0] slot ``s`` holds a ready report that has not been released
   * - 0x00C
     - ``SLOT_RELEASE``
     - RW
     - [3:0] write 1 to release slot ``s``, writing 0 has no effect. A read
       returns the releases still in progress.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [0] interrupt enable, reset 0

Other addresses in 0x000 to 0x0FC read 0 and ignore writes. Every register
bit with a reset is cleared by the host reset.

Report event
~~~~~~~~~~~~

The compute side raises ``slot_ready[s]`` when it has written a report into
slot ``s`` and keeps it high until it sees ``slot_release[s]``. The host side
synchronizes each ready level with a ``sync_2ff`` that resets to 0. A level
that is already high when the host reset ends is accepted, because the report
behind it is complete and stays in the slot. ``slot_release[3:0]`` are
flops cleared by the host reset.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Step
     - Level
     - Effect
   * - 1
     - ``slot_ready[s]`` rises
     - ``SLOT_READY[s]`` reads 1 two or three hclk cycles later
   * - 2
     - software writes ``1 << s`` to ``SLOT_RELEASE``
     - ``slot_release[s]`` rises at the end of the write if the slot is
       ready. ``SLOT_READY[s]`` reads 0 from the next access on. A release
       of a slot that is not ready is ignored.
   * - 3
     - compute sees the release and lowers ``slot_ready[s]``
     - When the low level arrives in hclk, ``slot_release[s]`` falls by
       itself and ``SLOT_RELEASE[s]`` reads 0
   * - 4
     - compute sees ``slot_release[s]`` low
     - The slot is free for the next report

``irq`` is ``IRQ_ENABLE[0]`` and the OR of ``SLOT_READY[3:0]``. It is a
combinational level from flops, without an extra register, so it falls in the
cycle after the write that releases the last ready slot.

To read a report, you:

1. wait for ``irq``, or poll ``SLOT_READY`` until a bit is set,
2. read the 64 words of slot ``s`` at ``0x800 + 256 s`` (the report layout
   is given in the interface document),
3. write ``1 << s`` to ``SLOT_RELEASE``,
4. go on with the next set bit of ``SLOT_READY``. The slots fill in the order
   0, 1, 2, 3, 0, so you take the oldest report first by starting after the
   last slot you read.

A slot that has been released can be overwritten at any time, so you must
read it completely before the release. You do not have to wait for
``SLOT_RELEASE`` to clear.

Register and configuration bridges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both bridges are the same module. Its host half runs on hclk with the host
reset, and its far half runs on the far clock with the far domain's
synchronized reset. Between them are three levels, ``request``,
``acknowledge`` and ``far_busy``, and the held data. The host half keeps the
address, the write data and the write flag of an access from its ``h_valid``,
and loads them into the held fields, flops without reset, as the request
rises. The far half holds the read data in flops without reset from
``f_ready`` until the next transfer. Each level enters the other domain
through a ``sync_2ff`` that resets to 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Phase
     - Edge
     - Condition
   * - 1
     - ``request`` rises
     - On ``h_valid``, once the synchronized acknowledge and ``far_busy``
       are low and the waits after a reset (below) are over
   * - 2
     - ``far_busy`` rises
     - The far half has seen the request
   * - 3
     - ``acknowledge`` rises
     - The far half has raised ``f_valid`` until ``f_ready`` and stored
       ``f_rdata``
   * - 4
     - ``request`` falls
     - The host half has seen the acknowledge. It loads ``h_rdata`` from the
       held read data and pulses ``h_done``
   * - 5
     - ``acknowledge`` and ``far_busy`` fall
     - The far half has seen the request low

The far half presents the held address, data and write flag on ``f_addr``,
``f_wdata`` and ``f_write`` and keeps ``f_valid`` high until ``f_ready`` is
high at a far clock edge. ``f_rdata`` is taken in that cycle. The far logic
may hold ``f_ready`` low as long as it needs. The longest answer is a report
window read that meets the report writer's 64-cycle write, about 67 clk_cmp
cycles.

A host reset clears the host half but not a far half that has taken a
request. That far half finishes the old transfer with the held fields of its
own request, and the host half raises no new request until ``far_busy`` is
low, so an access after the reset waits for the old transfer and is never
answered with it. A write that the far half took before the host reset is
performed, and a read's answer is dropped.

The held data cross without synchronizers. They change only as ``request``
rises, while the far half is idle, and the far half reads them at least two
far cycles later. The read data are stable from phase 2 until the next transfer and are
read at least two hclk cycles after the acknowledge rose. The constraints must
therefore give these paths (``held_*`` into the far domain and ``far_rdata``
into ``h_rdata``) a datapath-only maximum delay of one period of the
receiving clock instead of treating them as false paths.

``far_alive`` (``CMP_ALIVE`` or ``CAP_ALIVE`` from the top) falls
asynchronously, so each bridge registers it once before use, without reset,
and ``HOST_STATUS`` shows the same registered value. A bridge checks the
registered value at the end of the first data-phase cycle and at every hclk
edge until the acknowledge arrives. When it finds it low, it drops its
request and answers with ``h_error`` and ``h_done`` in the next cycle. These
rules follow:

- An access gets an ERROR response if a ``HOST_STATUS`` read taken on the
  same address-phase edge would show its domain in reset. After
  ``rst_cmp_n`` or ``rst_cap_n`` rises, this holds for address phases on the
  first two hclk edges (three if the pin rises within the synchronizer's
  setup window), so an access in the first cycle after a far reset gets an
  ERROR response.
- An access that meets the start of a far reset gets an ERROR response,
  unless the acknowledge reached the host half first. A write that the far
  half had already taken may or may not have been performed.
- The far half accepts a request only after it has seen the request low, on
  a sample taken after its own reset. A request that was high across a far
  reset is never performed after it. The rule needs two far cycles after the
  reset for the synchronizer to deliver real samples.
- The host half raises a request only when the registered ``far_alive`` has
  been high on two edges and, after a host reset, only from the second edge
  after it. ``far_alive`` can rise up to three clk_cap cycles (36.6 ns)
  before the far half takes its first real sample of the request, and a
  request raised earlier would look stale to it. The request comes at least
  four hclk edges after ``far_alive`` rises, which keeps this margin for hclk
  periods down to 9.2 ns.

Resets
~~~~~~

``reset_sync`` asserts its output at once and releases it on the second
rising edge of its clock after the input rises. The top uses it for the
three domain resets and, clocked by hclk, for ``CMP_ALIVE`` and ``CAP_ALIVE``
from ``rst_cmp_n`` and ``rst_cap_n``. In test mode the reset pin drives the
output directly.

Each reset must be held low for at least 400 ns, which is 20 hclk, 32 clk_cap
and 46 clk_cmp cycles. The figure covers the longest handshake that a reset
must clear:

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Reset
     - Must clear
     - Worst case
   * - ``hresetn``
     - The compute side sees ``slot_release`` fall. A transfer that a far
       half took before the host reset needs no margin, because ``far_busy``
       holds the next request back until it has ended.
     - 3 clk_cmp cycles, 26 ns
   * - ``rst_cmp_n``
     - Every partner sees the reset level through its synchronizer and a
       handshake caught in any phase returns to idle: two crossings each
       way with hclk, each at most 3 receiving cycles plus one to answer
     - 8 hclk + 8 clk_cmp cycles, 230 ns
   * - ``rst_cap_n``
     - The same with hclk as the slowest partner
     - 8 hclk + 8 clk_cap cycles, 258 ns

What each reset alone does on the host side:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``hresetn``
     - ``hreadyout`` is high and ``hresp`` low from the second hclk edge of
       the reset (at power-up the flops behind them are unknown until
       then), ``IRQ_ENABLE`` and
       ``slot_release`` clear, ``irq`` falls, and both bridges drop their
       requests. The slave leaves reset on the second hclk edge after
       ``hresetn`` rises. An address phase taken on either of those two edges
       is held with ``hreadyout`` low and served after the reset, so an
       access in the first cycle after ``hresetn`` rises completes normally.
       Ready report slots read 1 again two hclk cycles after the slave leaves
       reset.
   * - ``rst_cmp_n``
     - ``CMP_ALIVE`` falls at once and compute accesses get ERROR responses.
       ``slot_ready`` falls, so ``SLOT_READY`` clears within three hclk
       cycles and pending releases within four, and the reports in the slots
       are lost.
   * - ``rst_cap_n``
     - ``CAP_ALIVE`` falls at once and capture and preamble store accesses
       get ERROR responses. The host registers are not affected.

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast clock has a ``clock_ctrl`` at its pin: ``u_occ_cmp`` on clk_cmp
(``test_occ_en[0]``) and ``u_occ_cap`` on clk_cap (``test_occ_en[1]``). It
contains:

- ``u_scan_en_sync``, a ``sync_2ff`` of ``scan_en`` on the functional clock,
- a two-bit pulse counter on the functional clock, cleared while the
  synchronized ``scan_en`` is high and stopping at 2,
- ``u_gate``, a ``clock_gate`` on ``sg13g2_slgcp_1``, enabled while
  ``occ_en`` is set, the synchronized ``scan_en`` is low and the counter is
  below 2, with ``SCE`` = ``~test_mode`` so that the functional clock passes
  freely in functional mode,
- ``u_mux``, a ``clock_mux`` on ``sg13g2_mux2_2``, that selects ``scan_clk``
  while ``test_mode`` and ``scan_en`` are high.

The controller's four flops have no reset and are not scanned. They settle
within three functional cycles of shift.

In a capture the synchronizer sees ``scan_en`` low on the second or third
functional edge after it falls, and the gate then passes the next two
rising edges. The two pulses therefore come on consecutive edges at the
functional period, full width, and both end within 4.5 functional periods of
the ``scan_en`` fall (55 ns for clk_cap, 39 ns for clk_cmp), plus the
synchronizer's setup window. The mux switches on the raw ``scan_en``, and the
gate is closed at both of its switches.

The test protocol must keep to these rules:

- ``test_mode`` and ``test_occ_en`` are static during a pattern, and only one
  bit of ``test_occ_en`` is set.
- ``scan_en`` changes only while ``scan_clk`` is low.
- ``scan_en`` stays low for at least three ``scan_clk`` periods (120 ns) in
  each capture.
- The functional clocks run throughout the pattern.

The hclk root is ``u_hclk_mux``, a ``clock_mux`` that selects ``scan_clk``
whenever ``test_mode`` is high, so the hclk domain shifts and captures at the
shift rate.

Controller pulse simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/occ_sim.sh`` runs ``tests/occ/occ_tb.sv`` in Icarus Verilog on
``clock_ctrl`` with the PDK's standard-cell models from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog``. You run it from the
repository root. For each controller (clk_cmp at 8.695 ns and clk_cap at
12.207 ns, with ``scan_clk`` at 40 ns) it checks 40 functional-mode cycles
with ``scan_en`` low and high, then one capture for every 100 ps step of the
``scan_en`` fall through one functional period, each after three shift
pulses, and eight captures with ``occ_en`` low. It records every pulse on
``clk_out`` and counts a miss for:

- a capture window without exactly two pulses (none with ``occ_en`` low),
- a capture pulse that is not a functional-clock pulse of full width, or two
  that are not one period apart,
- a shift pulse that is not a full ``scan_clk`` pulse, or a shift segment
  with a different number of pulses than ``scan_clk``,
- an edge at a mux switch, which shows up as a runt or an extra pulse.

The script prints each run's progress and a result line, and exits non-zero
on any miss, on a missing tool or PDK model, or on a run without a result
line. ``--expect-fail`` runs two bad inputs and passes only if both fail:
``tests/cases/occ_ctrl_and_gate.sv`` (the gate replaced by a plain AND) and
the real controller with a 40 ns capture window.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 12 24

   * - Run
     - Clock
     - Captures
     - Misses
     - Result
   * - ``scripts/occ_sim.sh``
     - clk_cmp
     - 95
     - 0
     - PASS, 506 pulses
   * -
     - clk_cap
     - 131
     - 0
     - PASS, 686 pulses
   * - ``--expect-fail``, AND gate
     - clk_cmp
     - 95
     - 174
     - fails as expected
   * -
     - clk_cap
     - 131
     - 246
     - fails as expected
   * - ``--expect-fail``, 40 ns window
     - clk_cmp
     - 95
     - 0
     - passes
   * -
     - clk_cap
     - 131
     - 150
     - fails as expected

With a 40 ns window clk_cmp still passes, because its second pulse ends
39.1 ns after the fall at the latest. The PDK models have no delays, so the
simulation shows the logic of the controller and not its timing, which
belongs to the capture-mode timing analysis. The entry into test mode is a
static change and is not checked, and the simulation has not been run on the
netlist.

SRAM wrappers
~~~~~~~~~~~~~

Each wrapper ties the macro's BIST pins inactive and ``A_DLY`` and
``B_DLY`` high. The macro instance is ``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Wrapper
     - Ports and behaviour
   * - ``sram_2p_512x32``
     - Port A writes only (``a_men``, ``a_wen``, ``a_addr``, ``a_din``,
       ``a_bm``, active-high bit mask), port B reads only (``b_men``,
       ``b_addr``, ``b_dout``)
   * - ``sram_1p_256x64``, ``sram_1p_256x16``, ``sram_1p_256x32``
     - ``men``, ``wen``, ``addr``, ``din``, ``dout``. A cycle with ``men``
       high and ``wen`` low reads, and every bit is written on a write.

Read data for an address presented with ``men`` high at clock edge t is on
``dout`` after edge t + 1. The register at the macro's pins loads every cycle,
and ``dout`` holds between reads because the macro keeps its output through
idle cycles and writes.
