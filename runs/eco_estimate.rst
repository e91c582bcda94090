ECO estimate of changed nets (X5, X6)
=====================================

Every routed ECO round reads the nets that it does not change from the
extraction of the round before, and the nets that it changes from their
placement. In run A each round's own estimate after repair read 0.43 to
0.96 ns better than the extraction of its routes, and run B's third round
read +0.034 ns after repair where the extraction of its routes read -0.330
ns (sign-off later read -0.329 ns on B's final layout).

Measurement on run B
--------------------

Probe X5 opened B's second and third rounds' databases at the slow corner,
read every net that the round changed (the nets of each new, resized or
moved cell against the round before's database) once from the placement,
with the platform's wire values, and once from the round's extraction.

.. list-table::
   :header-rows: 1

   * - Round
     - Changed nets
     - Over 30 fF
     - Extracted / estimated wire capacitance, sum
     - Median
     - 3rd quartile
     - 9 in 10 under
     - Worst
   * - eco2
     - 332
     - 109
     - 1.50
     - 1.27
     - 1.66
     - 3.39
     - 6.50
   * - eco3
     - 66
     - 22
     - 1.57
     - 1.58
     - 2.78
     - 3.37
     - 3.49

The nets with the largest ratios have short boxes and long routes: eco3's
``eco3_slownet049187`` spans 363 um (half-perimeter) and was read at
0.065 pF, its route at 0.220 pF. Their pins lie on both sides of a macro.

B's worst path (sequencer ``step[2]`` to ``recip_now[11]``), net by net:

.. list-table::
   :header-rows: 1

   * - Driver
     - Load read from placement (pF)
     - Load extracted (pF)
     - Transition, placement / extracted (ns)
   * - fanout49217 (buf_1)
     - 0.139
     - 0.211
     - 0.882 / 1.331
   * - _141385_ (a21o_2)
     - 0.104
     - 0.168
     - 0.347 / 0.545
   * - place34227 (buf_1)
     - 0.075
     - 0.136
     - 0.481 / 0.859

The path's chain: eco2's repair_design split a net with buf_1 fanout48721
and fanout48722, read on the placement; eco3 found them at 1.73 ns on the
extraction and put a buf_8 beside the driver with all the loads, more than
the Liberty's fanout limit of 8; eco3's repair_design then split that
buffer's net with buf_1 fanout49217.

Changes and probes
------------------

X6a and X6b ran B's third round again from B's ``eco_hold`` database, in
the same order of commands as the flow, then extracted its routes and read
them at the slow corner (``/var/cache`` logs, not kept).

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Round's estimate after repair
     - Extraction of its routes
     - TNS
     - Endpoints missing
   * - B (flow at 5d52444)
     - none
     - +0.034
     - -0.330
     - -1.69
     - 15
   * - X6a
     - slow-net buffers cut into runs of at most 8 loads; leaf clock
       splits with buf_16
     - +0.034
     - -0.156
     - -0.589
     -
   * - X6b
     - X6a, and the setup repair reads changed nets at 1.6 times the
       placement wire values
     - -0.616
     - -0.028
     - -0.047
     - 4

X6b's worst path ends at lane 2's ``sum_b[15]`` through an o21ai_1
(one size in the kit) that drives 0.067 pF at a 1.03 ns transition. Its
round's estimate is now pessimistic (-0.616 ns against -0.028 ns), so the
scale is the changed nets' summed ratio, rounded up, and not the upper
quartile.

X6b's database then went through the shift-mode hold round, fill and GDS
by the flow's scripts (ec87014), and ``signoff run --only
slack,clocks,electrical`` read it: setup -0.0284 ns in func and capture at
the slow corner (2 of 25,715 endpoints, -0.047 ns in all, lane 2's
``sum_b[15]`` as above), hold met, worst 0.046 ns; no pin over a slew,
load or fanout limit; one clock pin over the clock-path slew limit at the
typical corner, ``bus_out[14]`` at 165.79 ps as in run B, since X6b kept
B's clock tree.

Probes X5a and X5b (scales 1.6 and 2.2 without the cut) were stopped
before they saved their databases: the ECO script was edited in the
checkout that they ran from, and the session read the changed file. Their
rounds' estimates after repair were -0.616 and -2.301 ns; no extraction was
made.

Commit ec87014 takes all three changes into the flow: ``eco_wire_scale``
(1.6) in the func ECO rounds' estimate, not in the shift-mode hold repair,
where a longer wire would read hold slack high; ``eco_buffer_fanout`` (8)
in the buffers put beside slow nets' drivers; and ``clock_split_buffer``
(buf_16) for leaf clock splits, since run A's four clock pins over the
150 ps clock-path slew limit at the typical corner hung on a buf_8 split
that drove 0.234 pF, 0.219 pF of it wire, for three loads 584 um apart.

Clock pins far from their driver (X7)
-------------------------------------

Run B's and X6b's one clock-path slew miss is ``bus_out[14]``'s clock pin
(165.79 ps at the typical corner against 150 ps). The flop hangs on
clk_cap's level-5 net, 754 um from its driver ``clkbuf_5_10_0``, whose
other loads are five leaf buffers about 50 um from it. The first ECO round
moves such a register to a leaf buffer's net within 60 um, but each of
those leaves already has eight loads, the fanout limit, so it stays.

Probes X7 and X7b took X6b's third-round database, gave every register
more than 200 um from its clock driver with no leaf buffer with room
within 60 um a buf_4 of its own beside it (``move_far_clock_sinks``),
routed the change, and ran the shift-mode hold round, fill, GDS and
``signoff run --only slack,clocks,electrical``. X7 also gave ``u_buf1``'s
SRAM such a buffer; X7b is the committed code, which leaves SRAMs in
place, and gave six flops one: ``bus_out[14]`` (754 um),
``bufa_din[20]`` (436), ``bufa_din[17]`` (335), ``u_bus_pipe.stage1[0]``
(289), ``bufb_addr[10]`` (264) and ``u_cap.sample_iq[19]`` (217).

.. list-table::
   :header-rows: 1

   * - Probe
     - Setup, slow corner
     - Hold, worst
     - Clock-path slew, typical corner
     - clk_cap port skew
   * - X6b
     - -0.0284 ns, 2 endpoints
     - 0.046 ns
     - 165.79 ps, 1 pin over
     - 0.474 ns (at most 0.5), ``bus_out[15]``
   * - X7
     - -0.0283 ns, 2 endpoints
     - 0.028 ns
     - 128.08 ps, none over
     - 0.475 ns (at most 0.5), ``bus_out[15]``
   * - X7b
     - -0.0283 ns, 2 endpoints
     - 0.028 ns
     - 128.07 ps, none over (``bank_dout[21]``)
     - 0.475 ns (at most 0.5), ``bus_out[15]``

The clocks check's only failure in X7 and X7b is the pending row that has
nothing left under it. The six buffers took the shift-mode hold round's
starting slack from 0.039 to -0.051 ns, which it repaired to 0.100 ns.
Run C (ec87014) had started its first ECO round before X7b finished, so it
runs without this change.
