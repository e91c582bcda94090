V1: hand-off views from run P11's database
==========================================

V1 built the hand-off views with ``make handoff`` at commit 4f110fb and read
them back as the chip team will. It ran on a copy of the ``build/x1`` folder of run P11
(``final.odb``, ``final.gds``, ``final.v``, ``route.spef``, ``reports/``,
``synth.v``). That folder's ECO was run again as P11a, so its final database
has 172 open signal nets and every figure below is for development only. The
integrator rebuilds the views from the signed-off run.

What was built
--------------

``make handoff`` reads only the final stage's outputs, whose checksums it
keeps in ``$BUILD/handoff/stamps/final``, and runs no flow stage again. It
extracts the final database with the flow's rules as the route stage does
(35 s), writes the abstract and the pin order and reads the abstract back,
traces the chains, writes each mode's standalone SDC and then one timing
model per mode and corner, each in a session of its own. One build took
6 min 37 s on three cores (``-j3``) and 11 min 23 s on one.

::

    check_abstract: 433 of 433 signal pins equal
    check_abstract: VDD USE POWER, 37 shapes
    check_abstract: VSS USE GROUND, 35 shapes
    check_abstract: obstructions by layer: Metal1 19 Metal2 2881 Metal3 2307 Metal4 7158 Metal5 3510 TopMetal1 53
    check_abstract: PASS
    handoff: wrote build/flow/handoff/parsley_uba_chains.txt, 16 chains equal to build/flow/reports/scan_chains.txt

The first trace of the chains stopped after 138 flops of chain 0, because a
bus stage-2 flop's output also reaches a ``bus_out`` port through buffers.
The trace now stops only at ``scan_out`` ports.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - View
     - Size (bytes)
     - Committed
   * - ``parsley_uba.gds``
     - 128,948,744
     - no
   * - ``parsley_uba.v``
     - 20,740,566
     - no
   * - ``parsley_uba.spef``
     - 119,035,479
     - no
   * - ``parsley_uba.lef``
     - 775,334
     - ``views/``
   * - ``parsley_uba_chains.txt``
     - 594,781
     - ``views/``
   * - ``parsley_uba_pins.txt``
     - 30,020
     - ``views/``
   * - ``parsley_uba_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - 177,433, 195,159, 178,173
     - ``views/``
   * - seven ``.lib`` models
     - 299,238 to 314,795 each
     - ``views/``

Two builds in two build folders (``build/flow`` with ``-j3`` and
``build/flow2``, whose final files are links to the first) gave
byte-equal views, GDS and netlist. After the last change to the scripts'
output both folders were built again and compared, and ``views/`` was
copied from them. The comparisons below ran before two later changes that
only moved code into procedures, after which the abstract, pin order and
chain table were built again and were byte-equal to ``views/``. The
sign-off tool's ``rebuilt`` check then passed:

::

    signoff run signoff/parsley_uba.toml --only rebuilt -D flow=build/flow --out build/signoff/rebuilt
    PASS  rebuilt      13 of 13 items passed, 1 s

Standalone constraints
----------------------

The mode files source the sign-off tool's port arrival helper. Each mode was
read on the final database at the slow corner and written back with
write_sdc. The helper's reference register stays in the written file as a
``-reference_pin``. ``scripts/check_standalone_sdc.sh`` then timed the flat
block with each mode file and with its standalone file, six sessions at the
slow corner (5 min):

::

    check_standalone_sdc: mode file   func setup -1.700 tns -30.357 hold -0.199 hold_tns -1.531
    check_standalone_sdc: standalone  func setup -1.700 tns -30.357 hold -0.199 hold_tns -1.531
    check_standalone_sdc: PASS, every standalone file times the block as its mode file does

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - -1.700 / -1.700
     - -30.357 / -30.357
     - -0.199 / -0.199
     - -1.531 / -1.531
   * - shift
     - 7.455 / 7.455
     - 0.000 / 0.000
     - -0.199 / -0.199
     - -1.532 / -1.532
   * - capture
     - -1.700 / -1.700
     - -30.357 / -30.357
     - -0.199 / -0.199
     - -1.531 / -1.531

Each cell is mode file / standalone file. These figures use the flow's
extraction rules. The sign-off tool extracts with the kit's rules and its
own via resistances and read -2.137 ns on P11's first final database, so the
two sets of figures are not comparable.

Models against the flat block
-----------------------------

