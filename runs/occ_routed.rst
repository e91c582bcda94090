Clock controllers on P11's routed netlist
=========================================

The pulse simulation had run on the controller RTL alone, at zero delay.
Commit 33d628d added the routed run (``scripts/occ_sim.sh --routed``), and
this record is its first run, on P11's final database (``final.odb`` of the
P11 build folder, with its ``final.v`` and ``route.spef``). It is the only
run of the routed check so far, and ``make signoff`` has not yet run it.

What was simulated
------------------

The whole flat netlist was not simulated. ``scripts/occ_cut.tcl`` cut 91
cells out of it: the 24 named ``u_occ_cmp.*`` or ``u_occ_cap.*``, 41 more in
their input cones back to the pins (synthesis moved the counter and enable
logic into cells without the prefix, and the scan_en fan-out buffers feed
the synchronizers), and one tree path per domain to a register clock pin::

    occ_cut: 65 cells with the input cones, ports: clk_cap clk_cmp scan_clk scan_en test_mode {test_occ_en[0]} {test_occ_en[1]}
    occ_cut: clk_cmp sink u_cmp.g_lane[2].u_lane.corr_term_i[7]$_DFF_P_/CLK after 16 nets
    occ_cut: clk_cap sink u_cap.u_queue.preamble_offset[1]$_DFFE_PP_/CLK after 12 nets
    occ_cut: slow_1p08V_125C: 83 cell delays and 124 wire delays kept in .../slow_1p08V_125C.sdf

The whole routed run took 1 min 33 s on one core, most of it in reading the
database and writing the SDF files.

Parasitics
----------

The first cut read P11's ``route.spef`` and flagged five nets::

    occ_cut: MISS 5 nets of the cut without parasitics: clk_cap clk_cap_flops48760 clk_cmp clk_cmp_flops48759 net46865

The ECO stages come after that extraction and changed those nets. They
added the buffers ``u_occ_cmp.u_flop_clock48776`` and
``u_occ_cap.u_flop_clock48777`` between each clock pin and the controller's
flops, and OpenSTA gave STA-1651 warnings, up to its limit of 1,000, for
pins that ``route.spef`` places on other nets. So ``final.odb`` was extracted in a
scratch session with the commands of the flow's extraction stage (OpenRCX,
``rcx_patterns.rules``, model index 0), and that one SPEF served both
corners. The corners therefore differ in their cell delays only, and the
sign-off run will read the signoff command's own extraction of each corner.

On that extraction one net of the cut is still missing::

    occ_cut: MISS 1 nets of the cut without parasitics: net46864
    occ_cut: 95 of 96 nets with parasitics, 500 drivers of the design without

``net46864`` (driven by ``fanout46864``) carries ``scan_en`` to
``u_occ_cmp.u_scan_en_sync.meta`` and three more fan-out buffers. It has no
wire in ``final.odb``, while ``route.spef`` has it, so it is open like the
184 nets of the routing row in the pending list. The timer took it with its pin
loads alone. Because it feeds the asynchronous synchronizer input and not
the clock path, the figures below do not depend on it, but the run fails,
and ``occ_routed`` stands in the pending list until the ECO's open nets are
routed.

Results
-------

Every capture with the controller enabled passed exactly two pulses. That
makes 87 captures with two pulses each for clk_cmp and 123 for clk_cap, at
each corner. The eight captures with ``test_occ_en`` low passed none, the
other domain stayed silent in every capture window, and every pulse in shift
was a ``scan_clk`` pulse. Widths, spacing and insertion delays are measured
at the tree sink named above. The slow corner uses the late delays and the
fast corner the early ones.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - clk_cmp slow
     - clk_cap slow
     - clk_cmp fast
     - clk_cap fast
     - clk_cmp RTL
     - clk_cap RTL
   * - Captures, misses
     - 95, 0
     - 131, 0
     - 95, 0
     - 131, 0
     - 95, 0
     - 131, 0
   * - Pulses per enabled capture
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
   * - Capture pulse width (ns)
     - 4.406 to 4.407
     - 6.168 to 6.169
     - 4.385 to 4.386
     - 6.131 to 6.132
     - 4.348
     - 6.104
   * - Pulse spacing (ns)
     - 8.695
     - 12.207
     - 8.695
     - 12.207
     - 8.695
     - 12.207
   * - Functional duty cycle
     - 50.7%
     - 50.5%
     - 50.4%
     - 50.2%
     - 50.0%
     - 50.0%
   * - Insertion from the pin, functional (ns)
     - 2.734
     - 1.826
     - 1.323
     - 0.833
     - 0
     - 0
   * - Insertion from the pin, scan_clk (ns)
     - 3.434
     - 2.430
     - 1.659
     - 1.112
     - 0
     - 0

The 1 ps spread of the widths comes from rounding each delay to the models'
1 ps precision. The insertion delays belong to one sink each and are not the
tree's figures. The clock tree check reads 3.417 ns for clk_cmp at its
latest sink, with the 5% derate, which this simulation does not apply.

Bad input
---------

``tests/cases/occ_gate_on_meta.tcl`` moves the ``scan_en_sync`` input of the
enable cell (``_136759_``) to ``u_occ_cmp.u_scan_en_sync.meta``. At both
corners every clk_cmp capture of the sweep then passed three pulses, while
clk_cap was unchanged::

    occ_tb: MISS clk_cmp at 890.508 ns: capture segment 769.508 to 889.508 ns has 3 pulses, expected 2
    occ_tb: clk_cmp 95 captures, 596 pulses checked, 87 misses
    occ_sim: PASS, every bad input failed as expected

Because the change moves a pin after the extraction, its two nets also show
as without parasitics in that run. The check looks for the three-pulse
misses at both corners and not only for a failed run. A missing SPEF, a run
without ``--spef`` and an unreadable SDF were each tried by hand and
failed. An SDF file that cannot be opened gives a ``SDF WARNING`` line and an
insertion delay of 0, and both fail the run.

Not checked
-----------

- The SDF's timing checks, which Icarus cannot apply, so the synchronizers
  never go unknown, and the setup and hold of the controller flops rest on
  the timer alone.
- The conditional select delays of the clock muxes. Whether Icarus applies
  them was not checked, because the select changes only while both mux
  inputs are low.
- The 5% OCV derate, and a separate extraction per corner (one extraction
  of ``final.odb`` served both corners).
- The hclk mux, which is not a controller.
- Every other tree sink. The path follows the first buffer at each level
  and may not be the latest sink.
- A comparison of the simulated insertion delays with the timer's
  arrivals at the same pins.
