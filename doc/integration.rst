PARSLEY-UBA integration
=======================

PARSLEY-UBA is delivered as one flat hard block for IHP SG13G2, 2,657.28 um
wide and 1,659.42 um tall. You receive the views below. ``make handoff``
builds them from the final routed database of a build folder
(``BUILD=build/NAME``, default ``build/flow``) into ``$BUILD/handoff/``.
The small text views are also committed in ``views/``, and ``make signoff``
shows that they equal the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Built by
   * - Layout
     - ``parsley_uba.gds``
     - a copy of the final stage's ``final.gds``
   * - Abstract
     - ``parsley_uba.lef``
     - ``flow/handoff/abstract.tcl`` (write_abstract_lef), then read back
       and compared with the database by ``scripts/check_abstract.tcl``
   * - Pin order
     - ``parsley_uba_pins.txt``
     - ``flow/handoff/abstract.tcl``
   * - Timing models
     - ``parsley_uba_MODE_CORNER.lib``
     - ``flow/handoff/model.tcl`` (write_timing_model), one session per
       model
   * - Constraints
     - ``parsley_uba_func.sdc``, ``parsley_uba_shift.sdc``,
       ``parsley_uba_capture.sdc``
     - ``flow/handoff/constraints.tcl`` (write_sdc of each mode file)
   * - Scan netlist
     - ``parsley_uba.v``
     - a copy of the final stage's ``final.v``
   * - Chain table
     - ``parsley_uba_chains.txt``
     - ``flow/handoff/chains.tcl``, traced in the database and compared
       with the stitch stage's list
   * - Parasitics
     - ``parsley_uba.spef`` and a copy for each corner
     - ``flow/handoff/extract.tcl``, with the flow's extraction rules

The views are built by one command per view and run no flow stage again, so
you can build them in any finished build folder. A view names its generator
in its first lines and holds no date or path, so two builds of one database
give equal files. The kit's extraction rules have one corner, so
``parsley_uba_slow_1p08V_125C.spef``, ``parsley_uba_typ_1p20V_25C.spef`` and
``parsley_uba_fast_1p32V_m40C.spef`` are copies of the one extraction whose
capacitance unit is scaled as sign-off scales it: 1.12 pF at the slow
corner, 1 pF at the typical and 0.88 pF at the fast one. The models and the
port tables are timed on each corner's copy, with the standard cells'
Liberty of the flow platform, which sign-off times against.

Building the views
------------------

You build the views in a finished build folder, after ``make gds`` or ``make
signoff``, and copy the small ones into ``views/`` for a commit:

::

    make handoff BUILD=build/NAME CORES=0-3 THREADS=1
    make views BUILD=build/NAME

``make handoff`` stops at once if the folder has no ``final.odb``,
``final.v``, ``final.gds`` or ``reports/scan_chains.txt``. It rebuilds a
view only when the final stage's outputs, its scripts or the mode files
change. Three more targets check the built views. ``make check-standalone-sdc`` compares the
standalone SDCs with the mode files, ``make read-views`` reads the views
around a top level and compares the models with the flat block, and ``make
check-handoff-fails`` shows that the abstract, chain and constraint checks
fail on their bad inputs in ``tests/cases``.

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

The abstract obstructs the drawn shapes of the block on Metal1 to TopMetal1
and has no shape on TopMetal2. Its obstructions follow the routed wires, so
they leave gaps, but the block was timed and checked with nothing above it
below TopMetal2. Put a routing blockage over the whole block on Metal1 to
TopMetal1 and route over it on TopMetal2 only.

Pin order
---------