``scripts/read_views.sh`` read ``views/parsley_uba.lef``, one model and the
standard cells into OpenROAD around ``tests/cases/handoff_top.v``, with the
mode's standalone SDC less its reference pins, so that the budgets count
from the clock edge at the block's pin. It timed the flat block (final
database and hand-off SPEF) with the same file and compared the worst setup
and hold slack of every port, for each of the seven models (6 min on one
core). Worst slacks in ns by interface, flat / model:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - stream, descriptor
     - 1.578 / 1.561
     - -1.435 / -1.341
     - 3.895 / 3.887
     - -0.746 / -0.702
   * - ``bus_in``
     - 5.992 / 6.115
     - -1.024 / -0.904
     - 5.949 / 6.005
     - -0.566 / -0.511
   * - ``bus_out``
     - 1.089 / 1.072
     - 2.933 / 3.011
     - 3.588 / 3.580
     - 1.367 / 1.418
   * - AHB-Lite inputs
     - 7.103 / 7.364
     - -0.795 / -0.836
     - 7.956 / 8.065
     - -0.409 / -0.424
   * - AHB-Lite outputs, ``irq``
     - 4.035 / 3.914
     - 2.272 / 3.504
     - 7.751 / 7.699
     - 0.958 / 1.450
   * - ``scan_in``
     - 6.805 / 7.018
     - -1.981 / -1.812
     - 6.776 / 6.878
     - -1.116 / -1.034
   * - ``scan_out``
     - 1.914 / 1.899
     - 2.783 / 2.949
     - 4.150 / 4.143
     - 1.185 / 1.262

These are the func models. The reset and capture enable inputs, which the
mode files bound with ``set_max_delay``, agree on their worst setup but
differ by up to 3.4 ns at single ports. The typical model lies between
(``bus_out`` setup 2.655 / 2.643). In shift at the slow corner the largest
gaps were the AHB-Lite inputs' setup (28.694 / 29.237) and the outputs' hold (3.462 /
4.922), and the capture models gave the func figures for the clk_cmp and
clk_cap ports. Every timed port of the flat block was timed in the model too.

Three things came out of the comparison, each now in the integration notes:

- The first comparison left the 5% derate out around the model, on the
  guess that the model carried it. Output setup then read 0.2 ns better in
  the model (``bus_out`` 1.294 against 1.089 at the slow corner). With the
  derate kept, output setup agrees within 0.13 ns in func (0.37 ns in
  shift), so the models carry no derate.
- The clock-to-output arcs have the latest delay only (one ``rising_edge``
  arc with ``cell_rise`` and ``cell_fall`` tables, no minimum tables), so
  output hold reads better in the model, by 1.46 ns on the AHB-Lite
  outputs' worst port in shift and by up to 2.6 ns at single ports. Output
  hold must be taken from the flat block.
- The input setup arcs read up to 0.26 ns better in func and 0.54 ns in
  shift, because a derate does not reach a check arc.

The timer gives an input that nothing reads its negated input delay as
slack (-4.900 ns on the unread descriptor and stream bits in the first
comparison), so the
comparison leaves out the 34 inputs that the block does not read (the
sign-off configuration's unread inputs).

Other figures for the integration notes
---------------------------------------

``scripts/check_clock_tree.sh`` on the same database with the hand-off
SPEF gave clk_cmp 3.293 ns of insertion and 0.777 ns of skew at the slow
corner (1.769 and 0.581 ns fast) and clk_cap 2.299 and 0.543 ns (1.194 and
0.370 ns fast). It failed on clk_cmp and on the open leaf net
``clkbuf_leaf_853_clk_cmp_root/X``, as in P11.

``scripts/exception_endpoints.tcl`` counted the endpoints of every
exception at the slow corner: 246 in func, 3,342 in shift and 3,573 in
capture, 7,161 in all, half of the sign-off tool's ``excepted_endpoints``
figure of 14,322 on P11, which counts each endpoint twice.

Bad inputs
----------

``make check-handoff-fails`` showed that each new check fails on its case
in ``tests/cases``:

::

    check-handoff-fails: check_abstract fails on tests/cases/abstract_bad.lef
    check-handoff-fails: chains.tcl fails on tests/cases/scan_chains_short.txt
    check_standalone_sdc: standalone  func setup -1.839 tns -47.594 hold -0.199 hold_tns -1.531
    check_standalone_sdc: FAIL func differs
    check-handoff-fails: check_standalone_sdc fails on tests/cases/standalone_uncertainty.sdc

What was not run or checked
---------------------------

- ``make signoff`` was not run end to end, only ``signoff run --only
  rebuilt``. The new own check ``standalone_sdc`` in ``scripts/signoff.sh``
  ran by hand.
- The standalone SDCs were compared at the slow corner only. Their
  reference registers are the slow corner's, and the fast corner was not
  compared.
- The caveat that several loaded corners give the fast model the slow
  delays was taken as found earlier and not tried again here. Each model was
  written in a session of its own.
- The abstract was read back by OpenROAD only, and the GDS was copied, not
  checked. Nothing was placed or routed around the abstract.
- The SPEF has one corner, because the kit's extraction rules have one.
