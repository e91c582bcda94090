Runs
====

Each run below decided something, and its record gives you the tool's lines,
the diagnosis and what followed. Setup figures are at the slow corner
(slow_1p08V_125C) in func mode, with scan flops, 5% derates and the
specified uncertainty, and capture mode gave the same clk_cmp and clk_cap
figures in every run. The WNS column names its clock. From P9 on, many runs
were routed and taken through sign-off. Where a run went through the signoff
command's timing, its setup and hold figures are that command's, read on its
own extraction of the routed design: P9, P10, R1, P11, P12 to P15, E1 to E3,
A, B, C, X7b, X8a, X8c, E, X9c, F, G, H, R, K, T, Tb and Rb, and the hold figure of X6b. The other
rows give the flow's own timer at the stage that they name. P1 to P7, C2 and
F2 are read on wires estimated from the placement (P1 to P6 with ideal
clocks), P8, F1, F3, F4, R2, X9 and Z2 on the global route's guides, and V1,
P11b, X4, X6a, X6b, D, X8b, X9b and Z3 on the flow's extraction of their routes.
X1 timed E3's final database in the flow's timer with the signoff command's
Liberty and parasitics.

Hold is the worst hold slack over the modes and corners that the run
timed, with the mode and corner where the record names them, and "met"
where the record gives no worst figure. Overflow is the global router's
total overflow at the end of the global route stage. A rerun or probe that
started from another run's routed database keeps that run's global route,
which its cell names. DRC is the number of markers of the signoff command's
drc check, or "passed" where the record gives that check's verdict without
a count. Where the drc check did not run, the detailed router's own
violation count follows in parentheses if it is known. The area column is
the logic-cell count, which is the synthesized netlist's kit cells without
buffers and tie cells and the figure that the sign-off size check counts.
The die column gives the die outline.

