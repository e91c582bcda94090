Useful skew and slow path nets in the ECO (D, X8a to X8c)
=========================================================

Run D is ``make gds`` and ``make handoff`` at commit f7a1249 in a fresh
clone with an empty build folder, pinned to cores 8 to 14 (no sign-off).
Its stage databases up to the detailed route's, and the shift-mode hold
round's, are byte for byte run C's (ec87014), whose flow inputs before the
ECO are the same: the flow repeats exactly at a fixed thread count.

Run D's ECO rounds
------------------

Setup WNS and TNS at the slow corner in func mode, read by the flow's own
timer on each round's extraction ("before" is the round before's routes).

.. list-table::
   :header-rows: 1

   * - Reading
     - Run C (ec87014)
     - Run D (f7a1249)
   * - first round's extraction (TNS)
     - -0.187 (-1.37) ns
     - -0.466 (-2.32) ns
   * - second round and hold round's extraction (TNS)
     - -0.073 (-0.44) ns
     - -0.069 (-0.49) ns
   * - third round's extraction (TNS)
     - -0.105 (-0.82) ns
     - -0.098 (-0.45) ns

D's third round made the block worse again, as C's did. A session on D's
hold round (the third round's start) listed the 15 endpoints under zero,
-0.069 to -0.007 ns: ``gd_tau`` bits, ``u_scalar.root_rest``,
``u_meas.num[33]`` and ``mul_low[23]``, lane 2's ``sum_b[15]`` and lane 0's
``base_q[38]``. The paths from those registers had 0.36 to 6.9 ns to give
(``num[0]``, on ``num[33]``'s leaf, had 0.044 ns). The round's useful skew
(``skew_late_leaves`` in ``flow/lib/eco.tcl``) delayed none of them: it
rounded the miss plus its 0.05 ns margin down to whole steps of 0.13 ns,
which is zero for any miss under 0.08 ns. The round's setup repair then
swapped pins on five cells and resized one; each change put the cell's
nets on the placement estimate at 1.6 times the wire values, its own
estimate fell from -0.069 to -0.683 ns, and it stopped.

``num[33]`` (-0.069 ns) runs through 20 ``nand3_1`` stages of a carry
chain (the kit has no larger nand3) with its launch clock 0.28 ns after its
capture clock. ``sum_b[15]`` (-0.058 ns) came through an ``o21ai_1`` that
drove 0.064 pF at a 0.99 ns transition and an ``a221oi_1`` that drove
0.057 pF of wire to one buffer at 1.16 ns, 1.9 ns of its 8.3 ns; both are
under the 1.25 ns above which every net is buffered, and its leaf already
stood 0.45 ns after the tree's mean arrival, the bound of the useful skew.

Changes
-------

- ``skew_late_leaves`` takes the fewest steps that cover the miss and the
  margin, as far as the paths from the registers and the bound allow.
- Where a whole leaf cannot be delayed (a register on it with no slack to
  give, or a load that is no plain register), its missing registers that
  can take one step get delay buffers of their own.
- From the second round on, each driver on a failing setup path that the
  timer reads slower than 0.8 ns gets a buf_8 beside it, as the nets over
  1.25 ns do (``buffer_slow_path_nets``).
- ``split_clock_leaves`` puts a split at the centroid of its sinks' clock
  pins, not of their cells' origins (run C's u_bank0 split, 403 um from its
  clock pin).

A session on D's hold-round database with the first two changes delayed
nine leaves (one of them ``num[33]`` alone) and left only ``sum_b[15]``
under zero on its estimate; the third change then buffered two nets, and
the estimate read no endpoint under zero.

Probes
------

Each probe is a copy of D's build folder, run with ``make gds`` from the
shift-mode hold round on (every later stage's inputs changed), pinned to
seven cores. Since D's databases before the ECO are those of a run from an
empty build folder, each probe's result is that of ``make gds`` from an
empty build folder at its code. X8b started from X8a's hold round.

- X8a: all four changes, slow path nets buffered in every round.
- X8c: all four changes, slow path nets buffered from the second round on
  (the code of the commit that carries this record).
- X8b: X8a with no setup repair in the third round.

.. list-table::
   :header-rows: 1

   * - Reading (flow's timer, slow corner, func)
     - D
     - X8a
     - X8c
     - X8b
   * - first round's extraction (TNS)
     - -0.466 (-2.32)
     - -0.148 (-0.95)
     - -0.353 (-1.62)
     - as X8a
   * - second round: leaves delayed, buffers
     - 7, 9
     - 14, 17
     - 14, 20
     - as X8a
   * - second round and hold round's extraction
     - -0.069
     - +0.018
     - +0.015
     - as X8a
   * - third round's extraction, setup / hold
     - -0.098 / 0.042
     - +0.032 / 0.011
     - +0.029 / 0.028
     - +0.018 / 0.011

With the miss covered, the third round starts with no endpoint under zero
and changes little (X8c: one clock split, five slow-net buffers, two
repair buffers, one resize, 19 nets rerouted). Leaving its setup repair
out (X8b) read 0.014 ns less than X8a, so the repair stays.

Sign-off on the probes
----------------------

Each probe's build got ``make handoff`` and ``make views`` (so that
``rebuilt`` compares the views just built with copies of themselves, and
says nothing), its ``signoff/pending`` lost the slack and clocks rows, and
``scripts/signoff.sh`` ran on it. X8a's signoff command was stopped by the
machine's memory limit (the kernel killed it while three other sessions
ran) after ``slack``; its own checks ran.

X8c's signoff command (07:20 to 08:26 on the machine's clock, beside X8a's):

``SIGNOFF FAIL parsley_uba (not signed off): 30 passed; failed: record;
not applicable: frozen, levels, faults``

``record`` failed on one of its 18 figures: endpoints under timing
exceptions, 14,344 against run C's 14,384. The setup slack figure (+0.029
against C's -0.105 ns) lay within its bar of 2% of the period. Every own
check passed except the clock tree check (open, 4 of 4 sessions failed).
The tightest margins at sign-off: clock-path slew 147.96 ps against 150 ps
at ``u_cmp.total_carry_q[13]`` (typical corner), clk_cap port skew 0.477
ns against 0.5 ns at ``bus_out[15]``, and 19 setup endpoints under 0.1 ns
(``u_scalar.root_rest`` first).

.. list-table::
   :header-rows: 1

   * - Class
     - Run C (ec87014, clean)
     - X8a
     - X8c
   * - setup, slow corner, func and capture
     - -0.105 ns, 18 endpoints
     - +0.032 ns
     - +0.029 ns
   * - hold, worst over modes and corners
     - 0.046 ns
     - 0.047 ns (capture, fast)
     - 0.047 ns (capture, fast)
   * - clock pins over the clock-path slew limit
     - 1 (``bus_out[14]``, 166.93 ps)
     - not run
     - 0 (worst 147.96 ps)
   * - clk_cmp insertion / skew, slow corner, func and capture
     - 4.160 / 1.392 ns (at u_bank0's clock pin)
     - 3.387 / 0.617 ns (u_bank0 3.336 ns)
     - 3.629 / 0.870 ns (at ``bank_din[84]``; u_bank0 3.514 ns)
   * - clk_cap skew, slow corner
     - 0.697 ns
     - 0.700 ns
     - 0.709 ns

The leaf split at the clock pins took u_bank0's clock pin from 4.160 ns
(run C) to 3.336 and 3.514 ns; the latest registers are now those that
the useful skew delays or that hang on a split next to a bank
(``bank_din[84]`` in X8c), and clk_cmp's insertion stays over its 2.7 ns
target in both probes. The two probes differ by 0.25 ns in clk_cmp's
insertion and skew from the same changes, as the routes of the ECO rounds
do.

X8c's latest clk_cmp register, ``bank_din[84]`` (3.629 ns at the slow
corner on the sign-off's extraction), shows where the time goes: branch 7
reaches 1.33 ns, a trunk delay buffer of the first round's balancing
takes 0.56 ns with the long wire in front of it, group 57's level-4 buffer
drives 0.312 pF and its level-5 buffer takes 0.39 ns, and two leaf splits
(first and second round) add 0.38 ns. A register of group 17 on a short
branch reaches 2.83 ns through five delay buffers of the balancing. These
are the causes to take up for the 2.7 ns target; none is changed yet.

The layout picture ``routed_x8c.png`` is X8c's final layout.

Probe X8r repeated X8c at commit 25dd5d7 from another copy of D's build
folder on cores 7 to 13 (08:33 to 10:23 on the machine's clock, beside the
CI run): the databases of every ECO round (``eco.odb`` to
``eco_hold3.odb``), ``final.odb``, ``final.def`` and ``final.v`` are byte
for byte X8c's, the extractions differ only in their date line and the GDS
in its header's date. The ECO rounds, detailed routing included, repeat
exactly at their thread counts, as the stages before them do.

The probes are not a clean run: the design is signed off only by
``make signoff`` from an empty build folder at a commit whose ``views/``
hold that commit's views.
