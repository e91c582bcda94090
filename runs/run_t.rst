Run T: release 1.0 with the bridge mend, on release 1.0's flow
==============================================================

Run T is the candidate for release 1.0.1: release 1.0's RTL and constraints
with the mended register bridges (``far_busy`` and the held fields that load
only as a request rises) and the bench's host-reset window cases, on release
1.0's flow with cell mirroring in a session of its own (commit 723e922). It
was built from an empty build folder at commit 0d69710, pinned to cores 0 to
7, in 3 h from synthesis to GDS. ``make signoff SIGNOFF_ARGS=--record`` ran
at commit 4c14404, whose ``views/`` hold run T's hand-off, and took 10:18 to
about 14:15 on the machine's clock with other runs beside it.

Sign-off
--------

``SIGNOFF FAIL parsley_uba (not signed off): 29 passed; failed: slack; not
applicable: frozen, levels, faults, record``

``slack`` failed on one endpoint in func and capture at the slow corner:

``setup/func/slow_1p08V_125C: -0.18933 ns, u_cmp.u_scalar.radicand[31]$_DFFE_PP_/Q to
u_cmp.u_scalar.root_rest[0]$_SDFFCE_PN0P_/D; 1 of 25810 endpoints miss``

This is the square root's remainder loop, the path that run F missed by
0.138 ns and that release 1.0's flow holds on one tap. Run K of the same
flow met it (+0.0176 ns), so the loop has no margin on this flow. Every
other check passed: ``rebuilt`` 13 of 13 against the committed views, hold
+0.062 ns, ``clocks`` 27 of 27, DRC and LVS, IR drop, 118.39 mW, mutants at
the bars, and every own check (scan shift, four-state, controller pulses
with the bad inputs, clock tree, bus latency, standalone SDCs,
utilization).

The miss was not repaired. An ECO on run T's routed database that delays
``root_rest[0]``'s clock or resizes the loop's gates, followed by a whole
sign-off, is the next step. ``runs/signoff.csv`` was not renewed, because
run T is not signed off.

The layout picture is ``runs/routed_t.png``, drawn by
``scripts/layout_picture.py`` from run T's final database.

Run T's loop ECO
----------------

The probe ``scripts/probe_loop_eco.tcl`` (outside the build and CI) loaded
what the signoff command's timing of run T loaded at the slow corner: the
final database, the command's Liberty files and its extraction, and each
mode's constraints. Run T's miss reads -0.18933 ns there, as in sign-off.
The failing paths end in the carry chain of the remainder's compare:
``_122429_`` (nor2_2) takes 0.45 ns to drive six loads, 65 fF in all, three
of them buf_8 inputs about 90 um away, and the buf_2 behind it
(``place32939``) 0.29 ns at the slow input slew. The rest of the path is
mostly nand3_1 gates, which the kit has in one size only. Delaying
``root_rest[0]``'s clock alone cannot mend it: the path from
``root_rest[0]`` to itself reads -0.043 ns, and the paths that it starts
+0.06 ns and more.

The probe then tried, in this order:

- the greedy next-size-up search alone (each round takes the gate on the
  worst path whose next size gives the most slack): three resizes, worst
  slack -0.159 ns, then no resize gave more;
- a copy of ``_122429_`` (nor2_1, same inputs) that drives ``place32939``
  alone: worst slack +0.0227 ns (+0.0221 with a nor2_2 copy), the new net
  read with no wire;
- the copy and the greedy search after it: six resizes
  (``_122325_`` nand2_1 to nand2_2, ``place33314`` and ``place32954`` buf_1
  to buf_2, ``rebuffer42553`` buf_2 to buf_4, ``_140061_`` nand2b_1 to
  nand2b_2, ``_122313_`` a21oi_1 to a21oi_2), worst setup slack +0.1002 ns
  in func and in capture at the slow corner. Hold read the same as before
  in every mode at both corners (+0.0618 ns at the fast corner, +0.1001 ns
  in shift), and the electrical reports showed no new miss.

