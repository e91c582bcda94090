Runs W1 and W2: the bridge mend laid out, and the balanced gated tree
=====================================================================

W1 and W2 are clean runs of the RTL with the bridges' host-reset mend
(commit 18c6fc5), each ``make gds`` in a fresh clone with an empty build
folder, at the flow's fixed thread counts (four, eight in detailed
routing). W1 ran commit 7c401d2, whose flow is release 1.1's flow as it
stood (commit 87d75f8's trunk), on cores 8 to 14. W2 ran commit dd2d2f4,
which balances the tree's leaves after its groups, on cores 0 to 7, and
took the ECO trim of commits 594216f and 9ffafcd from its second ECO round
on. Both built the same files up to the detailed placement (``synth.v``
bd83504e7d87ec09, ``floorplan.odb`` 2acf263762ab5c67), as the stamps
predict.

Synthesis gives 109,213 cells in all (2,126,087 um2). The mend adds to each
bridge its ``far_busy`` level, that level's synchronizer and a pending copy
of the request's 43 bits.

The tree stage
--------------

The tree stage's own figures, on the placement's wire estimate at the slow
corner:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run or probe
     - clk_cmp (ns)
     - spread (ns)
     - clk_cap (ns)
   * - W1 (commit 7c401d2)
     - 1.618 to 2.204
     - 0.586
     - 1.230 to 1.364
   * - X12, W1's placement, leaves balanced at 0.12 ns
     - 2.047 to 2.218
     - 0.172
     - 1.230 to 1.364
   * - X13 and W2, as X12 with no delay buffer past the target
     - 2.025 to 2.168
     - 0.143
     - 1.200 to 1.309

W1's earliest registers were ``u_cmp.recip_write`` at 1.618 ns, on a leaf
of tap group 20 whose latest register read 2.110 ns. Such a group holds
both ungated registers and register-file gates, and the gated registers
come a gate and a leaf buffer later; balancing by group, on each group's
latest register, cannot see it. W1's latest register, 2.204 ns in lane 0's
group 78, sat behind a delay buffer that the group balancing had put in
0.073 ns below its target of 2.132 ns, and that carried it 0.072 ns past.
The clock path of that register on the estimate::

    0.407 ^ u_occ_cmp.u_mux.u_mux/X (sg13g2_mux2_2)
    0.618 ^ u_occ_cmp.u_root/X (sg13g2_buf_16)
    0.887 ^ u_cmp.g_lane[0].u_clock_gate_lane.u_icg/GCLK (sg13g2_slgcp_1)
    1.088 ^ clk_cmp_domainbuf0/X (sg13g2_buf_16)
    1.371 ^ clk_cmp_midd0_3_rep0/X (sg13g2_buf_16)
    ...
    2.146 ^ clk_cmp_tap72/X (sg13g2_buf_16)
    2.272 ^ clk_cmp_group72_leafbuf3/X (sg13g2_buf_8)

X12 added the leaf step (418, 56, 12 and 8 delay buffers in four rounds).
Its first version took SRAM leaves out and left ``bank_dout`` at 1.835 ns;
counting the SRAM clock pins as sinks, as the tree does, gave the figures
above. X13 also takes a delay buffer out again when it carries its group
or leaf more than 0.02 ns past the target (79 in the group rounds), and
the leaf step then needed 220 buffers.

Routed
------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - W1
     - W2
   * - global route
     - WNS -0.201 ns, hold -0.090 ns, no overflow
     - WNS -0.225 ns, hold -0.331 ns, no overflow
   * - first ECO, clk_cmp groups' mean arrivals on the extraction
     - 1.936 to 2.487 ns, balanced to 2.384 to 2.554 ns with 428 delay
       buffers (target 2.456 ns)
     - 2.043 to 2.542 ns, balanced to 2.454 to 2.650 ns with 603 delay
       buffers (target 2.525 ns)
   * - first ECO, setup on the extraction before its repair
     - -0.604 ns
     - -0.712 ns
   * - second ECO, setup on the first ECO's extraction
     - -0.380 ns
     - -0.315 ns
   * - third ECO, setup on the hold ECO's extraction
     - +0.052 ns, hold +0.054 ns
     - +0.049 ns, hold +0.065 ns

The routed extraction spread the groups that the estimate had balanced:
in W2 the lanes' far groups (80, 168 and 179 among them) came 0.3 to 0.43
ns later than their latest registers had read at the tree stage, and the
measurement unit's groups near the root about as the estimate said. The
routed balancing then overshot its target by up to 0.125 ns, because it
counts 0.13 ns a delay buffer and a buffer in front of a tap that drives
leaf buffers takes more. The trim in the second ECO round takes such
buffers out again; on W1's first-round database it took 22 of them (group
254 from 2.527 to 2.387 ns against a target of 2.439 ns), and in W2's
second round 29 (target 2.506 ns).