The flow places the pins by script, by interface and edge, on Metal3 on the
west and east edges and on Metal4 on the north and south edges. Every pin is
0.3 um wide along its edge and 1 um deep. ``parsley_uba_pins.txt`` lists
every signal pin with its edge, index along the edge, direction, layer,
centre and size, and then the supply straps. The order on each edge, south
to north or west to east:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order
   * - West
     - 200
     - ``bus_in[0]`` to ``bus_in[96]`` inside the corridor, then
       ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``, then
       ``clk_cap`` and ``rst_cap_n`` at the height of the buffer channel, then
       ``desc_data``, ``desc_valid``, ``desc_ready`` and ``desc_time_sync``
   * - East
     - 97
     - ``bus_out[0]`` to ``bus_out[96]`` inside the corridor
   * - North
     - 99
     - AHB-Lite inputs, ``hclk`` and ``hresetn``, AHB-Lite outputs and
       ``irq`` over the host strip, then ``clk_cmp`` and ``rst_cmp_n`` west of
       the lane stack
   * - South
     - 37
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs, chain 0 in the west, with
       ``scan_clk``, ``scan_en``, ``test_mode`` and ``test_occ_en`` in the
       middle

The floorplan section of the plan gives the stretches and the spacing.

Supply
------

The block has one supply net pair, VDD and VSS at 1.2 V. Its supply pins are
the TopMetal1 straps that run north-south across the core, 2.2 um wide, at a
pitch of 75.6 um for each net with VDD and VSS 37.8 um apart. The abstract
gives them as ``PIN VDD`` (``USE POWER``, 37 shapes) and ``PIN VSS`` (``USE
GROUND``, 35 shapes). Two of the VDD shapes are short pieces in the
north-west corner, beside ``u_pre``, and are not fed.

Feed the straps from the chip's TopMetal2 straps, which cross them
east-west. Every crossing of a chip strap with a full-height block strap of
the same net is a feed point, joined by TopVia2. Give the block chip straps
at a pitch of no more than 150 um, so that every block strap is fed at least
every 150 um along its length. ``scripts/feed_points.py`` (``make
feed-points``) writes the feed points into the block's power settings: chip
straps at exactly 150 um, centred on the core, with a VDD strap 37.5 um
below the core's centre line, a VSS strap 37.5 um above it, and the others of
each net every 150 um from there. That gives 11 rows of chip straps per net
and 385 feed points per net (35 straps each).

The static IR analysis of the block takes the feed points as ideal sources.
The specification's limit is 3% of the supply on each rail for the chip's
grid and the block's together, because their drops add. The block's share
is 0.5% (6 mV), which leaves 2.5% (30 mV) for the chip's grid from its
supply pins to the feed points. The block measured 0.126% (1.51 mV) on its
worst rail (VDD) at 118.2 mW in run G's sign-off, the workload run at the
typical corner. Of that power the clock network draws 44.0 mW, the
registers and clock gates 58.9 mW, mostly at their clock pins,
combinational logic 12.7 mW and the SRAMs 2.6 mW (``make power-units``). The block's own sign-off check
still holds the block to the full 3%, so the share is kept by this page and
the run records, not by a check.

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other and need no
phase relation. Insertion delay is the latest arrival of the rising edge at
a register's clock pin, from the block's clock pin, controller included,
with the extracted routes and the 5% derate. The figures are from
``scripts/check_clock_tree.sh`` on run G's database with the sign-off
tool's extraction (record "Run G"), and the hclk and scan_clk rows from
run G's models, the committed ones. The timing models hold the same trees as ``max_clock_tree_path``
and ``min_clock_tree_path``, without derate.

