Floorplan
=========

The block is one flat rectangle with its long side east-west. The SRAMs
stand in the places that the data flow gives them: the capture side in the
west, the burst buffers next to it over the bus corridor, the lane banks in a
stack along the east edge and the report buffer in the host strip along the
north edge. Every position is computed by the flow from the synthesized
netlist and the region plan below, so the floorplan follows the RTL when its
size changes. You build it with ``make place``, and ``make check-floorplan``
holds the placed design to the figures of this section.

Outline
-------

The outline was sized at RTL freeze from the synthesized netlist so that the
standard cells and the macros fill 52% of the core, with the long side
east-west at 1.6:1. It is now fixed in ``flow/config.tcl`` (``die_size``) and
is no longer recomputed from each synthesis. The cell area counts every flop
that the scan stage swaps at the area of ``sg13g2_sdfrbpq_1`` (63.50 um2
instead of 48.99 um2), after the synthesis buffers are removed.

The margins are 10.08 um (21 sites) on the west and east edges and 11.34 um
(3 rows) on the south and north edges. Both are whole tracks of the signal
layers, so rows, sites and tracks start on one grid, and they leave room to
reach the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan estimate
     - Fixed outline (run P11's netlist)
   * - Standard cells
     - 615,000 um2
     - 1,588,308 um2
   * - Macros (seven SRAMs)
     - 658,455 um2
     - 658,457 um2
   * - Core at 52%
     - 2.45 mm2, 1,980 x 1,240 um
     - 4.32 mm2, 2,637.12 x 1,636.74 um
   * - Die
     -
     - 2,657.28 x 1,659.42 um

The synthesized block has about 91,000 logic cells against the planned
32,000, with 12,634 flops against about 5,000. The flow writes the cell count
of every unit to ``reports/synth_units.txt`` and the area of every unit, on a
quick mapping of each module, to ``reports/synth_units_stat.txt``.

Unit areas
----------

The regions are sized from the area of their units. The quick mapping
reads each module alone, so it misses what the flat mapping adds, and the
compute core's operand stores (``g_operand``, one for each lane) sit in
``cmp_core`` but serve one lane each. The second column therefore counts
the flat netlist as the floorplan stage reads it: a register belongs to the
unit of its name, the operand stores to their lane, and a gate to the unit
that most of its neighbours on short nets belong to.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Quick mapping (um2)
     - Flat netlist (um2)
     - Share
   * - Three lanes (``mac_lane`` and its operand store)
     - 3 x 177,600
     - 3 x 232,100
     - 44%
   * - Compute core's own logic (register files, broadcast)
     - 344,300
     - 365,200
     - 23%
   * - Measurement unit
     - 133,800
     - 148,800
     - 9%
   * - Sequencer, sample window, scalar unit, report writer
     - 163,800
     - 158,200
     - 10%
   * - Capture core
     - 91,400
     - 98,200
     - 6%
   * - Bus pipeline, AHB slave and bridges
     - 29,100
     - 15,800
     - 1%
   * - SRAM wrapper registers, tie cells, others
     -
     - 104,100
     - 7%

The capture side (about 110,000 um2) fills a small part of its strip, which
must be as wide as ``u_pre``. Everything else, about 1,478,000 um2, lies on
the compute side east of the capture strip, whose rows hold 2,850,000 um2 once
the buffer pair, the banks and ``u_rpt`` with their halos are taken out. That
is a local density of 0.52 at the start. In run P11 the repairs and the
clock trees added 14% to the cell area by the repair stage (1,815,000 um2),
so the compute side ends near 0.59, just under the global placer's target
density of 0.60. The lanes take
the same local density as the rest of the compute side. Their 696,300 um2
need 1,341,000 um2 of the 2,850,000 um2, so the lane stack is
``(1,341,000 + 335,000) / 1,527 = 1,098`` um wide, with 335,000 um2 for the
three banks and their halos and 1,527 um of core height over the corridor.
The lane stack in use is 1,072 um wide (the plan's 805 um scaled by 1.332),
close to that figure.

Regions
-------

The x positions of the plan are given on a 1,980 um core and scale with the
real core width ``W`` by ``s = W / 1980``, so ``s = 1.332`` on the fixed
outline. Two regions keep a minimum width
because they hold a macro: the capture strip is at least as wide as
``u_pre`` and its halos (236.80 + 2 x 10 = 256.80 um), and the lane stack at
least as wide as a bank and its halos (784.48 + 2 x 10 = 804.48 um). The lane
stack is measured from the east edge of the core, and the compute spine takes
what is left between the buffer pair and the lane stack.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Region
     - Plan (um)
     - Contents
   * - Bus corridor
     - full width, y 0 to 110
     - Bus pins at the south ends of the west and east edges, the two bus
       stages and their repeaters. No macro and no Metal5 strap.
   * - Capture strip
     - x 0 to 250
     - Stream, descriptor and correlator logic, ``u_pre`` at the north end
   * - Buffer pair
     - x 270 to 955
     - ``u_buf0`` under ``u_buf1`` with a 90 um channel for the write logic
       and the read registers
   * - Compute spine
     - x 975 to 1,175
     - Sample window, operand broadcast, buffer read path
   * - Lane stack
     - x 1,175 to 1,980
     - The three banks, each over its lane's rows
   * - Compute area
     - above the buffers
     - Sequencer, scalar unit, measurement unit, report writer
   * - Host strip
     - north edge of the compute area
     - AHB slave and bridges, ``u_rpt``, the clk_cmp controller

Macros
------

The flow finds the SRAMs by their masters (``RM_IHPSG13_*``) and names them
by their wrappers. Each is placed on the site and row grid, fixed, and
surrounded by a 10 um halo in which the rows are cut and global placement is
blocked. Any two macros stand at least 20 um apart, and the flow stops if a
computed place breaks that.

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 10 26

   * - Wrapper
     - Macro
     - Size (um)
     - Orient
     - Place
   * - ``u_buf0``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - MX
     - West end of the buffer pair, 10 um over the corridor, pins up
   * - ``u_buf1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - R0
     - 90 um over ``u_buf0``, pins down
   * - ``u_bank0`` to ``u_bank2``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - R0
     - Centred in the lane stack, each at the top of its third, pins down
   * - ``u_pre``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - R0
     - Centred in the capture strip, 10 um under the north edge, pins down
   * - ``u_rpt``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - R0
     - West end of the host strip, 10 um under the north edge, pins down

The pins of these macros lie on one edge, the bottom in R0. The buffer pair
therefore faces its channel from both sides: the channel runs from
110 + 10 + 219.77 = 339.77 um to 429.77 um over the core's south edge, and
the pair ends at 649.54 um (each place is then rounded to whole rows). The lane stack above the corridor is split into three slots of
``(H - 10 - 110) / 3``, where ``H`` is the core height. Each bank takes the top
of its slot, so its lane's rows lie right under its pin edge. In run P6 a
slot is 504.32 um and the band of rows under each bank 385.54 um. No pin edge faces a die edge: the check requires at least the
corridor's 110 um of core in front of every pin edge.

Lane stack
----------

The unit areas call for a lane stack about 1,100 um wide with each bank at
the edge of its lane's band, pins facing in (``u_bank0`` under the north
edge, ``u_bank1`` and ``u_bank2`` back to back). That layout was built and
run (F1 to F4 in the runs). The placer kept no lane in its band, since
every lane shares the compute core's register files and broadcast and the
placer's regions are charged the block's whole fixed area. With the back to
back pair in the middle of the stack, 12% to 19% of the lane cells lay on
the far side of a macro from their bank's pins (8.1% in P11), and the route
of the nets past the pair made the guides read -7.2 to -14.7 ns. The banks
therefore stay in the arrangement above, and ``check_floorplan`` reports
both lane figures against their aims of 5%.

Pins
----

Pins are placed by script, by interface and edge, on the signal tracks:
Metal3 on the west and east edges, Metal4 on the north and south edges. Each
pin is 0.3 um wide and reaches 1 um into the die. Within a group the pins are
spread evenly and at least two tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Ports, south to north or west to east
     - Stretch
   * - West
     - ``bus_in[0]`` to ``bus_in[96]``
     - Inside the corridor
   * - West
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - From 20 um over the corridor to the buffer channel
   * - West
     - ``clk_cap``, ``rst_cap_n``
     - At the height of the buffer channel, beside the clk_cap controller
   * - West
     - ``desc_data``, ``desc_valid``, ``desc_ready``, ``desc_time_sync``
     - From the channel to 20 um under ``u_pre``
   * - East
     - ``bus_out[0]`` to ``bus_out[96]``
     - Inside the corridor
   * - North
     - AHB-Lite inputs, ``hclk`` and ``hresetn``, AHB-Lite outputs and ``irq``
     - Over the host strip east of ``u_rpt``
   * - North
     - ``clk_cmp``, ``rst_cmp_n``
     - At the x of the compute core's register centroid, with each lane's
       registers counted at the middle of the lane stack and the others at
       the middle of the compute area
   * - South
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs, chain 0 in the west
     - The south edge, both sides of the middle
   * - South
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``test_occ_en``
     - The middle of the south edge

Bus corridor
------------

The two bus stages are found by their ports: stage 1 loads ``bus_in`` and
stage 2 drives ``bus_out``. Before global placement the flow puts each stage
in columns of 28 rows in the corridor, bit 0 lowest, and keeps it fixed while
the rest is placed around it. 97 scan flops of 16.80 um make four columns,
67.20 um wide. Stage 1 stands at the west edge of the core, well within
100 um of its pins. Stage 2 is centred at mid-width, where the clk_cap tree
ends, which halves the length of the bus that the tree must reach.

Power grid
----------

The standard cells take their supply from Metal1 rails, 0.44 um wide, along
every row. TopMetal1 straps, 2.2 um wide, run north-south across the core at a
pitch of 75.6 um for each net, VDD and VSS 37.8 um apart, and are the block's
supply pins. Each strap meets every rail of its net in a via stack. Over
every SRAM a Metal5 grid of 2.0 um straps at a 15 um pitch crosses the
macro's upright Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on VDD,
``VSS!`` on VSS) and joins the TopMetal1 straps above. Metal5 carries no
other strap, so the bus corridor has none. TopMetal2 is left empty for the
chip, whose TopMetal2 straps cross the block's TopMetal1 straps and feed them.

