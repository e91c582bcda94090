P11b: the shift repair's nets routed inside an incremental window
=================================================================

The ECO runs in two sessions on the routed design. ``flow/13_eco_shift.tcl``
opens ``route.odb``, reads ``route.spef``, repairs hold in shift mode and
saves ``eco_shift.odb``. ``flow/13_eco.tcl`` then repairs in func mode inside
an incremental global route, unroutes the nets of every cell that either
session changed, and routes them again. In P11 the sign-off found 184
signal nets open after the ECO, all on nets of the cells that the shift
repair changed, while ``route.odb`` had none.

Cause
-----

One open net was followed through P11's databases in a scratch session.
``_038273_`` joins ``_116493_/Y`` to ``_116496_/A1``, and the shift repair's
detailed placement moved ``_116496_`` one row up (y 782.46 to 786.24 um).

.. list-table::
   :header-rows: 1

   * - Database
     - Wire of ``_038273_``
     - Guides of ``_038273_``
   * - ``route.odb``
     - yes
     - 11 (Metal1 to Metal5)
   * - ``eco_shift.odb``
     - none
     - none
   * - ``eco.odb`` (P11a)
     - none
     - none

Counted over every signal net with two or more pins, ``eco_shift.odb`` had
681 nets without a wire and 184 of them without guides as well, against none
of either in ``route.odb``. The count matches P11's 184 open nets, and the
172 nets that P11a left without a wire are all among them. Of the 184, 141
touch only moved cells, 24 only new hold cells and 19 both. The shift repair changed
531 cells (195 new sg13g2_dlygate4sd3_1 and 336 moved). It made those
changes in a session with no incremental window open, so the router never
marked the nets dirty. The ECO's window then routed only the nets changed
inside it, and the detailed router read guides for every other net and had
none for these 184. Its log names none of them: it reads 968,894 guides and
routes what they cover. Reconnecting the pins of the shift repair's cells
inside the ECO's window (P11a) did not make the router route them again,
and 172 stayed open.

Fix
---

The shift repair now runs inside an incremental window of its own, with the
routing layers and layer adjustments of the global route stage::

    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

The window's end routes the changed nets again and stores their guides in
``eco_shift.odb``. The ECO then unroutes them with the rest, as before.

A single ECO session was tried first (commit 9b965b8): shift hold repair,
then the shift constraints dropped (``delete_clock [all_clocks]`` and
``unset_path_exceptions -from [all_inputs]``), then ``func.sdc``, all inside
one window. On the floorplan database, ``write_sdc`` after the switch was
identical to that of a session that read ``func.sdc`` alone, in both
directions. On the routed design it crashed while ``func.sdc`` was read::

    eco: shift after repair
    worst slack min 0.030
    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    10# sta::dbNetwork::vertexId(sta::Pin const*) const
    12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

After the clock tree, ``at_mean_arrival`` gives every port delay a reference
pin, and this OpenSTA crashes some time after such an input delay is deleted
(the signoff command's ``sdc.tcl`` says the same). Deleting the shift clocks
deletes those delays, so a mode cannot be replaced inside one session, and
the two sessions stay. ``set_mode`` with a second mode crashed in
``PathVisitor::visitFromPath`` on the floorplan database and was not tried
further.

Run P11b
--------

P11b ran commit f5222e9 in a build folder that took P11's stage outputs up
to ``route.odb`` and ``route.spef``, with ``route_threads`` set to 4. make
then ran eco_shift, eco, final and gds. The sign-off ran with ``--only
routing,lvs,parasitics``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Nets without guides in ``eco_shift.odb``
     - Signal nets without wire in ``eco.odb``
     - Open nets (signoff ``routing``)
   * - P11
     - 40c04ee
     - 184
     - not kept
     - 184
   * - P11a
     - ee8ca1d
     - 184
     - 172
     - 172
   * - P11b
     - f5222e9
     - 0
     - 0
     - 0

Every item of the three checks passed. Each check still failed on its
``signoff/pending`` row, which must now be removed::

    FAIL  routing      6 of 7 items passed, 864 s
            fail pending/*: nothing fails under the pending row parsley_uba:routing: remove the row
    FAIL  lvs          13 of 14 items passed, 1185 s
    FAIL  parasitics   3 of 4 items passed, 754 s

The routing check reported 0 of 118,837 signal nets open, 0 shorts and 0
router violations, LVS compared 301,746 instances and 119,121 nets with 0
opens and 0 shorts, and every corner had 0 of 118,791 loaded nets without
parasitics. The wire length is 6,772,676 um.

The ECO's detailed route ended with 0 violations, and again after its
antenna round (25 antenna violations, 29 diodes, then 0). It
rerouted 1,417 nets.

Timing from the stage logs, with the changed nets estimated:

.. list-table::
   :header-rows: 1

   * - Mode, point
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - shift, before its repair
     - 7.502
     - 0
     - -0.227
   * - shift, after its repair
     - 7.502
     - 0
     - 0.030
   * - func, before the ECO's repair
     - -1.796
     - -49.389
     - 0.002
   * - func, after the ECO's repair
     - -1.217
     - -6.563
     - 0.030

The stage logs give shift only before the functional repair. A scratch
session read ``eco.odb`` with its own extraction (the platform's
``rcx_patterns.rules``, as in the extract stage) and timed each mode at
both corners:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, slow (ns)
     - TNS, worst corner (ns)
     - Hold WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - func
     - -1.679
     - -28.436
     - 0.035
     - 0.001
   * - shift
     - 7.453
     - 0
     - 0.035
     - -0.027

Shift hold misses by 27 ps at the fast corner at
``u_cmp.factor_row[12][2]$_DFF_P_/SCD``. The functional repair and the
reroute come after the shift repair, which nothing checks again. The
functional setup figure moves from -1.217 ns in the stage log to -1.679 ns
on the extraction, because the ECO's repair times its changed nets without
parasitics (``EST-0027 no estimated parasitics. Using wire load models``).

Not checked or left open
------------------------

- The ECO still reads ``route.spef`` on the netlist that eco_shift changed,
  and gives 840 STA-1651 warnings (pins of the shift repair's cells that the
  SPEF places on other nets). A single session would avoid them, but it
  cannot switch modes in this OpenSTA.
- The shift hold miss above, and the ECO's repair on unestimated nets.
- P11b ran only the routing, lvs and parasitics checks. Slack, electrical,
  clocks and the own checks were not run on it, and the timing figures
  above are the flow's, not the signoff command's.