.. list-table::
   :header-rows: 1
   :widths: 13 11 19 19 38

   * - Pin
     - Period
     - Insertion, slow
     - Insertion, fast
     - Note
   * - ``clk_cmp``
     - 8.695 ns
     - 2.514 ns (target 2.7)
     - 1.086 ns
     - Enters the clk_cmp clock controller at the pin. Skew 0.518 ns slow,
       0.203 ns fast (target 0.6). Some leaves and single registers are
       delayed on purpose for setup (useful skew).
   * - ``clk_cap``
     - 12.207 ns
     - 1.460 ns (target 2.7)
     - 0.645 ns
     - Eight times the 10.24 MHz DOCSIS master clock. Enters the clk_cap
       clock controller at the pin. Skew 0.197 ns slow, 0.091 ns fast.
   * - ``hclk``
     - 20 ns
     - 1.02 to 1.16 ns
     - 0.46 to 0.52 ns
     - The AHB fabric's clock. Its tree root is a mux that selects
       ``scan_clk`` in test mode.
   * - ``scan_clk``
     - 40 ns
     - 1.37 to 2.62 ns in shift
     - 0.64 to 1.17 ns in shift
     - Tester clock, used only in test mode. It reaches every register in
       shift.

The hclk and scan_clk figures run from the models' ``min_clock_tree_path``
to their ``max_clock_tree_path`` (rise and fall), which carry no derate.
The clock controllers' own four flops sit at the pins and are clocked after
about 0.1 ns at the slow corner, which is the models'
``min_clock_tree_path`` for clk_cmp and clk_cap. Every clock meets its
insertion and skew targets in run G.

Each reset is active low, asserts asynchronously and is released inside the
block on its own clock. In test mode the reset pins drive the flops
directly. A reset of one domain alone is allowed, and its effect is given in
the plan. Each reset must be held low for at least the length below, which
covers the longest handshake that it must clear:

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 44

   * - Reset
     - Domain
     - Minimum low time
     - Worst handshake to clear
   * - ``rst_cmp_n``
     - clk_cmp
     - 400 ns (46 clk_cmp cycles)
     - 8 hclk and 8 clk_cmp cycles, 230 ns
   * - ``rst_cap_n``
     - clk_cap
     - 400 ns (32 clk_cap cycles)
     - 8 hclk and 8 clk_cap cycles, 258 ns
   * - ``hresetn``
     - hclk
     - 400 ns (20 hclk cycles)
     - 3 clk_cmp cycles, 26 ns

After every capture reset the MAP parser must send one ``desc_time_sync``
pulse, because the block accepts no descriptor until it has one.

Timing models
-------------

The models are written by OpenSTA's write_timing_model on the routed
database with its extracted parasitics, one corner per session, because
with several corners loaded the fast model took the slow corner's delays.
There are models of the functional mode at the slow, typical and fast
corners, and of the shift and capture modes at the slow and fast corners:

- ``parsley_uba_func_slow_1p08V_125C.lib``, ``parsley_uba_func_typ_1p20V_25C.lib``,
  ``parsley_uba_func_fast_1p32V_m40C.lib``
- ``parsley_uba_shift_slow_1p08V_125C.lib``, ``parsley_uba_shift_fast_1p32V_m40C.lib``
- ``parsley_uba_capture_slow_1p08V_125C.lib``, ``parsley_uba_capture_fast_1p32V_m40C.lib``

Each model holds setup and hold arcs from every timed input to its clock
pin, a clock-to-output arc for every output, and the clock tree paths. A
model is built with its mode's case analysis, so use the model of the mode
that you time. When you use them, keep to these rules:

- The models carry no on-chip variation. Apply your 5% derate to the block's
  cell as to your own cells.
- The models are written from the standalone SDCs without their
  ``set_driving_cell`` lines, so every input and clock arc starts from an
  ideal transition at the block's pin. Time them with your own drivers on
  the block's inputs and clocks: the drive then counts once. Models written
  with the drivers in count them into every arc, and a top then reads the
  block's hold better than flat timing does.
- A clock-to-output arc holds the latest delay only. Do not check hold on
  the block's outputs against the model. The flat hold slacks of the outputs
  are in the port budget table below, and for a hold check of your own load
  on an output, time the flat netlist with its SPEF.
