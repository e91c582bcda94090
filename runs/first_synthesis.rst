First full synthesis (P1)
=========================

Run P1 synthesized the first complete RTL (commit 777e9d6) at LANES = 3
with the ABC area script, then placed it. The per-unit figures come from the
quick mapping that ``flow/1_synth.tcl`` writes to
``build/flow/reports/synth_units.txt``, with the hierarchy kept. The flat
figure is the netlist that the flow places.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Kit cells
     - Flops
   * - ``mac_lane``, each of three
     - 13,999
     - 1,334
   * - ``meas_unit``
     - 10,064
     - 1,106
   * - ``cmp_sequencer``
     - 4,570
     - 651
   * - ``scalar_unit``
     - 2,667
     - 307
   * - ``sample_window``
     - 2,084
     - 578
   * - ``report_writer``
     - 668
     - 127
   * - ``cmp_core`` own logic
     - 17,892
     - 3,690
   * - ``cap_desc_queue``
     - 1,974
     - 340
   * - ``cap_correlator``
     - 1,168
     - 225
   * - ``cap_writer``, each of two
     - 676
     - 146
   * - ``ahb_slave`` and the two bridges
     - 774
     - 275
   * - ``bus_pipe``
     - 194
     - 194
   * - Whole block, quick mapping
     - 86,339
     -
   * - Whole block, flat netlist without buffers and ties
     - 100,481
     - 12,082

The plan estimated 32,000 cells with about 5,000 flops. Each lane adds about
14,000 cells, so LANES = 4 would give about 114,000 and LANES = 5 about
128,000 logic cells. LANES = 3 is the count nearest to 32,000 and stays the
design's setting. The miss against the estimate comes from the lanes' complex
multipliers and rounding paths, the measurement unit and about 3,700 flops
of register files in the compute core.

The flat netlist of P1 is over the size check's ceiling of 96,000 logic
cells (1.5 times the 64,000-cell setting). The next commits cut the compute
domain by 13,000 cells without changing a result or a cycle count (P2 in
``placed_timing.rst``), which brought the block to 89,244.

P1's core at 52% starting utilization was 2,675.52 x 1,663.20 um, the die
2,695.68 x 1,685.88 um, against the plan's 1,980 x 1,240 um core.
