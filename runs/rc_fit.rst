RC fit on P11's extraction
==========================

Before routing, the flow estimates wire parasitics from the global route's
guides (``estimate_parasitics -global_routing`` in the global route stage),
and repair_design buffers on that estimate. Until this fit, the estimate
used the flow platform's layer values, which were fitted on other designs.
On P11 they read this block's long nets low: the SRAM strips send the
lanes' nets round the banks on Metal4 and Metal5, and the platform gives
Metal5 0.086 fF/um where P11's extraction shows about 0.18 fF/um. The
repair on the guides therefore left P11's worst net (``_042447_``, driven
by the xnor2_1 ``_121060_``) unbuffered.

The layer values are now fitted on the block's own extraction and written
to ``flow/lib/layer_rc.tcl``, which ``set_layer_parasitics`` sources after
the platform's file. The fit rests on one run, P11 (commit 40c04ee), and its
``groute.odb``, ``route.odb`` and ``route.spef``. No later stage has been run
with the fitted values.

Running the fit
---------------

You run the fit on a build folder that holds a global-routed and a routed
database of the same netlist and the extraction of the routed one::

    make rc-fit BUILD=build/flow/p11 RC_RUN="P11 (commit 40c04ee)"

The target runs four steps and stops on any file that it cannot read or any
line that it cannot parse:

1. ``scripts/rc_lengths.tcl`` reads each net's guide length per layer as the
   estimate counts it. The estimate is linear in the layer values, so one
   run with 1 fF/um on a single layer and nothing on the others reads that
   layer's length in um. A run with 1 kohm per via and no layer resistance
   counts the estimate's vias. On the routed database it sums each net's
   routed length per layer and its vias per cut layer.
2. ``scripts/fit_rc.py fit`` rebuilds the platform's own estimate from these
   lengths (within 0.0006 fF and 0.0004% of resistance on P11, which confirms
   the linearity), then fits each layer's capacitance and resistance and one
   via resistance by least squares against the extraction. Every net is
   weighted by its extracted wire capacitance, which leans the fit toward
   the long nets that repair buffers. The fit is made on signal nets, and
   it writes ``flow/lib/layer_rc.tcl`` with a first line that names the run.
3. ``scripts/rc_check.tcl`` times the func mode at the slow corner three
   times (guides with the platform values, guides with the fit, routes with
   the extraction) and writes each net's load, worst slew and slack for the
   nets over 20 fF.
4. ``scripts/fit_rc.py check`` compares them and derives the repair margins.

``flow/lib/layer_rc.tcl`` is an input of every stage, so the next ``make``
after a new fit runs the flow again from synthesis.

The extraction carries no pin capacitance (``PIN_CAP NONE``), so the fit
compares wire capacitance with wire capacitance. Extracted resistance is
taken as the sum of a net's resistors. The reports are
``rc_fit/fit_report.txt`` and ``rc_fit/check_report.txt`` in the build
folder.

Fitted values
-------------

The fit on P11 printed::

    fit_rc: 118609 nets with guides, 118563 routed, 118563 extracted, 118563 in all
    fit_rc: platform estimate rebuilt from the lengths within 0.0006 fF and 0.0004% of resistance
    fit_rc: guide fit Metal2 0.1297 fF/um 0.4954 ohm/um, Metal3 0.1411 fF/um 0.4231 ohm/um,
      Metal4 0.1754 fF/um 0.4913 ohm/um, Metal5 0.1837 fF/um 0.4989 ohm/um, vias 16.15 ohm

Values on P11's 116,270 signal nets. The route fit is the same regression
on routed lengths, for comparison. It shows that the extraction uses
0.44 ohm/um on every layer and 20 ohm per via.

========  ==========  =========  =========  ==========  =========  =========
Layer     Platform C  Fit C      Route C    Platform R  Fit R      Route R
          (fF/um)     (fF/um)    (fF/um)    (ohm/um)    (ohm/um)   (ohm/um)
