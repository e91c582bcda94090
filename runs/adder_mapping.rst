Mapping the accumulations apart (S3)
====================================

From P15 on, the worst setup paths of every sign-off end at the top bits
of the compute core's 40-bit accumulations (``gd_n_i[39]``,
``gd_d_q[39]``, lane 0's ``base_q[39]``, lane 1's ``sum_a[14]``). Probe S1
in the record of P15 found that ABC, which misses its 5.5 ns target on the
whole design, recovers area on every path up to its slowest one. S3 found
a second cause: the generic ABC pass in synthesis's fine step has already
turned the Han-Carlson prefix networks back into chains (71 AIG levels in
the probed cone) before the cell mapping sees them, so a tighter target on
those cones alone gains nothing. After balancing (``&if -g``) the cone has
34 levels.

Commit 5d52444 maps the logic in front of the registers that
``adder_registers`` in ``flow/config.tcl`` names (``gd_n_*``, ``gd_d_*``,
``acc0_*``, ``acc1_*`` and the lanes' ``base_*``, ``sum_*`` and ``diff_*``)
first, with a balancing script at 3.5 ns, and the rest as before. Each
name must match a register, so synthesis stops if the RTL renames one.

Measurements
------------

Arrival in ns at the slow corner in func mode, with the platform's
Liberty, the flow's func constraints, ideal clocks and no wires. "Flow"
rows are whole synthesis runs on cores 0 to 3; the other rows ran only
the final mapping from a saved copy of the design.

.. list-table::
   :header-rows: 1

   * - Variant
     - gd_n_i[39]
     - gd_d_q[39]
     - lane 0 base_q[39]
     - lane 1 sum_a[14]
     - acc1_i worst
     - Cells
     - Area (um2)
   * - flow before (main at 839f8f6)
     - 5.698
     - 5.462
     - 5.688
     - 4.319
     - 6.029
     - 106,125
     - 2,096,596
   * - flow, commit 5d52444
     - 3.538
     - 3.609
     - 3.671
     - 3.653
     - 3.807
     - 108,399
     - 2,112,044
   * - additions first, the flow's script at 3.5 ns
     - 5.741
     - 5.500
     - 5.869
     - 4.220
     - not read
     - 106,698
     - 2,097,174
   * - compute core without the measurement unit first, 5.5 ns
     - 5.904
     - 5.588
     - 5.954
     - 4.220
     - not read
     - 106,448
     - 2,098,810
   * - compute core first, balanced, 3.5 ns
     - 3.510
     - 3.677
     - 3.828
     - 3.848
     - not read
     - 118,375
     - 2,184,590

Balancing the whole compute core gave the same endpoints for 3.4% more
area than the commit. Dropping the generic ABC pass helped every addition
but kept six measurement-unit flops that the pass proves constant, so the
flop list no longer matched. With the commit, the flop list (12,642
names) is the same as before, and clk_cmp endpoints within 2.8 ns of
slack went from 515 to 374. The worst clk_cmp logic paths are now the
measurement unit's multipliers at 6.44 to 6.46 ns, and the worst clk_cmp
path stays the SRAM read from ``u_buf0`` at 6.884 ns, which mapping does
not touch.

The netlist-against-RTL check (``signoff run --only rtl`` on a floorplan
of the new netlist) passed 7 of 7 in 504 s. 428 of its 40,011 compare
points rest on random simulation, the same points as with the earlier
netlist.

What was not checked
--------------------

The figures have no wires. P15's additions grew by about 2.7 ns from
synthesis to placement, and how much of the 2 ns gained here survives
placement is measured by run B. A second mapping of a saved design moved
unchanged endpoints by up to 0.15 ns, so smaller differences between rows
mean nothing. The register list is kept by hand: a new accumulation
elsewhere in the RTL would not be covered.