The drop follows from the current of one strap's column. A rail between two
straps of its net, 75.6 um apart, has its worst point in the middle, where
the drop is ``j R D^2 / 8`` with the rail's 0.307 ohm/um (0.135 ohm a square
on 0.44 um) and ``j`` the current per um of row. For 1 W over the core this
is about 0.15 mV. A strap fed only at its two ends drops ``I R / 8`` in its
middle, with 0.0095 ohm/um (0.021 ohm a square on 2.2 um) over the core
height, 16 ohm. The specification's 3% of 1.2 V (36 mV) then allows 18 mA a
column, about 0.64 A or 0.77 W for the 35 columns of the core. The chip's
TopMetal2 straps feed each column more often than at its ends, so the real
margin is larger. The IR analysis at sign-off uses the chip's feed points.

Clocks
------

Each functional clock enters its controller at its pin: ``u_occ_cap`` at the
west edge by ``clk_cap``, ``u_occ_cmp`` at the north edge where the host strip
meets the lane stack, and the hclk mux ``u_hclk_mux`` by ``hclk``. The
controllers' muxes and gates are the tree roots, so the trees are built from
their outputs. The tree builder must keep Liberty's fanout limit of 8, so
leaf clusters hold at most 8 sinks. clk_cap's tree spans the capture strip,
the buffer channel and the corridor's west half up to bus stage 2. clk_cmp's
spans the rest of the core but the hclk logic of the host strip.

