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