- The input setup arcs are optimistic against the flat block, at the slow
  corner by up to 0.34 ns in func and capture and 0.27 ns in shift,
  because a derate does not reach a check arc. Keep that margin on the
  inputs. Input hold reads up to 0.24 ns better in the model (0.13 ns in
  func), so keep that margin too, and output setup agrees with the flat
  block within 0.12 ns.

The comparison behind these rules is in the records "V1: hand-off views
from run P11's database", "V2: the views read back around a top level" (run
F's models) and "V3: the views read back around a top level" (run G's
models, the committed ones, written without the driving cells).

Constraints and port budgets
----------------------------

The mode files in ``constraints/`` source a port arrival helper of the
sign-off tool's installation. The hand-off SDCs are the same constraints
read into the timer on the final database and written back with every value
resolved, so they need nothing else. ``scripts/check_standalone_sdc.sh``
(``make check-standalone-sdc``) times the flat block at the slow corner with
each mode file and with its standalone SDC and fails unless setup WNS and
TNS and hold WNS and TNS are equal.

Every port budget counts from the mean clock arrival at the block's
registers. The standalone SDCs keep this as a ``-reference_pin``, the clock
pin of the register nearest the mean, chosen at the slow corner for each
clock of the mode. Each SDC names its own reference pins, which can change
when the views are rebuilt from a new layout. These pins exist only in the
flat netlist. Around the models, count your budgets from the clock edge at
the block's pin. Every minimum input and output delay is 0. Every port is
driven by a sg13g2_buf_4 and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Functional
     - Capture
     - Shift
   * - ``s_axis_*``, ``desc_*``
     - clk_cap, in 4.9 ns, out 6.1 ns
     - clk_cap, in 4.9 ns, out 6.1 ns
     - scan_clk, 10 ns each way
   * - ``bus_in``, ``bus_out``
     - clk_cap, 6.1 ns each way
     - clk_cap, 6.1 ns each way
     - scan_clk, 10 ns each way
   * - AHB-Lite
     - hclk, in 11 ns, out 9 ns
     - scan_clk, in 11 ns, out 9 ns
     - scan_clk, 10 ns each way
   * - ``irq``
     - hclk, out 8 ns
     - scan_clk, out 8 ns
     - scan_clk, 10 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock, a quarter period each way (clk_cap 3.052 ns,
       hclk 5 ns, clk_cmp 2.174 ns)
     - as functional, with the hclk chain on scan_clk (10 ns)
     - scan_clk, 10 ns each way
   * - ``rst_cmp_n``, ``rst_cap_n``, ``hresetn``
     - bounded to 8.695, 12.207 and 20 ns
     - bounded to 40 ns
     - bounded to 40 ns
   * - ``test_occ_en[0]``, ``test_occ_en[1]``
     - bounded to 8.695 and 12.207 ns
     - bounded to 40 ns
     - bounded to 40 ns
   * - ``test_mode``, ``scan_en``
     - held at 0 and 0
     - held at 1 and 0
     - held at 1 and 1

