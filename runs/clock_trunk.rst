Designed trunk for clk_cmp (C2)
===============================

clk_cmp's tree is now built in two parts. A trunk of three buffer levels
goes from the controller's mux to 64 groups of sinks, and the tree builder
fills each group below its tap. ``make cts`` finds every position in the
database, so the trunk follows the sinks and the pin wherever the floorplan
puts them:

1. The sinks on the mux's output net (registers, clock gates and SRAM clock
   pins, the controller's own flops left out) are split by recursive
   bisection, each set cut across its longer side at the median, into 8
   regions of 8 groups, about 175 sinks a group.
2. The root buffer ``u_occ_cmp.u_root`` (``sg13g2_buf_16``) sits beside the
   mux and drives one branch buffer a region, and each branch buffer drives
   one tap buffer a group of its region (both ``sg13g2_buf_16``), so no
   trunk buffer drives more than the kit's fanout limit of 8.
3. Each branch or tap buffer is placed where the wire from its driver
   through the buffer to its part's centroid is as long as the longest such
   path among its siblings. Short branches are pushed sideways out of the
   box of driver and centroid, off the macros and their halos.
4. The tree builder builds one tree below each tap, with the settings that
   clk_cap keeps (clusters of 8 within 100 um, a buffer at every branch
   point more than 50 um from its parent).
5. The groups' trees come out 6 levels deep, but their latest registers
   still differed by up to 0.44 ns, because the groups differ in extent
   and in the wire from their tap. Every group more than 0.07 ns earlier
   than the latest one gets an ``sg13g2_buf_4`` in front of its tap, in up to
   four rounds against the target fixed in the first round.
6. The trunk, branch and tap nets get the non-default rule
   ``clock_trunk`` (0.4 um width and 0.42 um spacing on Metal4 and Metal5,
   twice the defaults).

The SRAM clock pins stay balanced with the registers
(``clock_macros_early`` is 0). The timer reads every SRAM arc at the clock
pin and the read paths are budgeted with balanced clocks. An SRAM clocked
early would take the same time from the writes into it and would count in
the skew that the clock tree check measures. clk_cap and hclk are built as
before.

Run
---

Run C2 is ``make cts BUILD=build`` on a copy of P11's detailed placement
(``build/x1/detail.odb`` with its upstream stages, stamps rewritten for the
folder, and only the cts stage run). The copy has the clk_cmp pin moved to
the north edge at the x of its sinks' centroid (1,366.56 um, was 1,689.12
um) with the controller's cells moved along with it and legalized, as the
new floorplan will have it. "Before" is the flow of commit f3e8a83 on the
same copy, "after" is commit b67647b. A second ``make cts`` of b67647b gave
the same figures. The figures are from wires estimated on
the placement at Metal4 and Metal5, and the clock tree check ran on the
built database without guides::

    trunk clk_cmp: 11246 sinks in 8 regions of 8 groups
    trunk clk_cmp: round 1, latest register by group 1.881 1.905 1.874 ... 1.797 ns
    clock: clk_cmp  11240 registers, insertion 2.041 to 2.203 ns, mean 2.099, spread 0.163 ns
    clock: clk_cmp  10 to 13 buffer levels below the mux
    clock: largest buffer load 0.366 pF, clk_cmp_branch3 on clk_cmp_branch3

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure (slow corner unless named)
     - Before
     - After
   * - clk_cmp buffer levels below the mux
     - 14 to 15
     - 10 to 13
   * - clk_cmp registers, cts stage
     - 2.270 to 2.510 ns
     - 2.041 to 2.203 ns
   * - clk_cmp insertion, check, slow
     - 2.681 ns
     - 2.359 ns
   * - clk_cmp skew, check, slow
     - 0.257 ns
     - 0.177 ns
   * - clk_cmp insertion and skew, check, fast
     - 1.294 and 0.190 ns
     - 1.185 and 0.150 ns
   * - clk_cap insertion and skew, check, slow
     - 2.326 and 0.492 ns
     - 2.325 and 0.492 ns
   * - clk_cap insertion and skew, check, fast
     - 1.213 and 0.364 ns
     - 1.213 and 0.364 ns
   * - Least clock-path slew slack, slow and fast
     - not measured
     - 0.49 and 0.30 ns (``u_buf0`` B_CLK)
   * - Largest load of a clock buffer
     - 0.232 pF (a clk_cap net)
     - 0.366 pF (``clk_cmp_branch3``)
   * - Worst setup and hold slack, cts stage
     - -0.466 and -0.786 ns
     - -0.412 and -0.800 ns

Capture mode gave the same figures as func in both runs. The check's
insertion is the latest arrival at any sink, SRAM pins included, with the
late derate, which is why it reads higher than the stage's register
figures.

The clock tree check now also reads the clock-path slew. For every clock
net it takes the timer's pin of least slack against Liberty's limit, and it
fails where one is over. The timer's slew check leaves the constraints'
clock-path limits (``set_max_transition -clock_path``) out, so the check
still compares every clock-network pin with those itself. The new bad input
``tests/cases/clock_weak_buffers.tcl`` swaps the 4,105 buffers of clk_cmp's
tree for ``sg13g2_buf_1`` and must fail on the Liberty limit. On C2 it
gave::

    check_clock_tree: FAIL clk_cmp clock-path slew over the Liberty limit on 2 of 4198 nets, worst 0.739 ns against 0.595 ns at u_buf0.u_macro/B_CLK

With ``--expect-fail`` the check passed on C2: the tight targets, the
20 ps clock-path limit in the constraints and the weak buffers each failed
on their own lines.

C2's own check read the timer's slews to 10 ps, before the check asked the
report for three digits, so its slew figures above are rounded that far.

Not checked
-----------

- After the cts stage, only the shift hold and repair stages finished on
  C2. On the placement estimate, repair ended at -0.123 ns worst setup
  slack, -0.588 ns TNS and +0.031 ns hold, against P11's -0.172 ns,
  -0.403 ns and +0.030 ns with the pin at its old place. The global route
  was started and stopped unfinished for lack of time, and no detailed
  route or extraction ran. P11's routed tree came out 0.9 ns later than
  its placement estimate (3.417 ns against 2.510 ns), so the routed figures
  of the trunk are still to be measured, and they decide the specification's
  2.7 ns and 0.6 ns.
- The placement estimate ignores the non-default rule, so the wider trunk
  wires are not in these figures. The rule is in the database on the trunk
  nets, but whether the global and detailed routers keep its width and
  spacing was not looked at.
- The groups are balanced on the slow corner's estimate alone. The fast
  corner's skew is the check's figure, with no balancing of its own.
- The branch lengths are equal in Manhattan distance only. The router's
  Steiner tree of the root's net shares wire between branches, so the
  electrical lengths differ by that much.
- The tree builder put 6 levels under a tap of 175 sinks, of which the
  clusters need 3 at a fanout of 8. Its buffer at every branch point is
  the cost, and it is left as it was.
- The earlier note that the tree builder skips a net that a buffer drives
  did not hold for the tap nets, which it built. clk_cap's root buffer still
  goes in after its tree, as before.
- Every stage ran with ``taskset -c 12``. ``open_stage`` sets 4 threads,
  which shared that one core.
