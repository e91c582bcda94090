PARSLEY-UBA integration
=======================

PARSLEY-UBA is delivered as one flat hard block for IHP SG13G2. You receive
the GDS, an abstract LEF, Liberty timing models for the slow, typical and fast
corners, the constraints of the three modes (``constraints/func.sdc``,
``constraints/shift.sdc``, ``constraints/capture.sdc``), the scan netlist and
the pin order. This page tells you how to place, feed, clock and test it.
The views are rebuilt by ``make`` from the repository; the README lists which
of them exist at the current commit.

Placement in the chip
---------------------

The block's long side runs east-west. The sample stream, the descriptors,
``bus_in`` and clk_cap enter from the west, ``bus_out`` leaves to the east,
the AHB-Lite slave, ``irq``, hclk and clk_cmp sit on the north edge, and the
scan and test pins on the south edge. Place the front end to the west, the
spectrum analyzer to the east and the AHB fabric to the north, so that no
signal has to run around the block.

The bus pins are at the south ends of the west and east edges, inside the
block's bus corridor. The block uses Metal1 to Metal5 for signals and
TopMetal1 for its supply straps. TopMetal2 is left free for the chip.

Pin order
---------

The flow places the pins by script, by interface and edge, on Metal3 on the
west and east edges and on Metal4 on the north and south edges. The order on
each edge, south to north or west to east:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Order
   * - West
     - ``bus_in[0]`` to ``bus_in[96]`` inside the corridor, then
       ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``, then
       ``clk_cap`` and ``rst_cap_n`` at the height of the buffer channel, then
       ``desc_data``, ``desc_valid``, ``desc_ready`` and ``desc_time_sync``
   * - East
     - ``bus_out[0]`` to ``bus_out[96]`` inside the corridor
   * - North
     - AHB-Lite inputs, ``hclk`` and ``hresetn``, AHB-Lite outputs and
       ``irq`` over the host strip, then ``clk_cmp`` and ``rst_cmp_n`` west of
       the lane stack
   * - South
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs, chain 0 in the west, with
       ``scan_clk``, ``scan_en``, ``test_mode`` and ``test_occ_en`` in the
       middle

The placed coordinates of every pin are written by the flow to
``build/flow/reports/pins.txt``. The floorplan section of the plan gives the
stretches and the spacing.

Supply
------

The block has one supply net pair, VDD and VSS at 1.2 V. Its supply pins are
the TopMetal1 straps that run north-south across the core, 2.2 um wide, at a
pitch of 75.6 um for each net with VDD and VSS 37.8 um apart. Feed them from
the chip's TopMetal2 straps, which cross them east-west: every crossing of a
chip strap with a block strap of the same net is a feed point, joined by
TopVia2. The static IR analysis of the block takes these crossings as its
sources. Give the block chip straps at a pitch of no more than 150 um, so
that every block strap is fed at least every 150 um along its length. The
IR analysis places the chip straps at exactly that pitch, centred on the
core, with a VDD strap 37.5 um below the core's centre line, a VSS strap
37.5 um above it, and the others of each net every 150 um from there. The
block's share of the static drop is 3% of the supply on each net.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Period
     - Note
   * - ``clk_cmp``
     - 8.695 ns
     - Enters the clk_cmp clock controller at the pin. Insertion delay from
       the pin, controller included, is targeted at 2.7 ns.
   * - ``clk_cap``
     - 12.207 ns
     - Eight times the 10.24 MHz DOCSIS master clock. Enters the clk_cap
       clock controller at the pin, with the same insertion target.
   * - ``hclk``
     - 20 ns
     - The AHB fabric's clock. Its tree root is a mux that selects
       ``scan_clk`` in test mode.
   * - ``scan_clk``
     - 40 ns
     - Tester clock, used only in test mode.

The three functional clocks are asynchronous to each other and need no
phase relation. Each reset is active low, asserts asynchronously and is
released inside the block on its own clock. Hold each reset low for at least
400 ns. A reset of one domain alone is allowed, and its effect is given in
the plan. After every capture reset the MAP parser must send one
``desc_time_sync`` pulse, because the block accepts no descriptor until it
has one.

Test
----

