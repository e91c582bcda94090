Placed timing (P1 to P4)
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
timing is therefore not yet within the specification's 5% in func or
capture mode.