W1's clock tree at its hold ECO (``eco_hold.odb``), measured by
``scripts/check_clock_tree.sh`` on the flow's own extraction of that stage:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - clk_cmp insertion
     - clk_cmp skew
     - clk_cap insertion
     - clk_cap skew
   * - func and capture, slow
     - 3.025 ns (over 2.7)
     - 0.949 ns (over 0.6)
     - 1.401 ns
     - 0.168 ns
   * - func and capture, fast
     - 1.430 ns
     - 0.490 ns
     - 0.649 ns
     - 0.100 ns

The latest register was ``bank_dout[43]`` and the earliest
``u_cmp.recip_write[9]`` (2.076 ns), one of the early ungated registers of
a mixed group that W2's leaf step delays.

W2's tree at its hold ECO, by the same check:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - clk_cmp insertion
     - clk_cmp skew
     - clk_cap insertion
     - clk_cap skew
   * - func and capture, slow
     - 3.362 ns (over 2.7)
     - 1.248 ns (over 0.6)
     - 1.394 ns
     - 0.248 ns
   * - func and capture, fast
     - 1.565 ns
     - 0.616 ns (over 0.6)
     - 0.653 ns
     - 0.109 ns

Both runs' latest register is ``bank_dout[43]``, an SRAM read register.
The arrivals of W2's 11,335 clk_cmp registers at the same stage, read in
the flow's timer on that extraction at the slow corner without the
derate, show where the excess lies:

.. list-table::
   :header-rows: 1

   * - Arrival (ns)
     - Registers
   * - 2.00 to 2.25
     - 2,758
   * - 2.25 to 2.50
     - 8,549
   * - 2.50 to 2.55
     - 13
   * - 2.60 to 2.75
     - 12
   * - 3.15 to 3.20
     - 3

The 15 latest, from 2.618 ns on, are all ``bank_dout`` registers. ``bank_dout[36]``,
``[42]`` and ``[43]`` (3.197 ns) hang on the copy of a leaf buffer that the
first ECO put 453 um from ``clk_cmp_group2_leafbuf4``, whose 7 loads lay
on both sides of a bank (231 fF), and five more leaves were split that way
(187 to 453 um). Without those 15 registers the latest arrival is 2.519
ns (``u_cmp.g_lane[2].u_lane.snap_q[15]``), which with the late derate
comes to about 2.65 ns. The other part of
the skew is the two bands 0.3 ns apart: the routed balancing raised the
groups to about 2.4 ns and left about a quarter of the registers near 2.1
ns. Neither has been mended, so neither run is a release candidate.


Sign-off of W1
--------------

``make handoff`` in W1's clone built the views, and ``scripts/signoff.sh``
ran at commit 9ffafcd on W1's build folder, pinned to cores 8 to 14, from
04:47 on the machine's clock. The command took 5,144 s for its drc, and
the other checks ran beside it. It ended in

``SIGNOFF FAIL parsley_uba (not signed off): 26 passed; failed: clocks,
rebuilt, goals, record; open: mutants; not applicable: frozen, levels,
faults``

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +0.052 ns (func and capture, slow corner), hold +0.022 ns
       (capture, fast corner)
   * - ``clocks``
     - fails: 10 of 12,784 clock pins over the 150 ps clock-path slew
       limit at the typical corner (214.5 ps at ``bank_dout[64]``), and
       scan_clk's port skew in shift 1.827 ns against 1.2 ns
   * - ``power``, ``goals``
     - 75.17 mW in the workload at the typical corner: clock network 27.6
       mW (clk_cmp 23.3, clk_cap 3.1, hclk 0.7), registers and clock gates
       32.3, combinational 12.7, SRAMs 2.6 (``make power-units``). The goal
       of 85 mW is met, and ``goals`` failed only on its pending row
   * - ``rebuilt``, ``record``
     - fail, because ``views/`` and ``runs/signoff.csv`` hold release
       1.0's build (power 75.171 against 118.25 mW recorded)
   * - ``mutants``
     - open on its pending row: 13 of 20 in control logic (70% needed)
   * - ``drc``, ``lvs``, ``ir``, ``gatesim``, ``equiv``, ``rtl``,
       ``crossings``
     - 0 markers, 13 of 13, 0.207%, 24 of 24, 6 of 6, 7 of 7, 14 of 14

The own checks of ``scripts/signoff.sh`` then passed but one, and the
script ended in ``signoff: NOT SIGNED OFF (1 own checks failed outside
pending)``: scan shift, four-state, controller pulses, the routed
controller and its bad cases, bus latency, standalone SDCs and utilization
passed, and the clock tree check failed (clk_cmp 3.025 ns and 0.949 ns at
the slow corner, 1.430 ns and 0.490 ns at the fast).

``routed_w1.png`` is W1's final layout, drawn by
``scripts/layout_picture.py``, with the gates as red squares.
