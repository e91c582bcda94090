Power by group and by unit (runs F and G)
=========================================

The signoff command's power check times the final database at the typical
corner with the activity of the workload run of the top-level bench
(``test=workload``, counted from 47.5 to 778.4 us of the run, clocks at the
signed-off periods). It writes the power of every instance into
``power/instances.tsv`` of its folder. ``scripts/power_units.py``
(``make power-units``) sums that table by group and by unit. Its groups
agree with the check's own within 0.05 mW.

Run G, the release run (``make signoff`` at commit 4661af5, record "Run
G"), read 118.2 mW, run F (the flow of commit a767f04, record "Trunks round
the SRAM rows") 118.5 mW, against 176.9 mW in run E, whose clock trees had
six levels of buffers below each tap. ``make power-units`` on run G's
sign-off folder gave:

.. list-table::
   :header-rows: 1
   :widths: 36 16 12 16 16

   * - Group
     - Run G
     - Share
     - Run F
     - Run E
   * - Clock network (trunks, leaves, tree buffers, controllers)
     - 44.0 mW
     - 37%
     - 44.2 mW
     - 102.3 mW
   * - Registers and clock gates
     - 58.9 mW
     - 50%
     - 59.0 mW
     - 59.1 mW
   * - Combinational logic
     - 12.7 mW
     - 11%
     - 12.7 mW
     - 12.9 mW
   * - SRAMs
     - 2.6 mW
     - 2%
     - 2.6 mW
     - 2.6 mW

In run G the clock network splits into clk_cmp 40.3 mW, clk_cap 3.0 mW
and hclk 0.65 mW (run F 40.6, 3.0 and 0.65 mW). The registers' 59 mW is mostly internal
power at their clock pins, because only the two clock controllers gate a clock: every clk_cmp
register is clocked in every cycle, whether its unit computes or not.

By unit, with the clock network left out (registers and SRAMs; the
synthesized logic and the repair buffers keep no unit name in the flat
netlist, so their 12.7 and 4.1 mW stay unattributed):

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Unit
     - Run G (run F the same to 0.1 mW)
   * - Compute core's own registers (``u_cmp``)
     - 13.7 mW
   * - Three MAC lanes (``u_cmp.g_lane[0..2]``)
     - 6.7, 6.6 and 6.5 mW
   * - Three lane operand stages (``u_cmp.g_operand[0..2]``)
     - 2.5 mW each
   * - Measurement unit (``u_cmp.u_meas``)
     - 4.4 mW
   * - Sample window (``u_cmp.u_window``)
     - 2.4 mW
   * - Capture side (``u_cap``)
     - 2.9 mW
   * - Sequencer (``u_cmp.u_sequencer``)
     - 1.6 mW
   * - Scalar unit (``u_cmp.u_scalar``)
     - 1.2 mW
   * - Three banks and two burst buffers (SRAMs with their own flops)
     - 0.6 and 0.4 mW each
   * - Bus stages, bridges, AHB slave, report and preamble SRAMs
     - 1.1 mW in all

This is an analysis only, and nothing in the RTL was changed for it. A
clock gate on the compute side, enabled while the sequencer works, is the
obvious saving, since the clk_cmp network and registers draw about 100 mW.
How long the compute side idles in a burst period was not measured here,
and no gated design was synthesized or timed. The activity comes from a
zero-delay simulation, so glitch power is left out.