``flow/13_eco_loop.tcl`` makes the last set of changes on the database that
the third ECO round's shift-mode hold repair writes (``eco_hold3``), as the
stage ``eco_loop`` between it and the final stage. It checks each cell that
it names, and the copy's net, and stops on any other database. It held
122,274 cells in place in legalization (largest move 3.8 um), rerouted 19
nets, and the detailed router and the antenna check reported no violation.

Run Tb: run T with its loop ECO
-------------------------------

Run Tb is run T's build folder taken on from ``eco_hold3`` by the stage
``eco_loop`` (commit 28a12e9), then ``make gds`` and ``make views``
(commit 83988a4, which holds its views). A partial run of the signoff
command (``--only parasitics,slack,clocks,electrical``, in a folder of its
own) passed all four checks first, at setup +0.075222 ns and hold
+0.061839 ns. ``make signoff SIGNOFF_ARGS=--record`` at commit 83988a4,
pinned to cores 0 to 7, took from 16:16 to 17:46 on the machine's
clock (the signoff command 74 min, its drc 73 min of that with the other
checks beside it, then the own checks 17 min) and ended in

``SIGNOFF PASS parsley_uba: 30 passed; not applicable: frozen, levels,
faults, record``

with every own check passed (scan shift, four-state, controller pulses on
the RTL and on the routed netlist with the bad inputs, clock tree, bus
latency, standalone SDCs, utilization). Its figures:

- setup +0.075222 ns, ``u_cmp.u_scalar.radicand[31]`` to ``root_rest[4]``,
  func and capture at the slow corner; ``root_rest[0]`` is no longer among
  the five worst paths;
- hold +0.061839 ns, ``s_axis_tvalid`` to ``u_cap.sample_valid``, func and
  capture at the fast corner (run T the same figure);
- ``rebuilt`` 13 of 13 against the views of commit 83988a4, ``clocks`` 27
  of 27 (scan_clk's port skew 0.607 ns against 1.2 in shift, the worst
  clock pin 62.955 ps against 150 ps);
- clock tree check: clk_cmp 2.587 ns insertion and 0.527 ns skew at the
  slow corner, 1.138 and 0.244 ns at the fast one; clk_cap 1.384 and 0.158
  ns, 0.614 and 0.073 ns;
- 118.39 mW at the typical corner (clock network 44.4, registers and clock
  gates 59.1, combinational 12.3, SRAMs 2.6, ``make power-units``), IR drop
  0.219% on VDD and 0.118% on VSS;
- 93,335 logic cells, 12,690 registers, 57.5% placed, 0 DRC markers
  (density not checked), LVS 13 of 13 with the SRAMs as black boxes;
- gatesim 24 of 24, mutants 28 of 30 and 15 of 20 by the design's bench
  alone, coverage 98.6% of lines and 97.1% of branches;
- recorded in ``runs/signoff.csv``: synth_cells 108,568, excepted_endpoints
  14,370, timed_endpoints 87,800, wire length 6.646 m.

``make read-views`` and ``make exception-endpoints`` on run Tb's hand-off
printed the same lines as on run T's: the port slacks and exception
endpoint counts in the integration notes are both runs'. The layout
picture is ``runs/routed_tb.png``, drawn by ``scripts/layout_picture.py``
from run Tb's final database.

Run Rb: release 1.0.1's release run
-----------------------------------

At the release commit 9f04902, in a fresh clone whose build folder is run
Tb's, ``signoff run signoff/parsley_uba.toml --release -D flow=build/flow``
pinned to cores 0 to 7 took from 17:47 to 18:18 on the machine's clock and
ended in ``SIGNOFF PASS parsley_uba: 31 passed; not applicable: frozen,
levels, faults``, with ``record`` 18 of 18 against ``runs/signoff.csv`` and
the figures of run Tb. Its drc did not run the kit's extra rules ("this is
a release of over 10,000 cells") and did not check density.
