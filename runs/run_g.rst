Run G: make signoff at 4661af5, and the release run R
=====================================================

Run G is ``make signoff SIGNOFF_ARGS=--record`` at commit 4661af5 in a
fresh clone with an empty build folder, the flow pinned to cores 0 to 7
(four threads, eight for detailed routing), beside probe H on cores 8 to
14. Its flow is that of commit da09789: run F's (record "Trunks round the
SRAM rows") with a 0.4 ns setup margin in the repair after the tree and
the square root's remainder loop (``root``, ``root_rest`` and
``radicand[31:28]``) on one tap. ``views/`` held run E's views.

The flow took 2 h 18 min (02:38 to 04:57 on the machine's clock), the
hand-off views 10 minutes, the signoff command 05:07 to 06:33 (drc
5,174 s of it, with probe H's sign-off beside it) and the own checks until
06:51.

Sign-off
--------

``SIGNOFF FAIL parsley_uba (not signed off): 28 passed; failed: slack;
open: rebuilt; not applicable: frozen, levels, faults, record``

Both entries are rows of ``signoff/pending`` as it stood at 4661af5:

- ``slack`` passed all of its 57 figures and failed its 58th item,
  ``fail pending/*: nothing fails under the pending row
  parsley_uba:slack: remove the row``.
- ``rebuilt`` (2 of 13 items) was open because ``views/`` held run E's
  views. The chain table and the pin order were the same; the LEF, the
  three SDCs and the seven models differ with the clock trees.

Commit 42d18dc copies run G's 13 views into ``views/`` and its recorded
figures into ``runs/signoff.csv`` (setup slack 0.043297 ns, hold slack
0.054228 ns, 87,503 timed endpoints, 14,356 of them under the 23
exceptions, 118.249 mW, 6.71339 m of wire, 1.8299 mm2 of cells, 108,392
synthesized cells), and drops both pending rows.

.. list-table::
   :header-rows: 1

   * - Class
     - Run F (a767f04)
     - Run G (4661af5)
   * - setup, slow corner, func and capture
     - -0.138 ns, 3 endpoints (``root_rest``)
     - +0.043 ns (``u_meas.tail_shift[1]`` to ``gd_tau[0]``); the loop
       +0.057 ns (``radicand[30]`` to ``root_rest[6]``)
   * - hold, worst over modes and corners
     - 0.072 ns
     - 0.054 ns (func and capture, fast corner)
   * - slew, load and fanout pins over Liberty's limits
     - 0
     - 0 (worst slew ``u_bank0`` ``A_DIN[25]`` 0.412 ns against 0.595 ns)
   * - clock-path slew (typical corner)
     - 72.27 ps
     - 61.88 ps against 150 ps (``root_rest[11]``)
   * - port skew, slow corner
     - clk_cmp 0.084 ns, clk_cap 0.070 ns
     - clk_cmp 0.087 ns, clk_cap 0.091 ns (0.5 ns), hclk 0.022 ns
       (0.6 ns), scan_clk 0.766 ns in shift (1.2 ns)
   * - own clock tree check, slow corner (insertion / skew)
     - clk_cmp 2.560 / 0.516 ns, clk_cap 1.427 / 0.182 ns
     - clk_cmp 2.514 / 0.518 ns, clk_cap 1.460 / 0.197 ns
   * - own clock tree check, fast corner
     - clk_cmp 1.134 / 0.253 ns, clk_cap 0.637 / 0.095 ns
     - clk_cmp 1.086 / 0.203 ns, clk_cap 0.645 / 0.091 ns
   * - IR drop, worst rail
     - 0.19% (VDD)
     - 0.126% (1.51 mV, VDD), 0.102% (VSS)
   * - power, workload at the typical corner
     - 118.5 mW, clock network 44.2 mW
     - 118.2 mW, clock network 44.0 mW
   * - DRC markers, LVS, antennas, open nets
     - 0, 13 of 13, 0, 0
     - 0, 13 of 13, 0, 0
   * - mutants, the design's own bench alone (default draw)
     - 28 of 30, 16 of 20
     - 28 of 30 (93.3%), 16 of 20 (80.0%)

The remainder loop
------------------

Launch and capture of the loop now hang on one tap, ``clk_cmp_tap80``,
and part ways only at their leaf buffers (``leafbuf6`` and ``leafbuf3``).
The reconvergence credit is 0.18 ns, against 0.09 ns in run F, where
``radicand[30]`` sat behind ``tap84`` and ``root_rest[0]`` behind
``tap80``. The path still holds 7.48 ns of logic, from ``radicand[30]/Q``
at 2.562 ns to ``root_rest[6]/D`` at 10.042 ns::

    clk_cmp_tap80/X (sg13g2_buf_16)               1.8772 (launch)   10.3906 (capture)
    clk_cmp_group80_leafbuf6/X (sg13g2_buf_8)     2.0455
    clk_cmp_group80_leafbuf3/X (sg13g2_buf_8)                       10.5299
    u_cmp.u_scalar.root_rest[6]/D                10.0415
    clock uncertainty                            -0.2610
    clock reconvergence pessimism                +0.1815
    library setup time                           -0.3545
    slack (MET)                                   0.0572

The worst slack of the flow's own timer at each stage (func, slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold
   * - repair after the tree, end
     - -0.123 ns
     - -0.123 ns
     - 0.031 ns
   * - global route, after its repair
     - -0.365 ns
     - -1.573 ns
     - 0.032 ns
   * - detailed route, extraction
     - -0.959 ns
     - -25.606 ns
     - 0.059 ns
   * - first ECO round's extraction
     - -0.328 ns
     - -1.036 ns
     - -0.283 ns (before the shift-mode hold repair)
   * - second ECO round's extraction
     - -0.020 ns
     - -0.034 ns
     - 0.042 ns
   * - sign-off (the command's extraction)
     - +0.043 ns
     - 0
     - 0.054 ns

The global route ended without overflow, and the flow's final figure,
timed on the hand-off SPEF in the flow's timer (``make handoff`` writes it
with the flow's extraction rules), read +0.043 ns, as the sign-off did.

Own checks
----------

``scripts/signoff.sh`` ran every own check after the command, and each
passed (seconds in parentheses): scan shift on the final netlist (127),
four-state reset (1), clock controllers on the RTL (0) and on the
routed cut at both corners (118), the routed
cut's bad inputs failing as expected (105), the clock tree on the
command's extraction (196, table above), bus latency on the final netlist
(96), the standalone constraints against the mode files (280, every mode
equal, func and capture at setup +0.043 and hold +0.217 ns at the slow
corner) and the starting utilization (133). Its last line was ``signoff: NOT
SIGNED OFF (0 own checks failed outside pending)``, which follows the
command's FAIL. The floorplan check still notes 42.1% of the lane cells
outside their bands and 5.3% behind a macro, the ``lane_bands`` row.

Run R: the release run
----------------------

Run R is ``signoff run signoff/parsley_uba.toml --release -D
flow=build/flow`` at the release commit 42d18dc, in a fresh clone whose
build folder holds a link to run G's flow folder, pinned to cores 0 to 7
beside run G's own checks and CI. It took 32 minutes (06:35 to 07:08) and
ended in

``SIGNOFF PASS parsley_uba: 31 passed; not applicable: frozen, levels,
faults``

``rebuilt`` passed 13 of 13 (the committed views are run G's), ``record``
18 of 18, and every figure equals run G's: setup 0.043297 ns, hold
0.054228 ns, 118.25 mW, 1.8299 mm2 of cells. ``mutants`` passed at the
release bars with the design's own bench alone, 93.3% of all (28 of 30)
and 80.0% of control (16 of 20), with the survivors that ``tb/README.rst``
lists. Its drc ran without the kit's extra rules ("the kit's extra rules
were not run: this is a release of over 10,000 cells"), 1,400 s against
run G's 5,174 s, and neither run checked density. The RTL comparison
passed 7 of 7 with 428 of 40,011 compare points resting on 20,000 random
cycles, not on a proof.

What was not run or checked
---------------------------

- The lane bands stay open (``signoff/pending``).
- Run G's databases are byte for byte run F's from synthesis to detailed
  placement, and probe Z3's at the tree. From the repair after the tree on
  they differ from Z3's, and G's detailed route read -0.959 ns before the
  ECO rounds against Z3's -0.831 ns. Z3 ran from files that were not byte
  for byte those of commit da09789 (a checkout of da09789 found its tree
  stage's inputs changed), so this does not show whether the repair
  repeats.
