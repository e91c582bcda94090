Trunks with their own leaves (probes X9, X9b, X9c)
==================================================

Run E's clk_cmp tree reached its latest register, ``bank_din[84]``, at
3.629 ns from the pin (slow corner, sign-off extraction, own clock tree
check), against the specification's 2.7 ns. The path, read on run D's
detailed route extraction (before any ECO round) with the timer's input
pins shown, is where the time goes::

    u_occ_cmp.u_gate.u_icg, u_mux           0.355 ns   pin to the mux output
    u_occ_cmp.u_root       sg13g2_buf_16    0.136
    wire, max_length42923  sg13g2_buf_16    0.060 + 0.178  (0.521 pF)
    wire, clk_cmp_branch7  sg13g2_buf_16    0.230 + 0.281  (0.453 pF, 0.509 ns slew in)
    wire, clk_cmp_delay57  sg13g2_buf_4     0.255 + 0.325  (0.553 ns slew in)
    clk_cmp_tap57          sg13g2_buf_16    0.117
    clkbuf_0 .. clkbuf_4   sg13g2_buf_16    0.105 0.108 0.101 0.100 0.119 (fanout 2, 0.04 to 0.08 pF)
    wire, clkbuf_5         sg13g2_buf_16    0.092 + 0.193
    register clock pin                      2.801 ns at the capture edge (early derate)

Two causes stand out. Below each of the 64 taps (about 175 sinks) the tree
builder's binary tree put six buffer levels of 0.10 to 0.12 ns each on
short, light nets, where two levels at the kit's fanout limit of 8 serve
64 sinks. And the trunk placed every branch so that its path was as long
as its longest sibling's, which put 0.40 pF of wire on each region net:
0.23 to 0.26 ns of wire delay and slews of 0.51 to 0.55 ns at the next
buffer. The ECO rounds then added the rest: two leaf splits stacked in
series (first and second round, 0.38 ns) and useful skew up to 0.45 ns
after the tree's mean.

Changes
-------

- ``build_trunk`` (``flow/lib/clock.tcl``) takes any number of levels.
  clk_cmp's trunk is 8 regions of 8 parts of 4 groups (256 groups of about
  44 sinks), clk_cap's (on the tree builder before) 8 regions of 4 groups
  (32 groups of about 39). A branch or part buffer sits halfway between its
  driver and its part's centroid; no path is lengthened to match a
  sibling's.
- ``build_leaves`` hangs each group's sinks on leaf buffers
  (``sg13g2_buf_8``) of at most 8 sinks each, at the centroid of their
  clock pins, so the tree builder builds hclk's tree alone.
- X9c: a tap sits at its group's centroid, not halfway from its driver.
- The routed ECO's trunk balancing puts its delay buffers in front of a
  tap that drives leaves (behind it, a buf_4 drove the leaves), may take
  out the tree stage's balancing buffers in front of a tap altogether, and
  balances clk_cap's trunk as well as clk_cmp's.
- A leaf clock net split in the first ECO round goes on a copy of the leaf
  buffer on the leaf buffer's own input net, so its registers keep their
  depth; later rounds still split behind the leaf buffer.
- Useful skew delays no register past 2.6 ns from the pin.

Each probe copies run D's build folder up to the detailed placement and
runs ``make gds`` from the tree on, so it equals a run from an empty build
folder at its code.

Tree stage (placement estimate, slow corner)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D (and E)
     - X9 (clk_cmp leaves)
     - X9c (both clocks, taps at centroid)
   * - clk_cmp registers, insertion
     - 2.191 to 2.492 ns, mean 2.393
     - 1.551 to 1.763 ns, mean 1.674
     - 1.597 to 1.798 ns, mean 1.705
   * - clk_cmp buffer levels below the mux
     - 10 to 13
     - 5 to 7
     - 5 to 8
   * - clk_cap registers, insertion
     - 1.838 to 2.422 ns, mean 2.028
     - as D
     - 1.325 to 1.534 ns, mean 1.477
   * - clk_cap buffer levels below the mux
     - 10 to 11
     - as D
     - 4 to 7
   * - worst setup and hold, tree stage
     - -0.412, -0.881 ns
     - -0.321, -0.794 ns
     - -0.332, -0.760 ns

X9b (both clocks, taps halfway) read clk_cap 1.286 to 1.493 ns at this
stage, and clk_cmp as X9.

Global and detailed route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - X9
     - X9b
     - X9c
   * - setup WNS, hold WNS, TNS after repair on the guides
     - -1.027, -0.158, -6.0 ns
     - -0.722, -0.258, -21.3 ns
     - -0.435, -0.182, -5.5 ns
     - -0.443, -0.227, -6.0 ns
   * - detailed route extraction, setup WNS and TNS (func, slow)
     - -1.859, -30.26 ns
     - not routed
     - -0.767, -11.57 ns
     - -0.994, -18.32 ns
   * - clk_cmp registers on that extraction
     - 2.160 to 3.022 ns, mean 2.446
     -
     - 1.595 to 2.321 ns, mean 1.768
     - 1.608 to 2.414 ns, mean 1.783
   * - clk_cap registers on that extraction
     - 1.738 to 2.449 ns, mean 1.947
     -
     - 1.272 to 1.486 ns, mean 1.391
     - 1.330 to 1.518 ns, mean 1.409

