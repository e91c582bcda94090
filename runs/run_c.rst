Run C: make signoff at ec87014
===============================

Run C is ``make signoff SIGNOFF_ARGS=--record`` at commit ec87014 in a
fresh clone with an empty build folder, the flow pinned to cores 0 to 7
(four threads, eight for detailed routing). It is run B's flow (5d52444)
with the three ECO changes of the record "ECO estimate of changed nets":
the func ECO rounds read the nets that they change at 1.6 times the
placement wire values, the buffers put beside slow nets take at most
eight loads, and leaf clock nets are split with buf_16. It does not have
f7a1249 (a buffer of its own for a far clock register, probe X7b), which
landed after C had started its first ECO round.

Up to the detailed route, C's stage inputs are run B's, and C read the
same figures as B at every stage to the detailed route's extraction
(placement repair -0.412 to -0.169 ns, global route -0.952 ns, routed
-1.859 ns, TNS -30.26 ns).

ECO rounds
----------

Setup WNS and TNS at the slow corner in func mode. "Before" is the
extraction of the round before's routes; "after" is the round's own
estimate after its repair, which in C reads the changed nets at 1.6 times
the placement wire values and is therefore pessimistic.

.. list-table::
   :header-rows: 1

   * - Reading
     - Run B (5d52444)
     - Run C (ec87014)
   * - first round, before and after
     - -1.859 to -0.101 ns
     - -1.859 to -0.869 ns
   * - second round, before (TNS) and after
     - -0.445 (-7.12) to +0.007 ns
     - -0.187 (-1.37) to -0.666 ns
   * - third round, before (TNS) and after
     - -0.304 (-0.98) to +0.034 ns
     - -0.073 (-0.44) to -0.695 ns
   * - third round's extraction, probe (TNS)
     - -0.330 (-1.69) ns
     - -0.105 (-0.82) ns
   * - buffers put beside slow nets' drivers, rounds 1 to 3
     - 639, 54, 13
     - 639, 38, 15

The first round now leaves the block 0.26 ns better on its extraction than
in B, and the second 0.23 ns. The third round made it worse (-0.073 to
-0.105 ns): its estimate read the new slow-net buffers' nets at -0.695
ns, so its setup repair resized one cell and stopped. C's worst path on
the third round's extraction runs from the measurement unit's
``tail_shift[1]`` to ``gd_tau[0]`` through about 8 ns of logic with short
wires, and its launch clock arrives 0.29 ns after its capture clock; 17
of its 18 missing endpoints are ``gd_tau`` and ``u_scalar.root_rest``
bits.

Sign-off
--------

The flow took 2 h 32 min (23:57 to 02:29 on the machine's clock), the
hand-off views about 14 minutes and the sign-off (the signoff
command, then the own checks) from 02:43 to 03:51 on the machine's clock,
beside another flow on the other cores.

``SIGNOFF FAIL parsley_uba (not signed off): 27 passed; failed: rebuilt;
open: slack, clocks; not applicable: frozen, levels, faults, record``

.. list-table::
   :header-rows: 1

   * - Class
     - Run A (839f8f6)
     - Run B (5d52444)
     - Run C (ec87014)
   * - setup, slow corner (WNS, endpoints, TNS)
     - -0.431 ns, 28, -1.817 ns
     - -0.329 ns, 15, -1.678 ns
     - -0.105 ns, 18, -0.816 ns
   * - hold, worst
     - 0.025 ns
     - 0.046 ns
     - 0.046 ns
   * - slew, load and fanout pins over
     - 0
     - 0
     - 0
   * - open nets (routing), LVS
     - 0, 13 of 13
     - 0, 13 of 13
     - 0, 13 of 13
   * - clock pins over the clock-path slew limit (typical corner)
     - 4 (263.04 ps)
     - 1 (165.79 ps)
     - 1 (166.93 ps, ``bus_out[14]``)
   * - clk_cmp insertion and skew, slow corner (own check)
     - 3.684, 1.106 ns
     - 3.810, 1.122 ns
     - 4.160, 1.392 ns
   * - clk_cap insertion and skew, slow corner
     - 2.540, 0.719 ns
     - 2.515, 0.705 ns
     - 2.505, 0.697 ns
   * - lane cells outside their band, behind a macro
     - 44.3%, 7.7%
     - 42.1%, 5.3%
     - 42.1%, 5.3%
   * - logic cells, IR drop
     - 90,927, 0.24%
     - 93,198, 0.17%
     - 93,198, 0.18%

Rebuilt failed because ``views/`` holds run E2's views; they are replaced
only from a run that passes. The record item is not applicable: run C's
pending file had no record row. Own checks: scan shift through all 16
chains, four-state reset, both controllers' pulses on the RTL and on the
routed cut at both corners (with the bad inputs failing), bus latency,
stand-alone constraints and starting utilization pass; the clock tree
check is open (the clk_cmp figures above; its first ECO round's trunk
balancing put in 142 delay buffers after early taps, and the latest clock
pin is ``u_bank0``'s A_CLK).

The clock skew now costs setup directly: on C's worst path the launch
clock arrives 0.29 ns after the capture clock. The clk_cmp tree (insertion
and skew) and the third ECO round, which made the block worse, are the
next causes to take up; ``bus_out[14]``'s clock pin has a change in
f7a1249 that no clean run has yet.
