Run E: make signoff at 5cd11db
===============================

Run E is ``make signoff SIGNOFF_ARGS=--record`` at commit 5cd11db in a
fresh clone with an empty build folder, the flow pinned to cores 0 to 7
(four threads, eight for detailed routing), beside two probes on the
other cores. Its flow is that of commit 4336c83 (the ECO changes of the
record "Useful skew and slow path nets in the ECO"), and ``views/`` held
probe X8c's views.

The flow took 2 h 46 min (10:41 to 13:27 on the machine's clock), the
hand-off views about 8 minutes, the signoff command 13:35 to 14:37 and the
own checks until about 14:55.

Repeatability
-------------

Run E's cts database is byte for byte run D's, its detailed route is byte
for byte D's, and its ECO databases (``eco.odb``, ``eco2.odb``,
``eco_hold.odb``, ``eco3.odb``) are byte for byte probe X8c's. Each of the
13 views that ``make views`` copies into ``views/`` is byte for byte the
committed one, which ``rebuilt`` confirmed. Run E's final layout is
therefore X8c's, and ``routed_x8c.png`` is its picture.

Sign-off
--------

``SIGNOFF PASS parsley_uba: 30 passed; not applicable: frozen, levels,
faults, record``

``record`` is not applicable because the run wrote ``runs/signoff.csv``
(``--record``) instead of comparing with it. The file now holds run E's 16
figures: setup slack 0.029158 ns, hold slack 0.046583 ns, 87,497 timed
endpoints, 14,344 of them under the 23 exceptions, 176.949 mW, 6.83765 m
of wire, 1.97703 mm2 of cells and 108,392 synthesized cells.

.. list-table::
   :header-rows: 1

   * - Class
     - P11
     - Run C (ec87014)
     - Run E (5cd11db)
   * - setup, slow corner, func and capture
     - -2.137 ns
     - -0.105 ns, 18 endpoints
     - +0.029 ns
   * - hold, worst over modes and corners
     - -0.184 ns (slow), -0.177 ns (fast), with nets open
     - 0.046 ns
     - 0.047 ns (capture, fast)
   * - slew and load pins over Liberty's limits
     - 344 and 70
     - 0 and 0
     - 0 and 0
   * - clock pins over the clock-path slew limit (typical corner)
     - not measured
     - 1 (166.93 ps, ``bus_out[14]``)
     - 0 (worst 147.96 ps against 150 ps)
   * - open nets (routing, LVS, parasitics)
     - 184
     - 0
     - 0; LVS 13 of 13
   * - clk_cmp insertion and skew, slow corner (own check)
     - 3.417, 0.848 ns
     - 4.160, 1.392 ns
     - 3.629, 0.870 ns (open)
   * - clk_cap insertion and skew, slow corner (own check)
     - 2.366, 0.579 ns
     - 2.505, 0.697 ns
     - 2.516, 0.709 ns (skew open)
   * - lane cells outside their band, behind a macro
     - 37.3%, not measured
     - 42.1%, 5.3%
     - 42.1%, 5.3% (open)
   * - static IR drop, power
     - not measured
     - 0.18%
     - 0.17% a rail, 176.9 mW

Own checks (``scripts/signoff.sh``): scan shift through all 16 chains on
the final netlist, four-state reset, both controllers' pulses on the RTL
and on the routed cut at both corners (with the bad inputs failing), bus
latency on the final netlist, stand-alone constraints and starting
utilization pass. The clock tree check failed in 4 of its 4 sessions
(func and capture at both corners) and stands in ``signoff/pending``:

::

    func     slow_1p08V_125C  clk_cmp   11246      3.629    0.870    0.203  FAIL
    func     slow_1p08V_125C  clk_cap    1245      2.516    0.709    0.055  FAIL
    func     fast_1p32V_m40C  clk_cmp   11246      1.933    0.671    0.127  FAIL
    func     fast_1p32V_m40C  clk_cap    1245      1.214    0.399    0.025  PASS

(columns: mode, corner, clock, sinks, insertion, skew, least clock-path
slew slack, in ns; capture mode gave the same lines). The lane band figure
is the floorplan record's, from run C's placement, which run E repeats.

Tightest margins at sign-off: clock-path slew 147.96 ps against 150 ps at
``u_cmp.total_carry_q[13]`` (typical corner), clk_cap port skew 0.477 ns
against 0.5 ns at ``bus_out[15]``, and 19 setup endpoints under 0.1 ns
(``u_scalar.root_rest`` first).