On the extraction most clk_cmp registers lie between 1.6 and 1.8 ns, and
400 of the 11,240 after 2.2 ns in X9b (523 in X9c). These are region 5's groups (160 to
191), whose trunk path is the longest (1,708 um from the root to the
region's centroid): in X9b group 179's tap drove 0.371 pF (14 of 288 tap
nets over 0.25 pF), which moving the taps to their centroids (X9c) cured,
but in X9c part buffer ``clk_cmp_mid5_5`` drove 0.430 pF and the tree
stage's balancing buffer behind it took 0.352 ns at a 0.665 ns input slew.
The tree stage balances on the placement estimate, which reads these long
trunk nets light.

ECO rounds
----------

The first version of the routed balancing put its delay buffers behind
the taps, where each last ``sg13g2_buf_4`` drove the group's leaves: in
X9b's first round 1,081 buffers took the groups' mean arrivals from 1.666
to 2.404 ns to 2.245 to 2.662 ns. With them in front of the taps X9b read
2.120 to 2.453 ns (target 2.390 ns, 1,080 buffers), and X9c, which may
also take out the tree stage's buffers, 2.123 to 2.441 ns (target 2.212
ns, 12 buffers out and 740 in).

Copies of leaf buffers made in the second round stopped both probes with
``[ERROR EST-0104] inconsistent parasitics state`` after a copy on a net
that the first round had changed, so only the first round makes copies.

Setup at the slow corner in func mode, before each round (the extraction
of the round before) and after its repair:

.. list-table::
   :header-rows: 1

   * - Round
     - Run E
     - X9c
   * - first, before and after
     - -1.859 to -0.869 ns
     - -0.994 to -0.760 ns
   * - second, before (TNS) and after
     - -0.353 (-1.62) to -0.525 ns
     - -0.405 (-1.80) to -0.597 ns
   * - third, before (TNS)
     - +0.015 (0)
     - -0.068 (-0.07)

Sign-off checks on X9c
----------------------

X9c ran ``make gds`` to the end. ``signoff run --only
parasitics,slack,clocks,electrical,routing`` on its build (15:26 to 15:34
on the machine's clock), then ``scripts/check_clock_tree.sh`` with the
signoff command's parasitics::

    FAIL  slack        55 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.057784 ns (at least 0), u_cmp.u_scalar.radicand[30]$_DFFE_PP_/Q to u_cmp.u_scalar.root_rest[0]$_SDFFCE_PN0P_/D; 1 of 25715 endpoints miss
    FAIL  clocks       22 of 27 items passed
            fail port_skew/func/slow_1p08V_125C/clk_cmp: 0.50218 ns (at most 0.5), u_cmp.g_lane[0].u_lane.k2_high[11]$_DFF_P_/CLK at 2.627, mean 2.125; 1 of 26 port registers over
            fail slew/func/typ_1p20V_25C: 160.36 ps (at most 150), bank_dout[31]$_DFF_P_/CLK; 1 of 12642 pins over

    func     slow_1p08V_125C  clk_cmp   11246      2.761    0.756    0.272  FAIL
    func     slow_1p08V_125C  clk_cap    1245      1.747    0.391    0.123  PASS
    func     fast_1p32V_m40C  clk_cmp   11246      1.438    0.525    0.176  PASS
    func     fast_1p32V_m40C  clk_cap    1245      0.809    0.223    0.050  PASS

Electrical, parasitics and routing passed (0 open nets), and hold was met
at 0.100 ns. Capture mode gave the same lines as func.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E (5cd11db)
     - X9c
   * - clk_cmp insertion and skew, slow corner
     - 3.629, 0.870 ns
     - 2.761, 0.756 ns (at ``u_cmp.g_lane[0].u_lane.k2_low[21]``)
   * - clk_cmp insertion and skew, fast corner
     - 1.933, 0.671 ns
     - 1.438, 0.525 ns
   * - clk_cap insertion and skew, slow corner
     - 2.516, 0.709 ns
     - 1.747, 0.391 ns
   * - setup, slow corner
     - +0.029 ns
     - -0.058 ns, 1 endpoint (``u_scalar.root_rest[0]``)
   * - hold
     - 0.047 ns
     - 0.100 ns
   * - clock-path slew, typical corner
     - 147.96 ps
     - 160.36 ps at ``bank_dout[31]``, 1 pin over 150 ps
   * - worst port skew
     - clk_cap 0.477 ns
     - clk_cmp 0.502 ns at ``k2_high[11]``, 1 register over 0.5 ns

The trunk with its own leaves takes 0.87 ns off clk_cmp's insertion and
0.77 ns off clk_cap's, and clk_cap now meets both clock targets. clk_cmp
is still 0.061 ns over 2.7 ns and 0.156 ns over 0.6 ns at the slow corner:
its latest register, ``k2_low[21]`` of lane 0, hangs on leaf
``clk_cmp_group180_leaf1``, one of region 5's groups behind the longest
trunk path, with no useful skew on it. The sign-off misses are one
register each; none was analysed further here. The signoff command's other checks did not run on X9c, and
no view was built from it.

``routed_x9c.png`` is X9c's final layout.

Not done
--------

- The committed code differs from X9c's in comments and in two helper
  calls that do the same work (``build_leaves`` reads its sinks with
  ``root_sinks``, and the first round's leaf copy is made with
  ``add_clock_buffer``). ``make cts`` with the committed code on a copy
  of X9c's build folder gave a tree database byte for byte X9c's, which
  covers the first; no ECO round has run with the second.
- No run from an empty build folder has this flow yet; the commit that
  carries it keeps run E's views, so ``rebuilt`` at that commit compares
  them with views of a different layout and is expected to fail.
- Region 5's trunk path (the longest from the root) sets clk_cmp's latest
  groups; a repeater on its branch or a trunk that starts nearer the
  lanes is the next step. The tree stage still balances on the placement
  estimate, which reads the long trunk nets light.
- The second ECO round's leaf copies stopped on EST-0104; its cause in
  the timer was not found.
