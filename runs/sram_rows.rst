Trunks round the SRAM rows (run F)
==================================

Probe X9c, the flow of commit 48613f8 from the tree on, missed the signoff
command in three single items: setup at one endpoint, one clock pin over
the clock-path slew limit and one port register over the port skew limit.
Its clk_cmp tree was also over the specification's insertion and skew
targets in the project's own clock tree check. Each miss was read on X9c's
final database with the command's own parasitics.

The clock is routed on Metal4 and Metal5 only, and the SRAMs block Metal1
to Metal4 (their LEF obstructions). Over an SRAM only Metal5 passes, and
Metal5 runs horizontally, so a clock net cannot cross an SRAM row
vertically. The three banks stand in one column (x 1,719 to 2,503 um) and
the two burst buffers in another (x 370 to 1,055 um), so the rows of
registers between and below them can be reached only round the ends of a
column. The trunk and leaf procedures placed their buffers and cut their
groups without regard to the macros, and the tree stage estimates every
net as a straight Steiner tree, so such nets read light until they were
routed.

Port skew at lane 0's k2_high[11]
---------------------------------

The latest clk_cmp register of the capture mode, 0.502 ns after the mean
against the command's 0.5 ns::

    clk_cmp_branch5/X (sg13g2_buf_16)     0.4119 pF  0.3657 ns
    clk_cmp_mid5_5/X (sg13g2_buf_16)      0.4330 pF  0.4442 ns
    clk_cmp_late180_048174/X (buf_4)      0.0038 pF  0.6378 ns
    clk_cmp_late180_148175/X (buf_4)                 0.1377 ns
    clk_cmp_late180_248176/X (buf_4)                 0.1371 ns
    clk_cmp_tap180/X (sg13g2_buf_16)                 0.1223 ns
    clk_cmp_group180_leafbuf1/X (buf_8)              0.1402 ns
    u_cmp.g_lane[0].u_lane.k2_high[11]/CLK           2.4939 ns (func, slow)

``clk_cmp_mid5_5`` stood at (2,076, 790) um, between ``u_bank0`` and
``u_bank1``, and drove the four taps of its part below ``u_bank0`` (y 335
to 448 um). The 0.64 ns is the wire round the bank to the first buffer in
front of tap 180. It also made region 5 the latest part of the tree, which
set the ECO's balancing target for every other group (2.212 ns, 740 delay
buffers), and the tree's insertion and skew with it (2.761 and 0.756 ns).

Clock-path slew at bank_dout[31]
--------------------------------

``bank_dout[31]`` took its clock at 160.36 ps against 150 ps (typical
corner) from ``clk_cmp_group184_leafbuf0_eco_copy``, which drove ten pins:
two lane 0 registers above ``u_bank0`` at y 645 um, the bank's clock pin
and ``bank_dout[31]`` below it at y 486 to 507 um, and six antenna diodes
that the router added on the long wire. The leaf itself had been cut that
way: ``clk_cmp_group184_leafbuf0`` held ``base_q[27]`` and ``base_q[28]``
above the bank and ``A_CLK`` and four ``bank_dout`` registers below it
(334.7 fF), because the leaves were cut at the balanced count along the
longer side of the group, and the group itself straddled the bank.

Setup at u_scalar.root_rest[0]
------------------------------

The path from ``u_cmp.u_scalar.radicand[30]`` missed by 0.058 ns. About
7.5 ns of it is logic, the remainder compare of the square root. Its
launching register's clock came 0.206 ns after the capturing one's, both
behind five delay buffers that the ECO put in front of their taps to meet
region 5's target. The 5% derate charges every such buffer to one side of
the path, so a tree that must be lengthened to its latest part costs setup
everywhere. The path itself was not changed.

Changes
-------

- ``bisect_sinks`` (``flow/lib/clock.tcl``) takes a capacity: a group may
  hold up to 64 sinks (eight leaves of eight) and a leaf 8. Within that
  room a cut moves to the widest gap between sinks of at least 40 um, on
  either axis, so that the sinks on the two sides of an SRAM row fall into
  different groups and leaves. Each group keeps an eighth of the capacity
  at least. The routed ECO's leaf splits use the same cut.
