Lane stack from the unit areas (F1 to F4)
==========================================

The floorplan of P11 kept the first plan's order and scaled its x positions
with the core, so the lane stack stayed one bank wide (805 um) while the
three lanes hold 44% of the cell area. The placer spread each lane over both
sides of the banks, and lane nets that crossed a bank detoured round its
end. The new floorplan sizes the lane stack from the unit areas (1,100 um)
and puts each bank at the edge of its lane's band, pins facing in:
``u_bank0`` under the north edge, ``u_bank1`` (MX) and ``u_bank2`` back to
back. The floorplan plan gives the derivation, and the design review keeps
the findings of its review (P1 to P7).

Runs F1 to F4 start from P11's synthesized netlist, which the floorplan
changes leave as it was. Timing is at the slow corner in func mode.

Lanes and the placer
--------------------

The placer keeps no lane in its band. On F1's global placement::

    check_floorplan: note 16200 of 28933 lane cells outside their lane's band (lane 0: 4308, lane 1: 7371, lane 2: 4521), 56.0% against an aim of 5.0%
    check_floorplan: FAIL 3523 of 28933 lane cells have a macro between them and their bank's pins, 12.2% against 5.0%

The same query gives 8.1% behind a macro on P11's placement. Each lane's
registers spread over about half the block (lane 0 from x 673 to 2,611 um,
lane 2 from y 119 to 1,483 um), because every lane shares the compute
core's register files and broadcast, and the placer's quadratic start pulls
every cell to the centre.

Three ways to hold the lanes were tried, none of which serves:

- A region for each lane band (``dbRegion`` with a group of the lane's
  cells). The placer charges every region the block's whole fixed area::

      [INFO GPL-0015] Region area:                405999.000 um^2
      [INFO GPL-0017] Fixed instances area:       779259.398 um^2
      [INFO GPL-0019] Utilization:                   -73.476 %

  P11's try of the same diverged (GPL-0305).
- Moving the lanes into their bands after placement by a linear map of each
  lane's spread, fixing them and placing the rest again from there. The
  placement did not converge (overflow still 0.64 after 5,000 iterations)
  and was stopped.
- Starting the placement with each lane in the middle of its band and the
  rest in the compute area (F2, ``-skip_initial_place``). The lanes stayed
  nearer their bands, but the timing was much worse (table), so the start
  was taken out again.

``check_floorplan`` therefore judges the rule that the floorplan can hold
(each band free of macros, with its bank's pin edge on it) and reports both
lane figures against their aims. They stand in the pending list.

Repair on the guides
--------------------

F1 and F3 broke in the repair on the global route's guides. After
repair_design and the incremental route that follows it, F3 read::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -14.716 | -2651.5 | -3556.5 | 1263 | u_cmp.g_lane\[1\].u_lane.accb_i\[23\]$_DFFE_PN0P_/D

with 165 slew misses up to 7.24 ns, among them clock leaf buffers at
5.75 ns. The nets were lane nets and a clock net with pins on both sides of
the centred bank pair, for example ``u_cmp.g_lane[1].u_lane.snap_q[4]`` with
three pins at y 830 um and two at y 470 um, whose guides spread over
x 900 to 2,254 um and y 166 to 1,541 um. The gaps at the pair's two ends
held 328 tracks on each of Metal2 and Metal4. A full route in place of the
incremental one gave -7.950 ns, so the incremental router was not the
cause. F4 stands the banks at the east edge, so all those nets share one
gap of 295.5 um at the pair's west end.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 15 15 15

   * - Run
     - Change
     - Placed WNS / end TNS (ns)
     - Guides before repair WNS / TNS (ns)
     - Guides after repair_design WNS (ns)
     - Lane cells behind a macro
   * - P11
     - old floorplan
     - -0.427 / -6.1
     - -1.955 / -387.0
     - -1.199 (after the whole repair)
     - 8.1%
   * - F1
     - lane stack from the unit areas, banks centred
     - -0.699 / -10.8
     - -1.846 / -301.0
     - -6.142
     - 12.2%
   * - F2
     - F1 with the seeded start
     - -1.741 / -125.5
     - not run
     - not run
     - not measured
   * - F3
     - F1 with the fitted layer values and 20% margins
     - as F1
     - -1.986 / -88.1
     - -14.716
     - as F1
   * - F4
     - F3 with the banks at the east edge and clk_cmp's trunk
     - -0.339 / -4.9
     - -7.179 / -597.1
     - not run
     - 18.8%

F3's and F4's guide figures use the layer values fitted on P11's
extraction, which read long nets heavier than the platform's, so they are
not comparable with F1's.

F4 placed better than P11, but its lanes strayed further (54.4% outside
their bands, 18.8% behind a macro), and already the first global route gave
-7.179 ns, led by ``bank_dout[101]`` with 165 slew misses up to 7.54 ns on
nets that pass the bank pair. The wider gap did not serve, because more lane
cells lay across the pair.

Outcome
-------

The back-to-back pair in the middle of the lane stack is a wall that the
placer's lanes spread across, and no means of this placer keeps them on one
side. The banks therefore stay where P11 had them, each over its own lane's
rows with the lane stack 1,072 um wide, and run P12 continues from there
with the fixed outline, the clk_cmp pin at its registers' centroid, the
designed trunk, the fitted layer values and the ECO fixes. The lane
figures stay in the pending list. A layout that holds the aim needs either
regions that the placer can serve or every bank on a die edge, which the
host strip and ``u_rpt`` on the north edge leave no room for.
