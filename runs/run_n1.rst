Runs N1A and N1B: release 1.1's first clean runs
================================================

N1A and N1B are two clean runs of commit a978b59, the first commit with
release 1.1's gated RTL and its flow: ``make gds`` and then ``make
handoff``, each in a fresh clone with an empty build folder, side by side
from 14:42 on the machine's clock, N1A pinned to cores 0 to 7 and N1B to
cores 7 to 14, at the flow's fixed thread counts (four, eight in detailed
routing). Other runs shared the cores: probe M2's last stages, the tree
probes, the mutant runs and CI. Neither run went through the signoff
command.

The commit's trunk is the third version in the record "Gated clk_cmp
tree: X10 and X11" (3 x 6 x 4, gates weighing 8 sinks), and the flow holds
the repair stage's mirroring in a session of its own (record "Repeatable
flow: K, M1 and M2").

Repeat
------

Both runs wrote byte-identical files from synthesis to the final
database (SHA-256, first 16 hex digits, the same in N1A and N1B):

.. list-table::
   :header-rows: 1

   * - File
     - Hash
     - File
     - Hash
   * - ``synth.v``
     - d8c455fb2fc0fd4e
     - ``groute.odb``
     - f215f7329dca46b4
   * - ``floorplan.odb``
     - 605756231f9a637d
     - ``route.odb``
     - 20ce1245482481ae
   * - ``scan.odb``
     - 73edf100f8e90345
     - ``eco_shift.odb``
     - 3a4e051527cd767f
   * - ``grid.odb``
     - 33800ee49572209c
     - ``eco.odb``
     - 198aeb1a48f35443
   * - ``global.odb``
     - a6153f97e716257b
     - ``eco2.odb``
     - e2ed7cca865c4a4d
   * - ``stitch.odb``
     - a7fdcd2e6d9b5921
     - ``eco_hold.odb``
     - 33f2864bbc7b699f
   * - ``detail_legal.odb``
     - 614920f11f1ad934
     - ``eco3.odb``
     - 591ad3f35e82dbdc
   * - ``detail.odb``
     - 0a4fd68050daa81a
     - ``eco_hold3.odb``
     - 2a98ff25e5578fe0
   * - ``cts.odb``
     - 9eaf8d7a1de160fa
     - ``final.odb``
     - e4292f6f59d22bd3
   * - ``hold_shift.odb``
     - eed716fefe2c38f4
     - ``final.v``
     - 43e622efcdee7939
   * - ``repair_legal.odb``
     - 4e780e32ec71fb39
     - ``final.def``
     - e225461abbf26227
   * - ``repair.odb``
     - 94295ebb4acac341
     -
     -

The five extractions (``route``, ``eco``, ``eco2``, ``eco_hold``, ``eco3``)
are equal once their ``*DATE`` line is left out. ``final.gds`` differs in
1,804 bytes, all in the modification and access times of its ``BGNLIB``
and 450 ``BGNSTR`` records; with those set to zero both streams hash to
0d096fed91f9dac8.

``make handoff`` then built the same views in both runs: the LEF, the
seven timing models, the three standalone SDCs, the chain table, the pin
order and the scan netlist byte for byte, the four SPEF files once their
``*DATE`` line is left out, and the GDS once its 451 dates are set to zero
(0d096fed91f9dac8). So at four threads (eight in detailed routing) the
fixed flow repeats from synthesis to the views on this machine. A run at
another thread count was not compared; detailed routing's result may
depend on it.

Results
-------

N1 is not a release candidate. Its trunk's gated paths are late, and its
reset trees' 554 buffers were placed without supply connections, because
``global_connect`` skips the dont_touch instances that the tree marks
(1,136 supply pins on no net in ``repair.odb``, ``scripts/check_layout.tcl``;
CI found it at a77d45e, and commit 87d75f8 connects them). Neither run went
through the signoff command, so N1 gives no sign-off figure, and its power
with the gates was not measured. The flow's own figures, the same in both
runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 93,768 logic cells (run G 93,198), 106 clock gates, 12,736 flops
   * - placement
     - clk_cmp's reset on a tree of 521 buffers (3,239 loads), clk_cap's
       of 33 (191 loads)
   * - tree
     - clk_cmp 1.615 to 2.224 ns on the placement's estimate, 6 to 11
       buffer levels (run G 1.82 to 1.98 ns)
   * - global route
     - WNS -0.658 ns, TNS -16.27 ns, hold -0.090 ns, no overflow
       (Metal2 53.1%, Metal3 54.9%)
   * - first ECO, on the route's extraction
     - WNS -1.373 ns before its repair, -0.536 ns after; the groups'
       mean arrivals 1.932 to 2.598 ns, balanced to 2.480 to 2.758 ns; 29
       gates, all seven domain gates among them, given a clock buffer of
       their own as far sinks
   * - third ECO
     - WNS -0.274 ns after its repair, hold 0.031 ns (the flow's estimate
       of the changed nets)

The balanced mean arrivals of 2.48 to 2.76 ns on the extraction already
pass the insertion limit of 2.7 ns before the routed sign-off's derates.
The commits after a978b59 hang every gate beside its driver, weigh the
register-file gates by their registers in the trunk's cuts, and keep
the routed ECO from putting a buffer in front of a gate (record "Gated
clk_cmp tree: X10 and X11").

``routed_n1.png`` is N1B's final layout, drawn by
``scripts/layout_picture.py``: the seven domain gates are the larger red
squares, the 97 register-file gates the small ones, in clusters where
their register files lie.