Scan is full scan in sixteen chains, ``scan_in[i]`` to ``scan_out[i]``. Each
chain holds the flops of one clock domain only (clk_cmp, clk_cap or hclk), so
no chain needs a lockup latch. The flops of the two clock controllers are not
scanned. The chains are stitched by placement, and the scan netlist gives
their order.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - clk_cmp, clk_cap and hclk at their functional periods
   * - Scan shift
     - 1
     - 1
     - Every scan flop on ``scan_clk`` at 25 MHz
   * - At-speed capture
     - 1
     - 0
     - Two functional-rate pulses on the domain whose ``test_occ_en`` bit is
       set ([0] clk_cmp, [1] clk_cap); the hclk domain captures on
       ``scan_clk``

The tester must keep to this protocol in every pattern:

- ``test_mode`` and ``test_occ_en`` are static during a pattern, with one bit
  of ``test_occ_en`` set for an at-speed capture.
- ``scan_en`` changes only while ``scan_clk`` is low.
- ``scan_en`` stays low for at least three ``scan_clk`` periods (120 ns) in
  each capture. The controller synchronizes the fall of ``scan_en`` on the
  functional clock and then passes two pulses, and clk_cap's second pulse can
  end up to about 55 ns after the fall.
- clk_cmp and clk_cap run at their functional periods throughout the
  pattern, also during shift.
- In test mode the reset pins drive the flops directly, so hold them high
  except where a pattern tests a reset.

Pulse simulation
~~~~~~~~~~~~~~~~

``scripts/occ_sim.sh`` drives one controller at a time through the protocol
above. After 40 functional cycles it enters shift, then lets ``scan_en``
fall at every 0.1 ns phase of the functional period, 87 phases for clk_cmp
and 123 for clk_cap, each with a 120 ns capture window, and ends with eight
captures with ``test_occ_en`` low. A run passes when every capture with the
controller enabled passes exactly two pulses, the disabled ones none, and
every pulse in shift is a ``scan_clk`` pulse. Capture pulses must be as wide
as the functional clock's pulses and one period apart, to within 1 ps. On
the RTL (``make ci``) the controller source is simulated at zero delay.

With ``--routed`` the script cuts both controllers out of the routed
database (``scripts/occ_cut.tcl``) and simulates them with the routed delays
at both corners. The cut holds every cell named ``u_occ_cmp.*`` or
``u_occ_cap.*``, the logic that synthesis moved out of those names, the
cells that drive them back to the pins, and one path down each tree through
the first buffer of every level to a register clock pin. The bench watches
that clock pin and runs the other domain's clock at its own period with its
controller disabled, which must stay silent in every capture window. It
measures the insertion delay and pulse width of the functional clock and of
``scan_clk`` at the sink and checks the captures against them. You run it
after the signoff command has extracted the final layout::

    make occ-routed

which reads ``build/signoff/parsley_uba/parasitics/CORNER.spef`` (set
``OCC_SPEF_DIR`` for another folder) and then runs the bad input
``tests/cases/occ_gate_on_meta.tcl``, which must give three pulses per
clk_cmp capture at both corners. ``make signoff`` runs both as the own checks
``occ_routed`` and ``occ_routed_cases``. They are not part of
``make check-fails`` because CI builds no final database.

OpenSTA writes the SDF of the whole block from the database and the
parasitics of each corner, and the script keeps the entries of the cut. The
table lists what reaches the simulation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In the routed simulation
   * - Cell delays
     - Annotated from the SDF: the late delays at the slow corner, the early
       ones at the fast corner
   * - Wire delays
     - Annotated (Icarus ``-ginterconnect``)
   * - Conditional select paths of the clock muxes
     - Icarus drops the kit's ``ifnone`` edge paths, and whether it applies
       the SDF's conditional select delays was not checked. The select
       changes only while both mux inputs are low, so no pulse edge depends
       on it.
   * - Timing checks
     - Not annotated. Icarus has none, so the SDF's checks are left out and
       the synchronizers never go unknown.
   * - 5% OCV derate
     - Not applied, because the SDF holds the corner's own delays
   * - Slew
     - Fixed per arc from the timer's slews
   * - Cells outside the cut
     - Not simulated, though their loads are in the delays

The kit's models declare a precision of 10 ps, and Icarus rounds every
annotated delay to it. The script therefore compiles a copy of the models
with a precision of 1 ps in its build folder. Icarus also splits instance
names at escaped dots, so the cut gives every cell a plain identifier. The
run fails on a missing database or extraction, a cut that does not finish,
any SDF error or warning, an insertion delay under 0.1 ns (delays not
annotated), a functional duty cycle outside 40% to 60%, a simulation without
its result line, and a net of the cut without parasitics. The figures of
P11 are in the run record "Clock controllers on P11's routed netlist".