========  ==========  =========  =========  ==========  =========  =========
Metal2    0.1691      0.1297     0.1636     2.535       0.495      0.438
Metal3    0.1828      0.1411     0.1426     1.543       0.423      0.440
Metal4    0.1665      0.1754     0.1768     0.631       0.491      0.435
Metal5    0.0857      0.1837     0.1848     0.684       0.499      0.440
Via1-4                                      2.0 ohm     16.1 ohm   20.1 ohm
========  ==========  =========  =========  ==========  =========  =========

Metal1 carries no wire in the guides nor in the routes, so it takes Metal2's
values. TopVia1 and TopVia2 keep the platform's values, since no signal
reaches TopMetal1.

Guides against routes
---------------------

The guides are longer than the routes on the short nets and match them on
the long ones. The estimate joins each pin to the centre of its 7.2 um
gcell, mostly on Metal2, so the guides carry 2.67 million um of Metal2
against 1.38 million um routed, and 1.05 million vias against 0.80 million.
Metal3 to Metal5 agree within 1%. The detours round the SRAM strips are in
the guides already.

==================  =======  ============  ============  ===============
Extracted wire      Nets     Routed over   Routed over   Fit estimate
capacitance (fF)             guide length  Steiner       over extraction
==================  =======  ============  ============  ===============
0 to 5              81,276   0.531         1.004         1.570
5 to 10             13,467   0.764         1.035         1.108
10 to 20            10,314   0.836         1.035         1.061
20 to 50             7,067   0.919         1.024         1.048
50 to 100            2,334   0.967         1.030         1.040
100 to 200           1,305   0.983         1.284         1.033
over 200               507   0.988         1.844         0.951
==================  =======  ============  ============  ===============

The fit absorbs part of the Metal2 excess (0.130 fF/um against 0.164 routed)
and no more, because the weighting favours the long nets. Nets under 5 fF
still read 1.57 times high. For repair_design that is harmless, while for
setup it is pessimistic, which shows in the TNS below.

Before and after
----------------

Ratios are estimate over extraction on the same nets, signal nets only.
P11's record gave the inverse on every 40th net (0.88 overall, 1.29 over
50 fF, median 0.59), which agrees with the platform rows here.

=====================================  ===========  ===========
Wire capacitance                       Platform     Fit
=====================================  ===========  ===========
All 116,270 nets, sum                  1.118        1.104
All nets, median                       1.717        1.345
4,146 nets over 50 fF, sum             0.769        1.013
Nets over 50 fF, median                0.747        0.985
Nets over 50 fF, 10th percentile       0.494        0.831
Largest 200, sum                       0.679        0.936
Largest 200, median                    0.679        0.937
=====================================  ===========  ===========

=====================================  ===========  ===========
Wire resistance                        Platform     Fit
=====================================  ===========  ===========
All nets, sum                          0.764        1.088
24,259 nets over 200 ohm, sum          0.817        0.999
Nets over 200 ohm, median              0.736        1.013
Largest 200, sum                       0.977        0.967
=====================================  ===========  ===========

Load is the net's total capacitance with pins, and slew the worst at any of
its pins, for the 14,971 nets over 20 fF at the slow corner in func mode.
The 200 worst setup nets are those with the lowest routed slack.

===========================  ======  ================  ================
Nets                         Count   Load, platform    Load, fit
                                     (sum, median)     (sum, median)
===========================  ======  ================  ================
Load over 100 fF routed      2,137   0.755, 0.723      1.002, 0.973
Slew over 0.5 ns routed      3,907   0.779, 0.790      0.998, 0.980
Largest 200 loads            200     0.689, 0.695      0.942, 0.941
200 worst setup slacks       200     0.718, 0.727      0.957, 0.962
===========================  ======  ================  ================

On the guides with the fit, P11's netlist shows most of the slew and load
misses that its routes show, where the platform values showed almost none::

    rc_check: groute with platform parasitics
    worst slack max -1.199
    tns max -137.930
    rc_check: groute with fit parasitics
    worst slack max -1.582
    tns max -77.127
    rc_check: route with extracted parasitics
    worst slack max -1.796
    tns max -48.678