Each controller's cells are placed beside its pin before global placement
and stay fixed through the tree, because the tree builder otherwise moves a
clock mux to the middle of its sinks.

clk_cmp's and clk_cap's trees are designed trunks with leaves of their
own, which ``make cts`` derives from the sinks' and the mux's positions in
the database. The sinks (registers and SRAM clock pins, the controller's own
flops left out) are split by recursive bisection, each set cut across its
longer side at the median, into parts of equal count:
clk_cmp into 8 regions of 8 parts of 4 groups (256 groups of about 44
sinks), clk_cap into 8 regions of 4 groups (32 groups of about 39). An
``sg13g2_buf_16`` beside the mux drives one branch buffer a region, each
branch buffer the buffers of its region's parts, and so on down to one tap
buffer a group, all ``sg13g2_buf_16``. A branch or part buffer sits halfway
between its driver and its part's centroid, or at the nearest point on that
line off the macros and their halos; a tap sits at its group's centroid, or
the nearest such point towards its driver. Each tap drives leaf buffers
(``sg13g2_buf_8``) of at most 8 sinks each, at the centroid of their clock
pins, so that no clock buffer drives more than Liberty's fanout limit of 8.
A group whose latest register is more than 0.07 ns early gets an
``sg13g2_buf_4`` in front of its tap, in up to six rounds, and a buffer that
takes its group more than 0.02 ns past the latest group is taken out again.
clk_cmp's leaves are then balanced the same way: a leaf buffer, or a gate
that drives its registers directly, whose latest register is more than
0.12 ns below the tree's latest gets an ``sg13g2_buf_4`` in front of it. A
group can hold both ungated registers and register-file gates, whose
registers come a gate and a leaf buffer later, and only the leaf step sees
that. The routed ECO balances the groups again on the extraction, and the
next ECO round takes a delay buffer out of any group that it left more
than 0.03 ns past the latest group without one, where that brings the
group nearer. The trunk wires keep the
default width and spacing: in P12 a rule of twice the width and spacing
left a branch net open at routing. hclk's tree is built by the tree builder
from the mux's root net (``hclk_root``).

