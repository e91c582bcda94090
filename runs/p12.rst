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

Routed and ECO
--------------

The ECO read -0.780 ns and -20.7 ns of TNS on the flow's extraction (P11:
-1.796 ns) and ended at -0.165 ns on its own estimate. The shift repair
moved shift hold from -0.067 to +0.100 ns. The ECO rerouted 1,705 nets, and
two antenna rounds left none.

The sign-off of P12 was cut to ``--only
routing,antenna,parasitics,slack,clocks,electrical`` (own ``--out``), so
that it could be read in the time left. DRC, LVS, power, IR drop, the
function and logic checks and the own scripts were not run on P12::

    OPEN  slack        55 of 57 items passed
          fail setup/func/slow_1p08V_125C: -0.79017 ns (at least 0), u_cmp.g_lane[0].u_lane.term_q[3]$_SDFF_PN0_/Q to u_cmp.g_lane[0].u_lane.base_q[37]$_DFF_PN0_/D; 65 of 25714 endpoints miss, by 22.2 ns in all
    OPEN  electrical   13 of 28 items passed
    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 8 of 121957 loaded nets have no or partial parasitics (unrouted or open?): clk_cmp_branch0, clk_cmp_branch1, clk_cmp_branch7, clk_cmp_branch2, clk_cmp_branch6 and 3 more
    FAIL  clocks       24 of 27 items passed
          fail slew/func/typ_1p20V_25C: 235.75 ps (at most 150), bank_dout[30]$_DFF_P_/CLK; 55 of 12642 pins over
    PASS  antenna      1 of 1 items passed
    FAIL  routing      4 of 7 items passed
          fail opens: 1 of 122003 signal nets open: clk_cmp_branch6 (clk_cmp_tap54/A on Metal1 at 1759.970 1249.495 um does not reach clk_cmp_tap52/A)
          fail rules/Min_Area/Metal4: 2 in .../routing/violations.txt: clk_cmp_branch6 at 1345.920 912.660 um, clk_cmp_branch6 at 1486.080 1408.260 um
    SIGNOFF FAIL parsley_uba (not signed off): 1 passed; failed: routing, parasitics, clocks; open: slack, electrical; not run: ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - P11
     - P12
   * - Setup, func and capture, slow corner
     - -2.137 ns, 131 endpoints, -54.2 ns
     - -0.790 ns, 65 endpoints, -22.2 ns
   * - Hold, every mode and corner
     - -0.184 ns slow, -0.177 ns fast
     - met
   * - Slew / load pins over, slow corner
     - 344 / 70
     - 70 / 24
   * - Open nets
     - 184
     - 1 (``clk_cmp_branch6``) and 3 minimum-area violations on it
   * - Nets without parasitics
     - 184
     - 8 (clk_cmp's trunk nets)
   * - Clock-path slew at the typical corner
     - not checked
     - 235.75 ps against 150 ps at 55 pins

The open net, its minimum-area violations and the eight nets without
parasitics are all branch nets of clk_cmp's trunk, the only nets with the
wider routing rule ``clock_trunk``. The rule's wires are the likely cause,
in the router or in the extraction, but that was not yet examined. The
clock slew misses at the typical corner may follow from them. Both are the next work, together with the worst setup paths in lane 0
and the slew of ``_142374_``.