==========================  =========  ==========  ===========  =========
Parasitics on P11           WNS (ns)   TNS (ns)    Slew misses  Load misses
==========================  =========  ==========  ===========  =========
Guides, platform            -1.199     -137.9      6 (0)        1 (1)
Guides, fit                 -1.582     -77.1       231 (221)    35 (30)
Routes, extracted           -1.796     -48.7       285          45
==========================  =========  ==========  ===========  =========

The figures in brackets are the pins that also miss on the routes. Net
``_042447_`` reads 176 fF and 2.27 ns on the platform's guides, 271 fF and
3.47 ns on the fit's and 293 fF and 3.74 ns routed.

Margins for repair on the guides
--------------------------------

Repair on the guides must leave room for the ratio of routed to estimated
slew and load. A net repaired to (1 - m) of its limit meets the limit routed
when that ratio is at most 1 / (1 - m). The table gives the ratio that 95%
of each group stays within, and the margin that it needs.

===========================  ==============  ==============  ===========
Nets (fit)                   Load ratio p95  Slew ratio p95  Margin
===========================  ==============  ==============  ===========
Load over 50 fF routed       1.194           1.191           16%
Load over 100 fF routed      1.228           1.233           19%
Slew over 0.5 ns routed      1.239           1.227           19%
200 worst setup slacks       1.251           1.246           20%
Largest 200 loads            1.341           1.357           26%
===========================  ==============  ==============  ===========

``groute_slew_margin`` and ``groute_cap_margin`` are therefore 20%, which
covers 95% of the long and setup-critical nets. With the platform values the
same rule would have asked for about 50% (p95 ratios of 1.9 to 2.2), so the
10% that P11 used could not have covered its long nets. The largest 200
loads need more, as noted below.

Clock tree and placement
------------------------

The clock tree stage and the repair after it set the clock wires from the
mean of Metal4 and Metal5 (``set_wire_rc -clock -layers``), so the fit
reaches them too. The clock wires go from 0.126 to 0.180 fF/um and from
0.658 to 0.495 ohm/um. On P11's 2,293 clock nets the Steiner estimate's
wire capacitance then reads 1.12 times the extraction (0.79 before). The
tree builder will see heavier wires than the ones its buffer distances were
chosen on, so the next run must check the tree's buffer count, insertion
delay and skew against P11's.

The signal wires at placement keep the platform's values. A single value
per um cannot follow them, because the long nets' routes are 1.3 to 1.8
times their Steiner length (detours round the strips that the placement
does not see) and the short nets' resistance is mostly vias. The weighted
fit (0.214 fF/um, 1.09 ohm/um) read all nets 1.16 times high on
capacitance and 0.35 times low on resistance, which is no better.

Weaknesses and what was not run
-------------------------------

- The fit rests on one run (P11). Its nets were repaired on the platform's
  estimate, and a repair on the fitted values will buffer the long nets, so
  the population changes. You should run ``make rc-fit`` again on the next
  routed build and compare the values.
- No flow stage after the fit was run. The effect on the clock tree, the
  repair's buffer count and runtime on the guides, and the routed result is
  not known.
- The largest 200 loads (nets of repair buffers and of the lanes'
  registers, with nearly 90% of their length on Metal4 and Metal5) still read 0.94
  of their extraction and need 26% at the 95th percentile. Per-layer values
  cannot see how densely a net's neighbours run.
- Clock nets on the guides now read 1.13 times their extraction over
  50 fF. Launch and capture mostly share the error, but the guide figures
  of ``scripts/check_clock_tree.tcl`` change with it. Why they read high was
  not examined (34 of the 2,293 clock nets carry a non-default rule).
- Nets under 5 fF read 1.57 times high on the guides, which makes setup on
  the guides pessimistic (TNS -77.1 ns against -48.7 ns routed).
- Resistance is compared as the sum of a net's resistors, not as the path
  resistance to each load.
- Slew and load were checked in func mode at the slow corner only, and the
  extraction has one corner.
