Placed timing (P1 to P6)
========================

The specification allows about 5% of each period at placement, before the
clock tree and timing repair: clk_cmp no worse than -0.43 ns and clk_cap no
worse than -0.61 ns, at the slow corner with scan flops, clock gates, 5% OCV
and the specified uncertainty. Each run here is ``make place`` with four
threads, and the figures come from ``flow/timing.tcl`` (func mode; capture
mode gave the same clk_cmp and clk_cap slack).

P1, first full RTL with the ABC area script
-------------------------------------------

The worst path ran from a lane-sum register through about 60 cells of ripple
carry into the group-delay numerator::

    Endpoint: u_cmp.delay_n_i[39]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.09   12.83   -4.74 (VIOLATED)
    tns max -579.903
    worst slack max -4.742

clk_cap met by 0.10 ns, on the descriptor queue's window flags
(``u_cap.u_queue.in_window``), which take ``desc_data`` after its 4.9 ns
input delay.

P2 to P4, delay mapping and prefix adders
-----------------------------------------

P2 mapped for delay (``map`` at 7.0 ns in ABC, with Booth multipliers) on the
area-cut RTL. The worst clk_cmp path improved by 0.58 ns and TNS grew,
because the area cut had removed a register stage on the group-delay sums.
P3 and P4 replaced the ripple carry of every adder by a Sklansky and a
Han-Carlson prefix network. Han-Carlson gave the best result, and the flow
keeps it::

    P4: Endpoint: u_cmp.delay_n_q[39]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.09   11.82   -3.73 (VIOLATED)
    P4: tns max -385.555

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Endpoints (P4)
     - Worst slack
     - Count
     - Cause
     -
   * - ``delay_n``, ``delay_d``, ``back_sum``, ``u_meas.z``
     - -3.73
     - 109
     - sums across the three lanes
     -
   * - ``acc0``, ``acc1`` of the core
     - -1.63
     - 132
     - lane accumulators read across the die
     -
   * - lane pre-sums ``sum_a``, ``sum_b``, ``diff_b``
     - -1.59
     - 62
     - Gauss pre-sum ahead of the multiplier
     -
   * - ``u_meas`` multiplier and divider, ``u_scalar`` log
     - -0.95
     - 30
     - single-cycle arithmetic
     -

The lanes sit under their banks in the east stack (see ``placed.png``), so
the cross-lane sums join registers up to about 1 mm apart through a carry
chain in one cycle. That is an RTL pipelining problem, not one of the flow:
the next step adds registers after each lane's accumulator output, splits the
weighted group-delay sum over two cycles and registers the pre-sums. Placed
timing was therefore not yet within the specification's 5% in func or
capture mode at P4.

P5 and P6, pipelined sums and repair
------------------------------------

P5 (commit 135251f) compresses the three lanes' sums through a carry-save
pair into one register a cycle later, registers the lanes' external operands
and the accumulator base a cycle ahead, and makes the measurement unit's
selects flat logic from registers. Back substitution takes 13 cycles a
column instead of 12, so the workload burst takes 7,678 cycles at three
lanes. The worst clk_cmp path fell to -1.25 ns. What remained were wide
adders, shifters and priority chains that ABC had mapped to its 7.0 ns target
and that placement stretched to 8.3 to 10 ns.

P6 maps to 5.5 ns and runs ``repair_timing -setup`` on the placed wires
after global placement, before the chains are stitched. The repair found 39
violating endpoints, inserted 14 buffers and resized 15 cells. P6 meets the
specification's allowance in func and capture mode::

    u_cap.u_queue.in_window[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.47   11.44    0.03 (MET)
    u_cmp.u_meas.dec_power[6]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.06    8.34   -0.28 (VIOLATED)
    tns max -4.563
    worst slack max -0.283
    worst slack min -0.655

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Allowance
     - P1
     - P4
     - P6
   * - clk_cmp
     - -0.43 ns
     - -4.742
     - -3.726
     - -0.283
   * - clk_cap
     - -0.61 ns
     - +0.10
     - +0.16
     - +0.03
   * - hclk
     -
     - +5.76
     - +5.35
     - +4.87

The worst P6 path starts at the burst's modulation register, which is
constant during an analysis, and ends at the slicer's decision power. The
worst hold (-0.655 ns, ideal clocks) is at the SRAMs' data pins and is left
to the hold repair after the clock tree. The P6 figures are at placement,
with ideal clocks and no repair after the tree.