The flat block's worst port slacks with these budgets counted from the clock
pin, at the slow corner and with the 5% derate, on run G's final database
with its hand-off SPEF (``make read-views``, record "V3: the views read back
around a top level"). Run G is the release run (see the README):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Func setup
     - Func hold
     - Shift setup
     - Shift hold
   * - ``s_axis_*``, ``desc_*``
     - 2.072 ns
     - -0.973 ns
     - 24.577 ns
     - -1.687 ns
   * - ``bus_in``
     - 5.706 ns
     - -1.023 ns
     - 29.411 ns
     - -1.736 ns
   * - ``bus_out``
     - 1.511 ns
     - 2.146 ns
     - 23.856 ns
     - 2.792 ns
   * - AHB-Lite inputs
     - 7.736 ns
     - -0.814 ns
     - 28.876 ns
     - -1.632 ns
   * - AHB-Lite outputs, ``irq``
     - 3.674 ns
     - 2.247 ns
     - 21.256 ns
     - 2.987 ns
   * - ``scan_in``
     - 6.752 ns
     - -1.305 ns
     - 29.519 ns
     - -2.095 ns
   * - ``scan_out``
     - 2.869 ns
     - 2.418 ns
     - 24.619 ns
     - 3.120 ns

A negative input hold slack here comes from the block's clock insertion,
which a budget counted from the pin does not include. Your data must change
at least that much after the clock edge at the block's pin, or the block's
clock must be inserted early by as much.

Timing exceptions
-----------------

Every exception of the three modes is listed below. The endpoint counts
were taken with the timer on run G's final database at the slow corner by
``scripts/exception_endpoints.tcl`` (``make exception-endpoints``): the
endpoints of the setup (and recovery) paths that the exception's ``-from`` and ``-to`` select. Each
``set_false_path -hold`` beside a bound cuts the hold (and removal) checks
of the same paths. No exception lies inside one clock.

.. list-table::
   :header-rows: 1
   :widths: 11 27 12 50

   * - Mode
     - Exception
     - Endpoints
     - Reason
   * - func
     - ``set_max_delay 8.695 -from rst_cmp_n``, hold cut
     - 5
     - An asynchronous reset pin reaches only its reset synchronizers, so
       it is bounded to the period of the fastest clock that samples it.
   * - func
     - ``set_max_delay 12.207 -from rst_cap_n``, hold cut
     - 5
     - As above, for the capture reset.
   * - func
     - ``set_max_delay 20 -from hresetn``, hold cut
     - 3
     - As above, for the host reset.
   * - func
     - ``set_max_delay 8.695 -from test_occ_en[0]`` and ``12.207 -from
       test_occ_en[1]``, hold cut
     - 2 and 1
     - The chip holds the capture enables static outside test, and each
       meets only its own controller.
   * - func
     - ``set_max_delay`` of the receiving period between each pair of
       clk_cmp, clk_cap and hclk, hold cut
     - 231 in all, see below
     - Every crossing is a four-phase handshake on synchronized levels with
       the data held from request to acknowledge, so the data settles a
       receiving cycle before the synchronizer passes the request.
   * - shift
     - ``set_max_delay 40 -from`` the three resets and ``test_occ_en``,
       hold cut
     - 3,075, 197, 75, 2 and 1
     - In test mode the reset pins drive the flops directly, and the tester
       changes the resets and the capture enables only between patterns.
   * - capture
     - as in shift
     - 3,075, 197, 75, 2 and 1
     - As in shift.
   * - capture
     - ``set_max_delay`` of the receiving period between each pair of
       clk_cmp, clk_cap and scan_clk, hold cut
     - 231 in all, see below
     - The functional handshakes, with scan_clk standing in for hclk.

The crossing endpoints in func (capture in parentheses, with scan_clk for
hclk): clk_cmp to clk_cap 3 (3), clk_cmp to hclk 37 (37), clk_cap to
clk_cmp 75 (75), clk_cap to hclk 17 (17), hclk to clk_cmp 51 (51), hclk to
clk_cap 48 (48). Over the three modes these are 7,178 endpoints: 247 in
func, 3,350 in shift and 3,581 in capture.

Test
----

Scan is full scan in sixteen chains, ``scan_in[i]`` to ``scan_out[i]``. Each
chain holds the flops of one clock domain only, so no chain needs a lockup
latch. The flops of the two clock controllers are not scanned. The chains are
stitched after placement. ``parsley_uba_chains.txt`` gives each chain's
ports, clock and length and the order of its flops from ``scan_in``, traced
in the final database through the buffers that repair put into the scan
paths:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Length
     - Note
   * - 0, 1
     - clk_cap
     - 621 each
     - capture strip, buffer channel and bus pipeline
   * - 2
     - hclk
     - 152
     - host strip
   * - 3 to 15
     - clk_cmp
     - 864 or 865
     - compute area and lanes

The longest chain has 865 flops, so a full load takes 865 ``scan_clk``
cycles (34.6 us at 25 MHz).

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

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
       set ([0] clk_cmp, [1] clk_cap). The hclk domain captures on
       ``scan_clk``, at the shift rate.

Each controller synchronizes the fall of ``scan_en`` on its functional clock
and then passes the next two rising edges, at the functional period and full
width. Both pulses end within 4.5 functional periods of the fall (55 ns for
clk_cap, 39 ns for clk_cmp), plus the synchronizer's setup window. The tester
must keep to this protocol in every pattern:

- ``test_mode`` and ``test_occ_en`` are static during a pattern, with exactly
  one bit of ``test_occ_en`` set for an at-speed capture, so that each
  capture pattern tests one domain.
- ``scan_en`` changes only while ``scan_clk`` is low.
- ``scan_en`` stays low for at least three ``scan_clk`` periods (120 ns) in
  each capture, which holds both pulses.
- clk_cmp and clk_cap run at their functional periods throughout the
  pattern, also during shift, because the controllers' flops must settle
  (three functional cycles of shift).
- An hclk-domain capture is a ``scan_clk`` pulse while ``scan_en`` is low.
- The reset pins drive the flops directly in test mode, so hold them high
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

What is open
------------

Release 1.0 is signed off. Run G, ``make signoff`` from an empty build folder
at commit 4661af5, met setup (+0.043 ns, slow corner, func and capture)
and hold (0.054 ns) in every mode at every corner, with no pin over a
slew, load, fanout or clock-path slew limit (the closest clock pin
61.88 ps against 150 ps), and every clock meets its insertion and skew
targets. Its only failures were two stale rows of ``signoff/pending``,
which the release commit 42d18dc drops together with taking run G's views
into ``views/``. On run G's build at that commit the signoff command's
release run ended in SIGNOFF PASS (31 passed; see the README). The lane cells outside their bands
stay open in ``signoff/pending``.

The committed views were built by ``make handoff`` in run G, and the
figures on this page are run G's. A chip's tree must allow for the latency
that the views give.

These hand-off points are known weaknesses:

- The SPEF has one corner, the kit's, and every corner reads it.
- The hand-off SPEF uses the flow's extraction rules, as the route stage's
  extraction does, scaled by corner as the sign-off tool scales its own.
  On run G's final database the flow's timer read the worst func setup on
  it at +0.043 ns, as the sign-off did; on P11, before the scale, the two
  read -1.700 and -2.137 ns. Only that worst figure was compared.
- The standalone SDCs fix the reference registers as chosen at the slow
  corner. The mode files let the helper choose them at each corner, so at
  the fast corner the two can differ by the spread of arrivals around the
  mean. Only the slow corner was compared.
- The models hold no minimum clock-to-output delay, their input setup arcs
  are optimistic by up to 0.34 ns and their input hold by up to 0.24 ns
  (run G's models, record V3).
- The IR-drop share of 0.5% is not enforced by a check.

Release 1.1, which gates clk_cmp inside the compute core, is not released,
and every view and figure on this page is release 1.0's. Release 1.0.1,
release 1.0 with the same bridge mend, is signed off on run Tb's build;
its views and these notes with run Tb's figures are at its release commit
9f04902. At the ports
release 1.1 is cycle-exact to release 1.0 but for one case: after a host
reset that meets a transfer that a bridge's far half has taken, release 1.0
can finish that transfer with the address or data of a later access and
answer the later access with it. Release 1.1 finishes the old transfer with
its own fields and holds the later access (``hreadyout`` low) until then. Its test protocol is the same: every gate takes ``scan_en`` on its test enable, so a shift clocks
every scan flop, and in capture the functional enables decide, as they do
in the function. Its views will change with its layout (clock latency and
the models' arcs), and a chip that moves to release 1.1 takes its views
with it.