Gated clk_cmp tree
~~~~~~~~~~~~~~~~~~

From release 1.1 on, clk_cmp's tree carries the gates of the compute
section's gating domains. The bisection runs within each domain, so that
every tap group belongs to exactly one domain or to the ungated sinks, and
the groups of a domain form one subtree of the trunk. A domain gate sits at
the root of its subtree, fed from the trunk level above, and drives an
``sg13g2_buf_16`` that drives the subtree. A register-file gate is fed from
the level above the leaves and drives a leaf buffer, so that gate and leaf
buffer take the place of a leaf buffer of an ungated group. A gate drives its
registers directly, without a leaf buffer, only for a group of about eight.
The SRAM read registers stay in their macro's own tap group. The tree
builder and the clock tree check count the gates as tree nodes, and the
registers and SRAM clock pins as sinks.

The limits stay those of release 1.0: insertion at most 2.7 ns from the pin
and skew at most 0.6 ns over gated and ungated sinks together, in func and
capture at the slow and fast corners. Release 1.0 reads 2.514 ns and
0.518 ns at the slow corner (run G), which leaves 0.186 ns and 0.082 ns. The
budget at the slow corner is 0.3 ns for a domain gate with its
``sg13g2_buf_16`` and 0.27 ns for any further ``sg13g2_buf_16`` stage. A
gated path pays for them by dropping one or two buffer levels, trunk length
or delay buffers in front of its taps, and the ungated groups are balanced
to the gated ones with the delay buffers as before.

The tree builder, used alone, put a buffer at every branch point of its
binary tree: 17 levels for clk_cmp in P11, and six levels below each tap
of about 175 sinks under the first trunk of 64 groups (run D, 0.10 to 0.12
ns a level at the slow corner on nets of 40 to 80 fF), where a tap and its
leaves serve 64 sinks. With the trunk's own leaves clk_cmp has 5 to 8
buffer levels below its mux and clk_cap 4 to 7 at the tree stage (probe
X9c, record "Trunks with their own leaves").

hclk's tree uses ``sg13g2_buf_4`` to ``sg13g2_buf_16``, leaf clusters of 8
within 100 um, a buffer at every branch point more than 50 um from its
parent and repeaters at most 1,000 um apart. A buffer stage costs 0.10 to
0.15 ns at the slow corner and 400 um of Metal5 about 20 ps, so stages are
what a tree's insertion delay is made of. The SRAM clock pins are balanced
with the registers', because the timer reads the SRAM arcs at the clock pin
and the SRAM read paths are budgeted with balanced clocks. The trees are
estimated on Metal4 and Metal5 and routed on those layers alone.

The project's clock tree check (``make clock-tree``) measures, in func and
capture modes at both corners, the latest rising-edge arrival from the pin at
every register and SRAM clock pin of clk_cmp and clk_cap, with the late
derate, and the spread of those arrivals. It also holds the slew on every
clock net to the tighter of Liberty's limit and any clock-path limit in the
constraints, since the specification sets no clock slew limit of its own.
Liberty allows 2.507 ns at the standard-cell pins, and 0.595 ns (slow
corner) or 0.38 ns (fast corner) at the SRAM clock pins.
On run P9's tree with wires estimated from the placement:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Tree
     - Sinks
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
   * - clk_cmp
     - 11,119
     - 2.731 ns
     - 0.401 ns
     - 1.387 ns
     - 0.307 ns
   * - clk_cap
     - 1,246
     - 2.373 ns
     - 0.526 ns
     - 1.258 ns
     - 0.411 ns