- ``clock_path`` and ``clock_feed``: a trunk or leaf connection whose
  vertical run would cross a macro goes beside the macro column's nearest
  end, with a repeater (``sg13g2_buf_16``) at each corner of the detour, so
  that every net of the chain is an L that the router can take as
  estimated. A leg over 600 um gets repeaters spread along it. Branch and
  part buffers sit halfway along that path.
- A group whose sinks include an SRAM's clock pin is balanced with it.
- The tree stage balances in up to six rounds (four before).

Run F
-----

Run F is ``make signoff SIGNOFF_ARGS=--record`` at commit a767f04, in a
fresh clone with an empty build folder, pinned to cores 0 to 7. Its cuts and
detours put 68 repeaters on 61 trunk and leaf connections. The tree stage
estimated clk_cmp at 1.818 to 1.983 ns (X9c 1.597 to 1.798 ns), which the
routed extraction now bears out: the first ECO round measured the groups'
mean arrivals at 1.817 to 2.253 ns (X9c 1.678 to 2.503 ns), balanced them to
a target of 2.122 ns (X9c 2.212 ns) with 340 delay buffers (X9c 740), and
clk_cap's at 1.264 to 1.486 ns to a target of 1.356 ns.

Run F's flow took 2 h 6 min, its hand-off views 9 min, the signoff command
67 min (66 of them in drc) and the own checks about 15 min.
It ended in::

    SIGNOFF FAIL parsley_uba (not signed off): 28 passed; failed: slack, rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` fails as expected, since ``views/`` hold run E's views. The
verdict is FAIL and not OPEN because ``signoff/pending`` gave the slack and
rebuilt rows without the design's name (``slack`` for
``parsley_uba:slack``), and the command reads only its own keys. The rows
now carry the name. Every own check passed except the lane bands, which
stay open, and the clock tree check passed for the first time. The figures
below are the command's and the own clock tree check's on the command's
extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, slow corner unless named
     - Run E (5cd11db)
     - Probe X9c (48613f8)
     - Run F (a767f04)
   * - Setup
     - +0.029 ns
     - -0.058 ns, 1 endpoint
     - -0.138 ns, 3 endpoints (TNS -0.17 ns)
   * - Hold, worst over modes and corners
     - 0.047 ns
     - 0.100 ns
     - 0.072 ns
   * - Clock-path slew, typical corner
     - 147.96 ps
     - 160.36 ps at ``bank_dout[31]``
     - 72.27 ps
   * - Port skew clk_cmp, clk_cap
     - within 0.5 ns (clk_cap 0.477)
     - 0.502 ns at ``k2_high[11]``
     - 0.084 and 0.070 ns
   * - clk_cmp insertion and skew (own check)
     - 3.629 and 0.870 ns
     - 2.761 and 0.756 ns
     - 2.560 and 0.516 ns
   * - clk_cap insertion and skew (own check)
     - 2.516 and 0.709 ns
     - 1.747 and 0.391 ns
     - 1.427 and 0.182 ns
   * - Fast corner, clk_cmp and clk_cap
     - 1.933 and 1.214 ns
     - 1.438 ns (clk_cmp)
     - 1.134 and 0.637 ns

The clock-path slew and port skew misses are gone, and clk_cmp's tree
meets the specification's 2.7 ns insertion and 0.6 ns skew. The setup miss
is not: the remainder loop of the square root is now the only failing
path, 3 endpoints in ``u_scalar.root_rest``::

    clk_cmp_branch2/X                     0.9035   (common point)
    clk_cmp_mid2_5 .. clk_cmp_tap84       1.9992   five delay buffers
    radicand[30]/CLK                      2.1378   launch, late derate
    root_rest[0]/D                       10.2201   arrival
    root_rest[0]/CLK                     10.6207   capture (1.9257 ns), early derate
    clock reconvergence pessimism         0.0888
    library setup time                   -0.3664
    slack                                -0.1380

Both registers sit behind five delay buffers of the balancing, in two parts
of region 2, so 1.2 ns of each clock path lies beyond the common point and
the 5% derate on both sides costs 0.12 ns. The loop is two digits of the
root per cycle, two 19-bit compare-and-subtract steps in series, about
7.3 ns of logic. On run F's last ECO extraction an upsizing of each gate of
the path in turn (swapped in the database, so that the extraction stays)
gained 0.013 ns, and a larger capture flop 0.002 ns. The route, the
balancing buffers and the derate take about 0.27 ns from this path after
the repair on the placement, which read it at +0.13 ns with a margin of
0.05 ns and so did not touch it.

Margin and one tap for the loop (probes Z1 to Z3)
-------------------------------------------------

Two changes follow from that reading. The repair after the tree now keeps
a setup margin of 0.4 ns (0.05 ns before), the 0.27 ns that the loop lost
after it plus 0.1 ns, so that it sizes such paths while the placement
estimate still holds. And the loop's registers (``root``, ``root_rest`` and
``radicand[31:28]``, 39 sinks; the lower radicand bits only shift) are moved
onto the tap that holds most of them once the trunk is cut
(``join_loop_sinks``), so that all their paths share the clock path down to
the tap. Each probe ran on a copy of run F's build folder from the tree
stage to global route, and the loop's worst path was read there with the
flow's global-route estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - At global route, slow corner
     - F
     - Z1 (0.3 ns)
     - Z2 (0.4 ns)
     - Z3 (0.4 ns, one tap)
   * - ``root_rest[0]`` at the repair after the tree
     - +0.13 ns
     - +0.29 ns
     - not read
     - not read
   * - ``root_rest[0]`` after the repair on the guides
     - -0.13 ns
     - stopped
     - -0.03 ns
     - +0.01 ns
   * - Worst setup, TNS, endpoints left
     - -0.658, -4.97 ns, 41
     - stopped
     - -0.399, -2.01 ns, 23
     - -0.309, -1.07 ns, 25
   * - Hold
     - -0.013 ns
     - stopped
     - 0.016 ns
     - 0.017 ns
   * - Resized in the repair after the tree
     - 85
     - 274
     - 375
     - 369

Z3 was then routed and extracted by the flow (``make route.spef``, the
detailed route with 0 violations left) and read with the flow's extraction
of the route, before any ECO round, as run F's was:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Route extraction, slow corner, func
     - F
     - Z3
   * - ``root_rest[0]``
     - -0.04 ns
     - +0.08 ns
   * - Worst setup, TNS
     - -1.322, -22.10 ns
     - -0.831, -6.37 ns
   * - Hold
     - -0.088 ns
     - -0.101 ns

Z3 moved 8 of the loop's 39 registers. Z1, with a margin of 0.3 ns, stopped
in the global route stage's own repair::

    [ERROR GRT-0183] Net net47425: heap underflow during 3D maze routing.

on a net that its ``repair_design`` had just made. This is a fault of the
global router, met once. Z2 and Z3 routed without it. In run F the loop's
path read -0.04 ns on the route extraction and lost another 0.1 ns in the
ECO rounds, whose balancing buffers in front of the two taps took the
derate. In Z3 both ends of the loop hang on one tap, so those buffers lie
on the common path. Its +0.08 ns on the route extraction is still a thin
margin, and whether the loop closes at sign-off is for the next run from an
empty build folder to show. Z3's ECO rounds were not run.

Other findings
--------------

- A copy of X9c's folder run again from the tree (Y1) gave run F's tree
  database byte for byte, but its repair database differed from F's in one
  mirrored cell (49,126 against 49,125), so the stages are not always
  repeated exactly even at a fixed thread count.
- The hand-off stamp holds the final files' paths as given. A
  ``make exception-endpoints`` with the build folder spelled as an absolute
  path therefore rebuilt half of run F's hand-off views in place while its
  signoff command ran. The rebuilt files had the sizes that the run had
  logged, and the stamp and dates were put back. The endpoint counts were
  then taken with ``scripts/exception_endpoints.tcl`` directly.
- Run F wrote its figures into its own clone's ``runs/signoff.csv``
  (``--record``). That file was not committed, because run F is not signed
  off, so ``runs/signoff.csv`` still holds run E's figures.
- The clock tree check's weak-buffer case no longer failed on the new
  trees, because no SRAM shares a leaf now, so CI at a6dcfa8 failed that
  step. The case now also hangs the three banks on one weak leaf.