.. list-table::
   :header-rows: 1
   :widths: 6 9 20 10 13 8 11 9 9 8 10

   * - Run
     - Commit
     - Change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (logic cells)
     - Die (um)
   * - P1
     - 777e9d6
     - first full RTL, ABC area script
     - placed
     - clk_cmp -4.742, clk_cap +0.10
     - -579.9
     - -0.64 (ideal clocks)
     - not measured
     - not measured
     - 100,481
     - 2,695.68 x 1,685.88
   * - P2
     - 4751ad8
     - compute area cut, ABC delay script, Booth
     - placed
     - clk_cmp -4.159, clk_cap +0.18
     - -661.2
     - -0.64 (ideal clocks)
     - not measured
     - not measured
     - 89,244
     - 2,623.68 x 1,640.52
   * - P3
     - 4751ad8
     - P2 with Sklansky adders
     - placed
     - clk_cmp -4.503, clk_cap -0.44
     - -489.5
     - -0.64 (ideal clocks)
     - not measured
     - not measured
     - 90,030
     - 2,627.04 x 1,640.52
   * - P4
     - 0a17d66
     - P2 with Han-Carlson adders
     - placed
     - clk_cmp -3.726, clk_cap +0.16
     - -385.6
     - -0.64 (ideal clocks)
     - 0 (G1, no clock tree)
     - not measured
     - 89,822
     - 2,627.04 x 1,640.52
   * - P5
     - 135251f
     - cross-lane sums and lane operands pipelined
     - placed
     - clk_cmp -1.248, clk_cap +0.15
     - -108.2
     - not recorded
     - not measured
     - not measured
     - 89,457
     - 2,647.20 x 1,655.64
   * - P6a
     - 135251f
     - ABC at 5.5 ns, repair_timing after detailed placement
     - placed
     - clk_cmp -0.555, clk_cap +0.12
     - -1.0
     - not recorded
     - not measured
     - not measured
     - 90,171
     - 2,650.08 x 1,655.64
   * - P6
     - c46f010
     - ABC at 5.5 ns, repair_timing before stitching
     - placed
     - clk_cmp -0.283, clk_cap +0.03
     - -4.6
     - -0.655 (ideal clocks)
     - not measured
     - not measured
     - 90,171
     - 2,650.08 x 1,655.64
   * - P7
     - 5cba72f
     - clock controllers fixed beside their pins
     - placed, tree
     - clk_cmp -0.447
     - not recorded
     - not recorded
     - not measured
     - not measured
     - 90,171
     - 2,650.08 x 1,655.64
   * - P8
     - 79f70c4
     - resized scan flops stitched, branch points buffered
     - routed (trial)
     - clk_cmp -1.943 (global route)
     - -411.4
     - -1.030 (global route)
     - not recorded
     - not recorded
     - 90,171
     - 2,650.08 x 1,655.64
   * - P9
     - ff6f126, ECO of 0e0c693
     - trees on Metal4 and Metal5, root buffers, no post-tree rebuffering
     - sign-off
     - clk_cmp -1.567, clk_cap see record
     - -25.1
     - -0.100 (shift)
     - 0
     - 0
     - 90,164
     - 2,650.08 x 1,655.64
   * - P10
     - d81210d
     - RTL freeze, register names kept, ECO repairs slew and load
     - sign-off
     - see record
     - see record
     - -0.160 (shift, fast)
     - 0
     - 0
     - see record
     - 2,657.28 x 1,659.42
   * - R1
     - eb9ebf2
     - release: make signoff from an empty build folder
     - sign-off
     - clk_cmp -2.118, clk_cap see record
     - -64.3
     - -0.160 (shift, fast)
     - not recorded
     - 0
     - 90,902
     - 2,657.28 x 1,659.42
   * - P11
     - 40c04ee
     - repair on the guides, hclk delay in test modes, shift hold ECO
     - sign-off
     - clk_cmp -2.137, clk_cap see record
     - -54.2
     - -0.184 (slow, nets open)
     - 0
     - 0
     - 90,902
     - 2,657.28 x 1,659.42
   * - P11a
     - ee8ca1d
     - P11's ECO again, shift repair's pins reconnected (taken out again)
     - routing, lvs, parasitics only
     - not timed
     - not timed
     - not measured
     - 0 (P11's route)
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - V1
     - 4f110fb
     - hand-off views built from P11a's final database (build/x1)
     - hand-off
     - clk_cmp -1.700 (flow's extraction), clk_cap see record
     - -30.4
     - -0.199 (flow's extraction, nets open)
     - 0 (P11's route)
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - P11b
     - f5222e9
     - P11's ECO again, shift repair inside an incremental window
     - routing, lvs, parasitics only
     - clk_cmp -1.679 (flow's extraction)
     - -28.4
     - -0.027 (shift, fast, flow's extraction)
     - 0 (P11's route)
     - not measured (router 0)
     - 90,902
     - 2,657.28 x 1,659.42
   * - C2
     - b67647b
     - clk_cmp's designed trunk on P11's placement
     - tree, repair
     - clk_cmp -0.123 (after repair)
     - -0.6
     - +0.031 (after repair)
     - not measured
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - F1
     - 00f3b8c
     - lane stack from the unit areas, banks at their bands' edges
     - global route
     - clk_cmp -1.846 (guides), clk_cap see record
     - -301.0
     - not recorded
     - not recorded
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - F2
     - 00f3b8c
     - F1 with each lane's placement started in its band
     - placed
     - clk_cmp -1.741
     - -125.5 (end)
     - not measured
     - not measured
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - F3
     - 1a384d9
     - F1 with the fitted layer values and 20% margins
     - global route
     - clk_cmp -1.986 (guides), clk_cap see record
     - -88.1
     - not recorded
     - not recorded
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - F4
     - 43bf27e
     - F3 with the banks at the east edge and clk_cmp's trunk
     - global route
     - clk_cmp -7.179 (guides), clk_cap see record
     - -597.1
     - not recorded
     - not recorded
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - R2
     - 8fc41c6
     - make signoff from an empty build folder: P11's banks, trunk, fitted layer values, ECO window
     - global route (GRT-0116 congestion)
     - clk_cmp -0.852 (guides, before the last window)
     - -415.3
     - -0.072 (guides)
     - not recorded (GRT-0116)
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - P12
     - 9e71ba7
     - R2 resumed with a full route after the repair on the guides
     - sign-off (routing, antenna, parasitics, slack, clocks, electrical)
     - clk_cmp -0.790, clk_cap met
     - -22.2
     - met
     - 0
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - P13
     - 9992e5e
     - make signoff from an empty build folder: trunk without the wider rule, leaf buffers at their sinks, ECO on placement estimates with margins
     - sign-off
     - clk_cmp -1.319, clk_cap +0.48
     - -50.7
     - 0.093
     - 0
     - passed
     - 90,902
     - 2,657.28 x 1,659.42
   * - E1
     - 9992e5e
     - P13's ECO again with a 50% slew margin
     - sign-off (slack, electrical)
     - clk_cmp -1.282, clk_cap +0.49
     - -47.4
     - 0.023
     - 0 (P13's route)
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - P14
     - bb3d870
     - make signoff from an empty build folder: branch nets named apart from their buffers, driver-side buffers ahead of the ECO's repair
     - sign-off
     - clk_cmp -0.961, clk_cap +0.49
     - -15.5
     - 0.006
     - 0 (as P13)
     - 0
     - 90,902
     - 2,657.28 x 1,659.42
   * - P15
     - 3579cbb
     - make signoff on a copy of P14's build: trunk groups balanced on the extraction in the ECO, a second ECO round
     - sign-off
     - clk_cmp -0.553, clk_cap +0.48
     - -8.7
     - -0.070 (shift, fast, output hold)
     - 0 (P14's route)
     - passed
     - 90,902
     - 2,657.28 x 1,659.42
   * - E2
     - a2d8c82
     - P15's first ECO round, then the second round with leaf splits and useful skew and a shift-mode hold round, by the stage scripts
     - sign-off
     - clk_cmp -0.140, clk_cap +0.49
     - -2.1
     - met
     - 0 (P14's route)
     - passed
     - 90,902
     - 2,657.28 x 1,659.42
   * - E3
     - e24460d, 208c615
     - E2's ECO round and shift-mode hold round again (eco3, eco_hold3)
     - sign-off (timing only; cut off)
     - clk_cmp -0.140, clk_cap met
     - see record
     - 0.096 (fast)
     - 0 (P14's route)
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - X1
     - probe on E3
     - E3's final database timed with sign-off's Liberty and scaled SPEF
     - sign-off's parasitics
     - clk_cmp -0.140 (kit Liberty: -0.378)
     - -20.5 (kit Liberty)
     - not measured
     - 0 (P14's route)
     - not measured
     - 90,902
     - 2,657.28 x 1,659.42
   * - S3
     - 5d52444
     - the accumulations mapped apart, balanced, at 3.5 ns (probe of synthesis, no wires)
     - synthesis
     - worst addition 3.81 ns arrival (5.93 before)
     - not measured
     - not measured
     - not measured
     - not measured
     - about 93,200
     - 2,657.28 x 1,659.42
   * - A
     - 839f8f6
     - make signoff from an empty build folder: the platform's Liberty and sign-off's capacitance scale in the flow, three ECO rounds
     - sign-off
     - clk_cmp -0.431, clk_cap met
     - -1.8
     - 0.025 (shift, fast)
     - 0
     - passed
     - 90,927
     - 2,657.28 x 1,659.42
   * - B
     - 5d52444
     - make signoff from an empty build folder with the accumulations mapped apart (S3)
     - sign-off
     - clk_cmp -0.329, clk_cap met
     - -1.7
     - 0.046 (capture, fast)
     - not recorded
     - 0
     - 93,198
     - 2,657.28 x 1,659.42
   * - C
     - ec87014
     - make signoff from an empty build folder: the ECO reads changed nets at 1.6 times the placement wire values, slow-net buffers at most 8 loads, buf_16 clock splits
     - sign-off
     - clk_cmp -0.105, clk_cap met
     - -0.8
     - 0.046
     - 0
     - 0
     - 93,198
     - 2,657.28 x 1,659.42
   * - X4
     - probe on B
     - B's third ECO round with buf_1 and buf_2 barred from its repair
     - third round's extraction
     - clk_cmp -0.353
     - -1.8
     - not recorded
     - not recorded (B's route)
     - not measured
     - about 93,200
     - 2,657.28 x 1,659.42
   * - X2
     - probe on A
     - A's third ECO round with the changed nets estimated from global routes
     - third ECO round (stopped, RSZ-0074)
     - not measured
     - not measured
     - not measured
     - 0 (A's route)
     - not measured
     - 90,927
     - 2,657.28 x 1,659.42
   * - X5a, X5b
     - probe on B
     - B's third ECO round with changed nets read at 1.6 and 2.2 times the placement wire values
     - third ECO round (stopped before its database was saved)
     - not measured
     - not measured
     - not measured
     - not recorded (B's route)
     - not measured
     - 93,198
     - 2,657.28 x 1,659.42
   * - X6a
     - probe on B
     - B's third ECO round with slow-net buffers cut at 8 loads and buf_16 clock splits
     - third round's extraction
     - clk_cmp -0.156
     - -0.6
     - not recorded
     - not recorded (B's route)
     - not measured
     - about 93,200
     - 2,657.28 x 1,659.42
   * - X6b
     - probe on B
     - X6a, and changed nets read at 1.6 times the placement wire values (ec87014)
     - third round's extraction
     - clk_cmp -0.028
     - -0.05
     - 0.046
     - not recorded (B's route)
     - not measured
     - about 93,200
     - 2,657.28 x 1,659.42
   * - X7b
     - probe on X6b
     - far clock registers with no leaf buffer with room near them get a buf_4 beside them
     - sign-off (slack, clocks, electrical)
     - clk_cmp -0.028, clk_cap met
     - -0.05
     - 0.028
     - not recorded (B's route)
     - not measured
     - about 93,200
     - 2,657.28 x 1,659.42
   * - D
     - f7a1249
     - make gds and make handoff from an empty build folder (no sign-off); stages before the ECO equal C's
     - third round's extraction
     - clk_cmp -0.098, clk_cap met
     - -0.45
     - 0.042 (flow's extraction)
     - 0
     - not measured (router 0)
     - about 93,200
     - 2,657.28 x 1,659.42
   * - X8a
     - probe on D
     - useful skew rounded up and per register, slow nets on failing paths buffered in every round, clock splits at the pins' centroid
     - sign-off up to slack
     - clk_cmp +0.032, clk_cap met
     - 0
     - 0.047 (capture, fast)
     - 0 (D's route)
     - not measured
     - about 93,200
     - 2,657.28 x 1,659.42
   * - X8b
     - probe on X8a
     - X8a without setup repair in the third round
     - third round's extraction
     - clk_cmp +0.018, clk_cap met
     - 0
     - 0.011 (flow's extraction)
     - 0 (D's route)
     - not measured
     - about 93,200
     - 2,657.28 x 1,659.42
   * - X8c
     - probe on D
     - X8a with slow path nets buffered from the second round on
     - sign-off
     - clk_cmp +0.029, clk_cap met
     - 0
     - 0.047 (capture, fast)
     - 0 (D's route)
     - 0
     - about 93,200
     - 2,657.28 x 1,659.42
   * - X8r
     - probe on D
     - X8c again at 25dd5d7: every ECO and final database byte for byte X8c's
     - final database
     - as X8c
     - as X8c
     - as X8c
     - as X8c
     - as X8c
     - about 93,200
     - 2,657.28 x 1,659.42
   * - E
     - 5cd11db
     - make signoff from an empty build folder at the flow of X8c: SIGNOFF PASS, every database from the tree on byte for byte D's and X8c's
     - sign-off
     - clk_cmp +0.029, clk_cap met
     - 0
     - 0.047 (capture, fast)
     - 0
     - 0
     - 93,198
     - 2,657.28 x 1,659.42
   * - X9
     - probe on D
     - clk_cmp's trunk 8 x 8 x 4 with leaf buffers of its own, branches halfway to their part's centroid
     - global route
     - clk_cmp -0.722
     - -21.3
     - -0.258 (guides)
     - not recorded
     - not measured
     - about 93,200
     - 2,657.28 x 1,659.42
   * - X9b
     - probe on D
     - X9 and clk_cap's trunk 8 x 4 with its own leaves; ECO balancing in front of the taps
     - detailed route (its ECO stopped, EST-0104)
     - clk_cmp -0.767
     - -11.6
     - -0.182 (guides)
     - not recorded
     - not measured
     - about 93,200
     - 2,657.28 x 1,659.42
   * - X9c
     - probe on D
     - X9b with the taps at their group's centroid, leaf copies in the first ECO round, useful skew bounded at 2.6 ns
     - sign-off (parasitics, slack, clocks, electrical, routing)
     - clk_cmp -0.058, clk_cap met
     - -0.06
     - 0.100
     - 0
     - not measured (router 0)
     - about 93,200
     - 2,657.28 x 1,659.42
   * - Y1
     - a767f04 (code before its commit)
     - gap cuts of the trunk and leaves, repeaters round the SRAM rows, on a copy of X9c's folder (stopped at global route for run F)
     - tree
     - not timed
     - not timed
     - not measured
     - not measured
     - not measured
     - about 93,200
     - 2,657.28 x 1,659.42
   * - F
     - a767f04
     - make signoff from an empty build folder: trunks round the SRAM rows
     - sign-off
     - clk_cmp -0.138, clk_cap met
     - -0.17
     - 0.072
     - 0
     - 0
     - 93,198
     - 2,657.28 x 1,659.42
   * - V2
     - a767f04
     - run F's views read back around a top level with the models of the head
     - hand-off
     - stream 1.885 (flat, slow, func)
     - not measured
     - see record
     - as F
     - as F
     - 93,198
     - 2,657.28 x 1,659.42
   * - Z1
     - da09789 (code before its commit)
     - F with a 0.3 ns setup margin in the repair after the tree, on a copy of F's folder
     - global route (stopped, GRT-0183)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 93,198
     - 2,657.28 x 1,659.42
   * - Z2
     - da09789 (code before its commit)
     - F with a 0.4 ns repair margin, on a copy of F's folder
     - global route
     - clk_cmp -0.399 (guides)
     - -2.01
     - 0.016 (guides)
     - 0
     - not measured
     - 93,198
     - 2,657.28 x 1,659.42
   * - Z3
     - da09789
     - Z2 and the square root's remainder loop on one tap, on a copy of F's folder
     - detailed route, flow's extraction (no ECO)
     - clk_cmp -0.831 (global route -0.309)
     - -6.37 (global route -1.07)
     - -0.101 (global route 0.017)
     - 0
     - not measured (router 0)
     - 93,198
     - 2,657.28 x 1,659.42

   * - G
     - 4661af5
     - make signoff from an empty build folder: the flow of F with a 0.4 ns repair margin and the remainder loop on one tap (release run)
     - sign-off
     - clk_cmp +0.043, clk_cap met
     - 0
     - 0.054
     - 0
     - 0
     - 93,198
     - 2,657.28 x 1,659.42
   * - V3
     - 4661af5
     - run G's views read back around a top level
     - hand-off
     - stream 2.072 (flat, slow, func)
     - not measured
     - see record
     - as G
     - as G
     - 93,198
     - 2,657.28 x 1,659.42
   * - L1
     - 4661af5
     - the square root's digit loop mapped alone with each ABC script (``scalar_unit`` only)
     - synthesis, mapping of one cone
     - loop cone 3.466 ns (generic 5.671), no wires
     - not measured
     - not measured
     - not measured
     - not measured
     - not counted
     - not placed
   * - H
     - 4661af5 with one line of ``flow/config.tcl`` changed, not committed to main
     - G with the square root's digit loop mapped with the additions, from an empty build folder beside G
     - sign-off, drc not run (stopped)
     - clk_cmp +0.057, clk_cap met
     - 0
     - 0.050
     - 0
     - not measured (router 0)
     - not recorded
     - 2,657.28 x 1,659.42
   * - R
     - 42d18dc
     - signoff --release on run G's build folder at the release commit
     - sign-off, release bars
     - clk_cmp +0.043, clk_cap met (SIGNOFF PASS, 31 passed)
     - 0
     - 0.054
     - as G
     - 0 (without the kit's extra rules)
     - 93,198
     - 2,657.28 x 1,659.42
   * - K
     - eaf791a
     - release check: clean ``make signoff`` of release 1.0's flow, another layout than G
     - sign-off (FAIL on rebuilt and record only)
     - clk_cmp +0.018, clk_cap met
     - 0
     - 0.072 (capture, fast corner)
     - not recorded
     - 0
     - 93,198
     - 2,657.28 x 1,659.42
   * - M1
     - eaf791a
     - the repair after the tree, twice, on G's ``hold_shift.odb``: three mirrorings, three databases
     - repair
     - clk_cmp -0.123
     - -0.123
     - 0.031
     - not measured
     - not measured
     - 93,198
     - 2,657.28 x 1,659.42
   * - M2
     - 723e922
     - mirroring in a session of its own; repair to GDS from G's ``hold_shift.odb``: run G's files, ``final.odb`` included
     - routed (GDS)
     - as G
     - as G
     - as G
     - as G
     - not measured
     - 93,198
     - 2,657.28 x 1,659.42
   * - N1A, N1B
     - a978b59
     - release 1.1's first clean runs, side by side: byte-identical to the final database
     - routed (GDS, views)
     - clk_cmp -0.274 (flow's estimate after the third ECO)
     - not recorded
     - 0.031 (flow's estimate)
     - 0
     - not measured
     - 93,768
     - 2,657.28 x 1,659.42
   * - Q1
     - 48613f8 and 76f8799
     - CI's flow through placement of both commits side by side, four cores each
     - placed
     - not recorded
     - not recorded
     - not recorded
     - not measured
     - not measured
     - 93,198
     - 2,657.28 x 1,659.42
   * - X10
     - a978b59's flow on release 1.0's RTL
     - reset trees, the square root's loop mapped for delay
     - tree
     - clk_cmp -0.447 (after the tree, before repair)
     - not recorded
     - not recorded
     - not measured
     - not measured
     - 92,944
     - 2,657.28 x 1,659.42
   * - X11
     - working tree between ecfd54b and ae969f1
     - gated RTL (103 gates), five versions of the gated trunk
     - tree
     - clk_cmp -0.288 (last version, after the tree, before repair)
     - not recorded
     - not recorded
     - not measured
     - not measured
     - 93,094
     - 2,657.28 x 1,659.42
   * - W1
     - 7c401d2, signed off at 9ffafcd
     - the bridges' host-reset mend, on 87d75f8's gated trunk
     - routed (GDS, views, sign-off)
     - clk_cmp +0.052
     - 0
     - 0.022 (capture, fast corner)
     - 0
     - 0
     - 93,952
     - 2,657.28 x 1,659.42
   * - X12
     - 7c401d2 with the leaf step
     - W1's placement, leaves balanced after the trunk
     - tree
     - clk_cmp -0.331 (after the tree, before repair)
     - not recorded
     - not recorded
     - not measured
     - not measured
     - as W1
     - 2,657.28 x 1,659.42
   * - X13
     - dd2d2f4's tree stage
     - W1's placement, leaves balanced, no delay buffer past the target
     - tree
     - clk_cmp -0.306 (after the tree, before repair)
     - not recorded
     - not recorded
     - not measured
     - not measured
     - as W1
     - 2,657.28 x 1,659.42
   * - W2
     - dd2d2f4, ECO rounds from 9ffafcd
     - leaves balanced after the trunk, the routed balancing trimmed
     - third ECO
     - clk_cmp +0.049 (flow's extraction of the hold ECO)
     - not recorded
     - 0.065 (flow's estimate)
     - 0
     - not measured
     - as W1
     - 2,657.28 x 1,659.42
   * - T
     - 0d69710 (branch ``release-1.0.1``)
     - release 1.0.1 candidate: the bridge mend on release 1.0's flow, clean build
     - sign-off (FAIL on slack only)
     - clk_cmp -0.189 (``root_rest[0]``), clk_cap met
     - -0.189
     - 0.062 (func and capture, fast corner)
     - 0
     - 0
     - 93,335
     - 2,657.28 x 1,659.42
   * - Tb
     - 83988a4 (branch ``release-1.0.1``)
     - T's database with the loop ECO (``eco_loop``): a copy of the carry chain's last gate, six resizes
     - sign-off (SIGNOFF PASS, 30 passed)
     - clk_cmp +0.075, clk_cap met
     - 0
     - 0.062 (func and capture, fast corner)
     - 0 (T's global route)
     - 0
     - 93,335
     - 2,657.28 x 1,659.42
   * - Rb
     - 9f04902
     - signoff --release on run Tb's build folder at release 1.0.1's commit
     - sign-off, release bars
     - clk_cmp +0.075, clk_cap met (SIGNOFF PASS, 31 passed)
     - 0
     - 0.062
     - as Tb
     - 0 (without the kit's extra rules)
     - 93,335
     - 2,657.28 x 1,659.42

In the hold, overflow and DRC columns, "not measured" means that the run
stopped before that stage or did not run that check. A cell that reads "not
recorded" belongs to a run that reached the stage, but neither its record
nor a build folder still on disk gives the figure. R2's global route ended
with congestion (GRT-0116), and its overflow figure was not recorded. P12's
drc check was not run, and its routing check found minimum-area violations
on the open net ``clk_cmp_branch6``.

Some figures come from the build folders that are still on disk, because no
record gives them. The overflow of runs C, D, E, F and G and of probes X9c, Z2, Z3 and H was read
in the final congestion report of each one's own global route log
(``flow/logs/groute.log``). X8a, X8b and X8c started from a copy of D's
build folder and keep D's global route. The DRC markers of runs C, E and G and
of probe X8c are the ``drc_violations`` figure in each one's own sign-off
report (``report.json``). D's router count was read in its detailed route
and ECO route logs, and X9c's in the routing check of its sign-off report.

P7's WNS is after the tree, before repair. Before the clock tree, with
ideal clocks, hold misses at the SRAMs' data pins (-0.64 ns in P1 to P4,
-0.655 ns in P6), which the hold repair after the clock tree has to fix.
hclk had 4.87 to 5.76 ns of slack at placement in P1, P4 and P6.
Records: ``first_synthesis.rst`` (P1 and
the LANES decision), ``placed_timing.rst`` (P1 to P6) and
``global_route.rst`` (G1: P4 global-routed without overflow) and
``clock_tree.rst`` (C1: a first clock tree on P6) and
``clock_trunk.rst`` (C2: clk_cmp's designed trunk on P11's placement) and
``lane_floorplan.rst`` (F1 to F4: the lane stack from the unit areas, which
was not kept) and ``p12.rst`` (R2 and P12) and ``p13.rst`` (P13, E1 and P14) and ``p15.rst`` (P15, E2 and E3, and the probes T1, S1, S2 and X1) and ``adder_mapping.rst`` (S3, B, the probe X4, and L1 and H: the square root's digit loop) and ``eco_estimate.rst`` (X5 and X6: the ECO's estimate of the nets that it changes; X7: clock pins far from their driver) and ``run_a.rst`` (A and the probe X2) and ``run_c.rst`` (C) and ``run_e.rst`` (E, at 5cd11db: SIGNOFF PASS) and ``clock_leaves.rst`` (X9, X9b and X9c: trunks with their own leaves) and ``sram_rows.rst`` (Y1, F and Z1 to Z3: trunks round the SRAM rows, and the square root's remainder loop) and ``read_back_v2.rst`` (V2) and ``run_g.rst`` (G, the release run, and R, its ``--release`` run) and ``repeatable_flow.rst`` (K, the clean rebuild of release 1.0, and the probes M1 and M2: the repair's mirroring) and ``gated_tree.rst`` (X10 and X11: reset trees and the gated clk_cmp trunk) and ``run_n1.rst`` (N1A and N1B: release 1.1's first clean runs, and their repeat) and ``run_w.rst`` (W1 and W2: the bridges' host-reset mend laid out, and the probes X12 and X13: the leaves balanced after the trunk) and ``ci_time.rst`` (Q1: CI's flow step at two commits) and ``run_t.rst`` (T, release 1.0.1's clean build on release 1.0's flow, and Tb, its loop ECO and the release 1.0.1 sign-off, and Rb, its ``--release`` run) and ``read_back_v3.rst`` (V3) and ``eco_skew.rst`` (D and the probes X8a to X8c and X8r: useful skew and slow path nets in the ECO, and a repeat) and ``eco_window.rst`` (P11b: the ECO without open nets) and
``first_full_run.rst`` (P7 to P10, the first runs through GDS and the whole
sign-off, and R1, the first from an empty build folder) and
``repair_on_guides.rst`` (P11, and the tries to keep the lanes in their
bands). The record "RC fit on P11's extraction" fits the flow's layer
parasitics to P11's extraction and derives the slew and load margins of the
repair on the guides, ``occ_routed.rst`` holds the controller pulse
simulation on P11's routed netlist, and ``handoff_views.rst`` (V1) the
hand-off views read back against the flat block. P6a failed
the floorplan and scan check: its repair put buffers into two stitched
chains (chains 4 and 6 did not reach their ``scan_out``, 729 flops on no
chain), so P6 moved the repair ahead of the stitching.

The picture ``routed.png`` is P9's final layout with its routed clock wires
in black, ``routed_p10.png`` P10's, ``routed_p11.png`` P11's, ``routed_p12.png`` P12's, ``routed_p13.png`` P13's, ``routed_p14.png`` P14's, ``routed_e2.png`` E2's, ``routed_a.png`` run A's, ``routed_c.png`` run C's, ``routed_x8c.png`` probe X8c's, ``routed_x9c.png`` probe X9c's, ``routed_f.png`` run F's, ``routed_g.png`` run G's, release 1.0's, ``routed_w1.png`` run W1's, ``routed_t.png`` run T's and ``routed_tb.png`` run Tb's, release 1.0.1's. The picture ``placed.png`` is P6's detailed placement, drawn by
``scripts/layout_picture.py``: SRAMs dark grey, logic light grey, flops
coloured by unit (capture green, host yellow, lanes 0 to 2 dark to light
blue, measurement purple, scalar unit pink, sequencer orange, sample window
teal, the rest of the compute core grey-blue, bus stage 1 red).