Capture mode gives the same figures, because both modes pass the same gate
and mux arcs. clk_cmp's insertion is 31 ps over the specification's 2.7 ns
at the slow corner. The routed figures are in the run records.

The constraints in ``constraints/`` hold one file for each mode. Each sets
the specification's periods, the uncertainty (3% of the period for setup,
50 ps for hold), 5% early and late derates on cells and nets, the
``sg13g2_buf_4`` driver and the 10 fF load on every port, and the port
budgets against the mean clock arrival. The exceptions are few:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Paths
     - Bound
     - Reason
   * - Between two asynchronous clocks
     - The receiving clock's period, hold cut
     - Four-phase handshakes with held data: the data settles a receiving
       cycle before the synchronized request can pass
   * - From ``rst_cmp_n``, ``rst_cap_n``, ``hresetn`` in func
     - 8.695, 12.207 and 20 ns, removal cut
     - Asynchronous assertion into the reset synchronizers
   * - From the resets and ``test_occ_en`` in shift and capture
     - 40 ns, hold cut
     - The tester changes them only between patterns
   * - From ``test_occ_en`` in func
     - The controller's own period, hold cut
     - Static straps. They get no case analysis, because the timer takes a
       clock gate with a constant low enable as stopped even while its test
       enable holds it open.

Scan
----

The scan stage, after the floorplan and before the power grid, swaps every
flop outside the two controllers for ``sg13g2_sdfrbpq_1`` under its own name
and ties its scan enable to ``scan_en``. The same stage connects the test
enable (``SCE``) of every functional clock gate to ``scan_en``, so that every
gate is open in shift mode. The controllers keep their plain flops because
they make the capture pulses.

After global placement the flow stitches 16 chains, each within one clock
domain. A flop's domain is the root that drives its clock pin. The counts in
``constraints/scan_chains.tcl`` share the chains out so that the longest
chain is as short as it can be: each domain starts with one chain, and each
further chain goes to the domain whose chains are longest. Chains of one
domain split its flops into strips by x, and each chain runs north along the
west half of its strip and back south along the east half, so both ends lie
near the scan pins. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 20 32

   * - Clock
     - Scan flops
     - Chains
     - Flops a chain
     - Ports
   * - clk_cap
     - 1,243
     - 2
     - 621 or 622
     - ``scan_in[0..1]``, ``scan_out[0..1]``
   * - hclk
     - 151
     - 1
     - 151
     - ``scan_in[2]``, ``scan_out[2]``
   * - clk_cmp
     - 10,680
     - 13
     - 821 or 822
     - ``scan_in[3..15]``, ``scan_out[3..15]``

The chains stay connected in every mode. Each ``scan_in`` and ``scan_out`` is
timed against the clock that its chain captures on, with a quarter of that
clock's period outside the block on each side: in func the chain's
functional clock, in capture the same with scan_clk for the hclk chain, and
in shift scan_clk for every chain (10 ns). In shift every other port is
timed against scan_clk with the same quarter period. The flow writes each
chain's flops in order to ``build/flow/reports/scan_chains.txt``.

Checks
------

``make ci-flow`` runs the flow through detailed placement, which takes a few
minutes more than global placement and lets the halos be judged on legal
cells, and then three checks:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Fails on
   * - ``check_constraints``
     - Any STA warning while a mode's SDC is read (a name that matches
       nothing), an endpoint that no path reaches, a register clock pin with
       no clock, a port with neither a delay nor a bound, a loop
   * - ``check_layout``
     - A macro that is not fixed, lies outside the core, is off the 5 nm
       manufacturing grid or overlaps another, a supply pin on no supply net,
       a supply net in more than one piece
   * - ``check_floorplan``
     - Aspect ratio off 1.6 by over 1%, starting utilization off 52% by over
       2 points, a macro in the wrong orientation, in the corridor, closer
       than 20 um to another or with a cell in its halo, a pin edge with less
       than 110 um of core in front, bus stages out of place, a supply strap off
       Metal1, Metal5 and TopMetal1, a Metal5 strap over the corridor,
       anything on TopMetal2, a pin on the wrong edge or
       off Metal2 to Metal5, a signal layer above Metal5, a chain that is
       broken, leaves out a scan flop, mixes clocks, ends on a first stage,
       or is over 10% longer than the best share allows

``make check-fails`` runs each check once on a bad case from
``tests/cases/`` and passes only if the check fails there with the expected
message.
