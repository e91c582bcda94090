Trunk, fitted layer values and the ECO window on P11's banks (R2, P12)
=======================================================================

Run R2 is ``make signoff SIGNOFF_ARGS=--record`` at commit 8fc41c6 in a
fresh clone whose build folder was a new, empty folder. It brings together
what landed since P11:

- the fixed outline with P11's bank arrangement, and the clk_cmp pin at the
  centroid of the compute core's registers (x 1,554.4 um, P11 1,689.1 um);
- clk_cmp's designed trunk (8 regions of 8 groups, record C2);
- the layer values fitted on P11's extraction and 20% slew and load margins
  on the guides (record "RC fit on P11's extraction");
- the shift-mode hold repair inside an incremental window with a 0.1 ns
  margin (record P11b).

R2 stopped in the global route stage. After the setup and hold repair on
the guides (410 buffers from repair_design, 702 cells resized, 154 hold
buffers) the incremental route that closes the repair window failed::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

An incremental route has no iterations to clear congestion. Commit 9e71ba7
lets each repair window end with congestion and then routes the repaired
design again from scratch, with 100 congestion iterations. Run P12 is
``make signoff`` at 9e71ba7 in R2's build folder, so it rebuilt the global
route stage and everything after it. The full route ended with no
overflow (Metal2 53.8%, Metal3 55.1%, Metal4 21.6%, Metal5 26.1%).

Placement and tree
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow corner)
     - P11
     - R2 and P12
   * - WNS / end TNS at global placement
     - -0.427 / -6.1 ns
     - -0.529 / -3.4 ns
   * - Lane cells behind a macro / outside their band
     - 8.1% / 37.3%
     - 9.0% / 46.0%
   * - clk_cmp at the clock tree stage (estimate)
     - 2.330 to 2.592 ns, spread 0.263 ns
     - 2.284 to 2.486 ns, spread 0.202 ns
   * - clk_cap at the clock tree stage (estimate)
     - 1.741 to 2.222 ns, spread 0.481 ns
     - 1.863 to 2.404 ns, spread 0.541 ns
   * - Guides before repair, WNS / TNS
     - -1.955 / -387.0 ns (platform values)
     - -4.266 / -394.6 ns (fitted values)
   * - Guides after repair, WNS / TNS / hold
     - -1.199 / -138.1 ns (platform); -1.582 / -77.1 ns (fitted)
     - -0.949 / -37.5 / -0.072 ns (fitted)

The fitted values read long nets heavier, so the guide figures are
compared on P11's own database read again with the fitted values (-1.582
ns). On that footing the repair on the guides ends 0.63 ns better.
