Own simulations
===============

Besides the bench, the project runs two simulations of its own. The four-state simulation runs the RTL in Icarus Verilog and shows
that no control output is unknown after reset. The scan shift simulation
runs the stitched netlist in Verilator and pushes a pattern through every
scan chain. Each script prints its progress, ends with a PASS or FAIL line
and exits with a non-zero status on a miss. A missing tool, kit file, input
or result line is a failure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Runs
   * - ``make fourstate``
     - ``scripts/fourstate_sim.sh`` on the RTL of ``design.json``
   * - ``make scan-shift``
     - ``scripts/scan_shift_sim.sh`` on ``build/flow/detail.odb`` and its
       chain report
   * - ``scripts/fourstate_sim.sh --expect-fail``
     - The four-state simulation on its bad input, which must fail
   * - ``scripts/scan_shift_sim.sh --expect-fail``
     - The scan shift simulation on its bad input, which must fail

Four-state reset simulation
---------------------------

The testbench ``tests/fourstate/fourstate_tb.sv`` instantiates
``parsley_uba`` with the kit's SRAM models (compiled with ``FUNCTIONAL``) and
the kit's models of ``sg13g2_slgcp_1`` and ``sg13g2_mux2_2``. Every input is
unknown for the first 10 ns. The four clocks then start at their periods,
``test_mode``, ``scan_en`` and ``test_occ_en`` go low and all three resets
are asserted for 400 ns, the specification's minimum. The handshake inputs
stay idle (``s_axis_tvalid``, ``desc_valid`` and ``hsel`` low, ``hready``
high), and every data input is left unknown.

From the release of the resets on, each control output is sampled on every
change and on every edge of clk_cmp, clk_cap and hclk. A sample that is not 0
or 1 is a miss. The idle window lasts 3 us (``--watch NS`` changes it) and is
followed by host traffic: word writes of ``CAP_CTRL`` and the interrupt enable,
two reads, and one ``desc_time_sync`` pulse, after which ``desc_ready`` must
rise. The address and control inputs return to unknown outside each address
phase, and ``hwdata`` outside each write data phase. A transfer that waits more
than 64 hclk cycles for ``hreadyout`` is also a miss, and so is a
``desc_ready`` that is still low a quarter of the idle window (750 ns)
after the time sync.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Output
     - Unknown samples
     - Final value
     - Changes while watched
   * - ``s_axis_tready``
     - 0
     - 1
     - 1
   * - ``desc_ready``
     - 0
     - 1
     - 1 (rises after the time sync)
   * - ``hreadyout``
     - 0
     - 1
     - 8 (four transfers)
   * - ``hresp``
     - 0
     - 0
     - 2
   * - ``irq``
     - 0
     - 0
     - 0
   * - ``scan_out``
     - 0
     - 0
     - 0 (tied low in the RTL)

Note that the two changes of ``hresp`` are a pulse of zero width right after
the hclk edge at 3,640 ns, while the registers behind it settle in successive
delta cycles of the zero-delay RTL. No register samples it. The cell models are compiled without their specify blocks, because
Icarus does not take the kit's edge-sensitive ``ifnone`` paths, and every
delay is zero.

The bad input ``tests/cases/fourstate_reset_sync_no_reset.sv`` replaces
``reset_sync`` by a synchronizer without its asynchronous reset. With it,
``desc_ready``, ``hreadyout``, ``hresp`` and ``irq`` are unknown from the
reset release on, every host transfer hangs, and the run fails.
``--swap RTL=FILE`` compiles any other file in place of a design file in the
same way.

Scan shift simulation
---------------------

The script copies the stitched database and its chain report into
``build/ownsims/scan`` first, because the flow rewrites them. OpenROAD writes
the netlist from the copy (``tests/scan/write_netlist.tcl``). yosys builds the
cell models from the kit's typical Liberty, and the SRAM macros become empty
boxes from their Liberty. The Liberty describes ``sg13g2_slgcp_1`` by a
statetable that yosys does not model, so ``tests/scan/sg13g2_slgcp_1.v``
gives its function (a latch open while the clock is low and an AND gate).
Verilator then builds ``tests/scan/scan_shift_tb.sv`` with the netlist on 4
threads.

The testbench holds ``test_mode`` and ``scan_en`` high, the resets high and
the functional clocks low, so every scan flop is clocked by ``scan_clk``
through the three tree roots. It shifts for the longest chain's length plus
128 cycles at 40 ns. Each cycle it strobes ``scan_out`` and then drives a new
bit on each ``scan_in`` while ``scan_clk`` is low, from one xorshift sequence
per chain. A chain passes when its response equals its pattern delayed by
exactly the length in the chain report, over every cycle after that delay.
The length found is the smallest delay that matches over at least 64 cycles,
and an inverted match is reported as such. The script also checks that each
chain header in the report agrees with the flops listed under it and that
the netlist's count of ``sg13g2_sdfrbpq_1`` equals the total of the chains.

The run below used the database of the detail placement that was current
when it started, with 116,742 instances and 11,901 scan flops. Verilator took
83 s to build and the simulation of 937 cycles took 0.01 s.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 36

   * - Chain
     - Clock
     - Expected length
     - Length found
     - Result
   * - 0
     - clk_cap
     - 621
     - 621
     - PASS
   * - 1
     - clk_cap
     - 622
     - 622
     - PASS
   * - 2
     - hclk
     - 151
     - 151
     - PASS
   * - 3 - 6, 8 - 10, 12 - 14
     - clk_cmp
     - 808
     - 808
     - PASS
   * - 7, 11, 15
     - clk_cmp
     - 809
     - 809
     - PASS

Verilator simulates two states, so this run shows the shift paths and the
tree selection in shift mode and says nothing about unknown values. The
SRAMs are empty boxes and no timing is simulated. Capture mode is not
simulated here.

The bad input ``tests/cases/scan_broken_chain.tcl`` is applied to the
database before the netlist is written. It walks back from ``scan_out[7]``
to the chain's last flop and feeds that flop's ``SCD`` from ``scan_in[7]``.
Chain 7 then shows a length of 1 against 809 and fails, while the other 15
chains pass.
