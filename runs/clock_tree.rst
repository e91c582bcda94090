First clock tree on P6 (C1)
===========================

Run C1 is ``make cts`` on P6's detailed placement (commit c3c179c, flow
unchanged since c46f010), at the slow corner with wires estimated from the
placement and no timing repair after the tree::

    clock: clk_cmp  11113 registers, insertion 2.619 to 2.841 ns, mean 2.756, spread 0.222 ns
    clock: clk_cap   1243 registers, insertion 2.463 to 2.967 ns, mean 2.594, spread 0.504 ns
    clock: hclk       151 registers, insertion 0.803 to 0.870 ns, mean 0.828, spread 0.067 ns

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Tree
     - Insertion target
     - Latest register
     - Skew target
     - Spread
   * - clk_cmp
     - 2.7 ns
     - 2.841 ns (141 ps over)
     - 0.6 ns
     - 0.222 ns
   * - clk_cap
     - 2.7 ns
     - 2.967 ns (267 ps over)
     - 0.6 ns
     - 0.504 ns

Skew is within its target on both fast trees, and insertion is not. The tree
is the first build from the controllers at the pins, on estimated wires, and
the project's own skew and insertion script (func and capture, both corners)
does not exist yet. Not run in C1: timing or hold after the tree, the fast
corner, capture mode.
